source [file join [file dirname [info script]] views_session.tcl]
set views $::env(VIEWS_DIR)

# NETLIST
log_cmd write_verilog -remove_cells [find_physical_only_masters] $views/kaunas_rcb.v

# ABSTRACT
# Layers up to the top signal layer are blocked whole, as the flow's own
# abstract does. Above it the block holds only its supply straps, so those
# layers take the bloated shapes of a second abstract and the top can route
# between the straps.
log_cmd write_abstract_lef -bloat_occupied_layers $views/kaunas_rcb.lef.whole
log_cmd write_abstract_lef $views/kaunas_rcb.lef.shapes

# Each abstract's obstructions by layer, as lists of lines, with the lines
# before and after them.
proc obstructions {file} {
  set stream [open $file]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set start [lsearch -exact $lines "  OBS"]
  if {$start < 0} {
    error "$file has no obstructions"
  }
  set end [lsearch -exact -start $start $lines "  END"]
  set layers {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {![regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      dict lappend layers $layer $line
    }
  }
  return [list [lrange $lines 0 $start] $layers [lrange $lines $end end]]
}

lassign [obstructions $views/kaunas_rcb.lef.whole] head whole tail
lassign [obstructions $views/kaunas_rcb.lef.shapes] unused shapes
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set stream [open $views/kaunas_rcb.lef w]
puts $stream [join $head \n]
dict for {layer rects} $whole {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
    if {![dict exists $shapes $layer]} continue
    set rects [dict get $shapes $layer]
  }
  puts $stream "    LAYER $layer ;"
  puts $stream [join $rects \n]
}
puts $stream [join $tail \n]
close $stream
file delete $views/kaunas_rcb.lef.whole $views/kaunas_rcb.lef.shapes
