===========
Release 1.0
===========

Release 1.0 is one ``make signoff`` (scripts/signoff_all.sh, 8 threads) in
the clone of the closing run (runs/closing.rst), whose build folder held that
run's databases, followed by the release runs that the script starts
(``signoff run signoff/NAME.toml --release``). It started at commit 0ba1578
at 19:46 UTC. Since the closing run only the ECO stage and the flat timing
check had changed: the stage now sets the dont-use list in its own session,
and the top's stage repairs slew on the extracted wires, repairs hold in
shift, and holds 18 ps of hold margin (runs/runs.rst, trial pme_top_s5);
flat timing stops on a driver with loads and no parasitics.

Commits pulled into the clone while it ran, each before the first step that
reads what it changed:

==========  ======================  ==================================================
commit      pulled before           change
==========  ======================  ==================================================
0ba1578     (start)                 ECO stage as above
2764428     the top's release run   the top's slew and shift-hold rows left
                                    signoff/pending; the ECO stage's start follows a
                                    rerouted flow database (434c9ad, read by no later
                                    step)
87f9a9d     the top's release run   text of the flat-timing row; plan and
                                    integration notes
==========  ======================  ==================================================

After the run, the flat-timing row of signoff/pending was brought to the
finding of trial pme_top_s6 (runs/runs.rst); no signoff row changed.

Steps
=====

====================  =======  ================================================================
step                  seconds  result
====================  =======  ================================================================
part-flow             24       the partition's GDS merged again; nothing else out of date
part-eco              1,514    the same 3 clock-slew buffers as the closing run; setup
                               +5.02 ps, hold +20.21 ps on the stage's extraction
part-views            47       Liberty at three corners, one session each; mean register
                               arrival 343.4 / 254.8 / 203.9 ps (SS / TT / FF)
top-route             2,651    the new partition views reran the top from synthesis; its
                               routed database has the closing run's digest
                               (d8899676...), bit for bit
top-eco               2,337    design repair: 10 buffers on 10 nets over the 20% slew
                               margin; hold: 489 buffers (func) and 2 (shift, -36.5 ps on
                               ``scan_in[16]``); after rerouting setup +29.35 ps and hold
                               +11.87 ps on the stage's extraction, no pin over slew
top-final             94
views                 214      both levels' hand-off views (build/views)
views-check           44       the partition's Liberty against its routed netlist
signoff-part          576      ``SIGNOFF PASS pme_part: 28 passed``
signoff-top           3,483    27 passed; electrical and slack failed only on the two
                               pending rows, under which nothing failed (below)
release-top           2,660    ``SIGNOFF PASS pme_top: 30 passed``
====================  =======  ================================================================

Verdicts
========

The partition's whole run (``--record``)::

    SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its release run (build/signoff_release/pme_part)::

    SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's figures (runs/signoff.csv) are those of the closing run to
the last digit: setup +5.02 ps, hold +20.21 ps, 44.21 mW.

The top's whole run (``--record``) read every check but two as passing, and
those two failed only on the rows that signoff/pending still held for them::

    FAIL  electrical   19 of 20 items passed, 199 s
            fail pending/slew/*: nothing fails under the pending row pme_top:electrical:slew/*: remove the row
    FAIL  slack        45 of 46 items passed, 200 s
            fail pending/hold/shift/*: nothing fails under the pending row pme_top:slack:hold/shift/*: remove the row
    PASS  drc          3 of 3 items passed, 3474 s
    SIGNOFF FAIL pme_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +29.35 ps (SS), hold +3.24 ps (FF, ``pix_data[40]`` to
pipe 4's port register), worst data slew 252.6 ps at SS (limit 320), port
registers within 22.9 ps of the mean (FF; limit 47), clock slew 46.8 ps (TT;
limit 60), drop 1.01% on VDD_MSK, 1.02% on VDD and 1.00% on VSS (limit 2.0%),
361.7 mW. The two rows were taken out (2764428) before the release run.

The top's release run (build/signoff_release/pme_top), with the two rows gone
from signoff/pending, compared its figures with those that the whole run had
just recorded::

    PASS  electrical   19 of 19 items passed, 93 s
    PASS  slack        45 of 45 items passed, 94 s
    PASS  clocks       24 of 24 items passed, 204 s
    PASS  drc          3 of 3 items passed, 2655 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The script then ran the drop table (1 s) and ended with
``signoff_all: failed: signoff-top own-checks``: the top's whole run for the
two rows above, and the own checks for flat timing. The whole script took
13,645 s (19:46:29 to 23:33:54 UTC).

Own checks
==========

``make own-checks`` on the release layouts (build/own_checks.log):

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
clamp check            PASS    160 partition output bits on 8 instances, 0 failing
UPF check              PASS    39 checks
assertion check        PASS    quiet before reset from three random starts
scan shift             PASS    18 chains, 45,014 flops (chain 16: 1,718, chain 17: 48)
isolated simulation    PASS    every offset of the 8 pipes exact, QP latency 7 cycles
design report          PASS    partition 52.5%, SLVT 5.1% of the design, channels 12 um
flat timing            FAIL    setup +0.02 ps (SS, inside ``u_part7``); hold -3.2 ps at FF
                               in func and iso (3 endpoints), -1.0 ps in shift (1), all
                               pixel inputs into the port registers of pipes 4 and 5
drop table             PASS    1.25 x peak: VDD_MSK 1.55%, VDD 1.28%, VSS 1.49% (limit 3%)
=====================  ======  ==============================================================

``make flat-timing-demo`` on the same layouts gave the top's SPEF without the
net from ``pix_data[40]`` and saw the run stop (exit 2)::

    FLAT TIMING ERROR: 1 drivers with loads have no parasitics, first {pix_data[40]}

The flat hold miss is in signoff/pending with its cause: flat timing counts
the pixel inputs' budget from a register clock pin at 415.9 ps, the top's
signoff from one at 422.3 ps; pipe 4's port register is clocked 24.9 ps after
the top's mean at FF while its tap is trimmed at SS, and the pixel inputs
have no setup room for more hold delay (trial pme_top_s6, runs/runs.rst).
That account of the cause was wrong: pipe 4's port registers sit at the mean
at FF, the 24.9 ps was their late arrival read against the midpoint mean, and
the pixel inputs had setup room for buffers but not for delay cells. The
cause and the fix are in runs/flat_hold.rst (release 1.1).

CI
==

``.ci/run`` in a fresh clone with an empty HOME passed at 434c9ad in 1,504 s
and again at ff8a222 in 1,473 s (``ci: 13 passed, 0 failed``); the commits
after ff8a222 change records and documents only.

Pictures
========

runs/pme_top_final.png (flow/scripts/top_image.tcl) and
runs/pme_part_final.png (flow/scripts/layout_image.tcl, signal wires shown)
are drawn from the release build's final databases; the drop maps
(runs/ir_*.png, ``make ir-maps``) from its signoff runs (runs/ir.rst).
