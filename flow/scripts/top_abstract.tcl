# Early abstract of pme_part for the top: LEF and one corner's timing model

# Views are written in a session of one corner each, since with several corners
# loaded every model gets the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# write_timing_model counts the clock port's driving cell into every arc, so
# the partition's set_driving_cell is skipped in this session.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PART_SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Placed but no tree yet: clocks stay ideal with no source latency.
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name pme_part_$corner -cell_name pme_part $out_dir/pme_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/pme_part.lef
}
