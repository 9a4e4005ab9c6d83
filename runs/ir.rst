=====================================
Static drop of both levels, and maps
=====================================

The specification allows 3% (21 mV) on VDD and on VDD_MSK at 1.25 times peak
power. Signoff judges each level against its own share at peak (0.4% in the
partition, 2.0% in the top), so the sum along each supply path is our own
check: ``make ir-table`` runs ``scripts/ir_table.py`` on the two levels'
``report.json``. It reads the ``drop/NET`` items of signoff's ``ir`` check
(percent, limit, mV and worst point of each net) and exits with 2 when any of
them is missing, which ``make ir-table-demo`` shows on a copy of the top's
report without ``drop/VDD_MSK``::

    IR TABLE FAIL: missing figure, .../demo/top_no_vdd_msk.json: no drop/VDD_MSK

Releases 1.0 and 1.1
====================

Release 1.1 (runs/release_1_1.rst) gave the same table as release 1.0, figure
for figure, from its top's whole run and release 1.0's partition run.

Whole signoff runs of the release 1.0 build (runs/release_1_0.rst):
``pme_part`` (44.21 mW) and ``pme_top`` (each partition at its run's
44.21 mW), ``make ir-table`` on their reports:

.. code-block:: text

   =========  ========  =======  ====  ====  =======  ======  ========================================
   level      run       net      mV    %     share %  within  worst point
   =========  ========  =======  ====  ====  =======  ======  ========================================
   partition  pme_part  VDD      1.63  0.23  0.4      yes     clkbuf_0__14539_ (67.824, 149.85)
   partition  pme_part  VSS      1.32  0.19  0.4      yes     clkbuf_sram_22122 (45.684, 176.58)
   top        pme_top   VDD_MSK  7.06  1.01  2.0      yes     u_part4 (69, 100.633)
   top        pme_top   VDD      7.17  1.02  2.0      yes     clkbuf_5_28_0_clk_regs (402.192, 222.21)
   top        pme_top   VSS      7.02  1.00  2.0      yes     wire2849 (127.386, 245.16)
   =========  ========  =======  ====  ====  =======  ======  ========================================

   =======  ===========================  =======  ======  ==============  =============  =========  ======
   rail     path                         peak mV  peak %  1.25 x peak mV  1.25 x peak %  limit      result
   =======  ===========================  =======  ======  ==============  =============  =========  ======
   VDD_MSK  top VDD_MSK + partition VDD  8.69     1.24    10.86           1.55           21.0 (3%)  pass
   VDD      top VDD                      7.17     1.02    8.96            1.28           21.0 (3%)  pass
   VSS      top VSS + partition VSS      8.34     1.19    10.43           1.49           21.0 (3%)  pass
   =======  ===========================  =======  ======  ==============  =============  =========  ======

    IR TABLE PASS: every rail within 3% at 1.25 x peak

Earlier runs
============

