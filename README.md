# Enargite-PME

Enargite-PME is the perceptual masking engine of a video transcoding
accelerator. Eight masking partitions (`pme_part`, on the switched supply
VDD_MSK) each turn a pipe's 10-bit luma tiles into one masking energy per 8x8
block, through a four-octave Laplacian pyramid, energy normalization and
pooling. The top (`pme_top`, on VDD) clamps every partition output, maps each
block energy to a signed 6-bit QP offset for the pipe's rate control, and
holds a four-phase register port. The target is ASAP7 at 1.06 GHz (943 ps) at
the slow corner, with six SRAMs in each partition.

![routed top with its eight partitions](runs/pme_top_final.png)

**The design is not signed off.** Both levels are routed and streamed, and
each has a whole signoff run on the current commit's flow: the partition
reads SIGNOFF OPEN (27 checks pass; clocks and electrical are open in
signoff/pending), the top SIGNOFF FAIL on timing (setup -39.4 ps, hold
-39.9 ps), three port registers 62.6 ps from the mean, 19 pins over the slew
limit, and the levels and drc rows that follow (see Status). One clean
`make signoff` run of both levels was attempted and stopped on a flow error
in the partition's tree step; runs/closure.rst records each attempt.

## Targets and results

Partition figures come from run part_s3b (the partition routed at 22a446a's
flow less the later tap changes, whole run `signoff run signoff/pme_part.toml`,
results in build/signoff/pme_part). Top figures come from the top routed on
that partition's views at commit b9a2711 (run pme_top_s3, whole run in
build/signoff/pme_top), and the own checks from `make own-checks` on those
two layouts.

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +26.7 ps setup, +14.8 ps hold (routed, extracted, every mode and corner) | part_s3b, slack |
| core clock, top | 943 ps at SS with OCV | setup -39.4 ps (11 endpoints, `part_ready` to `u_part4/pix_valid`), hold -39.9 ps at SS and -33.9 ps at FF in the QP mapper | pme_top_s3, slack |
| flat timing, both levels | met | setup -69.4 ps (func, iso), hold -33.9 ps at FF (every mode) | `make flat-timing` |
| port registers against the mean arrival | within 47 ps | partition 52.3 ps (1 of 94), top 62.6 ps (3 of 176, QP outputs) | clocks |
| clock pin slew | 60 ps at TT | partition 70.8 ps (4 pins), top within | clocks |
| data slew | 320 ps | partition within, top 387 ps at SS on 19 pins | electrical |
| partition size | about 22,000 cells as placed | 17,316 in signoff's count (buffers and ties aside) | part_s3b, size |
| partition utilization | 52% | 52.2% at the first routed partition | `make design-report` |
| outline | locked goals | partition 20,292 um2, top 287,766 um2 bounding box (239,805 um2 L-shape) | goals |
| static IR drop, partition | 0.4% | VDD 0.24%, VSS 0.26% | part_s3b, ir |
| static IR drop, top | 2.0% | VDD_MSK 1.01%, VDD 1.13%, VSS 0.81% (bump sources) | pme_top_s3, ir |
| drop along each path at 1.25 x peak | 3% | VDD_MSK 1.56%, VDD 1.41%, VSS 1.34% | `make ir-table` |
| partition power | 23.5 mW planned | 44.26 mW on the workload (TT); SRAMs 33 mW of it (doc/plan.rst) | part_s3b, power |
| QP latency | at most 7 cycles | 7 cycles on every pipe | pme_top_tb +test=qp_latency |
| scan | every register on a chain | 18 chains (16 of 2,703 in the partitions, 1,718 and 48 at the top), each shifted end to end | `make scan-sim` |
| isolation | clamps on every partition output, no unknown top output | clamp check PASS (160 bits); isolated netlist simulation FAIL on 2 points: pipe 4's first offset after the restore has an unknown bit and comes after 6 cycles, not 7; every other offset of the 8 pipes exact, every flop unknown at the supply's return, no unknown top output | `make clamp-check iso-sim` |
| coverage | 90% lines and branches | partition 100% / 99.8%, top 100% / 99.8% | coverage |
| mutants | 85% of 30, 70% of 20 in control | partition 28 / 17, top 29 / 17 | mutants |

