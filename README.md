# Enargite-PME

Enargite-PME is the perceptual masking engine of a video transcoding
accelerator. Eight masking partitions (`pme_part`, on the switched supply
VDD_MSK) each turn a pipe's 10-bit luma tiles into one masking energy per 8x8
block, through a four-octave Laplacian pyramid, energy normalization and
pooling. The top (`pme_top`, on VDD) clamps every partition output, maps each
block energy to a signed 6-bit QP offset for the pipe's rate control, and
holds a four-phase register port. The target is ASAP7 at 1.06 GHz (943 ps) at
the slow corner, with six SRAMs in each partition.

![routed top of release 1.1 with its eight partitions](runs/pme_top_final.png)

**Release 1.1 passes signoff at both levels and every own check, in one
`make signoff` from a clean checkout** (commit 661fb82, runs/clean_run.rst).
That run rebuilt both levels from RTL to GDS, byte for byte the databases of
release 1.1 (runs/release_1_1.rst), and read **SIGNOFF PASS pme_part: 28
passed** in the partition's whole run and 29 in its release run (both made
again by hand in the same clone once the locked limits could be compared),
**SIGNOFF PASS pme_top: 29 passed** in the top's whole run and **SIGNOFF PASS
pme_top: 30 passed** in its release run, which compared its figures with
those just recorded. Flat timing across both levels meets setup and hold in
every mode (runs/flat_hold.rst).

## Targets and results

Figures come from the clean-checkout run of release 1.1 (commit 661fb82,
runs/clean_run.rst): signoff's whole run of each level, its release run,
and `make own-checks` on the same layouts, except where a row names another
run.

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +5.0 ps setup, +20.2 ps hold (routed, extracted, every mode and corner) | clean run, slack |
| core clock, top | 943 ps at SS with OCV | +28.6 ps setup, +8.7 ps hold (every mode and corner, func, iso and shift) | clean run, slack |
| flat timing, both levels | met | setup +0.02 ps at SS (inside `u_part7`); hold +2.0 ps at FF in func and iso, +4.8 ps in shift | clean run, `make flat-timing` |
| port registers against the mean arrival | within 47 ps | partition 14.0 ps (0 of 94 over), top 22.6 ps (0 of 176 over) | clean run, clocks |
| clock pin slew | 60 ps at TT | partition 43.1 ps, top 47.4 ps | clean run, clocks |
| data slew | 320 ps | partition 316.7 ps, top 266.9 ps (SS) | clean run, electrical |
| partition size | about 22,000 cells as placed | 17,316 in signoff's count (buffers and ties aside), 25,934 placed | clean run, size; design report |
| partition utilization | 52% | 52.5% (cells and SRAMs over the core) | clean run, design report |
| outline | locked goals | partition 20,292 um2, top 287,766 um2 bounding box (239,805 um2 L-shape) | goals |
| static IR drop, partition | 0.4% | VDD 0.23%, VSS 0.19% | clean run, ir |
| static IR drop, top | 2.0% | VDD_MSK 1.01%, VDD 1.02%, VSS 1.00% | clean run, ir |
| drop along each path at 1.25 x peak | 3% | VDD_MSK 1.55%, VDD 1.28%, VSS 1.49% | clean run, `make ir-table` |
| partition power | 23.5 mW planned | 44.21 mW on the workload (TT); SRAMs about 33 mW of it (doc/plan.rst) | clean run, power |
| QP latency | at most 7 cycles | 7 cycles on every pipe, on the netlists too | pme_top_tb +test=qp_latency; clean run, iso-sim, design report |
| scan | every register on a chain | 18 chains, 45,014 flops, each shifted end to end | clean run, `make scan-sim` |
| isolation | clamps on every partition output, no unknown top output | clamp check PASS (160 bits); isolated netlist simulation PASS, every offset of the 8 pipes exact | clean run, `make clamp-check iso-sim` |
| coverage | 90% lines and branches | partition 100% / 99.8%, top 100% / 99.8% | clean run, coverage |
| mutants | 85% of 30, 70% of 20 in control | partition 28 / 17, top 29 / 17 | clean run, mutants |
| uncertainty | 28 ps setup, 8 ps hold | set on every clock of both levels' SDC and counted in each slack figure above | clean run, sdc, slack |
| port budgets | pixel input 380 ps, QP offset output 420 ps, register port 2.5 ns each way | input and output delays of the SDC, counted from the mean register clock arrival; met in every mode within the slack figures above | clean run, slack, clocks |
| octave scheduler | grant and line address in one cycle | combinational from the requests to the SRAM's address pin (rtl/pme_oct_sched.sv), timed within the 943 ps; no request refused after reset | clean run, slack; `make assert-check` |
| SLVT share | at most 32% of cells | 5.1% of the design (partition 5.4%, top 0%) | clean run, `make design-report` |
| channels between partitions | at most 12 um | 12.0 um between every pair of neighbours | clean run, `make design-report` |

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
| signoff/ | sign-off configurations and the specification's limits (a pending list, signoff/pending, holds any open item; there is none) |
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
| `make top-port-latency` | mean register clock arrival, the port budgets' reference pin and each pipe's port registers at SS and FF, on a signoff run of the top |
| `make views-check` | the partition's Liberty against its routed netlist, boundary paths at SS and FF |
| `make clamp-check iso-sim scan-sim flat-timing upf-check design-report assert-check ir-table` | the project's own checks (the `-demo` targets show each failing on a bad input) |
| `make ir-maps` | drop maps of the partition's VDD and the top's VDD and VDD_MSK from the signoff runs, into runs/ |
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

