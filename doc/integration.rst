==============================
Enargite-PME integration notes
==============================

Enargite-PME is delivered as one hardened block, ``pme_top``, with its eight
masking partitions (``pme_part``) placed inside it. The outline is
627 x 418 um with its north-east corner (209 x 209 um) left free for the
entropy-coding cluster. The top runs on VDD and the partitions on VDD_MSK,
which the chip may turn off when the pipes encode without perceptual rate
control. Release 1.2 is signed off at both levels (see the README), and
these notes and their figures describe its routed databases, from the
clean-checkout run of release 1.2 (runs/release_1_2.rst), unless a figure
names another run. Every figure names the run that made it. A signoff run named ``pme_part`` or ``pme_top`` is the whole
``signoff run signoff/NAME.toml`` on that level's routed database, with its
results in ``build/signoff/NAME``.

Views
=====

``make views`` writes every view of both levels from the routed databases, one
folder a level (``build/views/pme_top`` and ``build/views/pme_part``). The
partition's views are written first, because the top's timing views read the
partition's Liberty.

==========  ===========================  ===================================================
view        files (``pme_top``, and the  how it is made
            same for ``pme_part``)
==========  ===========================  ===================================================
GDS         ``pme_top.gds``              the flow's final GDS; the top's has the
                                         partitions' GDS merged in
LEF         ``pme_top.lef``              ``write_abstract_lef -bloat_factor 0`` in the slow
                                         session; the partition's M1 to M4 obstructions are
                                         then merged into one rectangle a layer
                                         (``abstract_obs.py``); the top keeps its shapes,
                                         and its obstructions over the notch are cut
                                         back to the outline (``views_notch.py``)
Liberty     ``pme_top_slow.lib``,        ``write_timing_model`` on the routed netlist and its
            ``_typical``, ``_fast``      SPEF, one session a corner (SS 0.63 V 100 C,
                                         TT 0.7 V 25 C, FF 0.77 V 0 C), with
                                         ``set_driving_cell`` dropped from the SDC so that
                                         the clock port's driver is not counted into
                                         every arc; the partition's boundary arcs are
                                         then timed again on its netlist (below)
netlist     ``pme_top.v``,               ``write_verilog`` without and with
            ``pme_top_pg.v``             (``-include_pwr_gnd``) the supply pins
SPEF        ``pme_top.spef``             the flow's extraction; the kit has one set of
                                         extraction rules (``rcx_patterns.rules``), so there
                                         is one SPEF a level, read at every corner
SDC         ``pme_top_func.sdc``,        ``write_sdc`` after reading the project's SDC with
            ``_iso``, ``_shift``         the mode named (``TOP_MODE``, and ``SIGNOFF_MODE``
                                         for the partition's ``func`` and ``shift``)
UPF         ``pme_top.upf``              the project's power intent, top only; the
                                         partition has one supply and no UPF of its own
==========  ===========================  ===================================================

Each Liberty session also prints the mean register clock arrival
(``Insertion:`` in its log), which the partition's ``.insertion`` files keep.
The SRAM views of the kit are typical only, so timing arcs through an SRAM
read or its setup and hold, and the Liberty figures built on them, are
estimates.

Checks on the views
-------------------

Signoff judges each level on its own database. What it does not judge, and
was checked here:

* The partition's Liberty against its own routed netlist (``make
  views-check``), port by port. Each side runs in its own OpenSTA session at
  the slow and the fast corner, once with no transitions at the ports and
  once with 90 ps at ``clk`` and 150 ps at the inputs, with the same written
  ``func`` SDC less its driving cells: the netlist with its
  SPEF and propagated clocks, and the model inside a wrapper with the same
  ports. Each port's worst setup and hold slack is compared, and a port fails
  where the model reads more than 5 ps better or 10 ps worse than the
  netlist. ``make views-check-demo`` shows it failing on a model with two
  arcs shifted by 20 ps.
