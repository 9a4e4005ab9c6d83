==========================
Incremental ECO routing
==========================

The top's ECO stage (flow/scripts/part_eco.tcl) used to remove every signal
wire after its timing repair and route the whole top again, clock nets
included, because a partial rip-up had left about 180,000 violations. The
stage now routes only the nets whose pins it changed. Every other net, each
clock net that the stage did not edit among them, keeps its wires exactly.

Cause
=====

We read the router's behaviour on the release 1.1 routed top
(5_2_route_pre_eco.odb, digest d8899676e528) in trial sessions at 4 threads,
with the wires of 60 random signal nets removed and all others kept.

With the wires kept and the database's guides in place, the router does not
treat a routed net as done. Track assignment laid tracks for every guided net,
as many as in the release 1.1 stage that had removed every wire::

    trial, 60 nets open:  Done with 51369 vertical wires in 24 frboxes and 38966 horizontal wires in 16 frboxes.
    release 1.1 stage:    Done with 52848 vertical wires in 24 frboxes and 39937 horizontal wires in 16 frboxes.

Its first pass then ripped up and routed every net in each tile, at the pace of
a full route (``Completing 30% with 77 violations``, ``elapsed time =
00:09:56``, stopped there). The kept wires were therefore of no use, and the
clock nets were routed again with the rest. A fresh global route in the
session, as the old stage ran before its edits, gave the same 117,586 guides
and the same track counts, and the first pass read ``Completing 10% with 15
violations`` after 4:01, so the guides were not the cause. We did not rebuild
the old partial rip-up, which had also legalized without locking the cells
that the repair left alone, so the 180,000 figure itself was not reproduced.

Neither wire type FIXED nor dont_touch keeps a net from the router. Two ways of
holding a net failed in the trials:

* The held nets made special in the database, with their pins: the route
  finished with no violations, then the router's write-back stopped in
  ``odb::dbITerm::setAccessPoint`` (``free(): invalid pointer``).
* The held nets also off their ports: the router's reader stopped in
  ``drt::io::TopLayerBTermHandler::processBTermsAboveTopLayer`` (signal 11).

Fix
===

flow/scripts/eco_route.tcl holds the nets that keep their wires, and
part_eco.tcl uses it as follows.

1. Before the edits, the stage notes each net's pins (instance, pin, master,
   orientation and place) and a digest of each clock net's wire shapes.
2. Cells that the repair left alone are LOCKED through detailed placement, so
   only new and resized cells move (556 cells in this run).
3. A net is routed again when its pins changed (``edited``), or when it is a
   signal net with a wire or via on M1 or M2 over a new or moved cell, or a
   clock net with M1 or a V1 via on one of that cell's pins (``pin access``).
   Such a wire can take the pin's access away (DRT-1231). With M2 counted for
   clock nets too, 60 clock nets had gone back to the router in an earlier
   trial, so clock nets are held unless their M1 or V1 is on the pin.
4. Each held net gives its wire shapes, the router's min-area patches
   included, to a special net of its own, and its instance pins are
   disconnected for the length of the route. The routed wire is detached and
   put back afterwards, and its digest is compared. One special net for all
   the shapes made the first pass several times slower.
5. The stage writes build/flow/pme_top/reports/asap7/pme_top/base/5_2_eco_clock_wires.rpt
   (net, digest before, digest after, result) and stops if a clock net
   changed without having been routed again.

Run
===

``make top-eco TOP_CORES=4`` in this tree, on a copy of the release 1.1 top
build, at 4 threads while other jobs shared the machine. The repair was as in
release 1.1: 488 + 2 + 45 hold buffers, 10 design-repair buffers, 3 buffers
without a load removed, 6 tap delay buffers removed and 11 added.

