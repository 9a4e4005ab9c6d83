# Drivers of the nets that the ECO's design repair makes
#
# The ECO repairs slew on the extracted wires of the routed level. A buffer
# that the repair inserts drives a net that has no extracted wire yet, and the
# repair judges it without any (EST-0027, wire load models). In top14 one such
# BUFx2 drove 126 um to _12061_/A1, read 10 ps of slew in the ECO and
# 357.3 ps at SS once routed, against signoff's 320 ps (electrical failed on it).
# Here each new net is judged at the placement estimate instead, scaled up to
# the routed wire: over the 598 nets of top14 that read over 120 ps at SS once
# routed, routed slew over placement estimate was 1.06 at the median, 1.43 at
# the 99th percentile and 1.88 at most (on that same net), so the factor is
# given by the stage (ECO_NEW_NET_SLEW_FACTOR) from that maximum. The limit
# (ECO_NEW_NET_SLEW_LIMIT) is the slow corner Liberty's max_transition, 320 ps,
# which signoff judges. A driver whose scaled slew passes the limit less the
# stage's slew margin is sized up within its family and threshold voltage, up
# to BUFx6f; where that is not enough, the farther half of its loads goes to a
# new buffer halfway to them, and both nets are judged in turn. A net that
# still misses after four splits a new net stops the stage.
#
# Called inside the ECO after design repair; the caller reads the extracted
# parasitics again afterwards, since the estimate replaces them for every net.

proc new_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A buffer of the given master put halfway between a driver and the farther
# half of its net's loads, which it takes over (all of them where there is one
# load); made in the database, as clock_slew.tcl does. Moving every load of a
# net with many of them only moves the slew to the new net: in the width-7
# trial a high-fanout net read 451 ps scaled after each of 40 such splits.
proc split_new_net {driver master} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] dx dy
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] ix iy
    lappend ranked [list [expr {abs($ix - $dx) + abs($iy - $dy)}] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set keep [expr {[llength $ranked] / 2}]
  set loads {}
  set x 0
  set y 0
  foreach entry [lrange $ranked $keep end] {
    set iterm [lindex $entry 1]
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $loads]
  set name ecosplit_[incr ::eco_new_net_splits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {($dx + $x / $count) / 2}] [expr {($dy + $y / $count) / 2}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  return $buffer
}

proc size_new_net_drivers {insts margin factor limit} {
  if {![info exists ::eco_new_net_splits]} {
    set ::eco_new_net_splits 0
  }
  if {![llength $insts]} {
    puts "ECO: design repair made no cells, no new net to judge"
    return
  }
  estimate_parasitics -placement
  set db [ord::get_db]
  # sizes tried before a net is split: above BUFx6f a larger driver gained
  # little on a long wire (top14: 311 ps scaled at BUFx6f, 280 at BUFx24)
  set sizes {BUFx2 BUFx3 BUFx4f BUFx6f}
  set target [expr {$limit * (100.0 - $margin) / 100.0}]
  set sized 0
  set splits 0
  set queue $insts
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base tail]} {
      puts "ECO: [$inst getName] ($master) is not a buffer and is left as design repair made it"
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set slew [expr {[new_net_worst_slew $net] * $factor}]
    puts [format "ECO: new net %s from %s (%s): %.1f ps scaled, target %.1f ps" \
      [$net getName] [$inst getName] $master $slew $target]
    # Only larger sizes are tried. A driver already above the list (design
    # repair gives some a BUFx16f or BUFx24) keeps its size and is split.
    set from [lsearch -exact $sizes $base]
    set larger {}
    if {$from >= 0} {
      set larger [lrange $sizes [expr {$from + 1}] end]
    }
    foreach size $larger {
      if {$slew <= $target} {
        break
      }
      set next ${size}_$tail
      if {[$db findMaster $next] eq "NULL"} {
        error "ECO: no master $next"
      }
      replace_cell [get_cells [$inst getName]] $next
      incr sized
      set slew [expr {[new_net_worst_slew $net] * $factor}]
      puts [format "ECO:   sized to %s: %.1f ps scaled" $next $slew]
    }
    if {$slew > $target} {
      if {$splits >= 4 * [llength $insts]} {
        error "ECO: [$inst getName] meets no slew target after $splits splits"
      }
      set buffer [split_new_net $inst [lindex $sizes end]_$tail]
      incr splits
      # the estimate does not follow edits made in the database
      estimate_parasitics -placement
      set slew [expr {[new_net_worst_slew $net] * $factor}]
      puts [format "ECO:   split by %s at %s: %.1f ps scaled before it" \
        [$buffer getName] [$buffer getLocation] $slew]
      lappend queue $buffer
      if {$slew > $target} {
        lappend queue $inst
      }
    }
  }
  puts "ECO: [llength $insts] new nets judged at the placement estimate times $factor, $sized sizings, $splits splits"
}
