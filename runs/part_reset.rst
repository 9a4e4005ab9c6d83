==========================================
Partition bench: one-cycle reset (failed)
==========================================

The first bench run of the partition failed only in ``+test=reset``, which
applies one-cycle resets in mid-traffic and offers a new tile in the first
cycle after each::

    ERROR cycle 161: framing error pulse beyond the 0 of the tiles sent
    ERROR cycle 28641: no block left before the reset in the next tile
    ERROR cycle 59291: block 0 of min: energy 994, expected 898
    test reset: 10 tiles started, 56279 pixels taken, 128 blocks checked, 40801 framing errors
    BENCH FAIL (133 errors)

``pme_part`` registered its reset pin and gave that copy to every unit, the
ingress included. After a one-cycle reset the ingress left reset one edge
late: ``pix_ready`` was still high in the first cycle after the reset, the
tile's first pixel (with ``pix_sot``) was taken, and the same edge emptied the
skid buffer. The rest of the tile then arrived with no tile open and counted
as stray pixels, and the next tile's blocks were compared with the wrong
vectors. Resets of two cycles or more were never affected.

The ingress now takes the pin directly and the other units keep the
registered copy, so they leave reset before the first step. The partition's
minimum reset is one cycle.

=============================  ===============  =========
run                            before           after
=============================  ===============  =========
pme_part_tb +test=reset        FAIL, 133 errors PASS
other seven partition runs     PASS             PASS
front and back unit harnesses  not run          PASS
=============================  ===============  =========

Not checked by the bench: that ``pix_ready`` stays low while ``rst_n`` is low.