=============================  ==========================  ==========================
figure                         release 1.1 (8 threads)     this run (4 threads)
=============================  ==========================  ==========================
stage, with fill               2,417 s                     1,423 s
detailed route                 37:50                       20:38
nets routed                    11,024 (every signal net)   1,700 (1,105 edited, 595 pin access)
nets that kept their wires     none                        9,880, every one unchanged
guides read by the router      120,689                     20,683
cell pins given access         36,390                      6,496
violations after each pass     3,398, 570, 428, 7, 2, ...  1,244, 274, 132, 1, 1, 0
passes to 0 violations         18                          6
setup / hold, own extraction   +28.56 / +10.56 ps          +28.07 / +13.70 ps
=============================  ==========================  ==========================

The router's passes in this run::

    [INFO DRT-0199]   Number of violations = 1244.   0th optimization, 8:27
    [INFO DRT-0199]   Number of violations = 274.    1st optimization, 9:47
    [INFO DRT-0199]   Number of violations = 132.    2nd optimization, 1:13
    [INFO DRT-0199]   Number of violations = 1.      3rd optimization, 0:44
    [INFO DRT-0199]   Number of violations = 1.      4th guides tiles
    [INFO DRT-0199]   Number of violations = 0.      5th stubborn tiles, 0:26

The DRC report (5_2_eco_drc.rpt) and the antenna report are empty.

Clock wires::

    ECO: clock nets routed again: 26
    ECO: clock wires: 579 equal, 15 changed, 9 removed, 11 new

The 15 changed nets are the ones that the stage edited: the delay chains of
11 port taps that the trim shortened or lengthened (``porttap_clk_*_delay_*``),
the input of port tap 5, which the trim gave a delay buffer (``net2857``), and
the inputs of the three buffers removed without a load
(``clknet_5_11_0_clk_regs``, ``net2760``, ``net2779``). The 9 removed are the nets of the removed buffers and tap
delay cells, and the 11 new are the new tap-trim nets. No clock net was routed
again for pin access, and the other 579 kept their shapes exactly.

What was not run
================

* Signoff was not run on this database, so the signoff figures of release 1.1
  (setup +28.56 ps, hold +8.74 ps) have no counterpart here. The table gives
  the stage's own extraction at both corners.
* The partition's ECO (``make part-eco``, the same script) was not run.
* A pin that the router still finds without access stops the stage with the
  router's message. The stage does not yet remove that net's wires and route
  again by itself, because the router keeps its view of the design within a
  session.
* Signal nets near the new cells go back to the router by a geometric test that
  errs on the side of rerouting (595 nets in this run).

Signoff on the stage's output, and the return to a full reroute
================================================================

The incremental route then ran in the release 1.2 builds of both levels:
the partition's ECO on run part13 (27 nets routed again, 20,130 held, clock
wires 862 equal, 3 changed, 3 new; 453 s) and the top's on run top12 (770
nets routed again, 10,703 held; clock wires 553 equal, 17 changed, 17
removed, 8 new). The router reported no violation at the end of either, and
every held net came back with the digest that it went in with. Signoff
failed on both outputs::

  SIGNOFF FAIL pme_part (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record; ...
  SIGNOFF FAIL pme_top (not signed off): 26 passed; failed: routing, drc, lvs, record; ...

==================================  =========  =========
signoff item                        part13     top12
==================================  =========  =========
rules/Corner_Spacing/M3             788        761
rules/Corner_Spacing/M2 and M4      97, 136    117, 213
rules/Min_Area/M2                   8,795      9,368
router violations (figure)          10,602     12,081
gds/wires: database wires missing   5          1
==================================  =========  =========

The markers spread over nets that the stage held as well as over those that
it routed, so the held wiring does not come back to signoff as it left the
router's view, although its digest matches. The cause was not found in this
session. The stage therefore removes every signal wire and routes again, as
in release 1.1, since commit 3ee6668; the incremental
script is kept in the history (branch wt-eco, commit 6e9b680) for the next
attempt. Item A4 of the review stays open.

Second attempt: kept wires as plain routing without guides
===========================================================

The router had routed every guided net again when the kept nets stayed
plain wires with their guides (Cause, above), and signoff failed the output
when they were held as special wiring. The second attempt kept them as plain
wires and took their guides away, so that the router would have nothing of
them to route. It ran on top14's routed top (the top on part14, run before
the ECO of commit 6175110) in a trial build at 3 threads, on branch eco-keep
(commit c8ba0d1, flow/scripts/eco_keep.tcl with part_eco.tcl): cells that
the repair left alone locked through legalization, wires of nets whose pins
changed or that cross a new or moved cell removed, ``global_route
-end_incremental``, then the guides of every kept net cleared before
``detailed_route``::

  ECO: 871 nets routed again, 298 of them for pin access; 9890 nets keep their wires
  ECO: clock nets routed again: 53
  ECO: guides cleared on 9890 kept nets

