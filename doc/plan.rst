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
specification.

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
tiles come back to back. When the skid buffer holds no pixel with ``pix_sot``
at a slot of phase 0 inside the flush, the ingress runs 8 bubble slots (zero
data) and looks again at the next phase-0 slot. After 24 slots with no tile
the pipeline is empty and the ingress waits with no steps. ``pix_ready`` is
high for one cycle after a tile and at the first step of each phase-0 slot of
the flush, and a first pixel taken then waits in the skid buffer until the
next phase-0 slot or the end of the flush. A tile that follows back to back
never waits. A tile that misses the boundary at the end of the previous tile
starts at most 4,607 cycles (16 slots less one cycle) after its first pixel is
first offered, unless that pixel is first offered during pad rows. Such a
pixel is taken in the cycle after the pad rows, and its tile starts at the
second phase-0 slot of the flush, 2,304 cycles (8 slots) after the pad rows
end.

Schedule
--------

Slot numbers count from the tile's first slot (t = 0 for row 0). Rows at or
beyond the end of a band are *virtual*: they are processed on the schedule so
that the band's last rows are finished, but carry no data of their own.

=======================================================  ====================
work                                                     slot t
=======================================================  ====================
``G0`` row i enters                                      i
``G1`` row m made by ``pme_reduce0``                     2m + 2
``L0`` row i made (oldest ``G0`` row in the line word)   i + 4
octave 1: ``G1`` row m read-modify-write,                2m + 2
``G2`` row (m - 2)/2 made for even m >= 2,               (m up to R/2 + 3)
``L1`` row m - 4 made
octave 2: ``G2`` row n read-modify-write,                4n + 7
``G3`` row (n - 2)/2 made for even n >= 2,               (n up to R/4 + 3)
``L2`` row n - 4 made
octave 3: ``G3`` row p, ``L3`` row p                     8p + 15 or 8p + 17
``N0`` row i, ``N1`` row m, ``N2`` row n, ``N3`` row p   i + 4, 2m + 10, 4n + 23, by 8p + 18
threshold and pooling of pixel row i                     i + 24
block row b leaves                                       8b + 31
=======================================================  ====================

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

======  ===============  ======  ==================================================
SRAM    macro            words   contents
======  ===============  ======  ==================================================
``E``   fakeram_256x64   144     even column 2j: ``G0`` rows t-4..t-1 (40 bits),
                                 ``G1`` rows at column j for the ``L0`` expand
                                 (20 bits)
``O``   fakeram_256x64   144     odd column 2j+1: ``G0`` rows t-4..t-1
``K``   fakeram_256x64   256     ``G1`` column j (0-143): 4 ``G1`` rows and 2 ``G2``
                                 rows; ``G2`` column j (144-215): 4 ``G2`` rows and
                                 2 ``G3`` rows; ``G3`` column j (216-251): W-1
                                 rows of ``L3`` magnitude; 252-255 spare pairs
``A``   fakeram_256x128  144     ``L0`` magnitude history, W-1 rows of two
                                 columns a word
``B``   fakeram_256x128  252     ``L1`` history (72), ``L2`` history (36), ``N0``
                                 ring rows 16-19 (64), ``N1`` ring (64), ``N2``
                                 ring (8), ``N3`` ring (8)
``C``   fakeram_256x128  256     ``N0`` ring rows 0-15, 16 pixels a word
======  ===============  ======  ==================================================

The line history of every energy window is held in SRAM words, not in
flip-flops. At a tile's first row the window history of a column is written
with W copies of the new magnitude, which gives the row clamp with no extra
state.

Slot tables over one slot of 288 steps:

======  ==============================================================
SRAM    accesses
======  ==============================================================
``E``   read at even columns, write (of the column 3 steps back) at odd
``O``   read at odd columns, write at even
``K``   octave 1 in even slots: one word every two steps from column 6
        to column 16 of the next slot (a read and a write for each of 144
        ``G1`` columns, plus the two spare words); octave 2 in slots 3 and
        7 of every 8 from column 18; octave 3 in slot 7 from column 180.
        Over eight input rows 1,536 of 2,304 steps.
``A``   read at even columns, write at odd, every slot
``B``   by step phase (step count mod 4): coarse history reads in phase 0,
        history writes in phase 1, ring reads in phase 2, ring writes in
        phase 3
``C``   ``N0`` ring: 16 writes and 16 reads a slot
======  ==============================================================

A new ``G1`` sample is ready 8 steps after its column's ``E`` read, so ``E``
word j carries the ``G1`` pair of column j-3, and words 0 to 2 the last three
columns of the previous row. In ``K`` the ``G2`` pair for the ``L1`` expand
sits two words ahead of its column, and the last two columns of each octave
use the spare words 252 to 255.

``pme_oct_sched`` grants octave 1 first, then octave 2, then octave 3, and
drives the granted octave's line address straight to the SRAM pin. The sweeps
run on the fixed timing above, so no request is ever refused, which an
assertion checks. The queues hold one ``G2`` row (72 samples) and one ``G3``
row (36). The last sample of a row is made on a virtual column four steps
after the one before it, so two samples never arrive back to back and no skid
entry is needed.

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

Energy window
-------------

The window width W is the parameter ``ENERGY_WIN`` of ``pme_part``, and its
default there is the only place where it is set. ``pme_energy`` and
``pme_coarse`` have no default and take it from ``pme_part``, the reference
model reads the same line, and the vectors (``make cases``) record it, so the
model, the vectors and both testbenches follow one setting. The accepted widths
are 3, 5 and 7. The partition is built at W = 7 (h = 3).

Only the window's arithmetic and the history fields grow with W. No memory,
slot table, queue or ring changes, and the throughput stays one pixel a cycle:

==========================  ===============================  =======  =======
quantity                    rule                             W = 5    W = 7
==========================  ===============================  =======  =======
older rows in a history     W - 1                            4        6
history of one column       8(W - 1) bits                    32       48
vertical sum                at most W x 255, 11 bits         1,275    1,785
window energy E             at most W x W x 255, 14 bits     6,375    12,495
divisor C + E               at most 65,535 + E, 17 bits      71,910   78,030
first block of a tile       8,955 + h cycles                 8,957    8,958
==========================  ===============================  =======  =======

The first block leaves 8,955 + h cycles after the partition takes the tile's
first pixel, when pixels come one a cycle. Block row 0 leaves in slot 31
(8,928 cycles), 27 cycles into it, plus h, because the window's centre column
trails its newest column by h steps and the combine's column follows the
``N0`` stream. The workload run of the partition testbench
(``make bench-part``) checks this figure. It read 8,957 cycles at W = 5 and
8,958 at W = 7, and release 1.2 held 8,956 at W = 3.

The SRAM words at W = 7 are below. A history field takes 8(W - 1) bits a
column, so every accepted width fits.

======  ==========================================================  =========  ====
SRAM    fields                                                      bits used  word
======  ==========================================================  =========  ====
``E``   ``G0`` rows t-4..t-1 (4 x 10), ``G1`` pair (2 x 10)         60         64
``O``   ``G0`` rows t-4..t-1 (4 x 10)                               40         64
``K``   ``G1`` word: 4 ``G1`` rows and 2 ``G2`` rows (6 x 10)       60         64
``K``   ``G2`` word: 4 ``G2`` rows and 2 ``G3`` rows (6 x 10)       60         64
``K``   ``G3`` word: 6 ``L3`` magnitudes (6 x 8)                    48         64
``A``   ``L0`` history, even column in bits 47:0 and odd column in  96         128
        bits 111:64 (2 x 6 x 8)
``B``   ``L1`` and ``L2`` history, as in ``A``                      96         128
``B``   ``N0`` ring rows 16-19, ``N1``, ``N2`` and ``N3`` rings     128        128
        (16 x 8)
