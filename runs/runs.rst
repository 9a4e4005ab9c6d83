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
=====================  ===========  ========  ========  =========  ==========  ===========  ===========================================

(1) ideal clocks. GR is global route, after the clock tree and hold repair.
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
==================================  ==============================================
