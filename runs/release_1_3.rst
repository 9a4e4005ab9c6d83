===========
Release 1.3
===========

Release 1.3 builds the energy window at W = 7, chosen again for the
statement's partition size on the release 1.2 flow, and brings the
partition's Liberty to its routed netlist. Every target of release 1.2
stands. The figures before are release 1.2's clean-checkout run (clean_j,
commit 1232106, runs/release_1_2.rst).

The window
==========

Release 1.2's partition held 19,740 cells as placed against the statement's
22,000, with ``ENERGY_WIN`` at 3. That width had been chosen on counts after
global route that still carried release 1.1's hold repair. Widths 5 and 7
were built to the final database on the release 1.2 flow, each at its own
52% outline (runs/energy_win.rst, "Width chosen again on the release 1.2
flow"). They came to 21,495 and 22,447 cells as placed, so the window is 7.
The RTL change comes after the RTL freeze for that reason, and the README's
RTL freeze section records it.

The energy unit now builds a mirrored window term only where the combine
stores the column. The combine stores columns 16 to 271 of ``N0``, 8 to 135
of ``N1``, 4 to 67 of ``N2`` and 2 to 33 of ``N3``, so at W = 7 only octave
3's columns 2 and 33 mirror, and at W = 3 and 5 no stored column does. The
other terms fed only results that the combine discards. The plan's "Energy
window" section gives the columns that each band computes, the first-block
latency (8,955 + h cycles with h = (W - 1) / 2, 8,958 at W = 7) and every
SRAM word field at the new width.

Function at width 7
-------------------

The width is set once, as ``pme_part``'s ``ENERGY_WIN`` default. The model
reads it from there, ``make cases`` writes it into every case's ``.info``,
and the benches read it from the cases and refuse a mix. The first-block
latency in the benches is computed from it. New cases, each checked against
the model: ``row_clamp`` (the first rows' clamp decides the result),
``mirror3`` (the octave-3 mirror at columns 2 and 33) and ``energy_max_c0``
and ``energy_max_c65535`` (the largest energy, 7 x 7 x 255, with
``NORM_CONST`` at 0 and 65,535). The energy unit's harness compares E and N
at stored columns only, and fails unless every band's first and last stored
columns and the row-clamp rows were checked.

Bench runs at width 7 (``signoff run --only lock,design,bench,coverage``,
4 threads, runs part_bench_w7_final and top_bench_w7_final) passed lock,
design, bench and coverage at both levels. Coverage is 100% of lines and
branches at both levels (release 1.2: 100% and 99.8%). Every pipe carries
942.6 Mpixel/s, the QP offset comes exactly 7 cycles after ``blk_valid``, and
the scheduler's assertions hold in every run. The same runs at width 5 also
passed. The mutant runs at width 7 (part_mutants_w7 and top_mutants_w7) caught
28 of 30 mutants (18 of 20 in control logic) in the partition and 29 of 30
(17 of 20) at the top, against bars of 26 and 14 (runs/mutants.rst).

Changes to tb/ against release 1.2
----------------------------------

No check was removed. The first-block and QP-latency checks take their figure
from the cases' width in place of a constant for W = 3.

=============================  ================================================  ==================================================
file, lines                    change                                            reason
=============================  ================================================  ==================================================
pme_tb_pkg.sv, old 11-17       ``PART_FIRST_BLOCK_CYCLES = 8956`` removed        held only at W = 3 (8,957 at 5, 8,958 at 7)
pme_tb_pkg.sv, 32-43           ``energy_win`` and                                latency from the width, 31 x 288 + 27 + h
                               ``part_first_block_cycles()``
pme_tb_pkg.sv, 195, 215-221    every case's ``energy_win`` read, the load        vectors of two widths fail at load
                               fails on 3, 5 and 7 mixed or on another value
pme_part_tb.sv, 402-406        latency message prints the window, check uses     same exact check, figure from the width
                               ``part_first_block_cycles()``
pme_part_tb.sv, 431, 437-438   ``row_clamp`` in test shapes, ``mirror3`` and     the new cases
                               both ``energy_max`` cases in test norm
pme_part_tb.sv, 440            test norm watchdog 110,000 to 170,000 cycles      three more one-tile cases; the run ends near
                                                                                 162,000
pme_part_tb.sv, 572-574        case list 13 to 17 names                          the four new cases
pme_top_tb.sv, 1125            ``NORM_CONST`` set {28, 426, 65535} to {7, 56,    at W = 7 clearing bit 0, 1 or 2 moved no offset
                               512, 426, 4096, 57344, 65535}                     and bit 12 was never covered; now every bit,
                                                                                 lost or stuck at 1, moves at least 6 offsets
pme_top_tb.sv, 1127            test registers watchdog 260,000 to 340,000        four more one-tile constants
pme_top_tb.sv, 1225-1227       comment on the constants rewritten                the old bit claims are false at W = 7
pme_top_tb.sv, 1267            first offset check uses                           8,967 cycles at W = 7
                               ``part_first_block_cycles()``
pme_top_tb.sv, 1368-1370       ``norm_c28`` replaced by ``norm_c7``,             the cases of the new constants
                               ``norm_c56``, ``norm_c512``, ``norm_c4096``,
                               ``norm_c57344``
gate/pme_part_switched.sv      its own ``ENERGY_WIN = 3`` and the ``ifdef``      a second default that could differ from
                               that passed it removed                            ``pme_part``'s
=============================  ================================================  ==================================================

Seen failing once: ``mirror3.info`` edited to ``energy_win: 5`` stopped the
partition bench at load, and with the mirror terms removed in a scratch copy
the workload, shapes and norm runs failed on block energies.

Layout trials
=============

Trials w5 and w7 ran the partition flow to the final database side by side
at 7 threads each (runs/energy_win.rst). The width-7 ECO first stopped in
its check of the nets that design repair makes::

  ECO: new net net3246 from load_slew3247 (BUFx24_ASAP7_75t_R): 271.5 ps scaled, target 256.0 ps
  ECO:   sized to BUFx2_ASAP7_75t_R: 1362.8 ps scaled
  ...
  Error: part_eco.tcl, 134 ECO: ecosplit_40 meets no slew target after 40 splits

The step tried the sizes from BUFx2 up for a driver that it did not list,
so it took a BUFx24 down to a BUFx6f, and each split moved every load of
this high-fanout net to the new buffer, which then read the same 451 ps. A
driver above the list now keeps its size, and a split takes the farther half
of the loads, with both nets judged again. The ECO run again on the same
routed database took 3 splits and no sizing. Release 1.2's builds made no
sizing or split, so they are unchanged.

Top clock at the wider outline
==============================

At 112.464 um the top is 651 x 434 um and its east edge, where ``clk``
enters, stands 24 um further out. The plan ("Clocking") derives the top's
mean insertion there before the top is built: 607.0 ps, plus 13.2 ps for the
longer trunk to ``u_part4``, less 2.5 ps of partition insertion (224.9 ps in
the width-7 trial's views), comes to about 618 ps, within 2 ps of the 620 ps
target. The trunk was therefore made faster. ``repair_clock_nets`` strings
BUFx6f repeaters from the port buffer to the two tree roots, which took 26 to
37 ps a stage at SS in release 1.2::

  clkbuf_port2575/Y (BUFx12_ASAP7_75t_L)   27.13   32.69
  wire2561/Y (BUFx6f_ASAP7_75t_L)          26.45   59.14
  wire2560/Y (BUFx6f_ASAP7_75t_L)          32.03   91.17
  wire2559/Y (BUFx6f_ASAP7_75t_L)          34.35  125.52
  wire2558/Y (BUFx6f_ASAP7_75t_L)          36.89  162.41
  clkbuf_0_clk/Y (BUFx8_ASAP7_75t_L)       47.13  209.54

Sized on release 1.2's tree stage database, at the placement estimate:

===========================  ==================  ============
repeaters                    top register mean   ``u_part4``
===========================  ==================  ============
BUFx6f (release 1.2)         724.9 ps            507.0 ps
BUFx8                        747.5 ps            520.3 ps
BUFx10                       726.9 ps            499.8 ps
BUFx12f                      703.5 ps            485.7 ps
BUFx16f                      712.0 ps            494.2 ps
BUFx24                       730.3 ps            512.5 ps
===========================  ==================  ============

The tree stage now sizes them to ``CLOCK_REPEATER_BUFFER`` (BUFx12f), which
moves every arrival together by 21 ps on the estimate, so the expected mean
is about 597 ps at SS.

The partition's Liberty
=======================

runs/views_liberty.rst holds the record. In short, ``write_timing_model``
leaves the 5% OCV derates out of the setup and hold arcs that it writes, and
the model was written with no transition at the clock and input pins.
part_views.tcl now times every input's setup and hold on the netlist with
the derates, as tables over the clock and input transitions, and gives every
output two clock-to-output arcs (``when`` ``clk`` and ``!clk``), one with the
latest and one with the earliest arrival. On release 1.2's databases
``make views-check`` then passes at every port at SS and FF (input arcs
within 0.22 ps, output arcs within -2.96 to +1.90 ps), where release 1.2's
views failed all 104 port checks at SS and 84 at FF. Inside release 1.2's
routed top, ``make views-top-pins`` still fails: single outputs read up to
12.3 ps better through the model than flat at SS hold, because the model
lumps the top's wire at the pin of a weak output buffer, and ``u_part7/rst_n``
reads 5.6 ps better at FF hold. The Vt swap stage's hold uncertainty on the
partition clock pins follows from that: the SDC's 8 ps and the 5.55 ps at
``u_part7/rst_n``, 14 ps (was 23 ps).

Release 1.3 from a clean checkout
=================================

Run clean13a was one ``make signoff`` in a fresh clone of commit 2eb5f79
beside the locked-limits folder, with an empty build folder, at 13 threads,
from 18:01:21 UTC. CI ran beside it on the same commit with an empty HOME
(``.ci/run``, 18:01 to 18:25 UTC): ``ci: 14 passed, 0 failed``.

The partition
-------------

The partition flow took 2,391 s, its ECO 1,279 s and its views 77 s. Its
signoff runs read::

  signoff-part: exit 0 in 680 s: SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  release-part: exit 0 in 762 s: SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage by stage (``scripts/stage_counts.py``):

============  ======  ==========  ==========
stage         cells   hold cells  area (um2)
============  ======  ==========  ==========
synthesis     20,394  0           3,030.7
placement     20,473  0           3,479.9
clock tree    22,183  783         3,730.5
global route  22,289  842         3,740.6
final         22,329  868         3,745.0
============  ======  ==========  ==========

The release RTL synthesized to 170 fewer cells than trial w7, which had the
first form of the mirror change, and came out 118 cells nearer the
statement's 22,000 (+1.5%). The flow's placement report read -109.7 ps on a
path inside ``u_energy1`` from ``centre_band[1]`` through the octave-3 mirror
select into the window sum (``low5[11]``), where trial w7 read -2.3 ps on
the same path. The tree stage's repair took it to +20.2 ps, and the ECO
stage ended at +30.7 ps on its extraction. Signoff reads setup +34.4 ps and
hold +11.0 ps (FF, both modes), port skew 30.0 ps, clock pin slew 51.6 ps at
TT, static drop 0.22%, 44.92 mW on the workload, and 28 of 30 mutants caught
(18 of 20 in control logic). The views give a mean insertion of 224.8 ps at
SS and 148.7 ps at FF.

The top
-------

The top's tree stage read, on the placement estimate::

  Clock: 4 port repeaters sized to BUFx12f_ASAP7_75t_L
  Clock: top registers at 675.0 ps, partition insertion 224.8 ps at the slow corner
  Clock: 0 partition feed buffers sized up; latest partition +6.0 ps from the top's registers

against 715.6 ps in release 1.2 at the same stage, so the repeaters and the
new tree together took 40.6 ps off the estimate. The top's detailed route
took 3,440 s in all with the flow's stages before it.

The top's ECO stage then stopped the run. Its repairs ran in a minute,
starting from a routed top at -34.7 ps of setup and -15.9 ps of hold::

  ECO: before
  worst slack max -34.72
  worst slack min -15.89
  tns max -291.73

The setup pass left the worst endpoint at -5.1 ps against its 5 ps margin
(``RSZ-0062``). After every signal wire was removed, ``global_route
-end_incremental`` ran single-threaded in FastRoute's maze router
(``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``
in the process's stack) for over an hour with no output. The first global
route of this top needed 16 extra iterations to clear its overflow, and
release 1.2's needed some too, but there the incremental route ended at once.

The worst setup path before the ECO runs from pipe 7's port ``enable``
register to its skid register ``skid_head[10]``::

  608.4   clock network delay (propagated), g_pipe[7].u_pix_port.enable$_DFF_P_/CLK
  1428.4  data arrival time, g_pipe[7].u_pix_port.skid_head[10]$_DFFE_PP_/D
  480.4   clock network delay (propagated), capture
  -34.7   slack (VIOLATED)

The ``enable`` register stands in the central channel at (174, 198) um,
beside the transport stage that it also drives, and the skid registers at
the north edge at (168, 389) um on the port's tap. The path crosses about
200 um of wire in 20 buffers (820 ps), and the capture clock on the port tap
is 128 ps ahead of the launch at SS with the derates. At the 434 um die the
port stands further from the channel than at 418 um.

The run was stopped at 21:51 UTC, 1 h 50 min into the ECO's incremental
global route, so no views, top signoff or own check of release 1.3 ran.

The ECO again, with a whole global route
----------------------------------------

Trial ecoexp ran the top's ECO stage again on a copy of clean13a's top, at
10 threads, with ``global_route -congestion_iterations 30`` in place of the
incremental route. The global route ended at once, the detailed route came
to 0 violations in 64 iterations (5,604 after the first), and the stage's own
extraction then read::

  ECO: after
  worst slack max -31.39
  worst slack min -4.95
  tns max -57.25
  ECO: vt swap, 5 flops moved to a slower flavor, 0 swaps refused
  worst slack max -31.39
  worst slack min 5.52

The reroute moved the worst setup paths. On that extraction they end at
``u_qp_map.return_sot[7]`` (-31.4 ps) and ``[6]`` (-25.5 ps), and at pipe 6's
skid registers (-11.0 to -0.4 ps). Three of those skid registers are flops
that the Vt swap stage had just moved to RVT for hold on the paths that
they launch. The stage checks setup on the swapped flop's outputs but not at
its own ``D`` pin, whose setup time grows in RVT. So even with the global
route fixed, the release 1.3 top misses setup (the job asks +28.6 ps), and
the run would not have signed off.

Commit after 2eb5f79: the ECO stage routes globally as a whole after its
edits (flow/scripts/part_eco.tcl).

The causes, read on clean13a's top
----------------------------------

A session on clean13a's routed top before its ECO, with its extraction,
listed every cell of the worst paths with its place (the SS Liberty, func
mode). The path to pipe 7's ``skid_head[10]`` left ``g_pipe[7].u_pix_port.enable``
at (174, 195) um, ran south through buffers to an inverter at (178, 10) um on
the die's south edge, came back north to (174, 200) um and then went on to
the skid control at (165, 387) um. Synthesis had merged the eight ports'
``enable`` registers, which all load ``pipe_enable``, into pipe 7's, and that
one register drove the skid control of every pipe; its net reached the port
registers at the south and west edges and at the north margin. The tree
stage's worst 122 endpoints within 40 ps of their margin were 87 of that
register's paths to ``skid_head`` and ``skid_tail`` of every pipe, 12 from
``u_qp_map.offset`` to ``return_offset`` and 2 from ``offset_sot`` to
``return_sot``. Release 1.2 had the same merged register, at (241, 174) um in
a die 16 um lower.

After the ECO's reroute (trial ecoexp), ``u_qp_map.offset_sot`` at
(421, 220) um reached ``return_sot[7]`` at (6, 306) um through 14 buffers
along the south and west margins, 925 um of wire. The mapper's stage-6
("transport") registers of every pipe stood beside their output registers
at the pins; in release 1.2 they lay between, at (123, 96) um for pipe 4, for
example. Their offset nets reach all eight pipes, so global placement sees no
cost in where a stage-6 register stands between the mapper and the pins.

The fixes, each in the tree since 4e38f32:

* ``pme_pix_port`` is kept whole through synthesis (``keep_hierarchy``, as
  ``pme_part_feed`` and ``pme_iso_clamp`` are), so each port keeps its own
  ``enable`` register. The flow's ``SYNTH_KEEP_MODULES`` could not name it,
  since synthesis names each port's module after its instance. Cells of a
  port are named ``g_pipe[k].u_pix_port/...``; ``PORT_CLOCK_UNITS`` and
  ``port_latency.tcl`` follow.
* Before global placement, each pipe's stage-6 registers (``return_valid``,
  ``return_sot``, the six ``return_offset`` bits) are set at the midpoint of
  the channel path from the mapper's registers to the pipe's ``qp_valid``
  pin, and freed after it with the mapper's guide (flow/scripts/top_regions.tcl).
* Each isolation clamp is set beside its partition output pin, and each feed
  register with its output inverter beside the partition input that it drives
  (runs/views_liberty.rst, "The output tables below 5 fF").
* The Vt swap stage also keeps the setup margin at the swapped flop's own
  inputs.
* The top's tree stage sized a late partition's feed with the name of a
  master where it needed the master, and stopped (``invalid command name
  "BUFx12f_ASAP7_75t_L"``) once a partition came in more than 12 ps late, as
  in trial top13t's first run.

Trial top13t (13 threads, clean13a's partition and its views written again
with the outputs unloaded first) read at the tree stage 3 endpoints short of
the 35 ps setup margin, the worst a shift link from ``carry_word`` of pipe 4
(-456.9 ps, a path that only the flow's unnamed mode times at 943 ps), where
clean13a had 84 with the worst at -108.5 ps on ``skid_head``. Its global
route read 20 endpoints short of the margin, the worst
``g_pipe[5].u_pix_port/pix_ready`` at -60.1 ps against -190.3 ps in clean13a
(release 1.2: -57.1 ps).

Hold cells at the tree stage
----------------------------

The same trial took 1,051 hold cells at the tree stage, against 574 in
clean13a and 568 in release 1.2. Counted by the pin that each chain ends on,
328 chains ended on ``SI`` pins (release 1.2: 104): 102 between the feed
registers that now stand side by side at the partition pins, and 99 between
``carry_word`` registers of the pixel ports. A session at FF on the tree
stage's database read one of them, from ``g_pipe[4].u_feed/part_norm_const[4]``
to ``[3]`` on the same leaf and 1.4 um apart, at 12.8 ps of hold slack with
no cell, under the tree stage's margin of 17 ps. The margin was one figure
for every path class; the shift links drift only 3.6 ps to signoff, and the
ECO brings every functional path to 18 ps on its extraction anyway. The tree
stage now works to 10 ps and the ECO's shift pass to 10 ps (doc/plan.rst,
Clocking). Trial top13t run again from its placement with those margins took
614 hold cells at the tree stage, 30 chains on ``SI`` pins.

Trial top13t through signoff
----------------------------

Trial top13t then ran the top's route, ECO and final stages at 13 threads
(commit 525980e: the tree stage at 10 ps, the ECO's shift pass at 10 ps) on
clean13a's partition. Its ECO started from +12.9 ps of setup and -7.5 ps of
hold on its extraction, the worst path from ``u_csr_regs.part_rst_n`` at
(408, 204) um to ``g_pipe[5].u_pix_port/pix_ready`` beside the west edge,
about 600 um of channel through 14 buffers. The tap trim moved the port taps,
the setup pass found nothing under 30 ps, and after the reroute the stage
read +61.2 ps of setup and -3.9 ps of hold; the Vt swap stage moved 10 flops
and left +6.65 ps. Signoff on that top (``--only`` the layout and timing
checks, run top13t, 4 threads)::

  PASS  slack        45 of 45 items passed
  FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 63.568 ps (at most 60), g_pipe[1].u_pix_port/port_word[0]$_DFF_P_/CLK; 13 of 1779 pins over
  figures: ... power_mw=367.4 period_ns=0.943 setup_slack_ns=0.071073 hold_slack_ns=0.006645 ...

Setup read +71.1 ps (the job asks +28.6 ps) and hold +6.6 ps. The clock
pins over 60 ps at TT hang on port tap ``porttap_clk_13`` (BUFx16f), which
the Vt swap stage read at 70.8 ps at SS with no faster flavor in the top's
libraries. The ECO had split leaves only above 68 ps at SS before its
reroute, which moves a clock pin by up to 10.3 ps, and it keeps a port
tap's size for the tap trim. The top's split threshold is now 60 ps
(``TOP_ECO_CLOCK_SLEW_TARGET``; the partition keeps 68 ps under its own
name, since the two files had shared one).

The census of that top (``make census-top``) read 1,398 hold cells: 458 on
the pixel inputs, 531 on shift links, 380 on other data paths and 29 into
the partitions, so 940 off the pixel inputs against the target of 700
(release 1.2: 377). Two causes:

* The ECO's func pass works to 18 ps in func mode, and the flops' ``SI``
  hold checks carry no scan-enable condition (a session on the trial's
  routed top read a chain link at +16.9 ps with scan enable held at 0), so
  every shift link between two flops on one leaf took a cell there: 106
  between the feed registers and 97 between ``carry_word`` registers. The
  func pass now leaves the ``SI`` pins to the shift pass and its 10 ps.
* 86 chains end on ``u_qp_map.pending_energy`` from ``carry_energy``, 54 on
  ``carry_energy`` from ``capture_energy`` and 36 on ``pending_energy`` from
  ``pending_valid``. On the path from ``carry_energy[75]`` to
  ``pending_energy[75]`` at FF the capture clock came 85 ps after the
  launch once the common path was credited: the capture leaf
  (``clkbuf_leaf_91_clk_regs``) sits behind two wire buffers and a 48.5 ps
  last stage. Release 1.2 had 87 such data cells in all. Not fixed.

The top's ECO again on trial top13t
-----------------------------------

The ECO stage was run again on trial top13t's routed database (8 threads),
each time from the flow's routed top, with the fixes above:

* Second ECO (commit 93d5ca5, split threshold 60 ps, func pass without the
  ``SI`` pins): stopped at ``reset_path``, which OpenROAD's timer does not
  have; ``unset_path_exceptions`` serves (96b534e).
* Third ECO (96b534e): the stage read +48.7 ps of setup and +5.49 ps of hold
  after its reroute, and the Vt swap stage moved 7 flops, with no clock pin
  over 66 ps at SS. Signoff (``--only`` the layout and timing checks, run
  top13t_eco3): setup +65.9 ps and hold +9.1 ps, clock pin slew within
  60 ps, but two new misses::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 1 pins over; worst u_qp_map.capture_energy[82]$_DFF_P_/D 0.3501 ns (at most 0.32)
    FAIL  clocks       22 of 24 items passed
          fail port_skew/func/SS/clk: 0.0481 ns (at most 0.04715), g_pipe[3].u_pix_port/port_valid$_DFF_P_/CLK at 0.6414, mean 0.5933; 4 of 176 port registers over

  The split at 60 ps had taken registers off four port taps, behind a buffer
  that the tap trim does not aim. ``capture_energy[82]`` stands at
  (378.6, 207.4) um beside the mapper, 148 um from its BUFx3 driver. Its
  census read 1,421 hold cells: the func pass had left the ``SI`` pins, but
  the port hold pass, at the functional margin too, took 392 cells on them.
* Fourth ECO (cc0e3e6): the port pass also leaves the ``SI`` pins (22
  endpoints there against 439), port taps are sized like other clock drivers
  before the tap trim (``porttap_clk_13`` BUFx16f to BUFx24, 65.8 to 61.2 ps
  at SS), and the split threshold is 68 ps again. After the reroute the
  stage read +31.4 ps of setup and -3.6 ps of hold; the Vt swap stage moved
  8 flops and left +5.68 ps of hold, with no clock pin over 66 ps at SS.
  Signoff (``--only`` the layout and timing checks, run top13t_eco4)
  passed clocks (24 of 24), routing and slack (45 of 45; setup +46.6 ps,
  hold +5.7 ps), and failed one data pin::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 1 pins over; worst u_qp_map.capture_energy[78]$_DFF_P_/D 0.3395 ns (at most 0.32)

  Its census read 996 hold cells: 461 on the pixel inputs, 126 on shift
  links, 380 on other data paths and 29 into the partitions, so 535 off the
  pixel inputs against the target of 700.

The capture registers of the QP path stand beside the mapper, where the
plan puts them beside the partition pins after the clamp (doc/plan.rst, "QP
path", stage 1). With the clamps now at the pins, the wire from clamp to
capture register crosses the channel, and in the third and fourth ECOs one
such net (148 um from a BUFx3 at SS) came out of the reroute over the
320 ps slew limit. Setting each capture register beside its clamp, as the
clamps are set, is the next change; it was not made or run.

Release 1.3 from a clean checkout, second run
=============================================

Run clean13c was one ``make signoff`` (scripts/signoff_all.sh, 13 threads) in
a fresh clone of commit 525980e beside the locked-limits folder, with an
empty build folder, from 23:34:55 UTC. A first attempt at 3a18174 (clean13b)
was stopped in its partition stages once trial top13t showed the tree
stage's hold cells on the shift links, and its folder removed. Trial top13t
ran beside clean13c at 13 threads on clean13a's partition, and clean13c's
top reached its ECO with the trial's figures to the picosecond (+12.91 ps of
setup, -7.51 ps of hold); its signoff figures equal the trial's.

====================  =======  ==================================================================
step                  seconds  result
====================  =======  ==================================================================
part-flow             3,064    the partition from RTL to GDS
part-eco              1,627    incremental global route after the edits, as in clean13a
part-views            116      Liberty at three corners, one session each
signoff-part          926      beside top-route, 4 threads: ``SIGNOFF PASS pme_part: 28 passed``
release-part          847      ``SIGNOFF PASS pme_part: 29 passed``
top-route             2,623    the top from RTL to its routed database
top-eco               1,683    the ECO and the Vt swap stage
top-final             68
views                 160      mean ``clk`` insertion 582.5 ps at SS, 370.7 ps at FF
views-check           81       **failed**: output setup up to +6.7 ps (model optimistic)
views-top-pins        290      **failed**: output setup up to +7.0 ps, ``rst_n`` input hold up to
                               +11.3 ps (model optimistic)
signoff-top           2,393    ``SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: clocks``
release-top           2,198    ``SIGNOFF FAIL pme_top (not signed off): 29 passed; failed: clocks``
own checks            beside   every own check passed (``make -k own-checks``)
ir-table              0        ``IR TABLE PASS``: 1.48 / 1.84 / 1.99% at 1.25 x peak
====================  =======  ==================================================================

The script ended with ``signoff_all: failed: views-check views-top-pins
signoff-top release-top`` at 03:33:18 UTC (14,303 s). Its ``--record`` runs
rewrote the two levels' rows of runs/signoff.csv in the clone; the committed
file keeps release 1.2's rows, since release 1.2 stays the release.

``make census`` on clean13c's top read the same hold cells as on trial
top13t's first ECO: 458 on the pixel inputs, 531 on shift links, 380 on
other data paths and 29 into the partitions, 940 off the pixel inputs
against the target of 700.

The design report (own check) counted 22,329 cells in a partition and
11,523 at the top, 190,155 in the whole block against the statement's
186,000 (+2.2%); partition utilization 51.9%; SLVT 9.6% of the design; every
channel 12.0 um; the QP offset 7 cycles after the pooled-energy register on
every pipe. The drop along each supply path at 1.25 x peak (``make
ir-table``):

=======  ===========================  =======  ======  ==============  =============  ======
rail     path                         peak mV  peak %  1.25 x peak mV  1.25 x peak %  result
=======  ===========================  =======  ======  ==============  =============  ======
VDD_MSK  top VDD_MSK + partition VDD  8.26     1.18    10.32           1.48           pass
VDD      top VDD                      10.30    1.47    12.88           1.84           pass
VSS      top VSS + partition VSS      11.12    1.59    13.90           1.99           pass
=======  ===========================  =======  ======  ==============  =============  ======

against release 1.2's 1.51 / 1.18 / 1.67%. The top's VDD drop rose from
0.95% to 1.47% at its worst point, a clock delay buffer of ``u_part7``'s feed
at (374.7, 189.8) um. The drop maps were not drawn again.

The top's whole run::

  FAIL  clocks       21 of 24 items passed, 170 s
        fail slew/func/TT: 63.568 ps (at most 60), g_pipe[1].u_pix_port/port_word[0]$_DFF_P_/CLK; 13 of 1779 pins over
  PASS  slack        45 of 45 items passed, 76 s
  PASS  electrical   19 of 19 items passed, 73 s
  PASS  gatesim      16 of 16 items passed, 197 s
  PASS  lvs          7 of 7 items passed, 582 s
  PASS  ir           3 of 3 items passed, 658 s
  PASS  mutants      2 of 2 items passed, 730 s
  PASS  drc          3 of 3 items passed, 2388 s
  figures: ... placed_cells=11523 ... power_mw=367.4 ... setup_slack_ns=0.071073 hold_slack_ns=0.006645 ... port_skew_ns=0.0340 ... ir_drop_pct=1.47

Flat timing (``make flat-timing``, own check, which passes at 0 ps) read
setup +34.4 ps in func and iso, hold +6.6 ps in func and iso and +2.0 ps in
shift, below the job's 5 ps. The clamp check, the scan chain and shift
simulations, the isolated netlist simulation, the UPF check, the assertion
check and the design report passed.

CI (``.ci/run`` with an empty HOME, in a fresh clone of 63e3da4, whose
flow and RTL equal HEAD's) read ``ci: 14 passed, 0 failed`` from 03:09:56 to
03:48:53 UTC.

What stays open
---------------

* Release 1.3 is not released, and release 1.2 stays the release. Its
  partition signed off twice from a clean checkout (clean13a, clean13c); its
  top did not (clean13c: clocks).
* The top's clock pin slew behind port taps after the ECO's reroute, and
  the top's hold cells off the pixel inputs (940 against 700): the ECO
  changes after 525980e took trial top13t's copy of that top to clocks
  PASS and 535 cells (fourth ECO), but left one capture register's data
  pin at 339.5 ps of slew at SS. No clean run has used them.
* The 85 ps skew between the QP mapper's leaves (``carry_energy`` to
  ``pending_energy``) that 176 hold chains fill.
* Flat shift hold +2.0 ps (job: 5 ps).
* ``views-check`` on release 1.3's partition: output setup up to +6.7 ps
  optimistic at the SDC's 5 fF. ``views-top-pins``: output setup up to
  +7.0 ps and ``rst_n`` input hold up to +11.3 ps optimistic.
* The power and drop split of item 6 and the drop maps were not made for
  release 1.3's top. The census splits the energy units and the SRAMs: on
  release 1.2's partition run the energy units read 1.628 mW, the kit's SRAM
  views 18.0 mW and signoff's added SRAM power 15.0 mW. Release 1.3's top
  reads 367.4 mW with 44.92 mW a partition (release 1.2: 358.81 and
  43.83 mW) and 1.47% of static drop.
