===========
Release 1.2
===========

Release 1.2 recovers the area that release 1.1 spends on hold repair and on
long clock trees. This record holds the release 1.1 figures that the
recovery starts from, measured on the release 1.1 build (the clean-checkout
``make signoff`` at 661fb82, runs/clean_run.rst).

Before: release 1.1
===================

We measured the release 1.1 build in place with the census target, 4 threads a
session and two sessions at once::

    make -j2 census CENSUS_BUILD=/var/cache/pme-clean/build

It took 5 min 20 s (15 min of CPU). The target runs
scripts/census_stages.py on each level's stage databases, scripts/census.tcl
once at SS and once at FF on each level's ``6_final.odb`` and ``6_final.spef``,
scripts/census_power.tcl on each level's signoff run, and
scripts/census_summary.py, which wrote the tables below (build/census/census.rst).
The same command with the release 1.2 build gives the after column.

Hold cells are the cells that the hold passes named ``hold<n>``, the ones
inside the clamp hierarchy of the top (``g_pipe[N].u_iso_clamp/hold<n>``)
included. Those 58 are why the census finds 1,894 hold cells at the top, where
counting the ``hold`` prefix in the netlist gives 1,836. Each cell is followed
forward through buffers and delay cells to the pins its chain feeds. When these
are all of one kind (a scan flop's ``SI``, a flop's ``D``, an SRAM pin, a reset
or an enable) the cell takes that class. Otherwise, the endpoint of the worst
hold path through the cell at FF decides. A cell whose worst hold path starts at
a data input port is counted as a port input, unless it serves ``SI``, a reset
or an enable. At the top, a ``D`` whose worst path starts at a partition output
is counted apart.

The step comes from the first stage database that holds the cell's name. The
clock tree stage writes ``4_cts.odb`` after the hold repair of cts_finish.tcl
(``HOLD_SLACK_MARGIN``, 25 ps for the partition and 10 ps for the top). The global
route stage repairs again on the global route's parasitics before it writes
``5_1_grt.odb``. Detailed routing, up to ``5_2_route_pre_eco.odb``, adds no
cell. The ECO (part_eco.tcl) separates ``5_2_route_pre_eco.odb`` from
``6_final.odb``. Its three hold passes are told apart by the counts in its log
(488, 2 and 45), in the order of the cells' numbers, which the cells' masters
bear out. Note that the clock tree log counts 566 hold buffers for the
partition, while its database gains 6,429 hold cells. The database counts are
the ones given here.

The clock trees are read as the views read them. No mode is named, the clock
port's driving cell is left out, and the flow's SPEF is used at both corners.
The mean register insertion is the mean over the registers' clock pins of the
midpoint of early and late arrival. It reproduces the release figures
(partition 343.4 ps at SS and 203.9 ps at FF, top ``clk`` 717.5 and 446.3 ps,
``csr_clk`` 154.5 and 100.0 ps). The script stops if the split over the parts
does not add up to the timer's own mean. Each register's arrival is split over
the cells in front of it. A cell's share is its own delay plus the wire that
follows it. The part of a cell is given by the step that named it:
``porttap_*`` (taps, feeds, delay and trim buffers) are port taps,
``clkbuf_sram_*`` the SRAM branch, ``clkdelay_*`` the delay in front of a
partition's clock pin, ICGs the clock gates, ``clkbuf_leaf_*`` and the slew
splits the leaf buffers, and everything else between the port and the leaves
the root and trunk. Signoff counts the clock port's driver in, so its arrival
figures read later than these (partition 369.1 ps at SS, top ``clk`` 726.7 ps).

Power is taken as signoff's power step takes it: typical libraries with the
run's own macro views, the run's ``final.odb`` and ``TT.spef``, its port loads
and the activity of its workload, with no constraints. Each cell's power comes
from the timer's instance power. The cells add to 29.210 mW for the partition
and 8.025 mW for the top, the same sums as signoff's own instance tables, and
the clock tree to 3.959 and 4.740 mW, which are signoff's clock group figures.
Signoff's totals (44.210 and 361.707 mW) also include the SRAMs (15.000 mW) and,
at the top, the eight partitions at the partition's figure. The census does not
split those.

Partition
---------

Hold cells of pme_part by the endpoint that their chain serves:

============================  =====  =======  =====  =====  ==========
endpoint                      cells  HB4xp67  BUFx2  BUFx4  area (um2)
============================  =====  =======  =====  =====  ==========
shift path into SI            4504   4490     13     1      459.5
functional D                  807    772      34     1      81.4
SRAM pin                      1120   1105     15     0      113.9
path from a data input port   42     42       0      0      4.3
enable (ICG ENA/SE, flop SE)  6      3        3      0      0.5
total                         6479   6412     65     2      659.6
============================  =====  =======  =====  =====  ==========

Hold cells of pme_part by the step that inserted them (1 removed on the way):

===========================  =====  =======  =====  =====
step                         cells  HB4xp67  BUFx2  BUFx4
===========================  =====  =======  =====  =====
clock tree (cts_finish.tcl)  6429   6412     15     2
global route repair          50     0        50     0
===========================  =====  =======  =====  =====

Hold cells of pme_part, step against endpoint:

===========================  ==================  ============  ========  ===========================  ============================
step                         shift path into SI  functional D  SRAM pin  path from a data input port  enable (ICG ENA/SE, flop SE)
===========================  ==================  ============  ========  ===========================  ============================
clock tree (cts_finish.tcl)  4491                773           1117      42                           6
global route repair          13                  34            3         0                            0
===========================  ==================  ============  ========  ===========================  ============================

