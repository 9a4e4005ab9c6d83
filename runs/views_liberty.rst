=======================
The partition's Liberty
=======================

The top times its paths into and out of the eight partitions through
``pme_part_CORNER.lib``, which ``write_timing_model`` makes from the routed
partition. Release 1.2's ``make views-check`` read input hold up to 40 ps
better in the model than in the netlist (``rst_n`` 54.3 against 14.8 ps at
SS), and flat timing read the top's worst partition inputs 13.8 to 14.8 ps
worse than the top's signoff. This is the record of the cause and the fix.
Every run here is on release 1.2's databases (clean_j, commit 1232106),
copied into a build folder of its own; we call it run views_r12.

Comparing like with like
========================

The old check printed the worst path of each class on each side, so its two
figures were seldom one pin's, and the two sides counted the port delays
from different places. The written SDC counts them from a register clock pin
at the mean arrival (``-reference_pin u_coarse.g3_queue[152]$_DFFE_PP_/CLK``).
On the netlist side that launch takes the pin's early, derated arrival with
no reconvergence credit, while the model side counted from the mean of the
``.insertion`` file. At SS for ``rst_n``::

  201.29 ^ u_coarse.g3_queue[152]$_DFFE_PP_/CLK        netlist, reference pin, early
         v input external delay 0
  0.00     clock reconvergence pessimism
  14.82    slack (MET)

  227.4    mean register arrival (pme_part_slow.insertion), model

The check now counts every port delay on both sides from the clock port plus
the corner's mean arrival, so that neither side has a tree path, derate or
reconvergence credit outside the partition, and it compares every port pin by
pin. Of the 39.5 ps at ``rst_n``, 26.1 ps was the reference (227.4 against
201.3 ps). At FF, 19.8 ps of the 30.9 ps at ``cfg_norm_const[10]`` was the
same (151.3 against 131.5 ps).

The cause
=========

What remained, like with like, was the model's own error: 13.4 ps at
``rst_n`` and 17.1 ps at ``cfg_norm_const[10]`` at SS, 11.1 ps at FF. Each
input of the netlist was timed from the clock edge at the port without
uncertainty, once with the SDC's 5% derates and once without
(``unset_timing_derate``), and set beside the model's hold arcs (ps):

=============================  ======  ===========  =======  =======
pin and edge                   corner  release 1.2  nominal  derated
=============================  ======  ===========  =======  =======
``rst_n`` fall                 SS      165.08       165.08   178.47
``cfg_norm_const[10]`` rise    SS      118.04       118.04   135.13
``pix_valid`` rise             SS      71.30        71.30    89.54
``cfg_norm_const[10]`` fall    FF      102.77       102.77   113.87
=============================  ======  ===========  =======  =======

The model equals the nominal figure to 0.01 ps at every pin tried:
``write_timing_model`` leaves ``set_timing_derate`` out of its setup and hold
arcs. The top's derates do not reach a constraint arc of a macro, so the top
read 5% of the partition's clock tree and input logic as hold slack. The
setup arcs were optimistic by as much (up to 24.5 ps at ``pix_valid``).

Two smaller causes showed once that was fixed:

* The model was written with no transition at its clock port, while the
  top's tree reaches the partitions' ``clk`` pins at 24 to 94 ps at FF
  (``u_part3`` 94.4 ps). On the netlist at FF, 20 ps there adds 2.1 ps to the
  hold margin of ``rst_n`` and 40 ps adds 3.5 ps (3.8 and 6.2 ps at SS).
* The clock-to-output tables held one figure near the latest arrival plus
  some 14 ps, so the model read output hold 24 to 29 ps better than the
  netlist at SS and output setup 12 to 18 ps worse. A single table cannot
  serve both: at nominal delay the netlist's earliest and latest arrival at
  an output differ by 12.4 to 16.8 ps at SS and 7.8 to 8.6 ps at FF, because
  minimum paths take the low end of the library's pin capacitance ranges
  (``clk`` reads 8.85 fF early and 9.08 fF late, the range of one BUFx4f
  input).

