# Last clock slew and hold fixes on a routed level, by threshold voltage

# The ECO's full reroute moves clock nets by several ps. On trial x4b a leaf
# of pixel port 2 came out at 61.8 ps of clock pin slew at TT (limit 60), and
# the chain link from skid_head[3] to carry_word[1][2] of the same port, whose
# clocks stand 62 ps apart at FF, read +8.8 ps of hold after one reroute and
# +3.7 ps after the next. The flavors of a cell (SLVT, LVT, RVT) share their
# layout, pins included, so a swap changes no wire and the stage's extraction
# still holds. A clock driver whose pins are over the slew threshold at SS is
# moved to a faster flavor, and then the launching flop of each hold path
# under the target to a slower one. A flop swap stands only if the path
# gains, the flop's own inputs keep their hold and the setup margin, and its
# outputs keep the setup margin.
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_SDC_FILE ECO_VT_HOLD_TARGET ECO_VT_CLOCK_SLEW ECO_VT_DATA_SLEW ECO_SETUP_MARGIN ECO_VT_PARTITION_UNCERTAINTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set results $::env(RESULTS_DIR)
set routed $results/5_2_route.odb
set noted $results/5_2_route_eco.md5
set channel [open $noted]
set digest [string trim [read $channel]]
close $channel
if {[lindex [exec md5sum $routed] 0] ne $digest} {
  error "ECO: 5_2_route.odb is not the ECO's output, so its extraction does not describe it"
}

load_design 5_2_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_eco.spef
}
set block [ord::get_db_block]

# The partitions' clock pins carry a hold uncertainty of their own while the
# hold target is judged, which covers any input hold that the partition's
# views read better than its netlist.
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set lib_pin [lindex [get_lib_pins */[$master getName]/[get_property $pin lib_pin_name]] 0]
    if {[get_property $lib_pin is_clock]} {
      lappend partition_clocks $pin
    }
  }
}
if {[llength $partition_clocks] && $::env(ECO_VT_PARTITION_UNCERTAINTY) > 0} {
  set_clock_uncertainty -hold $::env(ECO_VT_PARTITION_UNCERTAINTY) $partition_clocks
}

puts "ECO: vt swap, before"
report_worst_slack -max
report_worst_slack -min

# Only a flavor that the session has a Liberty cell for is taken: the
# database can hold a layout whose timing the session never read.
proc flavor {master order} {
  set name [$master getName]
  foreach {from to} $order {
    if {[string match *$from $name]} {
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$other ne "NULL" && [llength [get_lib_cells -quiet */[$other getName]]]} {
        return $other
      }
    }
  }
  return NULL
}

proc pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc flop_worst {inst direction kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
    set worst [expr {min($worst, [pin_slack $pin $kind])}]
  }
  return $worst
}