``C``   ``N0`` ring rows 0-15 (16 x 8)                              128        128
======  ==========================================================  =========  ====

At W = 5 the ``K`` history word uses 32 of 64 bits and the ``A`` and ``B``
history words 64 of 128.

The combine keeps only the columns under new pixels: ``N0`` 16 to 271,
``N1`` 8 to 135, ``N2`` 4 to 67 and ``N3`` 2 to 33, each 16 >> k columns from
both ends of its row. The energy unit runs every column through the window and
the divider to keep its streams in order, but it builds mirrored terms only
for stored columns. A stored column j reaches a mirrored column when j < h or
j > M - 1 - h for a row of M columns, which within the accepted widths happens
only at octave 3 with h = 3:

======  =========  ===============  ============================================
band    columns    stored           mirrored terms at W = 7
======  =========  ===============  ============================================
``N0``  0 to 287   16 to 271        none
``N1``  0 to 143   8 to 135         none
``N2``  0 to 71    4 to 67          none
``N3``  0 to 35    2 to 33          column 2 takes column 0 for -1, column 33
                                    takes column 35 for 36
======  =========  ===============  ============================================

At W = 3 and 5 no term is mirrored. Results at unstored columns within h of a
row end need not follow the formula above, since the combine discards them.
The energy unit's testbench therefore compares E and N at stored columns only,
and it fails unless the first and last stored column of every band and the
rows inside the row clamp were among them.

Top
===

The top holds what the eight pipes share and everything that must stay on VDD
while the partitions are off. It is small (about 10,000 cells, an estimate),
and its units are spread over the channels and margins of the floorplan, each
beside the pins and partition edges that it serves.

==================  =====  ===========  ==============================================
module              count  clock        job and place
==================  =====  ===========  ==============================================
``pme_pix_port``    8      ``clk``      port register, two-entry skid buffer and port
                                        enable at the pipe's pins, transport stage
                                        beside the partition's pixel edge; kept
                                        whole through synthesis, so that each port
                                        keeps its own enable register
``pme_iso_clamp``   8      none         AND gates on VDD on every output of one
                                        partition, at the partition's two pin edges
``pme_qp_map``      1      ``clk``      capture register beside each partition's
                                        channel edge, transport, round-robin arbiter,
                                        log2, QP table, transport and output register
                                        for each pipe
``pme_csr_port``    1      ``csr_clk``  four-phase handshake, holding registers and
                                        synchronizers, in the east margin
``pme_csr_regs``    1      ``clk``      register file beside the mapper
``pme_part_feed``   8      ``clk``      beside each partition's channel edge, copies
                                        of ``MSK_CTRL`` and ``NORM_CONST`` that drive
                                        its ``rst_n``, ``cfg_norm_const`` and clamps
==================  =====  ===========  ==============================================

The copies in ``pme_part_feed`` follow the register file one cycle later.
Software cannot see the extra cycle, since its write reaches the core through
the register port's synchronizers. They exist because one register cannot reach
every partition and clamp within a cycle (see Timing budgets).

QP path
-------

A block energy leaves the partition's pooled-energy register (``blk_valid``)
and reaches the QP pins exactly 7 cycles later when no other partition
contends. Three of the stages only carry the signal across the die:

=====  ===============  =========================================  ============
cycle  register         place                                      wire before
                                                                   it (longest)
=====  ===============  =========================================  ============
0      ``blk_valid``    partition, at its channel edge
1      capture          after the clamp, beside the partition pin  under 10 um
2      transport        mapper input, at the notch's inner corner  352 um
3      arbitration      mapper                                     local
4      log2             mapper                                     local
5      table            mapper                                     local
6      transport        central channel or west margin             303 um
7      output           beside the QP pin                          303 um
=====  ===============  =========================================  ============

The longest inbound wire is from ``u_part4``, whose channel-edge pin is at
(64, 190) um, to the notch's inner corner at (404, 202) um: 340 + 12 = 352 um.
On the way out, the farthest QP pin is at a corner of the west edge, 404 + 202 =
606 um from the inner corner, and the stage-6 register stands halfway along
that route, so neither outbound stage has more than 303 um. The QP wires of
pipes 0 to 3 turn south from the central channel and cross their partitions
on M7 (about 200 um). Their stage-6 register stands in the channel at the
turn, so they stay under 303 um as well. Taking the mapper at the inner corner
overstates every distance, since the mapper region lies west of it.

Global placement does not keep the stage-6 registers halfway: their offset
nets reach all eight pipes, so any spot between the mapper and the output
register costs the same wire, and in release 1.3's first top (run clean13a)
pipe 7's stood beside its pins at the west edge, and its path from the
mapper failed setup by 31 ps after routing. The top's flow therefore sets
each pipe's stage-6 registers at the midpoint of the channel path from the
mapper's registers to the pipe's ``qp_valid`` pin before global placement,
and frees them for legalization after it (``flow/scripts/top_regions.tcl``).
In the same way it sets each isolation clamp beside the partition output
that it takes, and each feed register with its output inverter beside the
partition input that it drives, so that no partition pin drives or is
driven across a channel (runs/views_liberty.rst, "The output tables below
5 fF").

Each stage gets the period less the register overheads, with the
clock-to-output and setup of a scan flop (``SDFHx1_ASAP7_75t_R``) from the
kit's slow Liberty:

=======================================  ======
item                                     ps
=======================================  ======
period                                   943
clock to output (estimate, with load)    70
setup                                    40
uncertainty                              28
left for wire and logic                  805
=======================================  ======

Buffered wire on M4 to M7 in ASAP7 at the slow corner costs about 100 to
150 ps per 100 um (an estimate). With the slower figure and 5% OCV on the
wire, the margins are:

==========================  ======  ==============  ======================
stage                       wire    wire delay      margin (150 ps/100 um)
==========================  ======  ==============  ======================
2, transport in             352 um  352 to 528 ps   805 - 554 = 251 ps
6 and 7, transport out      303 um  303 to 455 ps   805 - 477 = 328 ps
==========================  ======  ==============  ======================

Stage 1 is bounded by the partition's output budget instead (424 ps left to
the top, of which the clamp takes about 20 ps and setup 40 ps), and the
output register is bounded by the QP port budget (943 - 420 - 28 = 495 ps
for clock to output and the pin buffer). The arbiter (8 requests and a 15-bit
select), the leading-one search over 14 bits and the 64-entry table read are
each far shorter than a cycle.

Pixel path
----------

Each pipe's pixels pass the port register at the pins and the transport stage
beside the partition's pixel edge, then the partition's own input register.
Pipes 0 to 3 enter right under their partitions and pipe 4 within about
150 um of ``u_part4``. Pipes 5 to 7 run along the north margin, at most about
400 um (600 ps at 150 ps per 100 um, 630 ps with OCV), so one cycle carries
them with 175 ps to spare.

As built
========