The fix
=======

``flow/scripts/part_views.tcl`` keeps ``write_timing_model`` for the model's
frame and writes the boundary figures over it (``views_margins.py``):

* every input's setup and hold arcs, timed on the netlist with the derates,
  as tables over the clock port's slew (0 to 200 ps) and the input's own
  (0 to 320 ps, from commit 13ee2b1);
* every output's clock-to-output tables over the clock slew and the load,
  at nominal delay so that the top's derates give the netlist's figure, one
  arc with the latest arrival and one with the earliest at every corner
  (below, from commit 6aeafb7).

A first version wrote every corner's output tables at the midpoint of the
derated earliest and latest arrival (commit 9fdb3a8). It passed the check at
FF with outputs at most 4.9 ps optimistic, but left 8.7 ps of setup and
9.7 ps of hold at SS, and at the top the partition outputs read hold at FF up
to 10.7 ps better than flat timing. Commit 5765ce8 biased each corner
instead, with the earliest arrival at FF and the latest at SS, which left
output setup at FF up to 9.6 ps and output hold at SS up to 17.0 ps
optimistic.

Two arcs an output
==================

The spread between an output's earliest and latest arrival is more than the
top's derates give one table, so the model needs a second figure. Liberty's
OCV derate groups were tried first, in a three-cell test library under the
top's 5% derates (``make views-arcs``, tests/cases/views_arcs). OpenSTA 3.1.0
parses ``ocv_derate`` and ``ocv_derate_group`` but never applies them, with
or without the SDC's derates, and it keeps only the first of two plain arcs
between the same pins::

  ARC ocv_group  early   95.00 late  105.00     100 ps, group of 0.80 / 1.20
  ARC plain_pair early   95.00 late  105.00     arcs of 100 and 80 ps
  ARC clk_pair   early   76.00 late  105.00     the same, when clk / !clk

Two arcs that differ in a ``when`` condition are both kept, and with no case
analysis on the condition the later arc sets the latest arrival and the
earlier one the earliest. Each output now carries two ``rising_edge`` arcs,
``when : "clk"`` with the latest nominal arrival and ``when : "!clk"`` with
the earliest. The condition only keeps the arcs apart, and together the two
cover every state. An integrator must not put case analysis on a
partition's ``clk``. ``make views-arcs`` asserts the behavior and fails on
the plain pair (``VIEWS_ARCS_CELL=plain_pair``).

Run views_r12_arcs (commit 6aeafb7, release 1.2's partition database,
``make views-part``, ``views-check`` and ``views-check-demo``), model minus
netlist in ps over the 20 outputs:

=======  ============  ====================  ==================  ==================
corner   class         one table (5765ce8)   two arcs, 0 / 0 ps  two arcs, 90 / 150
=======  ============  ====================  ==================  ==================
SS       output setup  -3.0 to +0.7          -2.96 to +0.66      -2.95 to +0.66
SS       output hold   +12.9 to +17.0        -0.56 to +1.89      -0.56 to +1.90
FF       output setup  +5.5 to +9.6          -0.63 to +0.64      -0.64 to +0.63
FF       output hold   -0.7 to +0.5          -0.65 to +0.47      -0.63 to +0.47
=======  ============  ====================  ==================  ==================

The inputs read as before (within 0.22 ps), and the check passes at both
corners and both slew pairs::

  VIEWS slow/0/0 PASS: 104 port checks paired, 0 outside +5/-10 ps
  VIEWS fast/90/150 PASS: 104 port checks paired, 0 outside +5/-10 ps

``make views-check-demo`` still fails on exactly its two shifted inputs, now
with no other miss.

``make views-top-pins`` on release 1.2's routed top with these views, model
minus flat in ps over the 144 partition outputs (the inputs read as before):

