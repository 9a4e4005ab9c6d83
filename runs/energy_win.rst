==========================================
Choice of ENERGY_WIN from the placed count
==========================================

The statement counts the partition's cells as placed (taps and fill aside)
against an estimate of 22,000. The window was first set to 7 from the counts
at placement, which was the wrong stage: the clock tree and the hold buffers
on the SRAM inputs add about 4,000 cells after placement (review item R10).
Counts are from the flow's databases; the plain synthesized counts are a
Yosys mapping of the partition (RVT, SS) with the SRAMs as black boxes.

==========  ===================  ===============  ============  ============  ==========================
window      synthesized (plain)  flow synthesis   at placement  after global  setup slack (ps) at
                                                                route         placement / global route
==========  ===================  ===============  ============  ============  ==========================
3           24,805               18,694           18,675        22,763        +76.8 / +10.9
5           26,443               20,437           19,327        23,419        +53.2 / +14.0
7           27,915               20,701           20,716        25,325        +58.0 / +20.3
==========  ===================  ===============  ============  ============  ==========================

This first table is of the release 1.1 flow, and its width-5 row of an
earlier RTL. Three is the width nearest 22,000 after global route (22,763), so
``ENERGY_WIN`` is 3 in the model and the RTL, and the vectors are generated at
3. The window moves the energy units only; the rest of the partition does not
depend on it. The function is neither cut nor padded.

At window 3 global route has no overflow (10.15% of the routing resource,
150,082 um of wire), no hold violation at the slow corner, and SLVT is 6.3%
of the cells. The worst placement path runs from the combine's step-phase
register (``phase[0]``) through a 7-stage add into its coarse-band delay
chain; after the tree the worst paths move into the coarse octave pipe and
the ``L0`` expand, at depth 21 to 22.

Width chosen again on the release 1.2 flow
==========================================

Release 1.2 took the hold cells out at their cause, so the count after
global route no longer stood for the final one, and the statement counts
the partition as placed. Widths 5 and 7 were therefore built to the final
database on the release 1.2 flow, side by side at 7 threads each, each at
its own 52% outline from its synthesized area (trials w5 at 111.072 um and
w7 at 112.656 um). Both carry the energy unit's change that builds mirror
terms only where a stored column needs them. Width 3 is read from release
1.2's databases (clean_j). Counts are logic cells without taps and fill, as
the design report counts them, from ``scripts/stage_counts.py`` on each
stage's database. Setup is at SS with OCV and uncertainty: at placement from
the flow's report, at signoff from ``signoff run --only timing`` on the
final database (runs w5_timing and w7_timing).

======================  ==========  ==========  ==========
figure                  W = 3       W = 5       W = 7
======================  ==========  ==========  ==========
synthesized cells       18,147      19,784      20,564
placed                  18,129      19,766      20,610
after the clock tree    19,689      21,376      22,335
after global route      19,719      21,448      22,407
final, as placed        19,740      21,495      22,447
against 22,000          -10.3%      -2.3%       +2.0%
hold cells              770         852         880
cell area (um2)         3,349.6     3,599.8     3,762.3
width at 52% (um)       107.856     111.072     112.656
setup at placement      +35.4 ps    +13.8 ps    -2.3 ps
setup at signoff        +50.9 ps    +82.4 ps    +18.3 ps
hold at signoff         +12.1 ps    +10.7 ps    +10.8 ps
======================  ==========  ==========  ==========

Seven is the width nearest 22,000 (447 cells over, where 5 is 505 under),
so ``ENERGY_WIN`` is 7 in ``pme_part`` and the model, and the vectors are
generated at 7. Both widths land within 5% of the statement's size, so the
planned size stands. The choice is close: 58 cells decide it, and the
release RTL, which builds the mirror terms in a generate block, synthesizes
to 20,400 cells at width 7 against the trial's 20,564, so the release's
count should come out nearer 22,000 still. The release's own count is in its
run record. The trial's partition outline (112.656 um) was set from its
synthesized area, and the release outline (112.464 um) from the trial's
final 3,762.3 um2 of cells.

The flow's own final report reads -20.5 ps of setup at width 7, on a path
from ``scan_en`` to a clock gate's enable, which no signoff mode times since
scan_en is held in every mode. The width-7 ECO first stopped in its new-net
slew step (40 splits of one net at 451 ps scaled, run w7 first ECO), which
the fix to flow/scripts/eco_new_nets.tcl cured; the table's final figures are
from the ECO run again on the same routed database. Placement setup at
width 7 is 2.3 ps short of met, within 5% of the period, and global route
read +19.2 ps.
