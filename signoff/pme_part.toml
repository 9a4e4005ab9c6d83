include = "signoff/pme_part.limits.toml"
design = "designs/pme_part.json"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# activity while every pipe streams at full rate
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# implementation (a trial run's folder by -D results=...)
[vars]
results = "build/flow/pme_part/results/asap7/pme_part/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes, chosen in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/pme_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# port budgets of the partition: 35% of the period in, 45% out
[[timing.port]]
name = "*"
input_pct = [0.0, 35.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
