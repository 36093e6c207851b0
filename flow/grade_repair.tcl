source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_vt.odb 5_3_vt.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR AFTER THE VT SWAPS
# The grade's database after the release ECO, its whole-block route and the
# Vt swaps, in the grade's repair folder. In run g3 the swaps left one setup
# endpoint at -4.2 ps and one hold endpoint at -5.1 ps, with no driving cell
# left to swap. This stage swaps the registers at the end of the setup paths
# below a margin to SLVT, which changes no wire, and buffers the hold paths
# below a margin. Only the new cells move, and only the nets that changed
# lose their wires. The release ECO's incremental route
# (flow/eco_patch_route.tcl) then routes those nets beside the kept wires, as
# in release 1.2's ECO. The route of few nets moves slack by little; that of
# many (the 381 of the release ECO's repair, in trial g4a) did not converge.
set repair_setup_margin 5
set repair_hold_margin 5

# EXTRACTED PARASITICS
# The Vt swaps changed no wire, so the extraction before them stands.
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_vt.spef
}

proc repair_summary {stage} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  set below_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -slack_max $::repair_setup_margin]]
  set below_hold [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -slack_max $::repair_hold_margin]]
  puts "Repair $stage: setup [format %.1f $setup] ps ($below_setup endpoints below\
    $::repair_setup_margin ps), hold [format %.1f $hold] ps ($below_hold endpoints below\
    $::repair_hold_margin ps)"
}
repair_summary before
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/repair_setup_before.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/repair_hold_before.rpt

# STATE BEFORE THE REPAIRS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# Filler cells are left out: they are taken out for the route and put back
# after it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

# ENDPOINT REGISTERS
# The release's Vt swaps change the cells that drive a failing path, not the
# register at its end. A scan flop in SLVT has a shorter setup time and the
# same size and pins, so the swap needs no new wire: on g3's database it
# took u_place.g_lane[8].u_lane.pos_q[9] from -3.3 to +1.1 ps after the
# route of trial g4b, where sizing the path's OR5 gates up made it worse.
# Every register whose D pin is below a larger margin than the repair's
# (no wire changes) takes SLVT, if its setup slack improves and no hold path
# through it falls below the hold margin (or, if one already was, falls
# further).
set register_margin 10
proc register_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max $register_margin] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  lappend ends [get_full_name $end]
}
set register_swaps 0
foreach end [lsort -unique $ends] {
  set pin [get_pins $end]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![regexp {^((SDF|DFF)\S+)_ASAP7_75t_(L|R)$} [$master getName] match base]} continue
  set swap [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$swap eq "NULL"} continue
  set setup_before [get_property $pin slack_max]
  set hold_before [register_hold $cell]
  $inst swapMaster $swap
  set setup_after [get_property $pin slack_max]
  set hold_after [register_hold $cell]
  if {$setup_after <= $setup_before || $hold_after < min($repair_hold_margin, $hold_before)} {
    $inst swapMaster $master
  } else {
    incr register_swaps
    puts "Repair: [get_full_name $cell] to SLVT, setup [format %.1f $setup_before] to\
      [format %.1f $setup_after] ps, hold [format %.1f $hold_before] to [format %.1f $hold_after] ps"
  }
}
puts "Repair: [llength [lsort -unique $ends]] register endpoints below $register_margin ps,\
  $register_swaps registers to SLVT"
repair_summary registers

