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

Release 1.2
===========

The clean-checkout run of release 1.2 (clean_j, runs/release_1_2.rst): whole signoff
runs ``pme_part`` (43.83 mW) and ``pme_top`` (each partition at its run's
43.83 mW), ``make ir-table`` on their reports. The outline shrank to
627 x 418 um with 84 bumps, 20 of them on VDD_MSK against 22 in release 1.1.

.. code-block:: text

   =========  ========  =======  ====  ====  =======  ======  ========================================
   level      run       net      mV    %     share %  within  worst point
   =========  ========  =======  ====  ====  =======  ======  ========================================
   partition  pme_part  VDD      2.45  0.35  0.4      yes     clkbuf_4_4_0__14539_ (64.854, 142.83)
   partition  pme_part  VSS      1.48  0.21  0.4      yes     clkbuf_4_3_0__14539_ (64.854, 150.66)
   top        pme_top   VDD_MSK  6.01  0.86  2.0      yes     u_part2 (425.496, 100.633)
   top        pme_top   VDD      6.62  0.95  2.0      yes     clkbuf_5_14_0_clk_regs (130.302, 363.69)
   top        pme_top   VSS      7.85  1.12  2.0      yes     clkload5 (121.446, 370.44)
   =========  ========  =======  ====  ====  =======  ======  ========================================

   =======  ===========================  =======  ======  ==============  =============  =========  ======
   rail     path                         peak mV  peak %  1.25 x peak mV  1.25 x peak %  limit      result
   =======  ===========================  =======  ======  ==============  =============  =========  ======
   VDD_MSK  top VDD_MSK + partition VDD  8.46     1.21    10.58           1.51           21.0 (3%)  pass
   VDD      top VDD                      6.62     0.95    8.28            1.18           21.0 (3%)  pass
   VSS      top VSS + partition VSS      9.33     1.33    11.66           1.67           21.0 (3%)  pass
   =======  ===========================  =======  ======  ==============  =============  =========  ======

    IR TABLE PASS: every rail within 3% at 1.25 x peak

Against release 1.1 the top's VDD_MSK drop fell from 1.01% to 0.86%, with two
bumps fewer and 13.6 mW less in the partitions, and its VSS drop rose from
1.00% to 1.12%. The worst VSS point is a dummy clock load at the inner
corner of the channels (``clkload5``); in clean_e it was the feed of a port
tap beside it (1.14%).

The maps below are drawn by ``make ir-maps`` from the same runs
(runs/ir_part.png, runs/ir_top_vdd.png, runs/ir_top_vdd_msk.png). Their worst figures equal
signoff's: partition 2.45 mV at ``clkbuf_4_4_0__14539_``, top VDD_MSK
6.01 mV at ``u_part2`` (its pin centre, the partition below the notch, which
has no VDD_MSK bump above it), and top VDD 6.62 mV at a filler's rail pin
beside ``clkbuf_5_14_0_clk_regs``, which signoff names.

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
(400 on VDD_MSK, 220 on VDD in release 1.2) and each partition draws its
run's power (43.83 mW in release 1.2). The
partition is fed over its own M6 pins. ``flow/scripts/ir_map.tcl`` dumps the
GUI's drop heat map of one layer (the GUI runs offscreen), and
``flow/scripts/ir_map.py`` draws it with the die, the hardened blocks and the
worst terminal (ring). Each solve gives signoff's own worst figure:

================================  =====  ======  =========  ============================================
map                               layer  grid    worst      worst terminal
================================  =====  ======  =========  ============================================
runs/ir_top_vdd_msk.png           M8     3 um    6.01 mV    ``u_part2`` (425.5, 100.6), at its pin centre
runs/ir_top_vdd.png               M1     3 um    6.77 mV    ``FILLER_1342_2389`` (130.4, 363.7)
runs/ir_part.png                  M1     1 um    2.45 mV    ``clkbuf_4_4_0__14539_`` (64.9, 142.8)
================================  =====  ======  =========  ============================================

All three maps are of release 1.2 (signoff runs ``pme_part`` and ``pme_top``
of the clean run, ``make ir-maps`` with ``IR_PART_RUN``, ``IR_TOP_RUN`` and
``IR_TOP_ODB`` pointing at them); each worst figure equals signoff's.

.. figure:: ir_top_vdd_msk.png

   Top VDD_MSK on M8, release 1.2: ``analyze_power_grid`` from the 400
   bump points, 0 to 6.01 mV. The blue spots are the bumps; the worst is
   ``u_part2``, below the notch, with no VDD_MSK bump above it.

.. figure:: ir_top_vdd.png

   Top VDD on M1, release 1.2: ``analyze_power_grid`` from the 220 bump
   points, 0 to 6.77 mV. The highest drop is in the channels between the
   north partitions and at the notch's inner corner.

.. figure:: ir_part.png

   Partition VDD (VDD_MSK in the top) on M1, release 1.2:
   ``analyze_power_grid`` over the M6 pin shapes, 0 to 2.45 mV. The
   rectangles are the six SRAMs.

Not done
========

The partition grid was not analysed flat inside the top. Current density at the
via-stack columns is not judged by signoff and was not checked (the integration
notes give the column currents). VSS was not drawn.
