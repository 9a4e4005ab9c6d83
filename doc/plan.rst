=========================
Enargite-PME design plan
=========================

Enargite-PME is the perceptual masking engine of a video transcoding
accelerator. Eight encoder pipes each stream 10-bit luma tiles into their own
masking partition (``pme_part``). A partition builds a four-octave Laplacian
pyramid of the tile, normalizes every band sample by the energy around it,
takes the largest normalized band value at each pixel as its masking
threshold, and sums the thresholds of every 8x8 block into one block energy.
The top (``pme_top``) maps each block energy to a signed 6-bit QP offset for
the pipe's rate control. The design is built in ASAP7 for a 943 ps core clock
(1.06 GHz) at the slow corner.

The partitions run on the switched supply VDD_MSK and the top on VDD. Every
partition output is clamped in the top, so that the board can turn VDD_MSK off
when the pipes encode without perceptual rate control.

This document is the specification. Ports and registers are in the interface
specification (``doc/interface.rst``).

Function
========

Tiles
-----

A tile has R rows of 288 pixels: a 16-column apron, 256 new columns and a
16-column apron. R is a multiple of 8 and at least 32. Only the 256 new
columns produce block energies, so a tile gives ``32 x R/8`` blocks, in raster
order. Rows and columns beyond the tile are mirrored about the tile edge
(half-sample symmetric), which for an axis of length N is::

    mirror(i, N) = -1 - i       for i < 0
                 = 2N - 1 - i   for i >= N
                 = i            otherwise

Pyramid
-------

``G0`` is the tile. For k = 0, 1, 2 the reduce step makes ``G(k+1)`` with half
the rows and half the columns of ``G(k)``, using the binomial kernel
``w = [1, 4, 6, 4, 1]`` vertically and then horizontally, with no rounding
between the two passes::

    V[i][c]       = sum over a = -2..2 of w[a] * Gk[mirror(2i + a, Nk)][c]
    G(k+1)[i][j]  = (sum over b = -2..2 of w[b] * V[i][mirror(2j + b, Mk)] + 128) >> 8

Here ``Nk = R >> k`` and ``Mk = 288 >> k``. Every ``Gk`` sample stays in 0 to
1023. ``G3`` has R/8 rows of 36 samples.

The expand step doubles ``G(k+1)`` back to the size of ``Gk``. An even output
row 2q takes rows q-1, q and q+1 with weights 1, 6 and 1; an odd output row
2q+1 takes rows q and q+1 with weights 4 and 4. Columns follow the same rule,
source indices are mirrored on the coarse grid, and::

    X[i][j] = (vertical-then-horizontal weighted sum + 32) >> 6

The bands are ``Lk = Gk - Xk`` for k = 0, 1, 2 (signed, -1023 to 1023) and
``L3 = G3``.

Energy and normalization
------------------------

Each band sample gives a magnitude ``a = min(|L|, 255)``. The energy of a
sample is the sum of magnitudes over a window of ``ENERGY_WIN`` (W) rows ending
at the sample's row and W columns centred on its column, on the band's own
grid. Columns are mirrored at the band edges. Rows above the tile's first row
take the first row's value. With ``h = (W - 1) / 2``::

    E[i][j] = sum over u = 0..W-1, v = -h..h of a[max(i - u, 0)][mirror(j + v, Mk)]

The window trails in the row direction because the band-delay memories can
only hold about 20 rows of per-pixel results (see Memories below). A centred
window would add ``8h`` rows of latency at octave 3.

The normalized value is an 8-bit fraction::

    D = C + E                     (C = NORM_CONST, 0 to 65535)
    N = 0                         if D = 0
      = min(255, (a * 256) / D)   otherwise, with integer division

Since the window holds the sample itself, N is below 256 whenever C is at
least 1.

Threshold and pooling
---------------------

At a new pixel (i, c), 16 <= c <= 271, the threshold is the largest of the
four bands at the samples that cover it::

    T[i][c] = max(N0[i][c], N1[i >> 1][c >> 1], N2[i >> 2][c >> 2], N3[i >> 3][c >> 3])

The block energy of block (bi, bj), 0 <= bj < 32, is the sum of T over rows
``8bi`` to ``8bi + 7`` and columns ``16 + 8bj`` to ``23 + 8bj``: 14 bits, at
most 16,320. Blocks leave the partition in raster order.

QP mapping
----------

The top turns a block energy E into a table index and reads a signed 6-bit QP
offset from a 64-entry table that software can write::

    index = 0                                   if E = 0
          = 4p + f + 1                          otherwise

where ``p`` is the position of the leading one of E (0 to 13) and ``f`` the
two bits below it (missing bits read as 0). The index is at most 56. The table
resets to ``offset[n] = (n >> 2) - 8``.