Clock ``clk`` of pme_part by its parts (5406 registers; stages on a register's path, mean / max):

============================  =====  =============  =======  =======
part                          cells  stages         SS (ps)  FF (ps)
============================  =====  =============  =======  =======
clock port to the first cell  -      -              1.0      1.1
root and trunk                452    8.65 / 12      260.2    157.3
clock gates (ICG)             50     0.95 / 1       25.7     12.4
leaf buffers                  379    1.57 / 2       56.0     32.8
port taps                     10     0.01 / 6       0.5      0.3
SRAM branch                   6      0.00 / 0       0.0      0.0
dummy loads                   490    -              -        -
mean register insertion       1387   11.18 / 10-14  343.4    203.9
============================  =====  =============  =======  =======

The 6 SRAM clock pins arrive at 374.9 ps at SS (344.5 to 401.9 ps) and 226.6 ps at FF.

Power of pme_part at TT on signoff's workload; signoff's clock group reads 3.959 mW:

=============================  =====  ======
group                          cells  mW
=============================  =====  ======
clock tree, root and trunk     452    1.495
clock tree, clock gates (ICG)  50     0.045
clock tree, leaf buffers       379    1.794
clock tree, port taps          10     0.045
clock tree, SRAM branch        6      0.115
clock tree, dummy loads        490    0.466
clock tree                     1387   3.959
hold cells                     6479   0.585
other cells                    18074  24.666
cells, this session            25940  29.210
macros as signoff adds them    -      15.000
signoff's power figure         -      44.210
=============================  =====  ======

Top
---

Hold cells of pme_top by the endpoint that their chain serves:

====================================  =====  =====  =======  ==========
endpoint                              cells  BUFx2  HB4xp67  area (um2)
====================================  =====  =====  =======  ==========
shift path into SI                    756    352    404      66.9
functional D                          611    535    76       46.8
functional D from a partition output  59     53     6        4.5
path from a data input port           468    464    4        34.2
total                                 1894   1404   490      152.4
====================================  =====  =====  =======  ==========

Hold cells of pme_top by the step that inserted them (0 removed on the way):

=======================================  =====  =====  =======
step                                     cells  BUFx2  HB4xp67
=======================================  =====  =====  =======
clock tree (cts_finish.tcl)              1166   1166   0
global route repair                      193    193    0
routed ECO (part_eco.tcl), general pass  488    0      488
routed ECO (part_eco.tcl), port pass     45     45     0
routed ECO (part_eco.tcl), shift pass    2      0      2
=======================================  =====  =====  =======

Hold cells of pme_top, step against endpoint:

===========================  ==================  ============  ====================================  ===========================
step                         shift path into SI  functional D  functional D from a partition output  path from a data input port
===========================  ==================  ============  ====================================  ===========================
clock tree (cts_finish.tcl)  306                 466           29                                    365
global route repair          46                  69            24                                    54
routed ECO (part_eco.tcl)    404                 76            6                                     49
===========================  ==================  ============  ====================================  ===========================

Clock ``clk`` of pme_top by its parts (1721 registers; stages on a register's path, mean / max):

============================  =====  =============  =======  =======
part                          cells  stages         SS (ps)  FF (ps)
============================  =====  =============  =======  =======
clock port to the first cell  -      -              0.2      0.2
root and trunk                213    22.18 / 28     668.7    417.6
leaf buffers                  249    0.91 / 1       30.4     18.2
port taps                     121    0.68 / 15      17.0     9.7
partition pin delay           12     0.04 / 3       1.2      0.7
dummy loads                   212    -              -        -
mean register insertion       807    23.81 / 23-29  717.5    446.3
============================  =====  =============  =======  =======

Reach of ``clk`` to each partition's clock pin, and with the partition's own insertion (343.4 ps at SS, 203.9 ps at FF, from its views):

===========  ===========  ================  ===========  ================  ====================  ========================
pin          SS pin (ps)  SS register (ps)  FF pin (ps)  FF register (ps)  trunk stages / SS ps  pin delay stages / SS ps
===========  ===========  ================  ===========  ================  ====================  ========================
u_part0/clk  376.1        719.5             232.2        436.1             9 / 290.2             3 / 85.7
u_part1/clk  369.8        713.2             235.4        439.4             10 / 318.6            1 / 51.1
u_part2/clk  374.3        717.7             224.0        427.9             10 / 310.6            2 / 63.6
u_part3/clk  360.4        703.8             226.8        430.6             11 / 360.2            0 / 0.0
u_part4/clk  368.4        711.8             234.6        438.5             10 / 315.6            1 / 52.6
u_part5/clk  360.9        704.3             228.3        432.2             10 / 315.6            1 / 45.1
u_part6/clk  375.6        719.0             231.8        435.7             9 / 290.3             3 / 85.2
u_part7/clk  377.4        720.8             241.2        445.1             10 / 318.6            1 / 58.6
===========  ===========  ================  ===========  ================  ====================  ========================

Clock ``csr_clk`` of pme_top by its parts (51 registers; stages on a register's path, mean / max):

============================  =====  ==========  =======  =======
part                          cells  stages      SS (ps)  FF (ps)
============================  =====  ==========  =======  =======
clock port to the first cell  -      -           6.4      6.9
root and trunk                8      5.00 / 5    148.1    93.1
dummy loads                   3      -           -        -
mean register insertion       11     5.00 / 5-5  154.5    100.0
============================  =====  ==========  =======  =======

Power of pme_top at TT on signoff's workload; signoff's clock group reads 4.740 mW:

===============================  =====  =======
group                            cells  mW
===============================  =====  =======
clock tree, root and trunk       221    2.128
clock tree, leaf buffers         249    1.791
clock tree, port taps            121    0.370
clock tree, partition pin delay  12     0.069
clock tree, dummy loads          215    0.381
clock tree                       818    4.740
hold cells                       1894   0.305
other cells                      8777   2.980
cells, this session              11489  8.025
macros as signoff adds them      -      353.682
signoff's power figure           -      361.707
===============================  =====  =======

Not measured: the power of the registers' clock pins (counted with the other
cells, not with the tree), hold cells by class at the earlier stage databases
(the classes come from the routed database only), and the hold slack that each
class would have without its cells. The kit's FF and SS library sets load two
versions of some libraries (STA-1140), as they do for the views. The census
takes them in the same way, so that the insertion figures match the views.

Partition: trials at the tree stage
===================================

Each trial ran the flow's clock tree stage (``make part-flow
FLOW_TARGET=do-cts`` with its own ``PART_WORK``, 4 threads) on the release 1.1
partition's own placement, or placed it again first where the stitch changed
(``do-place do-cts``). The figures are the stage's own, on the placement
estimate at SS: the mean register arrival that cts_finish.tcl prints after the
port taps, the hold endpoints that its repair found, and the ``hold*`` cells in
``4_1_cts.odb``. In release 1.1 the same stage printed a mean of 388.3 ps
after the taps, and signoff's views later read 343.4 ps on the routed
partition, some 12% less.

==========  ==================================================  ======  =========  =========  ===========
trial       change (cumulative where marked +)                  margin  mean (ps)  endpoints  cells
==========  ==================================================  ======  =========  =========  ===========
release     as released                                         25      388.3      7,892      6,430
part_t1     gates over 150 registers split by placement         25      337.7      7,775      6,064
part_t2     part_t1, tree in SLVT                               25      297.9      7,653      stopped
part_t3     part_t1                                             15      337.7      3,581      3,537
part_t4     + chains stitched by clock-gate group               15      339.1      2,415      2,501
part_t6     gates over 60 registers split                       15      324.3      3,411      3,083
part_t7     part_t6, tree in SLVT                               15      286.1      3,231      3,070
part_t8     + stitch by gate group, regroup by leaf             15      301.2      1,117      1,428
part_t9     part_t8                                             11      301.2      880        1,202
part_ta     part_t8, -balance_levels                            15      301.2      1,117      not counted
part_tb     part_t8, -no_insertion_delay                        15      280.9      1,014      1,011
part_tc     part_t8, ICGx4 SLVT, BUFx16f SLVT root              15      265.0      1,034      1,360
part_te     part_tc, -no_insertion_delay                        15      254.4      962        918
part_tf     part_te with ICGx2 SLVT                             15      253.9      989        949
part_tg     part_tf, taps and slew buffers in SLVT              16      253.2      2,168      2,037
part_th     part_tg                                             14      253.2      824        783
==========  ==================================================  ======  =========  =========  ===========

part_t2 stopped with ``RSZ-0060`` (max buffer count) in the hold repair.
part_t8 and part_t9 stitched the chains again on a new placement, so their
mean before the taps (321.8 ps) is the one to compare with part_t6 and
part_t7 (346.6 and 305.8 ps).

What the trials showed:

* The release tree hangs everything behind the largest clock gate, which
  clocks 1,277 registers through five buffer levels, and the tree builder pads
  the other gates' branches with delay buffers to match. Splitting the gates
  shortens the deepest branch. The padding then is the next cost, and
  ``-no_insertion_delay`` removes it without more hold cells.
* With the stitch in strips, most shift hops join two clock gates, whose
  branches the tree builder balances only to some 25 to 40 ps at FF. One
  HB4xp67 then takes each such hop (44 to 58 ps at FF). Grouped by gate, the
  hops in part_t4 were 3,055 on one leaf (71 with a hold cell), 2,017 between
  two leaves of one gate (1,372 with a cell) and 327 between gates (204 with a
  cell). Regrouped by leaf after the tree, 4,775 of the 5,404 hops sit on one
  leaf (part_th).
* A shift hop on one leaf has some 15 ps of hold slack at FF with no cell:
  the clock-to-QN of the SDFHx1 less its hold time, the 8 ps uncertainty and
  the leaf wire's derate. A repair margin of 16 ps therefore takes 1,188 of
  those hops and doubles the count (part_tg). The margin of 14 ps (see the
  plan's hold margins) stays below that edge.
* With LVT taps on an SLVT tree the port registers sat at the mean at SS but
  40 ps early at FF (part_te, -40.4 ps). With the taps, their delay buffers and
  the slew buffers in SLVT as well, the spread at FF is -17.8 to +7.9 ps.

The scan regroup stops the stage if a chain does not trace from its scan
input, or comes out of the regroup with another length or other ends. On
part_th's placement with the first chain's head cut from its scan input the
script stopped with ``[ERROR FLW-0948] Scan chain 0 has no flop on its scan
input``. A ``SCAN_ENDS`` entry that names no scan flop stops the stitch
(``[ERROR FLW-0952] SCAN_ENDS names u_combine.gather0[999]$_DFFE_PP_, which is
no scan flop``).

Partition: first routed run at the new outline (part12)
=======================================================

part12 built the partition from RTL at commit e6aa90b's settings (the tree of
part_th, hold margins of 14 and 11 ps, chains on their release 1.1 ends,
width 109.872 um) with ``make part-flow FLOW_TARGET=finish``, ``make
part-eco`` and ``make part-views`` at 8 threads, beside other runs (6,050 s).
Its ECO stage still removed every wire and routed again, since the stage's
incremental route came in later. Signoff's whole run (737 s) read::

  SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its release run (894 s) ``SIGNOFF PASS pme_part: 29 passed``.

=====================================  ===============  ===============
figure                                 release 1.1      part12
=====================================  ===============  ===============
placed cells (design report count)     25,934           20,534
cell area                              3,994.2 um2      3,539.5 um2
utilization (cells and SRAMs / core)   52.5%            52.1%
die                                    114 x 178 um     109.872 x 178 um
hold cells                             6,479            976
mean insertion at SS / FF (views)      343.4 / 203.9    217.1 / 147.2
setup, worst mode and corner           +5.0 ps          +44.2 ps
hold, worst mode and corner            +20.2 ps         +10.8 ps
port skew                              14.0 ps          17.0 ps
clock pin slew                         43.1 ps          38.3 ps
clock skew (signoff)                   91.5 ps          112.0 ps
IR drop                                0.23%            0.32%
power on the workload                  44.21 mW         46.15 mW
clock tree power                       3.96 mW          6.17 mW
=====================================  ===============  ===============

The partition half of ``make scan-sim`` on part12's netlist traced both
chains from their release 1.1 ends (``SCAN CHAINS PASS: 2 chains, 5406
flops``) and shifted 256 bits through each (``SCAN PASS``).

The hold cells of part12 serve 458 SRAM pins, 294 functional ``D`` pins, 181
shift paths and 43 paths from input ports (``make census-part`` with
``CENSUS_OUT=build/census12``).

Power missed its target by 1.94 mW, all of it in the clock tree. The census
of part12 put 4.35 mW in the root and trunk against 1.49 mW in release 1.1:
673 of its 711 buffers were BUFx16f, because the tree builder took the
``-root_buf`` for the root of every gated net and for each level of the
H-tree, not only for the clock port's net. The 141 clock gates (0.25 mW) and
the dummy loads that the builder hangs on light leaves (0.38 mW) added the
rest.

Partition: clock power at the tree stage
========================================

These trials ran the tree stage on part12's placement. Their power comes from
the timer's instance power at TT on placement parasitics, with the activity of
part12's signoff run applied by net name (``cts_power.tcl`` outside the
repository, grouped as the census groups the tree). On part12's own
``4_cts.odb`` it read 6.28 mW, against signoff's 6.17 mW on the routed
partition.