The figures of the released layouts of release 1.2, from its clean-checkout
run (commit 1232106, runs/release_1_2.rst): signoff's whole runs of each
level, the views (``make views``), the census (``make census``) and the own
checks. Release 1.1's are in runs/clean_run.rst. Release 1.4, the
release, not signed off, has the signoff figures of its best routed
database in runs/release_1_4.rst ("Release 1.4 on its best routed
database, not signed off"); this table was not remade for it.

================================  ====================================================  ===========================
figure                            as built                                              from
================================  ====================================================  ===========================
partition outline                 107.856 x 178 um, 19,198 um2                          goals
partition utilization             52.1% (3,350 um2 of cells, 6,320 um2 of SRAM, core    design report
                                  18,575 um2); 52.4% in signoff's figure
partition cells                   19,740 placed without taps and fill, 17,316 in        design report; size; census
                                  signoff's count, 770 hold cells
top outline                       627 x 418 um less the 209 um notch, 218,405 um2       goals
top cells outside the partitions  10,642 placed, 7,488 in signoff's count, 928 hold     design report; size; census
                                  cells
whole block                       168,562 cells placed, 48 SRAMs                        design report
partition clock insertion         227.4 / 178.0 / 151.3 ps mean register arrival (SS /  partition views
                                  TT / FF)
top clock insertion               ``clk`` 607.0 / 459.9 / 375.4 ps, ``csr_clk`` 150.7   top views
                                  / 118.8 / 100.1 ps
port registers from the mean      partition 19.3 ps, top 41.6 ps (limit 47.15)          clocks
clock pin slew (TT)               partition 51.6 ps, top 55.8 ps (limit 60)             clocks
setup / hold                      partition +50.9 / +12.1 ps, top +42.9 / +8.8 ps;      slack; flat timing
                                  flat +42.9 / +8.8 ps
power (TT, workload)              partition 43.83 mW; top 358.81 mW with the eight      power
                                  partitions
static drop at peak               partition 0.35% (VDD); top 0.86% (VDD_MSK), 0.95%     ir; ir table
                                  (VDD), 1.12% (VSS); along a path at 1.25 x peak
                                  1.51% (VDD_MSK), 1.18% (VDD), 1.67% (VSS)
================================  ====================================================  ===========================

Floorplan
=========

The derivation below starts from the size estimates. The first placed
partition changed two of its results, and the flow uses the measured ones:

==============================  ====================  ==========================
figure                          from the estimates    as built
==============================  ====================  ==========================
partition outline               104 x 178 um          114 x 178 um
s (side of the notch square)    202 um                219 um
top outline                     606 x 404 um          657 x 438 um
outline area                    204,020 um2           about 239,800 um2
supply columns of a partition   26 and 78 um          5, 31, 57, 83, 109 um
==============================  ====================  ==========================

At 104 um the placed partition already stood at 54.8%, and the clock tree and
hold repair add about 2.5 points, so the width grew to 114 um (50.4% at
placement, 53.2% after global route at a window of 7). The south row then
sets s = (12 + 5 x 114 + 4 x 12 + 26) / 3, rounded up to 219 um. Channels stay
at 12 um. The supply columns first stood at 31 and 83 um. The first routed
partition then read 3.2% of drop at signoff against its 0.4%, mostly in the
M6 straps that carried current up to 31 um sideways, so the columns are now
26 um apart and the partition's M5 and M6 straps are denser and wider (see
Power). The tables below keep the first derivation for reference.

Partition outline
-----------------

The partition's outline is set by its 52% utilization, counted as in the
sign-off figure (standard cells and macros over the core):

==================================  ==========================================
item                                value
==================================  ==========================================
standard cells                      22,000 x 0.15 um2 = 3,300 um2 (estimate)
SRAM                                3 x 16.72 x 42 + 3 x 16.72 x 84 =
                                    2,107 + 4,213 = 6,320 um2
core at 52%                         (3,300 + 6,320) / 0.52 = 18,500 um2
height                              5 + 42 + 42 + 84 + 5 = 178 um
width                               18,500 / 178 = 104 um
utilization of 104 x 178 um         9,620 / 18,512 = 52.0%
==================================  ==========================================

The height is one column of SRAMs (42 + 42 + 84 = 168 um) with 5 um at each
end for the rows and pins along the short edges. The 0.15 um2 average cell
area is replaced by the synthesized average once there is one.

Every SRAM pin is on one long edge of the macro (M4). The six macros have
3 x 42 + 3 x 84 = 378 um of pin edge, and the two columns along the long
sides of the partition have 2 x 168 = 336 um, so one 256x128 must stand in
the logic area (review item R7). We keep the first arrangement of the
architecture, counted from the pixel edge:

==============  ==============================================  ============  ==============
place           SRAMs (plan name)                               orientation   pins face
==============  ==============================================  ============  ==============
west column     ``E`` (y 5-47), ``K`` (47-89), ``A`` (89-173)   FN            east
east column     ``O`` (y 5-47), ``B`` (89-173)                  N             west
centre line     ``C`` (x 43.6-60.4, y 89-173)                   N             west
==============  ==============================================  ============  ==============

Coordinates are in um from the partition's south-west corner in orientation N.
The octave-0 SRAMs ``E`` and ``O`` face each other across the reduce logic at
the pixel end, ``K`` sits beside ``E`` for the coarse pipe, and the three
256x128 macros hold the histories and result rings at the channel end, next to
the energy and combine logic and the block-energy pins. The lane between ``A``
and ``C`` holds the ``L0`` energy, which reads ``A`` and writes the ``N0``
ring in ``C``. The combine reads ``C`` and ``B``, whose pins face the two
lanes beside ``C``, and each read is registered at the macro before it
crosses ``C`` on M5 and M6. The 42 um of the east column between ``O`` and
``B`` is logic area.

Signal pins are on M5 on the two short edges only. The long edges carry the
SRAM columns, and the supply pins are on M6 at the via-stack columns (see
Power).

=====================  =====  ======================================================
edge (orientation N)   pins   ports
=====================  =====  ======================================================
south, pixel edge      14     ``pix_valid``, ``pix_data[9:0]``, ``pix_sot``,
                              ``pix_eot``, ``pix_ready``
north, channel edge    39     ``clk`` (in the middle), ``rst_n``, ``blk_valid``,
                              ``blk_energy[13:0]``, ``sts_frame_err``,
                              ``cfg_norm_const[15:0]``, ``scan_en``,
                              ``scan_in[1:0]``, ``scan_out[1:0]``
east, west             0
=====================  =====  ======================================================

Top outline
-----------

The outline is a 3:2 rectangle with a notch of W/3 by H/2 at its north-east
corner, so with s = H/2 it is five s-by-s squares. The south row of five
partitions runs under the notch, so it sets s:

==================================  ==========================================
item                                value
==================================  ==========================================
s                                   12 (south margin) + 178 + 12 (under the
                                    notch) = 202 um
W, H                                3s = 606 um, 2s = 404 um
notch                               202 x 202 um
area                                606 x 404 - 202 x 202 = 204,020 um2
south row                           12 + 5 x 104 + 4 x 12 = 580 um, leaving
                                    a 26 um east margin
north row                           12 + 3 x 104 + 2 x 12 = 348 um, leaving
                                    56 um to the notch
north margin                        404 - (202 + 178) = 24 um
partitions' share of the outline    8 x 18,512 / 204,020 = 73%
==================================  ==========================================

Channels between partitions are 12 um, and so are the south and west margins
and the strip between the south row and the notch. The 56 um between
``u_part7`` and the notch hold a 12 um channel beside ``u_part7`` and the 44 um
region (x 360 to 404 um) that holds the QP mapper and the register file,
with its south-east corner at the notch's inner corner.

==============  ============  ==================  ===========
instance        row           lower-left (um)     orientation
==============  ============  ==================  ===========
``u_part4``     south         (12, 12)            N
``u_part0``     south         (128, 12)           N
``u_part1``     south         (244, 12)           N
``u_part2``     south         (360, 12)           N
``u_part3``     south         (476, 12)           N
``u_part5``     north         (12, 202)           FS
``u_part6``     north         (128, 202)          FS
``u_part7``     north         (244, 202)          FS
==============  ============  ==================  ===========

With FS the north row's channel edges face south, so every channel-edge pin
meets the central channel (y 190 to 202 um), which runs the whole width
between the west and east edges. It carries the clock trunk, the clamps and
capture registers of the channel-edge outputs, the copies of the control
registers, and the buses between the partitions and the mapper. At its busiest
cut, just west of the mapper, about 190 wires (96 block-energy and status
bits, 42 QP bits, the configuration bus and the scan wires) cross it, against
about 430 horizontal tracks on M4 and M6 (an estimate).

