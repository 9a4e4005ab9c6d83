========================================
Partition mutants at windows 5, 7 and 3
========================================

At window 3, the width the design now uses, the benches catch 27 of 30
mutants over all modules (90%) and 17 of 20 in control logic (85%), and the
check passes. The window 7 run below missed the bar; its survivors are kept
here because the same kind of logic stays in the design.

At window 5 the benches caught 27 of 30 mutants over all modules and 17 of 20
in control logic. At window 7 the draw moved into the coarse-band energy unit
and the benches catch 25 of 30, one under the bar of 26. The top catches 28 of
30 and 16 of 20 at window 7.

=======  ===========================================  ============================================
mutant   change                                       why no output moves
=======  ===========================================  ============================================
1        ``pme_energy.sv:408`` mirror term at the     only the band's last column, which the
         right edge                                   combine never stores
12       ``pme_energy.sv:405`` mirror term at the     only column 0, never stored
         left edge
11       ``pme_combine.sv:191`` extra read of B at    no register loads the data
         column 262
27       ``pme_energy.sv:174`` queue tag kept on a    the tag is constant within a row, and rows
         move to the head                             of the fixed coarse sweeps never meet in
                                                      the queue (checked over four runs)
29       ``stage_valid`` reset written to the wrong   one stale result after a reset, at column 0
         stage
=======  ===========================================  ============================================

signoff's proof of each did not finish within its time, so they stand as
survivors. No stimulus was found that exposes them; the reasons above come
from reading the RTL and one instrumented simulation, not from a proof. The
edge terms of mutants 1 and 12 compute results that the combine discards,
which is logic that serves no output: a change of the coarse energy unit is
the open item, and the draw is kept as it is.
