# Hold repair of the top's shift paths, in the ECO session

# The ECO reads the top's SDC in func mode, where the scan inputs, scan_en and
# test_mode are held at 0, so no path from a scan input and no chain link is
# timed for hold there. In the closing run, the tap trim moved the clock of
# chain 16's first register 35 ps later, and shift hold missed on
# scan_in[16]; func hold was clean.
#
# For this pass the holds are lifted and the scan inputs get the shift mode's
# minimum input delay (0 from the registers' mean clock arrival, chain 17 on
# the register port clock). scan_en and test_mode are left free rather than
# set to 1: with test_mode at 1 a clock gate's SE is constant 1 and OpenSTA
# passes no edge through it, which would leave the gated registers untimed.
# Both values of each control are then timed together, a superset of func
# and shift for hold, and hold checks one edge, so the shift clock's longer
# period does not change it. The func holds are set again afterwards for the
# setup repair.
#
# The scan inputs' budget counts from the registers' mean clock arrival, which
# flat timing takes over the partitions' registers too, as for the pixel
# inputs (port_hold.tcl). In run clean14 this pass left every shift hold
# path at +10.08 ps or more on the ECO's extraction, and flat timing read
# scan_in[16] to g_pipe[3].u_feed/part_rst_n at +1.6 ps at FF, its reference
# clocked at 337.5 ps. So the scan inputs' minimum input delay is moved
# earlier here by the pixel inputs' extra (ECO_PORT_HOLD_EXTRA).
proc shift_hold_repair {margin extra} {
  set controls [get_ports {scan_en test_mode}]
  set scan_inputs [get_ports {scan_in[*]}]
  unset_case_analysis $controls
  unset_case_analysis $scan_inputs

  set core_inputs {}
  for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] $core_inputs
  set_input_delay {*}[at_mean_arrival csr_clk] -min [expr {-$extra}] [get_ports {scan_in[17]}]
  puts "ECO: shift-mode hold, scan inputs $extra ps early, margin $margin ps"

  puts "ECO: shift-mode hold before repair"
  report_worst_slack -min
  report_checks -path_delay min -through $scan_inputs -format end -group_path_count 3
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  puts "ECO: shift-mode hold after repair"
  report_worst_slack -min

  set_case_analysis 0 $controls
  set_case_analysis 0 $scan_inputs
}
