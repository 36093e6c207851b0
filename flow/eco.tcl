source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_4_routed.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# The kit has one set of extraction rules. Its parasitics are read for the
# slow and the fast corner alike, as sign-off does.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract $results/5_4_routed.spef

proc eco_summary {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "ECO $stage: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}
eco_summary before
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_setup_before.rpt

# STATE BEFORE THE REPAIRS
# Masters, places and pins of every instance and net are recorded, so the
# nets whose pins changed or moved can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

# REPAIRS
# Outputs driven from far away get a buffer at the pin, port registers
# clocked early after routing get a delay cell, and late ones a clock buffer
# one tree level up, so the timing repairs see the ports and clocks they
# will have. The window of 30 ps (two-corner figure) is about 40 ps at SS.
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] port_lift.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers [buffer_far_outputs 40 BUFx4_ASAP7_75t_L]
lift_late_port_registers 30
balance_port_registers 30 {BUFx2_ASAP7_75t_L} {}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# The route after the ECO rebuilds every signal wire, and in run r10 that
# moved the repaired slack by -6.5 ps in setup and -11.2 ps in hold. Setup
# repair aims that far above zero, with a few picoseconds more, which on r10
# took 23 resized cells. Hold keeps the flow's margin: at 16 ps it took 5,461
# hold buffers on r10, against 195 new cells at 10. What the new wires still
# take is left to the Vt swaps after the route.
set eco_setup_margin 12
set eco_hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
foreach cell $port_buffers {
  $cell setDoNotTouch 0
}

# LEGALISATION
# Untouched cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its
# wires, and the incremental global route and the detailed router take it
# up again.
array set changed {}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr new_cells
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set changed([$net getName]) $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    set changed($name) $net
  }
}
foreach {name net} [array get changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO edits: $new_cells new cells, $resized resized, [array size changed] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# HAND-OVER TO THE ROUTE
# The detailed route runs in a session of its own, because with the timer
# and two corners' parasitics loaded beside it the router ran out of memory
# (49 GB at a fifth of its first pass on r10).
set unguided 0
foreach {name net} [array get changed] {
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "ECO: $unguided rerouted nets have no route guides"
}
orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