=======  ============  ====================  ==================
corner   class         one table (5765ce8)   two arcs
=======  ============  ====================  ==================
SS       output setup  -13.3 to +8.5         -13.3 to +8.5
SS       output hold   +1.4 to +27.9         -13.6 to +12.3
FF       output setup  +0.9 to +29.6         -7.2 to +21.2
FF       output hold   -18.4 to +6.6         -18.4 to +6.6
=======  ============  ====================  ==================

The spread is now a shift of single pins, the same for setup and hold of
one pin (``u_part2/blk_energy[10]`` reads 12.3 ps late at SS and 6.6 ps at
FF, ``u_part6/blk_energy[7]`` 8.5 to 13.6 ps early at SS and 18.4 to 21.2 ps
at FF), so it comes from the boundary net and not from the arcs.

One pin was traced, in an OpenSTA session reading release 1.2's top as
``views-top-pins`` does and reporting the worst setup path through
``u_part6/blk_energy[7]`` at FF with loads and slews (cap, slew, delay and
time, each side at its worst edge)::

  flat   22.58   59.83   17.07  492.46 v u_part6/output238/Y (BUFx2_ASAP7_75t_L)
                144.91   46.60  539.06 v g_pipe[6].u_iso_clamp/_10_/B (AND2x4_ASAP7_75t_L)
          5.41   14.59   33.35  572.41 v g_pipe[6].u_iso_clamp/_10_/Y (AND2x4_ASAP7_75t_L)
  model  22.58   69.02  242.82  504.34 ^ u_part6/blk_energy[7] (pme_part)
                 92.88   22.28  526.62 ^ g_pipe[6].u_iso_clamp/_10_/B (AND2x4_ASAP7_75t_L)
          5.40   13.70   21.56  548.18 ^ g_pipe[6].u_iso_clamp/_10_/Y (AND2x4_ASAP7_75t_L)

The partition's BUFx2 output buffer drives 22.6 fF of wire on both sides,
but flat timing sees one resistive net from the buffer to the top's clamp,
46.6 ps long with a 145 ps edge at the clamp. Through the model the table
holds the partition's part with the load lumped at the pin, and the top's
wire is timed from the model's drive, 22.3 ps with a 93 ps edge, so the
clamp is also 11.8 ps faster. The model reads this output 24 ps early at the
clamp's output. The arcs are right at the check's lumped load, and the loss
is in how a weak output buffer's distributed wire crosses the boundary. It
was not fixed, and ``views-top-pins`` still fails on these outputs and on
``u_part7/rst_n`` (+5.6 ps)::

  VIEWS top/slow FAIL: 768 port checks paired, 76 outside +5/no lower bound ps
  VIEWS top/fast FAIL: 768 port checks paired, 55 outside +5/no lower bound ps

Before and after
================

``make views-check``, model minus netlist in ps, from the most pessimistic to
the most optimistic port of each class (positive: the model reads more
slack). Before is release 1.2's views with the new check (commit bf3f2aa),
after is commit 13ee2b1, with no transitions at the ports and with 90 ps at
``clk`` and 150 ps at the inputs:

=======  ============  ==================  ==================  ==================
corner   class         before              after, 0 / 0 ps     after, 90 / 150 ps
=======  ============  ==================  ==================  ==================
SS       input setup   +18.1 to +24.5      0.00                +0.02 to +0.22
SS       input hold    +13.4 to +21.1      0.00                -0.20 to 0.00
SS       output setup  -18.1 to -12.5      -3.0 to +0.7        -3.0 to +0.7
SS       output hold   +24.1 to +28.9      +12.9 to +17.0      +12.8 to +16.9
FF       input setup   +10.3 to +13.8      0.00                +0.01 to +0.14
FF       input hold    +9.0 to +12.6       0.00                -0.12 to -0.01
FF       output setup  -7.7 to -6.3        +5.5 to +9.6        +5.4 to +9.5
FF       output hold   +11.5 to +14.4      -0.7 to +0.5        -0.6 to +0.5
=======  ============  ==================  ==================  ==================

