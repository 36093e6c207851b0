source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# DETAILED ROUTE
# Every signal net is routed again along its guides. An incremental route of
# r10's 411 changed nets beside the old wires passed a fifth of its first
# pass cleanly, then reported 1.5 million violations at 44 GB.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin without an access point (DRT-1231), also on
# nets that the edits did not touch. Those nets lose their wires too, and the
# route runs again, at most three times.
set log $::env(LOG_DIR)/5_4_eco_route.log
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  if {$attempt > 3 || ![string match *DRT-1231* $message]} {
    error "ECO: detailed route failed: $message"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set cleared 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {!$cleared} {
    error "ECO: DRT-1231 named no net that still has wires"
  }
  puts "ECO: route attempt $attempt stopped on DRT-1231, $cleared more nets cleared"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/5_5_rerouted.odb
orfs_write_sdc $results/5_5_rerouted.sdc
