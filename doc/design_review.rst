Sweetpea-SCE design review
==========================

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show (rows P1 to P10).
A second review was made once the specification and the interface
description were written. Its cases, too, came from reading the plan and the
requirements (rows S1 to S6). The plan's section on release 1.1, the
power recovery, was reviewed in the same way (rows P11 to P15), and so was
its section on release 1.2, the functional ECO (rows P16 to P20), and its
sections on releases 1.3 and 1.4, the spare cells and the metal-only ECO
(rows P21 to P25). Before release 1.4 was built, its section was reviewed
once more against release 1.3 as built (rows P26 to P29), and the plan's
section on release 1.5, the speed grade at 1.17 GHz, was reviewed against
the project as built through release 1.4 (rows P30 to P34). Simulation of
both grades as built through release 1.5 showed four faults of the RTL and
one timing exception whose reason claimed a check that sign-off did not
make (rows P35 to P39). Every fix below is now part of the specification or
the interface description. The
last column names the run that must show the fault gone. The bench runs are
``test=NAME`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Clock gates opened only by an issued operation stay shut through a
       reset, since the sequencer resets to idle. The bank pointers and the
       self-test state, reset synchronously behind those gates, come out
       unknown, and so do ``tile_ready``, ``mbist_done`` and
       ``mbist_fail``. The first tile then hangs with nothing issued, and
       self-test and scan shift get no clock.
     - high
     - Each gate opens on its own group's pending work, ORed with the
       synchronized reset, and with the self-test for the groups that hold
       macros. ``scan_en`` is every gate's test enable.
     - four-state reset simulation, ``test=workload`` (first tile after
       idle, drain with ``result_last``), ``test=mbist``, scan shift
       simulation
   * - P2
     - A gate whose enable is tied to 1 can be removed by synthesis. Where
       a mode's case analysis holds a gate's enable low, sign-off's timer
       times no path to or from the registers behind that gate in that
       mode, even with the test enable held high.
     - medium
     - That gate's enable is a real net, now the inverse of ``scan_en``
       ORed with ``test_mode`` (see S1), which the case analysis of every
       mode holds high. No mode holds an enable low. The router's timer
       stops a gate's clock only where the enable and the test enable are
       both held low.
     - run gates-probe-1 (``make gate-timing``, 11,112 of 11,112 register
       clock pins clocked in each mode, with and without the flow's
       variable), and signoff-2 (``clock/shift``: "0 register clock pins
       have no clock", ``endpoints/shift``: "0 endpoints are
       unconstrained"). With the enable held low in shift, signoff-1 had
       "2 endpoints are unconstrained: scan_out[1], scan_out[4]".
   * - P3
     - A ring reset of three cycles in the middle of a packet for another
       block drops the bytes in flight, because the ring never stalls. The
       next node then reads a header as data, and this node can leave reset
       in mid-packet and take a data byte for a header, which makes a false
       register write.
     - high
     - The forwarding registers have no reset. Only the decoder and the
       ring half of the crossing are reset, packets are separated by an
       idle cycle, and the decoder waits for a packet start after its
       reset.
     - ``test=ring_reset``
   * - P4
     - A ring write raised during a long core reset is performed after the
       core leaves reset, while the ring answers with an error. With a
       short reset between ring edges the same write completes normally.
       The outcome depends on timing.
     - medium
     - A ring-side flag set asynchronously by ``rst_n`` makes every access
       open or arriving during the reset answer ``ERROR``, and such an
       access is never performed. The core leaves reset waiting for the
       request to be low.
     - ``test=ring_regs``, ``test=core_reset``
   * - P5
     - ``rst_n`` falls just before a clock edge while ``tile_valid`` is
       high. The registered ready is still 1 at that edge, so the source
       retires the beat while the input logic clears on the same edge, and
       the beat is lost.
     - high
     - ``tile_ready`` and ``result_valid`` are ANDed with ``rst_n`` after
       their flops.
     - ``test=core_reset``
   * - P6
     - With a single coefficient copy, each new SAD current block is loaded
       over the ring in about 680 core cycles, during which the engine
       waits. A search of 33 positions then costs about 22.6 cycles a
       candidate against the required 2.0.
     - medium
     - The coefficient register has an active and a shadow copy. The
       shadow copy is filled from the tile stream or the ring and swapped
       in at a tile start.
     - ``test=workload`` (current block changed during the search),
       ``test=widths``
   * - P7
     - Demosaic can only form signed gradient sums. On a vertical edge of
       one polarity it picks the wrong direction (a green value of 250
       where 400 is right), and only the other polarity comes out right.
     - high
     - Stage 6 can replace a segment value by its magnitude before the
       two-phase combine, so each gradient is a sum of magnitudes.
     - ``test=demosaic`` (edges of both polarities in both directions)
   * - P8
     - After an up step, window rows 0 to 6 hold tile rows 1 to 7, but the
       next left step loads tile row r into row r. An 8 x 4 output that
       covers the new column mixes two tile rows.
     - high
     - The column reader counts the up steps k since the tile started and
       loads window row r from tile row min(r + k, 7).
     - ``test=filter`` (up steps in mid-tile)
   * - P9
     - One-row segments give 128 bits of results a step, and a single-port
       64-bit result bank takes 64 a cycle. Such steps could issue only
       every second cycle, half the required lane rate, whatever the
       schedule of the two banks.
     - high
     - One-row steps bypass the banks and go to the output skid as one
       beat. The datapath stalls through its gate enables when the skid is
       full.
     - ``test=segments`` (``row_cycles_per_step`` at most 1.0),
       ``test=stalls``
   * - P10
     - The plan's budgets were low. The stage budget assumed a small flop
       (780 ps, about 740 with SDFHx1), SDFHx1 was counted at 0.32 um2
       instead of 0.365 (a 23,400 um2 core instead of about 24,800), 1.6 um
       M8 and M9 straps give 1.1 to 1.4% drop against a 0.9% share, and a
       28% SLVT share leaks about 1.5 mW, about 7 points of the 15% idle
       limit.
     - medium
     - The budgets are recomputed in the specification, M8 and M9 straps
       are 2 um and 4 um, and SLVT is used only on paths that need it, with
       slack recovered to RVT after routing.
     - placement timing record, sign-off's IR check (runs signoff-1,
       signoff-2 and signoff-4), the idle-power script (``make
       idle-power``)
   * - S1
     - An always-open gate whose enable is the inverse of ``test_mode``
       is shut in scan capture (``test_mode`` = 1, ``scan_en`` = 0), so
       the control flops on it capture nothing and their faults go
       untested.
     - high
     - Its enable is the inverse of ``scan_en`` ORed with ``test_mode``,
       and its test enable ``scan_en``, so it is open in every mode,
       capture included.
     - ``test=core_reset`` (a stretch with ``test_mode`` = 1 and
       ``scan_en`` = 0: ring accesses and two tiles, which fail when the
       gate follows ``test_mode``); the scan capture simulation through
       every chain (``make scan-capture``), in which every flop of the
       always-open gate's group captures in each of 32 patterns and which
       fails on a netlist whose always-open gate follows ``test_mode``
   * - S2
     - SAD tiles of 64 columns sent back to back, each after its own eight
       coefficient beats. The next tile's beats can overwrite the shadow
       copy before it has been swapped in, or be swapped in while an
       earlier tile still runs, and a tile is searched with the wrong
       block.
     - high
     - The shadow copy has a full flag, set by the eighth beat and cleared
       by the swap, and further beats wait at the input while it is set.
       The new-coefficients flag travels with the first column of the tile
       that the beats preceded, and the swap happens only when that column
       is taken.
     - ``test=widths``
   * - S3
     - A tile whose width is not a multiple of four leaves its last
       columns in a half-packed word. They would reach the banks only when
       the next tile arrives, so the last tile of a frame never finishes,
       and counting free space in columns lets the writer overwrite a word
       that the column reader has not read.
     - high
     - Each tile starts on a new word, the partial word is written at
       ``tile_last``, and a column is taken only while a free word
       remains, counting the word being packed.
     - ``test=widths``
   * - S4
     - The best SAD candidate had no way out but a register, which the
       next tile overwrites long before a ring read can fetch it. Sent as a
       beat, it could leave behind results of the next tile.
     - high
     - The best candidate leaves as a record beat after the tile's
       results and is copied to ``BEST_COST`` and ``BEST_POS``. The result
       ping-pong holds the next tile's end until the record has gone.
     - ``test=workload``, ``test=widths``
   * - S5
     - A core reset shorter than a ring cycle can fall between two
       ``ring_clk`` edges and never be seen by the ring side, and a reset
       that starts just after a read's data are captured reaches the flag
       only later. Both give ``OK`` for an access that the reset cut.
     - medium
     - The core-reset flag passes through three ``ring_clk`` flops, the
       first set asynchronously so that a pulse is held until seen, and
       ``OK`` is given only if the flag is clear three ring cycles after
       the read data are captured.
     - ``test=ring_regs`` (reset pulses at several offsets, one shorter
       than a ring cycle)
   * - S6
     - A one-row tile that starts as soon as the result banks are empty can
       put its bypass beats into the output skid ahead of the previous
       tile's last bank beat, which is still in the two-cycle read.
     - high
     - A one-row tile starts only when both result banks are empty and
       their last beat is in the output skid.
     - ``test=stalls``
   * - P11
     - A clock-tree stage that moves every ICG cell to the root cluster
       would hang a lane register near (15, 100) um on a gate about 110 um
       away, with about 23 fF on the gated net (88 ps of transition at TT
       against sign-off's 60 ps) and about 50 ps more on the enable at SS.
     - high
     - Only the fifteen root gates, the cells ``*.u_icg`` of the clock-gate
       wrapper, go to the cluster. Detailed placement puts each inferred
       gate at the mean place of its flops.
     - the floorplan check (each inferred gate within 15 um of its flops'
       mean place, refused once by ``floorplan_gate_far``), sign-off's
       electrical and clock checks and the placed timing, run release-1.1
   * - P12
     - A minimum of eight bits admits enables such as ``word_count[8:0]``
       and the self-test address, whose gates drive ten flops or fewer and
       may get no tree, which sign-off's clock check refuses.
     - high
     - A minimum of 16 bits, and the clock-tree stage buffers a gated net
       left without a tree and fails on any still without one.
     - sign-off's clock check, run release-1.1
   * - P13
     - Delay cells added at stitching cannot see clock leaves. The worst
       fast-corner link joins two bits of one register that share a gate at
       stitching but sit on leaves 24 ps apart after the tree. Repair with
       0 ps (tree) and 3 ps (ECO) of margin leaves it near +3 ps, under the
       5 ps target.
     - medium
     - After the tree, links are reordered by leaf and scan inputs are
       padded to 8 ps (the target plus the measured timer gap), at the tree
       and again on the routed wires.
     - sign-off's hold at FF and SS in every mode, run release-1.1
   * - P14
     - The capture simulation ties ``tile_valid``, ``ring_in_valid`` and
       ``result_ready`` to 0, so a gate opened only by a push never opens
       in 32 patterns, and the check fails or the gate goes untested.
     - medium
     - Capture patterns drive the stream and ring inputs with random
       values, as a tester can.
     - the scan capture check (refused once by ``capture_tied_inputs``),
       run release-1.1
   * - P15
     - The RVT scan flop's SI hold at FF is 4.1 ps against 2.3 ps for LVT,
       so swapping the capturing flop of the worst link takes it from
       +6.1 to +4.3 ps.
     - low to medium
     - A flop is swapped only if every D and SI pin that it captures on
       keeps the hold target plus the timer gap (8.5 ps). Hold is checked
       again in sign-off at both corners in every mode.
     - sign-off's hold figures beside release 1.0's, run release-1.1
   * - P16
     - Costs 5, 9, 12 in one tile. If the second-best register hangs on the
       best register's gated leaf, position 2 never clocks it and the
       record says 5; on a free leaf it loads on every valid cycle and says
       12. Bank 0's new record bits on bank 1's record gate carry the other
       tile's value with back-to-back tiles.
     - high
     - Each new flop takes the clock that the patched netlist gives it: a
       gate of its own enable, found through the registers that share the
       gate there, or a new gate on that enable (specification, section
       "Release 1.2 ECO").
     - sign-off's equiv and rtl checks on the ECO netlist, the patched
       bench's record comparisons, run release-1.2
   * - P17
     - Release 1.1's layout is filled, so every new cell sits where a filler
       was. Repair on the stage-7 cost nets, which gain loads, would resize
       release 1.1's drivers, and legalization would move neighbours.
       Stitching rewires existing SI pins. The frozen comparison fails on
       all of these.
     - medium
     - Release 1.1's cells are locked while the new cells are legalized and
       kept from repair, which adds buffers and sizes new cells only. The
       cones read release 1.1's nets through one tap buffer each. Fillers
       go only where new cells sit. Swept cells and added sinks are listed
       under [frozen] with the reason.
     - sign-off's frozen check and its cells_moved and cells_resized goals
       (0), the ECO's own comparison in its final stage (refused once by
       ``eco_moved_cell``), run release-1.2
   * - P18
     - A new flop's chain neighbour can sit on a leaf 24 ps away, and the
       routed repair's 3 ps hold margin is below the 5 ps target. The scan
       flop inverts, so an odd number of new flops inverts every bit
       downstream against the recorded polarity.
     - medium
     - New flops join a chain as a run after a flop of their own leaf or of
       the gate whose leaf they take. Scan inputs are repaired to 8 ps and
       data pins to 7 ps, the target plus the timer gap measured on release
       1.1. The chain table is written again from the ECO netlist and
       checked against the netlist's own links and polarity.
     - sign-off's hold at FF and SS in every mode, the chain check and the
       shift and capture simulations on the ECO netlist, run release-1.2
   * - P19
     - 25 new clock pins on one leaf add 15 to 20 fF and delay that leaf by
       10 to 20 ps at SS (the reviewer's estimate). The existing flops on it
       shift too, and their SI links fall below 5 ps on paths that touch no
       changed net.
     - medium, estimate
     - New bits fill their gate only up to 16 sinks, and a new gate takes a
       leaf of its own, so no leaf gains more than five sinks. Hold is
       repaired on every path of the block, not only on changed nets.
     - sign-off's hold and clock checks, the own skew check, the ECO's list
       of leaves that gained sinks, run release-1.2
   * - P20
     - Tile n has costs 4 and 9 (second 9, valid), tile n+1 one position of
       cost 7. Clearing only the flag leaves bits 87:64 at 9 with bit 88
       clear. After a core reset the field is X in four-state simulation.
       The move of the best into the second never set the flag, so costs
       10, 5, 12 gave 12.
     - medium
     - The first position loads the second with 0 and clears the flag,
       every later load sets it, and the record packs bits 87:64 through
       the flag (specification, section "Second-best cost (release 1.2)").
     - the patched bench's single-position, tie, back-to-back and reset
       cases against the patched model, run release-1.2
   * - P21
     - About 60 SDFHx1 spares with CLK, SI and SE tied low and in no chain:
       the chain trace and the floorplan check report scan flops on no
       chain, and the capture simulation stops because a spare's clock
       traces to a tie net.
     - high
     - The own checks recognize a spare by its connections (every input
       on a tie net, every output open), count spares apart and hold every
       other flop to the chain and clock rules (specification, section
       "Spare checks").
     - chain trace, floorplan check, shift and capture simulations on
       release 1.3's netlist in run release-1.3; cases
       ``spare_chained_flop`` and ``spare_untied_input``
   * - P22
     - Keeping logic allows only sizes, buffers, inverter pairs, cloned
       gates and swaps of like pins, so 600 NAND, NOR, AOI, OAI and XOR
       spares and 60 flops fail it. Release 1.4 changes the function and
       adds a clock sink, so it cannot keep logic, nor the clock tree
       without an exception.
     - high
     - Release 1.3's configuration lists ``spare_g*`` under the exceptions
       with the reason. Release 1.4 keeps ports, pins, pin order, outline,
       placement and base layers, keeps the clock tree with the used spare
       flop excepted, and leaves logic to the equivalence check.
     - sign-off's frozen check of release 1.3 in run release-1.3, and of
       release 1.4 in run release-1.4
   * - P23
     - The incremental global and detailed route moves neighbours of the
       touched nets (1,302 touched nets gave 2,011 rerouted in release
       1.2), so a bound of no rerouted net of release 1.2 cannot be met,
       and tie nets threaded through the rows would move clock wires.
     - medium
     - Each group's tie cell stands beside its spares, and nets rerouted is
       bounded by the tie nets plus the neighbours that the router was
       measured to move (specification, section "Bounds of release 1.3").
       Hold and skew are timed again on the layout with spares.
     - sign-off's nets_rerouted goal, timing and the skew check in run
       release-1.3
   * - P24
     - The stall flag of release 1.4 reads ``result_ready``. Hung on a leaf
       by the register file, it is a port register clocked outside the
       port-register window, and with no new cells no repair can move it.
       Reading the pin ahead of its input buffer failed sign-off's port
       buffer check in release 1.2's second attempt.
     - medium
     - A group is doubled at the result skid control, whose flop the flag
       will take, on the leaf of the ``result_ready`` port registers,
       reading the port behind its buffer through a spare buffer.
     - the doubled group at the result skid control in release 1.3's
       spare table; sign-off's port-register and setup checks of release
       1.4 in run release-1.4, and the bench's stall cases
   * - P25
     - At the centre of a 20 um grid square the nearest group is 14.1 um
       away on its grid point, groups shift to free gaps, and rows just
       under the line-bank band are up to 15 um from the nearest group
       row, so a 15 um bound fails.
     - medium
     - A staggered grid about 20 um apart with a row of groups along the
       band's lower edge, and a bound of 20 um from every placed logic
       cell to a spare of each type.
     - ``make spare-check`` in run release-1.3 (largest distance as a
       figure); case ``spare_group_gone``

   * - P26
     - The registers that read ``result_ready`` sit under two gates. On a
       ``result_clk`` leaf the flag misses its clear: a stalled tile drains,
       ``result_clk`` stops, and a second read of ``STATUS`` returns 1 again
       with no stall since. Equivalence fails too, since the RTL clocks the
       flag from ``clk_free``.
     - high
     - The flag hangs on the ``clk_free`` leaf of ``skid_count`` and
       ``result_valid_q`` (specification, section "Release 1.4 metal-only
       ECO").
     - the bench's drained-and-idle case (two ``STATUS`` reads after 400
       idle cycles); sign-off's equivalence and RTL checks of release 1.4
       in run release-1.4
   * - P27
     - A cone tool that looks for new registers misses ``ID[0]``, whose
       change is a constant, and for ``rdata_q[5]`` it copies the 13-source
       read mux and the address decode, about 30 gates against one AOI22 a
       group.
     - medium
     - Changed registers are found by comparing next-state functions of
       release 1.3's netlist and the patched synthesis, and each is edited
       by difference from existing decode nets; the edits are listed in the
       specification.
     - ``make metal-diff`` (``rdata_q[0]`` found only by the uneven
       passes); the bench's ``ID`` read; ``make metal-verify``; sign-off's
       equivalence in run release-1.4
   * - P28
     - Release 1.3's spare check fails a layout that uses spares: a used
       flop drives a load, and the scan link, the clock leaf and the data
       nets change connections. Using both NOR2 of a group is like taking
       the group away for that type (20.87 um against 20 um in a case).
     - medium
     - The check's release 1.4 form compares with release 1.3's DEF, reads
       the used spares from the edit table, allows exactly its changed nets
       and prints the largest distance to a spare left; the map refuses a
       spare whose use would break the bound.
     - ``make metal-spare-check`` in run release-1.4; cases
       ``metal_unlisted_net`` and ``metal_missing_spare``
   * - P29
     - The clock leaf that takes the flag is a changed net, so an
       incremental route redraws it and pushes neighbours. With every other
       net held, a spare whose output lies under a held wire has no access
       point, and release 1.3 tested free tracks over inputs only.
     - medium
     - The changed nets are routed with every other net held as special
       wiring and spliced back; the leaf keeps its wires and gains a branch.
       A spare is used only if every pin the edit uses, outputs included,
       has a free M2 track.
     - sign-off's nets_rerouted goal and frozen check, the GDS comparison
       by layer, and skew and hold in run release-1.4
   * - P30
     - A registered ``result_ready`` halves the result stream. With beat A
       shown and taken in cycle t, the next value of the output word cannot
       depend on that ready, so cycle t+1 can only drop ``result_valid``:
       one-row steps and the best update would read 2 cycles against goals
       of 1.
     - high
     - ``result_ready`` is never registered. It reaches only the output
       word's load enable, the skid's count and pointers, the credits and
       ``result_valid_q``, and every data select comes from registered state
       (specification, section "Result skid").
     - the bench's throughput and latency figures on the fast grade's RTL
       (``row_cycles_per_step`` 1.0, ``best_update_cycles`` 1) and its
       netlist through sign-off's gate-level runs; sign-off's setup on the
       paths from ``result_ready`` at 855 ps; seven skid mutants of ``make
       fast-mutant-benches``
   * - P31
     - The flow leaves ``scan_en`` and ``test_mode`` free at the core period
       with a 40% input delay, which at 855 ps makes them the worst paths
       and stops the threshold recovery, though sign-off never times them
       at the core period. Holding them hides the scan-input hold paths.
     - medium
     - The fast grade's flow gives their paths the shift period's 11 core
       cycles, with the reason beside the setting; SI hold stays timed and
       is padded by the scan-link pass.
     - run fast-free-inputs-1 (both inputs free: +19.7 and +21.1 ps after
       the tree) against runs fast-flow-1 and fast-flow-4 in the record
       *Fast grade at 855 ps*; the recovery stage's log; sign-off's hold and
       slew checks in every mode
   * - P32
     - The outline's 53.02% starting utilization leaves about 3% of cell
       area, so a faster synthesis that upsizes would fail the floorplan
       check.
     - medium
     - The fast grade's netlist is held to 53.02%; closure comes from
       thresholds, placement and the skid change.
     - the trial synthesis record; ``make fast-check-floorplan`` in CI and
       ``make check-floorplan`` on the final layout
   * - P33
     - A grade in ``ID[15:8]`` breaks the identity rule of the integration
       notes, which compare ``ID[31:8]`` with 0x535001.
     - medium
     - ``ID`` stays 0x53500101 and the grade is the new read-only
       ``GRADE`` at 0x26, which reads 0 on the base grade.
     - the bench case ``grade`` on the fast grade's RTL and netlist; ``make
       fast-grade-base`` on release 1.4's RTL, which reads 0 at 0x26
   * - P34
     - Stages 4 to 7 of the tree each missed 855 ps by 42 to 47 ps in
       release 1.0, and no stage has time to give to another.
     - low
     - No rebalancing; the flow's repair takes SLVT cells and stronger
       repeaters on the late paths, counted in the 28%.
     - the worst-path tables at placement, after the tree and at sign-off
       in the record *Fast grade at 855 ps*; ``make vt-share`` on the final
       netlist
   * - P35
     - A core reset pulse that no ``clk`` edge sees leaves ``tile_ready``
       and ``result_valid`` high while the synchronizer still holds the
       logic, so a column is taken and lost and a beat of the cut-off tile
       leaves.
     - high
     - A flop beside each stream, cleared by ``rst_n`` and set at the first
       edge after the release, gates each handshake (specification,
       "Resets").
     - bench case ``short_reset`` (on ``test=segments``) in both grades
   * - P36
     - Ring ``COEF`` writes and ``COEF_COMMIT`` before stream coefficient
       beats hang the input: the first beat waits for a swap that only the
       tile behind it can make.
     - high
     - A beat that finds a copy full from a commit, with no tile taken
       before it left to swap, cancels the commit and is written
       (specification, "Coefficient swap"; interface, "Where requests
       meet").
     - bench cases ``commit_beats`` (on ``test=second_best``) and
       ``commit_tiles`` (on ``test=filter``) in both grades
   * - P37
     - ``OP`` changed from a bank segment height to one-row segments in
       mid-tile hangs the engine: the tile's last result comes as a direct
       beat while its earlier results sit in an open bank.
     - medium
     - The sequencer keeps each tile's segment height, kind, span and up
       steps from its first column, and the segment height travels with
       each slot (specification, "Sequencing").
     - bench case ``op_in_tile`` (on ``test=demosaic``) in both grades
   * - P38
     - ``STATUS.busy`` reads 0 while the source pauses in mid-tile, so
       software that follows the rule may change ``OP`` under a running
       tile.
     - medium
     - Busy includes the input's count of tiles whose last column the engine
       has not taken.
     - bench case ``busy_pause`` (on ``test=filter``) in both grades
   * - P39
     - No sign-off mode times a path from ``scan_en``, while the fast
       grade's constraints gave it 11 cycles in the flow on the ground of a
       shift timing that sign-off did not make.
     - low
     - Sign-off's shift mode leaves ``scan_en`` free and times it at the
       tester's 10 ns with the 40% budget; the fast grade's flow gives the
       test inputs 7 cycles, within that figure (specification, "Clocks,
       resets and modes" and "Timing at 855 ps").
     - sign-off's shift mode in both grades of release 1.6

The reviews also checked, and found sound, the 24-bit cost (a SAD of 64
differences needs 18 bits), the line-bank read and write rates of an 8 x 4
kernel, the pin counts of the north and south edges, and the slack of the
port and macro paths. They checked the seven stages from the window
register to the result register and the one-cycle best-candidate update as
well, and the testbench now measures both at the ports. It reports
``steer_latency_cycles`` = 7 and ``best_update_cycles`` = 1 (the
specification, sections "Pipeline", "Throughput" and "Best-candidate
record"), and run signoff-4 records both figures.

The four-state reset simulation, the scan shift and capture simulations,
the idle-power script and sign-off's fast-corner hold and IR checks were
first run on the final layout of run flow-1. They were repeated on run
flow-2 with its whole sign-off (run signoff-2) and again in run signoff-4,
whose layout is byte for byte flow-2's (see the run records).
