====================================================
Isolated four-state simulation on the final netlists
====================================================

``make iso-sim`` now runs the routed top netlist with the routed partition
netlist in all eight places, in Icarus Verilog with four-state values and no
delays. Both netlists come from the layouts built at commit 9fda4fe. The cell
models are the kit's, built by the own checks' recipe, and the SRAMs use the
overwrite models of ``tb/models``.

Each partition sits in a wrapper (``tb/gate/pme_part_switched.sv``) that
stands for VDD_MSK. While the supply is off, the wrapper drives every
partition output and the partition's clock pin unknown. When the supply goes,
and again when it returns, every flop and clock-gate latch of the netlist is
made unknown through its cell's notifier, and every SRAM word and read
register is set unknown. ``tb/gate/part_state.py`` lists these from the
netlist: 5,406 flops, 53 clock-gate latches and 6 SRAMs. The wrapper also
delays every signal across the partition boundary by 1 ps, because a zero-delay
netlist would otherwise let a bit launched on one side reach a flop on the
other side before that flop's deeper clock edge. With ``ISO_PART=rtl`` the
same bench runs the partition RTL in the wrapper instead, without the state
loss.

Sequence
========

====  ===============================================  ==================================================
step  bench                                            checked
====  ===============================================  ==================================================
1     both rails on, ``rst_n`` released after 40       ``ID`` and ``MSK_CTRL`` (0x3) read back
      cycles
2     ``MSK_CTRL = 0`` with both rails on              cycles from the first ``clk`` edge that sees
                                                       ``csr_req`` to the partition reset release (12)
3     ``MSK_CTRL = 3``, then VDD_MSK off for 2,000     ``pix_ready`` low, no ``qp_valid``, 12 register
      cycles, random pixels on every pipe              reads
4     ``MSK_CTRL = 1`` with VDD_MSK still off          ``ISO`` alone holds the partition reset
5     VDD_MSK back 32.25 cycles before the edge at     every flop unknown at the return; partition
      which the write of ``MSK_CTRL = 0`` releases     ``rst_n`` low for exactly 32 cycles; partition
      the partitions                                   ``pix_ready``, ``blk_valid``, ``blk_sot`` and
                                                       ``sts_frame_err`` low at the release
6     case ``min`` (one 32-row tile, 9,216 pixels,     every block energy at the partition pins and
      128 blocks) on every pipe, pipe k starting       every QP offset and ``qp_sot`` at the top pins
      288k cycles after the release                    against the model, QP latency, ``STATUS`` 0
====  ===============================================  ==================================================

From step 1 on, no control output of the top (``pix_ready``, ``qp_valid``,
``qp_sot``, ``csr_ack``, ``scan_out``) may be unknown in any cycle. A data bit
(``qp_offset``, ``csr_rdata``) may be unknown only until it is first written.

Results
=======

The netlist run passes everything but one check. After the supply returned,
every flop of the eight partitions was unknown, the reset held for exactly
32 cycles, and each pipe then took its 9,216 pixels and returned all 128
block energies and QP offsets exactly, 7 cycles after the pooled-energy
register. It fails because ``scan_out[15:0]`` is unknown after every
partition reset::

    176.528 ns: scan_out unknown: pix_ready 00000000 qp_valid 00000000 qp_sot 00000000 csr_ack 0 scan_out 00xxxxxxxxxxxxxxxx
    power-up: partitions released 12 cycles after the request reached clk
    isolated: VDD_MSK off for 2000 cycles, partition state and outputs unknown
    supply back at 2376.284 ns
    partition 0: supply back with 5406 of 5406 flops and 52 of 53 clock-gate latches unknown
    partition 0: reset held 32 cycles (30.444 ns) after the supply returned, 5189 state cells unknown at release
    pipe 0: 9216 pixels taken, 128 of 128 offsets, QP latency 7 to 7 cycles
    pix_ready known in every cycle after reset
    qp_valid known in every cycle after reset
    qp_sot known in every cycle after reset
    csr_ack known in every cycle after reset
    scan_out unknown in 5237 cycles after reset, first at 176.528 ns
    data bits never known since reset: qp_offset 0 of 48, csr_rdata 0 of 32
    ISO FAIL: 5237 errors
    exit 0 after 2728 s, partitions as netlist