Partition
=========

Steps and slots
---------------

The partition takes one pixel per cycle. All datapath registers of the
partition advance together on a *step*, which is a cycle in which the ingress
hands a pixel (or a bubble, below) to the pipeline. A cycle with no step
freezes the whole pipeline, so the results do not depend on gaps in
``pix_valid``. SRAM read data is caught in the cycle after the read whether or
not that cycle is a step.

A *slot* is 288 steps, one tile row. The ingress numbers slots with a
three-bit phase, and a tile always starts on a slot whose phase is 0. Every
slot has a tag, known at its first step: *real* (a row of a tile, including
pad rows) and *first* (row 0 of a tile). The last row of a tile is the real
slot whose successor is not real or is first. Each unit keeps a short history
of slot tags and works out from it which row of which tile it handles in the
current slot.

The pyramid looks ahead, so the last rows of a tile are finished during the
24 slots after it. These *flush* slots are the next tile's first rows when
tiles come back to back. When no tile is waiting at a slot of phase 0 inside
the flush, the ingress runs 8 bubble slots (``pix_ready`` low, zero data)
and looks again at the next phase-0 slot. After 24 slots with no tile the
pipeline is empty and the ingress waits with no steps. A tile that arrives
one cycle after a phase-0 slot boundary inside a flush therefore waits up to
2,304 cycles; a tile that follows back to back never waits.

Schedule
--------

Slot numbers count from the tile's first slot (t = 0 for row 0). Rows at or
beyond the end of a band are *virtual*: they are processed on the schedule so
that the band's last rows are finished, but carry no data of their own.

=====================================================  ================
work                                                   slot t
=====================================================  ================
``G0`` row i enters                                    i
``G1`` row m made by ``pme_reduce0``                   2m + 2
``L0`` row i made (oldest ``G0`` row in the line word) i + 4
octave 1: ``G1`` row m read-modify-write,              2m + 2
``G2`` row (m - 2)/2 made for even m >= 2,             (m up to R/2 + 3)
``L1`` row m - 4 made
octave 2: ``G2`` row n read-modify-write,              4n + 7
``G3`` row (n - 2)/2 made for even n >= 2,             (n up to R/4 + 3)
``L2`` row n - 4 made
octave 3: ``G3`` row p, ``L3`` row p                   8p + 15 or 8p + 17
``N0`` row i, ``N1`` row m, ``N2`` row n, ``N3`` row p i + 4, 2m + 10, 4n + 23, by 8p + 18
threshold and pooling of pixel row i                   i + 24
block row b leaves                                     8b + 31
=====================================================  ================

Because R is a multiple of 8 and tiles start on phase 0, the octave slots of
one tile's flush and of the next tile's first rows fall on the same slots, and
one line-word access serves both: the word's oldest rows belong to the old
tile and the new row is written in.

Units
-----

==================  =============================================================
unit                job
==================  =============================================================
``pme_ingress``     valid/ready with a two-entry skid buffer, framing, steps,
                    slot tags, bubbles and pad rows
``pme_reduce0``     octave-0 line words, ``G1`` rows, and ``L0`` through an
                    instance of ``pme_expand``
``pme_oct_sched``   grants the coarse SRAM to octave 1, 2 or 3 and drives its
                    address in the same cycle
``pme_coarse``      octave 1 to 3 line words, queues of 72 ``G2`` and 36 ``G3``
                    samples, ``L1`` and ``L2`` through ``pme_expand``, ``L3``
``pme_expand``      expand of the coarse rows and the band difference
``pme_energy``      window sums and the divider, one instance for ``L0`` and
                    one shared by ``L1`` to ``L3``
``pme_combine``     result rings, thresholds, 32 block accumulators
==================  =============================================================

Memories
--------

Each SRAM takes at most one access a cycle. Its wrapper has separate read and
write requests, asserts that they never meet in one cycle, and registers the
read data beside the macro. A line update is a read and a later write of the
same word.

======  ==============  ======  ==================================================
SRAM    macro           words   contents
======  ==============  ======  ==================================================
``E``   fakeram_256x64  144     even column 2j: ``G0`` rows t-4..t-1 (40 bits),
                                ``G1`` rows at column j for the ``L0`` expand
                                (20 bits)
``O``   fakeram_256x64  144     odd column 2j+1: ``G0`` rows t-4..t-1
``K``   fakeram_256x64  252     ``G1`` column j (0-143): 4 ``G1`` rows and 2 ``G2``
                                rows; ``G2`` column j (144-215): 4 ``G2`` rows and
                                2 ``G3`` rows; ``G3`` column j (216-251): W-1
                                rows of ``L3`` magnitude