Every input of 32 (``scan_en`` is constant in ``func``) is within 0.22 ps of
the netlist at both corners. At commit 13ee2b1 the check still failed on the
20 outputs' setup at FF and hold at SS, which two arcs an output removed
(above). Before, it failed on all 104 port checks at SS and 84 at FF.

``make views-check-demo`` shifts the hold arcs of ``rst_n`` 20 ps lower and
the setup arcs of ``cfg_norm_const[10]`` 20 ps higher in a copy of the fast
model. It failed as it must::

  MISS fast/0/0 cfg_norm_const[10] input_setup: model -20.00 ps, pessimistic
  MISS fast/0/0 rst_n input_hold: model +20.00 ps, optimistic
  VIEWS fast/0/0 FAIL: 104 port checks paired, 22 outside +5/-10 ps

Its other 20 misses were the outputs' setup at FF, as in the check itself.
With two arcs an output it reports 2 outside +5/-10 ps.

At the top
==========

``make views-top-pins`` times release 1.2's routed top (netlist and SPEF of
clean_j) at SS and FF in ``func``, once through the partition's Liberty as
signoff reads it and once flat, with the partition's netlist and SPEF in
each instance, and compares every partition pin. Run with release 1.2's
views it failed, as it must::

  top/fast   input_hold      240   +15.48 u_part7/cfg_norm_const[2]   -52.41     u_part6/pix_eot    9.75 u_part1/cfg_norm_const[10]
  VIEWS top/fast FAIL: 768 port checks paired, 543 outside +5/no lower bound ps

The five worst inputs for hold at FF (ps):

==============================  ======  ===========  =========
pin                             flat    release 1.2  new views
==============================  ======  ===========  =========
``u_part1/cfg_norm_const[10]``  9.75    23.51        11.63
``u_part1/cfg_norm_const[12]``  11.34   25.06        13.28
``u_part7/cfg_norm_const[13]``  11.43   26.08        13.48
``u_part7/cfg_norm_const[15]``  12.38   27.04        13.87
``u_part1/cfg_norm_const[8]``   12.75   26.18        15.06
==============================  ======  ===========  =========

Model minus flat over all pins (ps):

=======  ============  ==================  ==================
corner   class         release 1.2 views   new views
=======  ============  ==================  ==================
FF       input hold    -52.4 to +15.5      -39.4 to +5.6
FF       input setup   -23.5 to +46.0      -34.2 to +2.0
FF       output hold   -4.0 to +13.2       -18.4 to +6.6
FF       output setup  -5.8 to +13.1       +0.9 to +29.6
SS       input hold    -87.3 to +26.2      -63.0 to +5.6
SS       input setup   -38.3 to +110.1     -59.7 to +1.9
SS       output hold   +9.0 to +23.7       +1.4 to +27.9
SS       output setup  -10.0 to -0.2       -13.3 to +8.5
=======  ============  ==================  ==================

With tables over the clock transition alone (commit 5765ce8) no input read
better hold than flat timing (the closest 0.7 ps worse), but input setup at
SS read up to 102.6 ps better on the pixel inputs, whose edges reach 95 to
132 ps at FF. Tabling over the input's transition took that to 1.9 ps, and
left input hold up to 5.6 ps better (``u_part7/rst_n``, an 86 ps edge that
flat timing sees through the top's and the partition's wires as one net).
The four worst outputs for hold at FF read 5.6 to 6.2 ps better than flat
timing, although the check reads them within 0.7 ps: the check loads each
output with the SDC's 5 fF, while ``u_part2/blk_sot`` drives 1.5 fF of
routed wire and clamp at the top, and the tables are flat below about 4 fF.
That was not traced further. ``views-top-pins`` still fails on these pins.

The Vt swap stage's hold uncertainty on the partitions' clock pins follows:
the SDC's 8 ps plus the 5.55 ps by which ``u_part7/rst_n`` reads better than
flat timing at FF, rounded up to 14 ps in place of 23 ps (doc/plan.rst,
Clocking).

