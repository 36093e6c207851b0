# LATE PORT REGISTERS
# A port register clocked more than the window after its domain's mean, on a
# leaf net that a clock buffer drives, gets a clock buffer of its own on that
# buffer's input net, one level up the tree: a copy of the leaf buffer that
# drives only the late registers of the leaf, placed at their centre. In run
# r10 the registers were moved onto the input net itself, without a buffer,
# and that net's slew at their pins reached 114.2 ps at TT (limit 60).
# Pins behind a clock gate stay where they are, since a move would ungate
# them. Uses port_registers and clock_arrival from port_skew.tcl.
proc lift_clock_pins {pins name} {
  set block [ord::get_db_block]
  set iterms {}
  foreach pin $pins {
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  set leaf [[lindex $iterms 0] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  set cell [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $parent
  [$cell findITerm Y] connect $net
  $cell setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $cell setPlacementStatus PLACED
  return [llength $iterms]
}

proc lift_late_port_registers {window} {
  foreach clock {clk hclk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set sum [expr {$sum + [clock_arrival $pin]}]
      incr count
    }
    set mean($clock) [expr {$sum / $count}]
  }
  set late {}
  foreach cell [port_registers] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $pin] != 1 || [llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    if {[clock_arrival $pin] - $mean($clock) > $window} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set moved 0
  set buffers 0
  dict for {net pins} $late {
    set count [lift_clock_pins $pins port_lift_$buffers]
    if {$count} {
      incr moved $count
      incr buffers
    }
  }
  puts "Port lift: [llength [concat {*}[dict values $late]]] late port registers on [dict size $late]\
    leaf nets, $moved moved up a level behind $buffers new clock buffers (window $window ps)"
}
