source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_rerouted.odb 5_5_rerouted.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# VT SWAP AFTER THE ROUTE
# The route after the ECO rebuilds every signal wire and moves the slack by
# a few picoseconds. What it leaves below zero is taken back here by Vt swaps
# alone. The kit's LVT, RVT and SLVT views of a cell have the same size and
# pins, and differ only in their Vt layers, so a swap needs no new wire and
# the routed database stays as it is. Setup paths take faster flavours; hold
# paths take a slower flavour on a cell whose every path keeps setup slack.

# EXTRACTED PARASITICS
# From the session before, since extraction here would drop the router's
# patches from the database that this stage writes.
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_5_rerouted.spef
}

# The summary takes the worst path of the same search as the reports. After
# swapMaster the timer's running worst slack (worst_slack_cmd) can be stale:
# in run r12 it read -855.0 ps after 39 swaps, while the report beside it and
# a fresh session on the written database read +4.8 ps.
proc vt_worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    error "Vt swap: no $kind path to report"
  }
  return [get_property $path slack]
}
proc vt_summary {stage} {
  set setup [vt_worst max]
  set hold [vt_worst min]
  puts "Vt swap $stage: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
proc vt_reports {stage} {
  vt_summary $stage
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 \
    > $::env(REPORTS_DIR)/vt_setup_$stage.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 \
    > $::env(REPORTS_DIR)/vt_hold_$stage.rpt
}
vt_reports before

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SWAPS
# A cell on a failing path moves one flavour: faster on a setup path (RVT to
# LVT, LVT to SLVT), slower on a hold path (SLVT to LVT, LVT to RVT). Clock
# cells and macros are left alone. A swap stays only if the endpoint's slack
# improves and the worst slack of the other kind through the cell stays at
# or above its margin (or, if it was already below, does not fall);
# otherwise it is undone. The resizer's own Vt move stops in the global
# router's callbacks on a routed database without route guides loaded
# (signal 11), so the swaps are made here with swapMaster.
set vt_margin(max) 2
set vt_margin(min) 2
proc other_master {name kind} {
  if {$kind eq "max"} {
    set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  } else {
    set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  }
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc cell_slack {inst_name kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc vt_swap_paths {kind} {
  global vt_margin
  set block [ord::get_db_block]
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    # Path objects last only until the timer runs again, so each path is
    # read out, as its endpoint and the instances that drive its points,
    # before the first swap.
    set failing {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 200 \
                    -slack_max $vt_margin($kind)] {
      set drivers {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lappend drivers [get_full_name [get_cells -of_objects $pin]]
      }
      lappend failing [list [get_full_name [get_property $path endpoint]] $drivers]
    }
    if {![llength $failing]} break
    set swapped 0
    foreach item $failing {
      lassign $item endpoint_name drivers
      # An output port's slack is not a pin property: such a path is left
      # as it is, and the summary after the swaps shows it.
      set endpoint [get_pins -quiet $endpoint_name]
      if {![llength $endpoint]} continue
      foreach inst_name $drivers {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[regexp {^(ICG|fake)} [$master getName]]} continue
        set swap [other_master [$master getName] $kind]
        if {$swap eq "NULL"} continue
        set end_before [get_property $endpoint slack_$kind]
        set other_before [cell_slack $inst_name $other]
        $inst swapMaster $swap
        set end_after [get_property $endpoint slack_$kind]
        set other_after [cell_slack $inst_name $other]
        set floor [expr {min($vt_margin($other), $other_before)}]
        if {$end_after <= $end_before || $other_after < $floor} {
          $inst swapMaster $master
        } else {
          incr swapped
        }
      }
    }
    puts "Vt swap $kind round $round: [llength $failing] paths under $vt_margin($kind) ps,\
      $swapped cells swapped"
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}
# Slacks from get_property and -slack_max are in the constraints' unit, ps;
# the worst endpoint read both ways must agree.
set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set worst_end [get_full_name [get_property $worst_path endpoint]]
set worst_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_property [get_property [get_pins $worst_end] slack_max]
if {abs($worst_property - $worst_ps) > 0.01} {
  error "Vt swap: endpoint slack $worst_property is not in ps (worst $worst_ps ps)"
}
set setup_swaps [vt_swap_paths max]
set hold_swaps [vt_swap_paths min]

# CHECK
# Every instance keeps its place, and a changed master is the same cell in
# another flavour.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "Vt swap: new instance $name"
  }
  lassign $before($name) old_master old_location
  set new_master [[$inst getMaster] getName]
  if {$old_location ne [$inst getLocation]} {
    error "Vt swap: $name moved"
  }
  if {$old_master ne $new_master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $new_master {} new_base
    if {$old_base ne $new_base} {
      error "Vt swap: $name changed from $old_master to $new_master"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [array size before]} {
  error "Vt swap: instances were removed"
}
puts "Vt swap: $swaps cells changed flavour ($setup_swaps setup swaps, $hold_swaps hold swaps), none moved"
vt_reports after

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
