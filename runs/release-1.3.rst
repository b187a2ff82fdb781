Release 1.3
===========

Release 1.3 adds 60 groups of spare cells to release 1.2's final layout, in
filler gaps only, so that a later fix can be made in metal alone (record
*Spare cells in release 1.2's layout*). Releases 1.1 and 1.2 are rebuilt
from their frozen scripts and patches, and ``make signoff`` signs off all
three configurations.

Runs
----

* release-1.3-1: a fresh clone of fb51056 with an empty build folder ran
  ``make signoff SIGNOFF_ARGS=--release``. It rebuilt the three layouts into
  DEFs identical to release-1.1's (SHA-256 bcdeb4d8...), eco-4's
  (bf9894e4...) and spares-2's (63690261...). The three sign-off runs then
  started side by side with five cores each, and the kernel killed release
  1.2's for want of memory 15 minutes in, when the three held more than the
  machine's 47 GB. The run was stopped, and ``make signoff`` now runs two
  sign-offs at a time with seven cores each (commit 8062c8d).
* release-1.3: a fresh clone of 8062c8d with an empty build folder and an
  empty home folder, at the Makefile's four threads, ran ``make signoff
  SIGNOFF_ARGS=--release`` and ``make spares-handoff RUN=release-1.3``.
  It rebuilt the three layouts into the same DEFs as release-1.3-1, and ran
  the sign-offs two at a time. All three configurations ended in SIGNOFF
  PASS with the release bars: release 1.1's with 30 checks, the record 27
  of 27 and goals 17 of 17, release 1.2's with 31 checks, the record 27 of
  27 and goals 22 of 22, and release 1.3's with 31 checks, the record 27 of
  27 and goals 23 of 23 (antenna, levels and faults had nothing to judge).
  Every own check passed on each layout, the spare check on release 1.3's
  among them. Release 1.3's sign-off figures equal those of record-1.3 but
  for the bench's simulation time. ``make signoff`` took 108 minutes and
  47 s, of which the sign-offs of releases 1.1 and 1.2 side by side took 43
  and 46 minutes and release 1.3's alone 41, and ``make spares-handoff``
  gathered the package of release 1.3 (52 files, 632.9 MB, commit 8062c8d
  in its manifest, the spare table and the drop map drawn from its own
  run among them). ``make pictures`` in the same clone drew the README's
  picture.
* cases-5: ``make bad-inputs`` in the same clone at 8062c8d while release
  1.3's sign-off ran (record *Bad inputs refused*): 41 of 41 cases refused,
  16 of 16 good inputs passed, in 1,460 s. In the same clone, ``make
  handoff`` with one bump of ``doc/bump_map.csv`` moved by 1 um was refused
  ("doc/bump_map.csv differs from the one derived from the judged DEF's M9
  straps"), and the file was restored.
* ci-16: a clean clone of 8062c8d with an empty home folder passed ``bash
  .ci/run`` 11 of 11 in 762 s, beside the build of release-1.3.

Before and after
----------------

Sign-off's figures unless a script is named, from run release-1.3 for both
layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func and mbist; shift
     - +30.9 ps; +4.65 ns
     - +30.9 ps; +4.65 ns
   * - hold at FF and at SS, every mode
     - +11.2 ps, +29.6 ps
     - +11.2 ps, +29.6 ps
   * - standard cells at the peak window (power breakdown)
     - 22.06 mW
     - 22.06 mW
   * - idle check: idle and peak standard cells, ratio
     - 1.955 mW, 22.589 mW, 8.7%
     - 1.956 mW, 22.589 mW, 8.7%
   * - sign-off's total and static drop on VSS
     - 71.70 mW, 1.82%
     - 71.70 mW, 1.82%
   * - clock skew, own check at SS and FF; sign-off's
     - 40.3 and 20.1 ps; 23.4 ps
     - 40.4 and 20.1 ps; 23.5 ps
   * - mean ``clk`` arrival at the registers, SS
     - 236.18 ps
     - 236.18 ps
   * - placed cells; cell area
     - 60,644; 9,384.9 um2
     - 61,364; 9,455.7 um2
   * - threshold flavours of the logic cells (``make vt-share``)
     - SLVT 3.35%, LVT 10.40%, RVT 86.26%
     - SLVT 3.31%, LVT 10.27%, RVT 86.42%
   * - spares: groups, cells, largest distance to a spare of each type
     - none
     - 60 groups, 660 spares and 60 tie cells, 14.65 um
   * - frozen figures
     - against release 1.1: 1,122 added, 209 removed, 0 moved, 0
       resized, 2,011 nets rerouted
     - against release 1.2: 720 added, 0 removed, 0 moved, 0 resized,
       98 nets rerouted

Every target of release 1.2 holds on release 1.3, so there is no
signoff/pending.

Worst paths
-----------

The worst setup and hold endpoint of every mode and corner of release 1.3,
from run release-1.3's sign-off of the spares configuration (``make
worst-paths WORST_SIGNOFF=build/signoff/sweetpea_spares``). Every row is the
same endpoint, startpoint and slack as release 1.2's (record *Release 1.2*,
section "Worst paths"): the spares moved no path.

.. list-table:: Worst setup and hold endpoints, sign-off of sweetpea_spares (1.6d, SIGNOFF PASS)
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

Not checked
-----------

The spares were not simulated as logic, and no later change was routed to
them; their pin access rests on a free M2 track over each input and on the
clean route of the tie nets. The SRAMs remain the kit's abstract model with
a typical-only timing view. Capture-mode timing, dynamic drop,
electromigration and ATPG were not analysed, as for the earlier releases.
The hand-off records the routed database's hash as the sessions that read
it record it; the final stage that writes it prints no hash of its own.
