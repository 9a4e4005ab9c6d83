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
# The timer keeps the output load of its first delay calculation as a floor:
# after one with the SDC's 5 fF, a smaller set_load changed no arrival (an
# output of release 1.2's partition read 365.3 ps at 1.44 fF and at 2.88 fF,
# the figure at 5 fF, against 354.5 and 358.8 ps when the loads are set before
# the first calculation). The output arcs below sweep the load from 1.44 fF,
# so the outputs start unloaded. The top's partition pins carry about 0.7 fF.
set_load 0 [all_outputs]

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
# its margins are written over the model's. They are tables over the
# transitions at the clock port and at the input, which the model is written
# without: the top's tree reaches the partitions' clk pins at 24 to 94 ps at
# FF (40 ps adds 3.5 ps of hold margin), and its long pixel nets arrive at up
# to 132 ps.
set period [get_property $clock period]
set clock_port [get_ports [get_full_name [get_property $clock sources]]]
set clock_slews {0 20 40 60 80 100 150 200}
set data_slews {0 40 80 160 320}
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set figures [dict create]
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        dict lappend figures "$name hold $edge $slew" [expr {-[get_property $port slack_min_$edge]}]
        dict lappend figures "$name setup $edge $slew" [expr {$period - [get_property $port slack_max_$edge]}]
      }
    }
  }
}
set_input_transition 0 [all_inputs]
set margins $out_dir/pme_part_$corner.margins
set channel [open $margins w]
puts $channel "# clock_slew [join $clock_slews ,]"
puts $channel "# data_slew [join $data_slews ,]"
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach check {hold setup} {
    set tables {}
    foreach edge {rise fall} {
      set rows {}
      foreach slew $clock_slews {
        set row [dict get $figures "$name $check $edge $slew"]
        if {[tcl::mathfunc::max {*}[lmap value $row {expr {abs($value)}}]] > 1e20} {
          break
        }
        lappend rows [join [lmap value $row {format %.5f $value}] ,]
      }
      if {[llength $rows] == [llength $clock_slews]} {
        lappend tables [join $rows {;}]
      }
    }
    if {[llength $tables] == 2} {
      puts $channel "$name $check [join $tables]"
    }
  }
}

# output arcs
# The netlist's earliest and latest arrival at an output differ by more than
# the top's derates alone give (minimum paths also see the low end of the
# library's pin capacitance ranges), so one table an edge cannot serve both
# setup and hold. Each output gets a latest and an earliest table, at nominal
# delay so that the top's derates give the netlist's figure, and over the
# clock port's slew as well as the load.
unset_timing_derate
set_output_delay 0 -clock $clock [all_outputs]
set model [open $out_dir/pme_part_$corner.lib]
regexp {index_1\("([^"]*)"\)} [read $model] match loads
close $model
set arrivals [dict create]
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  set rows [dict create]
  foreach load [split $loads ,] {
    set_load -pin_load [string trim $load] [all_outputs]
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        set earliest [get_property $port slack_min_$edge]
        set latest [expr {$period - [get_property $port slack_max_$edge]}]
        dict lappend rows "[get_full_name $port] late $edge" [format %.5f $latest]
        dict lappend rows "[get_full_name $port] early $edge" [format %.5f $earliest]
      }
    }
  }
  dict for {key row} $rows {
    dict lappend arrivals $key [join $row ,]
  }
}
set_input_transition 0 $clock_port
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {check arrival} {clock_to_output late clock_to_output_early early} {
    puts $channel "$name $check [join [dict get $arrivals "$name $arrival rise"] {;}] [join [dict get $arrivals "$name $arrival fall"] {;}]"
  }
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
