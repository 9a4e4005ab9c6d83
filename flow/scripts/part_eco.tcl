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
foreach name {ECO_SDC_FILE ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_TAP_TRIM ECO_REPAIR_DESIGN ECO_SHIFT_HOLD ECO_PORT_HOLD_EXTRA ECO_CLOCK_SLEW_TARGET ECO_NEW_NET_SLEW_FACTOR ECO_NEW_NET_SLEW_LIMIT ECO_CLOCK_SLEW_RESIZE ECO_CLOCK_WIDE_SLEW ECO_CLOCK_CLONE_SLEW} {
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

# The database holds wires but no global route, and the detailed router
# needs guides for every net. ECO_GLOBAL_ROUTE chooses how the edits get
# theirs: "incremental" routes the edited nets into the first route's
# guides, "whole" routes every net again once the edits are in.
set global_mode [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] ? $::env(ECO_GLOBAL_ROUTE) : "incremental"}]
if {$global_mode ni {incremental whole}} {
  error "ECO: ECO_GLOBAL_ROUTE is $global_mode, neither incremental nor whole"
}
puts "ECO: global route $global_mode"
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
if {$global_mode eq "incremental"} {
  global_route -start_incremental
}

proc cell_signature {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $cells]
}
set block [ord::get_db_block]
set before [cell_signature $block]

# clock pins over the slew target on the extracted wires
# Signoff holds clock pins to 60 ps at TT, about 75 ps at SS, and this
# extraction is signoff's. Only pins near that limit are split off, since a
# split puts a buffer in front of a few registers on a new net that the hold
# pass below times without wires. At the tree stage's 55 ps, one split held
# u_combine.pending_address[4] back by 28 ps at FF and left it 4.35 ps of hold
# once routed (partition of the clean run at 942d5c7).
# Before that, a pin within the reroute's measured drift of signoff's limit
# has its driver sized up (clock_resize.tcl); 0 leaves every size.
if {$::env(ECO_CLOCK_SLEW_RESIZE) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_resize.tcl
  resize_clock_drivers $::env(ECO_CLOCK_SLEW_RESIZE)
}
# A pin still over the wide-wire target once its driver is sized gets its net
# a wide rule for the reroute (clock_wide.tcl); 0 leaves every rule.
if {$::env(ECO_CLOCK_WIDE_SLEW) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_wide.tcl
  widen_clock_nets $::env(ECO_CLOCK_WIDE_SLEW)
}
set ::env(CLOCK_SLEW_TARGET) $::env(ECO_CLOCK_SLEW_TARGET)
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
fix_clock_slew 1 0 clkslew_eco
if {$::env(ECO_TAP_TRIM)} {
  source $::env(FLOW_SCRIPTS)/tap_trim.tcl
}
# A pin still over the clone target behind the largest buffer gets half of
# its net's loads onto a copy of that buffer (clock_clone.tcl), after the tap
# trim, which moves delay buffers on a tap's own input; 0 copies none.
if {$::env(ECO_CLOCK_CLONE_SLEW) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_clone.tcl
  clone_clock_drivers $::env(ECO_CLOCK_CLONE_SLEW)
}

# Design repair on the extracted wires. The flow repairs slew on estimated
# wires, and routing detours then left a net over the limit at signoff
# (g_pipe[5].u_iso_clamp/place1994/A, 188 um from its INVx3 driver, 363.6 ps
# at SS in the closing run). The margin covers the difference between this
# extraction and signoff's.
if {$::env(ECO_REPAIR_DESIGN)} {
  puts "ECO: design repair, slew margin [eco_setting ECO_SLEW_MARGIN]%"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set cells_before_repair {}
  foreach inst [$block getInsts] {
    dict set cells_before_repair [$inst getName] 1
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set repair_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before_repair [$inst getName]]} {
      lappend repair_buffers $inst
    }
  }
  source $::env(FLOW_SCRIPTS)/eco_new_nets.tcl
  size_new_net_drivers $repair_buffers $::env(ECO_SLEW_MARGIN) $::env(ECO_NEW_NET_SLEW_FACTOR) $::env(ECO_NEW_NET_SLEW_LIMIT)
  # A cell sized on placement parasitics over extracted ones leaves the
  # estimator inconsistent, and the next repair_timing stops on it
  # (EST-0104, release 1.4's top after three sizings here). Estimating again
  # before the extraction is read back keeps the state whole.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
  }
}

# The hold margin covers the few picoseconds that flat timing reads worse than
# the partition alone.
unset_dont_use [get_lib_cells */HB*]
# The flops' SI hold checks carry no scan-enable condition, so the func pass
# would take every shift link to the functional margin as well. Where the
# shift pass follows with a margin of its own, the func pass leaves the SI
# pins to it (trial top13t: 106 hold cells between the feed registers and 97
# between carry_word registers, one on each link of two flops on one leaf).
set eco_si_pins {}
if {$::env(ECO_SHIFT_HOLD) && [info exists ::env(ECO_SHIFT_HOLD_MARGIN)]} {
  set eco_si_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $eco_si_pins]} {
    set_false_path -hold -to $eco_si_pins
  }
  puts "ECO: func hold pass leaves [llength $eco_si_pins] SI pins to the shift pass"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
if {[llength $eco_si_pins]} {
  unset_path_exceptions -hold -to $eco_si_pins
}
if {$::env(ECO_SHIFT_HOLD)} {
  source $::env(FLOW_SCRIPTS)/shift_hold.tcl
  shift_hold_repair [expr {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)] ? $::env(ECO_SHIFT_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}] $::env(ECO_PORT_HOLD_EXTRA)
}
set_dont_use [get_lib_cells */HB*]
# The port pass below works to the functional margin too, and on trial
# top13t it took 392 cells, nearly all on shift links, once the func pass had
# left them; so the SI pins stay with the shift pass there as well.
if {[llength $eco_si_pins]} {
  set_false_path -hold -to $eco_si_pins
}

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
if {[llength $eco_si_pins]} {
  unset_path_exceptions -hold -to $eco_si_pins
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}$::env(ECO_SETUP_FLAGS)
detailed_placement
check_placement
if {[cell_signature $block] eq $before} {
  puts "ECO: no cell changed, the routed database stands"
  file copy -force $start $routed
  set channel [open $noted w]
  puts $channel [odb_digest $routed]
  close $channel
  exit
}

# The detailed router does not take the old wires as its own, so a partial
# rip-up left them as obstacles and gave some 180,000 violations. Every signal
# wire goes, and the nets are routed again along the new global route.
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "ECO: $count signal wires removed"
# On release 1.3's top (run clean13a), whose first global route needed 16
# extra iterations to clear its overflow, global_route -end_incremental stayed
# in FastRoute's maze router for over an hour, where the whole route on the
# same edits ended at once (trial ecoexp); so the top routes whole. The
# partition keeps the incremental route: routed whole, its ECO ended at
# -0.15 ps of hold against +11.05 ps incrementally on the same database
# (trial part13e against clean13a).
if {$global_mode eq "incremental"} {
  global_route -end_incremental
} else {
  global_route -congestion_iterations 30
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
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
extract_routed 5_2_route_eco
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
