# Partition clock pins against the top's registers, then repair against the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene slow]

# partition insertion
# The partition's registers see the clock at its pin plus its own tree. The
# views give the mean register arrival beside the timing model, and the early
# abstract only the earliest and latest clock tree path, whose midpoint then
# stands for it.
proc clock_tree_path {lib_file kind} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 1000 "$lib_file has no $kind clock tree path"
  }
  return $value
}
set view [lsearch -inline $::env(SLOW_LIB_FILES) */pme_part_slow.lib]
set mean_file [file rootname $view].insertion
if {[file exists $mean_file]} {
  set channel [open $mean_file]
  set insertion [string trim [read $channel]]
  close $channel
} else {
  set insertion [expr {([clock_tree_path $view min] + [clock_tree_path $view max]) / 2.0}]
}

# A partition's clock pin is the input of a hardened block that its view marks as a clock.
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [$inst getMaster]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set lib_pin [lindex [get_lib_pins */[$master getName]/[get_property $pin lib_pin_name]] 0]
    if {[get_property $lib_pin is_clock]} {
      lappend partition_pins [get_full_name $pin]
    }
  }
}
if {![llength $partition_pins]} {
  utl::error FLW 1001 "No clock pin of a hardened block found"
}

proc partition_offsets {clock insertion pins} {
  set mean [mean_clock_arrival $clock slow]
  set offsets {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    dict set offsets $pin [expr {$arrival + $insertion - $mean}]
  }
  return [list $mean $offsets]
}
# odb escapes the brackets of a bus bit, and the timer's patterns take them
# as they are: escaped again, a register's pin was not found (STA-0363) and
# its delay buffer went in front of no load.
proc sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

proc tree_output {iterm} {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return NULL
  }
  set out [$inst findITerm Y]
  return [$out getNet]
}

proc reaches {net targets} {
  foreach iterm [$net getITerms] {
    if {[$iterm getName] in $targets} {
      return 1
    }
    set out [tree_output $iterm]
    if {$out ne "NULL" && [reaches $out $targets]} {
      return 1
    }
  }
  return 0
}

# the clock whose port feeds the partitions
set clock ""
foreach candidate [get_clocks] {
  foreach source [get_property $candidate sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm ne "NULL" && [reaches [$bterm getNet] $partition_pins]} {
      set clock [get_name $candidate]
      set root [$bterm getNet]
      set port $bterm
    }
  }
}
if {$clock eq ""} {
  utl::error FLW 1003 "No clock reaches the partitions' clock pins"
}

# The clock port, driven as the SDC says by a small buffer, would carry the
# wire to both tree roots alone, about 200 ps at the slow corner. A strong
# buffer at the pin and repeaters on the long clock wires take that down, and
# slew repair comes ahead of the balance so that it moves no arrival later.
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set core [$block getCoreArea]
set port_x [expr {min(max($port_x, double([$core xMin]) / $dbu), double([$core xMax]) / $dbu - 2.0)}]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets [$root getName]] \
  -location [list $port_x $port_y] -buffer_name clkbuf_port -net_name clk_port_net
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)

# The repeaters from the port to the two tree roots carry every arrival of the
# top and of the partitions. repair_clock_nets gives them a BUFx6f, which on
# release 1.2's tree came to 26 to 37 ps a stage at the slow corner; the
# larger CLOCK_REPEATER_BUFFER takes every arrival earlier by the same amount.
set repeaters {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set out [tree_output $iterm]
    if {$out eq "NULL"} {
      continue
    }
    if {[string match wire* [$inst getName]]} {
      lappend repeaters $inst
      lappend pending $out
    } elseif {[string match clkbuf_port* [$inst getName]]} {
      lappend pending $out
    }
  }
}
set repeater_master [[ord::get_db] findMaster $::env(CLOCK_REPEATER_BUFFER)]
foreach inst $repeaters {
  $inst swapMaster $repeater_master
}
puts "Clock: [llength $repeaters] port repeaters sized to $::env(CLOCK_REPEATER_BUFFER)"
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

lassign [partition_offsets $clock $insertion $partition_pins] mean offsets
puts [format "Clock: top registers at %.1f ps, partition insertion %.1f ps at the slow corner" $mean $insertion]
dict for {pin offset} $offsets {
  puts [format "Clock: %s registers %+.1f ps from the top's" $pin $offset]
}

# The tree builder ignores latency set on pins, so the balance is made on the
# built tree with delay buffers, one at a time, until every partition is within
# the tolerance of the top's registers.
set tolerance $::env(PARTITION_CLOCK_TOLERANCE)
set added 0

# Each net of the tree that feeds both partitions and top registers, with its
# loads that lead to top registers only.
proc register_branches {net targets} {
  set branches {}
  set loads {}
  set onward {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getName] in $targets} {
      continue
    }
    set out [tree_output $iterm]
    if {$out ne "NULL" && [reaches $out $targets]} {
      lappend onward $out
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lappend branches [list $net $loads]
  }
  foreach out $onward {
    lappend branches {*}[register_branches $out $targets]
  }
  return $branches
}

proc insert_delay {block loads name master} {
  set location [[[lindex $loads 0] getInst] getLocation]
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may number the names it is given, so the new buffer is found
  # as the driver of the loads
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 1004 "No buffer drives [[lindex $loads 0] getName] after insert_buffer"
}

