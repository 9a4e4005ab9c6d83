# Enargite-PME top pme_top, modes func, iso and shift (TOP_MODE)

set mode func
set mode_named 0
if {[info exists ::env(TOP_MODE)]} {
  set mode $::env(TOP_MODE)
  set mode_named 1
}
if {[info exists ::TOP_MODE]} {
  set mode $::TOP_MODE
  set mode_named 1
}
if {$mode ni {func iso shift}} {
  error "TOP_MODE $mode is none of func, iso and shift"
}

# clocks
if {$mode eq "shift"} {
  set core_clock shift_clk
  set port_clock shift_csr_clk
  set core_period 10000.0
  set port_period 10000.0
} else {
  set core_clock clk
  set port_clock csr_clk
  set core_period 943.0
  set port_period 5000.0
}
create_clock -name $core_clock -period $core_period [get_ports clk]
create_clock -name $port_clock -period $port_period [get_ports csr_clk]
set_clock_uncertainty -setup 28 [get_clocks [list $core_clock $port_clock]]
set_clock_uncertainty -hold 8 [get_clocks [list $core_clock $port_clock]]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan enable and test mode are static in every mode, so each named mode holds
# them. The flow reads this file with no mode named and leaves them and the
# scan inputs free, so that their nets get port buffers and slew repair (the
# timer gives a held net no slew) and the shift paths between registers get
# hold repair. The scan inputs have no delay there, since the shift budget on
# the functional clock would ask for 10 ns paths in 943 ps.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode_named} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Outside shift the scan inputs carry nothing, so they are held at 0, which
# also stops the partitions' scan arcs. Scan ports are timed only in shift.
if {$mode ne "shift" && $mode_named} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# isolation
# In iso the register bit MSK_CTRL.ISO (flop u_csr_regs.iso, named after the
# net it drives) and its copy beside each partition (iso_held) are held at 1,
# so with test_mode low every clamp output is 0 and no path leaves a partition,
# whose supply is off.
if {$mode eq "iso"} {
  set iso_flops [concat [get_cells u_csr_regs.iso*] [get_cells -hierarchical *iso_held*]]
  foreach pin [get_pins -of_objects $iso_flops -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set port_outside [at_mean_arrival $port_clock]

set pixel_inputs [get_ports {pix_valid[*] pix_data[*] pix_sot[*] pix_eot[*]}]
set qp_outputs [get_ports {qp_valid[*] qp_offset[*] qp_sot[*]}]
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

if {$mode eq "shift"} {
  set pixel_in [expr {0.30 * $core_period}]
  set pixel_out [expr {0.30 * $core_period}]
  set qp_out [expr {0.30 * $core_period}]
  set csr_in [expr {0.30 * $port_period}]
  set csr_out [expr {0.30 * $port_period}]
} else {
  set pixel_in 380.0
  set pixel_out 380.0
  set qp_out 420.0
  set csr_in 2500.0
  set csr_out 2500.0
}

# pipe ingress and QP offsets
set_input_delay {*}$core_outside -max $pixel_in $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_out [get_ports {pix_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_ready[*]}]
set_output_delay {*}$core_outside -max $qp_out $qp_outputs
set_output_delay {*}$core_outside -min 0 $qp_outputs

# register port
set_input_delay {*}$port_outside -max $csr_in $csr_inputs
set_input_delay {*}$port_outside -min 0 $csr_inputs
set_output_delay {*}$port_outside -max $csr_out $csr_outputs
set_output_delay {*}$port_outside -min 0 $csr_outputs

# scan ports
# In shift, chains 0 to 16 run on the core clock and chain 17 on the register
# port clock. Outside shift nothing samples the scan outputs, and the
# specification gives them no budget there, so they are bounded by a core cycle
# from the registers' mean clock arrival, less a nominal 10% outside. Chain 17
# counts from the register port clock there too, as its last register does.
if {$mode eq "shift"} {
  set core_in [expr {0.30 * $core_period}]
  set core_out [expr {0.30 * $core_period}]
  set_input_delay {*}$core_outside -max $core_in $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max $core_out $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$port_outside -max $csr_in [get_ports {scan_in[17]}]
  set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[17]}]
  set_output_delay {*}$port_outside -max $csr_out [get_ports {scan_out[17]}]
  set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[17]}]
} else {
  set_output_delay {*}$core_outside -max [expr {0.10 * $core_period}] $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_output_delay {*}$port_outside -max [expr {0.10 * $core_period}] [get_ports {scan_out[17]}]
  set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[17]}]
}

# With no mode named (the flow), test_mode is free, and the chains' last
# registers reach the scan outputs through the test_mode gates at the
# functional clock. That path is live only with test_mode high, which is shift,
# timed in its own mode at the shift clock; at 943 ps it read -638 ps after
# global route and held setup repair on it. Hold stays timed.
if {!$mode_named} {
  set_false_path -setup -to [concat $core_scan_outputs [get_ports {scan_out[17]}]]
}


# asynchronous resets
# rst_n and csr_rst_n are asynchronous, and each enters only two-flop
# synchronizers, one in clk and one in csr_clk. The input delay of 0 gives the
# timer a start, and the bound keeps the wire to each first stage within a core
# cycle. No hold check applies to an asynchronous input.
set_input_delay 0 -clock $core_clock [get_ports rst_n]
set_input_delay 0 -clock $port_clock [get_ports csr_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports csr_rst_n]

# register port crossings
# The request and acknowledge levels cross into two-flop synchronizers. The
# bound keeps each within a core cycle. Hold does not apply between the two
# asynchronous clocks.
set request_sync [get_pins {u_csr_port.u_request_sync.meta*/D}]
set ack_sync [get_pins {u_csr_port.u_ack_sync.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync
set_max_delay $core_period -ignore_clock_latency -to $ack_sync
set_false_path -hold -to $ack_sync

# Address, write data and the write bit (the front end's hold registers, named
# after the access_* nets that they drive) are held from one csr_clk cycle
# before the request level leaves, and the core acts two synchronizer stages
# after it arrives. Read data is held from the core cycle that raises the
# acknowledge until the front end takes it into csr_rdata, two csr_clk stages
# later. A register port cycle bounds both qualified crossings.
set held_request [get_cells {u_csr_port.access_address* u_csr_port.access_data* u_csr_port.access_write*}]
set held_answer [get_cells {u_csr_regs.read_data*}]
set_max_delay $port_period -ignore_clock_latency -from $held_request -to [get_clocks $core_clock]
set_false_path -hold -from $held_request -to [get_clocks $core_clock]
set_max_delay $port_period -ignore_clock_latency -from $held_answer -to [get_clocks $port_clock]
set_false_path -hold -from $held_answer -to [get_clocks $port_clock]
