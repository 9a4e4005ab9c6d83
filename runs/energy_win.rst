==========================================
Choice of ENERGY_WIN from the placed count
==========================================

The statement counts the partition's cells as placed (taps and fill aside)
against an estimate of 22,000. The first synthesis and placement ran at a
window of 5. Counts are from ``3_place.odb`` of each run; the synthesized
counts are from a plain Yosys mapping of the partition (RVT, SS), with the
SRAMs as black boxes, and from the flow's synthesis.

==========  ===================  ===============  ============  ==========  ===========
window      synthesized (plain)  flow synthesis   placed cells  slack (ps)  SLVT share
==========  ===================  ===============  ============  ==========  ===========
3           24,805               not run          not run       not run     not run
5           26,443               20,437           19,327        +108.5      8.1%
7           27,915               20,701           20,716        +58.0       8.6%
==========  ===================  ===============  ============  ==========  ===========

The window moves the energy units only (about 700 cells a step); the rest of
the partition does not depend on it. Seven is the nearest to 22,000, so
``ENERGY_WIN`` is 7 in the model and the RTL, and the vectors were generated
again at 7. The partition stays 1,284 cells under the estimate at 7, and the
function is neither cut nor padded to close that gap.

At both widths the worst path starts at the combine's step-phase register
(``phase[0]``); at window 5 it ends at the block energy register (14 levels),
at window 7 at the combine's coarse-band delay chain. The slack at 7 is
50 ps lower and still positive.