Whole signoff runs ``pme_part`` (the partition routed again by the closing
flow, 44.15 mW) and ``pme_top`` (the routed top, with each partition at its
own run's 44.17 mW), both in ``build/signoff/`` of their session:

.. code-block:: text

   =========  ========  =======  ====  ====  =======  ======  ========================================
   level      run       net      mV    %     share %  within  worst point
   =========  ========  =======  ====  ====  =======  ======  ========================================
   partition  pme_part  VDD      1.95  0.28  0.4      yes     clkbuf_4_14_0__14702_ (67.932, 160.11)
   partition  pme_part  VSS      1.87  0.27  0.4      yes     delaybuf_31_clk (46.17, 176.58)
   top        pme_top   VDD_MSK  7.06  1.01  2.0      yes     u_part4 (69, 100.633)
   top        pme_top   VDD      6.93  0.99  2.0      yes     clkbuf_5_29_0_clk_regs (416.502, 225.45)
   top        pme_top   VSS      6.71  0.96  2.0      yes     clkbuf_5_8_0_clk_regs (127.548, 264.06)
   =========  ========  =======  ====  ====  =======  ======  ========================================

   =======  ===========================  =======  ======  ==============  =============  =========  ======
   rail     path                         peak mV  peak %  1.25 x peak mV  1.25 x peak %  limit      result
   =======  ===========================  =======  ======  ==============  =============  =========  ======
   VDD_MSK  top VDD_MSK + partition VDD  9.01     1.29    11.26           1.61           21.0 (3%)  pass
   VDD      top VDD                      6.93     0.99    8.66            1.24           21.0 (3%)  pass
   VSS      top VSS + partition VSS      8.58     1.23    10.72           1.53           21.0 (3%)  pass
   =======  ===========================  =======  ======  ==============  =============  =========  ======

The partition's net VDD is VDD_MSK in the top. Adding the worst point of each
level bounds the drop along any one path, since the two worst points need not
lie on one path. With the earlier partition grid (run ``part_r3``, two supply
columns 52 um apart) the same sums failed:

========  ==================  ==================  =========================
rail      ``part_r3`` + top   ``pme_part`` + top  at 1.25 x peak, limit 3%
========  ==================  ==================  =========================
VDD_MSK   29.66 mV (4.24%)    9.01 mV (1.29%)     5.30% before, 1.61% now
VSS       25.21 mV (3.60%)    8.58 mV (1.23%)     4.50% before, 1.53% now
========  ==================  ==================  =========================

Maps
====

``make ir-maps`` solves each net again with ``analyze_power_grid`` on the
database and the instance power (``power/instances.tsv``) of the signoff run,
with the kit's sheet and cut resistances on every layer and the
specification's 2.0 and 3.0 mW added to each SRAM, as signoff counts them. At
the top the sources are the bump points of ``signoff/pme_top.sources.toml``
(440 on VDD_MSK, 240 on VDD) and each partition draws its run's 44.21 mW (release 1.0). The
partition is fed over its own M6 pins. ``flow/scripts/ir_map.tcl`` dumps the
GUI's drop heat map of one layer (the GUI runs offscreen), and
``flow/scripts/ir_map.py`` draws it with the die, the hardened blocks and the
worst terminal (ring). Each solve gives signoff's own worst figure:

================================  =====  ======  =========  ============================================
map                               layer  grid    worst      worst terminal
================================  =====  ======  =========  ============================================
runs/ir_top_vdd_msk.png           M8     3 um    7.06 mV    ``u_part4`` (69, 100.6), at its pin centre
runs/ir_top_vdd.png               M1     3 um    7.17 mV    ``clkbuf_5_28_0_clk_regs`` (402.2, 222.2)
runs/ir_part.png                  M1     1 um    1.63 mV    ``FILLER_550_1237`` (67.9, 149.9)
================================  =====  ======  =========  ============================================

The partition's map is of the release 1.0 build (signoff run ``pme_part``),
the top's of release 1.1 (signoff run ``pme_top``, ``make ir-map-top-vdd
ir-map-top-vdd-msk``); each worst figure equals signoff's. The partition's worst
terminal is a filler's rail pin beside ``clkbuf_0__14539_``, which signoff
names.

.. figure:: ir_top_vdd_msk.png

   Top VDD_MSK on M8, release 1.1: ``analyze_power_grid`` from the 440
   bump points, 0 to 7.06 mV. The blue spots are the bumps, the worst is the
   west end of the south row.

.. figure:: ir_top_vdd.png

   Top VDD on M1, release 1.1: ``analyze_power_grid`` from the 240 bump
   points, 0 to 7.17 mV. The worst is the register file's clock buffers at the
   notch's inner corner, where no VDD bump stands.

.. figure:: ir_part.png

   Partition VDD (VDD_MSK in the top) on M1, release 1.0:
   ``analyze_power_grid`` over the 325 M6 pin shapes, 0 to 1.63 mV. The
   rectangles are the six SRAMs.

Not done
========

The partition grid was not analysed flat inside the top. Current density at the
via-stack columns is not judged by signoff and was not checked (the integration
notes give the column currents). VSS was not drawn.
