Release 1.2
===========

Release 1.2 adds the second-best cost to the best-candidate record as a
functional ECO on release 1.1's final layout (*Functional ECO on release
1.1*). Release 1.1's RTL, bench, model, stage scripts, outline, pins, macro
places and grid stay as they are, and ``make signoff`` builds release 1.1
first and the ECO on it.

Runs
----

* record-1.2: ``signoff run signoff/sweetpea_eco.toml --record`` on the
  layout of eco-4 (the same as eco-signoff-4), which added the ECO
  configuration's rows to ``runs/signoff.csv`` (commit 9f39dca). It ended in
  SIGNOFF PASS with 30 checks.
* release-1.2: a fresh clone of 1578699 with an empty build folder, at the
  Makefile's four threads, ran ``make signoff SIGNOFF_ARGS=--release`` and
  ``make eco-handoff RUN=release-1.2``. It rebuilt release 1.1 into a DEF
  identical to release-1.1's (SHA-256 bcdeb4d8...) and the ECO into a DEF
  identical to eco-4's, which was built with eight threads (bf9894e4...).
  Both configurations ended in SIGNOFF PASS with the release bars: release
  1.1's with 30 checks, the record 27 of 27 and goals 17 of 17, the ECO's
  with 31 checks, the record 27 of 27 and goals 22 of 22 (antenna, levels
  and faults had nothing to judge). Every own check passed on both layouts.
  ``make signoff`` took 81 minutes and 38 s, and ``make eco-handoff``
  gathered the package of release 1.2 (50 files, 632.3 MB, commit 1578699
  in its manifest) in 49 s. ``make pictures`` in the same clone drew the
  picture of the README.
* cases-3: ``make bad-inputs`` and ``make ci`` in the same clone after the
  package, at 9e7d0ba, whose commits after 1578699 change the hand-off
  script's match of the layout among sign-off's inputs (which the
  hand-off case had refused in a trial) and records. All 33 cases were
  refused with their messages, the 12 good inputs passed (1,265 s), and
  ``make ci`` passed 11 of 11 in 16 minutes. A clean clone of 55906bf,
  with an empty home folder, passed ``bash .ci/run`` 11 of 11 in 17
  minutes beside those runs.

Before and after
----------------

Sign-off's figures unless a script is named, from run release-1.2 for
both layouts. The idle figures of release 1.1 are the mended check's (record
*Unknown nets in the idle-power check*), and they differ from run
release-1.1's 1.877 mW and 21.99 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, func and mbist; shift
     - +26.9 ps; +4.65 ns
     - +30.9 ps; +4.65 ns
   * - hold at FF and at SS, every mode
     - +8.8 ps, +26.3 ps
     - +11.2 ps, +29.6 ps
   * - standard cells at the peak window (clock, sequential,
       combinational)
     - 21.88 mW (4.45, 10.33, 7.10)
     - 22.06 mW (4.46, 10.33, 7.26)
   * - idle check: peak, idle, ratio
     - 22.40 mW, 1.896 mW, 8.5%
     - 22.59 mW, 1.955 mW, 8.7%
   * - sign-off's total and static drop on VSS
     - 71.52 mW, 1.82%
     - 71.70 mW, 1.82%
   * - clock skew, own check at SS and FF; sign-off's
     - 31.0 and 17.4 ps; 17.0 ps
     - 40.3 and 20.1 ps; 23.4 ps
   * - mean arrival at the port registers, SS: ``clk``, ``ring_clk``
     - 235.7 ps, 126.7 ps
     - 236.2 ps, 126.7 ps
   * - cells: synthesized, placed logic; cell area
     - 52,877, 59,731; 9,276 um2
     - 53,335, 60,644; 9,385 um2
   * - starting utilization (floorplan check)
     - 51.74% (placed layout)
     - 52.11% (estimated on the final layout)
   * - threshold flavours of the routed logic cells
     - SLVT 2.51%, LVT 9.56%, RVT 87.93%
     - SLVT 3.35%, LVT 10.40%, RVT 86.26%
   * - scan flops and chains; clocks seen to capture
     - 11,094 in 8 chains; 218 gates and ``ring_clk``
     - 11,194 in 8 chains (chain 5 1,653); 223 gates and ``ring_clk``
   * - frozen figures against release 1.1
     - n/a
     - 1,122 cells added, 209 removed, 0 moved, 0 resized, 2,011 nets
       rerouted
   * - bench latencies
     - steer 7, best update 1 cycle
     - steer 7, best update 1 cycle