Figures before routing are estimates; the SRAM views are typical only (218 ps
clock-to-output, derated by 10%).

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking benches of both levels; tb/gate/ the netlist simulations (isolation, scan shift); tb/unit/ the assertion check; SRAM overwrite models |
| model/ | Python reference model and the vector generators |
| tests/cases/ | generated bench vectors (do not edit; `make cases`) |
| tests/unit/ | unit harnesses of the partition and top units |
| constraints/ | SDC of both levels by mode |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks (floorplan, macros, pins, grid, scan, clock trees and port taps, ECO, views) |
| scripts/ | CI, `make signoff`, and the project's own netlist checks |
| upf/ | power intent of both domains |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | the plan (specification), the interface page, the review table and integration notes |
| runs/ | run table, run records, recorded signoff figures, layout pictures and drop maps |

## Tools

The flow needs, as installed on the build machine: `signoff` (the project's
sign-off command; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, OpenSTA (`sta`), KLayout, Verilator, Icarus Verilog, and Python 3
with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches with coverage and mutants, the partition through placement with the floorplan and scan check, the early constraint runs of both levels, the assertion check, and the UPF and clamp checks each on a good and a bad input |
| `make signoff` | both levels from RTL to GDS with their ECO stages, the partition's views, signoff of each level, the own checks beside them, and the drop table |
| `make part-flow FLOW_TARGET=finish`, `make part-eco` | the partition to GDS; a timing ECO on its routed database |
| `make part-views` | the partition's LEF, Liberty at three corners (one session each), netlist, SPEF and GDS for the top |
| `make top-route`, `make top-eco`, `make top-final` | the top to GDS on those views, with its own timing ECO |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists with and without power pins, SPEF, SDC of every mode, UPF) under build/views |
| `make clamp-check iso-sim scan-sim flat-timing upf-check design-report assert-check ir-table` | the project's own checks (the `-demo` targets show each failing on a bad input) |
| `make cases`, `make bench-part`, `make bench-top` | vectors; signoff's lock, design, bench and coverage checks on the RTL |

The own checks stand beside signoff, for what it does not judge: that every
partition output reaches the top through a clamp, the isolated four-state
simulation of the final netlists with the supply switched, the shift through
all 18 scan chains, flat timing across both levels, the UPF, the drop summed
along each supply path, and the partition's assertions from random starts.

## RTL freeze

RTL was frozen at commit c4d797c. The outline is the L-shaped top of
657 x 438 um less the 219 um north-east notch, 239,805 um2 (bounding box
287,766 um2), with eight partitions of 114 x 178 um (20,292 um2); both are
locked as goals. Three changes came after the freeze, each from a failing
check: packed shift arrays in the partition (signoff's rtl check),
assertions that wait for the first reset (the top's gatesim), and the scan
outputs held at 0 outside test (the isolated netlist simulation). See
runs/closure.rst.

## Status

Closed in this round, each at its cause (runs/closure.rst): the partition's
rtl check (packed shift arrays), the top's gatesim (assertions wait for the
first reset), the top's end-of-line keep-outs (pin stubs folded into the
abstract's pins), the top's M4.W.3 and M6.W.2 markers (72 nm SRAM-grid pads,
at most eight cut rows under the M8 straps), the unbuffered test inputs (the
flow leaves them free), the top's clock slew, the top's own registers on
chains 16 and 17 with every one of the 18 chains shifted end to end, the scan
outputs held at 0 outside test, the top mutants (29 of 30), hand-off views
(`make views`) and the drop table of both levels.

Open, each in signoff/pending with its figure and cause:

* top timing after routing: setup -39.4 ps into `u_part4/pix_valid`, hold
  -39.9 ps at SS and -33.9 ps at FF in the QP mapper; the top's ECO stage
  stopped on RSZ-0074 in its incremental global route and was not applied;
* flat timing (own check): setup -69.4 ps, hold -33.9 ps, on the same paths;
* port registers against the mean: partition 52.3 ps on the first flop of a
  scan chain behind a clock gate, top 62.6 ps on three QP output registers;
  the taps brought both within 41 ps at the tree, and taps that turn late
  cannot yet be corrected;
* slew: partition clock pins 70.8 ps at TT (4 pins), top data pins 387 ps at
  SS (19 pins); the partition's scan_in[1] without a port buffer (the
  stitcher is fixed, the partition not rebuilt);
* the isolated netlist simulation's two errors on pipe 4, not analysed;
* levels at the top, which follow from the partition's OPEN run.

The top's record check failed because its figures moved with this round's
changes; they were recorded again from the run (signoff --record). No
`make signoff` from a clean checkout has completed: the last attempt stopped
in the partition's tree step (ORD-2018), which the current taps avoid, and no
release run was made. runs/runs.rst lists every run.