``A``   fakeram_256x128 144     ``L0`` magnitude history, W-1 rows of two
                                columns a word
``B``   fakeram_256x128 252     ``L1`` history (72), ``L2`` history (36), ``N0``
                                ring rows 16-19 (64), ``N1`` ring (64), ``N2``
                                ring (8), ``N3`` ring (8)
``C``   fakeram_256x128 256     ``N0`` ring rows 0-15, 16 pixels a word
======  ==============  ======  ==================================================

The line history of every energy window is held in SRAM words, not in
flip-flops. At a tile's first row the window history of a column is written
with W copies of the new magnitude, which gives the row clamp with no extra
state.

Slot tables over one slot of 288 steps:

======  ==============================================================
SRAM    accesses
======  ==============================================================
``E``   read at even columns, write (of the column 7 steps back) at odd
``O``   read at odd columns, write at even
``K``   octave 1 in even slots: a read and a write for each of 144
        ``G1`` samples (all 288 steps); octave 2 in slots 3 and 7 of
        every 8: 144; octave 3 in slot 1 (or 7): 72. Over eight input rows
        1,512 of 2,304 steps.
``A``   read at even columns, write at odd, every slot
``B``   ``L1`` 144 in even slots, ``L2`` 72, ``L3`` none (its history is in
        ``K``), ring traffic 2 a row of 16 pixels
``C``   ``N0`` ring: 16 writes and 16 reads a slot
======  ==============================================================

``pme_oct_sched`` grants octave 1 first, then the octave-2 queue, then the
octave-3 queue, and drives the granted octave's line address straight to the
SRAM. Octave 1 fills every step of its slots, so octaves 2 and 3 use the odd
slots. The queues hold one ``G2`` row (72 samples) and one ``G3`` row (36)
with a one-entry skid for the two samples that mirroring makes at a row end.

Internal streams
----------------

All datapath registers advance on ``step``. A stream carries at most one
sample a step, and a sample's fields are read only in a step cycle.

From ``pme_ingress`` to every unit:

==================  =====  ===================================================
signal              width  meaning
==================  =====  ===================================================
``step``            1      the pipeline advances this cycle
``step_col``        9      column of this step, 0 to 287
``step_pixel``      10     pixel of this step (0 in bubble and pad steps)
``slot_count``      8      slot number modulo 160, constant through a slot
``slot_real``       1      this slot is a tile row (pad rows included)
``slot_first``      1      this slot is row 0 of a tile
==================  =====  ===================================================

From ``pme_reduce0`` to the ``L0`` instance of ``pme_energy``:

==================  =====  ===================================================
``l0_valid``        1      one ``L0`` sample, columns 0 to 287 in order
``l0_col``          9      its column
``l0_mag``          8      ``min(|L0|, 255)``
``l0_first``        1      the sample's row is row 0 of its tile
==================  =====  ===================================================

From ``pme_coarse`` to the shared instance of ``pme_energy``:

==================  ========  ================================================
``lc_valid``        1         one coarse sample; one row at a time, in column
                              order, at most one sample every two steps
``lc_band``         2         1, 2 or 3
``lc_col``          8         column on the band's grid
``lc_mag``          8         ``min(|L|, 255)``
``lc_first``        1         the sample's row is row 0 of its tile
``lc_ring``         3         ring position of the sample's row (below)
``lc_history``      8(W-1)    band 3 only: the W-1 older magnitudes of the
                              column from ``K``, newest in the low byte
==================  ========  ================================================

Result rings
------------

The rings are indexed by slot number so that the rows of two tiles never meet
in a ring position. ``N0`` of the ``L0`` row made in slot s is written at
ring row ``s mod 20`` (``slot_count`` when column 0 of that row arrives). The
combine processes pixel row i in slot ``s = i + 24``, reads ring row
``s mod 20`` before the ``L0`` row of the same slot overwrites it, and finds
the coarse rows at these positions:

======  ==========================================  ================================
band    written at (slot ``w`` of the octave work)  read for pixel row i in slot s
======  ==========================================  ================================
``N1``  ``(w >> 1) mod 8``, w the octave-1 slot      ``((s - 14 - (i & 1)) >> 1) mod 8``
``N2``  ``(w >> 2) mod 2``, w the octave-2 slot      ``((s - 1 - (i & 3)) >> 2) mod 2``
``N3``  ``(w >> 3) mod 4``, w the octave-2 slot      ``((s - 9 - (i & 7)) >> 3) mod 4``
        that made the ``G3`` row
======  ==========================================  ================================

Slot numbers here are the full count; ``slot_count`` modulo 160 gives every
one of these positions. ``N3`` needs four positions because its row is read
until 16 slots after it is written.
