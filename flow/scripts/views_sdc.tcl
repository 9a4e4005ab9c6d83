# Constraints of one mode as written out after reading, and the netlists

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The mode is chosen by the variable that the SDC reads (SIGNOFF_MODE or TOP_MODE).
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
puts "SDC: $::env(VIEWS_SDC_OUT), [llength [get_clocks]] clocks"

if {[info exists ::env(VIEWS_NETLIST)] && $::env(VIEWS_NETLIST) ne ""} {
  write_verilog $::env(VIEWS_NETLIST).v
  write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)_pg.v
  puts "Netlists: $::env(VIEWS_NETLIST).v, $::env(VIEWS_NETLIST)_pg.v"
}
