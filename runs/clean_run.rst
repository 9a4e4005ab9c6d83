==================================
Release 1.1 from a clean checkout
==================================

This run is one ``make signoff`` (scripts/signoff_all.sh, 8 threads) in a
fresh clone of commit 661fb82 with no build folder. It built the partition
from RTL to GDS with its ECO stage and views, the top from RTL to GDS on
those views with its own ECO stage, both levels' hand-off views, signoff of
each level (whole run with ``--record``, then release run), the own checks
and the drop table. It started at 04:43:04 UTC and ended at 09:01:03 UTC
(15,479 s). No commit was pulled into the clone while it ran.

Since release 1.1 (3c2da18) only documents and the order of
scripts/signoff_all.sh changed: at 661fb82 the partition's whole and release
signoff runs go beside the top's flow, at 4 threads, and the top's signoff
waits for them.

Every database matches release 1.1's, byte for byte
=========================================================

The flow repeats exactly at 8 threads. MD5 digests (first 12 digits) of
the clean run's databases against those of the release 1.1 build:

==========================================  ============  ============
database                                    clean run     release 1.1
==========================================  ============  ============
partition 4_cts.odb                         513bf3f9b573  513bf3f9b573
partition routed, before its ECO            da89fdb3b222  da89fdb3b222
partition 6_final.odb                       12fe35373932  12fe35373932
partition 6_final.v                         af05c4ea2e6b  af05c4ea2e6b
top 4_cts.odb                               ed77b9908256  ed77b9908256
top routed, before its ECO                  d8899676e528  d8899676e528
top after its ECO (5_2_route.odb)           fdc6239d94fd  fdc6239d94fd
top 6_final.odb                             9370575a08fa  9370575a08fa
top 6_final.v                               dab731e201bd  dab731e201bd
==========================================  ============  ============

The partition's GDS and SPEF differ in their digests; their headers carry
the date and the build's path. runs/signoff.csv came out of both
``--record`` runs unchanged.

Steps
=====

====================  =======  ==================================================================
step                  seconds  result
====================  =======  ==================================================================
part-flow             2,370    the partition from RTL to GDS
part-eco              1,870    the partition's ECO stage, fill, GDS
part-views            68       Liberty at three corners, one session each
signoff-part          894      beside top-route, 4 threads: ``SIGNOFF PASS pme_part: 27
                               passed``; lock not applicable (below)
release-part          820      beside top-route, 4 threads: ``SIGNOFF PASS pme_part: 28
                               passed``; lock not applicable (below)
top-route             3,526    the top from RTL to its routed database; 2,651 s in release
                               1.0, which ran it alone
top-eco               2,417    3 buffers without a load removed; design repair: 10 buffers
                               on 10 nets; hold: 488 buffers (func), 2 (shift), then 45 on
                               the pixel inputs counted 10 ps early; release 1.1's counts
top-final             91
views                 164      both levels' hand-off views (build/views)
views-check           38       the partition's Liberty against its routed netlist
signoff-top           2,700    ``SIGNOFF PASS pme_top: 29 passed`` (``--record``)
release-top           2,234    ``SIGNOFF PASS pme_top: 30 passed``, record compared
own checks            beside   every own check passes (below)
ir-table              1        ``IR TABLE PASS``: 1.55 / 1.28 / 1.49% at 1.25 x peak
====================  =======  ==================================================================

The partition's signoff in the script found no lock to compare: the
specification's locked limits are read from a folder beside the project's
checkout, and the clone sat where there was none. ``signoff lock`` passed
once that folder was provided beside the clone (``LOCK PASS``, 0 of 2
locked files missing or changed), and both of the partition's runs were
made again by hand in the clone, on the same databases at the same commit,
while the top's ECO stage ran (786 s and 818 s at 4 threads)::

    SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are the verdicts of release 1.0. The top's runs came after the folder
was provided and compared the lock themselves (``PASS lock 2 of 2 items
passed``).

Running the partition's signoff beside the top's flow saved no time in this
run: top-route took 3,526 s with the partition's runs beside it (the
script's, then the two by hand), against 2,651 s alone in release 1.0,
where the partition's whole run took 576 s in sequence.

Verdicts
========

The partition's whole run and release run, as above. The top's whole run
(``--record``, build/signoff/pme_top)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 238 s
    PASS  slack        45 of 45 items passed, 250 s
    PASS  clocks       24 of 24 items passed, 315 s
    PASS  gatesim      16 of 16 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 651 s
    PASS  ir           3 of 3 items passed, 810 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  drc          3 of 3 items passed, 2697 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's release run (``--release``, build/signoff_release/pme_top)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  slack        45 of 45 items passed, 182 s
    PASS  clocks       24 of 24 items passed, 191 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It compared its 18 figures with those that the whole run had just written.
The script ended with ``signoff_all: every step passed``.

Figures (runs/signoff.csv, unchanged by this run):

==============================  =================  =================
figure                          partition          top
==============================  =================  =================
setup (SS)                      +5.02 ps           +28.56 ps
hold (FF)                       +20.21 ps          +8.74 ps
power (TT, workload)            44.21 mW           361.71 mW
pixels per pipe                 942.6 Mpixel/s     942.6 Mpixel/s
timed endpoints                 22,752             11,487
==============================  =================  =================

Own checks
==========

``make -k -j 4 own-checks`` beside the top's signoff runs
(build/own_checks.log):

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
clamp check            PASS    160 partition output bits on 8 instances, 0 failing
UPF check              PASS    39 checks
assertion check        PASS    quiet before reset from three random starts, a conflict after
                               reset stops the run
scan shift             PASS    partition 2 chains, 5,406 flops; top 18 chains, 45,014 flops
isolated simulation    PASS    ``ISO PASS``
design report          PASS    SLVT 5.1% of the design, channels 12 um, QP latency 7 cycles
                               on every pipe
flat timing            PASS    setup +0.02 ps (SS, ``u_part7/u_combine.chain1[0][0]``); hold
                               +2.0 ps at FF in func and iso, +4.8 ps in shift
drop table             PASS    1.25 x peak: VDD_MSK 1.55%, VDD 1.28%, VSS 1.49% (limit 3%)
=====================  ======  ==============================================================

CI
==

``.ci/run`` in a fresh clone of 661fb82 with an empty HOME passed in
1,342 s (``ci: 13 passed, 0 failed``).

What stays open
===============

* Flat setup inside a partition is +0.02 ps against +5.0 ps alone, and flat
  hold on ``pix_data[55]`` is +2.0 ps.
* The top's ECO stage reroutes every signal wire, clock nets included.
* The pixel inputs of pipe 6 keep an HB4xp67 delay cell from the general
  hold pass (setup +95.9 ps at SS).
