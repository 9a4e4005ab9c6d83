# Enargite-PME

Enargite-PME is the perceptual masking engine of a video transcoding
accelerator. Eight masking partitions (`pme_part`, on the switched supply
VDD_MSK) each turn a pipe's 10-bit luma tiles into one masking energy per 8x8
block, through a four-octave Laplacian pyramid, energy normalization and
pooling. The top (`pme_top`, on VDD) clamps every partition output, maps each
block energy to a signed 6-bit QP offset for the pipe's rate control, and
holds a four-phase register port. The target is ASAP7 at 1.06 GHz (943 ps) at
the slow corner, with six SRAMs in each partition.

![routed top of release 1.4 with its eight partitions](runs/pme_top17_final.png)

Release 1.4 mends two faults of the RTL that releases 1.2 and 1.3 carry:
after either reset the register port could answer the master's next
request with the acknowledge of a repeated access and leave that request
undone, and stray pixels right behind a tile held back its flush, so that
block rows 1 to 3 left late or not at all while they came. It also times
hold at the slow corner in flat timing, gives each partition its own
isolation strategy in the UPF, and in the top's ECO gives a clock leaf that
the largest buffer cannot bring under the slew limit a second driver
(flow/scripts/clock_clone.tcl); runs/release_1_4.rst holds each mend.

**Release 1.4 is the release, and it is not signed off.** It is taken
from its best routed database, on which each level's signoff reads SIGNOFF
PASS, comparing the locked limits (**SIGNOFF PASS pme_part: 28 passed**, 29
in its release run; **SIGNOFF PASS pme_top: 29 passed**, 30 in its release
run), and the clamp check, the isolated netlist simulation, the scan shift
and flat timing pass (run clean17, runs/release_1_4.rst, "Release 1.4 on
its best routed database, not signed off"). There the top reads setup
+44.6 ps and hold +9.2 ps, clock pins within 56.09 ps at TT and 367.39 mW,
and flat timing meets setup and hold at both corners in every mode (hold
+20.1 ps at SS, +9.2 ps at FF). By the statement of work's rule for
sign-off (Verification and sign-off) it is not signed off, for two
reasons:

* that database was made in steps at three commits on one build folder
  (109b5f4, 68bb02a and 6f4a096), and no `make signoff` from a clean
  checkout was made at the release commit;
* `make signoff` on it ends with exit status 2, since two own checks of
  the partition's views miss by under 2 ps (`views-check`,
  `views-top-pins`), which signoff/pending lists with their figures.

The ECO's wide-wire rule (flow/scripts/clock_wide.tcl) stays in the ECO
and is off (`TOP_ECO_CLOCK_WIDE_SLEW = 0` in flow/pme_top/top.mk): with it
at 60 ps, run clean16 (commit 97be9a6; runs/release_1_4.rst, "Release 1.4
with a second driver on the port tap") failed the top's DRC on 26 shapes of
twice the minimum width on M4 and M5 (rules M4.W.3, M5.W.3), all on the two
nets that it widened.

**Release 1.2, the release before 1.4, is signed off: it passed signoff
at both levels and every own check, in one `make signoff` from a clean
checkout** (commit 1232106, runs/release_1_2.rst,
section "Release 1.2 from a clean checkout"). That run read **SIGNOFF PASS
pme_part: 28 passed** in the partition's whole run and 29 in its release
run, and **SIGNOFF PASS pme_top: 29 passed** in the top's whole run and 30
in its release run, each comparing the locked limits. It can be built again
from commit 1232106 beside the locked-limits folder with `make signoff`,
and release 1.1 from commit 661fb82 (runs/clean_run.rst). Its flat timing
judged hold at FF only, and its RTL carries both faults that release 1.4
mends: a master that holds `csr_req` after the `csr_ack` of an access cut
by a reset can have its next write acknowledged and not done, and stray
pixels behind a tile delay that tile's block rows 1 to 3.

Release 1.3 (energy window at W = 7, runs/release_1_3.rst) was not signed
off: its clean-checkout run clean13c (commit 525980e) signed off the
partition and failed the top's signoff on clock pin slew (63.6 ps at TT on
13 pins).

## Targets and results

Figures come from the clean-checkout run of release 1.2 (commit 1232106):
signoff's whole run of each level, its release run, and the own checks on
the same layouts, except where a row names another run. The release 1.1
column is the clean-checkout run of 661fb82. Release 1.4's figures are in
the second table.

