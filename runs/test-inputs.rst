Clock gates and the free test inputs
====================================

Each of the block's 15 clock gates is an ICGx2 whose clock passes while its
enable (ENA) or its test enable (SE) is high. The mode constraints hold the
test inputs by case analysis. The functional mode holds ``test_mode``,
``scan_en`` and ``mbist_en`` at 0, shift holds ``test_mode`` and ``scan_en``
at 1, and self-test holds ``mbist_en`` at 1 and the other two at 0. The
always-open gate (``u_gate_free``, enable ``~scan_en | test_mode``, test
enable ``scan_en``) therefore sees ENA 1 and SE 0 in the functional and
self-test modes and ENA 1 and SE 1 in shift. The other 14 gates keep their
own enables and see SE at 0, or at 1 in shift. The flow reads only the
functional constraints, with ``::sweetpea_flow`` set, and there all three
test inputs are free.

We wanted to know what the router's timer and sign-off's timer do at a gate
in each of these cases, and what the free test inputs cost the layout. Two
runs answer it:

* gates-probe-1: ``make gate-timing`` on flow-2's final layout with its SPEF
  at the slow corner, and again on flow-2's placed and clock-tree layouts
  (``GATE_DB=build/pnr/5_cts.odb``, for example). Each mode is read as the
  flow reads it and as sign-off does, and the functional constraints are
  also read with the always-open gate's pins held by case analysis.
* gates-1: the placement-repair and clock-tree stages run from a copy of
  flow-2's stitched layout with four threads, once with the constraints as
  they are, once with a copy that holds ``test_mode`` at 0, and once with a
  copy that holds ``test_mode`` and ``mbist_en`` at 0. The stage scripts
  ran unchanged, with ``RESULTS_DIR`` and ``SDC_FILE`` pointing at the trial
  folder.

The gates in each timer
-----------------------

The router's timer passes the clock through a gate in every case but one.
Case analysis that holds ENA or SE high disables only the conditional fall
arc from CLK to GCLK (``!ENA*!SE``), and the unconditional arcs carry both
edges. Only with ENA and SE both held at 0 does the timer take GCLK as a
constant 0. Then it disables all three arcs, and the 871 registers behind
the always-open gate lose their clock.

Sign-off's timer agrees wherever the enable is high. It differs where the
enable is held low and the test enable high, which was the shift mode of
flow-1, whose always-open gate had the enable ``~scan_en``. A sign-off run
of the slack and electrical checks alone (slack1), on a routed layout made
just before flow-1 with the same gate, left exactly the 871 registers of
that gate without a clock edge in its shift tables, at every corner, and
timed no path that starts or ends at one of them. signoff-1 showed it only as two
unconstrained scan outputs, and its log gives no count of unclocked
registers. Its clock item for shift, which counts register clock pins with
no clock, was among the 25 items of the "constrained" group that passed.

.. list-table:: Register clock pins with a clock, of 11,112
   :header-rows: 1

   * - ENA, SE at a gate
     - where it arises
     - router's timer (gates-probe-1)
     - sign-off's timer
   * - free, free
     - the flow, every mode
     - 11,112
     - not read this way
   * - 1, 0
     - always-open gate, functional and self-test case analysis
     - 11,112
     - 11,112 (signoff-2)
   * - 1, 1
     - always-open gate, shift case analysis since commit 548c1f2
     - 11,112
     - 11,112 (signoff-2)
   * - free, 1
     - the other 14 gates in shift
     - 11,112
     - 11,112 (signoff-2)
   * - 1, free
     - case analysis on ENA alone
     - 11,112
     - not run
   * - 0, 1
     - always-open gate, shift case analysis before commit 548c1f2
     - 11,112
     - 10,241 (slack1, before flow-1)
   * - 0, 0
     - no mode
     - 10,241
     - not run

The last two rows of gates-probe-1 hold the gate's pins by case analysis on
the final layout: ENA at 0 in the shift constraints as sign-off reads them,
and both pins at 0 in the functional constraints as the flow reads them.
Apart from the 32 ``tile_data`` inputs that no logic reads (sign-off
lists the same 32 as unread inputs), the router's timer finds no
unconstrained endpoint in any row but the last, which has 2,928.

At the always-open gate itself, gates-probe-1 found the following on the
final layout at SS:

.. list-table::
   :header-rows: 1

   * - constraints, held at the gate
     - arcs from CLK to GCLK disabled
     - register clock pins with a clock
     - unconstrained endpoints besides the 32 unread inputs
   * - functional as sign-off reads them (ENA 1, SE 0)
     - the conditional fall arc
     - 11,112
     - 0
   * - shift as sign-off reads them, ENA held at 0 (SE 1)
     - the conditional fall arc
     - 11,112
     - 0
   * - functional as the flow reads them, ENA and SE held at 0
     - all three
     - 10,241
     - 2,928

In the last case the timer's setup check warned of 871 unclocked register
pins. The verbatim lines of the router's timer for these cases are in
``tools/log-excerpts.rst`` under gates-probe-1.

Sign-off on the same layout (signoff-2) and on flow-1 (signoff-1)::

    clock/shift | pass | 0 register clock pins have no clock
    endpoints/shift | pass | 0 endpoints are unconstrained

    FAIL  constrained  25 of 26 items passed, 2727 s
            fail endpoints/shift: 2 endpoints are unconstrained: scan_out[1], scan_out[4]