===================  ==========================  ================================================
region               extent (um)                 holds
===================  ==========================  ================================================
central channel      y 190-202                   clock trunk, channel-edge clamps and capture
                                                 registers, control copies, buses
mapper region        x 360-404, y 202-404        ``pme_qp_map`` core, ``pme_csr_regs``
south margin         y 0-12                      pixel ports and QP output registers of pipes
                                                 0 to 3, transport stage of pipe 4
west margin          x 0-12                      pin registers of pipes 4 to 7
north margin         y 380-404                   transport stages and clamps of pipes 5 to 7
east margin          x 580-606, y 0-202          ``pme_csr_port``, clock entry
channels in a row    12 um wide                  clock branches and wires between the central
                                                 channel and the margins
===================  ==========================  ================================================

Top pins:

==========================  =====  ==============================================
edge                        pins   ports
==========================  =====  ==============================================
south (M5)                  84     pipes 0 to 3, 21 each, under ``u_part0`` to
                                   ``u_part3``
west (M4)                   84     pipe 4 in the lower half, pipes 5 to 7 in the
                                   upper half
east, below the notch (M4)  117    ``clk``, ``csr_clk``, ``rst_n``, ``csr_rst_n``,
                                   the register port (75), ``test_mode``,
                                   ``scan_en``, ``scan_in[17:0]``,
                                   ``scan_out[17:0]``
north, notch edges          0
==========================  =====  ==============================================

A pipe's 21 pins are its 14 pixel pins and its 7 QP pins. ``clk`` enters at the
east end of the central channel (y about 196 um).

Outline derivation
------------------

Both outlines follow from one figure, the partition's width, which is
``PART_WIDTH`` in ``flow/outline.mk``. The height stays at 178 um, because the
west column sets it: ``E``, ``K`` and ``A`` stack 168 um of macro with a
1.08 um gap in a core of 175.77 um (651 rows), and the 6.7 um left over lies
inside the macros' 4 um halos. A lower partition would save at most those
6.7 um (about 4% of its area) and would move every vertical figure of the top,
from the central channel to the M8 strap that feeds it.

The width is set for 52% utilization in the design report's measure, which
counts the standard cells without taps and fill, and the SRAMs, over the core.
It is rounded down to the 48 nm M5 pitch, which keeps the utilization at 52%
or a little above, and it is at most 114 um, where the partition reaches its
locked die area of 20,292 um2. On the M5 pitch, every partition starts on the
pin grid and the channels stay at 12 um exactly. In the top, the south row of
five partitions with the 12 um west margin, four channels and the 26 um east
margin sets 3s, and the notch must stand a 12 um margin above the south row,
so s is at least 202 um. Each core is 1.08 um inside its die. The corners of
the top's core and the north edge of the partition's are written on whole
sites (0.054 um) and rows (0.27 um), and the floorplan trims the partition's
east edge to whole sites.

Three figures of the grid move with the outline. The partition's five supply
columns are centred, at most 26 um apart, and each stands at least one M5
strap pitch (2.7 um) inside the core, because the M6 straps end at the last
M5 strap. The bumps stay on the 50 um grid centred on the top's bounding box,
at every site whose 20 um pad lies inside the outline, and the M9 pattern is
turned so that a VDD strap runs under the middle of every bump column.

``flow/outline.py`` holds these rules. The flow takes ``DIE_AREA``,
``CORE_AREA``, the supply columns and the M9 phase from it at make time, and
the bump list, the notch of the top's abstract and the floorplan check read
the same figures, so the width is the only number to change. A trial at
another width gives ``PART_WIDTH`` on make's command line. ``make
outline-check`` checks the rules at that width: channels of at most 12 um,
the east margin of 26 um, the 44 um mapper region, the strip under the notch,
every partition 12 um inside the outline, and both locked die areas.

As a worked example, the released partition holds 3,994 um2 of cells (design
report, see As built). 52% then needs a core 112.85 um wide and a partition of
115.008 um, over the ceiling, so the width stays at 114 um and the
utilization at 52.5%. At 114 um the rules give the release 1.1 outlines
exactly. ``make outline CELL_AREA=3994 OUTLINE_TITLE='release 1.1'`` prints
the table below, and the same command with another cell area prints it for
the width that area needs:

=====================  =================================================  ===============================
figure                 rule                                               release 1.1
=====================  =================================================  ===============================
cells (design report)  measured                                           3,994 um2
SRAM                   3 x 16.72 x 42 + 3 x 16.72 x 84                    6,320 um2
core at 52%            (cells + SRAM) / 0.52                              19,835 um2
core height            651 rows of 0.27 um                                175.77 um
core width at 52%      core / core height                                 112.85 um
partition width        core width + 2.16, down to 48 nm, at most 114      114 um
partition die          width x 178, ceiling 20,292 um2                    20,292 um2
partition core         2071 sites x 651 rows                              111.834 x 175.77 um, 19,657 um2
utilization            (cells + SRAM) / core                              52.5%
supply columns         5, centred, at most 26 um apart                    5, 31, 57, 83, 109 um
channel                partition pitch - width                            12 um
south row              12 + 5 x width + 4 x channel                       630 um
s                      (south row + 26) / 3 up to whole um, at least 202  219 um
top outline            3s x 2s less the s x s notch                       657 x 438 um less 219 x 219 um
east margin            3s - south row                                     27 um
strip under the notch  s - (12 + 178)                                     29 um
north margin           2s - (12 + 2 x 178 + 12)                           58 um
mapper region          2s - north row - channel                           48 um
outline area           5s^2 (bounding box 6s^2, ceiling 287,766 um2)      239,805 um2 (287,766 um2)
bumps                  50 um grid centred, pad inside                     92: 46 VSS, 24 VDD, 22 VDD_MSK
=====================  =================================================  ===============================

Note that the bumps change in steps. Below about 3,430 um2 of cells the width
falls under 108.8 um and s to 210 um. The pads of the highest bump row then
reach the north edge, and the sites fall from 92 to 84 (20 of them VDD_MSK).

Release 1.2 takes the width from the partition of run part13c, which holds
3,343 um2 of cells at 109.872 um (51.4%). ``make outline CELL_AREA=3343
OUTLINE_TITLE='release 1.2'`` gives 107.856 um, and the top shrinks to
627 x 418 um with 84 bump sites. The VDD_MSK rail keeps 20 bumps for eight
partitions, so the drop is read again on the release build:

=====================  =================================================  =========================================
figure                 rule                                               release 1.2
=====================  =================================================  =========================================
cells (design report)  measured                                           3,343 um2
SRAM                   3 x 16.72 x 42 + 3 x 16.72 x 84                    6,320 um2
core at 52%            (cells + SRAM) / 0.52                              18,583 um2
core height            651 rows of 0.27 um                                175.77 um
core width at 52%      core / core height                                 105.72 um
partition width        core width + 2.16, down to 48 nm, at most 114      107.856 um
partition die          width x 178, ceiling 20,292 um2                    19,198 um2
partition core         1957 sites x 651 rows                              105.678 x 175.77 um, 18,575 um2
utilization            (cells + SRAM) / core                              52.0%
supply columns         5, centred, at most 26 um apart                    4.328, 29.128, 53.928, 78.728, 103.528 um
channel                partition pitch - width                            12 um
south row              12 + 5 x width + 4 x channel                       599.28 um
s                      (south row + 26) / 3 up to whole um, at least 202  209 um
top outline            3s x 2s less the s x s notch                       627 x 418 um less 209 x 209 um
east margin            3s - south row                                     27.72 um
strip under the notch  s - (12 + 178)                                     19 um
north margin           2s - (12 + 2 x 178 + 12)                           38 um
mapper region          2s - north row - channel                           46.432 um
outline area           5s^2 (bounding box 6s^2, ceiling 287,766 um2)      218,405 um2 (262,086 um2)
bumps                  50 um grid centred, pad inside                     84: 42 VSS, 22 VDD, 20 VDD_MSK
=====================  =================================================  =========================================