The other seven partitions and pipes print the same lines. All 5,237 errors
are cycles of unknown ``scan_out``. The latch that stays known at the return
is a clock gate that is transparent while its clock is low and follows a
known enable.

Each partition's two chains end on flops of the combine unit that have no
reset (``u_combine.gather0[118]`` and ``u_combine.pending_word[123]``,
through ``scan_out_buffer_0`` and ``scan_out_buffer_1``). With the clamps
open in functional mode these flops reach ``scan_out[2k+1:2k]`` at the top
pins, and they stay unknown from the partition reset until the combine first
writes them. The RTL ties ``scan_out`` low, since the chains are stitched
after placement, so the RTL run cannot see this. Nothing was changed in the
design. Ending each chain on a flop with a reset, or holding the top's
``scan_out`` low outside ``test_mode``, would remove it.

=================================  ==========================  =============================  ============
run                                partitions                  result                         run time
=================================  ==========================  =============================  ============
``make iso-sim`` (before)          RTL, outputs unknown only   ISO PASS                       about 150 s
``make iso-sim ISO_PART=rtl``      RTL at commit d61a868       ISO PASS                       144 s
``make iso-sim``                   final netlist               ISO FAIL, 5,237 errors, all    2,728 s
                                                               on ``scan_out``
``make iso-sim-demo``              final netlist, one clamp    ISO FAIL, as required          2,999 s
                                   bypassed
=================================  ==========================  =============================  ============

The netlist run simulates 19.85 us (about 21,000 cycles) in 45.5 minutes on
one thread, plus 20 s to compile, so it stays on the full case. Most of the
time goes into the traffic. The isolated phase is quick, because the
partition's clock pin is held unknown and its logic stops moving.

Demonstration
=============

``make iso-sim-demo`` rewires the clamp of ``u_part3``'s ``blk_valid`` so that
the partition pin drives the QP mapper directly, and must fail on
``qp_valid``. It failed as intended, early in the isolated phase::

    368.160 ns: qp_valid unknown: pix_ready 00000000 qp_valid 0000x000 qp_sot 00000000 csr_ack 0 scan_out 000000000000000000
    369.104 ns: qp_sot unknown: pix_ready 00000000 qp_valid 0000x000 qp_sot 0000x000 csr_ack 0 scan_out 000000000000000000
    qp_valid unknown in 62500 cycles after reset, first at 368.160 ns
    ISO FAIL: 130244 errors

The unknown ``blk_valid`` also reached the mapper's arbiter, so no pipe
returned an offset after the restore.

Open
====

* ``make iso-sim`` fails on ``scan_out[15:0]`` until the chain ends or the
  top's scan outputs change, as above.
* One case (``min``) was run, with ``ISO`` held exactly the specified
  32 cycles. Shorter holds, and clearing ``ISO`` before ``PART_RST`` with the
  supply switched, were not simulated.
* The simulation has no delays, and the 1 ps at the partition boundary is a
  bench choice. Timing is left to signoff and the flat timing check.
* The netlists predate commits d61a868 and 14bca41, so the RTL and netlist
  rows above ran different partition RTL.

On the layouts of the closure round
===================================

``make iso-sim`` on the partition of run part_s3b and the top of run
pme_top_s3 (1,743 s): every flop and clock-gate latch of each partition is
unknown when the supply returns, the reset is held 32 cycles, ``scan_out`` is
now known in every cycle after reset, and 1,023 of the 1,024 offsets are
exact. It fails on two points of pipe 4::

    12036.944 ns: pipe 4 block 0: qp_offset X3, expected 03
    12036.944 ns: pipe 4 block 0: qp_sot 0
    pipe 4: 9216 pixels taken, 128 of 128 offsets, QP latency 6 to 6 cycles

