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

# With every routed layer a single obstruction the detailed router found no
# access to some pins on the edges (DRT-0073), so the abstract keeps the shapes.
# They are not bloated: bloated and merged, the end of a clock wire 120 nm from
# cfg_norm_const[0] joined that pin's stub, and the top's wires to the pin
# shorted the clock in every partition (signoff lvs on the top of top_u13).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $out_dir/pme_part.lef
}