The output tables below 5 fF
============================

The tables of an output were flat below about 4 fF. A session like the view
writer's on release 1.2's partition (``flow/scripts/part_views.tcl`` up to
the output sweep) read ``blk_energy[10]``'s earliest rising arrival at the
slow corner, with no clock transition and each load set in turn::

  load 5 (SDC)  365.32 ps
  load 1.44     365.32 ps
  load 2.88     365.32 ps
  load 11.52    381.32 ps
  load 1.44     365.32 ps

and ``sta::delays_invalid`` between the loads changed nothing. Where the
loads were set before any timing had been computed, the same session read
354.53 ps at 1.44 fF and 358.80 ps at 2.88 fF. The timer keeps the output
load of its first delay calculation (the SDC's ``set_load 5``) as a floor,
and only a larger load moves the arrival. ``views-check`` did not see it,
since it loads each output with the same 5 fF on both sides; the top's
partition pins carry about 0.7 fF. ``part_views.tcl`` now sets the outputs'
load to 0 before its first timing report.

With views written so from release 1.2's routed partition (run vfix, slow
and fast in sessions of their own) and release 1.2's routed top, model
minus flat over all pins (ps), beside the views before:

=======  ============  ==================  ==================
corner   class         views before        vfix
=======  ============  ==================  ==================
FF       input hold    -39.4 to +5.6       -39.4 to +5.5
FF       input setup   -34.2 to +2.0       -34.2 to +2.0
FF       output hold   -18.4 to +6.6       -18.4 to +1.1
FF       output setup  +0.9 to +29.6       -1.0 to +21.2
SS       input hold    -63.0 to +5.6       -63.0 to +5.6
SS       input setup   -59.7 to +1.9       -59.7 to +1.9
SS       output hold   +1.4 to +27.9       -13.6 to +1.7
SS       output setup  -13.3 to +8.5       -1.4 to +8.5
=======  ============  ==================  ==================

Output hold now reads within 1.7 ps of flat timing on every pin. Against
the 5 ps bar, vfix still fails at 12 pins:

* ``u_part7/rst_n`` input hold, +5.55 ps at FF and +5.59 ps at SS, and
  ``u_part4/rst_n`` +5.27 ps at SS (the net seen as one through both levels'
  wires, above);
* output setup on long top nets: ``u_part6/blk_energy[7]`` +21.2 ps at FF
  and +8.5 ps at SS, ``u_part6/blk_energy[6]`` +12.4 ps at FF, and eight more
  from +5.1 to +6.5 ps. On ``u_part6/blk_energy[7]`` at SS the partition's
  BUFx2 output buffer drives 22.4 fF: flat timing reads the pin at 827.4 ps
  and the register 98.9 ps later, the model the pin at 846.9 ps and the
  register 71.2 ps later, 8.2 ps early in all. A table over a lumped load
  does not carry the wire's resistance behind a weak driver.

The top therefore sets each isolation clamp beside its partition output pin
during global placement (``flow/scripts/top_regions.tcl``), so that the
output buffer drives a stub and the clamp, a top cell, drives the wire.
Release 1.2's top had the clamps where placement left them, so vfix cannot
show the effect; the release 1.3 top's ``views-top-pins`` does.

``views-top-pins`` also listed every partition's ``VDD`` and ``VSS`` as
unpaired failures, since the model lists them as untimed inputs and the
netlist has no such port. The check now leaves the supply pins out
(``VIEWS_SUPPLY_PINS``) and names each one it leaves.

What was not run
================

The top was not built again on the new views, and signoff was not run on
either level; the top's figures above are OpenSTA sessions on release 1.2's
routed top (``make views-top-pins``). The uncertainty of 14 ps was not run
through the Vt swap stage. The two arcs an output were read only by OpenSTA
3.1.0 (``sta``, and the same engine in ``openroad``), not by another timer.