Note that the cell area moves a little with the outline itself, so the
utilization of a partition built at this width is measured again in its
design report.

Release 1.3 builds the energy window at W = 7 ("Energy window") and takes
the width from the width-7 trial, whose final database holds 3,762.3 um2 of
cells. ``make outline CELL_AREA=3762.3 OUTLINE_TITLE='release 1.3'`` gives
112.464 um, within the 114 um that the die-area ceiling allows, and the top
grows to 651 x 434 um with 92 bump sites:

=====================  =================================================  =========================================
figure                 rule                                               release 1.3
=====================  =================================================  =========================================
cells (design report)  measured                                           3,762 um2
SRAM                   3 x 16.72 x 42 + 3 x 16.72 x 84                    6,320 um2
core at 52%            (cells + SRAM) / 0.52                              19,389 um2
core height            651 rows of 0.27 um                                175.77 um
core width at 52%      core / core height                                 110.31 um
partition width        core width + 2.16, down to 48 nm                   112.464 um
partition die          width x 178, ceiling 20,292 um2                    20,019 um2
partition core         2042 sites x 651 rows                              110.268 x 175.77 um, 19,382 um2
utilization            (cells + SRAM) / core                              52.0%
supply columns         5, centred, at most 26 um apart                    4.432, 30.332, 56.232, 82.132, 108.032 um
channel                partition pitch - width                            12 um
south row              12 + 5 x width + 4 x channel                       622.32 um
s                      (south row + 26) / 3 up to whole um, at least 202  217 um
top outline            3s x 2s less the s x s notch                       651 x 434 um less 217 x 217 um
east margin            3s - south row                                     28.68 um
strip under the notch  s - (12 + 178)                                     27 um
north margin           2s - (12 + 2 x 178 + 12)                           54 um
mapper region          2s - north row - channel                           48.608 um
outline area           5s^2 (bounding box 6s^2, ceiling 287,766 um2)      235,445 um2 (282,534 um2)
bumps                  50 um grid centred, pad inside                     92: 46 VSS, 24 VDD, 22 VDD_MSK
=====================  =================================================  =========================================

``make outline`` prints the width at 52% as it comes out and fails when the
die-area ceiling cannot hold it, so a partition that needs more than 114 um
is never narrowed to fit. At 4,000 um2 of cells it asks for 115.056 um and
fails, which ``make outline-check`` confirms on every run.

Clocking
========

==================  ===========  ========  ===================================
clock (SDC name)    port         period    modes
==================  ===========  ========  ===================================
``clk``             ``clk``      943 ps    ``func``, ``iso``
``csr_clk``         ``csr_clk``  5.0 ns    ``func``, ``iso``
``shift_clk``       ``clk``      10 ns     ``shift``
``shift_csr_clk``   ``csr_clk``  10 ns     ``shift``
==================  ===========  ========  ===================================

``clk`` enters on the east edge at the end of the central channel and runs
west along the channel as one trunk. It branches at the x of each partition
pair (64, 180 and 296 um) and of ``u_part2`` and ``u_part3`` (412 and
528 um) to the partition's clock pin, which is in the middle of its channel
edge, and to the top's registers near that partition, reaching the margins
through the channels between partitions. The farthest top register, at the
north-west corner, is about 810 um of tree from the pin.

Inside the partition one tree runs from the clock pin over the whole
partition. The SRAM clock pins are left off the tree while it is built and
are then hung on the register tree, beside the registers that catch their read
data, because a separate macro tree spreads the macros' arrivals away from
the registers and costs hold buffers.

Synthesis gives each register enable one ICG, and the largest gate clocks
1,277 registers. In release 1.1 the tree builder hung five buffer levels
behind that gate and padded the other gates' branches with delay buffers to
match, and the partition's mean insertion came to 343.4 ps at SS, against an
estimate of 150 ps. Since release 1.2 the tree is built differently:

* Every gate with more than 120 registers is copied ahead of the tree, and
  its registers are shared among the copies by halving their placement along
  its longer side, so that no gate needs more than two levels behind it. The
  gates are ICGx2 in SLVT.
* The tree is SLVT from the port to the port taps, the SRAM buffers and the
  slew repairs. LVT taps on an SLVT tree kept the port registers at the mean
  at SS but put them 40 ps early at FF, because the two flavours scale
  differently between the corners.
* The tree builder pads no branch (``-no_insertion_delay``) and hangs no dummy
  loads on light leaves. The gated and free branches then differ by some tens
  of ps, which the port taps and the hold repair absorb.

A BUFx16f named as the root buffer cut the mean by 10 ps, but the tree
builder used it on every level of every gated net, and with gates split at
60 registers the tree took 6.17 mW on the workload against 3.96 mW in
release 1.1 (run part12). Without it, with gates split at 120 registers and
without dummy loads, the tree stage reads 3.94 mW (trial part_pw6).

The scan chains follow the tree. They are stitched after global placement by
clock-gate group and by clusters of about a leaf's size, and once the tree is
built the flops between each chain's two ends are regrouped by the net that
clocks them. A shift hop between two flops on one leaf shares its whole clock
path and has some 15 ps of hold slack at FF with no cell, while a hop between
two gates needed an HB4xp67 nearly every time. The chains keep their
release 1.1 ends, which are port registers on taps of their own. The trials
behind these choices are in the release 1.2 run record.

Hold is repaired twice, at the tree stage on the placement estimate and at the
routed ECO on extracted wires, each to a margin over the 8 ps hold
uncertainty. Each margin is the drift of hold slack from that stage to
signoff's extraction, plus the 5 ps that signoff must show, plus what flat
timing loses against the level alone. The drifts and losses were read on the
release 1.1 build, endpoint by endpoint, on ``D`` and ``SI`` pins that the
tree stage had left within 40 ps of its margin.

=================  ==================  ========  =========  ======
stage              drift to signoff    signoff   flat loss  margin
=================  ==================  ========  =========  ======
partition tree     4 ps (95% of pins)  5 ps      5.2 ps     14 ps
partition ECO      0.5 ps              5 ps      5.2 ps     11 ps
top tree           3.6 ps (95% of SI)  5 ps      0.7 ps     10 ps
top ECO, func      see below           5 ps      6.4 ps     18 ps
top ECO, shift     3.5 ps              5 ps      0.7 ps     10 ps
=================  ==================  ========  =========  ======

The tree stage covers the drift of 19 endpoints in 20 (3.9 ps on ``SI``,
4.1 ps on ``D``). The rest, up to 15.9 ps on one shift path and on SRAM
address pins, is left to the routed ECO, which sees the true wires and whose
own figure matched signoff's within 0.5 ps in release 1.1 (20.21 against
20.2 ps). Flat timing read hold inside ``u_part7`` 5.24 ps worse than the
partition alone, up to 4.2 ps worse in ``u_part4`` and 3.3 ps in ``u_part1``,
and not at all in three partitions. The median endpoint loses nothing. A margin of 16 ps at the tree stage would
take every shift hop on one leaf and double the hold cells.