# INPUT BUFFERS
# Global placement leaves an input's buffer beside its loads, so a buffer far
# from its pin leaves the wire from the pin on the outside driver of the
# constraints. In release run r15, ldpc_req_ctx's buffer stood 138 um from
# its pin in the middle of the die, beside the drain's request registers;
# that wire took 109 ps at SS (placement parasitics after the tree), and the
# 33 endpoints below zero after the tree were all on its paths. An input
# whose worst setup path is below the margin and whose buffer stands more
# than the limit from the pin gets a new buffer at the pin, and its buffer
# moves halfway between the pin and its loads, so that the long wire is cut
# in two and each half has a buffer to drive it. On r15's global-route
# database, with placement parasitics, this took ldpc_req_ctx's worst path
# from -73.5 to -18.4 ps and ldpc_req_valid's from -36.8 to +18.8 ps; the
# buffer at the pin alone gave -35.4 and +9.6 ps. The three nets are routed
# again with the other changed nets. Clock inputs are left out.
#
# The incremental global route starts before this edit. It routes again
# only the nets that its callbacks see changing, so a net made or a cell
# moved before it starts keeps no guide or a stale one: in r15 the second
# input's new net had no guide after the route. The register swaps come
# before it starts, since the incremental route takes the wires off every
# net of a cell that changes master while it runs (in r15 the five nets of
# the one swapped register, its clock leaf among them).
remove_fillers
global_route -start_incremental
set input_margin 10
set input_limit_um 40
set input_master BUFx12f_ASAP7_75t_SL
proc repeat_far_inputs {margin limit_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $master_name]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set paths [find_timing_paths -from [get_ports [$bterm getName]] -path_delay max -sort_by_slack]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $margin} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance <= $limit_um * $dbu} continue
    # centre of the buffer's loads
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr loads
    }
    if {!$loads} continue
    set name input_pin_buffer_[llength $buffers]
    set inner [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $inner
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
    set new_x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set new_y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $new_x $new_y
    $cell setPlacementStatus PLACED
    $inst setLocation [expr {($new_x + $sum_x / $loads) / 2}] [expr {($new_y + $sum_y / $loads) / 2}]
    $cell setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend buffers $cell $inst
    puts "Repair: input [$bterm getName], setup [format %.1f $slack] ps, buffer [$inst getName]\
      [format %.1f [expr {$distance / double($dbu)}]] um from its pin: $name at the pin, [$inst getName] halfway"
  }
  puts "Repair: [expr {[llength $buffers] / 2}] inputs given a buffer at the pin"
  return $buffers
}
set input_buffers [repeat_far_inputs $input_margin $input_limit_um $input_master]

# REPAIRS
# Hold only, with buffers on the hold paths. Setup is not repaired here with
# moves that take wires off a net: in trial g4b, pin swaps on the failing
# path read +7.2 ps with estimated wires on the changed nets and -3.3 ps once
# they were routed and extracted, against -4.2 ps before. What the register
# swaps leave below zero in setup stays for sign-off to show.
repair_timing -hold -hold_margin $repair_hold_margin -verbose
foreach cell $input_buffers {
  $cell setDoNotTouch 0
}

# LEGALISATION
# Untouched cells are locked, so only new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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
# wires and is listed for the incremental route. A Vt change keeps the
# cell's size and pins, so its nets keep their wires.
proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}
set changed [dict create]
set new_cells 0
set resized 0
set vt_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr new_cells
  } else {
    lassign $before($name) old_master old_location
    set master [[$inst getMaster] getName]
    if {$old_location eq [$inst getLocation] && $old_master eq $master} continue
    if {$old_location eq [$inst getLocation] && [base_master $old_master] eq [base_master $master]} {
      incr vt_changed
      continue
    }
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The resizer also leaves nets without wires whose pins are as before (in
# trial g4b four, beside pin swaps that it took back). The incremental route
# keeps only wired nets, so those are routed too.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set changed [$net getName] 1
  incr unwired
}
set file [open $results/5_4_eco_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
puts "Repair edits: $new_cells new cells, $resized resized or moved, $vt_changed Vt changes,\
  $removed removed, [dict size $changed] nets to route ($unwired of them without wires\
  but with the same pins)"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
# A net that lost its wires in the incremental route is routed too.
set lost 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set changed [$net getName] 1
  incr lost
}
if {$lost} {
  set file [open $results/5_4_eco_nets.txt w]
  puts $file [join [lsort [dict keys $changed]] \n]
  close $file
}
puts "Repair: $lost nets lost their wires in the incremental global route and are routed too"
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getGuides]]} {
    error "Repair: $name has no route guides"
  }
}
repair_summary after

orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
