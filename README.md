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

The design is not signed off. Both levels are placed; clock tree, routing,
GDS and the whole sign-off runs are still to come (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +58 ps worst setup slack at placement (estimate: no tree, placement parasitics) | runs/part_place_w7.rst |
| core clock, top | 943 ps at SS with OCV | -2.5 ps worst setup slack at placement, func and iso, on an abstract of the placed partition at window 5 (estimate) | runs/top_place.rst |
| partition size | about 22,000 cells as placed | 20,716 placed cells at ENERGY_WIN = 7 (19,327 at 5) | runs/part_place_w7.rst |
| partition utilization | 52% | 49.4% at placement (window 5), before tree and hold repair | runs/part_place_w5.rst |
| SLVT share | at most 32% of cells | 8.6% of placed partition cells | runs/part_place_w7.rst |
| channels between partitions | at most 12 um | 12.0 um | runs/top_place.rst |
| static IR drop, top share | 2.0% at peak (3% at 1.25 x peak, shared with 0.4% in the partition) | VDD_MSK 0.71%, VDD 0.83%, VSS 0.57% (early analysis, estimated peak power) | runs/top_place.rst |
| QP latency | at most 7 cycles after the pooled-energy register | exactly 7 cycles on every pipe without contention | pme_top_tb +test=qp_latency |
| octave scheduler | grant and line address in one cycle | combinational grant to the SRAM address pin, met at placement | runs/part_place_w7.rst |
| coverage | 90% lines and branches | partition 100% / 100%, top 100% / 99.6% (window 5) | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 in control | see runs/runs.rst | signoff --only mutants |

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
levels with ENERGY_WIN = 7, benches of both levels passing, both levels placed
on designed floorplans with timing within 5% of the period at the slow
corner.

Open: clock tree, routing and GDS of both levels, whole sign-off runs in every
mode, the project's own netlist scripts (clamp check, four-state isolated
simulation, scan shift, flat timing), and RTL freeze. runs/runs.rst lists each
run and what it left open.
