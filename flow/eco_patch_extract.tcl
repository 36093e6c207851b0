source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_STAGE).odb $::env(ECO_STAGE).sdc

# EXTRACTION ONLY
# extract_parasitics drops the router's patches from the database, so this
# session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STAGE).spef