In sign-off's shift timing tables of signoff-2 at SS, 4,325 of the setup
and hold paths listed end at the always-open gate's registers and 6,898
start there. The shift tables of slack1 list none, against 3,766 and 6,244
in its own functional tables.

What the free test inputs add
-----------------------------

With the test inputs free, the flow's timer sees the paths below on top of
those of the modes, all at the 943 ps core period. ``rst_n`` reaches every
register's reset logic through the reset synchronizer's test-mode bypass,
``test_mode`` reaches the same logic and the gate enables, and ``scan_en``
reaches every scan flop's SE pin. Sign-off times none of the paths from the
three test inputs, which every mode holds, and times the bypass only in
shift, at 10 ns. With ``test_mode`` held at 0, ``rst_n`` reaches only the
set pins of the two core-reset synchronizer flops and of the ring's
core-reset flag, the two gated stream outputs and the bypass gate's input,
where the held select cuts the path. None of these paths fails at the end
of either stage.

.. list-table:: Test-input paths in the flow's timer (gates-probe-1, flow-2, SS)
   :header-rows: 1

   * - start
     - endpoints
     - worst slack, placed (ps)
     - worst slack, clock tree (ps)
   * - ``rst_n``
     - 4,337 (4,318 register D pins, 14 gate enables, 3 set pins, 2 gated
       stream outputs)
     - +174.9
     - +186.5
   * - ``rst_n``, ``test_mode`` held at 0 (gates-1)
     - 6
     - +177.3
     - +183.6
   * - ``test_mode``
     - 4,513 (4,498 register D pins, 15 gate enables)
     - +69.2
     - +46.5
   * - ``scan_en``
     - 11,118 (11,094 flop SE pins, 16 gate pins, 8 scan outputs)
     - +34.5
     - +41.2
   * - ``mbist_en``
     - 1
     - +343.6
     - +354.7

The cost shows after the tree. In the baseline the first setup repair of
that stage starts from 51 failing endpoints, -84.6 ps at worst and -1,063.5
ps in total, and the worst is the enable of the tile writer's gate
(``u_tile_in.u_gate_writer.u_icg``). With ``test_mode`` held at 0 it starts
from 44 endpoints, -85.0 ps and -703.7 ps, and the worst is a row value in
the row reduction (``u_engine.g_row[7].u_row_reduce.row_value_q[3]``) rather
than a gate enable. The first line of each repair is in
``tools/log-excerpts.rst`` under gates-1.

The baseline of gates-1 reproduced flow-2's stage logs exactly (59,233
placed cells, 1,853 hold buffers in the second hold repair, +34.9 ps setup
and +2.3 ps hold after the tree), so the differences below come from the
held inputs and from the repair's own scatter. Counts are taken from each
database after the stage, and the timing figures are the stage's own.

.. list-table:: gates-1 against the baseline
   :header-rows: 1

   * - figure
     - baseline (flow-2)
     - ``test_mode`` at 0
     - ``test_mode`` and ``mbist_en`` at 0
   * - placed cells, area
     - 59,233, 16,345 um2
     - 59,233, 16,345 um2
     - 59,233, 16,345 um2
   * - placed setup WNS
     - -68.6 ps
     - -68.6 ps
     - -68.6 ps
   * - failing setup endpoints after the tree, TNS
     - 51, -1,063.5 ps
     - 44, -703.7 ps
     - 44, -703.7 ps
   * - buffers removed and added by setup repair
     - 814 and 495
     - 713 and 307
     - 707 and 296
   * - hold buffers added
     - 1,997
     - 1,977
     - 1,981
   * - cells after the tree
     - 61,216
     - 61,193
     - 61,134
   * - buffers, inverters after the tree
     - 3,590, 13,391
     - 3,561, 13,379
     - 3,551, 13,345
   * - clock-tree buffers
     - 398
     - 425
     - 425
   * - standard-cell area after the tree
     - 9,509.5 um2
     - 9,502.0 um2
     - 9,494.4 um2
   * - setup WNS, hold WNS after the tree
     - +34.9 ps, +2.3 ps
     - +28.8 ps, +2.8 ps
     - +23.0 ps, +2.9 ps

Holding ``test_mode`` saves 23 cells and 7.5 um2, and holding ``mbist_en``
as well saves 82 cells and 15.1 um2, under 0.2% of the block's standard-cell
area. The placement stage gives the same count, area and slack, because its
repair looks at slew, load and fanout only. The tree stage's setup slack
came out lower in both trials, and the tree itself gained 27 buffers
although no clock constraint changed. We take both as scatter of the repair
and the tree builder on a slightly different placement (the held
``test_mode`` gets its port buffer from the flow's own step rather than from
the port-buffer command). The free inputs cost little, and the frozen layout
keeps them.

Not checked
-----------

The gates-1 layouts were not routed, extracted or signed off, and their fast
corner was seen only in the tree stage's own two-corner session. Holding
``scan_en`` at 0 was not tried. It would leave every gate's clock passing in
the router's timer, but the flow would then no longer time the SE pins at
the core period. Sign-off's timer was not run with the gate's pins held, and
the reason why it drops the clock where the router's timer keeps it was not
examined. The ENA 0, SE 1 row of the router's timer comes from case analysis
on the final layout, not from flow-1's netlist, which is no longer built.
