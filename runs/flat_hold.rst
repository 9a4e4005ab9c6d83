=========
Flat hold
=========

Flat timing across both levels (``make flat-timing``) missed hold at FF on
three pixel inputs in release 1.0, while signoff at the top met it. This is
the record of the cause and of the fix in the top's ECO stage.

Before: release 1.0
===================

Flat timing of the release build (func, FF), worst hold paths::

  g_pipe[4].u_pix_port.port_word[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  489.92  486.75   -3.17 (VIOLATED)
  g_pipe[4].u_pix_port.port_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  486.46  484.74   -1.72 (VIOLATED)
  g_pipe[5].u_pix_port.port_word[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  480.04  479.87   -0.17 (VIOLATED)

The same path at the top, in the release run's hold report (func, FF)::

  421 ps  ^ porttap_clk_6/Y (BUFx8_ASAP7_75t_L)
  422.3   ^ g_pipe[6].u_pix_port.port_word[1]$_DFF_P_/CLK      reference pin, early
          v input external delay (0)
          v pix_data[40] (in), 5 x BUFx2 (hold4159 ... hold3571), 70.9 ps
  493.2   v g_pipe[4].u_pix_port.port_word[0]$_DFF_P_/D
  475.4   ^ g_pipe[4].u_pix_port.port_word[0]$_DFF_P_/CLK      late
          uncertainty 8.0, hold time 6.5; slack +3.2 ps

Flat timing counts the same path from a pin at 415.9 ps, 6.4 ps earlier, and
reads -3.2 ps.

``make top-port-latency`` on the release run (midpoint of the early and late
arrival of each register clock pin, one corner a session):

========================  ====================  ====================
figure                    SS                    FF
========================  ====================  ====================
mean over 1,721 pins      726.6 ps              450.5 ps
reference pin             u_qp_map.qp_valid[3]  g_pipe[6] port_word[1]
reference early / late    681.9 / 771.2 ps      422.3 / 478.8 ps
pipe 4 port registers     +5.1 to +5.9 ps       -3.6 to -2.6 ps
all port registers        -11.4 to +9.6 ps      -22.9 to +2.7 ps
========================  ====================  ====================

Cause
=====

* Pipe 4's port registers sit at the mean at FF. The 53 ps between the
  reference pin's early arrival (422.3 ps) and the port register's late one
  (475.4 ps) come from the SDC's 5% early and late derates on some 450 ps of
  tree: a path from an input port starts at the reference pin's arrival and
  shares no clock path with its capture register, so it gets no
  reconvergence credit. The pixel inputs therefore need about 68 ps of data
  delay at FF, whatever the skew. The release documents had read the late
  arrival against the midpoint mean, as "24.9 ps after the mean"; that was
  wrong.
* Flat timing's mean includes the partitions' registers, nearly all of
  them. The partition's own tree scales less between the corners than the
  top's (mean insertion 343.4 ps at SS and 203.9 ps at FF, a ratio of 0.594,
  against 726.6 and 450.5 ps, 0.620, for the top's registers), so the
  partitions, balanced at SS, sit some 9 ps early at FF, and flat timing's
  reference pin is 6.4 ps earlier there than the top's.
* The top's ECO stage repairs hold to 18 ps in its own session. The reroute
  after it and the difference between its extraction and signoff's left
  +3.2 ps at the top, less than the 6.4 ps that flat timing takes off.
* Trial pme_top_s6 had added 10 ps of hold on the pixel inputs and broke
  setup on a pixel input of pipe 6. In the release build ``pix_data[67]``
  carries an HB4xp67 delay cell from the general hold pass (``hold5151``,
  read by report_checks on the release run's SS parasitics):
  160.2 ps at SS, on a path whose hold slack at FF is 68.1 ps, far over the
  margin, and whose setup slack at SS is +98.3 ps (the worst of the pixel
  inputs). One such cell overshoots the hold that it was inserted for, and
  its delay grows far more from FF to SS than a buffer's, so more margin
  taken with these cells costs setup several times over.

Fix
===

The ECO stage (flow/scripts/part_eco.tcl) repairs hold as before, then runs a
last pass on the pixel inputs (flow/scripts/port_hold.tcl, top only): their
minimum input delay is set 10 ps early on the SDC's own reference pin, hold
is repaired to the same 18 ps margin with the delay cells barred again, and
the delay is set back to 0. Every other path already meets the margin, so
only pixel inputs take buffers. The 10 ps cover the 6.4 ps of flat timing's
earlier reference and the spread between the stage's extraction and
signoff's.

The same stage now also removes buffers without a load (the three clock
buffers of release 1.0: ``clkbuf_leaf_32_clk_regs``,
``clkbuf_leaf_245_clk_regs``, ``clkslew_1``).

Runs (runs/runs.rst):

* pme_top_s7 (commit c4ecba5) ran the pixel pass first. Its repair took every
  endpoint under the margin with the delay cells barred, 604 buffers, and
  strings of BUFx2 on the trunk of a long net from ``u_qp_map.offset[1]``
  broke setup by 21.8 ps once routed (to ``u_qp_map.return_offset[43]``).
  Rejected.
* pme_top_s8 (commit 3c2da18) runs it last: the general pass inserted 488
  buffers, the shift pass 2 and the pixel pass 45, all BUFx2 (the final
  netlist holds 45 BUFx2 hold buffers more than release 1.0's and one
  HB4xp67 fewer). The stage's
  own figures after its reroute: setup +28.56 ps, hold +10.56 ps, TNS 0.

After
=====

Flat timing on the pme_top_s8 layouts (``make flat-timing`` in the release
build's clone at 3c2da18, the partition unchanged from release 1.0)::

  mode   corner check    WNS (ps)     TNS (ps)    failing  endpoints parasitics result
  func   slow  setup         0.0          0.0          0      99640 spef       met
  func   fast  hold          2.0          0.0          0      99640 spef       met
  iso    slow  setup         0.0          0.0          0      99644 spef       met
  iso    fast  hold          2.0          0.0          0      99644 spef       met
  shift  slow  setup      6450.7          0.0          0      99666 spef       met
  shift  fast  hold          4.8          0.0          0      99666 spef       met
  Targets met: yes, setup at the slow corner and hold at the fast corner in every mode.

The worst hold is now ``pix_data[55]`` to ``g_pipe[5].u_pix_port.port_word[5]``
at +2.0 ps (func and iso; +4.8 ps in shift): two BUFx2 and a routed wire of
16.7 ps into the register, counted from a reference at 415.4 ps. The worst
setup, +0.02 ps, is inside ``u_part7`` (``u_combine.chain1[0][0]``), as in
release 1.0; the partition alone reads +5.0 ps there.

Signoff at the top (whole run of release 1.1, runs/release_1_1.rst): ``SIGNOFF
PASS pme_top: 29 passed``; hold +8.74 ps at FF (``pix_data[55]``),
``pix_data[40]`` +13.69 ps (was +3.24 ps), setup +28.56 ps at SS, the worst
pixel input's setup +95.9 ps at SS (``pix_data[67]``, was +98.3 ps).

``make top-port-latency`` on that run:

========================  ===========================  ===========================
figure                    SS                           FF
========================  ===========================  ===========================
mean over 1,721 pins      726.7 ps                     450.5 ps
reference pin             g_pipe[7] port_word[3]       g_pipe[5] skid_head[6]
reference early / late    680.4 / 773.0 ps             422.3 / 478.8 ps
pipe 4 port registers     +6.1 to +7.0 ps              -2.9 to -1.8 ps
all port registers        -10.8 to +9.6 ps             -22.6 to +1.6 ps
========================  ===========================  ===========================

The tree is as before; the hold came from the data path.