=========  ===============================================  =========  =====  ===========
trial      change from part12                               mean (ps)  cells  clock (mW)
=========  ===============================================  =========  =====  ===========
part12     as run                                           262.7      849    6.28
part_pw1   no ``-root_buf``                                 272.0      840    4.79
part_pw2   part_pw1 with ICGx1 SLVT                         273.5      870    4.78
part_pw3   part_pw1 with an LVT tree                        306.6      1,005  4.26
part_pw4   part_pw1, gates split over 120 registers         272.9      658    4.66
part_pw5   part_pw1, no dummy loads                         270.5      794    4.18
part_pw6   part_pw4 and part_pw5 together                   270.4      609    3.94
=========  ===============================================  =========  =====  ===========

The mean is the stage's own after the port taps, at SS on the placement
estimate (part12's read 217.1 ps once routed, in its views). part_pw6 gives
a tree of release 1.1's power with a mean some 110 ps lower. Its settings are
the partition's from here on, and run part13 builds it.

Top: first routed run at the new outline (top12)
================================================

top12 built the top from RTL on part12's views (``make top-clean top-route
top-eco top-final``, 8 threads, 3,823 s), with the release 1.1 tree settings,
its chains regrouped by leaf on their release 1.1 ends, the tree stage's
hold margin at 17 ps and the ECO's at 18 ps, and the incremental ECO route.
Signoff's whole run (``--out build/signoff_runs/top12``, 2,297 s) failed on
routing, drc and lvs, from the ECO route (runs/eco_route.rst), and on the
record, whose die, core and power figures moved::

  SIGNOFF FAIL pme_top (not signed off): 26 passed; failed: routing, drc, lvs, record; not applicable: frozen, antenna, rebuilt, faults

