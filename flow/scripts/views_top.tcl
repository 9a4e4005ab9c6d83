# Hand-off views of the routed pme_top: abstract LEF and one corner's timing model

# One corner a session, as for the partition's views.
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The driving cell of the clock ports would be counted into every arc of the
# model, so set_driving_cell is dropped in this session.
rename set_driving_cell top_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# insertion, as the mean register arrival of each clock
foreach clock [get_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  puts [format "Insertion: %s mean register arrival %.1f ps at the %s corner" [get_name $clock] $mean $corner]
}

write_timing_model -library_name pme_top_$corner -cell_name pme_top $out_dir/pme_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $out_dir/pme_top.lef
}
