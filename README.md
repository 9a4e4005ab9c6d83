# Enargite-PME

Enargite-PME is the perceptual masking engine of a video transcoding
accelerator. Eight masking partitions (`pme_part`, on the switched supply
VDD_MSK) each turn a pipe's 10-bit luma tiles into one masking energy per 8x8
block, through a four-octave Laplacian pyramid, energy normalization and
pooling. The top (`pme_top`, on VDD) clamps every partition output, maps each
block energy to a signed 6-bit QP offset for the pipe's rate control, and
holds a four-phase register port. The target is ASAP7 at 1.06 GHz (943 ps) at
the slow corner, with six SRAMs in each partition.

![placed top](runs/pme_top_place.png)

The design is not signed off. The partition is placed and globally routed and
the top is placed; detailed routing, GDS and the whole sign-off runs are still
to come (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +10.9 ps worst setup slack at global route, after the clock tree and hold repair; no hold miss at SS (estimate: global-route parasitics) | runs/energy_win.rst |
| core clock, top | 943 ps at SS with OCV | -30.1 ps (func) and -18.4 ps (iso) worst setup slack at placement, LVT and RVT only, on an abstract of the placed window-3 partition (estimate) | runs/top_place.rst |
| partition size | about 22,000 cells as placed | 22,763 cells after global route at ENERGY_WIN = 3 (23,419 at 5, 25,325 at 7) | runs/energy_win.rst |
| partition utilization | 52% | 50.4% at placement and 53.2% after global route (window 7, 114 x 178 um) | runs/energy_win.rst |
| SLVT share | at most 32% of cells | partition 6.3%; top 0% (32.2% when SLVT was allowed) | runs/energy_win.rst, runs/top_place.rst |
| channels between partitions | at most 12 um | 12.0 um | runs/top_place.rst |
| static IR drop, top share | 2.0% at peak (3% at 1.25 x peak, shared with 0.4% in the partition) | VDD_MSK 0.71%, VDD 0.83%, VSS 0.57% (early analysis, estimated peak power) | runs/top_place.rst |
| QP latency | at most 7 cycles after the pooled-energy register | exactly 7 cycles on every pipe without contention | pme_top_tb +test=qp_latency |
| octave scheduler | grant and line address in one cycle | combinational grant to the SRAM address pin, met at global route | runs/energy_win.rst |
| coverage | 90% lines and branches | partition 100% / 100%, top 100% / 99.6% (window 5; not rerun at 3) | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 in control | partition 27 / 17, top 27 / 16 (90% and 80%), both at window 3 | runs/mutants.rst, CI |

Figures marked as estimates rest on placement parasitics, an unrouted clock,
or the typical-only SRAM views (218 ps clock-to-output, derated by 10%).

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking benches of both levels, SRAM overwrite models for the project's own simulations |
| model/ | Python reference model and the vector generator |
| tests/cases/ | generated bench vectors (do not edit; `make cases`) |
| tests/unit/ | unit harnesses of the partition and top units |
| constraints/ | SDC of both levels by mode |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks (floorplan, macros, pins, grid, scan, clock) |
| upf/ | power intent of both domains |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | the plan (specification), the interface page, the review table and integration notes |
| runs/ | run table, run records and layout pictures |

## Tools

The flow needs, as installed on the build machine: `signoff` (the project's
sign-off command; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches and mutants, the partition through global placement with the floorplan and scan check, and the early constraint runs of both levels |
| `make cases` | regenerates the vectors from the model |
| `make bench-part`, `make bench-top` | signoff's lock, design and bench checks on the RTL |
| `make part-place`, `make part-check` | the partition through placement, then the floorplan and scan check |
| `make top-abstract top-synth top-place top-timing top-ir` | the top on an abstract of the placed partition |

## Status

Closed: specification and interface, reference model and vectors, RTL of both
levels with ENERGY_WIN = 3, benches of both levels passing, both levels placed
on designed floorplans with timing within 5% of the period at the slow
corner.

Open: the top's pixel-port ready path (-30.1 ps at placement), the clock trees' checks against signoff's rules, detailed
routing and GDS of both levels, whole sign-off runs in every mode, the
project's own netlist scripts (clamp check, four-state isolated simulation,
scan shift, flat timing), the partition's own IR drop, coverage at window 3,
and RTL freeze. runs/runs.rst lists each run and what it left open; the
partition after global route is in runs/pme_part_grt.png.