Slack, clocks, electrical, power, ir, equivalence, benches and mutants
passed. The figures below are signoff's unless marked.

=========================================  ===============  ===============
figure                                     release 1.1      top12
=========================================  ===============  ===============
outline (bounding box)                     657 x 438 um     636 x 424 um
placed top cells                           11,481           11,370
hold cells (census)                        1,894            1,797
  shift paths into SI                      756              373
  functional D                             670              894
  paths from data input ports              468              530
mean ``clk`` insertion, views, SS / FF     717.5 / 446.3    604.4 / 378.1
clock latency (signoff)                    726.7 ps         613.7 ps
setup, worst mode and corner               +28.6 ps         +8.3 ps
hold, worst mode and corner                +8.7 ps          +15.0 ps
port skew figure                           22.6 ps          82.1 ps
clock pin slew                             47.4 ps          49.6 ps
IR drop                                    1.02%            1.29%
power on the workload                      361.71 mW        377.18 mW
=========================================  ===============  ===============

Flat timing on part12 and top12 (``make flat-timing
OWN_BUILD=build/own12``) met every mode::

  FLAT func slow setup wns 6.8 ps tns 0.0 ps violations 0 endpoints 100084: met
  FLAT func fast hold wns 6.8 ps tns 0.0 ps violations 0 endpoints 100084: met
  FLAT iso fast hold wns 6.9 ps tns 0.0 ps violations 0 endpoints 100088: met
  FLAT shift fast hold wns 6.8 ps tns 0.0 ps violations 0 endpoints 100110: met

