=====================================
Partition to GDS: routing and signoff
=====================================

Three routed runs of ``pme_part`` at ``ENERGY_WIN`` = 3, each at 8 threads,
led to the partition that the top uses. Each was judged by a whole or partial
``signoff run`` on its ``6_final`` database. Build folders are under
``build/flow/`` and are not committed.

First routed run (trial)
========================

The RTL before ``blk_sot``, routed from the flow as it stood. Detailed
routing left one violation, and ``signoff --only layout,timing,structure,
crossings,size`` failed five checks::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    fail hold/func/FF: -0.00596 ns (at least 0), b_hist_read_address[2]$_DFFE_PP_/QN to u_combine.u_sram_b.u_macro/addr_in[2]
    fail port_skew/func/SS/clk: 0.066474 ns (at most 0.04715) ... 202 of 5401 port registers over
    fail rules/Metal_Spacing/M4: 1 ... inst:u_reduce0.u_even.u_macro and u_coarse.u_lines.macro_data[0]

Causes and fixes:

* Synthesis tied the scan outputs directly at the ports, so the stitched
  chain's last flop drove the pin. The stitch script now puts a buffer between
  them.
* ``scan_en`` was free in the signoff's ``func`` mode, which made every scan
  flop a port register and held the whole tree to the 47 ps port-skew window.
  The SDC now holds ``scan_en`` low when signoff names the ``func`` mode, and
  leaves it free for the flow so that shift paths still get hold repair.
* The coarse SRAM ``K`` abutted the even SRAM ``E`` below it, and the wire from
  ``K``'s lowest pin could not clear ``E``'s obstruction. Stacked SRAMs now
  stand 1.08 um apart.
* Hold at FF read 6 to 8 ps worse at signoff than in the flow after routing,
  so the flow repairs hold with a 25 ps margin in place of 10.

Second routed run (pme_part_r3)
===============================

The RTL with ``blk_sot`` and the fixes above. Detailed routing ended with no
violation, and a whole signoff run passed 25 checks, among them slack (setup
+14.0 ps, hold +17.4 ps), clocks, electrical, routing, lvs, equiv, gatesim
and power (44.1 mW on the workload). It failed four:

=======  ==================================================================
check    result
=======  ==================================================================
ir       VDD 3.23% and VSS 2.64% (limit 0.4%), worst at the even SRAM
rtl      433 of 4,701 registers differ and 391 are unmatched; about 1,700
         flops of the netlist had no register name
drc      M5.W.3 at the ``clk`` and ``cfg_norm_const[0]`` pins: pins of
         0.048 um, an even multiple of the 0.024 um minimum
record   no row in runs/signoff.csv yet
=======  ==================================================================

Causes and fixes:

* The grid fed each M6 strap at two columns 52 um apart, and 0.288 um straps
  of M6 (0.38 ohm a square) carried the current up to 31 um sideways. Even next
  to a column the rails, M5 straps and via stacks read 3.5 mV against the
  2.8 mV allowed. The grid now has M6 straps of 0.544 um (the widest in the
  width table) and M5 straps of 0.216 um, both every 2.7 um, and five supply
  columns 26 um apart. Signals used little of M5 and M6 (5.2 and 7.0 mm of
  the 115 mm of wire).
* Yosys's ``clockgate`` rebuilds each gated flop as a new cell, after the
  flops had been named after their registers. Synthesis now names them again
  after clock gating, which left 6 flops of 5,406 unnamed, against about 1,700.
* Pins are 0.024 um wide at both levels.

The ECO stage (``make part-eco``) was tried on the second run's database with
a 12 ps hold margin: it inserted hundreds of buffers and the partial rip-up
left the old wires as obstacles (170,000 violations in the first pass). It now
rebuilds the global route, removes every signal wire and routes again. With an
8 ps margin it inserted 24 hold buffers, and its route behaved like the flow's
(3,075 violations in the first pass). It was not used for the final partition,
whose hold passed without it.

Third routed run (pme_part_r4)
==============================

The grid, naming and pin fixes. Global route: 25,507 cells, +18.4 ps setup.
Its signoff result is in the run table.