Track assignment laid 4,754 vertical and 3,819 horizontal wires, a tenth of
a full route's, but the router's first pass counted kept shapes as
violations and did not converge::

  Completing 10% with 21906 violations.    elapsed time = 00:04:43
  Completing 30% with 151348 violations.   elapsed time = 00:11:30
  Completing 70% with 316189 violations.   elapsed time = 00:26:35

The run was stopped there, so this attempt has no clock wire report and no
signoff. The ECO stage keeps the full reroute.

Third attempt: routing in a scratch session and splicing the wiring
===================================================================

The third attempt follows the method for held wiring in the ECO section of
``signoff help closing``. The changed nets are routed in a scratch session
that reads the patched DEF, with every held net turned into special wiring.
Only the routed nets' statements are then spliced into the DEF text that the
held nets started from, and that text is read back into the database. The
runs used release 1.2's routed top (a copy of the clean_e build, starting
from 5_2_route_pre_eco.odb) on branch eco-splice (commit 8ecf171), with
flow/scripts/eco_route.tcl, eco_scratch.tcl, eco_check.tcl and
part_eco.tcl, at 4 threads while other jobs shared the machine.

Why the first attempt failed signoff
------------------------------------

The stage extracts parasitics from the routed database before its edits, and
extraction rewrites every wire in the session. We wrote the DEF of release
1.2's 5_2_route_pre_eco.odb before and after ``extract_parasitics`` in one
session. Its NETS section held 18,244 of the router's min-area patches
(``RECT``) before and none after. A full reroute hides this, because every
wire is destroyed afterwards. The first attempt held its nets with the
stripped wiring, and it took its digests after the extraction as well, so
they matched while the patches were gone.