* The reading of an output's two clock-to-output arcs (``make views-arcs``),
  on a three-cell test library under the top's derates. It fails on a pair
  of plain arcs (``VIEWS_ARCS_CELL=plain_pair``).
* The same Liberty inside a routed top against flat timing (``make
  views-top-pins``): every partition pin at SS and FF, read once through the
  Liberty as signoff reads it and once with the partition's netlist and SPEF
  in each instance. A pin fails where the Liberty reads more than 5 ps
  better.
* The sum of both levels' drop along each supply path, against the
  specification's 3% at 1.25 times peak power (``make ir-table``, results under
  Supplies).
* The current through each via-stack column (below), which signoff leaves
  unjudged.

The partition's timing model
----------------------------

``write_timing_model`` leaves the SDC's 5% derates out of its setup and hold
arcs, so they are those of a session without OCV. The top cannot add them,
because its derates do not reach the constraint arcs of a macro, and release
1.2's model read input hold 9 to 21 ps better than the netlist. Its clock to
output tables lay some 14 ps above the latest nominal arrival, so output hold
read 11 to 29 ps better and output setup 6 to 18 ps worse. The views therefore keep
``write_timing_model``'s frame (pins, capacitances, output transitions and
the clock tree arcs) and write the boundary figures over it
(``flow/scripts/part_views.tcl`` and ``views_margins.py``):

* Each input's setup and hold arcs are timed on the netlist from the clock
  edge at the port, with the derates and without uncertainty. They are
  tables over the transition at the partition's ``clk`` pin (0 to 200 ps)
  and at the input (0 to 320 ps), because the model is written with no
  drivers: the top's tree arrives at the ``clk`` pins at 24 to 94 ps at FF,
  where 40 ps adds 3.5 ps of hold margin, and its long pixel nets reach the
  inputs at up to 132 ps.
* Each output has two clock-to-output arcs, one with the latest arrival and
  one with the earliest, over the ``clk`` transition and the load. Both are
  at nominal delay, so that the top's derates give the netlist's derated
  figures.

The earliest and latest arrival at an output differ by more than the top's
5% derates give one table (at nominal by 7.8 to 8.6 ps at FF and 12.4 to
16.8 ps at SS, since minimum paths see the low end of the library's pin
capacitance ranges), so each output needs both. OpenSTA reads Liberty's
``ocv_derate`` groups but does not apply them, and of two plain arcs between
the same pins it keeps the first (``make views-arcs``). The two arcs are
therefore state dependent on the level of ``clk`` (``when : "clk"`` for the
latest, ``when : "!clk"`` for the earliest). The condition only keeps them
apart. With no case analysis on ``clk`` a reader takes the later arc for
setup and the earlier for hold. Case analysis on a partition's ``clk`` pin
must not be set, because it would drop one of the two.

Boundary slack, model minus netlist in ps, from the most pessimistic to the
most optimistic port of each class (runs views_r12 and views_r12_arcs in
runs/views_liberty.rst, on release 1.2's partition database, no transitions
at the ports; with 90 ps at ``clk`` and 150 ps at the inputs they move by
0.2 ps at most). Every port passes at both corners:

=======  ============  ==================  ==================  ======================
corner   class         release 1.2         now                 most optimistic (now)
=======  ============  ==================  ==================  ======================
SS       input setup   +18.1 to +24.5      0.00                every input
SS       input hold    +13.4 to +21.1      0.00                every input
SS       output setup  -18.1 to -12.5      -3.0 to +0.7        ``blk_energy[3]``
SS       output hold   +24.1 to +28.9      -0.6 to +1.9        ``scan_out[0]``
FF       input setup   +10.3 to +13.8      0.00                every input
FF       input hold    +9.0 to +12.6       0.00                every input
FF       output setup  -7.7 to -6.3        -0.6 to +0.6        ``blk_energy[3]``
FF       output hold   +11.5 to +14.4      -0.7 to +0.5        ``blk_energy[6]``
=======  ============  ==================  ==================  ======================

