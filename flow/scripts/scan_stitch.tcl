# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# chain numbering, clock domains, ends and order
# A level with a second clock lists one clock port for each chain in
# SCAN_CLOCKS, and the chains of one clock share its flops. Flops that
# SCAN_INNER names never start or end a chain.
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
set chain_clocks {}
if {[info exists ::env(SCAN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CLOCKS)
}
set inner_patterns {}
if {[info exists ::env(SCAN_INNER)]} {
  set inner_patterns $::env(SCAN_INNER)
}
set order_style strips
if {[info exists ::env(SCAN_ORDER)]} {
  set order_style $::env(SCAN_ORDER)
}
if {[llength $chain_clocks] && [llength $chain_clocks] != $chain_count} {
  utl::error FLW 941 "SCAN_CLOCKS names [llength $chain_clocks] clocks for $chain_count chains"
}
if {$order_style ni {strips nearest}} {
  utl::error FLW 942 "SCAN_ORDER $order_style is neither strips nor nearest"
}

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# Walks back from an output port through the port buffers to the pin that a
# chain's last flop must drive.
proc port_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore] || \
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $sink $net]
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
}

# Walks back from a flop's clock pin through buffers and inverters to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain snakes through an even number of vertical strips, down the first
# and up the next, so that it starts and ends at the north edge where the
# partition's scan pins are.
proc strip_order {members dbu} {
  # The members come sorted from west to east, but an end that traded chains
  # joins at the list's end, so the span is taken over all of them. Taken from
  # the list's ends, it once came out negative and dropped
  # u_combine.gather0[101] from every strip.
  set xs [lmap inst $members {flop_x $inst}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set strips [expr {2 * max(1, int(ceil(double($right - $left) / $dbu / 20.0)))}]
  set strip_width [expr {max(1.0, double($right - $left + 1) / $strips)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set in_strip {}
    foreach inst $members {
      if {min($strips - 1, int(([flop_x $inst] - $left) / $strip_width)) == $strip} {
        lappend in_strip $inst
      }
    }
    set in_strip [lsort -command {apply {{a b} {expr {[flop_y $b] - [flop_y $a]}}}} $in_strip]
    if {$strip % 2} {
      set in_strip [lreverse $in_strip]
    }
    lappend order {*}$in_strip
  }
  return [list $order "in $strips strips"]
}

# Each next flop is the nearest one left, from the scan input pin on. The top's
# registers lie in clusters far apart (pin registers, channel copies, the
# mapper), where strips would cross the die once for every strip.
proc nearest_order {members x y} {
  set pending {}
  foreach inst $members {
    lappend pending [list $inst {*}[$inst getLocation]]
  }
  set order {}
  while {[llength $pending]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $pending {
      lassign $entry inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] inst x y
    lappend order $inst
    set pending [lreplace $pending $best $best]
  }
  return [list $order "nearest first"]
}

proc is_inner {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A flop that may not end the chain trades places with the nearest one inside
# that may.
proc keep_inner {order patterns} {
  foreach end {first last} {
    set position [expr {$end eq "first" ? 0 : [llength $order] - 1}]
    set step [expr {$end eq "first" ? 1 : -1}]
    if {![is_inner [lindex $order $position] $patterns]} {
      continue
    }
    set other $position
    while {$other >= 0 && $other < [llength $order] && [is_inner [lindex $order $other] $patterns]} {
      incr other $step
    }
    if {$other < 0 || $other >= [llength $order]} {
      utl::error FLW 943 "Every flop of a chain is one that may not end it"
    }
    set swap [lindex $order $other]
    lset order $other [lindex $order $position]
    lset order $position $swap
  }
  return $order
}

# Flops between the chain's two ends are regrouped by the clock gate that they
# sit behind, and inside a gate's group by clusters of about a tree leaf's size,
# each group and cluster taking the place of its members' mean position in the
# base order. Adjacent flops then share most of their clock path, so a shift
# path rarely needs a hold cell. The ends stay where the base order put them,
# since the port taps hang the end flops at the mean.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set gate [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set net [[$gate findITerm A] getNet]
  }
  return ""
}

proc cluster_split {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap inst $members {flop_x $inst}]
  set ys [lmap inst $members {flop_y $inst}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? "flop_x" : "flop_y"}]
  set sorted [lsort -command [list apply {{axis a b} {expr {[$axis $a] - [$axis $b]}}} $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [cluster_split [lrange $sorted $half end] $size]]
}

