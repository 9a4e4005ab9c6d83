# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 940 "Only [llength $flops] scan flops for $chain_count chains"
}

# Chains take equal shares of the flops from west to east. Each chain snakes
# through an even number of vertical strips, down the first and up the next, so
# that it starts and ends at the north edge where its scan pins are.
set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]

  set left [flop_x [lindex $members 0]]
  set right [flop_x [lindex $members end]]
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

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port (or its buffer) leaves the tie that synthesis gave it. A port that
  # synthesis tied directly gets a buffer of its own, so that the last flop's
  # functional loads never drive the pin.
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [port_sink $port] sink old_net
  $sink disconnect
  if {$sink eq $port} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
  } else {
    $sink connect $previous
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
  puts "Scan chain $chain: [llength $order] flops in $strips strips, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
global_connect
