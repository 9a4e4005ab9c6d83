# Timing ECO on a routed level, before fill

# The stage reads the detailed-route database that the flow wrote and keeps it
# as 5_2_route_pre_eco.odb, so that a second run starts from the same point;
# once the flow routes again, its new database is the start.
source $::env(SCRIPTS_DIR)/load.tcl

# Each switch of the stage must be given; an unset one stops it.
proc eco_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
  return $::env($name)
}
foreach name {ECO_SDC_FILE ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_TAP_TRIM ECO_REPAIR_DESIGN ECO_SHIFT_HOLD ECO_PORT_HOLD_EXTRA} {
  eco_setting $name
}
set results $::env(RESULTS_DIR)
set routed $results/5_2_route.odb
set start $results/5_2_route_pre_eco.odb
# A routed database that this stage did not write (its digest is not the one
# that the stage noted) is the flow's, new or rerouted, and becomes the start.
# A build from before the digest was noted keeps its saved start.
set noted $results/5_2_route_eco.md5
proc odb_digest {path} {
  return [lindex [exec md5sum $path] 0]
}
proc saved_start_holds {noted routed start} {
  if {![file exists $start]} {
    return 0
  }
  if {![file exists $noted]} {
    return 1
  }
  set channel [open $noted]
  set digest [string trim [read $channel]]
  close $channel
  return [expr {$digest eq [odb_digest $routed]}]
}
if {![saved_start_holds $noted $routed $start]} {
  puts "ECO: starting from the flow's routed database"
  file copy -force $routed $start
} else {
  puts "ECO: starting again from the saved flow database"
}
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
# The flow's stages each set the platform's and the project's dont-use list;
# a session of its own must too. Without it, design repair here took the
# 0.67-drive HB1xp67 delay cells as repeaters on 90 um wires (446 ps of slew,
# trial pme_top_s5).
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

# extracted parasitics for both corners
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract_routed 5_2_route_pre_eco

puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# The database holds wires but no global route, and an incremental route needs
# one in the session. Without it the detailed router saw every net unguided.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
global_route -start_incremental

proc cell_signature {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $cells]
}
set block [ord::get_db_block]
set before [cell_signature $block]

# pins, places and clock wires before the edits
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set connections_before [net_connections $block]
set places_before [inst_places $block]
set clock_wires_before [dict create]
foreach net [signal_nets $block] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires_before [$net getName] [wire_digest $net]
  }
}

# clock pins over the slew target on the extracted wires
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
fix_clock_slew 1 0 clkslew_eco
if {$::env(ECO_TAP_TRIM)} {
  source $::env(FLOW_SCRIPTS)/tap_trim.tcl
}

# Design repair on the extracted wires. The flow repairs slew on estimated
# wires, and routing detours then left a net over the limit at signoff
# (g_pipe[5].u_iso_clamp/place1994/A, 188 um from its INVx3 driver, 363.6 ps
# at SS in the closing run). The margin covers the difference between this
# extraction and signoff's.
if {$::env(ECO_REPAIR_DESIGN)} {
  puts "ECO: design repair, slew margin [eco_setting ECO_SLEW_MARGIN]%"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The hold margin covers the few picoseconds that flat timing reads worse than
# the partition alone.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
if {$::env(ECO_SHIFT_HOLD)} {
  source $::env(FLOW_SCRIPTS)/shift_hold.tcl
  shift_hold_repair $::env(ECO_HOLD_MARGIN)
}
set_dont_use [get_lib_cells */HB*]

# Top only: the pixel inputs again, counted against the flat reference, with
# the delay cells barred (port_hold.tcl). Every other path already meets the
# margin, so only pixel inputs take buffers here. Run first, with the delay
# cells barred everywhere, the pass took 604 buffers over the whole top, and
# BUFx2 strings on the trunk of a long net from u_qp_map.offset[1] broke setup
# by 21.8 ps once routed (run pme_top_s7).
if {$::env(ECO_PORT_HOLD_EXTRA) > 0} {
  source $::env(FLOW_SCRIPTS)/port_hold.tcl
  port_hold_repair $::env(ECO_HOLD_MARGIN) $::env(ECO_PORT_HOLD_EXTRA)
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}$::env(ECO_SETUP_FLAGS)

# Cells that the repair left alone are locked through legalization, so that
# their wires stay valid; only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq [inst_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
if {[cell_signature $block] eq $before} {
  puts "ECO: no cell changed, the routed database stands"
  file copy -force $start $routed
  set channel [open $noted w]
  puts $channel [odb_digest $routed]
  close $channel
  exit
}

# Only the nets whose pins changed are routed again. The others are held as
# special wiring through detailed routing (eco_route.tcl): left as plain wires,
# the router's first pass tracks and routes every net from its guide again,
# which took as long as a full route and routed the clock nets again.
set reroute [dict create]
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $connections_before $name]
      || [dict get $connections_before $name] ne [net_connection $net]} {
    dict set reroute $name edited
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [inst_place $inst]} {
    lappend moved $inst
  }
}