# clock pins over the slew threshold, by driver
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc slow_clock_drivers {pins threshold} {
  set drivers {}
  foreach iterm $pins {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $threshold} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend drivers [$other getInst] $slew
        }
      }
    }
  }
  return $drivers
}
set clock_pins [register_clock_pins]
set threshold $::env(ECO_VT_CLOCK_SLEW)
set faster 0
dict for {driver slews} [slow_clock_drivers $clock_pins $threshold] {
  set master [$driver getMaster]
  set quicker [flavor $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
  if {$quicker eq "NULL"} {
    puts [format "ECO: %s (%s) drives clock pins up to %.1f ps at SS and has no faster flavor" [$driver getName] [$master getName] [tcl::mathfunc::max {*}$slews]]
    continue
  }
  $driver swapMaster $quicker
  set worst 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  puts [format "ECO: %s %s to %s, clock pins up to %.1f ps at SS, now %.1f ps" [$driver getName] [$master getName] [$quicker getName] [tcl::mathfunc::max {*}$slews] $worst]
  incr faster
}
set left [dict size [slow_clock_drivers $clock_pins $threshold]]
puts "ECO: vt swap, $faster clock drivers moved to a faster flavor, $left still drive pins over $threshold ps at SS"

set target $::env(ECO_VT_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_MARGIN)

# Data pins over the slew threshold at SS, by driver
# The reroute can also lengthen a data net: in run clean14,
# _8105_/A, the only load of the BUFx3_ASAP7_75t_R place2301 about 150 um
# away, read 332.46 ps at SS both on this stage's extraction and at signoff
# (limit 320), and 303.9 ps with the driver's LVT flavor in signoff's
# session. A driver of a pin over the threshold takes a faster flavor that
# the session has a Liberty cell for, and keeps it only if the pin's slew
# falls, the hold through its output stays at the target or at its former
# slack, and the setup at its inputs at the setup margin or its former slack.
# Partition pins are left out: their timing views carry no slew limit, and
# signoff judges none there.
proc over_slew_drivers {threshold} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst > $threshold} {
      lappend drivers [list [$driver getInst] [$net getName] $worst]
    }
  }
  return $drivers
}
proc net_worst_slew {name} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set data_threshold $::env(ECO_VT_DATA_SLEW)
set data_faster 0
foreach entry [over_slew_drivers $data_threshold] {
  lassign $entry driver net before
  set master [$driver getMaster]
  set quicker [flavor $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
  if {$quicker eq "NULL"} {
    puts [format "ECO: %s (%s) drives %s at %.1f ps at SS and has no faster flavor" [$driver getName] [$master getName] $net $before]
    continue
  }
  set cell [get_cells [$driver getName]]
  set hold_out [flop_worst $driver output slack_min]
  set setup_in [flop_worst $driver input slack_max]
  $driver swapMaster $quicker
  set after [net_worst_slew $net]
  set new_hold_out [flop_worst $driver output slack_min]
  set new_setup_in [flop_worst $driver input slack_max]
  if {$after < $before && $new_hold_out >= min($hold_out, $target) && $new_setup_in >= min($setup_in, $setup_floor)} {
    puts [format "ECO: %s %s to %s, %s %.1f to %.1f ps at SS, hold after it %+.2f to %+.2f ps" \
      [$driver getName] [$master getName] [$quicker getName] $net $before $after $hold_out $new_hold_out]
    incr data_faster
  } else {
    $driver swapMaster $master
    puts [format "ECO: %s keeps %s: %s %.1f ps at SS, %.1f ps as %s, hold after it %+.2f ps" \
      [$driver getName] [$master getName] $net $before $after [$quicker getName] $new_hold_out]
  }
}
set data_left [llength [over_slew_drivers $data_threshold]]
puts "ECO: vt swap, $data_faster data drivers moved to a faster flavor, $data_left still drive pins over $data_threshold ps at SS"
set swapped 0
set refused 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  # A swap updates the timing and frees the path objects, so the paths are
  # read out first.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $target] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
      continue
    }
    lappend candidates [list [sta::sta_to_db_inst $cell] [get_property $path endpoint] [get_property $path slack]]
  }
  foreach candidate $candidates {
    lassign $candidate inst end before
    set kind [$inst getMaster]
    if {![$kind isSequential] || [$kind isBlock] || [string match ICG* [$kind getName]]} {
      continue
    }
    set before [pin_slack $end slack_min]
    if {$before >= $target} {
      continue
    }
    set master [$inst getMaster]
    set slower [flavor $master {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
    if {$slower eq "NULL"} {
      continue
    }
    set hold_in [flop_worst $inst input slack_min]
    set setup_in [flop_worst $inst input slack_max]
    set setup_out [flop_worst $inst output slack_max]
    $inst swapMaster $slower
    set after [pin_slack $end slack_min]
    set new_hold_in [flop_worst $inst input slack_min]
    set new_setup_in [flop_worst $inst input slack_max]
    set new_setup_out [flop_worst $inst output slack_max]
    # A slower flop also takes a longer setup time at its own D and SI pins.
    if {$after > $before && $new_hold_in >= min($hold_in, $target)
        && $new_setup_in >= min($setup_in, $setup_floor)
        && $new_setup_out >= min($setup_out, $setup_floor)} {
      puts [format "ECO: %s %s to %s, hold at %s %+.2f to %+.2f ps, setup at it %+.2f to %+.2f ps, from it %+.2f to %+.2f ps" \
        [$inst getName] [$master getName] [$slower getName] [get_full_name $end] $before $after $setup_in $new_setup_in $setup_out $new_setup_out]
      incr swapped
      incr changed
    } else {
      $inst swapMaster $master
      incr refused
    }
  }
  if {!$changed} {
    break
  }
}
puts "ECO: vt swap, $swapped flops moved to a slower flavor, $refused swaps refused"

if {[llength $partition_clocks]} {
  unset_clock_uncertainty -hold $partition_clocks
}
puts "ECO: vt swap, after"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $routed
set channel [open $noted w]
puts $channel [lindex [exec md5sum $routed] 0]
close $channel
