=============
Design review
=============

The plan was reviewed once before design work, by readings that had only the
statement of work and the plan. Each finding below was shown with a concrete
case worked through the plan, and the plan was then fixed. A finding is
serious when the plan as written would miss a requirement, and minor when it
would cost area or mislead a simulation.

Each row names the test or run that covers the fix. Its status is "written"
when the test exists and has not yet been seen to pass, "planned" when it does
not exist yet, and gives the measured result once it has run. Where the plan
departs from the architecture, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 22 8

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Octave 1 makes 144 samples in the 288 cycles of every second row, a
       read and a write each, which fills the coarse SRAM's port. A row that
       also finishes an octave-2 and an octave-3 row needs 504 accesses in
       288 cycles, so the input stalls and a pipe falls to about
       0.82 Gpixel/s.
     - serious
     - Every SRAM has a slot table over eight rows. Octave 1 takes every step
       of the even slots, octave 2 slots 3 and 7, octave 3 slot 1 or 7, in
       all 1,512 of 2,304 steps. Queues of 72 ``G2`` and 36 ``G3`` samples,
       with a one-entry skid for the two mirrored samples at a row end, hold
       the coarse work for its slots. Departure from the architecture: the
       ``G1`` rows that the ``L0`` expand needs stay in the spare bits of
       SRAM ``E``, and the last 36 words of ``K`` hold the ``L3`` magnitude
       history in place of ``G3`` lines, since nothing is reduced from
       ``G3``.
     - The SRAM wrapper's assertion (no read and write request in one cycle)
       in every bench run. ``pme_part_tb +test=workload``: ``pix_ready`` never
       low after reset over back-to-back 32-row tiles, queue high-water marks,
       and ``pipe_mpixels_per_s`` of at least 940.
     - passed: assertion never fired; workload at 942.6 Mpixel/s with ``pix_ready`` never low (signoff bench)
   * - R2
     - At a window of 5 each band needs four lines of history over its
       columns, about 18,500 flip-flops for the three fine bands, 84% of the
       planned partition.
     - minor
     - The history of every window is held in SRAM words: ``L0`` in ``A``,
       ``L1`` and ``L2`` in ``B``, ``L3`` in ``K``. Departures from the
       architecture: the window trails in the row direction (W rows ending at
       the sample's row), because the 256x128 SRAMs hold about 20 rows of
       results and a centred window would add 8h rows of latency at octave 3
       (16 rows at a window of 5). The three 256x128 SRAMs therefore hold
       result rings (``N0`` to ``N3``) and line histories, not delayed fine
       bands.
     - Cell counts of the first synthesis at ``ENERGY_WIN`` 3, 5 and 7,
       recorded in runs/.
     - measured: runs/energy_win.rst
   * - R3
     - The kit's fakeram models write ``wd_in | mem`` and drive X a cycle
       after ``ce_in`` falls. The project's own Icarus runs on the netlist
       (the isolated simulation) would see line words gather ones.
     - minor
     - The SRAM wrapper carries an overwrite model that the project's own
       simulations use, and read data is used only in the cycle after a read.
     - Netlist simulation that writes ones and then zeros to one word and
       reads it back. The isolated netlist simulation compares the block
       energies after the restore with the model.
     - the isolated netlist simulation (``make iso-sim``, overwrite models)
       compares all 128 block energies of every pipe after the restore with
       the model and matches (runs/iso_sim.rst); the ones-then-zeros word
       test was not written
   * - R4
     - Pipe 3 streams mid-row when ``ISO`` and ``PART_RST`` are set. The
       skid buffer and transport stage keep pixels n to n+2, and after the
       restart the partition's first pixels are the tail of the cut tile,
       without ``pix_sot``.
     - serious
     - A registered port enable (core out of reset, ``ISO`` and ``PART_RST``
       clear) holds ``pix_ready`` low at the pins and ``pix_valid`` low
       toward the partition and empties both stages. A cut tile is dropped
       whole, the partition drops every pixel before the next ``pix_sot``
       as a stray pixel, and the pipe restarts the tile.
     - ``pme_top_tb +test=isolation``: ``PART_RST`` alone and ``ISO`` with
       ``PART_RST``, at many offsets in a row and in both release orders,
       next tile against the model and no pixel taken while the enable is
       low. The same sequence in the isolated netlist simulation.
     - passed (bench); the isolated netlist simulation runs one cut with
       the supply switched (runs/iso_sim.rst), not the cut-at-offsets
       sequence
   * - R5
     - A write is done in ``clk`` and ``rst_n`` falls just after. The
       register returns to its reset value while the acknowledge, already in
       the ``csr_clk`` synchronizer, rises 5 to 10 ns into the core reset, so
       the master sees a lost write completed, and a read may return 0.
     - serious
     - Each reset is also synchronized into the other clock. During a core
       reset the front end holds ``csr_ack`` low and drops the request. A
       request still high at the second ``csr_clk`` edge after the last reset
       pin rises starts a new access, which ends without an acknowledge if
       ``csr_req`` falls first. The register-port
       reset clears the core half in the same way. The holding registers are
       not reset. ``rst_n`` lasts at least 32 ``clk`` cycles.
     - ``pme_top_tb +test=reset_core``, ``+test=reset_port`` and
       ``+test=reset_both``: each reset at each ``clk`` cycle across a write
       and a read at several ``csr_clk`` phases, ``csr_ack`` low through the
       reset, register and read data checked afterwards.
       ``+test=reset_held``: each reset alone at its minimum length just
       after the ``csr_ack`` of a write, ``csr_req`` held 0 to 24
       ``csr_clk`` cycles after it, then a write and a read of
       ``NORM_CONST`` checked.
     - passed: 342 trials in each of the first three runs, 100 in
       ``reset_held`` (bench on commit b1cd96e's RTL)
   * - R6
     - With s = 196 um the south row's top edge comes within 6 um of the
       notch and the east margin is 8 um, and the clock and register port
       reach the partitions only through that strip.
     - serious
     - s is set by the south row: s = 12 + 178 + 12 = 202 um, giving
       606 x 404 um and about 204,000 um2.
     - ``scripts/check_floorplan`` in CI measures every gap between
       partitions and to the outline, the notch edges included.
     - partition check passes (32 items); the top's channels are measured by
       ``make design-report`` on the routed top (12.0 um); the top's own gap
       check in CI was not written
   * - R7
     - Each 256x128 is 84 um tall with all its pins on one long edge. The
       channel half has 2 x 89 um of column, so only two fit there, and the
       six SRAMs need 378 um of edge against 2 x 168 = 336 um.
     - serious
     - One arrangement is fixed: ``C`` stands on the centre line of the
       channel half, facing ``A`` across a logic lane. Departure from the
       architecture: with the plan's memory map, ``A`` holds the ``L0``
       history, ``B`` the coarse histories and rings, and ``C`` the ``N0``
       ring. The arrangement stands, since the ``L0`` energy works between
       ``A`` and ``C`` and the combine reads ``C`` and ``B`` from the lanes
       on both sides of ``C``, each read registered at its macro.
     - The macro placement script on the floorplan. ``scripts/check_floorplan``
       (macros inside, no overlap, orientation and pins toward the core), and
       signoff's macro check. The combine read paths timed at global route.
     - macro checks pass on the placed partition; combine paths met at global route (+20 ps worst)
   * - R8
     - About 20 VDD_MSK bumps carry about 270 mA at peak, 14 mA each. Scaled
       with narrow straps, the top grid would drop 3 to 5% against its share
       of 2.0%.
     - serious
     - VDD_MSK takes most of the M8 and M9 metal that VSS leaves, and VDD
       narrow straps, with widths from an early analysis. The split stays
       0.4% in the partition and 2.0% in the top.
     - Early ``analyze_power_grid`` on the first top floorplan, with the bump
       sites as sources and each partition as a sink at its peak power, then
       signoff's ``ir`` at the top.
     - top ir passed on the release 1.0 and 1.1 tops: VDD_MSK 1.01%, VDD 1.02%,
       VSS 1.00% against 2.0%; summed with the partition at 1.25 x peak
       1.55% on VDD_MSK against 3% (``make ir-table``, runs/ir.rst)
   * - R9
     - The partition's check feeds its whole M6 pins and the top's grid stops
       at the via stacks, so the drop along M6 between via-stack columns
       (about 0.2% at 52 um spacing) is counted at neither level.
     - serious
     - The via-stack columns stand at fixed x (5, 31, 57, 83 and 109 um from
       the partition's west edge), and the partition draws its supply pins
       only there, so the M6 run is in the partition's share.
     - The partition's ``ir`` check with those pins, and a flat grid analysis
       of one partition inside the top compared with the sum of the two
       levels.
     - partition ir passed: 0.25% VDD, 0.20% VSS (runs/part_route.rst); with
       two columns it read 3.2%; flat analysis not run
   * - R10
     - Hold buffers on the 636 SRAM inputs and repair add several thousand
       cells, so a partition of 22,000 cells at synthesis places at 25,000 to
       30,000, and the statement counts cells as placed.
     - minor
     - ``ENERGY_WIN`` is chosen from the first synthesis and confirmed on the
       first placed count.
     - ``placed_cells`` and utilization of the first placed partition against
       the counts at each window, in runs/.
     - measured: post-route counts decide the width (runs/energy_win.rst)

Second review
=============

A second reading of the plan against the statement of work raised four more
cases. Two had been settled by the schedule already and now have a directed
test each. Two were real faults in the top and were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 22 8

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The pyramid looks ahead, so a tile's last rows are finished well after
       its last pixel. A pipeline that advances only on accepted pixels never
       drains the last tile before a pause, and mirrored rows inserted after
       every tile would halve the rate.
     - serious
     - Already in the plan: the 24 flush slots after a tile are the next
       tile's first rows when tiles come back to back, and bubble slots
       otherwise (Steps and slots). Edge handling follows the slot tags of
       each tile in every unit.
     - ``pme_part_tb +test=idle`` (a lone 32-row tile, every block due within
       24 x 288 + 2,000 cycles of its last pixel) and ``+test=long`` (tiles of
       64, 72 and 64 rows back to back).
     - passed: 57,600 pixels in 57,600 cycles with ``pix_ready`` never low (signoff bench)
   * - S2
     - Band-delay memories with one word a column need a read and a write a
       sample, about 4,096 accesses over eight rows against 2,304 slots.
     - serious
     - Already in the plan: magnitudes are 8 bits, the window trails in the
       row direction, result rings hold 16 pixels a word, and every SRAM has a
       slot table (Memories).
     - The SRAM wrappers' assertion that a read and a write never meet, live
       in every bench run (a forced collision on ``B`` stops the run).
     - passed: assertion never fired (signoff bench)
   * - S3
     - After a tile is cut by isolation, partition reset or core reset, the
       pipe cannot tell which QP offsets belong to which tile, so every later
       offset is applied to the wrong block with no error shown.
     - serious
     - The partition marks the first block of a tile (``blk_sot``) and the
       mapper carries it beside the offset to a new output ``qp_sot``, with
       the same 7 cycles. The pipe realigns on it. Departure from the
       architecture: one more output per pipe.
     - ``pme_top_tb +test=qp_latency`` (cuts by ``ISO``, ``PART_RST``, both
       and ``rst_n`` after 1 to 111 offsets, then a new tile checked whole),
       and the ``qp_sot`` check on every offset of every run.
     - passed: 8 of 8 realignment trials on all pipes (signoff bench)
   * - S4
     - ``ISO`` set and cleared with ``PART_RST`` left at 0 leaves the
       partition with its old row and column counts, so the next tile is
       taken as the rest of the cut one. With VDD_MSK off in between, the
       partition starts from a random state behind open clamps.
     - serious
     - ``ISO`` also holds the partition reset, and software keeps ``ISO`` set
       for 32 ``clk`` cycles after VDD_MSK returns (interface specification,
       Power-down and restart).
     - ``pme_top_tb +test=isolation`` (ten ISO-alone cuts held 0 to 400
       cycles, each new tile checked exactly, ``STATUS`` 0).
     - passed (signoff bench). Final netlists with VDD_MSK switched
       (``make iso-sim``): every flop unknown at the return, reset held 32
       cycles. On the netlists of 9fda4fe it failed on ``scan_out[15:0]``
       (fixed: scan outputs held at 0 outside test). On part_s3b and
       pme_top_s3 pipe 4's first offset failed in a zero-delay race behind
       a 41-buffer clock leaf; with flop outputs 10 ps after the edge in the
       simulation's models it passes there, every offset of the 8 pipes
       exact (runs/iso_sim.rst), and on the release 1.0 and 1.1 netlists
   * - S5
     - At the first top placement the worst path (-30.1 ps) ran from a
       partition's ``pix_ready`` through the clamp into the skid buffer's
       control at the pins.
     - serious
     - A two-entry transport buffer beside the partition registers the
       clamped ``pix_ready`` and decides on registers only, with latency and
       rate unchanged.
     - ``pme_top_tb +test=workload`` (942.6 Mpixel/s) and the top's timing
       after placement and routing.
     - passed: bench; routed top +50.5 ps setup at signoff (runs/top_route.rst)
   * - A1
     - A hold margin set to the drift alone lands signoff near 0 ps and
       flat hold below it (``pix_data[55]`` at about -1.2 ps).
     - serious
     - Each level's margin is the drift to signoff's extraction, plus 5 ps,
       plus that level's measured loss to flat timing (doc/plan.rst,
       Clocking): partition 14 ps at the tree and 11 ps at the ECO, top 17 ps
       at the tree.
     - The before-and-after hold table of the release 1.2 record, at each
       level and flat.
     - met in the release 1.2 run (clean_j): hold +12.1 ps at the partition's
       signoff and +8.8 ps at the top's, flat hold +8.8 ps in every mode
       (release 1.1: +20.2, +8.7 and +2.0 ps). The top's last links are
       mended after its ECO by Vt swaps (flow/scripts/hold_vt_swap.tcl),
       judged with 23 ps of hold uncertainty on the partition pins.
   * - A2
     - A cap of 250 top hold buffers cannot be met on 104 pixel inputs that
       need about 68 ps each at FF.
     - serious
     - The pixel inputs' count follows from the measured need per input at
       the new insertion; every other top hold cell is counted by endpoint
       class (``make census``).
     - The endpoint-class table before and after (runs/release_1_2.rst).
     - met in the release 1.2 run (clean_j): 928 hold cells, 551 on the
       pixel inputs and 377 elsewhere (300 on shift paths, 71 on functional
       ``D`` pins, 4 on paths from a partition output, 2 on partition input
       pins), against 1,894, 468 and 1,426 in release 1.1.
   * - A3
     - A 600 ps top target would hold the top's registers back against a
       late partition.
     - serious
     - Target 620 ps, from the latest partition pin plus the partition's
       insertion, with the trunk's breakdown from the census.
     - Mean insertion at SS and FF from the top's views; port skew at
       signoff.
     - met in the release 1.2 run (clean_j): mean insertion 607.0 ps at SS
       and 375.4 ps at FF from the views (clean_e, the first clean run of
       the job, read 622.9 ps), port skew 41.6 ps. A late partition's own
       feed is now sized up before the top's registers are held back.
   * - A4
     - The ECO stage edits clock nets, so no clock net can keep every wire.
     - serious
     - The stage lists the clock nets that it edits and reroutes them with
       the changed signal nets; every other clock net keeps its wires.
     - Per-net comparison of clock wire digests before and after the stage.
     - failed: on the release 1.1 top 26 clock nets were rerouted, all
       edited by the stage, and 579 kept their wires exactly, but signoff on
       the stage's output in runs part13 and top12 failed routing, drc and
       lvs (runs/eco_route.rst). A second attempt kept the wires as plain
       routing without guides; the router's first pass counted 316,189
       violations at 70% and was stopped (same record). A third attempt
       routed the changed nets in a scratch session with the held nets as
       special wiring and spliced their wiring into the start's DEF: every
       held net and 581 clock nets kept their wiring exactly, but signoff
       failed on 95 corner-spacing markers between routed and held wiring.
       The stage routes the whole design again.
   * - A5
     - Chain order by leaf cluster moves chain ends off the port taps.
     - serious
     - Order by clock-gate group and placement at the stitch, regroup by
       leaf after the tree, and keep the release 1.1 ends (``SCAN_ENDS``).
     - Port skew at signoff and the scan shift simulation through all 18
       chains.
     - met in the release 1.2 run (clean_j): chain ends kept, port skew
       19.3 ps (partition) and 41.6 ps (top) at signoff, and the scan shift
       simulation passed through all 18 chains (45,014 flops).
   * - B1
     - Mirror terms feed only columns that the combine discards, so no
       output shows a mirror case and mutants there survive.
     - serious
     - The energy unit builds a mirror term only where a stored column needs
       it (octave 3's columns 2 and 33 at W = 7, none at 3 or 5), and the
       plan says which columns each band computes.
     - The ``mirror3`` case in the partition bench, the energy unit's
       harness at every band's first and last stored columns, and the
       partition's mutant run at the chosen width.
     - met: part_mutants_w7 caught 28 of 30 (18 of 20 in control logic);
       each survivor's reason is in runs/mutants.rst.
       The release 1.3 run's partition signoff caught 28 of 30 (18 of 20).
   * - B2
     - The width was chosen on a stale width-5 count, at a stage that cannot
       tell 5 from 7.
     - serious
     - Both widths built to the final database at their own 52% outlines,
       and the choice made on the design report's count.
     - The table of runs/energy_win.rst, "Width chosen again on the release
       1.2 flow".
     - met: 21,495 cells at W = 5 and 22,447 at W = 7 (trials w5 and w7), so
       the window is 7.
       The release 1.3 run's partition holds 22,329 (+1.5%).
   * - B3
     - ``make outline`` stops at the ceiling's width, so an outline over the
       ceiling passes at 52.5%.
     - serious
     - The script prints the width at 52% as it comes out and fails when the
       die-area ceiling cannot hold it.
     - ``make outline-check`` runs ``make outline`` at 4,000 um2 of cells
       and requires it to fail.
     - met: at 4,000 um2 it asks for 115.056 um against 114 um and fails;
       release 1.3 needs 112.464 um.
   * - B4
     - The Liberty check compares one worst path per class, so its figures
       cannot be paired by pin, and pessimism is unbounded.
     - serious
     - ``make views-check`` compares every port pin by pin at SS and FF, for
       input and output setup and hold, at most 5 ps optimistic and 10 ps
       pessimistic. The input arcs are timed again with the derates, and
       every output has two clock-to-output arcs.
     - The per-port tables of ``make views-check``, ``make views-check-demo``
       failing on two shifted arcs, and ``make views-top-pins`` on the
       routed top against flat timing.
     - open: met on release 1.2's databases (views_r12_arcs). On release
       1.3's partition (run clean13c), with the output loads swept from an
       unloaded start, ``views-check`` fails on output setup by up to
       6.7 ps (model optimistic), and ``views-top-pins`` on output setup
       (7.0 ps) and ``rst_n`` input hold (11.3 ps); output hold reads within
       2.9 ps of flat timing inside the top (runs/release_1_3.rst).
   * - B5
     - The top's 620 ps insertion leaves 13 ps, which the wider outline's
       trunk alone can use up.
     - serious
     - The plan derives the top's mean insertion at the new outline (about
       618 ps as release 1.2 stood), and the port repeaters to the tree roots
       are BUFx12f in place of BUFx6f (21 ps earlier on release 1.2's tree).
     - The top's mean ``clk`` insertion at SS and FF from the views, beside
       the derivation in the plan (Clocking).
     - met in run clean13c: the top's views give a mean ``clk`` insertion
       of 582.5 ps at SS (release 1.2: 607.0 ps); the tree stage read
       676.4 ps on the placement estimate. That top failed signoff on clock
       pin slew, so release 1.3 is not released.
