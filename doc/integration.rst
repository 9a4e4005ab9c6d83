==============================
Enargite-PME integration notes
==============================

Enargite-PME is delivered as one hardened block, ``pme_top``, with its eight
masking partitions (``pme_part``) placed inside it. It occupies a 606 x 404 um
outline with its north-east corner (202 x 202 um) left free for the entropy
coding cluster. The block runs on two supplies, VDD for the top and VDD_MSK
for the partitions, and the chip may turn VDD_MSK off when the pipes encode
without perceptual rate control. Figures marked as estimates are replaced by
measured ones as the routed views come in.

Views
=====

The Makefile builds every view from the routed databases of both levels.

============  ==============================================================
view          contents
============  ==============================================================
GDS           the top with the eight partitions merged
LEF           abstract of ``pme_top``: the L-shaped outline with the notch
              left free, pins, and obstructions on M1 to M7 (signals) and on
              M8 and M9 (supply grid)
Liberty       one file a corner: SS 0.63 V 100 C, TT 0.7 V 25 C and FF
              0.77 V 0 C, each written in a session with that corner alone
              and from constraints without a driving cell
netlist       final Verilog of ``pme_top`` and of ``pme_part``
SPEF          one for each level; the partition's is read once for each of
              ``u_part0`` to ``u_part7``
SDC           one for each mode: ``func``, ``iso`` (VDD_MSK off, clamps on)
              and ``shift``
UPF           both power domains, their supply nets and the clamps
============  ==============================================================

The SRAM views of the kit are typical only. Timing arcs that pass through an
SRAM's read or its input setup and hold, and the Liberty figures built on
them, are estimates.

Supplies
========

=========  =======  ==========================================  ==============================
rail       voltage  supplies                                    peak current (estimate)
=========  =======  ==========================================  ==============================
VDD        0.7 V    the top: pixel ports, clamps, QP mapper,    about 6 mA
                    register port and register file
VDD_MSK    0.7 V    the eight partitions and their SRAMs        269 mA (34 mA a partition)
VSS        0 V      both
=========  =======  ==========================================  ==============================

VDD must be on whenever VDD_MSK is on, because the clamps and the register
file that controls them are on VDD. VDD_MSK is turned off and on again only by
the sequence in the interface specification (section "Power-down and
restart"), which sets the clamps and the partitions' reset before the supply
goes and releases them after it returns. ``test_mode`` opens the clamps, so it
must be low while VDD_MSK is off. Scan shift runs with both rails on.

At power-up ``MSK_CTRL`` resets to 0x3, so the partitions come up clamped and
in reset, and software releases them with the last two steps of that
sequence.

Clocks and resets
=================

Both clock pins and both reset pins are on the east edge below the notch.

=============  ========  =====================================================
pin            period    note
=============  ========  =====================================================
``clk``        943 ps    core clock, 1.06 GHz; 10 ns shift clock in ``shift``
``csr_clk``    5.0 ns    register port, asynchronous to ``clk``; 10 ns in
                         ``shift``
``rst_n``      none      core reset, asynchronous, active low
``csr_rst_n``  none      register port reset, asynchronous, active low
=============  ========  =====================================================

The minimum reset lengths and what each port does in reset are in the
interface specification (section "Clocks and resets"). The clock insertion
delay from ``clk`` to the block's registers is in the Liberty views (about
300 ps, an estimate), and the chip's tree should balance the block's clock
pin against it. The port budgets count from the mean clock arrival at the
block's port registers.

Scan
====

The block has 18 chains. Shift runs with ``test_mode`` and ``scan_en`` high,
both rails on and the 10 ns shift clock on both clock pins. Each chain's
input and output have 30% of the shift period (3 ns) outside the block.

==========  ===========================================  ===========
chain       flops                                        clock pin
==========  ===========================================  ===========
2k, 2k+1    partition k (``u_partk``), k = 0 to 7        ``clk``
16          the top's core flops                         ``clk``
17          the register port's flops                    ``csr_clk``
==========  ===========================================  ===========

A partition's scan outputs pass its clamps, which ``test_mode`` opens. No
chain starts or ends on the first stage of a synchronizer. Chain lengths are
known after stitching and are listed with the netlist.

Pins
====

==========================  =====  ==============================================
edge                        pins   ports
==========================  =====  ==============================================
south                       84     pipes 0 to 3 (14 pixel and 7 QP pins each),
                                   each under its own partition
west                        84     pipe 4 in the lower half, pipes 5 to 7 in the
                                   upper half
east, below the notch       117    clocks, resets, register port, ``test_mode``,
                                   ``scan_en``, ``scan_in[17:0]``,
                                   ``scan_out[17:0]``
north and the notch edges   0
==========================  =====  ==============================================

Bumps
=====

Bumps stand on a 50 um grid over the outline outside the notch, at
x = 25 + 50i and y = 25 + 50j um (i = 0 to 11, j = 0 to 7), which gives 80
sites. VSS takes the sites with i + j even. The others alternate between
VDD_MSK and VDD along each row, starting from the west with VDD_MSK in even
rows and VDD in odd rows. Each rail has 20 bumps, and each VDD_MSK bump
carries about 13.4 mA at peak (16.8 mA at 1.25 times peak, estimates).

The package fixes the assignment, and the phase above is our assumption until
its drawing is in hand. The map, from the north row down (S = VSS,
M = VDD_MSK, D = VDD, . = notch)::

    y (um)  x = 25  75 125 175 225 275 325 375 425 475 525 575
    375         D   S   M   S   D   S   M   S   .   .   .   .
    325         S   M   S   D   S   M   S   D   .   .   .   .
    275         D   S   M   S   D   S   M   S   .   .   .   .
    225         S   M   S   D   S   M   S   D   .   .   .   .
    175         D   S   M   S   D   S   M   S   D   S   M   S
    125         S   M   S   D   S   M   S   D   S   M   S   D
     75         D   S   M   S   D   S   M   S   D   S   M   S
     25         S   M   S   D   S   M   S   D   S   M   S   D

The IR-drop analysis feeds each bump as source points on the M9 straps of its
net under an assumed landing pad of 20 x 20 um centred on the site. The
package's pad size must be confirmed, since a smaller pad raises the drop on
the thin M9.