Every target of the release is met, so there is no signoff/pending.

Worst paths
-----------

The worst setup and hold endpoint of every mode and corner of release 1.2,
from run release-1.2's sign-off of the ECO configuration (``make worst-paths
WORST_SIGNOFF=build/signoff/sweetpea_eco``, run after the release at commit
8bcd8e8 on that run's folder). Functional and MBIST modes share their
paths. Setup in shift mode is bound by a ring port path at both corners,
and hold in every mode by the same scan link.

.. list-table:: Worst setup and hold endpoints, sign-off of sweetpea_eco (1.6d, SIGNOFF PASS)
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
     - 0.0309
     - ``u_engine.u_tree.combined_q[0][18]$_DFFE_PP_/D``
     - ``u_engine.u_tree.level_q[1][0]$_DFF_P_/QN``
     - clk to clk
   * - func
     - SS
     - hold
     - 0.0296
     - ``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]$_DFF_P_/SI``
     - ``u_engine.g_row[6].u_row_reduce.row_value_q[1]$_DFF_P_/QN``
     - clk to clk
   * - func
     - FF
     - setup
     - 0.2213
     - ``u_result.skid_entry_1[36]$_DFFE_PP_/D``
     - ``result_ready``
     - clk to clk
   * - func
     - FF
     - hold
     - 0.0112
     - ``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]$_DFF_P_/SI``
     - ``u_engine.g_row[6].u_row_reduce.row_value_q[1]$_DFF_P_/QN``
     - clk to clk
   * - shift
     - SS
     - setup
     - 4.6500
     - ``u_ring_node.read_data_q[30]$_DFFE_PP_/D``
     - ``ring_in_valid``
     - ring_clk to ring_clk
   * - shift
     - SS
     - hold
     - 0.0296
     - ``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]$_DFF_P_/SI``
     - ``u_engine.g_row[6].u_row_reduce.row_value_q[1]$_DFF_P_/QN``
     - clk to clk
   * - shift
     - FF
     - setup
     - 5.0650
     - ``u_ring_node.read_data_q[30]$_DFFE_PP_/D``
     - ``ring_in_valid``
     - ring_clk to ring_clk
   * - shift
     - FF
     - hold
     - 0.0112
     - ``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]$_DFF_P_/SI``
     - ``u_engine.g_row[6].u_row_reduce.row_value_q[1]$_DFF_P_/QN``
     - clk to clk
   * - mbist
     - SS
     - setup
     - 0.0309
     - ``u_engine.u_tree.combined_q[0][18]$_DFFE_PP_/D``
     - ``u_engine.u_tree.level_q[1][0]$_DFF_P_/QN``
     - clk to clk
   * - mbist
     - SS
     - hold
     - 0.0296
     - ``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]$_DFF_P_/SI``
     - ``u_engine.g_row[6].u_row_reduce.row_value_q[1]$_DFF_P_/QN``
     - clk to clk
   * - mbist
     - FF
     - setup
     - 0.2213
     - ``u_result.skid_entry_1[36]$_DFFE_PP_/D``
     - ``result_ready``
     - clk to clk
   * - mbist
     - FF
     - hold
     - 0.0112
     - ``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]$_DFF_P_/SI``
     - ``u_engine.g_row[6].u_row_reduce.row_value_q[1]$_DFF_P_/QN``
     - clk to clk
