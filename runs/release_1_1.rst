===========
Release 1.1
===========

Release 1.1 is release 1.0 with the top's ECO stage run again (run
pme_top_s8): the pixel inputs now take their hold against flat timing's
reference, and three buffers without a load are gone (runs/flat_hold.rst).
It was built in the clone of the release 1.0 build, whose databases it
reused: the partition and its views are release 1.0's, unchanged, and the
top restarted from the flow's routed database that the ECO stage keeps
(5_2_route_pre_eco.odb, the same for both releases). The steps after the ECO
are those of scripts/signoff_all.sh, run by hand in its order at 8 threads.
No run of release 1.1 began from a clean checkout.

Steps
=====

====================  =======  =======  ==========================================================
step                  commit   seconds  result
====================  =======  =======  ==========================================================
top-eco               3c2da18  2,448    design repair: 10 buffers on 10 nets; hold: 488 buffers
                                        (func), 2 (shift), then 45 BUFx2 on the pixel inputs
                                        counted 10 ps early; 3 buffers without a load removed;
                                        after rerouting setup +28.56 ps and hold +10.56 ps on the
                                        stage's extraction, TNS 0
top-final             3c2da18  72
views                 3c2da18  169      both levels' hand-off views (build/views)
views-check           3c2da18  35       the partition's Liberty against its routed netlist
signoff-top           3c2da18  3,156    ``SIGNOFF PASS pme_top: 29 passed`` (``--record``)
release-top           3c2da18  2,926    ``SIGNOFF PASS pme_top: 30 passed``, record compared
ir-table              3c2da18  0        ``IR TABLE PASS``, the release 1.0 figures to the last digit
====================  =======  =======  ==========================================================

Verdicts
========

The top's whole run (``--record``, build/signoff/pme_top)::

    PASS  slack        45 of 45 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  clocks       24 of 24 items passed, 308 s
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's release run (``--release``, build/signoff_release/pme_top), which
compared its figures with those that the whole run had just written to
runs/signoff.csv::

    PASS  slack        45 of 45 items passed, 104 s
    PASS  clocks       24 of 24 items passed, 246 s
    PASS  drc          3 of 3 items passed, 2920 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's verdicts are release 1.0's (runs/release_1_0.rst): whole run
``SIGNOFF PASS pme_part: 28 passed``, release run ``SIGNOFF PASS pme_part:
29 passed``. Nothing that the partition's flow or signoff reads has changed
since.

Top figures (whole run; runs/signoff.csv):

=================================  ====================  ====================
figure                             release 1.0           release 1.1
=================================  ====================  ====================
setup (SS)                         +29.35 ps             +28.56 ps
hold (FF)                          +3.24 ps              +8.74 ps
worst hold path                    ``pix_data[40]``      ``pix_data[55]``
``pix_data[40]`` hold (FF)         +3.24 ps              +13.69 ps
worst pixel-input setup (SS)       +98.3 ps              +95.9 ps (``pix_data[67]``)
worst data slew (SS, limit 320)    252.6 ps              266.9 ps
port registers from the mean (FF)  22.9 ps               22.6 ps (limit 47)
clock pin slew (TT, limit 60)      46.8 ps               47.4 ps
drop VDD_MSK / VDD / VSS           1.01 / 1.02 / 1.00%   1.009 / 1.025 / 1.003%
power (TT, workload)               361.7 mW              361.7 mW
cell area outside the partitions   1,611.72 um2          1,614.31 um2
=================================  ====================  ====================

Own checks
==========

``make -k -j 4 own-checks`` beside the top's whole run (build/own_checks.log),
on the release 1.1 top and the release 1.0 partition:

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
clamp check            PASS    160 partition output bits on 8 instances, 0 failing
UPF check              PASS    39 checks
assertion check        PASS    quiet before reset from three random starts
scan shift             PASS    18 chains, 45,014 flops
isolated simulation    PASS    ``ISO PASS``
design report          PASS    partition 52.5%, SLVT 5.1% of the design, channels 12 um
flat timing            PASS    setup +0.02 ps (SS, inside ``u_part7``); hold +2.0 ps at FF
                               in func and iso, +4.8 ps in shift (``pix_data[55]``)
drop table             PASS    1.25 x peak: VDD_MSK 1.55%, VDD 1.28%, VSS 1.49% (limit 3%)
=====================  ======  ==============================================================

CI
==

``.ci/run`` in a fresh clone with an empty HOME passed at 18c1e7f in 1,369 s
(``ci: 13 passed, 0 failed``); the commits after it change documents only.

What stays open
===============

* No ``make signoff`` of release 1.1 began from a clean checkout; the
  partition is release 1.0's, which came from the closing run's databases.
  A later run from a clean checkout (runs/clean_run.rst) rebuilt both levels
  to the same databases, byte for byte, and passed.
* Flat setup inside a partition is +0.02 ps against +5.0 ps alone, and flat
  hold on ``pix_data[55]`` is +2.0 ps.