Read against the job's targets, top12 reaches the mean insertion (604.4 ps
against at most 620 ps) and flat timing's +5 ps, but from the shorter
partition alone. Its trunk is release 1.1's, and its other hold cells
(1,267 beside the pixel inputs, against at most 700) rose on functional
``D`` pins with the margin of 17 ps. The top's setup fell from +28.6 to
+8.3 ps, below release 1.1's, and its power rose with part12's. None of
these is closed.

Trials on the top's tree stage (top_t1 to top_t6, 4 threads, on views of
part12's ``4_cts.odb`` written on the placement estimate): with
``-no_insertion_delay`` the tree builder balanced the partitions' clock
pins against the top's registers without their 260.8 ps of insertion, and
the balance script then had to hold the top's registers back by 220 to
340 ps; that option is right for the partition and wrong for the top.
With the builder's insertion delay, buffers up to 150 um apart placed the
top's registers at 687.8 ps (LVT) and 648.9 ps (SLVT) on the estimate, but
with 1,604 to 1,829 hold cells at the tree stage on those views, and the
SLVT tree needs SLVT kept out of the top's synthesis. Those views put the
partition's insertion 44 ps over its routed figure, so their hold counts are
not comparable, and none of the trials was kept.

Partition: second routed run (part13)
=====================================

part13 is part_pw6's tree on part12's settings otherwise (commit 3f81056),
built in ``/var/cache/pme-part13`` at 6 threads (3,126 s with the
incremental ECO). Its ECO output failed signoff on routing, drc and lvs as
top12's did (runs/eco_route.rst), and on slew: 14 scan-enable pins at
0.3237 ns against 0.32 ns at SS. Its other figures, from that failed run:
power 43.81 mW on the workload (target at most 44.21 mW) with 3.88 mW in
the clock tree, setup +46.7 ps, hold +9.2 ps, port skew 19.6 ps, 19,679
placed cells, 709 hold cells, and a utilization of 51.05% in the design
report's measure (51.4% in signoff's), under the 52% that the outline was
derived for.

With the stage's full reroute (run part13b, 1,159 s for the ECO at 12
threads) signoff's routing, drc and lvs checks passed, which puts their
failure on the incremental route. It failed on slew and on the record::

  SIGNOFF FAIL pme_part (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===============  ===============
figure                                 part12           part13b
=====================================  ===============  ===============
placed cells                           20,534           19,679
hold cells                             976              709
clock latency (signoff)                251 ps           258.4 ps
setup / hold, worst                    +44.2 / +10.8    +43.7 / +7.6
port skew / clock pin slew             17.0 / 38.3 ps   19.7 / 52.8 ps
data slew                              met              39 pins at 0.34 ns
IR drop                                0.32%            0.34%
power / clock tree power               46.15 / 6.17 mW  43.81 / 3.87 mW
utilization (signoff's figure)         52.46%           51.41%
=====================================  ===============  ===============

The 39 pins over the 0.32 ns slew limit are scan-enable (``SE``) pins in
``u_energy1``, on the net that placement buffered, which the partition's
ECO did not repair. The stage now runs design repair on the partition too
(``ECO_REPAIR_DESIGN``, 20% slew margin, as at the top).

part13c ran that ECO on part13's routed database (868 s at 14 threads, full
reroute, 0 violations). Signoff's whole run (221 s) passed every check but
the record::

  SIGNOFF FAIL pme_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +45.1 ps, hold +7.6 ps, clock latency 258.4 ps, port skew
19.7 ps, clock pin slew 48.7 ps, IR drop 0.34%, 43.81 mW (3.88 mW in the
clock tree), 19,692 placed cells and 3,343.2 um2 of cells, 51.42% in
signoff's utilization figure. The same run again with ``--record`` (its
figures written to runs/signoff.csv) read ``SIGNOFF PASS pme_part: 28
passed`` (``--out build/signoff_runs/part13d``), and the release run
``SIGNOFF PASS pme_part: 29 passed`` (``build/signoff_runs/part13_release``).
The record check
compares against part12's figures, which the whole run of part12 wrote to
runs/signoff.csv; cell area and power moved past its bounds, as intended.

Top: the pixel ports' skid registers
====================================

We ran the census's hold-cell step on top12 (``make -f scripts/census.mk
census-top``) and paired each hold cell's worst path with the registers'
clock arrivals at FF. Of the 894 cells on functional ``D`` pins, 655 sit
inside the pixel ports, between the port registers and the skid buffer
behind them:

==============================================================  =====
path (every pipe)                                               cells
==============================================================  =====
``u_pix_port.port_word`` to ``u_pix_port.skid_tail``            280
``u_pix_port.port_word`` to ``u_pix_port.skid_head``            231
``u_pix_port.port_word`` to ``u_pix_port.carry_word``           144
other paths inside ``u_pix_port``                               about 170
``u_qp_map`` and the rest of the top                            about 70
==============================================================  =====