# A held wire over a new or moved cell can take a pin's access away
# (DRT-1231), and that net is routed again too: a signal net with a wire or a
# via on M1 or M2 over the cell, a clock net with M1 or a V1 via on one of its
# pins. A held M2 wire across an M1 pin leaves it the access points on other
# tracks; counted as blocking, it sent 60 clock nets to be routed again.
set signal_kept {}
set clock_kept {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || [dict exists $reroute $name]} {
    continue
  }
  set pair [list $net [wire_shapes [$net getWire]]]
  if {[$net getSigType] eq "CLOCK" || [dict exists $clock_wires_before $name]} {
    lappend clock_kept $pair
  } else {
    lappend signal_kept $pair
  }
}
set cell_boxes {}
set pin_boxes {}
foreach inst $moved {
  lappend cell_boxes [box_bounds [$inst getBBox]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pin_boxes [box_bounds [$iterm getBBox]]
    }
  }
}
set blocked [concat [nets_over_boxes $signal_kept $cell_boxes {M1 M2}] \
  [nets_over_boxes $clock_kept $pin_boxes {M1}]]
set kept [concat $signal_kept $clock_kept]
set held_list {}
foreach pair $kept {
  set net [lindex $pair 0]
  if {[lsearch -exact $blocked $net] >= 0} {
    dict set reroute [$net getName] "pin access"
  } else {
    lappend held_list $pair
  }
}

set clock_reroute {}
dict for {name reason} $reroute {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" || [dict exists $clock_wires_before $name]} {
    lappend clock_reroute "$name ($reason)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $reroute] nets routed again, [llength $blocked] of them for pin access; [llength $held_list] nets keep their wires"
puts "ECO: clock nets routed again: [llength $clock_reroute]"
foreach line $clock_reroute {
  puts "  $line"
}
global_route -end_incremental

set held_digests [dict create]
foreach pair $held_list {
  set net [lindex $pair 0]
  dict set held_digests [$net getName] [shapes_digest [lindex $pair 1]]
}
set held [hold_nets $block $held_list]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
release_nets $held
set moved_wires 0
dict for {name digest} $held_digests {
  if {[wire_digest [$block findNet $name]] ne $digest} {
    puts "ECO: held net $name came back with other wires"
    incr moved_wires
  }
}
if {$moved_wires > 0} {
  error "ECO: $moved_wires held nets changed their wires"
}
puts "ECO: [dict size $held_digests] held nets keep their wires"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: design has unrouted nets"
}
global_connect

# Extraction drops the router's min-area patches from the wires, so the
# database is written first (the first routed ECO lost 550 of them).
orfs_write_db $routed
set channel [open $noted w]
puts $channel [odb_digest $routed]
close $channel

# clock wires against the start, one line a net
set report [open $::env(REPORTS_DIR)/5_2_eco_clock_wires.rpt w]
puts $report "# net before after result"
set counts [dict create equal 0 changed 0 removed 0 new 0]
dict for {name digest} $clock_wires_before {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set after none
    set result removed
  } else {
    set after [wire_digest $net]
    set result [expr {$after eq $digest ? "equal" : "changed"}]
  }
  if {$result eq "changed" && ![dict exists $reroute $name]} {
    error "ECO: clock net $name changed its wires without being routed again"
  }
  if {[dict exists $reroute $name]} {
    append result " ([dict get $reroute $name])"
  }
  dict incr counts [lindex $result 0]
  puts $report "$name $digest $after $result"
}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_wires_before $name]} {
    dict incr counts new
    puts $report "$name none [wire_digest $net] new"
  }
}
close $report
puts "ECO: clock wires: [dict get $counts equal] equal, [dict get $counts changed] changed, [dict get $counts removed] removed, [dict get $counts new] new"

extract_routed 5_2_route_eco
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
