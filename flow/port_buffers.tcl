# OUTPUT PORT BUFFERS
# The hand-off's timing model carries an output's arrival at its driver and
# the driver's load table, but not the wire from the driver to the pin
# ('Timing models' in the integration notes). The flow buffers every output
# at placement, but later repairs may drive a port from farther away: in run
# r10, ldpc_req_ready was driven by a repair buffer 110 um from its pin, and
# its model arc missed flat timing by 5 ps. Each output whose driver stands
# more than the limit from the pin gets a buffer of its own at the pin,
# which the repairs after it leave in place.
proc buffer_far_outputs {limit_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    if {$distance <= $limit_um * $dbu} continue
    set name port_buffer_[llength $buffers]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $inner
    [$cell findITerm Y] connect $net
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    lappend buffers $cell
    puts "Port buffer: [$bterm getName] was driven\
      [format %.1f [expr {$distance / double($dbu)}]] um from its pin"
  }
  puts "Port buffers: [llength $buffers] outputs driven more than $limit_um um from their pins"
  return $buffers
}