At the top, the flat loss is the 6.4 ps by which flat timing's reference
register comes earlier than the top's own on the pixel inputs, and the
routed ECO repairs every functional path to 18 ps on its extraction
(flow/pme_top/top.mk), which covers the 5.6 ps drift of ``D`` pins (95%)
from the tree stage as well. The tree stage therefore needs to hold only the
shift links, whose drift is 3.6 ps, and works to 10 ps. Until release 1.3's
first tops it worked to 17 ps on every path, and every shift link between
two flops on one leaf with no wire between them (12.8 to 13.0 ps of slack at
FF) took a hold cell: with the feed registers beside the partition pins and
the pixel ports kept whole, 328 hold chains ended on ``SI`` pins at the tree
stage against 104 in release 1.2 (trial top13t). The ECO's shift pass works
to 10 ps: signoff's 5 ps, the 3.5 ps by which its extraction read better
than signoff's, and 1.5 ps to spare. Two classes
need more than the margin gives. The pixel inputs get a last pass with their
minimum input delay 10 ps earlier. The top's ECO routes the whole level
again, and on the trials that reroute alone moved single chain links by
5 ps. So a last stage on the routed top (flow/scripts/hold_vt_swap.tcl)
reads hold on the stage's own extraction and moves the launching flop of
every path under 8 ps (the 5 ps asked, 0.7 ps of flat loss on shift paths
and 2 ps to spare) to a slower flavor of the same cell. The flavors share
their layout, so no wire changes, and a swap stands only where the flop's
outputs keep the setup margin.

The stage judges the paths into the partitions with a hold uncertainty of
its own on their clock pins: the SDC's 8 ps plus what the top's signoff view
of a partition input loses against flat timing at FF. Release 1.2's views
lost 13.8 to 14.8 ps on the top's worst partition inputs, so the stage used
8 + 14.8, rounded up to 23 ps. That loss was the model writer's: its setup
and hold arcs left out the 5% derates, and it was written with no
transition at the clock pin (runs/views_liberty.rst). With the arcs timed
again on the netlist, ``make views-check`` reads every input's hold within
0.2 ps of the netlist at SS and FF. Inside release 1.2's routed top (``make
views-top-pins``), the five worst partition inputs read 1.5 to 2.3 ps better
than flat timing (``u_part1/cfg_norm_const[10]`` +11.63 against +9.75 ps)
and no input more than 5.55 ps (``u_part7/rst_n``), because the partition's
tables see an ideal edge at the pin where flat timing sees the top's and the
partition's wires as one net. The partitions' clock pins therefore carry
8 + 5.55, rounded up to 14 ps (``TOP_ECO_VT_PARTITION_UNCERTAINTY`` in
flow/pme_top/top.mk). The figure follows the largest input hold that
``views-top-pins`` reads better than flat timing at FF on the routed top
that the stage works on.

The top's tree is balanced against each partition's own insertion delay,
taken from the partition's timing view, so that a partition's registers and
the top's registers see the same arrival. The top therefore reaches a
partition's clock pin earlier than its own registers by that insertion delay
(about 150 ps inside the partition against about 300 ps to the top's farthest
registers, both estimates). Port budgets count from the mean arrival, so
at each level the registers at the ports hang at the depth of the mean.

The top's mean insertion therefore follows the latest partition: its pin
arrival plus the partition's own insertion, which the tree builder matches
on the top's register tree with delay buffers at its root. In release 1.2 the
farthest partitions (``u_part4`` and ``u_part5``) sat behind 11 trunk stages
of 341 ps over about 560 um, 0.61 ps/um, and the mean came to 607.0 ps at SS
against the 620 ps target. Before the release 1.3 top was built, the mean at
the wider outline was derived from that figure:

=================================================  ==========  ========================================
step                                               SS (ps)     source
=================================================  ==========  ========================================
release 1.2 mean ``clk`` insertion                 607.0       views of release 1.2
longer trunk to ``u_part4``                        +13.2       east edge 24 um out, pin 2.3 um east,
                                                               21.7 um at 0.61 ps/um
partition insertion at W = 7                       -2.5        224.9 ps in the width-7 trial's views,
                                                               against 227.4 ps
port repeaters in BUFx12f                          -21         release 1.2's tree stage database
expected mean                                      about 597
=================================================  ==========  ========================================

Without the last step the mean would have come to about 618 ps, within 2 ps
of the target, so the trunk itself was made faster. The clock port drives a
BUFx12 at the pin, and ``repair_clock_nets`` then strings repeaters about
80 um apart to the two tree roots in the middle of the die. It picks a
BUFx6f, which on release 1.2's tree took 26 to 37 ps a stage at SS. The
tree stage now sizes those repeaters to ``CLOCK_REPEATER_BUFFER``
(BUFx12f). On release 1.2's tree stage database that took every arrival of
the top and of the partitions 21 ps earlier at SS, on the placement
estimate. A BUFx16f gave 13 ps and a BUFx24 made it 5 ps later, because
their input pins load the stage ahead. All arrivals move together, so the
balance between the partitions and the top's registers is unchanged.

The tree builder does not do that by itself. On the first routed top the
pixel-port registers in the die's margins, 100 to 200 um from the nearest
trunk, arrived up to 137 ps after the mean at SS. After the tree is built, each
cluster of port registers that is off the mean therefore gets a buffer of its
own, fed from the trunk net whose arrival plus the wire to the cluster comes in
just early, and then delay buffers until the cluster's midpoint is within
15 ps of the mean at SS. A feed buffer beside the trunk's driver carries the
long wire, so that the trunk keeps its load and the other registers their
arrival. A tap never crosses a clock gate, and the partition's ingress skid
registers keep a mux enable rather than a gate so that they can be moved.

At the top, each pixel port's skid and carry registers go on the taps with its
port registers (``PORT_CLOCK_UNITS``), so that the whole port is clocked as
one group. Left on the tree, they stood 60 to 140 ps after the port registers
at FF, and hold repair filled every path out of a port register (655 of the
894 hold cells on ``D`` pins of top12). Moving some 600 registers moves the
mean, so the taps aim at the mean of the registers that stay on the tree. A
cluster that no trunk net reaches in time by the wire estimate takes the
earliest net, and a tap fed from the trunk that still comes out late gets one
new feed, since the ECO's trim can only take off delay buffers.

Flat timing reads the same SDC on the flattened design, so its port budgets
count from the mean arrival over every register of the top and of the eight
partitions. The budgets count from the mean rather than from a pin because
that is what the chip's budgets assume: a register at the port that is late
against the mean loses exactly that much from the outside budget, which the
flat hold misses at FF on the first routed top showed (-9.6 ps on 14
pixel-input registers that arrived 95 ps late). Signoff at the top counts from
the mean of the top's own registers, with each partition a timing view.

