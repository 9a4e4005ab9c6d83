===================
Closing signoff run
===================

The closing run is one ``make signoff`` (scripts/signoff_all.sh) in a fresh
clone with an empty build folder, at 8 threads. It builds the partition from
RTL to GDS, runs its ECO stage and writes its views, builds the top on them
with its own ECO stage, writes the hand-off views, and then runs signoff of
each level with ``--record``, the release bars of each level, the own checks
and the drop table.

It started at 82fa860 (14:50 UTC). Two fixes were pulled into the clone while
it ran, each before the step that reads it, so every step ran with the files
of the commit named beside it:

==========================  ==========  ===================================================
step                        commit      change pulled before the step
==========================  ==========  ===================================================
partition flow to GDS       82fa860
partition ECO stage         ef48102     routed database written before extraction
partition views, top flow   ef48102
top ECO stage and later     371a96e     port taps trimmed on the extracted wires
==========================  ==========  ===================================================

The partition flow took 2,508 s and its ECO stage 1,577 s. The ECO split 12
clock pins over the slew target onto three buffers and left setup at +5.0 ps
and hold at +20.2 ps. A whole signoff run of that partition, made from the
build beside the closing run (build/signoff_runs/part_closing), read::

    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    fail setup_slack_ns: 0.00502, recorded as 0.026743 (within 0.0189)
    SIGNOFF FAIL pme_part (not signed off): 28 passed; failed: record

The record check fails only because the figures moved from part_s3b; the
closing run's own partition run writes them with ``--record``.

The top was in detailed routing when this record was written; its results
and the verdict lines follow below once the run ends.