At the top, ``make views-top-pins`` on release 1.2's routed top (run
views_r12) compares every partition pin with flat timing, model minus flat
in ps over the pins (output rows from run views_r12_arcs):

=======  ============  ==================  ==================  ===================================
corner   class         release 1.2 views   now                 worst flat pin, flat (now)
=======  ============  ==================  ==================  ===================================
FF       input hold    -52.4 to +15.5      -39.4 to +5.6       ``u_part1/cfg_norm_const[10]``
                                                               9.75 (11.63)
FF       output hold   -4.0 to +13.2       -18.4 to +6.6       ``u_part2/blk_energy[6]``
                                                               17.28 (22.88)
FF       output setup  -5.8 to +13.1       -7.2 to +21.2       ``u_part4/sts_frame_err``
                                                               558.72 (559.37)
SS       input setup   -38.3 to +110.1     -59.7 to +1.9       ``u_part5/pix_valid`` 78.10 (79.22)
SS       output setup  -10.0 to -0.2       -13.3 to +8.5       ``u_part5/blk_sot`` 312.99 (305.17)
SS       input hold    -87.3 to +26.2      -63.0 to +5.6       ``u_part1/rst_n`` 87.06 (92.01)
SS       output hold   +9.0 to +23.7       -13.6 to +12.3      ``u_part3/blk_energy[11]``
                                                               57.17 (58.66)
=======  ============  ==================  ==================  ===================================

The five worst inputs for hold at FF read 1.5 to 2.3 ps better than flat
timing, where release 1.2's views read 12.7 to 14.7 ps better, and no input
reads more than 5.6 ps better (``u_part7/rst_n``, whose 86 ps edge crosses
the top's and the partition's wires as one net in flat timing). The check
still fails on those few inputs and on the outputs. Although
``views-check`` reads every output within 1.9 ps, inside the top single
outputs read up to 12.3 ps earlier or 13.6 ps later than flat timing at SS
and up to 21.2 ps at FF, the same shift for setup and hold of one pin
(``u_part2/blk_energy[10]`` 12.3 ps late at SS, ``u_part6/blk_energy[7]``
8.5 to 13.6 ps early). The check loads each output with a lumped 5 fF,
while a partition output buffer drives a resistive wire into the top. At
``u_part6/blk_energy[7]`` a BUFx2 drives 22.6 fF to the isolation clamp,
which flat timing reads as one net of 46.6 ps with a 145 ps edge and the
model as a lumped load and a top wire of 22.3 ps with a 93 ps edge
(runs/views_liberty.rst).
Output hold reads up to 6.6 ps better at FF and 12.3 ps at SS, on paths of
57 ps or more. A path of the top into a partition therefore needs 6 ps of
hold beyond signoff's figure at FF, and a path out of one 7 ps at FF and
13 ps at SS. The top's hold repair works to
17 and 18 ps, the Vt swap stage carries the inputs' 6 ps (doc/plan.rst), and
flat timing judges every path as well.

The views are now written with the partition's outputs unloaded before the
first timing report, since the timer kept the SDC's 5 fF as a floor under
every smaller load of the output sweep (runs/views_liberty.rst, "The output
tables below 5 fF"). On release 1.3's partition (run clean13c, not
released) ``views-check`` then fails on output setup, up to 6.7 ps
optimistic at 5 fF, and inside release 1.3's top output hold reads within
2.9 ps of flat timing, output setup up to 7.0 ps and ``rst_n`` input hold up
to 11.3 ps optimistic (runs/release_1_3.rst). An integrator of that
partition should allow those figures on top of signoff's.

The written SDCs share that form. A port delay of the partition names an
internal register pin (``u_coarse.g3_queue[152]$_DFFE_PP_/CLK`` in ``func``),
so the partition's SDC applies to its own netlist only. The top's SDCs are for
the top's netlist with the partition's Liberty.

