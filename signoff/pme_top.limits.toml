# Enargite-PME top: limits from the specification
kind = "block"
kit = "asap7"

# planned 10,000 cells; ceiling at twice the estimate
cells = 20000

# 3% at 1.25 x peak power is 2.4% at peak; the top grid's share
[limits]
ir_drop_pct = 2.0

# top signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "iso"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# register port clock, 200 MHz
[[timing.clock]]
name = "csr_clk"
modes = ["func", "iso"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel interface
[[timing.port]]
name = "pix_*"
modes = ["func", "iso"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# QP offset outputs
[[timing.port]]
name = "qp_*"
modes = ["func", "iso"]
output_ns = [0.0, 0.420]

# register port
[[timing.port]]
name = "csr_*"
modes = ["func", "iso"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan shift: 30% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one pixel per cycle on every pipe: 0.94 Gpixel/s of new pixels
[[goal]]
figure = "bench_pipe_mpixels_per_s"
min = 940.0

# outline at RTL freeze: 657 x 438 um bounding box of the notched outline
[[goal]]
figure = "die_area_um2"
max = 287766.0
