=====================================
Enargite-PME interface specification
=====================================

This page gives every port and register of the two levels, and what happens
where requests meet. The function itself (pyramid, energy, pooling, QP table)
is in the design plan.

Clocks and resets
=================

=============  ========  ===================================================
clock          period    drives
=============  ========  ===================================================
``clk``        943 ps    partitions, pixel ports, QP mapper, register file
``csr_clk``    5.0 ns    register port front end
=============  ========  ===================================================

The two clocks are asynchronous. In scan shift both pins carry a 10 ns shift
clock.

``rst_n`` (core) and ``csr_rst_n`` (register port) are asynchronous,
active-low inputs. Each enters a two-flop synchronizer in its own clock and is
then used synchronously, since no ASAP7 scan flip-flop has an asynchronous
reset. Each reset is also synchronized into the other clock.

=============  =====================  =============================================
reset          minimum low time       clears
=============  =====================  =============================================
``rst_n``      32 ``clk`` cycles      the core domain: pixel ports, partitions (by
               (30.2 ns)              their own reset), QP mapper, register file,
                                      the core half of the register-port handshake
``csr_rst_n``  6 ``csr_clk`` cycles   the register port front end and, through its
               (30 ns)                synchronizer, the core half of the handshake
=============  =====================  =============================================

The core reset's length covers its own synchronizer (2 ``clk``), its
synchronizer into ``csr_clk`` (2 ``csr_clk``) and one more ``csr_clk`` cycle,
so that the front end sees it for at least three ``csr_clk`` cycles. The
register-port reset's length covers its synchronizer into ``clk``.

While a domain is in reset no port behind it accepts a transfer:

* core reset: ``pix_ready`` is low, ``qp_valid`` is low, ``csr_ack`` is held
  low and the front end drops its request;
* register-port reset: ``csr_ack`` is low and the request is ignored.

A request still high at the second ``csr_clk`` edge after the last reset pin
rises starts a new access, one acknowledged before the reset included. If
``csr_req`` falls before that access is acknowledged, the access ends without
an acknowledge and the master's next request gets its own access.

Partition ``pme_part``
======================

=====================  ===  ======  ==============================================
port                   dir  width   meaning
=====================  ===  ======  ==============================================
``clk``                in   1       core clock
``rst_n``              in   1       synchronous reset, active low
``pix_valid``          in   1       a pixel is offered
``pix_data``           in   10      luma sample
``pix_sot``            in   1       first pixel of a tile
``pix_eot``            in   1       last pixel of a tile
``pix_ready``          out  1       the partition takes the pixel this cycle
``blk_valid``          out  1       one block energy, for one cycle
``blk_energy``         out  14      sum of the block's 64 thresholds
``blk_sot``            out  1       first block of a tile, valid with ``blk_valid``
``cfg_norm_const``     in   16      normalization constant C, static
``sts_frame_err``      out  1       a framing error, one cycle per error
``scan_en``            in   1       scan enable
``scan_in``            in   2       scan chain inputs
``scan_out``           out  2       scan chain outputs
=====================  ===  ======  ==============================================

Every output is driven by a register and every input is caught by one.
``cfg_norm_const`` may change only while the partition is in reset.

Pixel transfers
---------------

A pixel is taken in each cycle in which ``pix_valid`` and ``pix_ready`` are
both high. An offer that is not taken may be withdrawn. ``pix_ready`` is
high whenever the partition is out of reset and not running bubble or pad
rows, and also at the first step of each phase-0 slot of the flush (design
plan, Steps and slots). After a ``pix_sot`` inside a tile it is high at the
first pad step as well, and if a pixel is taken there, ``pix_ready`` is low
at the first step of the next tile. Back-to-back tiles therefore stream at
one pixel a cycle with ``pix_ready`` never low. Gaps in ``pix_valid`` inside
a tile are
allowed and pause the pipeline. ``pix_ready`` is a register, so it falls in the
cycle after the first clock edge at which ``rst_n`` is low, and a pixel
offered at that edge is discarded.

Framing
-------

A tile starts with a pixel that has ``pix_sot`` and ends with one that has
``pix_eot``. The partition counts 288 pixels a row.

