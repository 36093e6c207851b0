# PINS OF EVERY NET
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

proc record_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Nets whose pins differ from the record, new nets included
proc changed_nets {block pins} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# LEGALISATION
# Every other placed cell is locked, so only the cells given can move.
proc legalise {block movable} {
  set names [dict create]
  foreach inst $movable {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# FILLERS NEAR THE CHANGE
# Only the fillers within margin (um) of the given cells go, and after the
# legalisation those that the cells left room for come back under their own
# names. The filler placement after the route fills what is left.
proc remove_fillers_near {block insts margin} {
  set fill_masters [dict create]
  foreach name $::env(FILL_CELLS) {
    dict set fill_masters $name 1
  }
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $fill_masters [$master getName]]} continue
    set box [$inst getBBox]
    foreach area $areas {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} {
        lappend removed [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc restore_fillers {block removed insts} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach filler $removed {
    lassign $filler name master x y orient x0 y0 x1 y1
    set free 1
    foreach box $boxes {
      if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "ECO: [llength $removed] fillers moved aside for [llength $insts] cells, $restored put back"
}