The port taps hold the port registers at the mean arrival, but the rest of
each port stays on the register tree, which reaches the die's margins late.
At FF the port registers of pipes 0, 1, 4 and 5 stood at 362 to 377 ps and
their skid and carry registers at 383 to 503 ps, against a mean of 378 ps.
So the capture clock came 60 to 140 ps after the launch on every path out of
a port register, and hold repair filled those paths with buffers.

The fix puts each pixel port's 69 registers on the taps with its port
registers (``PORT_CLOCK_UNITS``, flow/pme_top/config.mk), so that the port
is clocked as one group. Three changes to port_taps.tcl followed from the
trials, each run as the top's tree stage alone on top12's placed database
(3 threads, part12's views), against the same stage at 942d5c7 (top_b12):

=========  ==========  ==========================  ===========  ===================================
run        hold cells  registers on taps, SS       setup (1)    change
=========  ==========  ==========================  ===========  ===================================
top_b12    1,462       -7.0 to +13.3 ps (178)      +19.0 ps     none (942d5c7)
top_u12a   853         -3.9 to +213.2 ps (619)     +17.5 ps     whole pixel ports on taps
top_u12b   598         +3.3 to +48.0 ps            +17.5 ps     earliest trunk net as a fallback
top_u12d   565         -13.2 to +40.1 ps           -2.4 ps      taps aim at the other registers' mean
top_u12e   510         -12.2 to +20.2 ps           -3.1 ps      one new feed for a late trunk-fed tap
=========  ==========  ==========================  ===========  ===================================

(1) the tree stage's own figure after its repair, with the 35 ps setup
margin of 942d5c7.

* In top_u12a, 24 carry registers of pipe 5 stood 200 ps late with no trunk
  net early enough by the wire estimate (FLW-1012). Such a cluster now takes
  the earliest net (FLW-1016).
* Moving 600 late registers moved the mean itself, from 685.4 to 668.6 ps,
  so taps that met the mean during their passes ended 15 to 26 ps after it.
  The taps now aim at the mean of the registers that are not on them
  (656.6 ps), which is where the mean ends.
* ``porttap_clk_11``, fed from the trunk, came out 40 ps late with no delay
  buffer for the ECO's trim to take off. A late trunk-fed tap now gets one new
  feed from an earlier net, as a leaf-fed tap already did.

Two risks remain, and neither run above can settle them. On our own
estimate of the 178 registers that signoff counts as port registers (the
tree stage's parasitics, the clock arrival of signoff's port budgets),
top_u12e reads +57.3 ps at SS and -33.3 ps at FF from the mean, against
+50.2 and -25.3 ps for top_b12, whose tree signed off at 45.6 ps of 47.15
in top12 after the ECO's trim. Setup fell to -3.1 ps at the tree stage on
``u_csr_regs.part_rst_n`` to ``g_pipe[4].u_pix_port.carry_some``, a reset
that crosses the die, whose capture register no longer sits 60 ps late. The
global route's repair and the ECO's setup pass come after this stage.

The flat loss of release 1.1 also differs by endpoint class, which bears on
the margins. Flat hold against the top alone (release 1.1's SPEF, every
top endpoint at FF) reads at most 0.7 ps worse on ``SI`` pins, and up to
17.4 ps worse on ``D`` pins in the pixel ports, 14.8 ps in ``u_qp_map`` and
10.4 ps elsewhere, all on paths from pixel inputs and partition outputs. The
top's single margin of 17 ps takes the 6.4 ps of the pixel inputs for every
path; a margin for shift paths alone would be 3.6 + 5 + 0.7 ps. That split
is not made yet.

Clean runs toward release 1.2
=============================

Three clean-checkout runs of ``make signoff`` were started in this round,
each in a fresh clone beside the locked limits with an empty build folder.
None reached the end, and each stop was traced to its cause.

=========  =======  =========================================  ==========================================
run        commit   how far                                    cause of the stop, and the fix
=========  =======  =========================================  ==========================================
clean_a    942d5c7  partition routed with its ECO; stopped     the ECO's clock slew split (below)
                    by hand in the top's route
clean_b    8204a06  stopped by hand in the partition's flow    its partition was clean_a's
clean_c    f0d1588  partition signed off but for one flop;     MPL-0005 at the top's macro placement,
                    top stopped at its macro placement         and a scan flop off every chain (below)
=========  =======  =========================================  ==========================================

Partition hold after the ECO
----------------------------

clean_a's partition ECO read the worst hold at +9.04 ps before its repair and
+4.35 ps after routing again, on one shift path::

  u_combine.pending_address[1]/QN -> u_combine.pending_address[4]/SI   +19.5 ps before, +4.4 ps after
  capture clock 193.5 ps before, 204.3 ps after, through clkslew_eco_4 (27.7 ps)

The ECO's clock slew pass had split two pins off their leaf at the tree
stage's target of 55 ps at SS. The new buffer's nets have no parasitics in the
ECO's session, which times on the extracted SPEF, so the hold pass saw a
fraction of its delay. Signoff limits clock pins to 60 ps at TT, about 75 ps at
SS, and the ECO's extraction is signoff's, so the ECO now splits only pins over
68 ps at SS (``ECO_CLOCK_SLEW_TARGET``). On the same routed partition
(clean_c) two leaves were still split, and the ECO ended at +11.05 ps of hold
against its 11 ps margin. Signoff then read 55.0 ps of clock pin slew at TT,
against 48.7 ps in part13c.

Top macro placement
-------------------

clean_c's top stopped in its floorplan::

  [ERROR MPL-0005] Couldn't align pin u_part4/cfg_norm_const[0] from the RightWayOnGridOnly layer M5 with the track-grid.

The partition's abstract folds each routed stub that overlaps a pin into the
pin (abstract_obs.py). At 107.856 um one stub on ``cfg_norm_const[0]`` is 168
nm wide and off the track, and the placer checks every M5 shape of a pin when
it snaps a macro. The partitions' places are computed on the M5 grid already
(partitions.tcl), so the placement is now exact (``place_macro -exact``). On
clean_c's floorplan the eight partitions then stood where they are computed.

A flop off every chain
----------------------

clean_c's partition signoff failed two checks on one pin::

  FAIL  structure    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_combine.gather0[101]$_DFFE_PP_.SI
  FAIL  constrained  fail endpoints/func: 1 endpoints are unconstrained: u_combine.gather0[101]$_DFFE_PP_/SI

The stitch's strip order took the span of a chain from the first and last
flops of its member list, which comes sorted from west to east. An end that
belongs to the other chain trades places with that chain's nearest flop, and
the traded flop joins the list at its end. At this width the trade put
``gather0[101]`` last, west of the first member, so the span was negative.
Chain 1 then had 2 strips of 1 dbu, and the one flop west of the first fell in
none. The span now comes from every member, and the stitch stops when a chain
orders or stitches fewer flops than it holds (FLW-953, FLW-954). Run again on
clean_c's placed database, the stitch gave chain 1 2,703 flops in 6 strips
(8,989 um of wire); with the old span and the new check it stopped with
FLW-0953.

clean_c's partition otherwise
-----------------------------

Every other check of signoff's whole run on clean_c's partition passed
(``SIGNOFF FAIL pme_part (not signed off): 26 passed; failed: structure,
constrained``). Its figures show where the partition lands at 107.856 um:

==================================  ===============  ===============
figure                              part13c          clean_c
==================================  ===============  ===============
outline                             109.872 x 178    107.856 x 178
placed cells                        19,692           19,711
cell area                           3,343.2 um2      3,345.2 um2
utilization (signoff's figure)      51.4%            52.4%
setup / hold, worst                 +45.1 / +7.6 ps  +50.0 / +11.6 ps
clock latency (signoff)             258.4 ps         256.4 ps
port skew / clock pin slew          19.7 / 48.7 ps   19.8 / 55.0 ps
IR drop                             0.34%            0.36%
power / clock tree power            43.81 / 3.88 mW  43.75 / 3.81 mW
==================================  ===============  ===============

Its chain 1 was ordered in 2 strips rather than 6, so its shift paths and
hold cells are not those of the fixed stitch.

Top on clean_c's partition (top_u13)
------------------------------------

Once clean_c's top had stopped at its macro placement, the rest of the
script's steps ran in the same clone at commit 28d8940 (``make top-route
top-eco top-final views views-check``, 12 threads, then signoff's whole run
of the top and the own checks beside it), on clean_c's partition. That
partition misses one flop on its chains, so this run is a trial of the top,
with the pixel ports on taps (``PORT_CLOCK_UNITS``), the setup margins of
942d5c7 and the ECO's slew threshold of f0d1588. The route took 1,921 s.

Signoff's whole run failed on two checks (``--out build/signoff/pme_top``,
1,751 s)::

  FAIL  lvs          6 of 7 items passed
        fail shorts: 8 shorts: clkdelay_u_part0_clk_0_2_net2559 to feed_norm_const[112], ...
  FAIL  levels       build/signoff/pme_part/report.json says FAIL

