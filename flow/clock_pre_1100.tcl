source [file join [file dirname [info script]] clock_pre.tcl]

# CLOCK GATE SPLIT
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] gate_split.tcl]
set port_cells {}
foreach cell [port_registers] {
  dict set port_cells [[sta::sta_to_db_inst $cell] getName] 1
}
split_clock_gates 128 $port_cells
