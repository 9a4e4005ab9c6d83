===============
Top placement
===============

The top was placed three times on the L-shaped die (657 x 438 um less its 219 um
north-east notch, about 239,800 um2): first on an abstract of the partition
placed at window 5, then on one placed at window 7. The partition is 114 um
wide, not the 104 um of the first floorplan, so s = 219 um is set by the south
row (12 + 5 x 114 + 4 x 12 + 26 = 656 um, at most 3s). Channels are exactly
12.0 um.

=========================  ============  ============  ==============  ============
figure                     abstract w5   abstract w7   w3, no SLVT     target
=========================  ============  ============  ==============  ============
WNS func (ps)              -2.5          -4.3          -30.1           -47 or better
TNS func (ps)              -4.8          -13.9         -545.8
WNS iso (ps)               -2.5          -4.2          -18.4
WNS shift (ps)             not kept      +5771.6       +5782.7
hold, ideal clocks (ps)    +16           +18.3         not read
top cells (taps aside)     not counted   7,389         7,431           about 10,000
SLVT share of top cells    not counted   32.2%         0%              at most 32%
=========================  ============  ============  ==============  ============

The first detailed placement read -213 ps: the synchronized core reset and
the ``ISO`` clamp bit each fan out across the die in one cycle. The stock
place-stage repair buffered them to within 5 ps. The worst paths left are the
pixel-port valid of pipe 7 (north margin) and the QP return register::

    g_pipe[7].u_pix_port.part_pix_valid/D   892.4  896.7   -4.3 (VIOLATED)
    u_qp_map.return_offset[38]/D            905.8  910.0   -4.2 (VIOLATED)

On the window-7 abstract the SLVT share was 0.2 points over the statement's
limit, so the top now maps to LVT and RVT only. On the window-3 abstract that
costs 26 ps: the worst path is now pipe 4's ready, from the partition's
``pix_ready`` through the clamp and the skid logic to the pin register::

    g_pipe[4].u_pix_port.pix_ready/D        905.7  935.9  -30.1 (VIOLATED)
    g_pipe[4].u_pix_port.skid_head[2]/D     898.9  921.1  -22.3 (VIOLATED)

This is the path the plan's timing section flags; a registered ready in the
transport stage removes it. Both figures rest on an unrouted partition abstract and
placement parasitics.

Early grid analysis
-------------------

``analyze_power_grid`` on the first top floorplan, with the bump sites as
sources (92 sites outside the notch: 24 VDD, 22 VDD_MSK, 46 VSS) and each
partition as a sink of 24 mW (six SRAMs at 15 mW and an estimated 9 mW of
logic), 274 mA on VDD_MSK in all::

    Worstcase IR drop: 4.98e-03 V
    Percentage drop  : 0.71 %

========  =========  ==========  =====
net       drop (mV)  share (%)   limit
========  =========  ==========  =====
VDD_MSK   4.98       0.71        2.0
VDD       5.80       0.83        2.0
VSS       4.01       0.57        2.0
========  =========  ==========  =====

M9 carries 1.8 um straps, eight per 25 um; each partition's M6 supply columns
(x = 31 and 83 um of the partition) get a pair of M7 straps, so M7 elsewhere
stays free for buses. M6 straps at the top were dropped because pdngen then
removed every M5 to M8 via stack above them, and VDD read 41.75%.