The two means are not the same, and each is stood in for by one register's
clock pin, the one nearest the mean. On the path from ``pix_data[40]`` to
pipe 4's port register at FF in the release 1.0 run, signoff at the top
counts from ``g_pipe[6].u_pix_port.port_word[1]``, whose early arrival is
422.3 ps, and read +3.2 ps; flat timing, where the partitions' registers are
nearly all of them, counts from a pin at 415.9 ps and read -3.2 ps. The
partition's own tree scales less from SS to FF than the top's (its mean
insertion is 343.4 ps at SS and 203.9 ps at FF, a ratio of 0.594, against
0.620 for the top's registers); by those ratios partitions balanced at SS sit
some 9 ps early at FF, and flat timing's reference with them.

Each pixel input needs about 68 ps of data delay at FF whatever the skew:
the SDC's 5% early and late derates open 53 ps between the reference pin's
early arrival and the port register's late one on some 450 ps of tree, and a
path from an input port shares no clock path with its register, so it gets
no reconvergence credit. The top's ECO stage therefore repairs the pixel
inputs last with their minimum input delay 10 ps early, which covers flat
timing's earlier reference and the spread between the stage's extraction and
signoff's, and with buffers only: a delay cell from the general pass gave
``pix_data[67]`` 160.2 ps at SS on a path with 68.1 ps of hold slack at FF,
and cells that overshoot and grow so much from FF to SS are what took setup
when more margin was tried with them (trial pme_top_s6; runs/flat_hold.rst).

``csr_clk`` enters beside ``clk`` and clocks only ``pme_csr_port`` in the east
margin. In shift both pins carry the 10 ns shift clocks through the same
trees, with ``test_mode`` high.

=============================  ==============================================
item                           value
=============================  ==============================================
uncertainty                    28 ps setup, 8 ps hold, on every clock
OCV                            5% early and late on cells and nets, with
                               clock reconvergence pessimism removed
SRAM instances                 10% (typical-only view)
corners                        SS 0.63 V 100 C and FF 0.77 V 0 C, both for
                               setup and hold
=============================  ==============================================

``clk`` and ``csr_clk`` are asynchronous. No clock group is declared between
them, because it would drop the bound on the crossings. Every path between
the two clocks, and from ``rst_n`` and ``csr_rst_n`` to their synchronizers,
gets ``set_max_delay -ignore_clock_latency`` of 943 ps and a
``set_false_path -hold``. The address, write data and read data are launched
no later than the request or acknowledge that qualifies them, and are used at
least one cycle after that signal leaves its two-flop synchronizer, so 943 ps
is enough in either direction. The request and data cross from the east
margin to the register file (about 350 um) well within it.

Power
=====

====================  ============================  ===========================================
net                   supplies                      grid
====================  ============================  ===========================================
VDD (0.7 V)           the top's cells: pixel        M1 and M2 rails in the channels and margins,
                      ports, clamps, QP mapper,     narrow M8 and M9 straps, via stacks only
                      register port and file,       outside the partitions
                      top clock tree
VDD_MSK (0.7 V)       the eight partitions with     partition grid M1 to M6 with pins on M6;
                      their SRAMs and trees, off    top M8 and M9 with via stacks to the pins
                      when the board switches it
VSS                   both                          as each supply, joined in metal through
                                                    the via stacks
====================  ============================  ===========================================

Bumps
-----

Bump sites are on a 50 um grid over the outline outside the notch, with
centres at x = 25 + 50i and y = 25 + 50j um. That gives 12 columns and
8 rows, 96 sites, of which the 16 with x and y above 404 and 202 um fall in
the notch:

==========  =====  ==============================================
rail        sites  rule
==========  =====  ==============================================
all         80     96 - 16
VSS         40     alternate sites (i + j even)
VDD         20     the other sites of each row, alternating with
                   VDD_MSK
VDD_MSK     20
==========  =====  ==============================================

The map and the phase that we assume are in the integration notes. Each bump
is given to signoff as source points on every M9 strap of its net that
crosses a 20 x 20 um square centred on the site, the landing pad assumed
until the package drawing gives it. The platform gives M8 and M9 no
resistance, so the flow sets them to the extraction rules' values before any
drop analysis.

Peak power and drop
-------------------

Peak power is the workload with all eight pipes on a noise-textured source.
The SRAM figures are the statement's. The logic figure is an estimate for
22,000 cells at 1.06 GHz and 0.7 V, built from the kit's typical Liberty:

==========================  ==================================================  =======
part                        basis                                               mW
==========================  ==================================================  =======
SRAM                        3 x 2.0 + 3 x 3.0                                   15.0
flop clock pins             4,400 flops (20% of the cells) x 0.75 fJ of         3.5
                            internal energy a cycle (``SDFHx1``)
clock net                   about 3.6 pF (4,400 x 0.48 fF of pin and 1.5 pF     1.9
                            of wire) x 0.7^2 V^2 x 1.06 GHz
clock buffers               internal energy                                     0.3
other cells                 17,600 cells x 10% toggling a cycle x 1.5 fJ        2.8
partition, total                                                                23.5
==========================  ==================================================  =======

Eight partitions draw 8 x 23.5 = 188 mW, which is 269 mA on VDD_MSK at 0.7 V
(34 mA a partition) and 13.4 mA for each of the 20 VDD_MSK bumps, 16.8 mA at
1.25 times peak. The top draws about 4 mW on VDD at the same rate per cell
(6 mA, well under 1 mA a bump). All of these are estimates until signoff's
power check runs on the workload.

The routed partition draws 44.1 mW on the workload, almost twice the
estimate. We split signoff's instance report (``power/instances.tsv`` of the
whole ``pme_part`` run on the routed partition, 44.15 mW, TT) by instance
name and cell: clock tree is the tree's buffers, loads and delay buffers
(``clkbuf*``, ``clkload*``, ``delaybuf*``) and the clock gates (``ICG*``),
hold buffers are the repair's ``hold*`` instances, registers are the scan
flops, and logic is every other cell.

==================  ========  ========  ===================================================
group               plan mW   run mW    note
==================  ========  ========  ===================================================
clock tree          2.2       3.88      1,380 cells; the plan's clock net and buffers
hold buffers        0         0.56      6,378 cells, not in the plan
SRAM                15.0      33.01     15.0 counted by the specification plus 18.0 from
                                        the macros' own Liberty
registers           3.5       4.46      5,406 scan flops
logic               2.8       2.23
partition, total    23.5      44.15
==================  ========  ========  ===================================================

Almost all of the difference is the SRAMs. Signoff adds the specification's
2.0 and 3.0 mW to the power that the kit's SRAM Liberty already states (about
3.0 mW a macro at this rate), where the estimate counted the specification's
figure alone. The rest of the partition draws 11.1 mW against 8.5 mW planned,
mostly in the clock tree. The top run counts each partition at its own run's
figure, so VDD_MSK carries 8 x 44.17 = 353.4 mW (505 mA, 23 mA for each of the
22 VDD_MSK bumps as built) and VDD 7.4 mW (10.5 mA), both from the whole
``pme_top`` run.

Drop is linear in current, so the limit of 3% at 1.25 times peak power is
3% / 1.25 = 2.4% at peak, which is what signoff measures. The two levels'
drops add, and we share the limit between them:

=================================================  =====  =======
part                                               share  mV
=================================================  =====  =======
limit at 1.25 x peak                               3.0%   21.0
limit at peak                                      2.4%   16.8
partition: M6 pin columns to the M1 rails          0.4%   2.8
top grid: bumps to the partition pins and cells    2.0%   14.0
=================================================  =====  =======

VDD_MSK carries almost all the current, so it gets most of the M8 and M9
metal that VSS leaves, and VDD gets narrow straps. The widths come from an
early ``analyze_power_grid`` run on the first top floorplan, with the bump
sites as sources and each partition as a sink of 34 mA (review item R8).

Via-stack columns
-----------------

The via stacks from the top's M8 down to the partitions' M6 stand in five
columns per partition, each a VDD_MSK stack beside a VSS stack, at x = 5, 31,
57, 83 and 109 um from the partition's west edge, 26 um apart. The columns are
symmetric about the partition's centre, so they land at the same die x
whatever the orientation. The partition draws its VDD_MSK and VSS pins on its
M6 straps only at these columns, so its own check feeds it where the top does
and the M6 run between columns (at most 13 um to the nearer one) counts in its
0.4% (review item R9). Inside the partition, M6 straps of 0.544 um and M5
straps of 0.216 um every 2.7 um carry the current to the rails. The first
grid, with two columns 52 um apart and 0.288 um M6 straps every 5.4 um, read
3.2% at signoff. This one reads 0.25% on VDD and 0.20% on VSS (runs/part_route.rst).
Between the columns the M7 tracks are free, in corridors of about 25 um inside
a partition and 35 um across a channel.

Timing budgets
==============

Every boundary path between the levels starts and ends at a register, so each
level times its own part against a port budget. The partition's budgets are
its own configuration:

===================  ====================  =============================  ============================
partition ports      budget                left inside the partition      left to the top
===================  ====================  =============================  ============================
inputs (func)        35%, 330 ps           943 - 330 - 28 = 585 ps        330 ps: clock to output
                                                                          and wire
