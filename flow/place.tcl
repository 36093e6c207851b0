# SCAN CHAINS
# The chains are stitched once global placement has put every flop in its
# place. Each chain stays within one clock domain, and the flops are taken
# in a serpentine over horizontal bands 10.8 um high, so each scan input
# comes from a neighbour. SDFH has only QN, so every chain inverts at each
# flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a net back through buffers, inverters and clock gates to the
# port or register that drives it.
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set clock [source_of [[$flop findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    error "[$flop getName] is clocked from '$clock', not from clk or hclk"
  }
  set domain($flop) $clock
  lappend members($clock) $flop
}

# A first synchroniser stage takes its D from the reset pins or from a
# register of the other domain. No chain may end on one.
foreach flop $flops {
  set origin [source_of [[$flop findITerm D] getNet]]
  set first_stage($flop) 0
  if {$origin in {rst_n hresetn}} {
    set first_stage($flop) 1
  } elseif {[info exists domain($origin)] && $domain($origin) ne $domain($flop)} {
    set first_stage($flop) 1
  }
}

puts "Scan chains: [llength [lsearch -all [array get first_stage] 1]] first synchroniser stages"

# CHAIN COUNT
# The AHB domain gets its share of the sixteen chains, at least one.
set ports [llength [get_ports scan_in*]]
set total [llength $flops]
set chains(hclk) [expr {max(1, round($ports * [llength $members(hclk)] / double($total)))}]
set chains(clk) [expr {$ports - $chains(hclk)}]

# SERPENTINE ORDER
# Flops behind one clock gate are taken together, so neighbours in a chain
# sit on one branch of the tree and shift with little skew between them,
# which saves hold buffers. The groups follow each other in the serpentine
# order of their centres, and each group's flops in a serpentine of its own.
set band [expr {10.8 * $dbu}]
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc serpentine_sort {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [lindex $item 2]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc serpentine {flops band} {
  foreach flop $flops {
    lappend members([clock_group $flop]) $flop
  }
  set centres {}
  foreach group [array names members] {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members($group) {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members($group)]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
  }
  set ordered {}
  foreach group [serpentine_sort $centres $band] {
    set places {}
    foreach flop $members($group) {
      lassign [$flop getLocation] x y
      lappend places [list $x $y $flop]
    }
    lappend ordered {*}[serpentine_sort $places $band]
  }
  return $ordered
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL drives the scan outputs with a constant. That driver, and whatever
# fed only it, goes, and the output joins the last flop of its chain.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unloaded $input
  }
}

proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  drop_unloaded $net
}

# The flow buffered the ports before this step, and a scan port that the RTL
# leaves unread or ties gets no buffer there, so each chain's ends get one
# here, placed at the port.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc buffer_port {block master name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set tag [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "${tag}_buffer"]
  set inner [odb::dbNet_create $block "${tag}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# CHAIN ENDS
# The first and last flop of a chain are port registers through scan_in and
# scan_out, and sign-off holds port registers within 50 ps of the mean clock
# arrival. A flop behind a clock gate arrives where the tree puts its gate,
# which can be far from the mean, and the ECO cannot move it to an earlier
# clock buffer without leaving its gate. So every chain starts and ends on a
# flop that no clock gate drives, and ends on no first synchroniser stage.
# Where the serpentine's end flop is gated, the nearest ungated flop of the
# domain that is not already a chain's end is moved there, from its own
# chain if need be.
# The table of gated flops is made once: reading a flop's clock net for its
# driver would walk the whole clock net for each ungated flop.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      set ::scan_gated([$sink getInst]) 1
    }
  }
}
set gated_flops 0
foreach flop $flops {
  if {[info exists ::scan_gated($flop)]} {
    incr gated_flops
  }
}
puts "Scan chains: $gated_flops of [llength $flops] flops behind clock gates"

proc gated {flop} {
  return [info exists ::scan_gated($flop)]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Returns the chains with flop `at` (0 or end) of chain `index` replaced by
# the nearest suitable flop; `taken` holds the flops that are ends already.
proc fix_end {chains index at taken} {
  upvar #0 ::scan_first_stage first_stage
  set links [lindex $chains $index]
  set current [lindex $links $at]
  if {![gated $current] && !($at eq "end" && $first_stage($current))} {
    return $chains
  }
  set best ""
  set best_distance 0
  set chain_index 0
  foreach chain $chains {
    set position 0
    foreach flop $chain {
      if {$flop ni $taken && ![gated $flop] && !($at eq "end" && $first_stage($flop))} {
        set d [distance $current $flop]
        if {$best eq "" || $d < $best_distance} {
          set best [list $chain_index $position]
          set best_distance $d
        }
      }
      incr position
    }
    incr chain_index
  }
  if {$best eq ""} {
    error "no ungated flop left for the $at of scan chain $index"
  }
  lassign $best from position
  set flop [lindex $chains $from $position]
  lset chains $from [lreplace [lindex $chains $from] $position $position]
  set links [lindex $chains $index]
  if {$at eq "end"} {
    lappend links $flop
  } else {
    set links [linsert $links 0 $flop]
  }
  lset chains $index $links
  return $chains
}

# ORFS sources this script inside a procedure, so the table that fix_end
# reads is made global.
array set ::scan_first_stage [array get first_stage]
set port 0
foreach clock {hclk clk} {
  set ordered [serpentine $members($clock) $band]
  set count $chains($clock)
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  set domain_chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend domain_chains [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  }
  set moved 0
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach at {0 end} {
      set taken {}
      foreach links $domain_chains {
        lappend taken [lindex $links 0] [lindex $links end]
      }
      set before [lindex $domain_chains $chain $at]
      set domain_chains [fix_end $domain_chains $chain $at $taken]
      if {[lindex $domain_chains $chain $at] ne $before} {
        incr moved
      }
    }
  }
  puts "Scan chains on $clock: $moved gated or synchroniser ends replaced by ungated flops"
  for {set chain 0} {$chain < $count} {incr chain} {
    set links [lindex $domain_chains $chain]
    foreach at {0 end} {
      set flop [lindex $links $at]
      if {[gated $flop] || ($at eq "end" && $first_stage($flop))} {
        error "scan chain $port has the gated or synchroniser flop [$flop getName] at its $at"
      }
    }
    set net [port_net $block "scan_in\[$port\]"]
    foreach flop $links {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
    }
    free_output $block "scan_out\[$port\]"
    [$block findBTerm "scan_out\[$port\]"] connect $net
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
      buffer_port $block $port_buffer $name
    }
    puts [format "Scan chain %2d: %s, %d flops, from %s to %s" $port $clock [llength $links] \
      [[lindex $links 0] getName] [[lindex $links end] getName]]
    incr port
  }
}
