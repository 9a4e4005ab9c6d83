# Enargite-PME

Enargite-PME is the perceptual masking engine of a video transcoding
accelerator. Eight masking partitions (`pme_part`, on the switched supply
VDD_MSK) each turn a pipe's 10-bit luma tiles into one masking energy per 8x8
block, through a four-octave Laplacian pyramid, energy normalization and
pooling. The top (`pme_top`, on VDD) clamps every partition output, maps each
block energy to a signed 6-bit QP offset for the pipe's rate control, and
holds a four-phase register port. The target is ASAP7 at 1.06 GHz (943 ps) at
the slow corner, with six SRAMs in each partition.

![routed top of release 1.0 with its eight partitions](runs/pme_top_final.png)

**The design is not signed off.** Release 1.0 (runs/release_1_0.rst) is one
`make signoff` at commit 0ba1578, 8 threads, in the clone of the closing run
(runs/closing.rst), whose databases served wherever nothing that a step reads
had changed, followed by the release runs of both levels. Both levels pass
every signoff check: the partition reads **SIGNOFF PASS** (28 checks) and
passes its release bars (29). The top's whole run passed 27 checks and
failed slack and electrical only on two pending rows under which nothing
failed any more; with the rows removed, its release run reads **SIGNOFF PASS
pme_top: 30 passed**. The project's own checks pass but one: flat timing across
both levels misses hold by 3.2 ps at FF on three pixel inputs (1.0 ps in
shift), and that item stays open in signoff/pending with its cause.

## Targets and results

Figures come from the release 1.0 build: signoff's whole runs of each level
(build/signoff/pme_part and build/signoff/pme_top of that build, commit
0ba1578), the release runs, and `make own-checks` on the same layouts, except
where a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| new pixels per pipe | at least 940 Mpixel/s | 942.6 Mpixel/s (both levels) | signoff bench, workload run |
| core clock, partition | 943 ps at SS with OCV | +5.0 ps setup, +20.2 ps hold (routed, extracted, every mode and corner) | release 1.0, slack |
| core clock, top | 943 ps at SS with OCV | +29.4 ps setup, +3.2 ps hold (every mode and corner, func, iso and shift) | release 1.0, slack |
| flat timing, both levels | met | setup +0.02 ps at SS; hold -3.2 ps at FF in func and iso (3 pixel inputs), -1.0 ps in shift (1): **open** | release 1.0, `make flat-timing` |
| port registers against the mean arrival | within 47 ps | partition 14.0 ps (0 of 94 over), top 22.9 ps (0 of 176 over) | release 1.0, clocks |
| clock pin slew | 60 ps at TT | partition 43.1 ps, top 46.8 ps | release 1.0, clocks |
| data slew | 320 ps | partition 316.7 ps, top 252.6 ps (SS) | release 1.0, electrical |
| partition size | about 22,000 cells as placed | 17,316 in signoff's count (buffers and ties aside), 25,934 placed | release 1.0, size; design report |
| partition utilization | 52% | 52.5% (cells and SRAMs over the core) | release 1.0, design report |
| outline | locked goals | partition 20,292 um2, top 287,766 um2 bounding box (239,805 um2 L-shape) | goals |
| static IR drop, partition | 0.4% | VDD 0.23%, VSS 0.19% | release 1.0, ir |
| static IR drop, top | 2.0% | VDD_MSK 1.01%, VDD 1.02%, VSS 1.00% | release 1.0, ir |
| drop along each path at 1.25 x peak | 3% | VDD_MSK 1.55%, VDD 1.28%, VSS 1.49% | release 1.0, `make ir-table` |
| partition power | 23.5 mW planned | 44.21 mW on the workload (TT); SRAMs about 33 mW of it (doc/plan.rst) | release 1.0, power |
| QP latency | at most 7 cycles | 7 cycles on every pipe, on the netlists too | pme_top_tb +test=qp_latency; release 1.0, iso-sim |
| scan | every register on a chain | 18 chains, 45,014 flops, each shifted end to end | release 1.0, `make scan-sim` |
| isolation | clamps on every partition output, no unknown top output | clamp check PASS (160 bits); isolated netlist simulation PASS, every offset of the 8 pipes exact | release 1.0, `make clamp-check iso-sim` |
| coverage | 90% lines and branches | partition 100% / 99.8%, top 100% / 99.8% | release 1.0, coverage |
| mutants | 85% of 30, 70% of 20 in control | partition 28 / 17, top 29 / 17 | release 1.0, mutants |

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
runs/release_1_0.rst): the partition's rtl check, the top's gatesim,
end-of-line keep-outs and drc, the unbuffered test inputs, the top's clock
slew and port skew (port taps, trimmed again on the extracted wires), the
top's registers on chains 16 and 17 with all 18 chains shifted end to end,
the top mutants (29 of 30), hand-off views (`make views`), the drop table and
maps. In the last round:

* the ECO stage sets the dont-use list in its own session (its design repair
  had taken 0.67-drive delay cells as repeaters on 90 um wires);
* top slew: the ECO stage repairs slew on the extracted wires (the pin at
  363.6 ps now reads within; worst 252.6 ps);
* top shift hold: the ECO stage repairs hold with the scan inputs and test
  controls free, a superset of func and shift (`scan_in[16]` to chain 16's
  first flop, -34.5 ps in the closing run, now met);
* flat timing stops on a driver with loads and no parasitics
  (`make flat-timing-demo`).

Open, in signoff/pending:

* flat hold, -3.2 ps at FF on three pixel inputs into the port registers of
  pipes 4 and 5 (-1.0 ps in shift). Flat timing counts the pixel inputs'
  budget from a register clock pin at 415.9 ps, the top's signoff from one at
  422.3 ps (+3.2 ps there). Pipe 4's port register is clocked 24.9 ps after
  the top's mean at FF, while its tap is trimmed at SS, so these paths are
  squeezed between setup at SS and hold at FF: 10 ps more hold on the pixel
  inputs in the ECO stage (trial pme_top_s6) broke setup on another pixel
  input by 37.8 ps and was not kept. Next: trim the port taps against the
  mean at both corners.

Weaknesses seen and not yet mended: three clock buffers in the top drive no
load (`clkbuf_leaf_245_clk_regs`, `clkbuf_leaf_32_clk_regs`, `clkslew_1`,
found by flat timing's parasitic check); flat setup inside a partition reads
+0.02 ps against +5.0 ps for the partition alone.

runs/runs.rst lists every run.
