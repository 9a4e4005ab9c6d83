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

# implementation (a trial run's folder by -D results=...)
[vars]
results = "build/flow/pme_top/results/asap7/pme_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# register bits that no register holds
[[allow]]
what = "constant_output"
names = ["csr_rdata[17]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "bits 16 to 31 come only from the ID register, and these are 0 in 0x504D4531; every other register is 16 bits or narrower"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register is wider than 16 bits, so the upper write data is ignored, as the register map says"

# Outside shift nothing samples the scan outputs, so the SDC bounds them by one
# core cycle from the registers' mean clock arrival, less a nominal 10% outside.
[[timing.port]]
name = "scan_out*"
modes = ["func", "iso"]
output_ns = [0.0, 0.094]

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.core_ack", "u_csr_port.request"]
reason = "the four-phase request level into clk and the acknowledge into csr_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_port_reset_core_sync.meta", "u_port_reset_sync.meta"]
reason = "register-port reset, synchronized into csr_clk and into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_csr_sync.meta", "u_core_reset_sync.meta"]
reason = "core reset, synchronized into clk and into csr_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_data", "u_csr_port.access_write", "u_csr_port.access_address"]
reason = "held in csr_clk while the request is high; clk uses them only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.read_data"]
to = ["u_csr_port.csr_rdata"]
reason = "held in clk from the access until the next one; csr_clk takes it only after the acknowledge synchronizer"
