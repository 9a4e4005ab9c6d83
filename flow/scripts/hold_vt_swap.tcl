# Last hold links of a routed level, mended by threshold voltage

# The ECO's full reroute moves the clock of chain links between port-tapped
# registers by several ps: on trial x4b the link from skid_head[3] to
# carry_word[1][2] of pixel port 2, whose clocks stand 62 ps apart at FF, read
# +8.8 ps after one reroute and +3.7 ps after the next. Here the launching
# flop of each hold path under the target is moved to a slower flavor of the
# same cell (SLVT to LVT to RVT). The flavors share their layout, pins
# included, so the wires stay as routed and the stage's extraction still
# holds. A swap stands only if the path gains, the flop's own inputs keep
# their hold, and the flop's outputs keep the setup margin.
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_SDC_FILE ECO_VT_HOLD_TARGET ECO_SETUP_MARGIN ECO_PARTITION_HOLD_UNCERTAINTY} {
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

# The partition pins carry the ECO's extra hold uncertainty here too.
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
if {[llength $partition_clocks] && $::env(ECO_PARTITION_HOLD_UNCERTAINTY) > 0} {
  set_clock_uncertainty -hold $::env(ECO_PARTITION_HOLD_UNCERTAINTY) $partition_clocks
}

puts "ECO: vt swap, before"
report_worst_slack -max
report_worst_slack -min

proc slower_flavor {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$slower ne "NULL"} {
        return $slower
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

set target $::env(ECO_VT_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_MARGIN)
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
    set slower [slower_flavor $master]
    if {$slower eq "NULL"} {
      continue
    }
    set hold_in [flop_worst $inst input slack_min]
    set setup_out [flop_worst $inst output slack_max]
    $inst swapMaster $slower
    set after [pin_slack $end slack_min]
    set new_hold_in [flop_worst $inst input slack_min]
    set new_setup_out [flop_worst $inst output slack_max]
    if {$after > $before && $new_hold_in >= min($hold_in, $target)
        && $new_setup_out >= min($setup_out, $setup_floor)} {
      puts [format "ECO: %s %s to %s, hold at %s %+.2f to %+.2f ps, setup from it %+.2f to %+.2f ps" \
        [$inst getName] [$master getName] [$slower getName] [get_full_name $end] $before $after $setup_out $new_setup_out]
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
