yosys -import

# GENERIC NETLIST
# The steps of flow/synth.tcl up to technology mapping, so registers carry
# the names that the mapped netlist gives them. A small change in the RTL
# changes this netlist only around the change, where the mapped netlist can
# differ all over after ABC.
set file [open [file join [file dirname [info script]] synth.tcl]]
set script [read $file]
close $file
set end [string first "# TECHNOLOGY MAPPING" $script]
if {$end < 0} {
  error "flow/synth.tcl has no technology mapping section"
}
eval [string range $script 0 [expr {$end - 1}]]

write_verilog -noattr -noexpr -nohex -nodec $out/generic.v