outputs (func)       45%, 424 ps           943 - 424 - 28 = 491 ps        424 ps: clamp, wire, setup
all (shift)          30% of 10 ns, 3 ns
===================  ====================  =============================  ============================

Three rules for the top follow from these figures at 150 ps per 100 um:

* Into a partition, 330 ps less 70 ps of clock to output leaves 260 ps of
  wire, about 170 um. So every partition input is driven by a top register
  within 170 um of its pin: the pixel transport stage, and the copies of
  ``MSK_CTRL.PART_RST`` (as the partition's ``rst_n``) and ``NORM_CONST``
  beside the channel edge.
* Out of a partition, 424 ps less the clamp (about 20 ps) and setup (40 ps)
  leaves about 360 ps of wire, about 240 um. The QP capture register and a
  register for ``sts_frame_err`` stand beside the pins, ahead of the trip to
  the mapper and the register file (up to 352 um). ``pix_ready`` of pipe 7 has up to about 400 um to the skid
  buffer at the west pins, so the transport stage takes the clamped
  ``pix_ready`` beside the partition and passes it on registered. Since its
  own ready to the pin side is then a register, the transport stage holds
  two entries, like the skid buffer at the pins.
* One ``MSK_CTRL.ISO`` register beside the mapper would reach the farthest
  clamp (``u_part4``'s pixel edge, about 520 um) in about 945 ps including
  the clamp, setup and uncertainty, against 943 ps. The copy beside each
  partition drives that partition's clamps instead. The copies of ``ISO``,
  the partition reset and ``NORM_CONST`` sit in ``pme_part_feed``, one
  instance a partition, which synthesis keeps whole so that the copies are
  not merged back into one register (the first top netlists had one flop
  for all eight, and the global route of the trial top read -188 ps on it).

The top's port budgets are locked:

====================  ======================  =========================================
top ports             budget                  left inside the top
====================  ======================  =========================================
``pix_*`` inputs      380 ps                  943 - 380 - 28 = 535 ps to the port
                                              register
``pix_ready``         380 ps                  535 ps from the port register
``qp_*``              420 ps                  943 - 420 - 28 = 495 ps
``csr_*``             2.5 ns each way         5,000 - 2,500 - 28 = 2,472 ps
all ports (shift)     30% of 10 ns each way   7,000 - 28 = 6,972 ps
====================  ======================  =========================================

Every top port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, and
has its register beside the pin.

The SRAM views are typical only, with a clock-to-output time of 218 ps that is
derated by 10% to 240 ps at every corner. The SRAM read paths, the hold
repair on the 636 SRAM inputs of a partition and every figure that rests on
them are therefore estimates, and are marked as such where they are
reported.

Signoff times each level against its own budgets and reads a partition as its
timing view at the top. Flat timing across both levels is checked by the
project's own script, which reads the final netlist and parasitics of each
level (the partition's once for each of the eight instances) and times setup
and hold in ``func``, ``iso`` and ``shift`` at both corners. On release 1.4's
best routed layouts (run clean17) hold read +20.1 ps at SS and +9.2 ps at
FF in ``func`` and ``shift``, and +34.3 and +9.2 ps in ``iso``; on the
earlier layouts of run clean14 ``shift`` hold at FF read +1.6 ps, before
the top's ECO took the scan inputs' minimum input delay 10 ps earlier. Hold inside a partition can
read a few picoseconds worse flat than alone, so the partition is repaired
with at least 6 ps of hold margin.

Resets
======

Three resets act on the design, two from pins and the partitions' own, which
the top makes. Each can be asserted alone, at any time, and none of them lets
a port accept a transfer while the logic behind it is in reset.

=====================  ===========  ====================  ==================================================
reset                  clock        minimum low time      reason for the length
=====================  ===========  ====================  ==================================================
``rst_n`` (pin)        ``clk``      32 ``clk`` cycles     its own synchronizer (2 ``clk``), its synchronizer
                                    (30.2 ns)             into ``csr_clk`` (2 ``csr_clk``) and one more
                                                          ``csr_clk`` cycle, so that the front end sees it
                                                          for at least three ``csr_clk`` cycles
``csr_rst_n`` (pin)    ``csr_clk``  6 ``csr_clk`` cycles  its synchronizer into ``clk``
                                    (30 ns)
partition ``rst_n``    ``clk``      1 ``clk`` cycle       the ingress takes it directly, and the other
                                                          units through the input register before the
                                                          ingress can send them a step
=====================  ===========  ====================  ==================================================

The two pin resets are those of the interface specification. The partition's
``rst_n`` is low while the core is in reset or either ``MSK_CTRL.ISO`` or
``MSK_CTRL.PART_RST`` is set, through the register copy beside the partition.
Isolation resets the partition too, because a partition that kept its row and
column counts across a cut would take the next tile as the rest of the old
one, and after VDD_MSK has been off its state is random. A partition therefore
always leaves reset when its clamps open, never before with stale state. The top always holds it for
many cycles, because the core reset lasts at least 32 cycles and setting and
clearing ``PART_RST`` takes two register-port accesses, each several
``csr_clk`` cycles long.

A core reset alone clears the pixel ports, the QP mapper (blocks in flight
are lost), the register file and its copies (so the partitions come out of it
clamped and in reset, with ``MSK_CTRL`` = 0x3) and the core half of the
register-port handshake. Through its synchronizer into ``csr_clk`` it also
holds the front end quiet.

A register-port reset alone clears the front end and, through its synchronizer
into ``clk``, the core half of the handshake. The register file keeps its
contents and the pipes run on. An access that the core has already done stays
done without an acknowledge. A request that is still high at the second
``csr_clk`` edge after the last reset pin rises starts a new access, and if
``csr_req`` falls before that access is acknowledged it ends without an
acknowledge, so the master's next request gets its own access.

A partition reset alone (``PART_RST`` or ``ISO`` set with the core running)
resets all eight partitions. The pixel ports drop their tiles, and blocks that have
already left a partition's pooled-energy register still leave as QP offsets.
The register port works on. The pipe finds the first offset of its restarted
tile by ``qp_sot``, which the mapper carries from the partition's ``blk_sot``
beside the offset.

=========================================  =================  ===================  ==================
port                                       core reset         register-port reset  partition reset
=========================================  =================  ===================  ==================
``pix_ready[7:0]``                         low                unchanged            low
``qp_valid[7:0]``                          low                unchanged            blocks in flight
                                                                                   only
``csr_ack``                                low, request       low, request         unchanged
                                           dropped            ignored
partition outputs                          low                unchanged            low
=========================================  =================  ===================  ==================

``qp_offset`` and ``csr_rdata`` are data, meaningful only with ``qp_valid`` and
``csr_ack``, and the register port's holding registers are not reset.
Pixels offered to a port in reset are not taken.

Inside the partition the ingress takes ``rst_n`` directly, so ``pix_ready``
and ``sts_frame_err`` are low from the first clock edge that samples it low,
and a pixel offered at an edge where ``rst_n`` is low is dropped with the skid
buffer. The other units take ``rst_n`` through the partition's input register
one edge later, so ``blk_valid`` and ``blk_energy`` are low from that edge
until one cycle after ``rst_n`` rises, and a block may still leave in the cycle
after the first edge. No pixel is taken at an edge where any unit is in reset,
and a tile offered in the first cycle after a one-cycle reset is taken whole.

RTL freeze
==========

The RTL is frozen at the state that both routed levels were built from. The
outline is the L-shaped top of 657 x 438 um less its 219 um north-east notch,
239,805 um2, holding eight partitions of 114 x 178 um (20,292 um2 each) with
12 um channels. A later change to the RTL needs a reason from a report, a
review or a failing test. The one reason waiting is the partition's RTL
comparison at signoff, where the names of the unpacked shift arrays after
synthesis do not match the RTL's; packed arrays would remove it.
