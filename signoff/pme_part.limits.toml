# Enargite-PME masking partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 22,000 cells; ceiling at twice the estimate
cells = 44000

# 3% at 1.25 x peak power is 2.4% at peak; the partition's share
[limits]
ir_drop_pct = 0.4

# partitions use M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power as the specification counts it
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# core clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# one pixel per cycle: 0.94 Gpixel/s of new pixels
[[goal]]
figure = "bench_pipe_mpixels_per_s"
min = 940.0

# outline at RTL freeze: 114 x 178 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 20292.0
