===========
Release 1.4
===========

Release 1.4 mends two RTL faults that releases 1.2 and 1.3 carry, one in the
register port and one in the partition's ingress. It also makes flat timing
judge hold at the slow corner, and gives every partition its own isolation
strategy in the power intent. Both levels were laid out again for it. The
figures before are release 1.3's clean-checkout run (clean13c, commit
525980e, runs/release_1_3.rst).

Register port after a reset
===========================

A four-phase master may hold ``csr_req`` for any time after ``csr_ack``
rises. When either reset came just after the ``csr_ack`` of a write, the
front end left reset with the request still high and started the same access
again, as the interface allows. The master then dropped ``csr_req`` and
raised its next request. The front end was not idle, so it neither took the
new address and data (the holding registers load only while idle with the
request low) nor started a new access, and the repeated access's
acknowledge answered the new request. The write was acknowledged and never
done, and with other hold times ``csr_ack`` rose while ``csr_req`` was low.

The front end now keeps a ``stale`` flag, set when ``csr_req`` is low at any
``csr_clk`` edge after its access started. A stale access ends without an
acknowledge, the address and data are taken again, and ``csr_ack`` rises
only with ``csr_req`` high at that edge (commit b1cd96e). The interface's
Clocks and resets section states the rule.

The new bench run ``pme_top_tb +test=reset_held`` applies each reset alone at
its minimum length just after the ``csr_ack`` of a write, with ``csr_req``
held 0 to 24 ``csr_clk`` cycles after it, and checks the next write and read
of ``NORM_CONST``, 100 trials in two timing passes::

  before (195ab64's port):  BENCH FAIL (40 errors)
    rst_n 0.7 ns after the csr_ack of a write, csr_req held 8 cycles, next request 3 cycles
    later: csr_ack seen 1 csr_clk edges after the NORM_CONST write was requested, at least 6 expected
    ... NORM_CONST reads 0x00000040 after its acknowledged write of 0x05cf
  after (b1cd96e):          BENCH PASS
    held requests: 72 ran again after the reset, 28 had fallen by then

The faults showed at holds of 7 to 10 cycles for both resets.

Stray pixels behind a tile
==========================

``bubble_start`` in the ingress required an empty skid buffer. A stray pixel
(no ``pix_sot``, outside a tile) at its head is dropped in the same cycle,
but it still held back the flush's bubble slots, so the pipeline took no step
while stray pixels came, and block rows 1 to 3 left late or not at all. Only
a pixel with ``pix_sot`` counts as a held tile now (b1cd96e).

The new bench run ``pme_part_tb +test=stray`` sends the ``min`` tile followed
straight away by 1, 3 and 2,000 stray pixels and checks every block at its
exact cycle and one framing error per stray pixel:

=================  ==================================  ==================================
stray pixels       before (block rows, last block)     after
=================  ==================================  ==================================
1                  8,958 11,263 13,567 15,871; 6,904   8,958 11,262 13,566 15,870; 6,903
3                  8,958 11,265 13,569 15,873; 6,906   the same
2,000              8,958 13,262 15,566 17,870; 8,903   the same
=================  ==================================  ==================================

Rows are counted in cycles from the tile's first pixel, and the last block
from the last pixel. Before the mend the run read ``BENCH FAIL (288
errors)``. Every other bench run passes on both.

Flat timing at both corners
===========================

Flat timing timed setup at SS and hold at FF only. At SS the top's signoff
reads the partitions through their Liberty, so hold at SS on the joined
netlists was never judged. ``scripts/flat_timing.tcl`` now times setup and
hold in every session (one mode and corner), and the summary wants all
twelve figures and fails on any negative one. ``make flat-summary-demo``
shows it failing on a results file with one negative SS hold figure
(tests/cases/flat_timing_negative_hold.txt), on the same file less one line
and with one unreadable figure.

Power intent
============

The UPF had one isolation strategy over every output of ``PD_MSK`` with
``iso_clamp`` as its signal, while partition k's clamps take
``iso_clamp[k]`` from that partition's own feed register. Each partition now
has its own strategy with its own control. ``scripts/check_upf.py`` traces
each partition's clamp gates in the netlist back through buffers and
inverters to their one control and fails when a strategy names another net,
no net, or one net twice. On the former file it reads::

  FAIL  line 38: iso_part_outputs isolation signal iso_clamp names no net of the netlist

on the synthesized top, and ``names a bus of 8 bits, not one net`` on the
RTL. ``make upf-check-demo`` also shows two partitions' controls swapped, one
control named twice, a partition with no strategy, clamp value 1, sense low
and ``u_part6`` left on, each failing with its own line.

QP capture registers beside their clamps
========================================

The QP capture registers stood beside the mapper, where the plan sets them
beside the partition pins after the clamp (doc/plan.rst, "QP path", stage
1), and in trial top13t's fourth ECO a clamp's BUFx3 driving 148 um to
``capture_energy[78]`` came out of the reroute at 339.5 ps of slew at SS.
``top_regions.tcl`` now sets each partition's 16 capture registers (and the
gate that joins ``blk_sot`` and ``blk_valid``) beside their clamps before
global placement, as it sets the clamps. On trial top14t (this tree's top on
clean14's placed partition through its early abstract, 2 threads) the guide
set 128 registers; at placement (SS, func) the worst path from a capture
register read +371.1 ps and the worst into one +451.9 ps, against a worst
of +3.9 ps in the mapper's table.

Release 1.4 from a clean checkout
=================================

Run clean14 was a fresh clone of commit b1cd96e beside the locked-limits
folder, with an empty build folder, at 12 threads. The partition's steps of
``make signoff`` (``part-flow``, ``part-eco``, ``part-views``) ran first;
the clone was then brought to commit 55ff968, whose later commits change no
partition input, and ``make signoff SIGNOFF_FROM=top`` built the top on the
partition's views.

The partition's clock slew
--------------------------

The partition's whole run read::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 61.725 ps (at most 60), u_energy0.g_bit[2].doubled[1]$_SDFFCE_PP0P_/CLK; 8 of 5902 pins over

The eight pins share one leaf, ``clkbuf_3_3__f__31224__split_9_gclk``
(BUFx8). Before its reroute the ECO had read that leaf at 61.1 ps at SS,
under its 68 ps split threshold, and the worst pin read 65.3 ps at SS after
it, so TT was 0.945 of SS on this wire-bound leaf rather than the 0.854
that the threshold assumes. The partition's ECO now sizes up the clock
drivers of pins over 56 ps at SS before the reroute (``clock_resize.tcl``,
commit 949a418), as the top's does. Run part14b repeated the partition's
ECO from clean14's routed database with that change (8 threads)::

  Clock resize: clkbuf_3_3__f__31224__split_9_gclk BUFx8_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, 10 pins, 61.1 -> 55.0 ps at SS (target 56.0)
  Clock resize: porttap_clk_2 BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, 6 pins, 57.6 -> 55.7 ps at SS (target 56.0)
  SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +40.3 ps, hold +10.8 ps and the worst clock pin at 50.5 ps at
TT. Its views kept the mean ``clk`` insertion (224.7 ps at SS, 148.6 ps at
FF). The LEF's M5 and M6 obstructions changed in 141 and 14 rectangles.
The top had been placed, its tree built and routed on the first
partition's views, so part14b's database and views took their place in
clean14's build folder before the top's ECO, which times the partition
through the new Liberty. The top's routed database keeps the first
partition's LEF. On the top's database after its ECO, no segment of a top
wire on M5 or M6 came within 0.3 um of a rectangle that part14b added (a
scratch reading of the DEF, 3,189 segments; vias not read), and signoff's
DRC and LVS on the merged GDS judge the rest.

The top's ECO on this machine
-----------------------------

The top's ECO stopped at its first hold pass::

  ECO: func hold pass leaves 1774 SI pins to the shift pass
  [ERROR EST-0104] inconsistent parasitics state

The new nets' check had sized three drivers with ``replace_cell`` on
placement parasitics over the read SPEF. On the same database, a
``replace_cell``, then ``read_spef`` and ``repair_timing -hold`` stop with
EST-0104, and with ``estimate_parasitics -placement`` between the sizing
and ``read_spef`` the hold pass repairs. The ECO now estimates again before
it reads the extraction back (commit 0507b21). The partition's ECO, whose
check sized nothing, had run through. The top's ECO then ran at 0507b21,
and ``make signoff SIGNOFF_FROM=top-final`` took the run from the top's
final stage.

The first call of ``make signoff SIGNOFF_FROM=top-final`` found part14b's
views newer than the top's databases, and the flow's make began the top
again from synthesis. It was stopped in global placement. Synthesis,
floorplan and the first placement step had been written again from the
same RTL (the netlist differs from trial top14t's only in source paths),
and the routed databases after the ECO were untouched. Their dates were set
back in flow order, so that the second call ran only the final stage.

Results
-------

====================  =======  ==================================================================
step                  seconds  result
====================  =======  ==================================================================
part-flow             4,918    the partition from RTL to GDS (b1cd96e), beside trial top14t
part-eco              2,699    setup +21.7 ps, hold +10.8 ps on the ECO's extraction
signoff-part          1,144    ``SIGNOFF FAIL pme_part: 27 passed; failed: clocks``
part14b part-eco      4,230    the ECO again with the clock resize (949a418), 8 threads
part14b signoff       1,165    ``SIGNOFF PASS pme_part: 28 passed``
top-route             5,728    the top from RTL to its routed database (55ff968)
top-eco               92       stopped, EST-0104
top-eco               2,574    at 0507b21 on part14b's views: setup +48.7 ps, hold +8.9 ps
top-final             161
views                 351
views-check           148      **failed**: ``scan_out[0]`` output setup +6.75 ps (model optimistic)
views-top-pins        495      **failed** at SS: ``u_part3/rst_n`` input hold +5.71 ps
signoff-part          1,462    ``SIGNOFF PASS pme_part: 28 passed`` (part14b's files)
release-part          1,385    ``SIGNOFF PASS pme_part: 29 passed``
signoff-top           3,475    ``SIGNOFF FAIL pme_top: 26 passed; failed: macros, clocks, electrical``
release-top           stopped  stopped at its start, since the whole run had failed
====================  =======  ==================================================================

The top's whole run read setup +49.5 ps, hold +8.7 ps, port skew 28.6 ps,
367.37 mW on the workload, a static drop of 1.28%, mutants 29 of 30 and 17
of 20, and passed DRC and LVS on the GDS merged with part14b's partition::

  figures: ... power_mw=367.37 period_ns=0.943 setup_slack_ns=0.049519 hold_slack_ns=0.008658 ...
  SIGNOFF FAIL pme_top (not signed off): 26 passed; failed: macros, clocks, electrical

It failed three checks::

  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst _8105_/A 0.3325 ns (at most 0.32)
  FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 60.347 ps (at most 60), g_pipe[5].u_pix_port/carry_word[0][8]$_DFFE_PP_/CLK; 4 of 1780 pins over
  FAIL  macros       6 of 7 items passed
        fail lef/pme_part: 2 differences from the LEF that the layout was made with: the obstructions on M5, the obstructions on M6

``_8105_`` is an INVx1 at (375.6, 210.3) um beside the mapper, the only load
of a placement BUFx3 at (235.2, 200.6) um in the central channel, about
150 um of wire. The ECO's design repair met the limit less 20% on its
extraction before the reroute, and the reroute took it over, as it did one
data pin in each of the two ECOs before (350 and 339.5 ps on trial
top13t). The macros check is the cost of part14b: the top was laid out on
the first partition's LEF and signed off against the second's. Neither is
a fault of the checks.

Flat timing (``make flat-timing``, own check) met setup and hold at both
corners in every mode:

=====  ===========  ==========  ===========  ==========
mode   setup at SS  hold at SS  setup at FF  hold at FF
=====  ===========  ==========  ===========  ==========
func   +40.3        +25.6       +250.6       +8.9
iso    +40.3        +30.3       +250.6       +8.9
shift  +6,418.2     +24.4       +6,643.7     +1.6
=====  ===========  ==========  ===========  ==========

in ps, against release 1.3's +6.6 ps of hold at FF in func and iso and
+2.0 ps in shift, where SS hold was not timed. Shift hold at FF stays below
the job's 5 ps. ``views-top-pins`` read the partition's SS output hold
within 1.28 ps of flat timing on every pin, and its output setup within
2.47 ps. The UPF check passed on the RTL and on the final top netlist (104
checks), the clamp check on 160 partition output bits, the scan chain check
and the shift simulation on 18 chains of 48,990 flops, and the assertion
check. The isolated netlist simulation (and the design report, which reads
its log) had not ended when the run was left, so release 1.4 has no QP
latency, cell count or SLVT figure from them, and the drop table
(``make ir-table``) was not made.

CI (``.ci/run`` with an empty HOME, in a fresh clone of 0507b21, whose flow,
RTL and checks equal HEAD's) read ``ci: 14 passed, 0 failed`` from
14:26:59 to 15:01:46 UTC.

Release 1.4 again from a clean checkout
=======================================

Run clean15 was a fresh clone of commit bde7aa8 beside the locked-limits
folder, with an empty build folder, at 12 threads: ``make signoff`` from
the partition's RTL, so that the top was laid out on the partition's final
views. Its top ECO carries three changes made after clean14:

* ``clock_wide.tcl``: a clock net whose register pins still read over
  60 ps at SS once its driver is sized up takes a rule of twice the wire
  width and spacing on M2 to M7 for the ECO's reroute
  (``TOP_ECO_CLOCK_WIDE_SLEW``).
* ``hold_vt_swap.tcl``: after the reroute, the driver of a data pin over
  312 ps at SS moves to a faster flavor of the same cell where the slew
  falls and hold and setup keep their floors (``TOP_ECO_VT_DATA_SLEW``);
  the clock driver bar falls from 66 to 64 ps at SS.
* ``shift_hold.tcl``: the shift pass takes the scan inputs' minimum input
  delay 10 ps earlier (``TOP_ECO_PORT_HOLD_EXTRA``).

The partition's steps
---------------------

The partition's ECO sized the same two clock drivers as part14b's::

  Clock resize: clkbuf_3_3__f__31224__split_9_gclk BUFx8_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, 10 pins, 61.1 -> 55.0 ps at SS (target 56.0)
  Clock resize: porttap_clk_2 BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, 6 pins, 57.6 -> 55.7 ps at SS (target 56.0)

and ended at setup +29.84 ps and hold +10.79 ps on its own extraction.
Signoff read::

  SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +40.3 ps, hold +10.8 ps and 44.94 mW on the workload, the
figures of part14b, and its release run read ``SIGNOFF PASS pme_part: 29
passed``.

The top's steps
---------------

The top's global route had no overflow and its repair ended at
-22.617 ps, as in clean14; detailed routing ended with 0 violations. The
ECO logged::

  Clock resize: porttap_clk_9 BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, 17 pins, 64.2 -> 59.6 ps at SS (target 60.0)
  Clock resize: porttap_clk_18 BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, 13 pins, 60.9 -> 56.2 ps at SS (target 60.0)
  Clock resize: porttap_clk_0 BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, 70 pins, 73.2 -> 67.4 ps at SS (target 60.0)
  Clock wide: porttap_clk_0_net (BUFx24_ASAP7_75t_L), 78 pins, 67.4 ps at SS (target 60.0)
  ECO: 18 new nets judged at the placement estimate times 1.9, 3 sizings, 0 splits
  ECO: shift-mode hold, scan inputs 10 ps early, margin 10 ps

and its reroute ended with 0 violations, at setup +45.55 ps and hold
+6.09 ps on its extraction, with one data pin over the limit
(``_8083_/A``, 323.2 ps at SS). The Vt stage then read::

  ECO: porttap_clk_0 (BUFx24_ASAP7_75t_L) drives clock pins up to 66.2 ps at SS and has no faster flavor
  ECO: place2298 BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L, net2292 323.2 to 294.8 ps at SS, hold after it +242.68 to +232.25 ps
  ECO: vt swap, 2 flops moved to a slower flavor, 0 swaps refused

and ended at setup +48.58 ps and hold +9.28 ps. The final net
``porttap_clk_0_net`` carries the rule ``clock_wide`` (read from
``6_final.odb``).

How the steps ran
-----------------

``make signoff`` ran to the end of ``top-final``. It was then stopped at
the start of ``views``, and its remaining steps were run by hand side by
side, so that the top's signoff did not wait for the views checks: the
top's signoff run at 10 threads beside ``views``, ``views-check``,
``views-top-pins`` and then ``make -k -j 4 own-checks``. The first top
signoff run read every check up to ``macros`` and was then stopped::

  FAIL  electrical   19 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row pme_top:electrical:slew/*: remove the row
  OPEN  clocks       21 of 24 items passed
        fail slew/func/TT: 61.537 ps (at most 60), g_pipe[5].u_pix_port/carry_word[0][8]$_DFFE_PP_/CLK; 8 of 1780 pins over [open: ...]
  FAIL  macros       7 of 8 items passed
        fail pending/lef/pme_part: nothing fails under the pending row pme_top:macros:lef/pme_part: remove the row

The data slew and the partition's LEF now pass, so their pending rows were
removed (commit 109b5f4) and the top's signoff ran again from the start on
the same layout, in the clone brought to that commit. The top's release
run was not made, for the session's time.

Results
-------

====================  =======  ==================================================================
step                  seconds  result
====================  =======  ==================================================================
part-flow             4,646    the partition from RTL to GDS
part-eco              3,055    setup +29.84 ps, hold +10.79 ps on the ECO's extraction
part-views            149
signoff-part          1,381    ``SIGNOFF PASS pme_part: 28 passed``
release-part          1,586    ``SIGNOFF PASS pme_part: 29 passed``
top-route             4,572    global route without overflow, 0 violations after detailed route
top-eco               2,940    setup +48.58 ps, hold +9.28 ps after the Vt stage
top-final             146
views                 419
views-check           146      **failed**: ``scan_out[0]`` output setup +6.75 ps at SS, +6.05 ps at FF
views-top-pins        585      **failed** at SS: ``u_part3/rst_n`` +5.69 ps and ``u_part5/rst_n`` +5.15 ps input hold
signoff-top           828      stopped after ``macros`` (above)
signoff-top (again)   --       not ended: every check but ``drc`` had ended by 00:37 UTC (below)
====================  =======  ==================================================================

The second top signoff run started at 00:00:54 UTC. By 00:37 UTC its log
had every check passed (among them ``electrical`` with 19 of 19 items,
``slack``, ``macros``, ``lvs``, ``mutants``, ``ir`` and ``power``) but
``clocks``, open on the one item above, and ``drc`` was still running. The
machine that the run was on was then replaced, with the build folder on
it: the run has no verdict line, and its figures (setup, hold, port skew,
power, drop) and its report were not read and are lost. The setup and hold
that stand for the top are the ECO's own extraction's, +48.58 ps and
+9.28 ps.

The own checks (``make -k -j 4 own-checks``, from 00:06 UTC) read on the
final netlists and layouts: ``UPF CHECK PASS`` with 104 checks on the RTL
and on the top's ``6_final.v``, ``CLAMP CHECK PASS`` on 160 bits, the
assertion check passed, ``SCAN CHAINS PASS`` with 2 chains of 5,902 flops
in the partition and 18 chains of 48,990 flops at the top, and flat timing
met setup and hold at both corners in every mode:

=====  ======  ==============  ================
mode   corner  setup           hold
=====  ======  ==============  ================
func   SS      +40.3 ps        +21.6 ps
func   FF      +246.4 ps       +9.3 ps
iso    SS      +40.3 ps        +33.8 ps
iso    FF      +246.4 ps       +9.3 ps
shift  SS      +6,436.3 ps     +21.6 ps
shift  FF      +6,623.6 ps     +9.3 ps
=====  ======  ==============  ================

The isolated netlist simulation, the design report and the drop table
(``make ir-table``) had not been read when the build folder was lost.

CI (``.ci/run`` with an empty HOME, in a fresh clone of bde7aa8, whose
flow, RTL and checks equal HEAD's) read ``ci: 14 passed, 0 failed`` from
21:44:34 to 22:21:10 UTC, beside run clean15 at the lowest priority.

The routed top of run clean15 is runs/pme_top15_final.png (drawn by
``flow/scripts/top_image.tcl`` from its ``6_final.odb``).

The clock leaf that stays over
------------------------------

``porttap_clk_0`` is the port tap of pipe 5, a BUFx24 (the largest size)
on 78 register clock pins. With the wide rule, the ECO's own extraction
read its pins at 66.2 ps at SS after the reroute, against 67.4 ps before
it, and signoff read 61.54 ps at TT on 8 pins, against 60.35 ps on 4 pins
in clean14 without the rule. The scaled-extraction estimate behind the
rule (half the resistance and a quarter more capacitance, 44.7 ps at TT)
did not hold on the routed net; whether the router kept the double width
on every segment was not read. The tap already stands at the centre of its
registers (``port_taps.tcl``), so the leaf needs its pins split onto a
second driver; this run did not try it.

Release 1.4 with a second driver on the port tap
================================================

Run clean16 was a fresh clone of commit 109b5f4 beside the locked-limits
folder, with an empty build folder (the machine had been replaced, so no
build was left), at 12 threads. The partition's steps and the top's up to
detailed route ran by script in the order of ``make signoff``; the clone
was then brought to commit 97be9a6, which adds the clock clone to the top's
ECO (below) and changes no input of the steps already run, and the top's
ECO and everything after it ran at that commit.

The clock clone
---------------

``flow/scripts/clock_clone.tcl`` takes a clock net whose register pins
still read over 60 ps at SS behind a BUFx24, the largest buffer, once the
taps are trimmed (``TOP_ECO_CLOCK_CLONE_SLEW``; the partition keeps 0). Its
loads are cut in two halves along the longer side of their box, the driver
moves into one half, and a copy of it, fed from the same input net and
with the same wire rule, drives the other half. Both halves keep the
driver's input, where a split in series (``clock_slew.tcl``) would put a
buffer's delay ahead of some port registers. The edits go through the
timer: on a trial on clean16's routed partition, with a ten-register leaf
made a BUFx24 and cut, the copy made through the database read 0 ps of
delay and its registers kept their old slew, and made through the timer
the two halves read 43.2 and 14.0 ps at SS against 54.7 ps before.

The partition's steps
---------------------

The partition's ECO logged the same two clock sizings as clean15's and
ended at setup +29.84 ps and hold +10.79 ps on its own extraction, as
clean15's did. Its signoff runs, beside the top's ECO, read::

  SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's steps
---------------

The top's global route had no overflow and its repair ended at
-22.617 ps, as in clean14 and clean15; detailed routing ended with 0
violations. The ECO sized the same three port taps as clean15's, gave
``porttap_clk_0_net`` the wide rule, and then cut that net::

  Clock clone: porttap_clk_0, 67.3 ps at SS, keeps 38 loads (53.8 ps on its pins) and porttap_clk_0_clone takes 39 (21.5 ps without wire)

The kept half's figure is on its old wire, which the cut leaves whole,
and the copy's on its pins alone. Design repair made 18 nets and 3
sizings, the hold passes 16 and 31 buffers, and the reroute ended with 0
violations, at setup +45.52 ps and hold +6.72 ps on the ECO's extraction,
with one data pin at 322.49 ps at SS (``_8083_/A``). The Vt stage read::

  ECO: vt swap, 0 clock drivers moved to a faster flavor, 0 still drive pins over 64 ps at SS
  ECO: place2298 BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L, net2292 322.5 to 294.2 ps at SS, hold after it +242.68 to +232.26 ps
  ECO: vt swap, 1 flops moved to a slower flavor, 0 swaps refused

and ended at setup +48.96 ps and hold +8.91 ps.

How the steps ran
-----------------

After ``top-final``, a signoff run of the ``clocks`` group alone
(``--only clocks``, 4 threads, 293 s) ran beside ``views``. It read every
clock item passed, the pin slew at 56.614 ps at TT with 0 of 1780 pins
over (the worst now ``g_pipe[0].u_pix_port/carry_word[1][8]``), and the
port registers within 28.3 ps of the mean (limit 47.15 ps), and failed
only on the pending row of the clock pin slew, which no longer had a miss
under it. That row was removed (commit 596e2da), the clone was brought to
that commit, and the top's whole signoff run (10 threads) then ran beside
``views-check``, ``views-top-pins`` and ``make -k -j 4 own-checks``.

Results
-------

====================  =======  ==================================================================
step                  seconds  result
====================  =======  ==================================================================
part-flow             4,061    the partition from RTL to GDS
part-eco              2,540    setup +29.84 ps, hold +10.79 ps on the ECO's extraction
part-views            206
signoff-part          1,755    ``SIGNOFF PASS pme_part: 28 passed``
release-part          1,894    ``SIGNOFF PASS pme_part: 29 passed``
top-route             4,351    global route without overflow, 0 violations after detailed route
top-eco               3,828    setup +48.96 ps, hold +8.91 ps after the Vt stage
top-final             160
views                 363
clocks only           293      clock items all passed; the stale pending row failed (above)
signoff-top           4,782    ``SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: drc``
release-top           --       not run, since the whole run failed
views-check           158      **failed**: ``scan_out[0]`` output setup +6.75 ps at SS, +6.05 ps at FF
views-top-pins        720      **failed** at SS: ``u_part3/rst_n`` +5.70 ps and ``u_part5/rst_n`` +5.15 ps input hold
own checks            4,781    every check passed (below)
ir-table              1        ``IR TABLE PASS``: every rail within 3% at 1.25 x peak
====================  =======  ==================================================================

The top's whole signoff run (at 596e2da, 05:23:05 to 06:42:47 UTC) read
every check passed but ``drc``::

  fail rule/M4.W.3 22 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (5.65, 340.28) in pme_top, (5.21, 340.28) in pme_top, (4.50, 337.07) in pme_top and 19 more
  fail rule/M5.W.3 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (7.79, 336.47) in pme_top, (7.79, 336.13) in pme_top, (5.63, 340.31) in pme_top and 1 more
  SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +50.985 ps and hold +8.912 ps, 367.39 mW, port
registers within 28.3 ps of the mean, clock pins within 56.614 ps at TT
(``g_pipe[0].u_pix_port/carry_word[1][8]``), data pins within 294.2 ps at
SS (``_8083_/A``), drop 0.96% on VDD_MSK, 1.28% on VDD and 1.06% on VSS,
mutants 29 of 30 and 17 of 20 in control, LVS passed with 0 shorts and 0
of 11,072 nets open.

The markers lie at x = 4.5 to 7.8 um, y = 336 to 341 um, about 12 um from
``porttap_clk_0`` at (6, 348) um. A DEF written from the final database
gives the rule ``clock_wide`` (``clock_wide.tcl``) a width of 48 nm on M4
and M5, twice the 24 nm that the tree's own rules keep, and it is carried
only by ``porttap_clk_0_net`` and ``porttap_clk_0_clone_net4024``; the
centre of each of the 26 markers lies on a wire of one of those two nets on
the marker's layer (within 60 nm of a segment's path). Without the
rule the clone is expected to keep the leaf under the limit, since the
kept half's pins read 53.8 ps at SS on the old wire, routed at the usual
width, before the reroute; the trial below measured it after one. The
top's ECO therefore no longer gives the rule (``TOP_ECO_CLOCK_WIDE_SLEW``
is 0 after this run); no run with that setting was made.

The own checks (``make -k -j 4 own-checks``, 05:23 to 06:42 UTC) read
``UPF CHECK PASS`` with 104 checks on the RTL and on the top's
``6_final.v``, ``CLAMP CHECK PASS`` on 160 bits, the assertion check
passed, ``SCAN CHAINS PASS`` with 2 chains of 5,902 flops in the partition
and 18 chains of 48,990 flops at the top, ``SCAN PASS`` at both levels,
``DESIGN REPORT PASS``, and ``ISO PASS`` (the isolated netlist simulation,
4,600 s, partitions as netlists). Flat timing met setup and hold at both
corners in every mode:

=====  ======  ==============  ================
mode   corner  setup           hold
=====  ======  ==============  ================
func   SS      +40.3 ps        +19.3 ps
func   FF      +246.4 ps       +8.9 ps
iso    SS      +40.3 ps        +34.3 ps
iso    FF      +246.4 ps       +9.8 ps
shift  SS      +6,435.6 ps     +19.3 ps
shift  FF      +6,623.1 ps     +8.9 ps
=====  ======  ==============  ================

CI (``.ci/run`` with an empty HOME, in a fresh clone of 97be9a6) read
``ci: 14 passed, 0 failed`` from 02:28 to 03:05 UTC, beside run clean16 at
the lowest priority.

The routed top of run clean16 is runs/pme_top16_final.png (drawn by
``flow/scripts/top_image.tcl`` from its ``6_final.odb``).

HEAD's ECO on clean16's routed top
----------------------------------

After this record landed, the top's ECO at commit 68bb02a (no wide rule)
ran again on clean16's routed top, from the flow's saved database, with
``make top-eco`` and ``make top-final`` at 12 threads (3,801 and 203 s). The
ECO cut the same net as before (``Clock clone: porttap_clk_0, 67.3 ps at
SS, keeps 38 loads (53.8 ps on its pins) and porttap_clk_0_clone takes
39``), its reroute ended with 0 violations, and its Vt stage found no clock
pin over 64 ps at SS and ended at setup +44.86 ps and hold +9.18 ps. A
signoff run of ``clocks``, ``electrical`` and ``slack`` alone (``--only``,
4 threads, 294 s) read ``SIGNOFF PARTIAL pme_top (not signed off): 3
passed``: clock pins within 56.092 ps at TT with 0 of 1,780 over (the worst
``g_pipe[0].u_pix_port/part_ready``), port registers within 27.5 ps of the
mean, data pins within 293.8 ps at SS, setup +44.6 ps and hold +9.2 ps.
Its ``drc`` run (``--only drc``, 10 threads) had not ended when this record
was written, and no other check ran on that layout.

Release 1.4 on its best routed database, not signed off (run clean17)
=====================================================================

Release 1.4 is not signed off by the statement of work's rule
(Verification and sign-off): its
database was made in steps at three commits on one build folder, with no
``make signoff`` from a clean checkout at the release commit, and ``make
signoff`` on it ended with exit status 2 on the two views checks below. On
that database, release 1.4's best routed one, each level's signoff read
SIGNOFF PASS, and the clamp check, the isolated netlist simulation, the
scan shift and flat timing passed.

Run clean17 is ``make signoff SIGNOFF_FROM=top-final`` at 12 threads, in a
fresh clone of commit 6f4a096 whose build folder is the one of run clean16,
which survived the stop of the machine's session (the clone of clean16 did
not). That folder held the partition and the top to detailed route of
clean16 (commit 109b5f4) and the top after the ECO and final stage of the
trial above (commit 68bb02a). Between 68bb02a and 6f4a096 the flow changed
in comments only (``flow/pme_top/top.mk``), and between 109b5f4 and
6f4a096 the partition's steps changed only by the clock clone's setting,
which is 0 for the partition, so ``part_eco.tcl`` skips the clone.

How the steps ran
-----------------

The flow's make judges its stages by file dates. The first call, at
10:18 UTC, found the fresh clone's files newer than the build's results and
began the top again from synthesis; it was stopped during clock tree
synthesis, before any stage after placement was written. The stages that it
had written (synthesis to detailed placement) read the same database
checksums as clean16's top-route log (``1_synth`` d140b41e4f53,
``3_3_place_gp`` 62f0301a304d, ``3_5_place_dp`` d54c51207d92), so they are
the same databases. The clone's files were then dated 01:00 UTC and those
stages' results moved back by 7 h 21 min, before clean16's ``4_1_cts.odb``,
and ``make -n`` found ``6_1_fill.odb`` up to date. The second call began at
10:50 UTC; ``top-final`` wrote only the final outputs from the trial's
routed database.

Results
-------

====================  =======  ==================================================================
step                  seconds  result
====================  =======  ==================================================================
top-final             100      final outputs of the ECO'd top of the trial at 68bb02a
views                 479
signoff-part          1,786    ``SIGNOFF PASS pme_part: 28 passed``
release-part          1,739    ``SIGNOFF PASS pme_part: 29 passed``
signoff-top           4,554    ``SIGNOFF PASS pme_top: 29 passed``
release-top           4,680    ``SIGNOFF PASS pme_top: 30 passed``
views-check           179      **failed**: ``scan_out[0]`` output setup +6.75 ps at SS, +6.05 ps at FF
views-top-pins        626      **failed** at SS: ``u_part3/rst_n`` +5.69 ps and ``u_part5/rst_n`` +5.15 ps input hold
own checks            about 5,200  every check passed (below)
ir-table              1        ``IR TABLE PASS``: every rail within 3% at 1.25 x peak
====================  =======  ==================================================================

``make signoff`` ended with exit status 2 (``signoff_all: failed:
views-checks``), for the two views checks that signoff/pending lists.

The top's whole run (11:49 to 13:05 UTC, 10 threads) and its release run
(13:05 to 14:23 UTC) read::

  SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole run's figures: setup +44.6 ps and hold +9.2 ps (hold +20.4 ps at
SS), 367.39 mW, port registers within 27.5 ps of the mean (limit
47.15 ps), clock pins within 56.092 ps at TT with 0 of 1,780 over (the
worst ``g_pipe[0].u_pix_port/part_ready``), data pins within 293.8 ps at SS
(``_7900_/A``), drop 0.96% on VDD_MSK, 1.28% on VDD and 1.06% on VSS,
mutants 29 of 30 and 17 of 20 in control, LVS passed, and ``drc`` passed
on 581 of the die's 2,904 windows with no judged marker. The partition's
runs read setup +40.3 ps and hold +10.8 ps, port registers within 33.1 ps,
clock pins within 50.5 ps at TT, data pins within 271.3 ps at SS,
44.94 mW, drop 0.22%, and mutants 28 of 30 and 18 of 20.

The own checks (``make -k -j 4 own-checks``, 11:00 to 12:16 UTC) read
``UPF CHECK PASS`` with 104 checks on the RTL and on the top's
``6_final.v``, ``CLAMP CHECK PASS`` on 160 bits, the assertion check
passed, ``SCAN CHAINS PASS`` with 2 chains of 5,902 flops in the partition
and 18 chains of 48,990 flops at the top, ``SCAN PASS``, ``DESIGN REPORT
PASS``, and ``ISO PASS`` with 128 of 128 offsets in each pipe. Flat timing
met setup and hold at both corners in every mode:

=====  ======  ==============  ================
mode   corner  setup           hold
=====  ======  ==============  ================
func   SS      +40.3 ps        +20.1 ps
func   FF      +247.6 ps       +9.2 ps
iso    SS      +40.3 ps        +34.3 ps
iso    FF      +247.6 ps       +9.2 ps
shift  SS      +6,435.7 ps     +20.1 ps
shift  FF      +6,623.4 ps     +9.2 ps
=====  ======  ==============  ================

``make census`` (4 threads, 287 s, after the signoff runs, on the same
build and runs) counted 931 hold cells (92.9 um2) in the partition, 830 of
them from the clock tree stage, 73 from global route repair and 28 from its
ECO, 488 on SRAM pins; and 891 (70.1 um2) at the top, 546 from the clock
tree stage, 138 from global route repair and 207 from its ECO, 515 of them
on paths from data input ports and 37 on paths from partition outputs. The
top's ``clk`` reaches its registers at a mean of 575.1 ps at SS and
365.6 ps at FF, 490.3 ps of it in the root and trunk, and its tree draws
4.621 mW of the 367.39 mW at TT (the partition's 4.202 of 44.94 mW).

CI (``.ci/run`` with an empty HOME, in a fresh clone of 1268a30, the
commit that records this run) read ``ci: 14 passed, 0 failed`` from 14:50
to 15:36 UTC, at low priority.

The whole runs wrote runs/signoff.csv. The routed top of run clean17 is
runs/pme_top17_final.png (drawn by ``flow/scripts/top_image.tcl`` from its
``6_final.odb``).

What stays open
---------------

* The views-check and views-top-pins misses above, equal in clean14,
  clean15, clean16 and clean17 to within 0.01 ps.
* Release 1.4's signoff comes from one build made in steps at three
  commits (above); no single ``make signoff`` from an empty build folder
  was made at 6f4a096.
