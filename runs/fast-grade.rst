Fast grade at 855 ps
====================

The fast grade is release 1.4's function laid out afresh at 855 ps in
release 1.1's outline (specification, section "Release 1.5 fast grade").
The runs below were made on the development build with four threads for
synthesis and the router. Trial folders were kept out of ``build/``, and
each run names what it changed.

Trial synthesis
---------------

Release 1.4's RTL was synthesized first with the same script and the fast
grade's constraints (run fast-synth-1). The skid change of the fast grade's
RTL patch followed from its worst paths (run fast-synth-2). Synthesis times
with ideal clocks and estimated wires before any repair, so its slack is an
estimate: at 943 ps it reads -320.0 ps for release 1.4, which the layout
closed at +26.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 at 943 ps
     - fast-synth-1, release 1.4's RTL at 855 ps
     - fast-synth-2, the fast grade's RTL at 855 ps
     - fast-flow-4's netlist
   * - cells
     - 52,789
     - 52,509
     - 52,275
     - 52,187
   * - cell area (um2)
     - 7,859.7
     - 7,882.4
     - 7,853.3
     - 7,849.2
   * - SLVT share
     - 5.1%
     - 9.2%
     - 8.3%
     - 8.9%
   * - worst slack, estimate (ps)
     - -320.0, ``test_mode`` to the skid
     - -239.0, ``result_ready`` to the skid
     - -135.9, ``u_regs.shift_q`` to ``u_post.result_q``
     - -79.0, ``u_regs.segment_q`` to ``u_tree.combined_q``

In fast-synth-1 the four worst paths of the report started at
``result_ready``.
The port reached the skid's selects through a 132-load AND and a 105-load
buffer, and the path arrived 239.0 ps late (the report's lines are in
``tools/log-excerpts.rst`` under fast-synth-1).

The fast grade's skid (an output word with a two-entry queue whose selects
come from registered state) took ``result_ready`` out of the report's four
worst paths. The netlist of fast-flow-4 differs from fast-synth-2 only in the
constraints of the test inputs, and it fills the outline to 51.90%
against the freeze figure of 53.02%.

Trial placement and the test inputs
-----------------------------------

fast-flow-1 ran release 1.1's stages at 855 ps on fast-synth-2's netlist
with scan flops, clock gates, OCV and uncertainty in, and ``test_mode`` and
``scan_en`` held at 0 by case analysis in the flow. fast-free-inputs-1 ran
the same netlist through the tree with the two inputs left free, as the
base grade's flow leaves them (a copy of the functional constraints at 855
ps). The slack from each input is the worst path that starts at it, in
the router's timer.

.. list-table::
   :header-rows: 1

   * - figure
     - fast-flow-1, inputs held
     - fast-free-inputs-1, inputs free
   * - placed, worst setup (ps)
     - -44.7
     - -47.1
   * - placed, from ``test_mode`` / ``scan_en`` (ps)
     - not timed
     - -17.7 / +4.1
   * - after the tree, worst setup (ps)
     - +40.0
     - +19.8
   * - after the tree, from ``test_mode`` / ``scan_en`` (ps)
     - not timed
     - +21.1 / +19.7
   * - hold after the tree (ps)
     - +0.9
     - +3.4

With the inputs free, their paths are the worst of the layout after the
tree (``scan_en`` to ``scan_out[5]``, ``test_mode`` to the tile writer's
gate enable), 20 ps under the rest. The placed worst paths of fast-flow-1
are stage 4 of the tree, the lane values into the row reduction, which
repair after the tree took to +40.0 ps:

.. code-block:: text

   placed   -44.7  u_engine.g_row[7].g_lane[2].u_lane.value_q[2] -> u_engine.g_row[7].u_row_reduce.row_value_q[5]
   placed   -36.8  u_engine.g_row[5].g_lane[2].u_lane.value_q[2] -> u_engine.g_row[5].u_row_reduce.row_value_q[0]
   tree     +40.0  u_engine.g_row[3].g_lane[3].u_lane.value_q[0] -> u_engine.g_row[3].u_row_reduce.row_value_q[14]
   global   +35.3  u_engine.g_row[7].g_lane[0].u_lane.value_q[1] -> u_engine.g_row[7].u_row_reduce.row_value_q[18]
   global   +36.1  u_engine.u_sequencer.magnitude_q[5] -> u_engine.u_tree.combined_q[5][1]
   final    +23.0  u_engine.g_row[7].g_lane[0].u_lane.value_q[15] -> u_engine.g_row[7].u_row_reduce.row_value_q[24]

fast-flow-1 routed with no overflow and 0 violations, and the threshold
recovery ran to its 23 ps floor (50,614 cells to RVT). Its sign-off run
(fast-signoff-1, stopped once its verdict was known) failed two groups:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 434 s
           fail pins: 285 changes: clk (was M5 103.008 150.306 103.032 150.39, is M5 97.536 150.306 97.56 150.39), ...
           fail pin_order: 266 changes: ...
   FAIL  electrical   16 of 19 items passed, 953 s
           fail slew/func/SS: 76 pins over; worst u_engine.g_row[0].g_lane[3].u_lane.dif_b_q[11]$_DFFE_PP_/SE 0.3292 ns (at most 0.32), ...

