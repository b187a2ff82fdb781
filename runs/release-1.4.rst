Release 1.4
===========

Release 1.4 makes ``ID[7:0]`` the metal revision and adds the sticky
result-stall flag ``STATUS[5]`` as a metal-only ECO on release 1.3's
spares (record *Metal-only ECO on release 1.3*). Releases 1.1 to 1.3 are
rebuilt from their frozen scripts and patches, and ``make signoff`` signs
off all four configurations.

Runs
----

* release-1.4-1: a fresh clone of 963bf2b ran ``make signoff
  SIGNOFF_ARGS=--release``. It built the four DEFs of the development build
  and was cut off by a restart of the machine while releases 1.1 and 1.2
  were being signed off. Nothing of it is used here.
* release-1.4: a fresh clone of 963bf2b on the new machine, with an empty
  build folder and an empty home folder, at the Makefile's four threads,
  ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make metal-handoff
  RUN=release-1.4``. It rebuilt the four layouts into DEFs identical to
  release-1.3's for releases 1.1 to 1.3 (SHA-256 bcdeb4d8..., bf9894e4...,
  63690261...) and to run metal-4's for release 1.4 (9ae53f1c...), and ran
  the sign-offs two at a time with seven cores each. ``make signoff`` took
  169 minutes (13:37 to 16:26 UTC), its first 23 beside run ci-19, and
  ended with exit status 0:

  .. code-block:: text

     SIGNOFF PASS sweetpea: 30 passed; not applicable: frozen, antenna, levels, faults
     SIGNOFF PASS sweetpea_eco: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS sweetpea_spares: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS sweetpea_metal: 31 passed; not applicable: antenna, levels, faults

  The goals passed 17 of 17, 22 of 22, 23 of 23 and 22 of 22, and the
  record 27 of 27 in each. Every own check passed on each release: floor
  plan, VT mix, clock skew, idle power, power breakdown, scan shift and
  capture, reset on the RTL and the netlist, the spare check on 1.3, and
  on 1.4 the spare check's form for used spares, the GDS layer comparison
  and the check of the changed registers (``metal diff: 11203 registers
  compared in 5 passes of 8192 patterns, 0 changed, 0 added``). ``make
  metal-handoff`` then wrote 53 files, 582.2 MB, into
  ``build/metal/handoff`` in 67 s.
* ci-19: a clean clone of 38054b4 with an empty home folder passed ``bash
  .ci/run`` 13 of 13 in 1,394 s, beside the build of release-1.4. Its steps
  are ci-18's with ``make metal-mutant-benches`` added.
* ci-18: a clean clone of 963bf2b passed 12 of 12 in 946 s, in the same
  way.
* ci-20: a clean clone of 62e0119, which adds this record, passed 13 of 13
  in 1,224 s, on an otherwise idle machine.

Before and after
----------------

Sign-off's figures unless a script is named, from run release-1.4 for both
layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, func and mbist; shift
     - +30.9 ps; +4.65 ns
     - +26.8 ps; +4.65 ns
   * - hold at FF and at SS, every mode
     - +11.2 ps, +29.6 ps
     - +11.2 ps, +29.6 ps
   * - standard cells at the peak window (power breakdown)
     - 22.06 mW
     - 22.07 mW
   * - idle check: idle and peak standard cells, ratio
     - 1.956 mW, 22.589 mW, 8.7%
     - 1.958 mW, 22.589 mW, 8.7%
   * - sign-off's total and static drop on VSS
     - 71.70 mW, 1.82%
     - 71.71 mW, 1.82%
   * - clock skew, own check at SS and FF; sign-off's
     - 40.4 and 20.1 ps; 23.5 ps
     - 40.4 and 20.1 ps; 23.5 ps
   * - mean ``clk`` arrival at the registers, SS
     - 236.18 ps
     - 236.19 ps
   * - placed cells; cell area
     - 61,364; 9,455.7 um2
     - 61,364; 9,455.7 um2
   * - threshold flavours of the logic cells (``make vt-share``)
     - SLVT 3.31%, LVT 10.27%, RVT 86.42%
     - SLVT 3.31%, LVT 10.27%, RVT 86.42%
   * - spares left; largest distance to a spare of each type
     - 660; 14.65 um
     - 648; 17.98 um
   * - masks changed against the release before (``make metal-gds-layers``)
     - every layer (new cells)
     - 13: M1 to M7, V1 to V6
   * - frozen figures
     - against release 1.2: 720 added, 0 removed, 0 moved, 0 resized,
       98 nets rerouted
     - against release 1.3: 0 added, 0 removed, 0 moved, 0 resized, 25
       nets rerouted

Every target of release 1.3 holds on release 1.4, so there is no
signoff/pending.

Worst paths
-----------

The worst setup and hold endpoint of every mode and corner of release 1.4,
from run release-1.4's sign-off of the metal configuration (``make
worst-paths WORST_SIGNOFF=build/signoff/sweetpea_metal``). The hold rows
and the shift rows are release 1.3's (record *Release 1.3*, section "Worst
paths"). At SS the setup rows of func and mbist moved from the tree's
``combined_q[0][18]`` (+30.9 ps) to ``u_result.skid_last[2]`` from
``result_ready``, whose input buffer now also drives the flag's spare
buffer. At FF they are the same endpoint from ``result_ready`` as in
release 1.3, 3.7 ps slower (+221.3 to +217.6 ps).

.. list-table:: Worst setup and hold endpoints, sign-off of sweetpea_metal (1.6d, SIGNOFF PASS)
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
     - 0.0268
     - ``u_result.skid_last[2]$_SDFFE_PP0P_/D``
     - ``result_ready``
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
     - 0.2176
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
     - 0.0268
     - ``u_result.skid_last[2]$_SDFFE_PP0P_/D``
     - ``result_ready``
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
     - 0.2176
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
