Release 1.5
===========

Release 1.5 is the fast grade: release 1.4's function at 855 ps (1.17 GHz)
on a new layout in release 1.1's outline, with the grade field ``GRADE``
(record *Fast grade at 855 ps*). Releases 1.1 to 1.4 are rebuilt from their
frozen scripts and patches beside it, and ``make signoff`` signs off all
five configurations.

Runs
----

* release-1.5-1: a fresh clone of 832045e, stopped after the layouts,
  because the fast grade's configuration had no rows in
  ``runs/signoff.csv`` yet and its record check would have failed. Its five
  DEFs are those below.
* release-1.5: a fresh clone of 7ccf430, with an empty build folder and an
  empty home folder, at the Makefile's four threads, ran ``make signoff
  SIGNOFF_ARGS=--release`` and then ``make fast-handoff RUN=release-1.5``.
  It built the fast grade's layout beside the base grade's chain, rebuilt
  the base grade's four DEFs byte for byte as release 1.4's (SHA-256
  bcdeb4d8..., bf9894e4..., 63690261..., 9ae53f1c...) and the fast grade's
  as run fast-flow-4's (532ed377...), and ran the sign-offs two at a time
  with seven cores each, the fast grade's first. ``make signoff`` took
  160 minutes (19:57 to 22:37 UTC), 22 of them beside run
  ci-22, and ended with exit status 0:

  .. code-block:: text

     SIGNOFF PASS sweetpea_fast: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS sweetpea: 30 passed; not applicable: frozen, antenna, levels, faults
     SIGNOFF PASS sweetpea_eco: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS sweetpea_spares: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS sweetpea_metal: 31 passed; not applicable: antenna, levels, faults

  The goals passed 17 of 17 (fast grade), 17 of 17, 22 of 22, 23 of 23 and
  22 of 22 (release 1.4), and the record 27 of 27 in each. Every own check passed
  on each release: floorplan, VT mix, clock skew, idle power, power
  breakdown, scan shift and capture, reset on the RTL and the netlist, the
  spare check on 1.3 and on the fast grade, the idle power at 943 ps on the
  fast grade, and on 1.4 the spare check's form for used spares, the GDS
  layer comparison and the check of the changed registers (``metal diff:
  11203 registers compared in 5 passes of 8192 patterns, 0 changed, 0
  added``). ``make fast-handoff`` then stopped with ``handoff: FAIL: no tie
  for idle/base_clock/idle_power.json``: the package script had no tie for
  the fast grade's idle report at 943 ps. Commit 5e0f324 adds one (the
  report must record the same netlist and parasitics as the one at 855 ps,
  and a period of 0.943 ns). The clone was moved to 5e0f324, which changes
  no stage input, and ``make fast-handoff RUN=release-1.5`` wrote 53 files,
  632.3 MB, into ``build/fast/handoff``.
* ci-21: a clean clone of 832045e passed ``bash .ci/run`` in its three lanes
  (base 13 of 13, fast 6 of 6, mutants 2 of 2) in 1,339 s, beside the
  layouts of release-1.5-1.
* ci-22: a clean clone of 15babf4, which adds only documents and records
  to 7ccf430 and the Makefile change of 6bdbc4a, passed in its three lanes (base 13 of 13, fast
  6 of 6, mutants 2 of 2) in 1,294 s, beside the last sign-off of
  release-1.5.
* ci-23: a clean clone of 6270459, which adds this record, passed its three
  lanes in 1,027 s on an otherwise idle machine.

The fast grade against release 1.4
----------------------------------

Sign-off's figures unless a script is named, from run release-1.5 for the
fast grade and run release-1.4 for release 1.4 (whose figures release-1.5
reproduced).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (943 ps)
     - release 1.5, fast grade (855 ps)
   * - setup at SS, func and mbist; shift
     - +26.8 ps; +4.65 ns
     - +26.3 ps; +4.63 ns
   * - worst setup path at SS
     - ``result_ready`` to ``u_result.skid_last[2]``
     - the tree's ``combined_q[5][26]``; +31.6 ps on the paths from
       ``result_ready``
   * - hold at FF and at SS, every mode
     - +11.2 ps, +29.6 ps
     - +8.1 ps, +22.6 ps
   * - standard cells at the peak window (power breakdown); target
     - 22.07 mW; 24.07 mW
     - 24.26 mW (clock 5.17, sequential 11.16, combinational 7.93); 26.97
       mW
   * - idle check: idle standard cells and ratio
     - 1.958 mW, 8.7%
     - 2.098 mW, 8.4% at 855 ps; 1.942 mW, 8.6% at 943 ps
   * - sign-off's total; static drop on VDD and VSS
     - 71.71 mW; 1.49%, 1.82%
     - 76.81 mW; 1.59%, 1.93%
   * - clock skew, own check at SS and FF; sign-off's
     - 40.4 and 20.1 ps; 23.5 ps
     - 32.5 and 20.0 ps; 22.0 ps
   * - mean ``clk`` arrival at the registers, SS
     - 236.19 ps
     - 238.45 ps
   * - synthesized cells; placed cells; cell area
     - 52,789; 61,364; 9,455.7 um2
     - 52,187; 59,783; 9,422.7 um2
   * - starting utilization (check-floorplan, final layout)
     - 52.11%
     - 51.96%
   * - threshold flavours of the logic cells (``make vt-share``)
     - SLVT 3.31%, LVT 10.27%, RVT 86.42%
     - SLVT 1.98%, LVT 11.57%, RVT 86.45%
   * - wire length; vias
     - 421,434 um; 657,383
     - 427,934 um; 650,136
   * - spares; largest distance to a spare of each type
     - 648 left; 17.98 um
     - 660; 14.65 um
   * - scan flops and chains
     - 11,195 in 8 chains
     - 11,197 in 8 chains

Every target of the fast grade holds, so there is no signoff/pending.

Worst paths
-----------

The worst setup and hold endpoint of every mode and corner of the fast
grade, from run release-1.5's sign-off of the fast configuration (``make
worst-paths WORST_SIGNOFF=build/signoff/sweetpea_fast``).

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
