====
Runs
====

Each row is a run that decided something. Slack is the worst setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, on
placement parasitics with ideal clocks unless the row says otherwise, so every
figure before routing is an estimate. Build folders are under ``build/`` and
are not committed.

=====================  ===========  ========  ========  =========  ==========  ===========  ===========================================
run                    stage        WNS (ps)  TNS (ps)  hold (ps)  overflow    cells        note
=====================  ===========  ========  ========  =========  ==========  ===========  ===========================================
part_place_w5          placement    +108.5    0         n/a        n/a         19,327       ENERGY_WIN = 5, utilization 49.4%
part_place_w7          placement    +58.0     0         n/a        n/a         20,716       ENERGY_WIN = 7
part_grt_w7            GR           +20.3     0         +11.2      0           25,325       after tree and hold repair
part_grt_w5            GR           +14.0     0         n/a        0           23,419
part_grt_w3            GR           +10.9     0         no miss    0           22,763       ENERGY_WIN = 3, the chosen width
top_place              placement    -2.5      -4.8      +16 (1)    n/a         see record   abstract of part_place_w5
top_place_w7           placement    -4.3      -13.9     +18.3 (1)  n/a         7,389        abstract of part_place_w7
top_place_w3           placement    -30.1     -545.8    not read   n/a         7,431        window-3 abstract, no SLVT
part_trial             routed       +23.9     0         -6.0 (2)   0           22,763       RTL before blk_sot; runs/part_route.rst
part_r3                routed       +14.0     0         +17.4 (2)  0           25,965 (3)   IR 3.2%, see runs/part_route.rst
pme_part (r4)          routed       +37.5     0         +17.3 (2)  0           25,507 (3)   final partition, signoff below
top_trial              GR           -188.1    -19,692   +5.0       0           9,116        detailed route stopped
pme_top                GR           -11.4     -48.0     +10.1      0           10,090       final views; runs/top_route.rst
pme_top                routed       +50.5     0         +0.6 (2)   n/a         10,090       signoff slack, 484 EOL keep-outs
=====================  ===========  ========  ========  =========  ==========  ===========  ===========================================

Notes: (1) ideal clocks. GR is global route, after the clock tree and hold repair.
(2) signoff's slack check on extracted parasitics, worst over modes and
corners. (3) after global route.
The window-5 placement row is of an earlier RTL; the same RTL at HEAD of that
window placed at +53.2 ps.

Function runs (``signoff run --only``):

==================================  ==============================================
run                                 result
==================================  ==============================================
bench, partition, window 5          reset run failed: see part_reset.rst
bench, both levels, window 7        PASS, 942.6 Mpixel/s at both levels
coverage, window 5                  partition 100% lines, 100% branches;
                                    top 100% lines, 99.6% branches
mutants, partition, window 5        27 of 30, 17 of 20 in control
mutants, partition, window 7        25 of 30 (bar 26): see mutants.rst
mutants, top, window 7              28 of 30, 16 of 20 in control
bench, both levels, window 3        PASS, 942.6 Mpixel/s
mutants, partition, window 3        27 of 30, 17 of 20 in control (PASS)
bench, both levels, window 5,       PASS, 942.6 Mpixel/s; partition 100% lines,
mirror terms of stored columns      100% branches; top 100%, 100%
bench, both levels, window 7,       PASS, 942.6 Mpixel/s; partition 100% lines,
mirror terms of stored columns      100% branches; top 100%, 100%
mutants, window 7, mirror terms     partition 28 of 30, 18 of 20 in control;
of stored columns                   top 29 of 30, 17 of 20 (PASS): see mutants.rst
==================================  ==============================================

Whole signoff runs (``signoff run signoff/NAME.toml``, results in
``build/signoff/``, figures in runs/signoff.csv):

=========  ==========================================================================
run        result
=========  ==========================================================================
pme_part   FAIL: 27 passed, rtl failed (signoff/pending)
pme_top    FAIL: 20 passed; failed gatesim, structure, crossings, routing, drc,
           clocks, electrical, sdc, levels; structure, crossings and sdc pass
           on the mended configuration (--only)
=========  ==========================================================================

Own checks on the final netlists (``make own-checks``): clamp check PASS (160
bits on 8 partitions), isolated simulation PASS (no unknown output while
isolated, 128 of 128 offsets on every pipe after the restore), scan shift PASS
(two chains of 2,703 flops), UPF check PASS (39 checks), design report PASS
(partition 52.2% utilization, SLVT 5.9% of all cells, channels 12.0 um, QP
latency 7 cycles on every pipe), flat timing setup met in every mode and
hold missed at FF (-9.6 ps in func and iso, -1.6 ps in shift).


