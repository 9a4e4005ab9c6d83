# Timing of the placed top at the slow corner, one mode a session (TOP_MODE)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(TOP_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
check_setup