The cause is a race of the zero-delay clock tree, described below.

Pipe 4 and the depth of the clock tree
======================================

The top clocks ``u_qp_map.return_valid[4]`` and ``u_qp_map.return_offset[28:24]``
from ``clknet_leaf_1_clk_regs``, which is 41 buffers from ``clk``. The wire
repeaters ``wire2599`` to ``wire2839`` account for most of them. The flops that
feed them, ``u_qp_map.offset_valid[4]`` and ``u_qp_map.offset[5:0]``, are 23
buffers from ``clk``. With buffers of no delay, a bit launched on an edge
passes its 6 to 9 gates before those 18 extra buffers have passed the same
edge, so the return flops of pipe 4 take the block one cycle early. A trace
of the run with RTL partitions, which fails the same way in 140 s, shows the
order within one time step::

    12035.528 #114 leaf_138 clk (offset_valid[4]) = 1
    12035.528 #117 offset_valid[4] at return_valid D = 1
    12035.528 #118 leaf_1 clk (return_valid[4]) = 1
    12035.528 #119 return_valid[4] QN = 0

``qp_valid[4]`` then rises 6 cycles after the block. ``return_offset[29]`` and
``return_sot[4]`` are on ``clknet_leaf_2_clk_regs`` (26 buffers) and keep
their own edge, so at that ``qp_valid`` bit 5 is still unwritten (``X3``) and
``qp_sot`` is low. Every offset of case ``min`` is 03, so the shift cannot
show after block 0. No other pair of flops on ``clk`` in the top netlist has a
capture clock more than 2 buffers deeper than its launch clock and gates,
apart from ``part_rst_n`` into pipe 4's pixel port (leaf 233, 42 buffers).

The routed timing does not have this race. OpenSTA on the flow's final
database and SPEF at SS gives +31.1 ps of hold slack from
``offset_valid[4]`` to ``return_valid[4]`` and +53.7 ps to the enable of
``return_offset[25]``, since the data path is longer than the leaf's extra
500 ps of insertion. The data pins of ``return_offset[26:24]`` do miss hold
(-39.9 ps at SS from ``offset[1]``), which is the top's open hold row. A
simulation without delays can show neither.

The isolated simulation now compiles a copy of the cell models
(``tb/gate/clock_to_output.py``) in which every flop and latch output follows
its state after a transport delay of 10 ps. Every flop then takes the value
from before its edge, whatever its depth in the clock tree. Clock gates keep
an output without delay, because a late gated clock would meet the data of
ungated flops in the same time step again. The scan simulation keeps the
kit's models.

With this copy, ``make iso-sim OWN_BUILD=build/own_checks_iso2`` passes on the
layouts of part_s3b and pme_top_s3::

    pipe 4: 9216 pixels taken, 128 of 128 offsets, QP latency 7 to 7 cycles
    data bits never known since reset: qp_offset 0 of 48, csr_rdata 0 of 32
    ISO PASS
    exit 0 after 2695 s, partitions as netlist

=================================================  ==============================================  ============
run                                                result                                          run time
=================================================  ==============================================  ============
``make iso-sim`` (kit models)                      ISO FAIL, 2 errors on pipe 4's first offset      1,743 s
``make iso-sim ISO_PART=rtl`` (kit models)         ISO FAIL, the same 2 errors                     140 s
``make iso-sim ISO_PART=rtl`` (delayed outputs)    ISO PASS                                        136 s
``make iso-sim`` (delayed outputs)                 ISO PASS, every pipe 7 cycles                   2,695 s
``make iso-sim-demo`` (delayed outputs)            ISO FAIL, ``qp_valid`` unknown at 368.160 ns    2,877 s
=================================================  ==============================================  ============

The pass says nothing about hold, which stays with signoff and the flat
timing check. The hold misses on ``return_offset[26:24]`` would, in silicon,
load pipe 4's offset bits 2:0 from the next cycle's table read. Case ``min``
has one offset value, so it cannot catch a shift between ``qp_valid`` and
``qp_offset``. A case with varied offsets was not run.
