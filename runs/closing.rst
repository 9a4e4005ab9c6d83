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

The partition's own run in the closing script (``--record``) then read::

    SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its release run (``--release``, build/signoff_release/pme_part)::

    SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's flow to GDS took 2,676 s and its ECO stage 1,688 s. The ECO read
setup +28.7 ps and hold -25.9 ps on the extracted wires, trimmed the port
taps (6 delay buffers removed, 11 added, every tap within 10 ps of the mean),
and left setup +28.0 ps and hold +5.1 ps after rerouting. Top final 56 s,
views 120 s, views check 27 s.

The top's whole run (``--record``) gave, by the time of this record::

    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 1 pins over; worst g_pipe[5].u_iso_clamp/place1994/A 0.3636 ns (at most 0.32)
    FAIL  slack        42 of 45 items passed
            fail hold/shift/SS: -0.03451 ns (at least 0), scan_in[16] to g_pipe[3].u_feed/part_rst_n$_SDFF_PN0_/SI

with lock, design, size, structure, bench, crossings, equiv, coverage,
placement, parasitics, grid, corners, constrained, exceptions, sdc, rtl,
macros, gatesim, power, lvs and levels passing too, and then::

    PASS  drc          3 of 3 items passed, 2714 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pme_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The two misses now stand in signoff/pending. The top's release run started at
the end of the script and had not finished when the session ended.

The own checks on the closing layouts: clamp check PASS (160 bits), UPF check
PASS (39 checks), assertion check PASS, scan shift PASS (18 chains, 45,014
flops), flat timing FAIL (setup +0.7 ps; hold -5.4 ps at FF in func and iso,
-33.8 ps in shift). The design report ran before the isolated simulation had
written its log and failed to read the eight QP latencies; the target now
waits for the simulation. The isolated simulation then passed on the closing netlists (2,594 s; every
offset of the 8 pipes exact, no unknown top output), and ``make design-report``,
run again by hand in the closing build after it, passed (QP latency 7 cycles
on every pipe).

The shift-mode hold miss comes from the ECO stage, which reads the SDC in func
mode: there the scan inputs are held at 0, so the path from ``scan_in[16]`` to
the first flop of chain 16 is not timed after the tap trim moved that flop's
clock. The slew miss is on a net that no stage after global route repairs for
slew.
