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