# Buffers on a pin's path, from the pin up, that feed partition clock pins and
# nothing else: sizing one of them up moves no top register.
proc feeds_only_partitions {net targets} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getName] in $targets} {
      continue
    }
    set out [tree_output $iterm]
    if {$out eq "NULL" || ![feeds_only_partitions $out $targets]} {
      return 0
    }
  }
  return 1
}
proc partition_feed {pin targets} {
  set block [ord::get_db_block]
  set feed {}
  set net [[$block findITerm $pin] getNet]
  while {$net ne "NULL" && [feeds_only_partitions $net $targets]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend feed $driver
    set net [[$driver findITerm A] getNet]
  }
  return $feed
}
# the next size up for a buffer master's name; a size off the list (such as a
# BUFx12f that repair_clock_nets chose) steps to the first wider one on it
proc next_size {master sizes} {
  set at [lsearch $sizes $master]
  if {$at < 0} {
    set width [[[ord::get_db] findMaster $master] getWidth]
    foreach size $sizes {
      if {[[[ord::get_db] findMaster $size] getWidth] > $width} {
        return $size
      }
    }
    return ""
  }
  return [lindex $sizes [expr {$at + 1}]]
}

# Late partitions get their own feed sized up first, one step at a time, while
# each step takes a pin earlier. A partition a few ps over the tolerance would
# otherwise hold every top register back by a whole buffer, and every other
# partition would then be padded to match.
foreach pin $partition_pins {
  puts "Clock: $pin feed [lmap inst [partition_feed $pin $partition_pins] {concat [$inst getName] [[$inst getMaster] getName]}]"
}
set sizes $::env(PARTITION_CLOCK_SPEED_BUFFERS)
set late [tcl::mathfunc::max {*}[dict values $offsets]]
set resized 0
for {set step 0} {$late > $tolerance && $step < 12} {incr step} {
  set changed {}
  dict for {pin offset} $offsets {
    if {$offset <= $tolerance} {
      continue
    }
    foreach driver [partition_feed $pin $partition_pins] {
      if {[dict exists $changed $driver]} {
        continue
      }
      set size [next_size [[$driver getMaster] getName] $sizes]
      if {$size ne ""} {
        dict set changed $driver [[$driver getMaster] getName]
        $driver swapMaster [[ord::get_db] findMaster $size]
        break
      }
    }
  }
  if {![dict size $changed]} {
    break
  }
  estimate_parasitics -placement
  lassign [partition_offsets $clock $insertion $partition_pins] mean new_offsets
  set new_late [tcl::mathfunc::max {*}[dict values $new_offsets]]
  if {$new_late >= $late - 0.5} {
    dict for {driver master} $changed {
      $driver swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    break
  }
  foreach driver [dict keys $changed] {
    puts [format "Clock: %s sized up to %s" [$driver getName] [[$driver getMaster] getName]]
  }
  incr resized [dict size $changed]
  set offsets $new_offsets
  set late $new_late
}
lassign [partition_offsets $clock $insertion $partition_pins] mean offsets
puts [format "Clock: %d partition feed buffers sized up; latest partition %+.1f ps from the top's registers" $resized [tcl::mathfunc::max {*}[dict values $offsets]]]

# late partitions still over the tolerance: the top's registers are held back
# behind every split of the tree toward the partitions
set late [tcl::mathfunc::max {*}[dict values $offsets]]
set steps 0
if {$late > $tolerance} {
  set heads [lmap branch [register_branches $root $partition_pins] {lindex $branch 1}]
  puts "Clock: top registers held back at [llength $heads] branch points"
  while {$late > $tolerance && $steps < 40} {
    set index 0
    set next {}
    foreach loads $heads {
      lappend next [list [insert_delay $block $loads "clkdelay_top_${index}_$steps" $::env(CLOCK_ROOT_BUFFER)]]
      incr index
      incr added
    }
    set heads $next
    estimate_parasitics -placement
    lassign [partition_offsets $clock $insertion $partition_pins] mean offsets
    set late [tcl::mathfunc::max {*}[dict values $offsets]]
    incr steps
  }
}

# early partitions: buffers in front of the clock pin
# A buffer takes the partition's pin off a shared net of the tree and speeds up
# its neighbours there, so the round is repeated until none moves.
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach pin $partition_pins {
    set steps 0
    while {[dict get $offsets $pin] < -$tolerance && $steps < 40} {
      set name "clkdelay_[string map {/ _} $pin]_${round}_$steps"
      insert_delay $block [list [$block findITerm $pin]] $name $::env(PARTITION_CLOCK_BUFFER)
      estimate_parasitics -placement
      lassign [partition_offsets $clock $insertion [list $pin]] mean one
      dict set offsets $pin [dict get $one $pin]
      incr steps
      incr added
      incr moved
    }
  }
  lassign [partition_offsets $clock $insertion $partition_pins] mean offsets
  if {!$moved} {
    break
  }
}
lassign [partition_offsets $clock $insertion $partition_pins] mean offsets
dict for {pin offset} $offsets {
  puts [format "Clock: %s registers %+.1f ps from the top's after balancing" $pin $offset]
  if {$offset > $tolerance} {
    utl::warn FLW 1002 [format "%s is %.1f ps late against the top's registers" $pin $offset]
  }
}
puts "Clock: $added delay buffers added"

source $::env(FLOW_SCRIPTS)/port_taps.tcl

# the new buffers are legalized with the repair below
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
if {[info exists ::env(SCAN_REGROUP)] && $::env(SCAN_REGROUP)} {
  source $::env(FLOW_SCRIPTS)/scan_regroup.tcl
}
repair_timing_helper
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
report_hold_cells "the tree stage's repair"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
