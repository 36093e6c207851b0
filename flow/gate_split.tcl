# CLOCK GATE SPLIT
# A clock gate that drives hundreds of registers across the die heads a deep
# subtree, so the tree builder clocks it far ahead of its registers and its
# enable loses that time. At 909 ps the configuration gate's enable missed by
# 95 ps after the tree for this reason. Each large gate is copied, one copy
# per group of nearby registers, with the same clock, enable and test enable,
# so every copy heads a shallow subtree and is clocked later. Port registers
# behind a gate get copies of their own, so that their branch can be
# balanced apart from the rest.
proc bisect_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [bisect_sinks [lrange $sorted $half end] $size]]
}

proc split_clock_gates {size ports} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    set port_sinks {}
    set other_sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} continue
      if {[dict exists $ports [[$iterm getInst] getName]]} {
        lappend port_sinks $iterm
      } else {
        lappend other_sinks $iterm
      }
    }
    set groups {}
    foreach sinks [list $other_sinks $port_sinks] {
      if {[llength $sinks]} {
        lappend groups {*}[bisect_sinks $sinks $size]
      }
    }
    if {[llength $groups] < 2} continue
    incr gates

    # The first group stays on the gate, each other group gets a copy.
    set index 0
    foreach sinks [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $sink disconnect
        $sink connect $net
      }
      $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $copy setPlacementStatus PLACED
      incr copies
    }

    # The original moves to the centre of the group that it kept.
    set sum_x 0
    set sum_y 0
    set kept [lindex $groups 0]
    foreach sink $kept {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
  }
  puts "Gate split: $gates clock gates with more than $size registers or with port registers among others, $copies copies"
}