Its setup at SS was +25.9 ps in func and mbist and its hold +9.1 ps at FF,
and the slack, corners, equivalence, LVS, crossings, RTL and bench groups
passed.

* Pins. The pin placer places the pins anew from its own netlist. The
  floorplan now takes release 1.4's pins box for box from
  ``flow/pin_places.tsv`` when ``PIN_PLACES`` is set (fast-flow-2 onwards),
  and the frozen group passed 4 of 4 on fast-flow-4 (run fast-probe-1, a
  sign-off run of the frozen and electrical groups alone).
* Slew on ``scan_en``. Held by case analysis, the net was constant in the
  router's timer, and repair left its tree alone. Cutting the paths from the
  two inputs instead (fast-flow-3) stopped at global placement, whose own
  check found 11,439 scan-enable and gate pins unconstrained. The flow now
  gives the paths from the two inputs 11 core cycles (9.4 ns, the shift
  period's), with the hold check at the launch edge (fast-flow-4). In
  fast-probe-1 the worst slew at SS was 0.253 ns against 0.32 ns in every
  mode (``timing/func/SS/max_slew.rpt``); the run was stopped before its
  verdict, which the release run gives.

fast-flow-2, with the pin table and the inputs still held, reached +46.8 ps
after the tree and was stopped in detailed routing once fast-signoff-1 had
shown the slew.

The flow of release 1.5
-----------------------

fast-flow-4 is the layout of the release candidate (commit 8bdabbe, with
the scan-chain tracer of 832045e).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - placement
     - -33.7
     -
     - 55,352 cells and 2,170 taps, starting utilization 51.90%
   * - clock tree
     - +40.7
     - +6.2
     - skew 17.8 ps by the tree builder; 323 scan-hold cells
   * - global route
     - +42.8
     - +8.8
     - no overflow
   * - routed ECO
     - +37.7
     - +4.1 at FF
     -
   * - threshold recovery
     - +23.0
     - +8.3 at FF
     - 50,963 cells to RVT; SLVT 1,185, LVT 6,915, RVT 50,963
   * - spare cells
     - +23.0
     - +23.2 at SS
     - 60 groups of release 1.3's plan

The scan-enable tree that repair built at 855 ps is twelve cells deep from
the port to the scan-out gates. The chain tracer followed eight, so ``make
scan-sim`` refused the layout although all eight chains shifted (run
fast-own-checks-1); it now follows the enable through up to 24 cells, and
releases 1.2 to 1.4 trace as before.

The own checks on fast-flow-4 (run fast-own-checks-1):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and chains
     - pass, 51.96% estimated on the final layout
   * - VT mix
     - SLVT 1.98%, LVT 11.57%, RVT 86.45% of 59,783 logic cells
   * - clock skew
     - 32.5 ps at SS, 20.0 ps at FF
   * - idle power at 855 ps
     - 2.098 mW idle, 24.844 mW at the peak window, 8.4%
   * - idle power at 943 ps
     - 1.942 mW idle, 22.574 mW at the peak window, 8.6%
   * - spare check
     - pass, every logic cell within 20 um of a spare of each type
   * - reset, RTL and netlist
     - pass
   * - scan shift and capture
     - refused by the tracer's depth, as above; both passed after the fix
       (run fast-own-checks-2: 8 chains shifted, 241 gates captured)

Sign-off of the candidate layout
--------------------------------

fast-record-1 ran sign-off's whole configuration of the fast grade with
``--record`` on fast-flow-4, ten cores, on an otherwise quiet machine, in
1,874 s. It wrote the fast grade's 25 rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 428 s
   PASS  slack        63 of 63 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 1874 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sweetpea_fast: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS is +26.3 ps in func and mbist, at stage 6 of the tree
(``combined_q``), and the worst path from ``result_ready`` has +31.6 ps
(``u_result.beat_credits[1]``; the skid's head +48.5 ps). Hold is +8.1 ps
at FF and +22.6 ps at SS, both on scan links in the skid. The standard
cells draw 24.26 mW at the peak window (clock network 5.17, sequential
11.16, combinational 7.93; ``make power-breakdown``, against 26.97 mW), the
total is 76.81 mW, and the drop is 1.59% on VDD and 1.93% on VSS. The
configuration's frozen figures against release 1.4 count 6,687 cells added
and 8,268 removed, since every cell inside the outline is new; only ports,
pins, pin order and outline are held.

.. list-table:: Worst setup and hold endpoints, sign-off of sweetpea_fast (1.6d, SIGNOFF PASS)
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - endpoint
     - startpoint
     - clocks
   * - func
     - SS
     - setup
     - 0.0263
     - ``u_engine.u_tree.combined_q[5][26]$_DFFE_PP_/D``
     - ``u_engine.u_sequencer.first_q[5]$_SDFFE_PP0P_/QN``
     - clk to clk
   * - func
     - SS
     - hold
     - 0.0226
     - ``u_result.skid_head[72]$_DFFE_PP_/SI``
     - ``u_result.skid_head[81]$_DFFE_PP_/QN``
     - clk to clk
   * - func
     - FF
     - setup
     - 0.1819
     - ``u_result.beat_credits[1]$_SDFF_PP0_/D``
     - ``result_ready``
     - clk to clk
   * - func
     - FF
     - hold
     - 0.0081
     - ``u_result.skid_head[115]$_DFFE_PP_/SI``
     - ``u_result.skid_head[32]$_DFFE_PP_/QN``
     - clk to clk
   * - shift
     - SS
     - setup
     - 4.6251
     - ``u_ring_node.read_data_q[11]$_DFFE_PP_/D``
     - ``ring_in_valid``
     - ring_clk to ring_clk
   * - shift
     - SS
     - hold
     - 0.0226
     - ``u_result.skid_head[72]$_DFFE_PP_/SI``
     - ``u_result.skid_head[81]$_DFFE_PP_/QN``
     - clk to clk
   * - shift
     - FF
     - setup
     - 5.0621
     - ``u_ring_node.read_data_q[11]$_DFFE_PP_/D``
     - ``ring_in_valid``
     - ring_clk to ring_clk
   * - shift
     - FF
     - hold
     - 0.0081
     - ``u_result.skid_head[115]$_DFFE_PP_/SI``
     - ``u_result.skid_head[32]$_DFFE_PP_/QN``
     - clk to clk
   * - mbist
     - SS
     - setup
     - 0.0263
     - ``u_engine.u_tree.combined_q[5][26]$_DFFE_PP_/D``
     - ``u_engine.u_sequencer.first_q[5]$_SDFFE_PP0P_/QN``
     - clk to clk
   * - mbist
     - SS
     - hold
     - 0.0226
     - ``u_result.skid_head[72]$_DFFE_PP_/SI``
     - ``u_result.skid_head[81]$_DFFE_PP_/QN``
     - clk to clk
   * - mbist
     - FF
     - setup
     - 0.1819
     - ``u_result.beat_credits[1]$_SDFF_PP0_/D``
     - ``result_ready``
     - clk to clk
   * - mbist
     - FF
     - hold
     - 0.0081
     - ``u_result.skid_head[115]$_DFFE_PP_/SI``
     - ``u_result.skid_head[32]$_DFFE_PP_/QN``
     - clk to clk


Grade field and bench
---------------------

The bench case ``grade`` reads ``ID``, ``GRADE`` and the unused address
0x27 after reset, after writes to ``GRADE`` and its neighbour, while tiles
stream, and after a core-only and a ring-only reset. It runs after
``test=ring_regs`` and expects the grade that its run names (``+grade=1`` in
the fast grade's description). ``make fast-grade-base`` runs the same case
on release 1.4's RTL with ``+grade=0``; in run ci-21:

.. code-block:: text

   pass  test=ring_regs,seed=8,then=grade,grade=0  (./sim/test=ring_regs,seed=8,then=grade,grade=0/run.log: BENCH PASS)
   grade: after reset, ID 53500101, GRADE 00000000, address 27 00000000
   grade: while the engine runs, ID 53500101, GRADE 00000000, address 27 00000000
   grade: after a core reset, ID 53500101, GRADE 00000000, address 27 00000000
   grade: after a ring reset, ID 53500101, GRADE 00000000, address 27 00000000

The fast grade's bench passed all 12 runs, with the throughput and latency
figures of release 1.4 (``kernel_cycles_per_output`` 1.0,
``sad_cycles_per_candidate`` 2.0, ``row_cycles_per_step`` 1.0,
``steer_latency_cycles`` 7, ``best_update_cycles`` 1). In ci-21 sign-off's
lock, design, bench, coverage and mutant checks of the fast configuration
passed, and ``make fast-mutant-benches`` killed all 18 hand mutants: seven
of the grade field and ``ID``, and eleven of the skid (the head taking the
push while the queue holds a beat, the write pointer always moving, the read
pointer stuck, a push ignoring the head, a push always written, a count
that ignores the pop, ``result_valid`` dropping, the head's last flag not
loaded or taken from the push, and the result clock gate without
``result_valid_q``). Three changes to the skid that no bench can tell apart
from the design were left out of the list rather than counted as
survivors: entries written only on a queue push, the gate enabled by the
queue's count instead of ``result_valid_q``, and the queue pop taken from
the pop itself. That ``result_ready`` reaches only load enables is a
timing property, which the simulations cannot show; sign-off's setup on the
paths from the port shows it.

What was not run
----------------

* The stages were not rebalanced (finding 34 of the review): the tree's
  stages 4 to 7 closed with the flow's repair alone, and SLVT stayed at
  2% of the cells.
* The development build's base chain was rebuilt by accident while a fast
  check ran with the fast grade's constraints in its environment (fixed in
  6bdbc4a), and its base layouts are not used for any figure here. The base
  grade's DEFs of a fresh clone of 832045e were release 1.4's to the byte.
* The hand-off package of the fast grade was not built on the development
  build, whose stage stamps no longer match the committed scripts. It is
  built by the release run (record *Release 1.5*).
