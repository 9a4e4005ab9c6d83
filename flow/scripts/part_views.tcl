# Hand-off views of the routed pme_part: abstract LEF and one corner's timing model

# Each corner is written in a session of its own, since with several corners
# loaded every model gets the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# write_timing_model counts the clock port's driving cell into every arc, so
# the partition's set_driving_cell is skipped in this session.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# The flow's SPEF is used where it exists, so the views see the figures that the
# partition was signed off with. Otherwise the slow session extracts and writes
# it. With no SPEF named, as for a partition with a tree but no routes yet, the
# placement estimate stands in.
set spef $::env(VIEWS_SPEF)
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  if {![file exists $spef]} {
    if {$corner ne "slow"} {
      utl::error FLW 990 "No SPEF at $spef; run the slow corner first"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_min_period

# insertion, as the mean register clock arrival
# The timing model gives only the earliest and latest clock tree path, and
# their midpoint lies some 20 ps above the mean that the port budgets count
# from, so the mean goes beside the model for the top's tree.
set clock [lindex [get_clocks] 0]
set mean [mean_clock_arrival [get_name $clock]]
puts [format "Insertion: %s mean register arrival %.1f ps at the %s corner" [get_name $clock] $mean $corner]
set channel [open $out_dir/pme_part_$corner.insertion w]
puts $channel [format %.1f $mean]
close $channel

write_timing_model -library_name pme_part_$corner -cell_name pme_part $out_dir/pme_part_$corner.lib

# input margins
# write_timing_model leaves set_timing_derate out of its setup and hold arcs,
# which read as in a session without OCV (rst_n held 165.1 ps at SS where the
# derated netlist needs 178.5 ps), so the top would take 5% of the partition's
# clock tree and input logic as hold slack. Each input is timed again here from
# the clock edge at the port, with the derates and without uncertainty, and
# its margins are written over the model's.
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set margins $out_dir/pme_part_$corner.margins
set channel [open $margins w]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set hold_rise [expr {-[get_property $port slack_min_rise]}]
  set hold_fall [expr {-[get_property $port slack_min_fall]}]
  set setup_rise [expr {$period - [get_property $port slack_max_rise]}]
  set setup_fall [expr {$period - [get_property $port slack_max_fall]}]
  if {abs($hold_rise) < 1e20 && abs($hold_fall) < 1e20} {
    puts $channel [format "%s hold %.5f %.5f" $name $hold_rise $hold_fall]
  }
  if {abs($setup_rise) < 1e20 && abs($setup_fall) < 1e20} {
    puts $channel [format "%s setup %.5f %.5f" $name $setup_rise $setup_fall]
  }
}

# output arcs
# The model has one clock-to-output table an edge, which the top scales by its
# early and late derates. The netlist's earliest and latest arrival at an
# output differ by more than the derates alone (minimum paths also see the low
# end of the library's pin capacitance ranges), so no single table meets both.
# Each entry is written midway between the two derated arrivals at the load of
# its index, which leaves the top's setup and hold equally optimistic, by half
# the difference left after the derates.
set_output_delay 0 -clock $clock [all_outputs]
set model [open $out_dir/pme_part_$corner.lib]
regexp {index_1\("([^"]*)"\)} [read $model] match index
close $model
set arrivals [dict create]
foreach load [split $index ,] {
  set_load -pin_load [string trim $load] [all_outputs]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set earliest [get_property $port slack_min_$edge]
      set latest [expr {$period - [get_property $port slack_max_$edge]}]
      dict lappend arrivals "[get_full_name $port] clock_to_output $edge" [format %.5f [expr {($earliest + $latest) / 2}]]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $channel "$name clock_to_output [join [dict get $arrivals "$name clock_to_output rise"] ,] [join [dict get $arrivals "$name clock_to_output fall"] ,]"
}
close $channel
puts [exec python3 [file join [file dirname [info script]] views_margins.py] $out_dir/pme_part_$corner.lib $margins]

# With every routed layer a single obstruction the detailed router found no
# access to some pins on the edges (DRT-0073), so the abstract keeps the shapes.
# They are not bloated: bloated and merged, the end of a clock wire 120 nm from
# cfg_norm_const[0] joined that pin's stub, and the top's wires to the pin
# shorted the clock in every partition (signoff lvs on the top of top_u13).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $out_dir/pme_part.lef
}
