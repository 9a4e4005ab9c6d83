=======================================
Mutants at window 7, with mirror terms
=======================================

The energy unit now builds mirrored window terms only for columns that the
combine stores, which at window 7 leaves octave 3's columns 2 and 33 (design
plan, section "Energy window"). The first study's two mirror-term survivors
had no output to show them. The draw at window 7 was run on the RTL and
benches of that change (``signoff run ... --only mutants``, runs
part_mutants_w7 and top_mutants_w7, 4 threads each):

========  =======================  =======================  ========
level     all modules (bar 26)     control logic (bar 14)   time
========  =======================  =======================  ========
pme_part  28 of 30 (93.3%)         18 of 20 (90%)           140 s
pme_top   29 of 30 (96.7%)         17 of 20 (85%)           661 s
========  =======================  =======================  ========

With the pixel port kept whole through synthesis (``keep_hierarchy`` on
``pme_pix_port``), the top's draw was run again (run top_mutants_pp, 2
threads, 979 s): 29 of 30 (17 of 20 in control logic, 1 more proved
equivalent), with the same four survivors 5, 91, 105 and 110.

In the partition, 1 mutant was set aside by signoff's rule for RAM pins
(``u_sram_a``'s enable held by its write request) and 2 control mutants were
proved equivalent. The top's survivors are the four of top_mutants_s3 below
(5, 91, 105 and 110), with the reasons given there. The partition's four:

=======  ===========================================  ============================================
mutant   change                                       why it stays
=======  ===========================================  ============================================
1        ``pme_combine.sv:198`` ``below_256`` stuck   an extra read of B at column 262, in a ring
         at 1 for the ``N2`` read                     read phase that nothing else uses; no
                                                      register loads the data, since the load at
                                                      column 264 keeps its own ``below_256``
25       ``pme_energy.sv:183`` queue tag kept on a    only seen when two rows meet in the coarse
         move to the head                             queue. The coarse sweeps of the partition
                                                      never put them there, so no partition output
                                                      shows it. The energy unit's own testbench
                                                      (tests/unit/back, samples two steps apart
                                                      across a row change) fails on it: ``N1 ring 2
                                                      col 1: got tag 9 col 1 value 2, want 1``
91       ``pme_energy.sv:396`` bit 3 of               equivalent at every accepted width: in the
         ``centre_col + 1`` stuck at 1 in the ``L0``  ``L0`` instance this sum only carries the
         instance                                     centre through the last h columns of a row
                                                      (285 to 287 at window 7), whose bit 3 is 1
97       ``pme_combine.sv:312`` the pending coarse    equivalent: the write moves into a stall
         word written without ``step``                cycle before its phase-3 step, and no other
                                                      access of B happens outside a step. The
                                                      combine's testbench with 30 and 50% stalls
                                                      passes with it
=======  ===========================================  ============================================

These reasons come from reading the RTL and from the two unit testbench runs
quoted, not from a proof: signoff's proofs of these four did not finish in
their time.

========================================
Partition mutants at windows 5, 7 and 3
========================================

At window 3, the width of release 1.2, the benches caught 27 of 30
mutants over all modules (90%) and 17 of 20 in control logic (85%), and the
check passed. The window 7 run below missed the bar; its survivors are kept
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

Top mutants after the partition feed registers
==============================================

With ``pme_part_feed`` in the top, the run top_mutants_feed caught 26 of 30
mutants over all modules (the bar) and 16 of 20 in control logic. Three of
the eight survivors showed a real gap in the top bench:

=======  =================================================  ============================================
mutant   change                                             what the bench missed
=======  =================================================  ============================================
9        ``pme_part.sv:77`` bit 5 of ``u_part1``'s copy of  the bench wrote only C = 64, 4000, 0 and 1;
         ``cfg_norm_const`` stuck at 0                      at 4000 the lost 32 moves no offset, so
                                                            bits 1 to 5, 7, 8 and 12 to 15 went unchecked
17       ``pme_part_feed.sv:37`` clamp of pipe 5 driven     the clamp is the only thing between a
         by ``test_mode`` instead of its inverse            partition and the mapper in the two cycles
                                                            before the partition reset acts, and the
                                                            bench allowed offsets up to 16 cycles after
                                                            the acknowledge
22 (21)  ``pix_eot`` lost when written into the second      no case put a ``pix_eot`` right behind a
         skid entry of ``u_part1``'s ingress                rejected ``pix_sot``, the one way an eot
                                                            reaches that entry
=======  =================================================  ============================================

The bench now covers them as follows.

* ``+test=registers`` also runs the first noise tile at C = 28, 426 and
  65535 on every pipe. From the model, clearing any set bit of these
  constants moves between 13 and 128 of the tile's 128 offsets.
* ``+test=isolation`` ends with ISO cuts timed against the block rows. The
  pipes start one cycle apart, so every offset leaves exactly 7 cycles after
  its ``blk_valid``. The clamps must act within two cycles of the write,
  which is the cycle in which ``pix_ready`` falls on every pipe, so no offset
  may leave 7 or more cycles after that fall. Before each cut all pipes pause
  for up to 7 cycles, so that a chosen pipe has a block due in the first two
  clamped cycles. The trials repeat until every pipe has been covered, with
  MSK_CTRL written as 0x1 and 0x3 in turn. In top_bench_mut that took 5
  trials.
* ``+test=frame_err`` first runs the new case ``frame_eot`` on every pipe. It
  has a ``pix_sot`` inside a tile with ``pix_eot`` on the next pixel, and
  STATUS must read 0xFF afterwards.

The new cases ``norm_c28``, ``norm_c426`` and ``frame_eot`` are written by
model/gen_top_cases.py from the reference model. Before the mutant
run, each check was tried against the top_mutants_feed mutant build. It
failed on its mutant, as shown below, and passed with no mutant (mutant 22
is numbered 21 in top_mutants_s3):

::

    registers, mutant 9:   pipe 1: offset -2 for block energy 1500, expected -1
    isolation, mutant 17:  clamp trial 4: pipe 5: offset 8 cycles after pix_ready fell, past the clamp
    frame_err, mutant 22:  frame_eot: 224 offsets still missing 30000 cycles after the last pixel

The bench run top_bench_mut passed all eight runs in 28.8 s of RTL
simulation (28.1 s in top_bench_feed). The simulated time of isolation grew
from 381 to 426 us, registers from 108 to 160 us and frame_err from 100 to
126 us. The mutant run top_mutants_s3 used the partition RTL with packed
arrays and reset-qualified assertions. That change redrew a few partition
mutants: the old control survivor 99 (a ``stage_valid`` reset value in
``pme_energy``) and the old equivalent 28 were replaced by mutants that the
bench catches.

===========================  ===========================  ===========================
run                          all modules                  control logic
===========================  ===========================  ===========================
top_mutants_feed (before)    26 of 30 (86.7%), bar 26     16 of 20 (80%), bar 14
top_mutants_s3 (after)       29 of 30 (96.7%)             17 of 20 (85%)
===========================  ===========================  ===========================

Four survivors remain. signoff could not settle any of them in its time.

=======  ===========================================  ============================================
mutant   change                                       why it stays
=======  ===========================================  ============================================
5        ``pme_ingress.sv:81`` no pad step in the     the padding starts one cycle later and ends
         cycle of a ``pix_sot`` inside a tile         one cycle later, with the same pad steps, so
                                                      only the timing of the later blocks moves.
                                                      The specification does not fix the cycle in
                                                      which padding starts, so no check was added
91       ``pme_combine.sv:175`` ``position1``         equivalent: it is read only at columns 10 to
         loaded on every step                         234, and ``slot_count`` stays the same from
                                                      column 0 to past 284, because the column lags
                                                      ``step_col`` by at most 3
105      ``pme_energy.sv:339`` dummy events without   equivalent: ``row_closed`` is set only by a
         ``centre_live``                              sample at the row's last column, which also
                                                      sets ``centre_live``. ``centre_live`` clears
                                                      only on a sample of a new row, which also
                                                      clears ``row_closed``
110      ``pme_coarse.sv:191`` ``expand_bottom2``     equivalent: the slot tags change only at
         loaded on every tick except the sweep's      column 287, and the octave-2 sweep that reads
         own                                          the flag stays within its slot, so every load
                                                      gives the value of column 18
=======  ===========================================  ============================================

These reasons come from reading the RTL, not from a proof. Coverage and gate
simulation were not run with the new bench.
