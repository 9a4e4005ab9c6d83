# Test input for make views-arcs, with the top's derates
create_clock -name clk -period 1000 [get_ports clk]
set_output_delay 0 -clock clk [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