``levels`` reads the partition's failed run. The shorts join each partition's
clock to the top's feed of its ``cfg_norm_const[0]``. The partition routes its
clock on M5 up to 120 nm from that pin's own wire, and the abstract, bloated
and merged, gave the pin one rectangle over both (62.4 to 62.568 um; the
pin's track is 62.544 to 62.568 um). The top routed to that rectangle, and
the trace through the partition's layout then joined the two nets. It is the
same rectangle that stopped clean_c at MPL-0005. The abstract now keeps its
shapes unbloated. Written so on clean_c's routed partition, every M5 pin
shape is 24 nm wide on its track, and 1,847 shapes stay on M5 and M6 against
2,622 bloated.

Every other check passed, drc included (0 markers). Against release 1.1 and
top12:

=========================================  ===============  ===============  ===============
figure                                     release 1.1      top12            top_u13
=========================================  ===============  ===============  ===============
outline (bounding box)                     657 x 438 um     636 x 424 um     627 x 418 um
placed top cells                           11,481           11,370           10,457
hold cells (census)                        1,894            1,797            913
  shift paths into SI                      756              373              283
  functional D                             670              894              92
  paths from data input ports              468              530              538
mean ``clk`` insertion, views, SS / FF     717.5 / 446.3    604.4 / 378.1    614.6 / 379.3
clock latency (signoff)                    726.7 ps         613.7 ps         623.7 ps
setup, worst mode and corner               +28.6 ps         +8.3 ps          +37.7 ps
hold, worst mode and corner                +8.7 ps          +15.0 ps         +16.1 ps
port skew figure (``clk``, SS)             22.6 ps          45.6 ps          17.6 ps
clock pin slew                             47.4 ps          49.6 ps          53.9 ps
IR drop                                    1.02%            1.29%            1.00%
power on the workload                      361.71 mW        377.18 mW        358.30 mW
=========================================  ===============  ===============  ===============

The hold cells came from these steps (census of this build, 675 BUFx2 and 238
HB4xp67):

===========================  ==================  ============  ===========================
step                         shift path into SI  functional D  path from a data input port
===========================  ==================  ============  ===========================
clock tree (cts_finish.tcl)  139                 30            376
global route repair          20                  31            58
routed ECO, general pass     121                 31            83
routed ECO, port pass        0                   0             21
routed ECO, shift pass       3                   0             0
===========================  ==================  ============  ===========================

Other than on the pixel inputs there are 375 hold cells, against at most
700. The tree stage met its 35 ps setup margin (+35.2 ps), the routed top
came to the ECO at +59.6 ps, and the ECO ended at +41.5 ps of setup and
+16.1 ps of hold on its own extraction. The ECO's tap trim took 24 delay
buffers off late taps and added 22 to early ones, and removed 28 buffers
left without a load, 24 of them leaf buffers whose registers had gone to
taps.

Flat timing on clean_c's partition and this top (``make flat-timing`` in the
own checks beside signoff) met every mode::

  func   slow  setup        17.1 ps   met
  func   fast  hold          5.0 ps   met
  iso    fast  hold          5.0 ps   met
  shift  fast  hold          5.0 ps   met

