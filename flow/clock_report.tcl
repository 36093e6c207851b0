# LIBRARIES
# One corner a session, because with several corners loaded the clock
# latencies of the corners mix.
set corner $::env(CLOCK_REPORT_CORNER)
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  error "corner $corner, expected one of [dict keys $corner_libs]"
}
set libs [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)]
foreach lib $libs {
  if {![file readable $lib]} {
    error "library $lib cannot be read"
  }
  read_liberty $lib
}

# DATABASE
set database $::env(CLOCK_REPORT_DB)
if {![file readable $database]} {
  error "database $database cannot be read"
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
# A routed database is timed only from its SPEF. Without one, the global
# route stored in the database is used, and before that the placement
# estimate with the clock wires of the clock-tree step.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "SPEF $spef cannot be read"
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {[grt::have_detailed_route $block]} {
  error "$database is routed but no SPEF was given"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimate_parasitics -global_routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement, clock wires as M5"
}

# CONSTRAINTS
# Functional mode, with the port budgets counted from the built tree.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

set data [open $::env(CLOCK_REPORT_DATA) w]
puts $data "corner $corner"
puts $data "database $database"
puts $data "parasitics $parasitics"
puts $data "time_unit [sta::unit_scale time]"

# PORT REGISTERS
# A port register takes its D from an interface input, or its output reaches
# an interface output without passing another register. Clock gates and
# macros on those paths are listed too.
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell $macros {
  dict unset registers [get_full_name $cell]
}

proc kind {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match fakeregfile_* $master]} {
    return macro
  } elseif {[string match ICG* $master]} {
    return gate
  } elseif {[dict exists $::registers $name]} {
    return flop
  }
  return other
}

set first_port_register ""
foreach interface {in ldpc uci ahb} {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  if {![llength $inputs] || ![llength $outputs]} {
    error "interface ${interface}_* has no inputs or no outputs"
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      puts $data "port $interface in feedthrough - [get_full_name $pin]"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set type [kind $cell]
    puts $data "port $interface in $type [get_property $pin lib_pin_name] [get_full_name $cell]"
    if {$type eq "flop" && $first_port_register eq ""} {
      set first_port_register [get_full_name $cell]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin is_port]} {
      puts $data "port $interface out feedthrough - [get_full_name $pin]"
      continue
    }
    set cell [get_cells -of_objects $pin]
    puts $data "port $interface out [kind $cell] [get_property $pin lib_pin_name] [get_full_name $cell]"
  }
}

# SELF-TEST BREAK
# The self-test takes the first port register off its clock in memory, which
# the report must see as an unclocked register.
if {[info exists ::env(CLOCK_REPORT_BREAK)] && $::env(CLOCK_REPORT_BREAK) eq "1"} {
  [[$block findInst $first_port_register] findITerm CLK] disconnect
  puts $data "broken $first_port_register"
}

# CLOCK ARRIVALS
# Insertion delay of the rising edge, midway between its early and late
# arrival, so the derates cancel.
proc arrival {data type pin} {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {![llength $clocks]} {
    puts $data "pin $type - - [get_full_name $pin]"
    return
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $data [format "pin %s %s %.3f %s" $type [join $clocks ,] [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}

foreach pin [all_registers -clock_pins] {
  if {[kind [get_cells -of_objects $pin]] eq "flop"} {
    arrival $data flop $pin
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  arrival $data gate [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"] {
    arrival $data macro $pin
  }
}

# CELLS BY CLASS
# Clock tree cells are those with an input on a clock net, dummy loads among
# them having no output net. Hold buffers are the delay cells and the
# buffers that hold repair names.
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set class fill_tap
  } elseif {[string match ICG* $name]} {
    set class clock_gate
  } elseif {[$master isSequential]} {
    set class flop
  } else {
    set on_clock 0
    set driving 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
      if {[$iterm isOutputSignal]} {
        set driving 1
      }
    }
    if {$on_clock} {
      set class [expr {$driving ? "clock_buffer" : "clock_load"}]
    } elseif {[string match HB* $name] || [string match hold* [$inst getName]]} {
      set class hold_buffer
    } else {
      set class logic
    }
  }
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {class count} $counts {
  puts $data [format "cells %s %d %.3f" $class $count [dict get $areas $class]]
}
set core [$block getCoreArea]
puts $data [format "core %.3f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
puts $data end
close $data
