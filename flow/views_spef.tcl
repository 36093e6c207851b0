source $::env(SCRIPTS_DIR)/util.tcl
log_cmd read_db $::env(VIEWS_ODB)

# ROUTING
# A net without detailed routes would be left out of the SPEF, and the timing
# views would then see it without wire load.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no detailed routing, [lindex $unrouted 0] first"
}

# EXTRACTION
# The kit's rules hold a single RC corner, so one SPEF serves the slow,
# typical and fast views.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(VIEWS_DIR)/kaunas_rcb.spef