=======================================================  ===================================================
event                                                    outcome
=======================================================  ===================================================
``pix_sot`` on the pixel that starts a tile              tile starts
``pix_eot`` on column 287 of row R-1, R a multiple of    tile ends
8 and at least 32
``pix_sot`` inside a tile                                error; the pixel is transferred but not added to
                                                         the tile; the tile is padded (rest of the row, then
                                                         rows up to a legal R) and the pixel then starts the
                                                         next tile
``pix_eot`` anywhere else inside a tile                  error; the pixel is taken, the tile is padded
``pix_sot`` and ``pix_eot`` on one pixel                 error, handled as ``pix_eot`` inside a tile
a pixel without ``pix_sot`` outside a tile               error; the pixel is taken and dropped
``pix_sot`` on the first pixel of a row after a legal    error; the pixel is transferred but not added to
row count, without a ``pix_eot`` before it               the tile; the tile ends there and the pixel starts
                                                         the next tile
=======================================================  ===================================================

Pad pixels are zero. A padded tile gives its blocks as usual, computed on the
pad data; software learns of it through the framing-error status.
``pix_ready`` is low while pad rows run, except at the first pad step after a
``pix_sot`` inside a tile.

Block energies
--------------

``blk_valid`` pulses once for each block, in raster order within the tile and
tile after tile, with at least 8 cycles between pulses. ``blk_energy`` holds
its value until the next pulse.

The first block of a tile leaves a fixed time after the tile's first pixel is
taken, when the pixels come one a cycle: 8,955 + h cycles, with
h = (W - 1)/2 for the energy window width W. The partition is built at W = 7,
so ``blk_valid`` of block 0 comes 8,958 cycles after ``pix_valid`` and
``pix_ready`` are high together on the tile's first pixel (8,957 at W = 5).
Each block row then follows 8 rows (2,304 cycles) later.

``blk_sot`` is high with ``blk_valid`` on block 0 of every tile (block row 0,
first block column) and low on every other block, padded tiles included. It
changes only with ``blk_valid``, holds its value until the next pulse and is
low after reset. The partition derives it from its slot tags, so it marks
back-to-back tiles, a tile after bubble slots and tiles of every legal height
alike. The top uses it to mark the first QP offset of each tile.

Top ``pme_top``
===============

Pipe k owns bit k of every one-bit group, ``pix_data[10k+9:10k]`` and
``qp_offset[6k+5:6k]``.

=====================  ===  ======  ==============================================
port                   dir  width   meaning
=====================  ===  ======  ==============================================
``clk``                in   1       core clock
``rst_n``              in   1       core reset, asynchronous, active low
``csr_clk``            in   1       register port clock
``csr_rst_n``          in   1       register port reset, asynchronous, active low
``pix_valid``          in   8       pixel offered, one bit a pipe
``pix_data``           in   80      luma samples
``pix_sot``            in   8       first pixel of a tile
``pix_eot``            in   8       last pixel of a tile
``pix_ready``          out  8       pixel taken
``qp_valid``           out  8       one QP offset, for one cycle
``qp_offset``          out  48      signed QP offsets
``qp_sot``             out  8       first offset of a tile, with ``qp_valid``
``csr_req``            in   1       register request (four-phase)
``csr_we``             in   1       write when high, read when low
``csr_addr``           in   8       register address
``csr_wdata``          in   32      write data
``csr_ack``            out  1       acknowledge
``csr_rdata``          out  32      read data, valid while ``csr_ack`` is high
``test_mode``          in   1       test mode, opens the clamps
``scan_en``            in   1       scan enable
``scan_in``            in   18      scan chain inputs
``scan_out``           out  18      scan chain outputs
=====================  ===  ======  ==============================================

Pixel ports
-----------

Each pipe has a port register and a two-entry skid buffer at its pins, and a
two-entry transport buffer beside its partition. The transport buffer
registers the partition's ``pix_ready`` and drives the partition from its two
entries, so no path runs from a partition pin through the clamp into the skid
buffer's control. A pixel reaches the partition two cycles after it is taken
at the pins, and the port streams one pixel a cycle whenever the partition is
ready. The port has a registered enable, high only when the core is out of
reset and both ``MSK_CTRL.ISO`` and ``MSK_CTRL.PART_RST`` are clear. While the
enable is low the port holds ``pix_ready`` low at the pins, holds
``pix_valid`` low toward the partition and empties both buffers, from the
cycle after the enable falls. A tile cut by isolation or
partition reset is therefore dropped whole. Once its enable returns, the
partition drops every pixel before the next ``pix_sot`` as a stray pixel, each
a framing error. The pipe must restart the cut tile.

