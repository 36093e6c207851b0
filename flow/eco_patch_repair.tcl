source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_routed.odb 2_routed.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_common.tcl]

# EXTRACTED PARASITICS
# From the session before, as sign-off reads them: one set of rules for the
# slow and the fast corner. The flow's constraints leave scan_en free, so
# functional and shift paths are timed together.
foreach corner {slow fast} {
  read_spef -corner $corner $results/2_routed.spef
}

proc worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    error "ECO: no $kind path to report"
  }
  return [get_property $path slack]
}
proc summary {stage} {
  puts "ECO repair $stage: setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 \
    > $::env(REPORTS_DIR)/eco_patch_setup_$stage.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 \
    > $::env(REPORTS_DIR)/eco_patch_hold_$stage.rpt
}
summary before

# PATHS OF THE PATCH
foreach pin [get_pins -hierarchical {eco_cell_*/Y u_core_ctrl.ctx_busy*/QN u_ahb_regs.u_sync_busy*.d*/QN}] {
  report_checks -through $pin -path_delay min_max -fields {slew cap} -digits 1 \
    >> $::env(REPORTS_DIR)/eco_patch_paths.rpt
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
set pins_before [record_pins $block]

# REPAIRS
# The frozen block met every check of sign-off, and repairs with the flow's
# margins would resize cells all over it. These aim at zero, so only what the
# patch made fail is touched.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 0 -verbose

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
  } elseif {$before($name) ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
summary after

# Without a repair the routed database stands as it is.
if {![llength $added] && ![llength $resized]} {
  puts "ECO repair: nothing to repair"
  file copy -force $results/2_routed.odb $results/4_routed.odb
  file copy -force $results/2_routed.sdc $results/4_routed.sdc
  exit
}

# LEGALISATION
set fillers [remove_fillers_near $block [concat $added $resized] 2]
legalise $block [concat $added $resized]
restore_fillers $block $fillers [concat $added $resized]
global_connect

# CHANGED NETS
set changed [changed_nets $block $pins_before]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
set file [open $results/3_repaired_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
puts "ECO repair: [llength $added] cells added, [llength $resized] resized, [llength $changed] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

orfs_write_db $results/3_repaired.odb
orfs_write_sdc $results/3_repaired.sdc
