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