QP offsets
----------

``qp_valid[k]`` pulses for one cycle with ``qp_offset[6k+5:6k]`` for every
block energy of partition k, in the partition's order. ``qp_sot[k]`` is
high with ``qp_valid[k]`` on the first offset of every tile of partition k and
low in every other cycle. It comes from the partition's ``blk_sot`` with the
same latency as ``qp_offset``. After a tile is cut, offsets of blocks already
past the pooled-energy register can still leave, so the pipe counts offsets
from each ``qp_sot`` and takes the next ``qp_sot`` as the first offset of its
restarted tile. When no other partition
contends, the offset reaches the pins exactly 7 cycles after the partition's
``blk_valid`` register. With the pixel port's two cycles in front of the
partition, the first offset of a tile reaches ``qp_valid`` 8,964 + h cycles
after the tile's first pixel is taken at the pins (8,967 cycles at W = 7).
The mapper takes one block a cycle, granting the partitions round robin, so
contention adds at most 7 cycles and never loses a block.

Register port
-------------

A transfer is four-phase. The master sets ``csr_addr``, ``csr_we`` and
``csr_wdata`` in or before the ``csr_clk`` cycle in which it raises
``csr_req``. The port acts once, raises ``csr_ack`` (with ``csr_rdata`` valid
for a read), and waits for ``csr_req`` to fall before it drops ``csr_ack``.
The master holds ``csr_req`` until ``csr_ack`` rises, through a core reset
too, and may drop it during a register-port reset. The master holds address
and data stable while ``csr_req`` is high and may not raise ``csr_req`` again
until ``csr_ack`` is low. Unused addresses read 0 and ignore writes. Bits
outside the fields read 0 and ignore writes.

=======  ==============  ======  ==========  ================================================
addr     register        access  reset       fields
=======  ==============  ======  ==========  ================================================
0x00     ``ID``          RO      0x504D4531  design identifier
0x01     ``MSK_CTRL``    RW      0x3         bit 0 ``ISO`` (clamps on, partitions in reset),
                                             bit 1 ``PART_RST`` (partitions in reset)
0x02     ``NORM_CONST``  RW      0x40        bits 15:0, the constant C of every partition
0x03     ``STATUS``      RW1C    0x0         bit k: framing error seen on pipe k
0x40-7F  ``QP_TABLE``    RW      see plan    one entry a word, bits 5:0, two's complement
=======  ==============  ======  ==========  ================================================

Requests that meet:

* A write to ``NORM_CONST`` reaches the partitions while ``PART_RST`` is
  set, and a reset by ``ISO`` alone keeps the old constant. A core reset
  returns both to 0x40.
* ``STATUS``: a framing error in the same cycle as a write of 1 to its bit
  leaves the bit set.
* ``QP_TABLE``: a write in the same cycle as a table read by the mapper gives
  the mapper the old entry.
* ``MSK_CTRL``: ISO and PART_RST can be set and cleared in any order and at
  any time. The partitions are held in reset while either bit is set or the
  core is in reset, so they restart from reset whenever their clamps open. The
  clamps act within two cycles of the write, and the partitions leave reset
  two cycles after the write that clears the last of the two bits, since each
  partition takes both through a register copy beside it.

Power-down and restart
----------------------

1. Write ``MSK_CTRL = 0x1`` or ``0x3`` (clamps on, partitions in reset). The
   pixel ports drop any tile in flight.
2. The board turns VDD_MSK off, and later on again.
3. Keep ``ISO`` set for at least 32 ``clk`` cycles after VDD_MSK is back in
   range, so that the partitions are clocked in reset before their clamps
   open.
4. Write ``MSK_CTRL = 0x0``. The clamps open and the reset is released by this
   one write, and the pipes restart with a new tile. Their QP offsets start
   with ``qp_sot``.

The hardware does not measure step 3. Software keeps it, since the design has
no view of the supply.

Clearing ISO before PART_RST is also legal. The partition then stays in reset
behind open clamps until PART_RST clears, and its outputs in reset are low.
