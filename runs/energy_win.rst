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

Three is the width nearest 22,000 after global route (22,763), so
``ENERGY_WIN`` is 3 in the model and the RTL, and the vectors are generated at
3. The window moves the energy units only; the rest of the partition does not
depend on it. The function is neither cut nor padded.

At window 3 global route has no overflow (10.15% of the routing resource,
150,082 um of wire), no hold violation at the slow corner, and SLVT is 6.3%
of the cells. The worst placement path runs from the combine's step-phase
register (``phase[0]``) through a 7-stage add into its coarse-band delay
chain; after the tree the worst paths move into the coarse octave pipe and
the ``L0`` expand, at depth 21 to 22.