The scan chain check of the same run failed on clean_c's partition, as it
should (``SCAN CHAINS FAIL: 5406 scan flops in the netlist, 5405 in the
chains``). The release run of the top was stopped, since the whole run had
failed.

Partition with the fixed stitch (part14)
----------------------------------------

part14 built the partition from RTL at commit 96f9d90 (the fixed stitch and
every setting of clean_c), its views at 699c00c (unbloated), in the main
build at 4 threads, beside other
runs: ``make part-clean part-flow FLOW_TARGET=finish``, ``make part-eco``
(3,070 s) and ``make part-views``. Both chains hold 2,703 flops in 6
strips. Its ECO split one leaf (7 pins over 68 ps at SS) and ended at
+50.89 ps of setup and +12.06 ps of hold on its own extraction, from +1.17 ps
of hold before the repair. Signoff's whole run (``--out
build/signoff_runs/part14``, 712 s) passed::

  SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with part13c's in runs/signoff.csv
and passed.

==================================  ===============  ===============  ===============
figure                              release 1.1      part13c          part14
==================================  ===============  ===============  ===============
outline                             114 x 178 um     109.872 x 178    107.856 x 178
placed cells                        25,934           19,692           19,740
hold cells                          6,479            709              770
cell area                           3,994 um2        3,343.2 um2      3,349.6 um2
utilization (signoff's figure)      52.5%            51.4%            52.4%
mean insertion, views, SS / FF      343.4 / 203.9    n/a              227.4 / 151.3 ps
clock latency (signoff)             n/a              258.4 ps         265.5 ps
setup / hold, worst                 +5.0 / +20.2     +45.1 / +7.6     +50.9 / +12.1 ps
port skew / clock pin slew          14.0 / 43.1      19.7 / 48.7      19.3 / 51.6 ps
IR drop                             0.23%            0.34%            0.35%
power / clock tree power            44.21 mW / n/a   43.81 / 3.88 mW  43.83 / 3.87 mW
==================================  ===============  ===============  ===============

part14 was not built from a clean checkout and was not run with ``--record`` or ``--release``.

CI on the fixed flow
--------------------

``.ci/run`` in a fresh clone of commit 2f3b818 with an empty HOME (build
folder empty) passed in 1,243 s::

  ci: 14 passed, 0 failed

The partition's placement in it stitched both chains with 2,703 flops, and
the floorplan check held the 107.856 um width. Its lock step found no
locked limits beside the clone, as in earlier CI runs, and compared
nothing.

Top on part14 (top14, not finished)
-----------------------------------

top14 builds the top from RTL at commit 1d464fe on part14's views in the
main build, 12 threads (``make top-clean top-route top-eco top-final``, then
signoff's whole run into ``build/signoff_runs/top14``). At the end of this
round it was in its ECO's detailed route, so it has no signoff verdict.
Its figures so far, the flow's own:

* tree stage: the taps aimed at 710.0 ps, the mean of the registers off
  them, and ended with the port registers -8.4 to +8.3 ps of the mean at SS
  (711.4 ps on the estimate) and -27.1 to +4.3 ps at FF, with one cluster
  fed from the earliest net (FLW-1016); 565 hold cells;
* the tree stage's setup read -28.1 ps, on a scan hop with 528 ps of wire
  from ``u_qp_map.qp_offset[27]`` to ``u_csr_regs.norm_const[3]/SI``. The
  flow's SDC leaves ``scan_en`` free, so it times that hop at 943 ps, while
  signoff times shift at 10 ns and ``func`` with ``scan_en`` at 0. The
  global route's repair added 110 hold buffers;
* routed: +42.8 ps of setup and -9.05 ps of hold before the ECO, which
  added 228 hold buffers in its general pass, 5 in shift and 28 on the pixel
  inputs, moved 7 tap delay buffers off and 18 on, and removed 24 buffers
  left without a load.

The route took 2,735 s against 1,921 s for top_u13, the difference not
traced.