Closed at their cause (runs/closure.rst, runs/closing.rst,
runs/release_1_0.rst, runs/flat_hold.rst): the partition's rtl check, the
top's gatesim, end-of-line keep-outs and drc, the unbuffered test inputs, the
top's clock slew and port skew (port taps, trimmed again on the extracted
wires), the top's registers on chains 16 and 17 with all 18 chains shifted
end to end, the top mutants (29 of 30), hand-off views (`make views`), the
drop table and maps, the top's slew and shift hold, and flat hold. In the
last round:

* flat hold: each pixel input needs about 68 ps of data delay at FF, since
  the SDC's 5% early and late derates give a path from an input port no
  reconvergence credit, and flat timing counts from a reference 6.4 ps
  earlier than the top's, its mean taking in the partitions' registers. The
  top's ECO stage now repairs the pixel inputs last, 10 ps early and with
  buffers only (flow/scripts/port_hold.tcl): flat hold went from -3.2 ps to
  +2.0 ps, and `pix_data[40]` from +3.2 ps to +13.7 ps at the top. The
  release 1.0 documents had put it down to a late port register; that was
  wrong (runs/flat_hold.rst);
* the ECO stage removes buffers without a load, which took out the three
  clock buffers of release 1.0;
* `make top-port-latency` prints the mean clock arrival, the port budgets'
  reference pin and each pipe's port registers at SS and FF.

Nothing is on signoff/pending. Weaknesses seen in release 1.1 and not yet
mended there: flat setup inside a partition reads +0.02 ps against +5.0 ps
for the partition alone; flat hold on `pix_data[55]` is +2.0 ps; its top ECO
stage rerouted every signal wire, clock nets included; the pixel inputs of
pipe 6 keep a delay cell from the general hold pass.

## Release 1.2, in progress

Release 1.1 stays the release until release 1.2 passes signoff at both
levels from one clean checkout. To build release 1.1 again, check out
commit 661fb82 (its records are at 082d4b7) and run `make signoff`; its
figures are those of the table above.

Release 1.2 recovers the area that release 1.1 spent on hold cells and long
clock trees, with the RTL unchanged (runs/release_1_2.rst):

* The partition's clock gates are split by placement and its tree is SLVT
  with no padding, and the scan chains are stitched by clock gate and
  regrouped by clock leaf after the tree, on their release 1.1 ends. Hold is
  repaired to margins derived from the measured drift to signoff and the
  loss to flat timing (doc/plan.rst, Clocking).
* At the top, each pixel port's skid and carry registers go on the port
  taps with its port registers, so that the port is clocked as one group.
  That took the top's hold cells on functional `D` pins from 894 to 92.
* The partition's outline follows from its measured cell area at 52%
  (`PART_WIDTH` in flow/outline.mk, `make outline CELL_AREA=...`), and the
  top's outline, pins, grid and bumps from the partition's width: 107.856 x
  178 um partitions and a 627 x 418 um top less its 209 um notch, with 84
  bumps.
* The ECO stages split clock pins off their leaf only near signoff's slew
  limit, and still remove every signal wire and route again; the
  incremental route failed signoff (runs/eco_route.rst).
* `make census` counts hold cells by endpoint and by step, and splits each
  clock tree and its power into parts, on any build.

No clean run has reached its end yet. The last one (commit f0d1588) built
the partition and stopped at the top's macro placement. Its partition failed
signoff only on one flop that the stitch had left off the chains; the top
then built in the same clone on that partition (run top_u13) failed only on
eight clock shorts that came from the partition's bloated abstract, and on
the partition's verdict. Each cause is fixed (runs/release_1_2.rst, "Clean
runs toward release 1.2"), and the next clean run is the release candidate.
The figures of those two builds, against release 1.1 and the targets of this
job:

| figure | target | release 1.1 | clean_c partition, top_u13 |
|---|---|---|---|
| cells placed, eight partitions and the top | recover toward 186,000 | 218,953 | 168,145 |
| partition utilization (design report) | 52% | 52.5% | 52.0% |
| partition hold cells | at most 2,000 | 6,479 | 739 |
| top hold cells other than on pixel inputs | at most 700 | 1,426 | 375 |
| partition mean insertion at SS | at most 260 ps | 343.4 ps | 256.4 ps (signoff latency) |
| top mean `clk` insertion at SS | at most 620 ps | 717.5 ps | 614.6 ps (views); 623.7 ps signoff latency |
| setup, partition / top | at least +5.0 / +28.6 ps | +5.0 / +28.6 ps | +50.0 / +37.7 ps |
| hold, partition / top | at least +5 ps | +20.2 / +8.7 ps | +11.6 / +16.1 ps |
| flat timing | +5 ps setup and hold | +0.02 / +2.0 ps | +17.1 / +5.0 ps |
| port skew, partition / top | within 47 ps | 14.0 / 22.6 ps | 19.8 / 17.6 ps |
| power, partition / top | at most 44.21 / 361.7 mW | 44.21 / 361.71 mW | 43.75 / 358.30 mW |
| IR drop at signoff, partition / top | 0.4% / 2.0% | 0.23% / 1.02% | 0.36% / 1.00% |

The partition's chain 1 in clean_c took 2 strips rather than 6, so its hold
figures are not those of the fixed stitch. runs/runs.rst lists every run.
