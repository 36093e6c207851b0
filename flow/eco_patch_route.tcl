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

# FILLERS
# Out during the route, as in the flow. Filler placement afterwards puts the
# same ones back wherever nothing changed.
remove_fillers

# GUIDES OF THE KEPT NETS
# The router lays track assignment over every net that has guides, also over
# nets that keep their wires, and the ECO route of run r10 drowned in 1.5
# million violations that way. Nets that keep their wires therefore lose
# their guides. In the router's first three passes (its incremental mode)
# such nets are never ripped up. From the fourth pass on it repairs the
# violations that are left as in any route, and may then rip up a kept net
# beside one; it stops once none is left, or after the eleventh pass.
# A kept clock net also loses its non-default rule for the route. Read back
# into a new session, its wires are checked against the rule's double
# spacing, which gave most of 732 violations on r12's database, none of them
# in sign-off's DRC. Without the rule 10 were left after two passes.
# The router writes every wire back, and a kept clock net's wires would then
# lose their rule (TAPER in the DEF): in trial t7, 193 clock nets whose
# shapes had not changed. Each such net's wires are therefore copied aside
# before the route and put back after it, unless the route changed them.
proc shapes {wire} {
  # the wire's shapes, sorted: each segment's layer and box, each via's name
  # and box. The route may encode unchanged shapes in other paths.
  set items {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend items [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $items]
}
set kept 0
set rules [dict create]
set saved [dict create]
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
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block 0]
      $copy append [$net getWire]
      dict set saved [$net getName] $copy
    }
    $net setNonDefaultRule NULL
  }
  incr kept
}
puts "ECO route: [dict size $changed] nets to route, $kept keep their wires,\
  [dict size $rules] of them without their non-default rule for the route"

# DETAILED ROUTE
# A kept net beside a violation, or with a pin that the router finds no
# access to (DRT-1231, also on nets far from the patch), goes to the next
# attempt, which routes it too.
proc next_attempt {names} {
  global block changed results to
  set named 0
  set file [open $results/${to}_nets.txt a]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} continue
    dict set changed $name 1
    puts $file $name
    incr named
  }
  close $file
  return $named
}

set report $::env(REPORTS_DIR)/eco_${to}_drc.rpt
file delete $report
if {[catch {detailed_route -droute_end_iter 10 -output_drc $report -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error "ECO: detailed route failed: $message"
  }
  set text $message
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {[file exists $log]} {
    set file [open $log]
    append text \n [read $file]
    close $file
  }
  set names {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  set named [next_attempt $names]
  if {!$named} {
    error "ECO: DRT-1231 named no net that this attempt kept: $message"
  }
  error "ECO: DRT-1231, $named more nets for the next attempt"
}
if {![file exists $report]} {
  error "ECO: the router wrote no violation report"
}
set file [open $report]
set violations [read $file]
close $file
if {[string length [string trim $violations]]} {
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
    lappend names $name
  }
  error "ECO: violations after the route, [next_attempt $names] more nets for the next attempt"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# RULES AND WIRES OF THE KEPT CLOCK NETS
set restored 0
set rerouted {}
foreach {name rule} $rules {
  set net [$block findNet $name]
  $net setNonDefaultRule $rule
  if {![dict exists $saved $name]} continue
  set copy [dict get $saved $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [shapes $wire] eq [shapes $copy]} {
    odb::dbWire_destroy $wire
    [odb::dbWire_create $net 0] append $copy
    if {[shapes [$net getWire]] ne [shapes $copy]} {
      error "ECO: the wires of $name were not put back"
    }
    incr restored
  } else {
    lappend rerouted $name
  }
  odb::dbWire_destroy $copy
}
puts "ECO route: [dict size $rules] kept clock nets have their rule again, $restored\
  their wires as before, [llength $rerouted] new wires from the route: $rerouted"
if {$restored + [llength $rerouted] != [dict size $saved]} {
  error "ECO: $restored restored and [llength $rerouted] rerouted of [dict size $saved] saved wires"
}

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/$to.odb
file copy -force $results/$from.sdc $results/$to.sdc
