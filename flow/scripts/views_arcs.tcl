# Early and late clock-to-output arrival of each test cell under the top's derates

set cases $::env(VIEWS_ARCS_CASES)
read_liberty $cases/views_arcs.lib
read_verilog $cases/views_arcs.v
link_design views_arcs
read_sdc $cases/views_arcs.sdc

foreach port [all_outputs] {
  set name [get_full_name $port]
  set early [get_property $port slack_min_rise]
  set late [expr {1000 - [get_property $port slack_max_rise]}]
  dict set arrivals $name [list $early $late]
  puts [format "ARC %-10s early %7.2f late %7.2f" $name $early $late]
}

# The model's outputs rely on the later arc setting the latest arrival and the
# earlier one the earliest, each under the top's own derates.
lassign [dict get $arrivals $::env(VIEWS_ARCS_CELL)] early late
if {abs($early - 80 * 0.95) < 0.01 && abs($late - 100 * 1.05) < 0.01} {
  puts "ARCS PASS $::env(VIEWS_ARCS_CELL): early 80 x 0.95, late 100 x 1.05"
} else {
  puts [format "ARCS FAIL %s: early %.2f and late %.2f, expected 76.00 and 105.00" $::env(VIEWS_ARCS_CELL) $early $late]
}
