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

**The design is not signed off.** The closing `make signoff` (runs/closing.rst,
a fresh clone with an empty build folder, 8 threads) gave the partition
**SIGNOFF PASS** (28 checks) and passed its release bars too (29 checks). The
top, routed on that partition's views, passes clocks (port skew, clock slew),
routing, lvs, ir, gatesim, rtl, equiv, mutants and the rest in its closing
run, and misses two items, each in signoff/pending: one pin at 363.6 ps of
slew (limit 320) and one shift-mode hold path of -34.5 ps from `scan_in[16]`
to chain 16's first flop. Its verdict reads `SIGNOFF FAIL pme_top (not signed
off): 27 passed; failed: slack, electrical` (drc passes); with the two rows
now in signoff/pending it would read OPEN. The top's release run did not
finish in the session.

## Targets and results

Figures come from the closing run: the partition's whole run
(build/signoff/pme_part of that build, commit 82fa860 with the ECO stage of
ef48102) and the top's whole run (build/signoff/pme_top, ECO stage of
371a96e), and the own checks of `make own-checks` on the same layouts, except
where a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +5.0 ps setup, +20.2 ps hold (routed, extracted, every mode and corner) | closing, slack |
| core clock, top | 943 ps at SS with OCV | func and iso met at every corner; shift hold -34.5 ps on one endpoint (`scan_in[16]` to chain 16's first flop) | closing, slack |
| flat timing, both levels | met | setup +0.7 ps at SS; hold -5.4 ps at FF in func and iso (7 pixel inputs), -33.8 ps in shift | closing, `make flat-timing` |
| port registers against the mean arrival | within 47 ps | partition 14.0 ps (0 of 94 over); top within (clocks pass) | closing, clocks |
| clock pin slew | 60 ps at TT | partition 43.1 ps; top within | closing, clocks |
| data slew | 320 ps | partition within; top 363.6 ps at SS on one pin | closing, electrical |
| partition size | about 22,000 cells as placed | 17,316 in signoff's count (buffers and ties aside), 25,934 placed | closing, size |
| partition utilization | 52% | 52.9% | closing, figures |
| outline | locked goals | partition 20,292 um2, top 287,766 um2 bounding box (239,805 um2 L-shape) | goals |
| static IR drop, partition | 0.4% | VDD 0.23%, VSS 0.19% | closing, ir |
| static IR drop, top | 2.0% | ir passes (figures in build/signoff/pme_top); VDD_MSK 1.01%, VDD 1.13%, VSS 0.81% in pme_top_s3 | closing, ir |
| drop along each path at 1.25 x peak | 3% | VDD_MSK 1.56%, VDD 1.41%, VSS 1.34% | `make ir-table` on part_s3b and pme_top_s3 |
| partition power | 23.5 mW planned | 44.21 mW on the workload (TT); SRAMs 33.0 mW of it (doc/plan.rst) | closing, power |
| QP latency | at most 7 cycles | 7 cycles on every pipe | pme_top_tb +test=qp_latency |
| scan | every register on a chain | 18 chains, 45,014 flops, each shifted end to end | closing, `make scan-sim` |
| isolation | clamps on every partition output, no unknown top output | clamp check PASS (160 bits); isolated netlist simulation PASS, every offset of the 8 pipes exact, QP latency 7 cycles on every pipe | closing, `make clamp-check iso-sim` |
| coverage | 90% lines and branches | partition 100% / 99.8%, top 100% / 99.8% | coverage |
| mutants | 85% of 30, 70% of 20 in control | partition 28 / 17, top passes | closing, mutants |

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

Closed at their cause (runs/closure.rst): the partition's rtl check, the
top's gatesim, end-of-line keep-outs and drc, the unbuffered test inputs,
the top's clock slew, the top's registers on chains 16 and 17 with all 18
chains shifted end to end, the top mutants (29 of 30), hand-off views
(`make views`) and the drop table. In this round:

* port taps: the tree's long wires are buffered before the mean is read (the
  first tap's repair had moved the partition's mean 34 ps), and new taps are
  repaired once a pass (a repair per tap had stacked 14 repeaters in one top
  trunk, clocking pipe 4's port and part of the QP mapper about 470 ps late);
  the partition's port registers now read within 14.0 ps;
* top timing: those stacked repeaters caused the setup miss into
  `u_part4/pix_valid` and the QP mapper's hold misses; the flow's setup
  repair, held before on a flow-only path through the scan output gates, now
  meets both (pme_top_s4 slack passes in every mode and corner);
* slew: design repair aims 25% below the limit at the top, and the ECO stage
  splits clock pins that read over the target on the extracted wires (the
  partition's `gather0` pins, 68.7 ps before, now within);
* the partition's `scan_in[1]` port buffer; the ECO stage's routed database
  is written before extraction, which had dropped 550 min-area patches;
* the isolated simulation's pipe-4 error, a zero-delay race behind that
  41-buffer clock leaf (runs/iso_sim.rst).

Open, each in signoff/pending:

* top slew: one pin (`g_pipe[5].u_iso_clamp/place1994/A`, 363.6 ps at SS);
  the top's ECO stage repairs timing only, and design repair on the extracted
  wires is the next step;
* top shift hold: `scan_in[16]` to chain 16's first flop, -34.5 ps; the top's
  ECO repairs hold in func mode, where the scan inputs are held, so a hold
  pass in shift mode belongs in that stage;
* flat timing: hold -5.4 ps at FF on 7 pixel inputs and -33.8 ps in shift;
  the flat run counts port budgets from the mean of every register, the
  partitions' included, which lies 56 to 62 ps before the top's port
  registers at FF;
* the top's release run, started after its closing run and not finished. The
  own design report of the closing run first failed to read
  its eight QP latencies, since it ran before the isolated simulation had
  written them (the target now waits for it); run again by hand in the
  closing build once the simulation had ended, it passed.

runs/runs.rst lists every run.