Closure round
=============

Runs of the closure round, each with its record in runs/closure.rst. Slack is
signoff's on extracted parasitics where the run reached a whole signoff run.

=====================  ===========  ========  ========  =========  ==========  ===========================================
run                    stage        WNS (ps)  TNS (ps)  hold (ps)  overflow    note
=====================  ===========  ========  ========  =========  ==========  ===========================================
part_probe_rtl         synthesis    n/a       n/a       n/a        n/a         rtl check PASS on the packed arrays
pme_top_t3             GR           -1.1 (1)  n/a       +10.0 (1)  0           old partition views; port taps -8.5 to +13.4 ps at CTS
part_s3a               routed       +33.1     0         +14.0      0           no taps; clocks and M4.AUX.3 failed
part_s3b               routed       +26.7     0         +14.8      0           taps; whole run OPEN (clocks, electrical)
part_s3c               CTS          n/a       n/a       n/a        n/a         stopped: taps late after the mean moved
closing at 94c927f     CTS          n/a       n/a       n/a        n/a         RSZ-0060 in hold repair, stopped
closing at 22a446a     CTS          n/a       n/a       n/a        n/a         ORD-2018 in repair_design, stopped
pme_top_s3 (first)     GR           n/a       n/a       n/a        15          overflow at folded 28 um stubs; stopped
pme_top_s3             GR           -637.8    n/a       +10.0 (1)  0           stubs folded for 1 um only
pme_top_s3             routed       -39.4     -93.7     -39.9      0           whole run FAIL, see README
part_s4                CTS          +23.1(1)  n/a       +25.0 (1)  n/a         mean traced: 34 ps moved by the first tap's repair
part_s4                routed       +11.9     0         +19.8      0           clocks: slew 68.7 ps at TT (4 pins); port skew and buffers pass
part_s4 ECO            routed       +5.0      0         +20.2      0           clocks, electrical, slack pass; routing FAIL (550 patches dropped)
pme_top_s4             CTS          +3.1 (1)  n/a       +10.0 (1)  n/a         on part_s3b views; port registers -3.0 to +10.8 ps
pme_top_s4             GR           +10.4(1)  0         n/a        0           gated scan outputs false for setup in the flow
pme_top_s4             routed       +81.6     0         -41.8      0           ECO read; hold repaired to +5.1 in the ECO
pme_top_s4 ECO         routed       +27.4     0         +3.1       0           whole run FAIL, 27 passed: port skew 86.6 ps (11 of 176), record
closing partition      routed       +5.0      0         +20.2      0           SIGNOFF PASS, 28 passed; release PASS, 29
closing top            routed       +28.0     0         -34.5      0           clocks pass; slew 1 pin, shift hold 1 endpoint (runs/closing.rst)
pme_top_s5 ECO         routed       n/a       n/a       n/a        n/a         hold margin 5: stopped to raise it to 18 for flat timing
pme_top_s5 ECO         routed       +28.4     0         +10.8      0           (2) margin 18; design repair took HB1xp67 as repeaters, 6 pins over
pme_top_s5 ECO         routed       +29.4     0         +11.9      0           (2) dont-use set in the session; no pin over slew
release partition      routed       +5.0      0         +20.2      0           SIGNOFF PASS, 28 passed; release PASS, 29 (runs/release_1_0.rst)
release top            routed       +29.4     0         +3.2       0           release SIGNOFF PASS, 30 passed; slew and shift hold closed
pme_top_s6 ECO         routed       -19.0     -19.0     +11.1      0           (2) pixel inputs' hold 10 ps early in the ECO, 82 buffers; rejected
pme_top_s7 ECO         routed       -21.8     -53.3     +12.0      0           (2) first hold pass with delay cells barred, 604 buffers; rejected
pme_top_s8 ECO         routed       +28.6     0         +10.6      0           (2) pixel pass last, 45 BUFx2; kept (runs/flat_hold.rst)
release 1.1 top        routed       +28.6     0         +8.7       0           SIGNOFF PASS, 29 passed; flat timing met (runs/release_1_1.rst)
clean partition        routed       +5.0      0         +20.2      0           SIGNOFF PASS, 28 passed; release PASS, 29 (runs/clean_run.rst)
clean top              routed       +28.6     0         +8.7       0           SIGNOFF PASS, 29 passed; release PASS, 30; release 1.1 byte for byte
part_t1 to part_th     CTS          n/a       n/a       n/a        n/a         16 tree-stage trials, 6,430 to 783 hold cells (runs/release_1_2.rst)
part12                 routed       +44.2     0         +10.8      0           109.872 um, SIGNOFF PASS 28; release PASS 29; power 46.15 mW, over
part_pw1 to part_pw6   CTS          n/a       n/a       n/a        n/a         clock tree power at the tree stage, 6.28 to 4.1 mW (runs/release_1_2.rst)
top_t1 to top_t6       CTS          n/a       n/a       n/a        n/a         top tree trials on 4_cts views of the partition; none kept
eco_route              routed       +28.1     0         +13.7      0           (2) top ECO on release 1.1, 1,700 nets rerouted (runs/eco_route.rst)
top12                  routed       +8.3      0         +15.0      0           on part12 views; SIGNOFF FAIL 26: routing, drc, lvs from the ECO route
part13                 routed       +46.7     0         +9.2       0           SIGNOFF FAIL 24: routing, drc, lvs from the ECO route; slew
part13b                routed       +43.7     0         +7.6       0           full reroute: SIGNOFF FAIL 27: slew on 39 SE pins, record; 43.81 mW
part13c                routed       +45.1     0         +7.6       0           ECO with design repair: recorded: SIGNOFF PASS 28, release 29; 43.81 mW
top_b12                CTS          +19.0     n/a       +17.0      n/a         (1) 942d5c7's top tree on top12's placement: 1,462 hold cells
top_u12a to top_u12e   CTS          -3.1      n/a       +17.0      n/a         (1) pixel port units on taps: 853 to 510 hold cells (runs/release_1_2.rst)
clean_a                routed       +48.7     0         +4.4       0           (2) partition ECO; hold lost to an ECO clock slew split; stopped
clean_c partition      routed       +50.0     0         +11.6      0           SIGNOFF FAIL 26: structure, constrained (a flop off the chains)
top_u13                routed       +37.7     0         +16.1      0           on clean_c: SIGNOFF FAIL: lvs (8 shorts from the abstract), levels
part14                 routed       +50.9     0         +12.1      0           fixed stitch, unbloated LEF: SIGNOFF PASS 29 (not a clean run)
top14                  routed       +42.8     0         -9.1       0           (2) on part14, before its ECO; signoff stopped: electrical failed
eco_keep               routed       n/a       n/a       n/a        n/a         ECO keeping wires without guides: 316,189 violations, stopped
clean_d                routed       +50.9     0         +12.1      0           6175110 clean: partition SIGNOFF PASS 28, release 29; stopped
top14b                 routed       +35.4     0         +15.0      0           (2) ECO of 6175110 on top14: clocks failed (64.1 ps at TT)
top14c                 routed       +39.0     0         +15.2      0           ECO of cfeeaae on top14: clocks, electrical, slack PASS
clean_e                routed       +39.0     0         +15.2      0           release 1.2 at 3f92014 from a clean checkout: SIGNOFF PASS both levels
x4                     routed       +42.9     0         +5.0       0           fab603b on clean_e's placement: mean 607.0 ps; flat hold +2.7 ps
x4b                    routed       +40.4     0         +3.7       0           1438d43, partition hold pass: clocks failed (61.8 ps at TT)
x4c                    routed       +42.9     0         +8.8       0           4aec230, x4's ECO and the Vt swap: timing PASS; flat hold +4.3 ps
x4d                    routed       +42.9     0         +8.8       0           1232106's Vt swap on x4c: flat +42.9 / +8.8 ps in every mode
splice1                routed       +24.9     0         +13.1      0           ECO routed in a scratch session and spliced: SIGNOFF FAIL 25
clean_f to clean_i     n/a          n/a       n/a       n/a        n/a         stopped in the partition's stages, each for a later commit
clean_j                routed       +42.9     0         +8.8       0           release 1.2 at 1232106 from a clean checkout: SIGNOFF PASS both levels
w5                     routed       +82.4     0         +10.7      0           ENERGY_WIN = 5 at 111.072 um: 21,495 cells as placed (runs/energy_win.rst)
w7                     routed       +18.3     0         +10.8      0           ENERGY_WIN = 7 at 112.656 um: 22,447 cells as placed; ECO stopped once
views_r12              views        n/a       n/a       n/a        n/a         release 1.2 views against the netlist pin by pin (runs/views_liberty.rst)
views_r12_arcs         views        n/a       n/a       n/a        n/a         two output arcs: views-check passes at every port, SS and FF
clean13a partition     routed       +34.4     0         +11.0      0           release 1.3 at 2eb5f79 from a clean checkout: SIGNOFF PASS 28, release 29
clean13a top           routed       -34.7     -291.7    -15.9      0           (2) before its ECO; the ECO's incremental global route did not end
ecoexp                 routed       -31.4     -57.3     +5.5       0           (2) clean13a top's ECO with a whole global route; 0 DRC, setup missed
vfix                   views        n/a       n/a       n/a        n/a         release 1.2 views with the outputs unloaded first: output hold within 1.7 ps
top13t                 routed       +71.1     0         +6.6       0           525980e's top on clean13a's partition: clocks FAIL (63.6 ps at TT)
clean13c partition     routed       +34.4     0         +11.0      0           release 1.3 at 525980e from a clean checkout: SIGNOFF PASS 28, release 29
clean13c top           routed       +71.1     0         +6.6       0           same run: SIGNOFF FAIL on clocks (63.6 ps at TT), equal to top13t
top13t_eco3            routed       +65.9     0         +9.1       0           96b534e's ECO on top13t: port skew 48.1 ps, one data slew 350 ps
top13t_eco4            routed       +46.6     0         +5.7       0           cc0e3e6's ECO on top13t: clocks PASS, one data slew 339.5 ps; 535 hold cells off the pixel inputs
top_mutants_pp         RTL          n/a       n/a       n/a        n/a         top mutants with the pixel port kept whole: 29 of 30, 17 of 20
top14t                 placement    +3.9      0         +18.2      n/a         5ee748b's QP capture guide on clean14's placed partition: 128 registers set
clean14 partition      routed       +40.3     0         +10.8      0           release 1.4 at b1cd96e from a clean checkout: SIGNOFF FAIL clocks (61.7 ps at TT)
part14b                routed       +40.3     0         +10.8      0           clean14's partition ECO again with clock drivers sized from 56 ps: SIGNOFF PASS 28
clean14 top            routed       +49.5     0         +8.7       0           0507b21's ECO on part14b's views: SIGNOFF FAIL 26 (electrical, clocks, macros)
clean15 partition      routed       +40.3     0         +10.8      0           release 1.4 at bde7aa8 from a clean checkout: SIGNOFF PASS 28, release 29
clean15 top            routed       +48.58    0         +9.28      0           (2) same run: clocks open (61.54 ps at TT on 8 pins); drc not ended, build lost
clean16 partition      routed       +40.3     0         +10.8      0           release 1.4 at 109b5f4 from a clean checkout: SIGNOFF PASS 28, release 29
clean16 top            routed       +51.0     0         +8.9       0           97be9a6's ECO with the clock clone: SIGNOFF FAIL drc (wide-rule widths); clocks pass
clean17 partition      routed       +40.3     0         +10.8      0           clean16's partition, signoff run again at 6f4a096: SIGNOFF PASS 28, release 29
clean17 top            routed       +44.6     0         +9.2       0           68bb02a's ECO (clock clone, no wide rule) on clean16's routed top: SIGNOFF PASS 29, release 30
=====================  ===========  ========  ========  =========  ==========  ===========================================

(2) the ECO stage's own figures on its extraction after rerouting. The last
pme_top_s5 ECO and the release build's top ECO gave the same figures; the
trial's top-final ran the whole flow again, since the release build had
rewritten the partition views that it named, and was stopped.
pme_top_s6 (4 threads) added 10 ps to the hold of the 104 pixel inputs in the
ECO stage, on the release build's top; read alone at SS on its extraction,
``pix_data`` to ``g_pipe[6].u_pix_port.port_word[7]`` then missed setup by
37.8 ps. That input carries an HB4xp67 delay cell from the general hold
pass; runs pme_top_s7 and pme_top_s8 found that the pixel inputs do have the
room when the extra margin is taken with buffers only (runs/flat_hold.rst).
(1) the flow's own figures with its 10 ps margins; the -637.8 ps at the first
global route of pme_top_s3 is the flow-only path to ``scan_out[16]`` through
its test gate, which no signoff mode times.
