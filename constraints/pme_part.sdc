# Masking partition pme_part, modes func and shift (SIGNOFF_MODE)

set mode func
set mode_named 0
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set mode_named 1
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set mode_named 1
}

# clocks
if {$mode eq "shift"} {
  set clock_name shift_clk
  set period 10000.0
} else {
  set clock_name clk
  set period 943.0
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty views are typical only, so they carry 10% each way.
foreach sram {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Scan shift is timed alone in its own mode, so scan enable is held high there.
# The flow reads this file with no mode named and leaves scan enable free, so
# that both the functional and the shift paths get hold repair. A named func
# mode holds it low, as the chip does outside test.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode_named} {
  # functional mode, scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.35 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
