Runs
====

One row for each run of the flow that decided something. The mutant draws
are recorded in "Mutants". Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 28 ps of setup uncertainty. Hold is the worse of the
two corners, or the corner named where a run timed one only. Overflow and
DRC are given where the run reached the stage that measures them. Figures
of a sign-off run are sign-off's, the others the flow's own reports.
``signoff.csv`` holds the figures that sign-off recorded in run record-1.1.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - f774e58
     - synthesis
     - +1 (estimate)
     - 0 (estimate)
     - not run
     - n/a
     - n/a
     - 55,461 cells, 8,088.5 um2 of cells
     - Trial synthesis and the number of lanes
   * - place-1
     - f774e58
     - detailed placement
     - -39.7
     - -69.5
     - not run
     - 0.0985 (global placement)
     - n/a
     - 59,296 cells and 2,159 taps, 16,272 um2 with macros (57%)
     - First placement
   * - cts-1
     - uncommitted, before 1e3f9db
     - clock tree and repair
     - -79.4
     - -17,506
     - -104.7
     - n/a
     - n/a
     - 12,604 hold buffers
     - Clock tree, hold and the router's sign-off model
   * - cts-2
     - uncommitted, before 1e3f9db
     - clock tree and repair
     - -77.2
     - -34,893
     - -80.6
     - n/a
     - n/a
     - 15,747 hold buffers
     - Clock tree, hold and the router's sign-off model
   * - cts-3
     - uncommitted, before 1e3f9db
     - clock tree and repair
     - -94.4
     - -43,185
     - 0.0
     - n/a
     - n/a
     - 13,192 hold buffers, 17,607 um2 (62%)
     - Clock tree, hold and the router's sign-off model
   * - flow-1
     - ab9a2c8
     - GDS
     - +21.0 (final stage)
     - 0
     - +13.8 (SS)
     - 1 track after the first global route, 0 after repair
     - 0 (router)
     - 16,754 um2 (58%)
     - First full sign-off
   * - slack1
     - uncommitted, before e6734c7
     - slack and electrical checks of sign-off on a routed layout before
       flow-1, without the port buffers
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - 871 registers unclocked in shift
     - Clock gates and the free test inputs
   * - signoff-1
     - ab9a2c8
     - whole sign-off of flow-1
     - +25.4
     - 0
     - +7.2
     - n/a
     - DRC and LVS clean
     - 9,668 um2 of cells, 76.6 mW
     - First full sign-off
   * - flow-2
     - 2fe41dc
     - GDS
     - +36.1 (final stage)
     - 0
     - +7.6 (SS)
     - 0
     - 0 (router)
     - 16,698 um2 (58%)
     - First full sign-off
   * - signoff-2
     - 2fe41dc
     - whole sign-off of flow-2
     - +41.4
     - 0
     - +6.1
     - n/a
     - DRC and LVS clean
     - 9,612 um2 of cells, 76.4 mW
     - First full sign-off
   * - signoff-3
     - fdeb0cc
     - ``make signoff`` from a clean clone
     - +41.4
     - 0
     - +6.1
     - 0
     - DRC and LVS clean
     - as flow-2; SIGNOFF PASS with the record
     - First full sign-off
   * - gates-probe-1
     - uncommitted, before f1886fd (flow-2 layouts)
     - timer sessions on the placed, clock-tree and final layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,112 of 11,112 register clock pins clocked in every mode
     - Clock gates and the free test inputs
   * - gates-1
     - uncommitted, before f1886fd (flow-2 stitched layout)
     - clock tree and repair, test inputs held
     - +28.8 and +23.0 (tree stage)
     - 0
     - +2.8 and +2.9
     - n/a
     - n/a
     - 61,193 and 61,134 cells against 61,216
     - Clock gates and the free test inputs
   * - flow-3
     - 559ac28
     - GDS, ``make signoff`` from a clean clone
     - +36.1 (final stage)
     - 0
     - +7.6 (SS)
     - 0
     - 0 (router)
     - DEF identical to flow-2's
     - Sign-off of the frozen design
   * - signoff-4
     - 559ac28
     - whole sign-off of flow-3, new goals, ``--record``
     - +41.4
     - 0
     - +6.1
     - n/a
     - DRC and LVS clean
     - 9,612 um2 of cells, 76.4 mW; SIGNOFF PASS
     - Sign-off of the frozen design
   * - cases-1
     - 26d36a0
     - every bad input of ``tests/cases/`` against its check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 cases refused, 11 of 11 good inputs passed
     - Bad inputs refused
   * - release-1.0
     - 47d48e0
     - ``make signoff`` with the release bars and ``make handoff`` from a
       clean clone
     - +41.4
     - 0
     - +6.1
     - 0
     - DRC and LVS clean
     - DEF identical to flow-2's; SIGNOFF PASS, 50-file package
     - Release 1.0
   * - gating-count
     - 37df54b (script with ``-min_bits 2``)
     - synthesis, count of enable widths
     - +3 (estimate)
     - 0 (estimate)
     - not run
     - n/a
     - n/a
     - 52,479 cells, 252 inferred gates on 49 enables
     - Power recovery on the frozen design
   * - gating-A, gating-B
     - 37df54b (B with ``-max_bits 1024``)
     - synthesis
     - +0 and -129 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 52,877 cells, 203 gates (A); 52,078 cells, 41 gates (B)
     - Power recovery on the frozen design
   * - recover-1, links-1
     - uncommitted, on flow-2's ECO and placed databases
     - recovery stage; scan links through sign-off's timing
     - +20.0 (recover-1)
     - 0
     - +7.7 (recover-1); +8.85 FF by sign-off (links-1)
     - n/a
     - 0 (router)
     - leakage of cells 0.737 to 0.229 mW; cross-leaf links 4,294 to 798
     - Power recovery on the frozen design
   * - gating-flow-1 to gating-flow-4
     - uncommitted, the gating-A netlist
     - final stage
     - +34.7, +12.6, +41.8, +21.9 (after the ECO or recovery)
     - 0
     - +6.0 to +7.3 (both corners)
     - n/a
     - 0 (router)
     - 23.98 to 21.99 mW of cells at the peak window
     - Power recovery on the frozen design
   * - signoff-5
     - 0cc2b1b
     - ``make signoff`` from a clean clone, eight threads
     - +26.9
     - 0
     - +8.8
     - 0
     - DRC and LVS clean
     - 9,276 um2 of cells, 71.5 mW; failed only rebuilt and record
     - Release 1.1
   * - record-1.1
     - 0ff548f, views of signoff-5
     - whole sign-off of signoff-5's layout with ``--record``
     - +26.9
     - 0
     - +8.8
     - 0
     - DRC and LVS clean
     - renewed ``signoff.csv``
     - Release 1.1
   * - release-1.1
     - 8c384d5
     - ``make signoff`` with the release bars and ``make handoff`` from a
       clean clone, four threads
     - +26.9
     - 0
     - +8.8
     - 0
     - DRC and LVS clean
     - DEF identical to signoff-5's; SIGNOFF PASS, 50-file package
     - Release 1.1
   * - cases-2
     - 2263e66, then 2c2e9ca for the hand-off case
     - every bad input of ``tests/cases/`` against its check, and
       ``make ci``, on release-1.1's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 of 24 cases refused, 11 of 11 good inputs passed; ci 10 of 10
     - Release 1.1
   * - timer-gap-1
     - 5bfc9ec, scripts uncommitted
     - ``make timer-gap`` on release-1.1's final layout and sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - router less sign-off near the targets: hold at FF +1.7 ps (D), +2.1
       ps (SI); setup at SS -2.9 ps or less
     - Router and sign-off timers on release 1.1
   * - idle-x, idle-random-1 to -3, idle
     - 5bfc9ec, check uncommitted
     - ``make idle-power`` on release-1.1's final netlist, from unknown and
       from random start states
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - peak 21.99 to 22.40 mW, idle 1.877 to 1.896 mW; 13,390 nets unknown
       throughout to none
     - Unknown nets in the idle-power check
   * - eco-1 to eco-4
     - ee0b413 and the commits before it, eight threads
     - the ECO's stages to the final stage on release-1.1's layout
     - -7.9, +18.2, +20.8, +20.3 (router, after repair)
     - 0 (eco-2 to eco-4)
     - +11.2 (eco-2 to eco-4, router at FF)
     - n/a
     - 0 (router)
     - 669 patch cells, 268 to 271 taps; clock skew at SS 46.9 ps (eco-3)
       and 40.3 ps (eco-4)
     - Functional ECO on release 1.1
   * - eco-signoff-2, eco-signoff-3
     - eco-2 and eco-3's layouts
     - sign-off without the bench (eco-2), timing, parasitics and frozen
       (eco-3)
     - +29.7, +31.0
     - 0
     - +1.8 (206 nets without parasitics), +11.2
     - 0
     - DRC and LVS clean (eco-2)
     - eco-2 failed parasitics, hold, port buffer and frozen
     - Functional ECO on release 1.1
   * - eco-signoff-4
     - ee0b413 with eco-4's views uncommitted, eco-4's layout
     - whole sign-off of the ECO configuration
     - +30.9
     - 0
     - +11.2
     - 0
     - DRC and LVS clean
     - 9,385 um2 of cells, 71.7 mW; failed only record (no row yet)
     - Functional ECO on release 1.1
   * - record-1.2
     - 9f39dca, eco-4's layout
     - whole sign-off of the ECO configuration with ``--record``
     - +30.9
     - 0
     - +11.2
     - 0
     - DRC and LVS clean
     - SIGNOFF PASS; added the ECO's rows to ``signoff.csv``
     - Release 1.2
   * - release-1.2
     - 1578699
     - ``make signoff SIGNOFF_ARGS=--release`` and ``make eco-handoff`` from
       a clean clone, four threads
     - +26.9 (release 1.1), +30.9 (ECO)
     - 0
     - +8.8, +11.2
     - 0
     - DRC and LVS clean
     - both DEFs identical to release-1.1's and eco-4's; SIGNOFF PASS in
       both configurations, 50-file package
     - Release 1.2
   * - cases-3
     - 9e7d0ba
     - every bad input of ``tests/cases/`` against its check, and
       ``make ci``, on release-1.2's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33 of 33 cases refused, 12 of 12 good inputs passed; ci 11 of 11
     - Release 1.2
   * - spares-1
     - uncommitted, before 1d4cfc6
     - spare groups placed, tie nets routed, sign-off of the spares
       configuration
     - +20.4 (router)
     - 0
     - +25.7 at SS (router)
     - 0
     - n/a
     - 720 spare and tie cells; sign-off's netlist reader refused a tie
       cell named like its net, and the idle check failed
     - Spare cells in release 1.2's layout
   * - spares-2
     - 1d4cfc6
     - the same with the tie cells renamed, sign-off's whole run at four
       cores
     - +30.9
     - 0
     - +11.2
     - 0
     - DRC and LVS clean
     - 30 checks passed, record missing; 98 nets rerouted, 720 cells
       added; idle 1.956 mW
     - Spare cells in release 1.2's layout
   * - record-1.3
     - 180339b
     - ``signoff run signoff/sweetpea_spares.toml --record`` on the layout
       of spares-2, eight cores
     - +30.9
     - 0
     - +11.2
     - 0
     - DRC and LVS clean
     - SIGNOFF PASS, 25 figures written to ``runs/signoff.csv``
     - Spare cells in release 1.2's layout
   * - mutants-eco-1
     - uncommitted, before 06aca53
     - ``make mutant-proofs`` on the patched sources of release 1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - compare mutant proved equal both ways; mask mutant undecided by the
       checker, proved by induction; leak mutant refused
     - Functional ECO on release 1.1
   * - cases-4
     - uncommitted, before 06aca53
     - the two new cases of the ECO's place and repair stages alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 of 2 refused
     - Bad inputs
   * - release-1.3-1
     - fb51056
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone, three
       sign-offs side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the three DEFs as before; release 1.2's sign-off killed for memory,
       run stopped
     - Release 1.3
   * - release-1.3
     - 8062c8d
     - ``make signoff SIGNOFF_ARGS=--release`` and ``make spares-handoff``
       from a clean clone, two sign-offs at a time
     - +26.9 (1.1), +30.9 (1.2), +30.9 (1.3)
     - 0
     - +8.8, +11.2, +11.2
     - 0
     - DRC and LVS clean
     - DEFs identical to release-1.1's, eco-4's and spares-2's; SIGNOFF PASS
       in all three configurations; 52-file package
     - Release 1.3
   * - cases-5
     - 8062c8d
     - every bad input of ``tests/cases/`` against its check, on
       release-1.3's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 41 of 41 cases refused, 16 of 16 good inputs passed
     - Bad inputs refused
   * - ci-16
     - 8062c8d
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 passed in 762 s
     - Release 1.3
   * - mutant-benches-1
     - 95eb344 with the target uncommitted
     - ``make mutant-benches``: the patched bench of release 1.2 on the
       three hand mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - compare and mask survive 12 of 12 runs; leak killed by
       ``test=second_best``
     - Functional ECO on release 1.1
   * - metal-diff-trial
     - uncommitted, before 11ca04a
     - the equivalence checker on release 1.3's netlist against the RTL of
       release 1.4, to find the changed registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no answer after 769 s; 10,780 points differing, registers unpaired
     - Metal-only ECO on release 1.3
   * - metal-edit-1
     - uncommitted, before ad2def5
     - edits ORed in after the last gate ahead of each register, routed
     - -29.6 (router)
     - -40.3
     - +23.2 at SS (router)
     - 0
     - 0 (router)
     - path from ``test_mode`` through the load enable into ``rdata_q[5]``
     - Metal-only ECO on release 1.3
   * - metal-edit-2
     - uncommitted, before ad2def5
     - terms with the reset into early inputs of the last gates
     - -106.7 (router)
     - -106.7
     - +23.8 at SS (router)
     - 0
     - 0 (router)
     - the reset carried through three spare gates
     - Metal-only ECO on release 1.3
   * - metal-edit-3
     - uncommitted, before ad2def5
     - terms without the reset; only the clock leaf keeps its wires
     - +18.7 (router)
     - 0
     - +23.8 at SS (router)
     - 0
     - 0 (router)
     - 13 layers changed; worst path from ``result_ready``
     - Metal-only ECO on release 1.3
   * - metal-4
     - uncommitted, before ad2def5
     - every changed net keeps its wires, M2 to M7
     - +20.4 (router)
     - 0
     - +23.3 at SS (router)
     - 0
     - 0 (router)
     - clock leaf 116 lines kept, 4 added; 25 nets changed; 13 layers
     - Metal-only ECO on release 1.3
   * - metal-signoff-1
     - ad2def5 (run on the uncommitted tree before it)
     - sign-off's whole run of ``signoff/sweetpea_metal.toml`` on metal-4,
       seven cores
     - +26.8
     - 0
     - +11.2
     - 0
     - DRC and LVS clean
     - 30 checks passed, record missing; 25 nets rerouted, 0 cells added,
       removed, moved or resized
     - Metal-only ECO on release 1.3
   * - metal-record
     - a03ac5d
     - ``signoff run signoff/sweetpea_metal.toml --record`` on metal-4,
       seven cores
     - +26.8
     - 0
     - +11.2
     - 0
     - DRC and LVS clean
     - rows of release 1.4 written to ``runs/signoff.csv``
     - Metal-only ECO on release 1.3
   * - cases-6
     - ad2def5 (uncommitted tree before it)
     - every bad input of ``tests/cases/`` against its check, in the
       development build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53 of 53 cases refused, 19 of 19 good inputs passed
     - Bad inputs refused
   * - metal-mutant-benches-1
     - 178b0a0 with the target uncommitted
     - release 1.4's bench on seven hand mutants, on a stale copy without
       the bench patch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 of 7 killed; the target failed on the four that survived
     - Metal-only ECO on release 1.3
   * - metal-mutant-benches-2
     - 178b0a0 with the target uncommitted
     - the same on a fresh copy of the sources
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7 of 7 killed
     - Metal-only ECO on release 1.3
   * - ci-18
     - 963bf2b
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 passed in 946 s, beside the build of release-1.4
     - Release 1.4
   * - release-1.4-1
     - 963bf2b
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone, two
       sign-offs at a time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the four DEFs as in the development build; cut off by a restart of
       the machine during the sign-offs of releases 1.1 and 1.2
     - Release 1.4
   * - release-1.4
     - 963bf2b
     - ``make signoff SIGNOFF_ARGS=--release`` and ``make metal-handoff``
       from a clean clone, two sign-offs at a time
     - +26.9 (1.1), +30.9 (1.2), +30.9 (1.3), +26.8 (1.4)
     - 0
     - +8.8, +11.2, +11.2, +11.2
     - 0
     - DRC and LVS clean
     - DEFs identical to release-1.3's and metal-4's; SIGNOFF PASS in all
       four configurations in 169 minutes; 53-file package
     - Release 1.4
   * - ci-19
     - 38054b4
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 passed in 1,394 s, beside the build of release-1.4
     - Release 1.4
   * - ci-20
     - 62e0119
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 passed in 1,224 s
     - Release 1.4
   * - fast-synth-1
     - uncommitted, before 8bdabbe
     - synthesis of release 1.4's RTL at 855 ps
     - -239.0 (estimate)
     - -57,203 (estimate)
     - n/a
     - n/a
     - n/a
     - 7,882.4 um2, 52,509 cells, SLVT 9.2%; the worst paths all from ``result_ready``
     - Fast grade at 855 ps
   * - fast-synth-2
     - uncommitted, before 8bdabbe
     - synthesis of the fast grade's RTL at 855 ps
     - -135.9 (estimate)
     - -13,591 (estimate)
     - n/a
     - n/a
     - n/a
     - 7,853.3 um2, 52,275 cells, SLVT 8.3%
     - Fast grade at 855 ps
   * - fast-flow-1
     - uncommitted, before 8bdabbe
     - release 1.1's stages at 855 ps with the spare stages, pins placed anew, test inputs held
     - -44.7 placed, +40.0 tree, +35.3 global, +23.0 final
     - 0 after the tree
     - +0.9 tree, +9.1 FF final
     - 0
     - 0
     - 51.91% starting; 50,614 cells to RVT
     - Fast grade at 855 ps
   * - fast-free-inputs-1
     - uncommitted, before 8bdabbe
     - fast-flow-1 through the tree with ``test_mode`` and ``scan_en`` free
     - -47.1 placed, +19.8 tree
     - 0 after the tree
     - +3.4 tree
     - n/a
     - n/a
     - test inputs' paths the worst after the tree (+19.7, +21.1)
     - Fast grade at 855 ps
   * - fast-signoff-1
     - uncommitted, before 8bdabbe
     - sign-off of fast-flow-1, stopped after its verdict was known
     - +25.9 (func, mbist)
     - 0
     - +9.1 FF
     - 0
     - not reached
     - FAIL frozen (285 pins moved), FAIL electrical (76 SE pins at 0.329 ns)
     - Fast grade at 855 ps
   * - fast-flow-2
     - uncommitted, before 8bdabbe
     - pins from the table, test inputs held; stopped in detailed routing
     - +46.8 tree
     - 0
     - +5.1 tree
     - n/a
     - n/a
     - 
     - Fast grade at 855 ps
   * - fast-flow-3
     - uncommitted, before 8bdabbe
     - test inputs cut in the flow
     - stopped at global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,439 scan-enable and gate pins unconstrained
     - Fast grade at 855 ps
   * - fast-flow-4
     - 8bdabbe
     - the fast grade's flow: pins from the table, the test inputs' paths at 11 cycles
     - -33.7 placed, +40.7 tree, +42.8 global, +23.0 final
     - 0
     - +6.2 tree, +8.3 FF final
     - 0
     - 0
     - 51.90% starting; 50,963 cells to RVT; DEF 532ed377...
     - Fast grade at 855 ps
   * - fast-probe-1
     - 8bdabbe
     - sign-off's frozen and electrical groups on fast-flow-4, stopped before the electrical verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - frozen 4 of 4; worst slew 0.253 ns at SS
     - Fast grade at 855 ps
   * - fast-own-checks-1
     - 8bdabbe
     - own checks on fast-flow-4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all pass but scan shift and capture, refused by the tracer's depth
     - Fast grade at 855 ps
   * - fast-own-checks-2
     - 832045e
     - scan shift and capture on fast-flow-4 with the deeper enable trace
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 chains shifted, 241 gates captured
     - Fast grade at 855 ps
   * - fast-mutant-benches-1
     - 8bdabbe
     - ``make fast-mutant-benches`` on a copy of the fast grade's sources
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 hand mutants killed, 7 min 39 s
     - Fast grade at 855 ps
   * - cases-pins-1
     - 8bdabbe
     - ``tests/run_cases.py --only pin_table_missing`` and its good input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 of 1 refused, 1 of 1 good input passed
     - Fast grade at 855 ps
   * - ci-21
     - 832045e
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 13 of 13, fast 6 of 6, mutants 2 of 2, in 1,339 s beside the
       layouts of release-1.5
     - Fast grade at 855 ps
   * - release-1.5-1
     - 832045e
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone, stopped
       after the layouts, since the fast grade's configuration had no rows in
       ``runs/signoff.csv`` and its record check would fail
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - the four base DEFs bcdeb4d8..., bf9894e4..., 63690261...,
       9ae53f1c..., release 1.4's; the fast grade's 532ed377..., fast-flow-4's;
       24 rebuilt views equal to the committed ones
     - Fast grade at 855 ps
   * - base-checks-1
     - 832045e
     - the own checks of releases 1.1 to 1.4 on release-1.5-1's layouts, all
       but the power breakdown, which needs a sign-off report
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every check passed with release 1.4's figures (skew 31.0/17.4, 40.3 or
       40.4/20.1 ps; idle 1.896 to 1.958 mW; spares 14.65 and 17.98 um)
     - Fast grade at 855 ps
   * - fast-record-1
     - 832045e (rows committed in 7ccf430)
     - ``signoff run signoff/sweetpea_fast.toml --record`` on fast-flow-4,
       ten cores
     - +26.3
     - 0
     - +8.1
     - 0
     - DRC and LVS clean
     - SIGNOFF PASS, 30 passed, goals 17 of 17; 76.81 mW, drop 1.93%;
       59,783 placed cells
     - Fast grade at 855 ps
   * - release-1.5
     - 7ccf430 (hand-off at 5e0f324)
     - ``make signoff SIGNOFF_ARGS=--release`` and ``make fast-handoff``
       from a clean clone, two sign-offs at a time
     - +26.3 (1.5), +26.9 (1.1), +30.9 (1.2), +30.9 (1.3), +26.8 (1.4)
     - 0
     - +8.1, +8.8, +11.2, +11.2, +11.2
     - 0
     - DRC and LVS clean
     - DEFs identical to release-1.4's and fast-flow-4's; SIGNOFF PASS in
       all five configurations in 160 minutes; 53-file package
     - Release 1.5
   * - ci-22
     - 15babf4
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 13 of 13, fast 6 of 6, mutants 2 of 2, in 1,294 s beside the
       last sign-off of release-1.5
     - Release 1.5
   * - ci-23
     - 6270459
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 13 of 13, fast 6 of 6, mutants 2 of 2, in 1,027 s on an
       otherwise idle machine
     - Release 1.5
   * - fix-bench-1
     - 45117ba's parent, first form of the repair
     - both grades' benches with the repair's cases, before and after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 host runs fail before, 12 of 12 pass after, in each grade
     - RTL repair of release 1.6
   * - fix-bench-2
     - 748e047
     - the same with ``commit_tiles`` on the committed repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 host runs fail before, 12 of 12 pass after; ``commit_tiles`` fails on the first form
     - RTL repair of release 1.6
   * - base-flow-2
     - 5cadbec
     - base grade, every stage and spares
     - -5.2 placed, +40.9 tree, +37.2 global, +23.0 final
     - 0
     - +10.7 final
     - 1 track
     - 0
     - DEF later replaced by base-flow-4
     - RTL repair of release 1.6
   * - fast-flow-6
     - 5cadbec
     - fast grade, every stage and spares
     - -48.2 placed, +43.6 tree, +35.6 global, +23.0 final
     - 0
     - +25.0 final
     - 1 track
     - 0
     - DEF later replaced by fast-flow-8
     - RTL repair of release 1.6
   * - record-1.6-1
     - 748e047, views uncommitted
     - whole sign-off of both grades with ``--record`` and own checks
     - +27.6 (base)
     - 0
     - +8.6 (base)
     - n/a
     - 0
     - FAIL: crossings in both; floorplan check in both; base idle 2.026 mW
     - RTL repair of release 1.6
   * - xcheck-base-1, xcheck-fast-1
     - 532e43a
     - ``--only crossings`` with the new entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14 of 14 in each
     - RTL repair of release 1.6
   * - base-flow-3
     - uncommitted
     - recovery with SLVT first, stopped after it
     - +23.0 recovery
     - 0
     - +9.1 FF
     - n/a
     - n/a
     - standard-cell leakage 0.319 mW
     - RTL repair of release 1.6
   * - base-flow-4, fast-flow-8
     - 532e43a
     - recovery with LVT first, final, spares, views
     - +23.0, +23.0
     - 0
     - +18.3, +29.5 final
     - n/a
     - 0
     - DEFs ba47aee8..., 78095c55...
     - RTL repair of release 1.6
   * - record-1.6-2
     - 15cf3cc
     - whole sign-off of both grades with ``--record`` and own checks
     - +27.5 (base), +26.3 (fast)
     - 0
     - +10.5, +10.3 FF
     - n/a
     - 0
     - SIGNOFF PASS in both; every own check passed
     - RTL repair of release 1.6
   * - ci-24
     - 532e43a
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 10 of 10, fast 6 of 6, mutants 3 of 3, in 1,913 s beside record-1.6-2
     - RTL repair of release 1.6
   * - release-1.6-1
     - 15cf3cc
     - fresh clone, ``make signoff SIGNOFF_ARGS=--release``; stopped in its layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not completed
     - RTL repair of release 1.6
   * - release-1.6-2
     - db3638d
     - fresh clone, ``make signoff SIGNOFF_ARGS=--release``, both hand-offs
     - +27.5 (base), +26.3 (fast)
     - 0
     - +10.5, +10.3 FF
     - n/a
     - 0
     - SIGNOFF PASS in both with the release bars, record 27 of 27 each; every own check passed; DEFs of base-flow-4 and fast-flow-8 byte for byte; 33 minutes
     - RTL repair of release 1.6
   * - ci-25
     - 6eea607
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 10 of 10, fast 6 of 6, mutants 3 of 3, in 489 s
     - RTL repair of release 1.6
   * - fix-mutants-1
     - 6eea607, mutants uncommitted
     - the fast grade's bench on 14 hand mutants of the repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 killed, 4 survive (``first_held_segment``, ``kind_live``, ``span_live``, ``up_column_live``)
     - RTL repair of release 1.6
   * - fix-mutants-2
     - 6eea607, bench and mutants uncommitted
     - the same with the stronger ``op_in_tile``; both benches, ``fault-benches``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14 of 14 killed; 12 of 12 runs pass in each grade; fault-benches 4 of 4 and 8 of 8 in each
     - RTL repair of release 1.6
   * - ci-26
     - 36034b1
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 10 of 10, fast 6 of 6, mutants 4 of 4, in 659 s beside release-1.6-3
     - RTL repair of release 1.6
   * - release-1.6-3
     - 36034b1
     - fresh clone, ``make signoff SIGNOFF_ARGS=--release``, both hand-offs
     - +27.5 (base), +26.3 (fast)
     - 0
     - +10.5, +10.3 FF
     - n/a
     - 0
     - SIGNOFF PASS in both with the release bars, bench 16 of 16 and record 27 of 27 each; every own check passed; DEFs of release-1.6-2 byte for byte; 33 minutes
     - RTL repair of release 1.6
   * - ci-27
     - de3578e
     - ``bash .ci/run`` in a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 10 of 10, fast 6 of 6, mutants 4 of 4, in 496 s
     - RTL repair of release 1.6
