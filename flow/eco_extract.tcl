source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_rerouted.odb 5_5_rerouted.sdc

# EXTRACTION ONLY
# extract_parasitics drops the router's patches from the database, so the
# Vt-swap stage reads this SPEF and this session writes no database. In run
# r11 the stage had extracted and then written the routed database, and
# sign-off found 14 M2 shapes of the database missing from the GDS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_rerouted.spef