The signoff DEF of top12 (the first attempt on release 1.2's top) holds 1,688
patches, against 18,528 in release 1.2's final DEF. The ``Min_Area`` markers
and the 6,773 ``V1.M2.EN.2`` enclosure markers of the deck sit where patches
are missing, for example on ``_00005_`` at 410.445 221.481 um, where a VIA12
and a VIA23 stand on one point with no M2 patch. Once the patches were kept
(splice1, below), every one of these markers was gone, and so was the missing
GDS wire.

The ``Corner_Spacing`` markers have a second cause, which splice1 showed. The
detailed router keeps no corner spacing between a net that it routes and
special wiring. In splice1 the router ended with no violation, yet signoff's
routing check found 95 corner spacing markers on M2 and M3, and each of them
lies between a routed net and a held one. The first attempt held its nets as
special wiring too, so its 1,116 corner spacing markers most likely came from
the same blind spot, made larger by the missing patches. We did not check
them one by one.

Method
------

1. The stage writes the start's DEF (5_2_eco_start.def) before it extracts.
2. The edits are as in release 1.2. Cells that the repair left alone are
   locked through legalization.
3. A net is routed again when its pins changed or when its wire may block a
   pin of a new or moved cell, as in the first attempt. Those nets lose their
   wires, and every other net gets its wiring back from its statement in the
   start's DEF.
4. The scratch session reads the LEFs and the patched DEF. Every net that has
   a wire becomes special, with each of its shapes (end extensions, vias and
   patches) as a special wire. Liberty and the SDC are read only so that the
   global router finds the clock nets and keeps them on the clock layers. The
   session routes globally and in detail, and writes its DEF.
5. The stage reads a DEF of the routed nets' wiring alone with ``read_def
   -floorplan_initialize``. The net's ``NONDEFAULTRULE`` must stay on each
   statement, or every segment of a clock net reads back as ``TAPER`` at the
   default width. A DEF written from the database is then compared with the
   spliced text, net by net.
6. The database is checked with the router's own check on signoff's finest
   grid, in a session of its own and in four strips. The nets of every marker
   that names a routed net lose their wires and are routed in the next round,
   with everything else held. At most four rounds are run.

The top's clock driver sizing before the route (``TOP_ECO_CLOCK_SLEW_RESIZE``)
is now 0. It covered the drift of a full reroute, but here a resized driver
sends its net back to the router. In splice1 that moved the 73 um csr_clk
net to ``u_csr_port.request_pin`` off its old straight route onto a jogged
one, and the pin's slew rose to 70.8 ps at TT.

Runs
----

``make top-eco TOP_CORES=4`` and ``make top-final TOP_CORES=4`` in the
worktree, then ``signoff run signoff/pme_top.toml -j 4``. The repair was the
same as in clean_e in every run (24 buffers without a load removed, 4
design-repair buffers, 200 + 4 + 11 hold buffers).

splice1 had steps 1 to 5 and the driver sizing at 60 ps::

  ECO: 873 nets routed again, 298 of them for pin access; 9888 nets keep their wires
  ECO: clock nets routed again: 55
  ECO: 9888 nets held as special wiring
  ECO: 889 routed nets and 0 new vias spliced, 9888 nets from the start's DEF
  ECO: 9888 held nets keep the start's wiring exactly
  ECO: clock wires: 581 equal, 36 changed, 31 removed, 19 new

The 889 spliced nets are the 873 routed ones and 16 unread port nets
(``csr_wdata[16]`` to ``[31]``) without a wire. All 55 clock nets routed
again were edited by the stage, and none went back for pin access. The 36
changed ones are 55 less the 19 new nets (18 tap-trim nets and one slew
split). The 31 removed ones are the nets of the 24 buffers without a load and
of 7 tap delay cells that the trim took out. The other 581 clock nets keep
their DEF text exactly, and in 6_final.def, after fill and the final stage,
each of the 9,888 held nets still has its wiring text from the start.

The router's passes in the scratch session of splice1::

  [INFO DRT-0199]   Number of violations = 1349.    0th optimization, 7:55
  [INFO DRT-0199]   Number of violations = 135.     1st optimization, 6:53
  [INFO DRT-0199]   Number of violations = 73.      2nd optimization, 0:35
  [INFO DRT-0199]   Number of violations = 22.      3rd guides tiles
  [INFO DRT-0199]   Number of violations = 20.      4th guides tiles
  [INFO DRT-0199]   Number of violations = 20.      5th guides tiles
  [INFO DRT-0199]   Number of violations = 1.       6th stubborn tiles, 3:37
  [INFO DRT-0199]   Number of violations = 1.       7th guides tiles
  [INFO DRT-0199]   Number of violations = 0.       8th stubborn tiles

Signoff on splice1::

  SIGNOFF FAIL pme_top (not signed off): 25 passed; failed: routing, drc, clocks, levels, record; ...
  fail rules/Corner_Spacing/M2: 27 ...
  fail rules/Corner_Spacing/M3: 68 ...
  fail rule/M2.S.6: 26 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
  fail rule/M3.S.6: 60 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  fail slew/func/TT: 70.807 ps (at most 60), u_csr_port.request_pin$_DFF_P_/CLK; 1 of 1772 pins over

``levels`` and ``record`` failed only because the trial build held no
signoff run of the partition: levels found no partition run for its GDS, and
the power figure lacked the partitions (8.13 mW against 358.76 mW). The
partition's run of clean_e was linked in for the later runs.

splice2 added the rounds, with the routing check in the stage's own session.
Round 1 routed 887 nets, the check found 98 markers on routed nets, and 153
nets went to round 2. Round 2 went 1139, 174, 126, 23, 9, 9 and then stayed at
4 violations from the 7th pass to the 64th, all between ``_00835_`` (routed)
and ``net2185`` (held). The stage's session was then killed by the kernel at 27 GB,
since the check had built the router's whole view of the block there. Later
rounds now end after 16 passes, and the check runs in a session of its own.

splice3 ran without the driver sizing, so 871 nets were routed again (298 for
pin access) and 9,890 held, with 53 clock nets among the routed ones. Round 1
routed clean in 20:33 (1329, 125, 75, 22, 20, 20, 1, 1 and 0 violations).
Its check session, over the whole block at once, was then killed by the
kernel at 22 GB while other jobs held the rest of the machine, and the stage
stopped after 1,491 s. The same check on that round's database alone peaked
at 25.9 GB, and in four strips at 12.3 GB (2:38), with the same markers: 98
corner spacing markers on routed nets, and the four on
``porttap_clk_19_feed_net`` alone that were there before the stage and that
signoff does not count. The rounds were therefore never run to the end, and
splice3 has no signoff.

=================================  ===========================  ===========================
figure                             clean_e (full reroute)       splice1
=================================  ===========================  ===========================
threads                            12                           4
ECO stage                          1,302 s                      1,351 s
detailed route (elapsed, CPU)      19:28, 3:19:13               20:12, 1:14:53
nets routed                        10,479 (every signal net)    873 (575 edited, 298 pin access)
nets that kept their wires         none                         9,888, every one unchanged
clock nets kept / routed           none / 636                   581 / 55
router violations after each pass  3997, 593, 432, 8, 2, 2, 0   1349, 135, 73, 22, 20, 20, 1, 1, 0
min-area patches in the final DEF  18,528                       18,416
setup / hold, stage's extraction   +39.02 / +15.16 ps           +24.94 / +13.11 ps
setup / hold, signoff              +39.0 / +15.2 ps             +24.9 / +13.1 ps
signoff routing markers            0                            95 (Corner_Spacing)
signoff DRC rules failed           none                         M2.S.6 26, M3.S.6 60
clock pin slew, signoff (TT)       58.6 ps                      70.8 ps
signoff verdict                    PASS (29 passed)             FAIL (25 passed)
=================================  ===========================  ===========================

What failed or was not checked
------------------------------

* Setup at signoff fell from +39.0 ps (clean_e) to +24.9 ps in splice1, below
  release 1.1's +28.6 ps. The worst path runs from ``u_core_reset_sync``
  through the reset fan-out (``place2193``, ``load_slew2385``, ``place2024``)
  to ``u_qp_map.table_offset[18][0]``. Those nets kept their wires, yet their
  delay was 9.8 ps longer than after the full reroute, and the capture clock
  came 3.7 ps earlier. The stage's setup repair does not see the routed
  neighbours of held nets, and this was not pursued.
* The test for pin access reads the wires after extraction, so the
  min-area patches are left out of it.
* The rounds of step 6 have not been run to the end, so it is open whether
  they converge. splice2 needed a second round for 153 nets, and one
  pair was left that the router could not mend against held wiring.
* The driver sizing set to 0 has not been through signoff. Whether
  ``u_csr_port.request_pin/CLK`` passes with its old wire is not measured.
* The partition's ECO (``make part-eco``, the same script) was not run.

Where this stands
=================

Three ways of keeping the other nets' wires have now missed, so the ECO
stage of release 1.2 still removes every signal wire and routes the whole
top again. Two limits were found on the way. Extraction in the stage's
session strips the router's min-area patches from every wire it keeps, so
held wiring must come from the DEF written before it. The detailed router
keeps no corner spacing between a net that it routes and special wiring, so
a route against held wiring leaves markers that signoff counts and the
router does not (95 in splice1). A fourth attempt would route in rounds
until the router's own check on the spliced database is clean, as splice2
and splice3 began to, with the check in a session of its own.