The top's abstract came out of ``write_abstract_lef`` with one obstruction
over the whole notch on every layer, from M1 to M9 and the implant and well
layers, which would have kept the chip out of it. ``flow/scripts/views_notch.py``
cuts every obstruction back to the outline (22 rectangles), and no shape of
the abstract lies in the notch afterwards.

Supplies
========

=========  =======  ==========================================  ===========================
rail       voltage  supplies                                    peak current
=========  =======  ==========================================  ===========================
VDD        0.7 V    the top: pixel ports, clamps, QP mapper,    11.6 mA (8.1 mW)
                    register port and register file
VDD_MSK    0.7 V    the eight partitions and their SRAMs        501 mA (350.6 mW), 63 mA a
                                                                partition
VSS        0 V      both
=========  =======  ==========================================  ===========================

The currents are the signoff run ``pme_top`` on the workload with every pipe
streaming (TT), which counts each partition at its own run's 43.83 mW. They
include the specification's fixed SRAM figures (see the power section of the
plan).

VDD must be on whenever VDD_MSK is on, because the clamps and the register
file that controls them are on VDD. VDD_MSK is turned off and on again only by
the sequence in the interface specification (section "Power-down and
restart"), which sets the clamps and the partitions' reset before the supply
goes and releases them after it returns. At power-up ``MSK_CTRL`` resets to
0x3, so the partitions come up clamped and in reset. ``test_mode`` opens the
clamps, so it must be low while VDD_MSK is off, and scan shift runs with both
rails on.

Bumps
-----

The bump sites stand on a 50 um grid, centred on the outline, at
x = 13.5 + 50i and y = 34 + 50j um (i = 0 to 12, j = 0 to 7). A site is used
where its whole 20 um landing pad lies inside the outline, which leaves 84
sites. VSS takes the sites with i + j even. The others alternate in pairs of
columns along each row, VDD in columns 0, 1, 4, 5, 8, 9 and 12 and VDD_MSK in
columns 2, 3, 6, 7, 10 and 11. That gives 42 VSS, 22 VDD and 20 VDD_MSK
bumps. The map, from the north row down (S = VSS, M = VDD_MSK, D = VDD,
. = no site)::

    y (um)  x = 13.5  63.5 113.5 163.5 213.5 263.5 313.5 363.5 413.5 463.5 513.5 563.5 613.5
     384          D     S     M     S     D     S     M     S     .     .     .     .     .
     334          S     D     S     M     S     D     S     M     .     .     .     .     .
     284          D     S     M     S     D     S     M     S     .     .     .     .     .
     234          S     D     S     M     S     D     S     M     .     .     .     .     .
     184          D     S     M     S     D     S     M     S     D     S     M     S     D
     134          S     D     S     M     S     D     S     M     S     D     S     M     S
      84          D     S     M     S     D     S     M     S     D     S     M     S     D
      34          S     D     S     M     S     D     S     M     S     D     S     M     S

The package fixes the assignment, and this phase is our assumption until its
drawing is in hand. Each bump feeds the drop analysis as points every 2 um on
the M9 straps of its net under an assumed 20 x 20 um landing pad
(``signoff/pme_top.sources.toml``, generated by ``flow/pme_top/bumps.py``). At
peak each VDD_MSK bump carries 23 mA on average (29 mA at 1.25 times peak),
and each VDD bump under 0.5 mA. A smaller pad raises the drop on the thin M9,
so the package's pad size must be confirmed.

Drop
----

The specification allows 3% (21 mV) on VDD and on VDD_MSK at 1.25 times peak
power, which is 2.4% at peak, shared as 0.4% inside the partition and 2.0% in
the top grid. The worst drops of the two levels add along each path
(``make ir-table`` on the signoff runs ``pme_part`` and ``pme_top``):

===========  ==========  ===============  ==========================
rail         top         partition        sum at 1.25 x peak
===========  ==========  ===============  ==========================
VDD_MSK      6.01 mV     2.45 mV (VDD)    10.58 mV, 1.51%
VDD          6.77 mV                      8.46 mV, 1.21%
VSS          8.01 mV     1.48 mV          11.86 mV, 1.69%
===========  ==========  ===============  ==========================

Every rail is within 3%. Each level is also within its share at peak (top
1.14% on VSS against 2.0%, partition 0.35% against 0.4%).

Drop maps of the top's two supplies and of the partition are in runs/ir.rst.

Via-stack columns
-----------------

Each partition takes VDD_MSK and VSS only at five columns of via stacks from
the top's M8 down to its M6 pins, at x = 4.328, 29.128, 53.928, 78.728 and
103.528 um from the partition's west edge, a VDD_MSK stack beside a VSS stack. The columns are
symmetric about the partition's centre, so they land at the same die x in
both rows:

==========================  ============================================
partitions                  column x on the die (um)
==========================  ============================================
``u_part4``, ``u_part5``    16.328, 41.128, 65.928, 90.728, 115.528
``u_part0``, ``u_part6``    136.184, 160.984, 185.784, 210.584, 235.384
``u_part1``, ``u_part7``    256.04, 280.84, 305.64, 330.44, 355.24
``u_part2``                 375.896, 400.696, 425.496, 450.296, 475.096
``u_part3``                 495.752, 520.552, 545.352, 570.152, 594.952
==========================  ============================================

A partition draws 63 mA at peak, 12.6 mA a column if the five shared it
evenly. The top's solve in the signoff run ``pme_top`` sees each partition as
one sink and puts between 0.05 and 58.4 mA through a single column (the most
through the second column of ``u_part0`` and ``u_part6`` and the east
columns of ``u_part4`` and ``u_part5``), as summed from its
``VDD_MSK.current.csv`` over the M6 to M7 vias.
Current density is not judged by signoff, so the via stacks at those columns
have not been checked against the kit's current limits.

Pins
====

The top's signal pins are on three edges, as the abstract of ``make views``
has them. No pin is on the north edge or on the edges of the notch.

==========================  =====  =====  ============================================
edge                        layer  pins   ports
==========================  =====  =====  ============================================
south                       M5     104    pipes 0 to 3, each under its own partition,
                                          and the scan ports of chains 0 to 7
west                        M4     104    pipe 4 in the lower half, pipes 5 to 7 in
                                          the upper half, and the scan ports of
                                          chains 8 to 15
east, below the notch       M4     85     ``clk``, ``csr_clk``, ``rst_n``,
                                          ``csr_rst_n``, the register port (75),
                                          ``test_mode``, ``scan_en`` and the scan
                                          ports of chains 16 and 17
==========================  =====  =====  ============================================

A pipe's 22 pins are its 14 pixel pins and ``qp_valid``, ``qp_sot`` and its
six ``qp_offset`` bits. The scan input and output of chains 2k and 2k+1 stand
beside pipe k's pins. ``clk`` enters at the east end of the central channel.
The supply pins are the M8 and M9 straps of VDD, VDD_MSK and VSS.

Clocks and resets
=================

=============  ========  ===============================================================
pin            period    note
=============  ========  ===============================================================
``clk``        943 ps    core clock, 1.06 GHz; 10 ns shift clock in ``shift``
``csr_clk``    5.0 ns    register port, asynchronous to ``clk``; 10 ns in ``shift``
``rst_n``      none      core reset, asynchronous, active low
``csr_rst_n``  none      register port reset, asynchronous, active low
=============  ========  ===============================================================

The mean clock arrival at the block's registers, from the Liberty sessions of
``make views`` on the routed databases:

=========  ==============  ================  ===============
corner     ``clk``, top    ``csr_clk``, top  ``clk``, inside
                                             a partition
=========  ==============  ================  ===============
slow       607.0 ps        150.7 ps          227.4 ps
typical    459.9 ps        118.8 ps          178.0 ps
fast       375.4 ps        100.1 ps          151.3 ps
=========  ==============  ================  ===============

The top's figures are the mean arrival at its registers, the measure that
signoff also reports (616.1 ps at SS in the run ``pme_top``, which
counts the clock port's driver in). The partition's are from its own routed database and
count from its clock pin.

The chip's tree should balance the block's clock pins against these
arrivals. The port budgets count from the mean arrival at the block's port
registers, and the timing models carry the arrivals in their arcs. The minimum
reset lengths (32 ``clk`` cycles for ``rst_n``, 6 ``csr_clk`` cycles for
``csr_rst_n``) and what each port does while its logic is in reset are in the
interface specification (section "Clocks and resets"). The power-down and
restart order of ``MSK_CTRL`` and VDD_MSK is in its section "Power-down and
restart".

Scan
====

The block has 18 chains. Shift runs with ``test_mode`` and ``scan_en`` high,
both rails on and the 10 ns shift clock on both clock pins. Each chain's
input and output have 30% of the shift period (3 ns) outside the block.

==========  =============================================  ===========  ===========================
chain       flops                                          clock pin    length (flops)
==========  =============================================  ===========  ===========================
2k, 2k+1    partition k (``u_partk``, ``scan_in[1:0]`` to  ``clk``      2,703 each
            ``scan_out[1:0]`` of the partition), k = 0
            to 7
16          the top's ``clk`` registers                    ``clk``      1,718
17          the register port's ``csr_clk`` registers      ``csr_clk``  48
==========  =============================================  ===========  ===========================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` of the top. The lengths
of chains 16 and 17 are those that ``make scan-sim`` traced and shifted on the
release 1.0 and 1.1 netlists (45,014 flops on the 18 chains). A partition's
two chains hold its 5,406 scan flops, stitched by location after placement
(``make scan-sim`` on the routed partition). The top's chains are stitched in
the same way, with one chain for each clock. The first stage of every reset
and handshake synchronizer stays a plain flop off the chains, and no chain ends
on a second stage. A partition's scan outputs pass its clamps, which
``test_mode`` opens.

Keep-outs
=========

The chip must respect these around and over the block:

* No chip wire crosses the outline on any layer. M1 to M7 carry the block's
  signals and M8 and M9 its supply mesh, which the abstract's obstructions
  cover.
* The notch (x 418 to 627 um, y 209 to 418 um) holds no shape of the block on
  any layer and is free for the entropy-coding cluster.
* Signal pins are reached from outside the outline only, on M5 (south) and M4
  (west and east). The chip must leave routing room on those layers beside the
  pin edges.
* The bump sites of the map above belong to the block's supplies. No other
  net may use them.

Changes from release 1.1
========================

A chip that was planned on release 1.1 sees these changes with release 1.2:

===========================  ==================================  ==================================
item                         release 1.1                         release 1.2
===========================  ==================================  ==================================
outline                      657 x 438 um, notch 219 x 219 um    627 x 418 um, notch 209 x 209 um
notch                        x 438 to 657 um, y 219 to 438 um    x 418 to 627 um, y 209 to 418 um
partition outline            114 x 178 um                        107.856 x 178 um
bump sites                   92: 46 VSS, 24 VDD, 22 VDD_MSK      84: 42 VSS, 22 VDD, 20 VDD_MSK
mean ``clk`` arrival, SS     717.5 ps (views)                    607.0 ps (views)
power on the workload        361.71 mW                           358.81 mW
===========================  ==================================  ==================================

The pin order, the pin layers and the supplies stay as they are. The
abstracts of both levels keep their routed M5 and M6 shapes as drawn rather
than bloated and merged, because a merged shape had joined a partition's
clock wire to the stub of a neighbouring pin.
