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

The design is not signed off. Both levels are routed and streamed to GDS and
have whole signoff runs. The partition passes every check but the RTL
comparison, and the top misses routing, drc, clocks, electrical, gatesim and
levels (signoff/pending lists each with its cause). RTL is frozen (see RTL freeze).

## Targets and results

Figures come from the layouts built at commit 9fda4fe and the signoff runs on them, unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +37.5 ps setup, +17.3 ps hold (routed, extracted) | `signoff run signoff/pme_part.toml` |
| core clock, top | 943 ps at SS with OCV | +50.5 ps setup, +0.6 ps hold (routed, extracted); flat across both levels: setup met (+40.9 ps), hold -9.6 ps at FF on 14 pixel-input endpoints | `signoff run signoff/pme_top.toml`, `make flat-timing` |
| partition size | about 22,000 cells as placed | 25,507 cells after global route, 17,224 in signoff's count (buffers and ties aside) | runs/part_route.rst |
| partition utilization | 52% | 52.2% (cells and SRAMs over the core) | `make design-report` |
| SLVT share | at most 32% of cells | 5.9% of all cells (partition 6.2%, top 0%) | `make design-report` |
| static IR drop, partition | 0.4% | VDD 0.25%, VSS 0.20% | `signoff run signoff/pme_part.toml` |
| static IR drop, top | 2.0% | about 1.0% (7.06 mV VDD_MSK, 6.93 mV VDD, 6.71 mV VSS), bump sources | `signoff run signoff/pme_top.toml` |
| channels between partitions | at most 12 um | 12.0 um | `make design-report` |
| outline | | 657 x 438 um less a 219 um notch, 239,805 um2 | runs/top_place.rst |
| partition power | 23.5 mW planned | 44.2 mW on the workload (TT) | `signoff run signoff/pme_part.toml` |
| QP latency | at most 7 cycles after the pooled-energy register | 7 cycles on every pipe without contention | pme_top_tb +test=qp_latency, iso-sim |
| coverage | 90% lines and branches | partition 100% / 99.8%, top 100% / 99.6% | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | partition 27 / 17, top 26 / 16 | signoff mutants |

Figures before routing are estimates; the SRAM views are typical only (218 ps
clock-to-output, derated by 10%).

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking benches of both levels; tb/gate/ the netlist simulations (isolation, scan shift); SRAM overwrite models |
| model/ | Python reference model and the vector generator |
| tests/cases/ | generated bench vectors (do not edit; `make cases`) |
| tests/unit/ | unit harnesses of the partition and top units |
| constraints/ | SDC of both levels by mode |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks (floorplan, macros, pins, grid, scan, clock trees, ECO, views) |
| scripts/ | CI, `make signoff`, and the project's own netlist checks |
| upf/ | power intent of both domains |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | the plan (specification), the interface page, the review table and integration notes |
| runs/ | run table, run records, recorded signoff figures and layout pictures |

## Tools

The flow needs, as installed on the build machine: `signoff` (the project's
sign-off command; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, OpenSTA (`sta`), KLayout, Verilator, Icarus Verilog, and Python 3
with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches with coverage and mutants, the partition through placement with the floorplan and scan check, the early constraint runs of both levels, and the UPF and clamp checks each on a good and a bad input |
| `make signoff` | both levels from RTL to GDS, the partition's views, signoff of each level, and the own checks |
| `make part-flow FLOW_TARGET=finish`, `make part-eco` | the partition to GDS; a timing ECO on its routed database |
| `make part-views` | the partition's LEF, Liberty at three corners (one session each), netlist, SPEF and GDS for the top |
| `make top-final` | the top to GDS on those views |
| `make clamp-check iso-sim scan-sim flat-timing upf-check design-report` | the project's own checks (the `-demo` targets show each failing on a bad input) |
| `make cases`, `make bench-part`, `make bench-top` | vectors; signoff's lock, design, bench and coverage checks on the RTL |

The own checks stand beside signoff, for what it does not judge: that every
partition output reaches the top through a clamp, the isolated four-state
simulation, the scan chains, flat timing across both levels, and the UPF.

## RTL freeze

RTL is frozen at commit c4d797c. The outline is the L-shaped top of
657 x 438 um less the 219 um north-east notch, 239,805 um2, with eight
partitions of 114 x 178 um. A later RTL change needs a reason from a report, a
review or a failing test. The known reason waiting is the RTL comparison of
the partition (signoff/pending).

## Status

Closed: specification and interface (with a second review, S1 to S5 in
doc/design_review.rst), reference model and vectors, RTL of both levels,
benches with coverage and mutants at both levels, both levels routed and
streamed, a whole signoff run of each, and the project's own checks on the
final netlists (clamp check, isolated four-state simulation, scan shift, flat
timing, UPF, design figures), each seen to fail on a bad input.

Open, each in signoff/pending with its cause:

* partition rtl: register names of the unpacked shift arrays after synthesis
  keep signoff's RTL comparison from matching 391 registers;
* top routing: 484 end-of-line keep-outs against the partition abstract at the
  partitions' pin ends (an abstract artifact, but signoff judges the abstract);
* top clocks: pixel-port registers clocked up to 137 ps after the mean, and
  63.5 ps of clock slew on five pins;
* top electrical: unbuffered nets to the eight feed copies (1.0 ns of slew);
* top gatesim: an assertion in the partition RTL fires at time 0 from random
  starts;
* top drc: M4 widths that are even multiples of the minimum (15,727 markers in
  the sampled windows) and M6 over 640 nm where the via stacks land on the
  partitions' supply pins (697);
* flat hold: -9.6 ps at FF on pixel inputs (see runs/top_route.rst).

Not done: the top's own registers are not on scan chains (their two chains are
tied off), the ECO stage was not needed by the final partition and was tried
only on an earlier one, and the partition grid was not analysed flat inside
the top. runs/runs.rst lists each run.
