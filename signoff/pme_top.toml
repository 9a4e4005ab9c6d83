include = ["signoff/pme_top.limits.toml", "signoff/pme_top.sources.toml"]
design = "designs/pme_top.json"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# activity while every pipe streams at full rate
[power]
workload = "test=workload"
mode = "func"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# modes, chosen in the SDC by TOP_MODE
[[mode]]
name = "func"
sdc = ["constraints/pme_top.sdc"]
vars = { TOP_MODE = "func" }

[[mode]]
name = "iso"
sdc = ["constraints/pme_top.sdc"]
vars = { TOP_MODE = "iso" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.sdc"]
vars = { TOP_MODE = "shift" }

# the hardened partition, by the views of its routed database (make part-views)
[[macro]]
name = "pme_part"
lef = "build/flow/pme_part_views/pme_part.lef"
gds = "build/flow/pme_part_views/pme_part.gds"
lib = { slow = "build/flow/pme_part_views/pme_part_slow.lib", typical = "build/flow/pme_part_views/pme_part_typical.lib", fast = "build/flow/pme_part_views/pme_part_fast.lib" }

[files]
synth = "build/flow/pme_top/results/asap7/pme_top/base/1_2_yosys.v"
odb = "build/flow/pme_top/results/asap7/pme_top/base/6_final.odb"
gds = "build/flow/pme_top/results/asap7/pme_top/base/6_final.gds"
