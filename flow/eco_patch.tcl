source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
source $::env(ECO_EDITS)

# RENAMED REGISTERS
# Renamed first, so that their nets don't count as changed. Two steps, so
# that a register can take a name that another gives up.
set index 0
foreach pair $eco_renames {
  set inst [$block findInst [lindex $pair 0]]
  if {$inst eq "NULL" || ![$inst rename "eco_rename_$index"]} {
    error "ECO: register [lindex $pair 0] can't be renamed"
  }
  incr index
}
set index 0
foreach pair $eco_renames {
  if {![[$block findInst "eco_rename_$index"] rename [lindex $pair 1]]} {
    error "ECO: the name [lindex $pair 1] is taken"
  }
  incr index
}

# STATE BEFORE THE PATCH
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
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# NEW CELLS
proc new_inst {master_name name} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: an instance $name already exists"
  }
  return [odb::dbInst_create $block $master $name]
}
set added {}
foreach register $eco_registers {
  lassign $register name master
  lappend added [new_inst $master $name]
}
foreach cell $eco_cells {
  lassign $cell name master
  lappend added [new_inst $master $name]
}

# CONNECTIONS
proc source_net {kind reference} {
  global block
  switch $kind {
    net {
      set net [$block findNet $reference]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $reference]
      }
      return $net
    }
    pin {
      set split [string last / $reference]
      set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for $reference"
      }
      set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $reference] getNet]
    }
  }
  error "ECO: a $kind source ($reference) is not supported"
}
set released {}
foreach connection $eco_connections {
  lassign $connection inst_name pin kind reference
  set net [source_net $kind $reference]
  if {$inst_name eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: no instance $inst_name"
    }
    set term [$inst findITerm $pin]
  }
  if {$term eq "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  set old [$term getNet]
  if {$old ne "NULL" && $old ne $net} {
    $term disconnect
    lappend released $old
  }
  $term connect $net
}

# DEAD GATES
# A gate whose outputs drive nothing any more goes, and so on back through
# its inputs. Registers, macros, clock gates and ports stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed 0
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend released $input
      }
    }
    puts "ECO: removed [$driver getName] ([$master getName])"
    odb::dbInst_destroy $driver
    incr removed
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# FIRST PLACES
# Each new cell starts at the centre of the placed cells it connects to, in
# two rounds for cells that connect only to each other.
proc centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach round {1 2} {
  foreach inst $added {
    set place [centre $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the clock net and scan enable of the nearest frozen
# register on the same clock, and joins that register's chain right after
# it, so the chain stays in one domain and its ends stay as they were.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach entry $eco_clock_peers {
  set inst [$block findInst [lindex $entry 0]]
  set best NULL
  foreach name [lrange $entry 1 end] {
    set peer [$block findInst $name]
    if {$peer eq "NULL"} continue
    set next_si {}
    set output [[$peer findITerm QN] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next_si $iterm
        }
      }
    }
    if {[llength $next_si] != 1} continue
    if {$best eq "NULL" || [distance $inst $peer] < [distance $inst $best]} {
      set best $peer
      set best_next [lindex $next_si 0]
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no register on the clock of [$inst getName] feeds a scan input"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  $best_next disconnect
  $best_next connect [[$inst findITerm QN] getNet]
  puts "ECO: [$inst getName] clocked from [[[$best findITerm CLK] getNet] getName],\
    scan chain [$best getName] -> [$inst getName] -> [[$best_next getInst] getName]"
}
global_connect

# LEGALISATION
# Every frozen cell is locked, so only the new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
# Only nets whose pins changed lose their wires and are routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend changed $net
  }
}
set file [open $results/5_4_eco_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file
puts "ECO patch: [llength $added] cells added, $removed removed, [llength $eco_renames] renamed,\
  [llength $changed] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_patch.rpt
foreach net $changed {
  if {![llength [$net getGuides]]} {
    error "ECO: [$net getName] has no route guides"
  }
}

orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
