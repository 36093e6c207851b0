# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to
# M7, so it is sized with M5's values.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the macros on an early tree of their own. Their
# clock pins leave the clock net here, and clock.tcl hangs them beside their
# bank's clock gate once the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