| target | specification | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | 942.6 | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +50.9 ps setup, +12.1 ps hold | +5.0 / +20.2 ps | slack |
| core clock, top | 943 ps at SS with OCV | +42.9 ps setup, +8.8 ps hold (func, iso and shift) | +28.6 / +8.7 ps | slack |
| flat timing, both levels | met | +42.9 ps setup, +8.8 ps hold in every mode (hold timed at FF only) | +0.02 / +2.0 ps | `make flat-timing` |
| port registers against the mean arrival | within 47 ps | partition 19.3 ps, top 41.6 ps | 14.0 / 22.6 ps | clocks |
| clock pin slew | 60 ps at TT | partition 51.6 ps, top 55.8 ps | 43.1 / 47.4 ps | clocks |
| data slew | 320 ps | partition 258.5 ps, top 279.2 ps (SS) | 316.7 / 266.9 ps | electrical |
| partition size | about 22,000 cells as placed | 19,740 placed (design report), 17,316 in signoff's count | 25,934 / 17,316 | design report; size |
| whole block | about 186,000 cells, 48 SRAMs | 168,562 placed (8 x 19,740 and 10,642 at the top), 48 SRAMs | 218,953 | design report |
| partition utilization | 52% | 52.1% (cells and SRAMs over the core; 52.4% in signoff's figure) | 52.5% | design report |
| outline | locked goals (ceilings) | partition 107.856 x 178 um (19,198 um2), top 627 x 418 um less the 209 um notch (218,405 um2; bounding box 262,086 um2) | 20,292 / 287,766 um2 | goals |
| static IR drop, partition | 0.4% | 0.35% | 0.23% | ir |
| static IR drop, top | 2.0% | VDD_MSK 0.86%, VDD 0.95%, VSS 1.12% | 1.02% | ir |
| drop along each path at 1.25 x peak | 3% | VDD_MSK 1.51%, VDD 1.18%, VSS 1.67% | 1.55 / 1.28 / 1.49% | `make ir-table` |
| partition power | 23.5 mW planned | 43.83 mW on the workload (TT), 33.0 mW of it in the SRAMs | 44.21 mW | power |
| top power | not above release 1.1 | 358.81 mW with the eight partitions | 361.71 mW | power |
| QP latency | at most 7 cycles | 7 cycles on every pipe, on the netlists too | 7 cycles | design report |
| scan | every register on a chain | 18 chains, 45,014 flops, each shifted end to end | 18 chains, 45,014 flops | `make scan-sim` |
| isolation | clamps on every partition output, no unknown top output | clamp check PASS (160 bits); isolated netlist simulation PASS, every offset of the 8 pipes exact | pass | `make clamp-check iso-sim` |
| coverage | 90% lines and branches | partition 100% / 99.8%, top 100% / 99.8% | same | coverage |
| mutants | 85% of 30, 70% of 20 in control | partition 28 / 17, top 29 / 17 | 28 / 17, 29 / 17 | mutants |
| uncertainty | 28 ps setup, 8 ps hold | set on every clock of both levels' SDC and counted in each slack figure above | same | sdc, slack |
| port budgets | pixel input 380 ps, QP offset output 420 ps, register port 2.5 ns each way | input and output delays of the SDC, counted from the mean register clock arrival; met in every mode within the slack figures above | same | slack, clocks |
| octave scheduler | grant and line address in one cycle | combinational from the requests to the SRAM's address pin (rtl/pme_oct_sched.sv), timed within the 943 ps; no request refused after reset | same | slack; `make assert-check` |
| SLVT share | at most 32% of cells | 10.1% of the design (partition 10.8%, top 0%) | 5.1% | `make design-report` |
| channels between partitions | at most 12 um | 12.0 um between every pair of neighbours | 12.0 um | `make design-report` |

Figures before routing are estimates; the SRAM views are typical only (218 ps
clock-to-output, derated by 10%).

Release 1.4's signoff run clean17 (the partition and the top to detailed
route of clean16 at 109b5f4, the top's ECO at 68bb02a, signoff at 6f4a096)
and clean16 (the top's ECO at 97be9a6, with the wide-wire rule, its
signoff at 596e2da), against release 1.3's (clean13c, commit 525980e).
Each figure is the level's whole signoff run or the own check on the same
layout; clean14's and clean15's are in runs/release_1_4.rst:

| figure | target | release 1.4 (clean17) | release 1.4 (clean16) | release 1.3 (clean13c) |
| --- | --- | --- | --- | --- |
| partition signoff | SIGNOFF PASS | **PASS**, 28 passed, 29 in the release run | **PASS**, 28 passed, 29 in the release run | PASS, 28 and 29 |
| partition setup / hold at signoff | at least +5.0 / +5 ps | +40.3 / +10.8 ps | +40.3 / +10.8 ps | +34.4 / +11.0 ps |
| partition port skew, clock pin slew, data slew | 47 ps, 60 ps, 320 ps | 33.1 ps, 50.5 ps (TT), 271.3 ps (SS) | 33.1 ps, 50.5 ps (TT), 271.3 ps (SS) | 30.0 ps, 51.6 ps, n/a |
| partition power, static IR drop | measured, 0.4% | 44.94 mW (TT, workload), 0.22% | 44.94 mW (TT, workload), 0.22% | 44.92 mW, 0.22% |
| partition mutants | 85% of 30, 70% of 20 in control | 28 / 18 | 28 / 18 | 28 / 18 |
| partition mean insertion at SS / FF (views) | at most 260 ps | 224.7 / 148.6 ps | 224.7 / 148.6 ps | 224.8 / 148.7 ps |
| top signoff | SIGNOFF PASS | **PASS**, 29 passed, 30 in the release run | **FAIL**, 28 passed; failed: `drc` (M4.W.3, M5.W.3 at the wide-wire net) | FAIL, clocks |
| top setup / hold at signoff | at least +28.6 / +5 ps | +44.6 / +9.2 ps | +51.0 / +8.9 ps | +71.1 / +6.6 ps |
| top port skew, power, static IR drop | 47 ps, not above release 1.1, 2.0% | 27.5 ps, 367.39 mW, 1.28% | 28.3 ps, 367.39 mW, 1.28% | 34.0 ps, 367.4 mW, 1.47% |
| top DRC, LVS, mutants | pass; 85% of 30, 70% of 20 | DRC pass (581 of 2,904 windows), LVS pass, 29 / 17 | **DRC fails** (26 shapes), LVS pass, 29 / 17 | pass, pass, 29 / 17 |
| top clock pin slew, data slew | 60 ps at TT, 320 ps at SS | 56.09 ps (TT), 293.8 ps (SS) | 56.61 ps (TT), 294.2 ps (SS) | **63.6 ps**, within |
| flat timing, setup | at least +5 ps in every mode | +40.3 ps in func and iso | +40.3 ps in func and iso | +34.4 ps |
| flat timing, hold at SS | at least +5 ps in every mode | func +20.1, iso +34.3, shift +20.1 ps | func +19.3, iso +34.3, shift +19.3 ps | not timed |
| flat timing, hold at FF | at least +5 ps in every mode | func +9.2, iso +9.2, shift +9.2 ps | func +8.9, iso +9.8, shift +8.9 ps | +6.6, +6.6, **+2.0 ps** |
| UPF check | each partition's clamps on their own control | PASS on the RTL and the final netlist (104 checks) | PASS on the RTL and the final netlist (104 checks) | one control named for all eight (not resolved) |
| clamp check, scan shift | pass | PASS (160 bits), PASS (18 chains, 48,990 flops) | PASS (160 bits), PASS (18 chains, 48,990 flops) | pass |
| isolated netlist simulation | every offset exact with the supply switched | PASS, every offset exact | PASS, every offset exact | pass |
| partition Liberty against its netlist | within +5 / -10 ps at every port | **fails**: `scan_out[0]` output setup +6.75 ps at SS, +6.05 ps at FF (`views-check`) | **fails**: `scan_out[0]` output setup +6.75 ps at SS, +6.05 ps at FF (`views-check`) | fails, +6.7 ps |
| partition pins inside the top | within +5 ps | **fails** at SS: `u_part3/rst_n` and `u_part5/rst_n` input hold +5.69 and +5.15 ps; FF passes (`views-top-pins`) | **fails** at SS: `u_part3/rst_n` and `u_part5/rst_n` input hold +5.70 and +5.15 ps; FF passes (`views-top-pins`) | fails, +7.0 and +11.3 ps |

Release 1.2 against the targets of its own job (runs/release_1_2.rst, "Before
and after"):

| figure | target | release 1.2 | release 1.1 |
|---|---|---|---|
| partition hold cells | at most 2,000 | 770 | 6,479 |
| top hold cells other than on the 104 pixel inputs | at most 700 | 377 | 1,426 |
| top hold cells on the pixel inputs | the fewest that keep setup | 551 | 468 |
| partition mean insertion at SS (views) | at most 260 ps | 227.4 ps | 343.4 ps |
| top mean `clk` insertion at SS (views) | at most 620 ps | 607.0 ps | 717.5 ps |
| hold at each level's signoff | at least +5 ps in every mode | partition +12.1 ps, top +8.8 ps | +20.2 / +8.7 ps |
| flat timing | at least +5 ps setup and hold | +42.9 ps setup, +8.8 ps hold in every mode | +0.02 / +2.0 ps |
| partition and top power | not above 44.21 / 361.7 mW | 43.83 / 358.81 mW | 44.21 / 361.71 mW |
| ECO routing | only the changed nets | **missed** in three attempts: the ECO routes the whole level again (runs/eco_route.rst) | the same |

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
| signoff/ | sign-off configurations and the specification's limits (signoff/pending lists the open items of release 1.4 with their figures) |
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
| `make signoff` | both levels from RTL to GDS with their ECO stages, the partition's views, signoff of each level, the own checks beside them, and the drop table; `SIGNOFF_FROM=top` starts at the top's flow on the partition in the build folder, `SIGNOFF_FROM=top-final` after the top's ECO |
| `make part-flow FLOW_TARGET=finish`, `make part-eco` | the partition to GDS; a timing ECO on its routed database |
| `make part-views` | the partition's LEF, Liberty at three corners (one session each), netlist, SPEF and GDS for the top |
| `make top-route`, `make top-eco`, `make top-final` | the top to GDS on those views, with its own timing ECO |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists with and without power pins, SPEF, SDC of every mode, UPF) under build/views |
| `make top-port-latency` | mean register clock arrival, the port budgets' reference pin and each pipe's port registers at SS and FF, on a signoff run of the top |
| `make views-check` | the partition's Liberty against its routed netlist, every port at SS and FF (`make views-check-demo` shows it failing) |
| `make views-arcs` | the reading of the Liberty's two clock-to-output arcs an output, on a test library |
| `make views-top-pins` | every partition pin of the routed top through the partition's Liberty against flat timing, at SS and FF |
| `make clamp-check iso-sim scan-sim flat-timing upf-check design-report assert-check ir-table` | the project's own checks (the `-demo` targets show each failing on a bad input) |
| `make ir-maps` | drop maps of the partition's VDD and the top's VDD and VDD_MSK from the signoff runs, into runs/ |
| `make census` | hold cells of both levels by endpoint and by step, each clock tree by its parts at SS and FF, and their power (build/census/census.rst) |
| `make outline CELL_AREA=...` | the partition's width for 52% at a given cell area, and the top's outline and bumps from it |
| `make cases`, `make bench-part`, `make bench-top` | vectors; signoff's lock, design, bench and coverage checks on the RTL |

The own checks stand beside signoff, for what it does not judge: that every
partition output reaches the top through a clamp, the isolated four-state
simulation of the final netlists with the supply switched, the shift through
all 18 scan chains, flat timing across both levels, the UPF, the drop summed
along each supply path, and the partition's assertions from random starts.

## RTL freeze

RTL was frozen at commit c4d797c, and release 1.2 keeps it. Release 1.3
changes it for a reason from a report: the design report counted 19,740
cells in a partition against the statement's 22,000, so the energy window
went from 3 to 7 (runs/energy_win.rst), and the energy unit now builds its
mirrored window terms only where the combine stores the column. The locked
goals are release 1.1's outlines, as ceilings: the L-shaped top of
657 x 438 um less the 219 um north-east notch (bounding box 287,766 um2),
with eight partitions of 114 x 178 um (20,292 um2). Release 1.2's outlines
lie inside them. Three changes came after the freeze, each from a failing
check: packed shift arrays in the partition (signoff's rtl check),
assertions that wait for the first reset (the top's gatesim), and the scan
outputs held at 0 outside test (the isolated netlist simulation). See
runs/closure.rst. Release 1.3 also keeps the pixel port whole through
synthesis (`keep_hierarchy` on `pme_pix_port`, no change of function), from
the timing report of its first top: flattened, the eight ports' enable
registers were merged into one that drove every pipe's skid control across
the die (runs/release_1_3.rst). Release 1.4 mends two faults that a report
found in the register port (`pme_csr_port`) and the ingress
(`pme_ingress`), each with a bench run that fails without the mend
(runs/release_1_4.rst).

## Status

Release 1.4 is the release and is not signed off, for the two reasons
given at the top of this file: its database was not made by one `make
signoff` from a clean checkout, and `make signoff` ends with exit status 2
on the two views checks that signoff/pending lists with their figures from
run clean17. On that database, its best routed one, each level's signoff
reads SIGNOFF PASS and the clamp check, the isolated netlist simulation,
the scan shift and flat timing pass (runs/release_1_4.rst, "Release 1.4 on
its best routed database, not signed off"); that record also holds the
runs clean14 to clean16 that led to it and the causes that stopped them.

Release 1.2, built at commit 1232106, was the release before it. Its
record (runs/release_1_2.rst) holds the measurements of release 1.1 that
it started from, the trial builds, the clean-checkout runs that led to it
and the causes that stopped the others, and the before-and-after table of
every figure of the job. An earlier clean run of the job, clean_e at
3f92014, also signed off at both levels but missed the top's mean
insertion by 2.9 ps. Release 1.2 left no item pending.

What release 1.2 changed, with the RTL as released:

* The partition's clock gates are split by placement and its tree is SLVT
  with no padding, and the scan chains are stitched by clock gate and
  regrouped by clock leaf after the tree, on their release 1.1 ends. Hold is
  repaired to margins derived from the measured drift to signoff and the
  loss to flat timing (doc/plan.rst, Clocking).
* At the top, each pixel port's skid and carry registers go on the port
  taps with its port registers, so that the port is clocked as one group.
* The partition's outline follows from its measured cell area at 52%
  (`PART_WIDTH` in flow/outline.mk, `make outline CELL_AREA=...`), and the
  top's outline, pins, grid and bumps from the partition's width.
* The ECO stages judge the nets that their design repair makes at the
  placement estimate scaled to the routed wire (flow/scripts/eco_new_nets.tcl),
  size up the driver of a top clock pin near the slew limit before routing
  again (flow/scripts/clock_resize.tcl), and split clock pins off their leaf
  only near signoff's limit.
* The abstracts of both levels keep their routed shapes unbloated.
* `make census` counts hold cells by endpoint and by step, and splits each
  clock tree and its power into parts, on any build.
* The top's clock balance sizes up a late partition's own feed before it
  holds the top's registers back (`PARTITION_CLOCK_SPEED_BUFFERS`), which
  took the top's mean from 622.9 to 607.0 ps at SS.
* A last stage after the top's ECO (flow/scripts/hold_vt_swap.tcl) moves the
  launching flop of each hold path under 8 ps to a slower flavor of the same
  cell, so that no wire changes. It judges the paths into the partitions
  with 14 ps of hold uncertainty on their clock pins (23 ps until the
  partition's views were re-timed, doc/plan.rst), and keeps the setup
  margin at a swapped flop's own inputs as well as at its outputs. In
  release 1.2's run it moved five flops to RVT.

Open, and weaknesses found:

* Release 1.4's layout was built in steps at three commits on one build
  folder (commits 109b5f4, 68bb02a and 6f4a096, above); no single `make
  signoff` from an empty build folder was made at 6f4a096.
* The clock clone is judged in the ECO on half-known wires: the kept half
  on its old wire, which the cut leaves whole, and the copy's half on its
  pins alone, until the Vt stage's extraction after the reroute. In
  clean16 and clean17 it cut one net, `porttap_clk_0_net`, and clean17's
  signoff read the top's clock pins within 56.09 ps at TT and its port
  registers within 27.5 ps of the mean; the halves' own figures after the reroute were not read
  apart from the Vt stage's finding that no clock pin was over 64 ps at SS.
* The ECO's reroute moves wires that its repairs judged before it: one data
  pin in each of three top ECOs before clean15 (350, 339.5 and 332.5 ps),
  and clock pins by up to 10 ps. Since clean15 the Vt stage after the
  reroute moves the driver of a data pin over 312 ps at SS to a faster
  flavor, which took the one pin of clean15 and of clean16 from about 323 to
  294 ps. The partition's ECO sizes its clock drivers
  from 56 ps at SS since a wire-bound leaf read 0.945 of SS at TT, against
  the 0.854 that the split threshold assumes.
* The 85 ps skew between the QP mapper's leaves (`carry_energy` to
  `pending_energy`) that hold chains fill stays as in release 1.3.
* `make views-check` fails on the partition at output setup: on the views
  of clean14 to clean17 `scan_out[0]` read +6.75 ps better through the Liberty than through
  the routed netlist at SS (arrival 377.61 ps against 384.36 ps). The pin
  leaves through a BUFx2 in RVT (`scan_out_buffer_0`) into 12.51 fF with
  14.23 ps of wire delay at SS, and its slew grows from 104.6 to 110.7 ps
  along that wire; why the model reads that load faster was not found.
  `views-top-pins` fails at SS on `rst_n` input hold (+5.69 ps on
  `u_part3/rst_n` in clean17), where the feed's INVx1 drives the partition pin
  directly.
* The partition's Liberty gives its input pins no slew limit, so neither
  level's flow buffers the top's nets into them, and signoff judges no
  limit there. A probe on clean14's routed top at SS read 1,315 ps of slew
  at `u_part7/scan_in[0]`, 979 ps at `u_part7/scan_in[1]` (a BUFx10 driving
  about 7 kOhm and 75 fF) and 314.5 ps at `u_part6/scan_in[1]`. With a
  320 ps limit set on the whole design, the same probe read nine top output
  ports over it, up to 636 ps (`scan_out[16]`, `scan_out[4]`), and
  `csr_rdata[1]`, `csr_rdata[3]` and `csr_ack` at 410 to 489 ps. None of
  these is mended.
* Flat shift hold at FF read +1.6 ps on clean14 (job: 5 ps), on the path
  from `scan_in[16]` to the scan input of `g_pipe[3].u_feed/part_rst_n`.
  The ECO now takes the scan inputs' minimum input delay 10 ps earlier
  (`TOP_ECO_PORT_HOLD_EXTRA`), and flat shift hold read +9.3 ps at FF in
  clean15, +8.9 ps in clean16 and +9.2 ps in clean17.
* The top's broadcast of `pipe_enable` (`u_csr_regs.part_rst_n`) to every
  pixel port's ready and transport registers is the worst path before the
  ECO (+12.9 ps to pipe 5, about 600 um of channel).
* The ECO stage still removes every signal wire and routes the whole level
  again. Three ways of keeping the other nets' wires failed
  (runs/eco_route.rst): held as special wiring, the output failed signoff on
  routing, drc and lvs, largely because extraction had stripped the router's
  min-area patches; kept as plain wires without guides, the router's first
  pass did not converge (316,189 violations at 70%); routed in a scratch
  session and spliced into the DEF, every held net kept its wiring but
  signoff found 95 corner-spacing markers between routed and held wiring.
  Each ECO change is therefore a new draw of the top's wires. On the trials,
  one reroute moved single chain links by 5 ps and one port tap's clock pins
  by 6 ps.
* The Vt swap stage mends hold on the routed top but not clock pin slew: the
  top's libraries hold no SLVT, so a clock driver in LVT has no faster
  flavor.
* The top's port registers stand up to 41.6 ps from the mean at SS
  (`u_qp_map.qp_offset[12]`), against 47.15 ps.
* On release 1.2's views the partition's Liberty matched its routed
  netlist at every port (outputs within 1.9 ps and inputs within 0.22 ps,
  runs/views_liberty.rst), with two clock-to-output arcs an output told
  apart by the level of `clk`, since OpenSTA applies no `ocv_derate` group
  (`make views-arcs`). Inside the routed top (`make views-top-pins`) it
  still read input hold up to 5.6 ps better than flat timing at FF, and
  single outputs up to 12.3 ps (SS) and 21.2 ps (FF) early or late, where a
  weak output buffer's resistive wire crosses the boundary (a BUFx2 into
  22.6 fF at `u_part6/blk_energy[7]`), not fixed. The Vt swap stage's
  14 ps on the partitions' clock pins covers the inputs (doc/plan.rst),
  and flat timing judges the rest.
* The top's tree stage repairs hold to 10 ps on every path, and its ECO to
  18 ps on functional paths and 10 ps on shift links (doc/plan.rst,
  Clocking); a functional path that drifts more than 10 ps between the tree
  stage and routing is left to the ECO.
* The census cannot separate the top ECO's hold cells by pass.
