# Scan chains regrouped by clock leaf once the tree is built

# Two flops on one leaf share their whole clock path, so a shift path between
# them meets hold with no delay cell, while one between two leaves of the same
# gate needed a cell in two cases of three (trial part_t4). Between its two
# ends, each chain's flops are regrouped by the net that clocks them, each
# leaf taking its members' mean position in the chain. The ends stay, since
# they are port registers on their taps.

set block [ord::get_db_block]

proc regroup_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# What a flop's SI is fed from, back through buffers: another flop's QN, or a
# scan input port. Placement may have buffered a QN net for its other loads.
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [regroup_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# chains from their scan inputs, with the net that carries each flop's scan
# output to the next
set ::regroup_next [dict create]
set ::regroup_output [dict create]
set regroup_heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source $inst] kind source
  if {$kind eq "flop"} {
    dict set ::regroup_next $source $inst
    dict set ::regroup_output $source [[$inst findITerm SI] getNet]
  } elseif {$kind eq "port"} {
    dict set regroup_heads $source $inst
  }
}

proc regroup_chain {head} {
  set flops [list $head]
  while {[dict exists $::regroup_next [lindex $flops end]]} {
    lappend flops [dict get $::regroup_next [lindex $flops end]]
  }
  return $flops
}

set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set chain [expr {$first_chain + $index}]
  if {![dict exists $regroup_heads "scan_in\[$chain\]"]} {
    utl::error FLW 948 "Scan chain $chain has no flop on its scan input"
  }
  set flops [regroup_chain [dict get $regroup_heads "scan_in\[$chain\]"]]
  if {[llength $flops] < 3} {
    utl::error FLW 948 "Scan chain $chain traced to only [llength $flops] flops"
  }

  # leaves by their members' mean position
  set middle [lrange $flops 1 end-1]
  set leaves [dict create]
  set position 0
  foreach flop $middle {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set order [list [lindex $flops 0]]
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  lappend order [lindex $flops end]

  # restitch in the new order, the first flop's SI and the last flop's QN untouched
  set before 0
  for {set position 1} {$position < [llength $flops]} {incr position} {
    if {[[[lindex $flops [expr {$position - 1}]] findITerm CLK] getNet] eq [[[lindex $flops $position] findITerm CLK] getNet]} {
      incr before
    }
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    set scan_input [[lindex $order $position] findITerm SI]
    $scan_input disconnect
    $scan_input connect [dict get $::regroup_output [lindex $order [expr {$position - 1}]]]
  }

  set after 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    if {[[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet] eq [[[lindex $order $position] findITerm CLK] getNet]} {
      incr after
    }
  }
  set again [list [lindex $order 0]]
  foreach flop [lrange $order 1 end] {
    lassign [scan_source $flop] kind source
    if {$kind ne "flop" || $source ne [lindex $again end]} {
      utl::error FLW 949 "Scan chain $chain broken at [$flop getName] in the regroup"
    }
    lappend again $flop
  }
  puts [format "Scan chain %d: %d flops on %d clock nets, %d of %d hops on one leaf before, %d after" \
          $chain [llength $flops] [dict size $leaves] $before [expr {[llength $flops] - 1}] $after]
}

estimate_parasitics -placement
