RTL repair of release 1.6
=========================

Simulation of both grades as built through release 1.5 showed four faults
of the RTL (design review, rows P35 to P38) and a flow exception whose
reason claimed a sign-off check that was never made (row P39). The repair
is one RTL patch for both grades (``eco/fix/rtl.patch``), the bench cases
that show each fault (``eco/fix/bench.patch``, with a one-line model patch),
one change of the shift constraints and the fast grade's flow exception,
and a new layout of each grade. The runs below were made on the
development build with four threads for synthesis and the router.

Faults and bench cases
----------------------

The cases were written from the interface description and the fault
descriptions by an engineer who did not write the repair. They ride on four
of the bench's 12 runs through the new plusarg ``+also=``. Run
fault-benches-1 (``make fault-benches``) builds each grade's copy without
the RTL patch, and every run that hosts a case fails there with the bench's
own verdict while the other eight pass:

.. code-block:: text

   === base without eco/fix/rtl.patch: 4 of 4 runs with the cases failed (4 with the bench's verdict), 8 of 8 others passed
       BENCH FAIL pair, 8-row segments to one-row: the tile running at the write has not ended 20000 cycles later (0 result beats since the write, 0 columns not taken, STATUS 00000002) (test op_in_tile, cycle 37146, 35028217)
       BENCH FAIL COEF_COMMIT, 0 tiles, beats and tile B, a tile running at the commit: hung for 20000 cycles with 24 tile beats not taken, 0 result beats not sent and 1 loose tiles open (tile_ready 0, result_valid 0) (test commit_tiles, cycle 65068, 61359596)
       BENCH FAIL COEF_COMMIT after 0 of 8 beats, beats after the commit: 6 tile beats still not taken after 20000 cycles (tile_ready 0) (test commit_beats, cycle 38991, 36768985)
       BENCH FAIL 4 errors (test short_reset, cycle 114219, 107708217)
   === fast without eco/fix/rtl.patch: 4 of 4 runs with the cases failed (4 with the bench's verdict), 8 of 8 others passed

With nothing left out (fault-benches-bad-1) the check fails, as it must:
``0 of 4 runs with the cases failed`` in each grade. With the repair, all 12
runs of each grade pass (runs fix-bench-2 and record-1.6-2, below).

.. list-table::
   :header-rows: 1

   * - fault
     - case (run)
     - without the repair
     - with it
   * - short core reset (P35)
     - ``short_reset`` (``test=segments``)
     - 4 errors: ``tile_ready`` high at edge 1, the first beat taken at
       edge 1, 2 beats for the 3-column tile, a stale beat offered
     - pass
   * - commit before stream beats (P36)
     - ``commit_beats`` (``test=second_best``), ``commit_tiles``
       (``test=filter``)
     - hang: 6 tile beats not taken after 20,000 cycles; ``commit_tiles``
       passes its first two cases, which guard a legal order, and hangs
       in the third
     - pass
   * - ``OP`` in mid-tile (P37)
     - ``op_in_tile`` (``test=demosaic``)
     - hang: the running tile has not ended 20,000 cycles after the
       write; of the six cases, the two from bank segments to one-row hang
       and the up-step case gives 2 wrong results
     - pass
   * - ``STATUS.busy`` in a pause (P38)
     - ``busy_pause`` (``test=filter``)
     - busy low in 21 of 21 and 20 of 20 reads
     - pass

The first form of the coefficient repair let a beat cancel any commit that
it met. ``commit_tiles`` was written after it and fails on it: a commit
meant for a tile already taken at the input, ahead of the next tile's
beats, was cancelled, and that tile ran with the old set (``tile 1 after
the commit (ring's set), 19 of 19 result beats differ from the model``).
The repair now lets the beat cancel the commit only when no tile taken
before it has columns left for the engine. That form is the one committed;
the layouts below were started again on it.

A new layout rather than an ECO
-------------------------------

The repair adds 38 registers in each grade: two handshake flops with an
asynchronous reset at the stream edges, the segment height in seven
pipeline stages and the settings of the tile in progress. Synthesis counts
11,241 registers in the base grade against release 1.4's 11,203. A
metal-only change would take 38 of the 60 spare flops, none of which has an
asynchronous reset, and would put the handshake flops wherever a spare
stands rather than beside the ports, whose budgets are the tightest paths of
the fast grade. A functional ECO like release 1.2's would have to be made
twice, once on each grade, and would fit the new port paths into layouts
closed without them. Both grades were therefore laid out again from their
patched sources with the fast grade's flow (release 1.1's stages, release
1.4's pins from ``flow/pin_places.tsv``, release 1.3's spare groups).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (943 ps)
     - base grade 1.6 (943 ps)
     - fast grade 1.6 (855 ps)
   * - cells
     - 52,789
     - 52,728
     - 52,851
   * - registers
     - 11,203
     - 11,241
     - 11,243
   * - cell area (um2)
     - 7,859.7
     - 7,882.2
     - 7,870.6
   * - SLVT share
     - 5.1%
     - 4.8%
     - 8.4%
   * - synthesis's estimate
     - not comparable
     - met with 1 ps to spare
     - missed by 24 ps, at ``result_open_q`` to ``result_valid``

The fast grade's estimate knows no place for the port flop. Sign-off's slack
check passed every port budget on the final layout (record-1.6-2).

Layout
------

Runs base-flow-1 and fast-flow-5 were started on the first form of the
coefficient repair and stopped in synthesis when ``commit_tiles`` showed its
fault. Runs base-flow-2 and fast-flow-6 ran every stage on the committed
repair, side by side. The bench patch changed while they ran, and the
layouts were made again with the final one: synthesis gave the same
netlists byte for byte, so no stage ran again, and only the views were
written anew. Slack is the router's at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - base-flow-2
     - fast-flow-6
   * - placed
     - -5.2 ps
     - -48.2 ps
   * - clock tree and repair
     - +40.9 ps, hold +7.7 ps
     - +43.6 ps, hold +5.9 ps
   * - global route
     - +37.2 ps, 1 track of overflow on 1 edge
     - +35.6 ps, 1 track of overflow on 1 edge
   * - detailed route and routed repair
     - +40.6 ps, 0 violations
     - +39.3 ps, 0 violations
   * - threshold recovery, LVT to RVT only
     - +23.0 ps, hold +7.4 ps; standard-cell leakage 0.299 mW
     - +23.0 ps, hold +8.6 ps
   * - final
     - +23.0 ps, hold +10.7 ps
     - +23.0 ps, hold +25.0 ps
   * - spare groups
     - 720 cells, 0 violations
     - 720 cells, 0 violations

Sign-off and the idle target
----------------------------

The first whole sign-off with ``--record`` (run record-1.6-1, on base-flow-2
and fast-flow-6) failed in both configurations on crossings only, and three
own checks failed:

.. code-block:: text

   fail unlisted/shift: 4548 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_node.wdata_low_q[9] (ring_clk), rst_n (asynchronous) to u_tile_in.word_count[8] (clk)
   fail reset/rst_n: in mode shift, rst_n to result_open_q: stage 1 of 2 (result_open_q) must feed one flip-flop of its own clock and nothing else
   check_floorplan: FAIL: 2 flops are not scan flops, such as ['result_open_q$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)', 'tile_shut_q$_DFF_PN1_ (DFFASRHQNx1_ASAP7_75t_R)']
   idle standard-cell power: 2.026 mW (at most 2.02 mW): FAIL

With ``scan_en`` free in shift, the functional paths behind the scan muxes
are live there, and ``test_mode`` bypasses the reset synchronizers, so the
resets reach the registers' reset logic directly; a shift-only entry of
scheme ``other`` lists them. The two handshake flops are no synchronizer
stage and got an entry of scheme ``other`` with their reason; sign-off
prints both as listed and not verified. The floorplan check now allows the
two flops, which have an asynchronous reset and so no scan twin. Runs
xcheck-base-1 and xcheck-fast-1 passed the crossings check alone with the
new entries.

The idle miss was closed in the threshold recovery, which now takes the
SLVT cells that still keep 23 ps of setup to LVT after the LVT-to-RVT
phase. Taking them first (run base-flow-3, stopped after its recovery) sent
a whole LVT batch back on a miss of 0.16 ps with no swapped cell near it,
and ended at 0.319 mW of standard-cell leakage. LVT first (base-flow-4,
fast-flow-8) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - base-flow-2
     - base-flow-4
     - fast-flow-8
   * - cells SLVT to LVT
     - none
     - 1,233
     - 493
   * - standard-cell leakage at SS (router)
     - 0.299 mW
     - 0.234 mW
     - 0.256 mW
   * - SLVT, LVT, RVT after recovery
     - 2,174, 5,105, 52,514
     - 941, 6,338, 52,514
     - 1,003, 7,174, 51,152
   * - idle check
     - 2.026 mW
     - 1.914 mW
     - 2.091 mW at 855 ps, 1.930 mW at 943 ps

Run record-1.6-2 (``make -k -j 2 signoff-base signoff-fast
SIGNOFF_ARGS=--record`` on base-flow-4 and fast-flow-8, with their views
committed in 15cf3cc) passed:

.. code-block:: text

   SIGNOFF PASS sweetpea_base: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sweetpea_fast: 30 passed; not applicable: antenna, levels, faults, record

and every own check passed in both grades. The figures are in the README's
targets table and in ``signoff.csv``. Final DEFs: base ba47aee8..., fast
78095c55....

Hand mutants of the repair
--------------------------

``make fix-mutant-benches`` runs the fast grade's bench on 14 hand mutants
of ``eco/fix/rtl.patch`` (``tests/cases/make_fix_mutants.py``), each a copy
of the fast grade's sources with one slip in the repair. The repair's RTL
patch is the same in both grades, so the base grade's copy was not
mutated. Run fix-mutants-1 killed 10 and left four alive, each of which
differs from the design at the ports under a legal input:

.. list-table::
   :header-rows: 1

   * - mutant
     - slip
     - why the bench missed it
   * - ``first_held_segment``
     - the first column's bank check reads the last tile's segment height
     - order and values are right, and only the one-row tile's start
       moves: 1 cycle after the banked tile's last beat against 11
   * - ``kind_live``
     - pair or steer decoded from the live ``OP.kind``
     - the running pair tile went to the single rate and still sent its
       count of beats
   * - ``span_live``
     - the span read live
     - the write landed after the column where the new span decides the
       count
   * - ``up_column_live``
     - ``UPSTEP.column`` read live
     - the case moved the column from 900 to 950, both still ahead, so the
       steps were the same

The case ``op_in_tile`` (``eco/fix/bench.patch``) was then strengthened from
the rules of the specification's "Sequencing" and the interface's "Where
requests meet". The source can now pause after a few columns, so that a
ring write lands before the new span would decide the count. The running
tile's beats must match the count from the segment height, kind and span at
its first column. A pair tile must take at least two cycles for each
position still to come after the write. A one-row tile queued behind a
banked tile must send its first beat at least 10 cycles after the banked
tile's last one, since its first column is taken at the earliest when the
banks' last beat is in the output skid and then passes the window, stages 1
to 8 and the skid. The ``UPSTEP`` case moves the column to one that the
tile has passed. In run fix-mutants-2 every mutant was killed:

.. code-block:: text

   === first_held_segment killed by test=demosaic,seed=4,also=op_in_tile
   ERROR single, 2-row segments to one-row: the one-row tile's first beat 1 cycles after the banked tile's last, expected 10 or more, since its first column waits for the banks to be sent
   === kind_live killed by test=demosaic,seed=4,also=op_in_tile
   ERROR pair with best to single in a pause after column 7: the pair tile ended 1261 cycles after the write with 992 positions still to come, under two cycles a position
   === span_live killed by test=demosaic,seed=4,also=op_in_tile
   ERROR span 2 to 20 in a pause after column 7: 247 result beats from the tile running at the write, expected 250 from the segment height, kind and span at its first column
   === up_column_live killed by test=demosaic,seed=4,also=op_in_tile
   ERROR result beat 2773: got 1b2214f0... expected 187f18fc...

The other ten die in the runs that host ``short_reset`` (2), ``busy_pause``
and ``commit_tiles`` (5) and ``op_in_tile`` (3). With the stronger case the
whole bench still passes in both grades, and ``make fault-benches`` still
gives 4 of 4 host runs failing and 8 of 8 others passing in each grade. A
mutant list naming an unmutated copy made the target fail, as it must
(``design survives the bench, or the bench did not run``). On seeds 1 to 10
the design passed ``op_in_tile`` in both grades and each of the five
mutants that it kills failed on every seed. The target runs in the CI
mutant lane.

Release runs
------------

A first fresh clone (run release-1.6-1, on 15cf3cc) was stopped during its
layouts when the session's time ran short. Run release-1.6-2 cloned
db3638d into an empty folder, with an empty build folder and an empty home
folder, and ran the release commands with the Makefile's four threads:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release      15:54:19 to 16:26:50 UTC, exit 0
   SIGNOFF PASS sweetpea_base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sweetpea_fast: 31 passed; not applicable: antenna, levels, faults
   make base-handoff RUN=release-1.6-2      52 files, 631.2 MB
   make fast-handoff RUN=release-1.6-2      53 files, 631.4 MB

Under the release bars the record check ran too, and passed 27 of 27 in
each grade against ``signoff.csv``; the fast grade's frozen check passed 4
of 4 against the clone's own base-grade DEF. Every own check passed in both
grades, with the figures of record-1.6-2 to the last digit printed (idle
1.914 mW base, 2.091 mW and 1.930 mW fast; skew 35.5/20.5 ps and
29.8/18.6 ps; SLVT 1.56% and 1.67%; every logic cell within 20 um of a
spare of each type). The final DEFs are base-flow-4's and fast-flow-8's
byte for byte (sha256 ba47aee8... and 78095c55...), and the twelve views
that the clone wrote equal the committed ``views/base`` and ``views/fast``.

After the run the clone was moved to 9a51e16, which changes only how the
pictures are written, and ``make base-picture fast-picture`` ran twice
there: both runs gave the same files byte for byte, and each equals
record-1.6-2's committed picture pixel for pixel (AE 0). Those are the
committed pictures.

The stronger ``op_in_tile`` and the repair's hand mutants came after
release-1.6-2, so the release was made again. Run release-1.6-3 cloned
36034b1 the same way (17:35:01 to 18:07:43 UTC, exit 0, beside CI run
ci-26) and gave the same two SIGNOFF PASS lines, bench 16 of 16 and record
27 of 27 in each grade, every own check with the same figures, the same
two DEFs byte for byte, views equal to the committed ones, and hand-off
packages of 52 and 53 files. Release 1.6 is 36034b1.

What was not done or not checked
--------------------------------

* Releases 1.1 to 1.5 were not signed off again: ``make signoff`` now
  builds only the two grades of release 1.6, and commit 7ccf430 holds the
  rules that rebuild the older ones.
* ``make bad-inputs`` was not run. The new floorplan-check allowance and the
  new recovery phase have no bad-input case of their own; the first was
  seen failing on the real layouts of record-1.6-1 before the change.
* The two crossing entries of scheme ``other`` are taken on their reasons;
  sign-off does not verify them.
* The repair's hand mutants ran on the fast grade's copy only. Without the
  repair, ``op_in_tile`` hangs in its first case, so ``make fault-benches``
  never reaches its later checks there.
* The one-row start bound of ``op_in_tile`` follows the specification's
  wording (the banks' last beat in the output skid) and leaves the design
  one cycle of margin. The check fires only where a one-row tile is queued
  right behind a banked one. The pair-rate bound is close only in the cases
  that pause the source. No case bounds a steer tile's rate, and where a
  write changes ``OP.best`` the count check takes the record either way.
  ``span_live`` is caught by 3 beats out of 250.
* Each bench case's timing of a ring write against the engine is set by
  ring latency, so where the engine is at the write is not controlled
  (``op_in_tile``); ``busy_pause`` reads ``STATUS`` about every 250 cycles,
  so a short drop of busy between reads would be missed.
