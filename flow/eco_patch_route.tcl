source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $results/$from.odb
set block [ord::get_db_block]

# NETS TO ROUTE
# The patch's nets, and nets that a violation named in an earlier attempt.
# Those keep their guides and lose their wires.
proc read_names {path} {
  set names [dict create]
  if {[file exists $path]} {
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $file
  }
  return $names
}
set changed [read_names $results/${from}_nets.txt]
set neighbours [read_names $results/${to}_nets.txt]
foreach name [dict keys $neighbours] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed [dict merge $changed $neighbours]

# GUIDES OF THE KEPT NETS
# The router lays track assignment over every net that has guides, also over
# nets that keep their wires, and the ECO route of run r10 drowned in 1.5
# million violations that way. Nets that keep their wires therefore lose
# their guides, and the route stops after the first three passes, in which
# such nets are never ripped up.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    if {![llength [$net getGuides]]} {
      error "ECO: [$net getName] has no route guides"
    }
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  incr kept
}
puts "ECO route: [dict size $changed] nets to route, $kept keep their wires"

# DETAILED ROUTE
set report $::env(REPORTS_DIR)/eco_${to}_drc.rpt
file delete $report
detailed_route -droute_end_iter 2 -output_drc $report -verbose 1
if {![file exists $report]} {
  error "ECO: the router wrote no violation report"
}
set file [open $report]
set violations [read $file]
close $file

# A violation beside a kept net sends that net to the next attempt.
if {[string length [string trim $violations]]} {
  set named 0
  set file [open $results/${to}_nets.txt a]
  foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} continue
    dict set changed $name 1
    puts $file $name
    incr named
  }
  close $file
  error "ECO: violations after the route, $named more nets for the next attempt"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/$to.odb
file copy -force $results/$from.sdc $results/$to.sdc
