======================
Top to GDS and signoff
======================

The top was first taken past placement on a routed trial partition (RTL
before ``blk_sot``, top RTL of that commit), then run again from synthesis on
the final partition's views. Both runs are under ``build/flow/`` and are not
committed.

Trial top
=========

Placement, clock tree and global route ran at 4 threads (global route: 0
overflow, 1.1% of the routing resources). Detailed routing was stopped after
68 minutes: the first pass took 48 minutes and left 2,651 violations, and the
second was no faster. Three causes were found:

* The partition abstract kept every routed shape (265,000 rectangles, 11 MB),
  because an abstract with each layer one obstruction left some pins without
  access (DRT-0073). The abstract now merges M1 to M4 into one rectangle each
  and keeps the M5 and M6 shapes, where the pins are.
* The global route read -188 ps on one ``MSK_CTRL.ISO`` flop that fanned out
  across the die, since synthesis had merged the planned per-partition copies.
  ``pme_part_feed`` now holds a copy of ISO, reset and ``NORM_CONST`` per
  partition and is kept whole through synthesis.
* The scan outputs outside shift were timed against an ideal capture, which
  charged them the whole tree (-697 ps). They now count from the registers'
  mean clock arrival.

Final top
=========

Synthesis to global route at 8 threads on the views of the final partition
(mean register insertion 338.9, 254.9 and 206.1 ps at slow, typical and fast).
The clock tree hook delayed the partitions' branches to the top's registers
(850 ps at slow): from -124 to +9 ps before balancing to -8 to +12 ps after,
with 18 delay buffers. 10,090 cells after global route, 47 hold buffers there.

Timing at global route (``make top-timing TIMING_STAGE=grt``, ps):

======  ======  =========  =========  =====================================
mode    corner  setup WNS  setup TNS  worst setup endpoint
======  ======  =========  =========  =====================================
func    slow    -11.4      -48.0      g_pipe[6].u_pix_port.skid_head[4]
func    fast    +245.3     0
iso     slow    -11.4      -48.0      as func
shift   slow    +5,872.6   0
======  ======  =========  =========  =====================================

Hold was +10.1 ps at fast and +34.7 ps at slow in every mode.

Detailed routing converged from 3,582 violations to 478 by the fifth pass
and stayed there. All 478 are ``Lef58EolKeepOut`` on M5 at the partitions'
pin ends: the abstract keeps the partition's own wire stubs beside each pin
as obstructions, and the router holds the top's wire end to the keep-out from
them, although in the layout they belong to the same net.

Signoff of the top
==================

The first whole run (``signoff run signoff/pme_top.toml``) passed slack in
every mode and corner, lvs, ir (worst drop 7.06 mV on VDD_MSK, 6.93 mV on VDD
and 6.71 mV on VSS, about 1.0% of 0.7 V against 2.0%), power, grid, macros,
equiv, rtl, bench, coverage and mutants (26 of 30, 16 of 20). It failed:

=============  ====================================================================
check          cause
=============  ====================================================================
structure      ten ``csr_rdata`` bits that only the ID register drives, the upper
               16 bits of ``csr_wdata``, and the top's own two unstitched chains:
               all by design, now listed under ``[[allow]]`` with reasons
crossings      the register port's synchronizers, resets and held data were not
               listed: now five ``[[crossing]]`` entries
sdc            the scan outputs had no budget in ``func`` and ``iso``: now 10% of
               the period outside, from the registers' mean arrival
routing        484 end-of-line keep-outs on M5 against the partition abstract at
               the partitions' pin ends (signoff/pending)
clocks         pixel-port registers up to 137 ps after the mean at SS against
               47 ps, and 63.5 ps of clock slew at TT on five pins against 60 ps
               (signoff/pending)
electrical     up to 1.0 ns of slew on the nets from the register file to the
               eight ``pme_part_feed`` copies (signoff/pending)
gatesim        an immediate assertion of the partition RTL fires at time 0 from
               random starts, before the partition reset arrives (signoff/pending)
drc            in 581 of 2,904 windows: 15,727 markers of M4.W.3 (M4 width an even
               multiple of the minimum) and 697 of M6.W.2 (M6 wider than 640 nm
               where the via stacks land on the partitions' supply pins); the
               check took 46 minutes (signoff/pending)
levels         the partition's own run fails its rtl check
=============  ====================================================================

The run's verdict: SIGNOFF FAIL, 20 checks passed.

With the first three mended in the configuration and the SDC, ``--only
structure,crossings,sdc`` and then ``--only sdc,slack`` passed: setup +50.5 ps
and hold +0.6 ps at signoff. A second whole run on the mended configuration
passed structure, crossings, sdc and slack again and failed gatesim,
electrical and clocks as the first did; it was stopped during its DRC, which
on the top takes over half an hour, so that the session could land.

Flat timing (``make flat-timing``, both netlists and SPEFs, the partition's
read once for each instance) met setup in every mode (+40.9 ps in ``func`` at
slow) and missed hold at fast by 9.6 ps on 14 endpoints in ``func`` and ``iso``
(pixel inputs into the port registers) and by 1.6 ps on one endpoint in
``shift``. The flat mean clock arrival, which the port budgets count from,
includes the partitions' registers, so the port registers see a later
reference than at the top alone; the late port registers above add to it.