proc by_mean_position {lists positions} {
  set keyed {}
  foreach members $lists {
    set sum 0
    foreach inst $members {
      incr sum [dict get $positions $inst]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc gate_order {order size} {
  if {[llength $order] < 3} {
    return $order
  }
  set middle [lrange $order 1 end-1]
  set positions [dict create]
  set groups [dict create]
  set index 0
  foreach inst $middle {
    dict set positions $inst $index
    dict lappend groups [clock_gate_of $inst] $inst
    incr index
  }
  set result [list [lindex $order 0]]
  foreach members [by_mean_position [dict values $groups] $positions] {
    set clusters {}
    foreach cluster [cluster_split $members $size] {
      lappend clusters [lsort -command [list apply {{positions a b} \
        {expr {[dict get $positions $a] - [dict get $positions $b]}}} $positions] $cluster]
    }
    foreach cluster [by_mean_position $clusters $positions] {
      lappend result {*}$cluster
    }
  }
  lappend result [lindex $order end]
  puts "Scan: [dict size $groups] clock-gate groups between the chain's ends"
  return $result
}

proc hop {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 940 "Only [llength $flops] scan flops for $chain_count chains"
}
foreach pattern $inner_patterns {
  if {![llength [lsearch -all -inline -glob [lmap inst $flops {$inst getName}] $pattern]]} {
    utl::error FLW 947 "SCAN_INNER pattern $pattern matches no scan flop"
  }
}

# flops by clock domain
set domains [dict create]
if {[llength $chain_clocks]} {
  foreach clock $chain_clocks {
    dict set domains $clock {}
  }
  foreach inst $flops {
    set clock [clock_port $inst]
    if {![dict exists $domains $clock]} {
      utl::error FLW 944 "[$inst getName] is clocked from '$clock', which no chain takes"
    }
    dict lappend domains $clock $inst
  }
} else {
  set chain_clocks [lrepeat $chain_count all]
  dict set domains all $flops
}

# Chains of a domain take equal shares of its flops from west to east.
set members_of [dict create]
dict for {clock domain_flops} $domains {
  set chains [lsearch -all $chain_clocks $clock]
  set domain_flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $domain_flops]
  set total [llength $domain_flops]
  if {$total < [llength $chains]} {
    utl::error FLW 945 "Only $total scan flops on $clock for [llength $chains] chains"
  }
  set share 0
  foreach index $chains {
    set first [expr {$share * $total / [llength $chains]}]
    set last [expr {($share + 1) * $total / [llength $chains] - 1}]
    dict set members_of $index [lrange $domain_flops $first $last]
    incr share
  }
}

# Each chain keeps the ends that it was released with (SCAN_ENDS, first and
# last flop of each chain in turn), since they are port registers on taps of
# their own. An end that fell to another chain trades places with this
# chain's flop nearest to it, which keeps the chains equal.
set chain_ends {}
if {[info exists ::env(SCAN_ENDS)]} {
  set chain_ends $::env(SCAN_ENDS)
}
if {[llength $chain_ends] && [llength $chain_ends] != 2 * $chain_count} {
  utl::error FLW 951 "SCAN_ENDS names [llength $chain_ends] flops for $chain_count chains"
}
set by_name [dict create]
foreach inst $flops {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
proc chain_of {members_of inst} {
  dict for {index members} $members_of {
    if {$inst in $members} {
      return $index
    }
  }
  return -1
}
set end_flops {}
foreach name $chain_ends {
  if {![dict exists $by_name $name]} {
    utl::error FLW 952 "SCAN_ENDS names $name, which is no scan flop"
  }
  lappend end_flops [dict get $by_name $name]
}
for {set index 0} {$index < [llength $chain_ends] / 2} {incr index} {
  foreach inst [lrange $end_flops [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set other [chain_of $members_of $inst]
    if {$other == $index} {
      continue
    }
    set swap ""
    foreach candidate [dict get $members_of $index] {
      if {$candidate in $end_flops} {
        continue
      }
      set distance [hop [$candidate getLocation] [$inst getLocation]]
      if {$swap eq "" || $distance < $best} {
        set swap $candidate
        set best $distance
      }
    }
    dict set members_of $index [concat [lsearch -all -inline -not -exact [dict get $members_of $index] $swap] [list $inst]]
    dict set members_of $other [concat [lsearch -all -inline -not -exact [dict get $members_of $other] $inst] [list $swap]]
  }
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [expr {$first_chain + $index}]
  set members [dict get $members_of $index]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $port eq "NULL"} {
    utl::error FLW 946 "No scan_in or scan_out port for chain $chain"
  }

  if {$order_style eq "strips"} {
    lassign [strip_order $members $dbu] order how
  } else {
    lassign [nearest_order $members {*}[pin_centre $scan_in]] order how
  }
  if {[llength $order] != [llength $members]} {
    utl::error FLW 953 "Chain $chain orders [llength $order] of its [llength $members] flops"
  }
  set order [keep_inner $order $inner_patterns]
  if {[llength $chain_ends]} {
    lassign [lrange $end_flops [expr {2 * $index}] [expr {2 * $index + 1}]] head tail
    set order [concat [list $head] [lsearch -all -inline -not -exact $order $head]]
    set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]
  }
  if {[info exists ::env(SCAN_GROUP_SIZE)] && $::env(SCAN_GROUP_SIZE) > 0} {
    set order [gate_order $order $::env(SCAN_GROUP_SIZE)]
  }

  # An input that synthesis left unread gets its port buffer here, as the
  # flow buffered the ports before the chains existed.
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_port_$chain"]
    $scan_in connect $previous
  }
  if {![llength [$previous getITerms]]} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    $buffer setLocation {*}[pin_centre $scan_in]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    [$buffer findITerm Y] connect $previous
  }
  set wire [hop [pin_centre $scan_in] [[lindex $order 0] getLocation]]
  set location [[lindex $order 0] getLocation]
  foreach inst $order {
    set wire [expr {$wire + [hop $location [$inst getLocation]]}]
    set location [$inst getLocation]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set wire [expr {$wire + [hop $location [pin_centre $port]]}]

  # The port (or its buffer) leaves the tie that synthesis gave it. A port that
  # synthesis tied directly gets a buffer of its own, so that the last flop's
  # functional loads never drive the pin. With SCAN_PORT_ENABLE the chain's
  # end first passes an AND with the enable port, which holds the output at 0
  # outside test.
  lassign [port_sink $port] sink old_net
  $sink disconnect
  set tail $previous
  if {[info exists ::env(SCAN_PORT_ENABLE)] && $::env(SCAN_PORT_ENABLE) ne ""} {
    set enable [$block findBTerm $::env(SCAN_PORT_ENABLE)]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      utl::error FLW 947 "No port $::env(SCAN_PORT_ENABLE) to enable the scan outputs"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_GATE)] "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    set tail [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [$enable getNet]
    [$gate findITerm Y] connect $tail
  }
  if {$sink eq $port} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
  } else {
    $sink connect $tail
  }
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  if {[llength [lsort -unique $order]] != [llength $members]} {
    utl::error FLW 954 "Chain $chain stitches [llength [lsort -unique $order]] of its [llength $members] flops"
  }
  puts [format "Scan chain %d: %d flops %s, %s to %s, about %.0f um of wire" $chain [llength $order] \
          $how [[lindex $order 0] getName] [[lindex $order end] getName] [expr {double($wire) / $dbu}]]
}
global_connect
