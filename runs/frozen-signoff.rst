Sign-off of the frozen design
=============================

Run signoff-4 is the whole sign-off of the frozen design under the
specification's limits as they now stand, which add three goals: the die
area at the frozen outline, the steer latency (at most 7 cycles) and the
best-candidate update (at most 1 cycle), the last two as figures of the
testbench. It was made by ``make signoff`` in a fresh clone of commit
559ac28 with an empty build folder and eight threads, and it rebuilt every
stage from synthesis (run flow-3), then ran the sign-off command with
``--record`` and the project's own checks. The whole target took 33
minutes and ended with exit status 0.

The routed DEF of flow-3 is byte for byte the DEF of flow-2 (SHA-256
d7250dbd...), so the layout did not move with the bench, the views or the
new goals, and every layout figure of signoff-2 stands. Only the GDS
differs in its bytes, because the merge stamps its own date.

The verdict::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        15 of 15 items passed, 122 s
    PASS  slack        63 of 63 items passed, 686 s
    PASS  ir           2 of 2 items passed, 1549 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sweetpea: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` had nothing to compare because the run wrote the figures
(``--record``, 25 rows of ``signoff.csv``, now with the two latency figures
and the steer period). ``rebuilt`` compared the committed LEF, Liberty and
SDC with the views that the same target had just built from flow-3.

Goals
-----

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - signoff-4
   * - ``bench_sad_cycles_per_candidate``
     - at most 2
     - 2
   * - ``bench_kernel_cycles_per_output``
     - at most 1
     - 1
   * - ``bench_row_cycles_per_step``
     - at most 1
     - 1
   * - ``bench_steer_latency_cycles``
     - at most 7
     - 7 (position period 12 cycles)
   * - ``bench_best_update_cycles``
     - at most 1
     - 1
   * - ``die_area_um2``
     - 30,150 to 30,157
     - 30,153.5 (200.502 x 150.390 um)

Timing
------

The worst paths of each check, from sign-off's slack items (every mode has
the same worst functional path, and shift's setup is against 10 ns)::

    setup/func/SS 0.041432 ns, u_engine.u_sequencer.first_q[5]$_SDFFE_PP0P_/QN to u_engine.u_tree.combined_q[2][26]$_DFFE_PP_/D
    setup/func/FF 0.23428 ns, result_ready to u_result.beat_credits[1]$_SDFF_PP0_/D
    hold/func/FF 0.00614 ns, u_engine.g_row[4].g_lane[0].u_lane.dif_b_q[7]$_DFFE_PP_/QN to u_engine.g_row[4].g_lane[0].u_lane.dif_b_q[6]$_DFFE_PP_/SI
    hold/func/SS 0.009336 ns, u_engine.g_row[7].u_row_reduce.row_value_q[0]$_DFF_P_/QN to u_regs.reduce_op_q[0]$_SDFFE_PP0P_/SI
    setup/shift/SS 4.7705 ns, ring_in_valid to u_ring_node.read_data_q[30]$_DFFE_PP_/D

The hold margin at FF
~~~~~~~~~~~~~~~~~~~~~

The +6.1 ps at FF is set by scan links, a flop's QN wired straight to the
next flop's SI with no cell between. All ten paths of the FF hold report
(+6.1 to +8.4 ps) are of this kind, inside the lanes. In the worst one the
launching flop hangs on one leaf of its row's gated tree (clock at 109.3
ps) and the capturing flop on another leaf of the same tree (133.4 ps).
Against a clock-to-QN of 28.6 ps, the 24 ps between the leaves, the 8 ps of
hold uncertainty and the 6.6 ps hold time of the flop leave 6.1 ps after
16.1 ps of reconvergence credit. The ECO stage repairs hold to a margin of
3 ps in the router's own timer, and these links sit just above that.

The margin holds at both corners in every mode, so it is left where it
is. A top that times the block flat should expect hold inside the block to
read a few picoseconds worse than here, and the block leaves it 6.1 ps.

Power and drop
--------------

Sign-off's power at the workload's peak window (SS) and its split by
``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - standard cells (clock 4.46, sequential 13.31, combinational 8.96)
     - 26.74
   * - SRAMs, library power (1.29 of it leakage)
     - 29.64
   * - SRAMs, 2.0 mW each added by sign-off
     - 20.00
   * - total, at which the drop was taken
     - 76.38
   * - the specification's count (cells plus 2.0 mW an SRAM)
     - 46.74

The static drop at 76.38 mW::

    drop/VDD 1.5171 % (at most 2.4), 9.56 mV at u_line_banks.g_bank[7].u_bank.u_macro (187.154, 127.392)
    drop/VSS 1.8373 % (at most 2.4), 11.6 mV at u_line_banks.g_bank[0].u_bank.u_macro (13.274, 127.008)

Own checks
----------

``make signoff`` ran the project's own checks on flow-3 after the sign-off
command, and every one passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - target
   * - floorplan and chains
     - 200.502 x 150.390 um (1.3332), 53.02%, 8 chains of 1,552 to 1,553
       and 224 flops
     - 4:3, 53%
   * - SLVT share
     - 1.97% of 62,506 logic cells
     - at most 28%
   * - core clock skew
     - 30.6 ps at SS, 19.9 ps at FF, 10,884 sinks
     - 80 ps
   * - idle over peak standard-cell power
     - 2.527 / 26.513 mW = 9.5%
     - at most 15%
   * - power breakdown
     - parts add up to sign-off's totals
     - within 0.5%
   * - scan shift
     - 8 of 8 chains, lengths and polarity measured
     - every chain
   * - scan capture
     - every gate captures, the always-open one in 32 of 32 patterns
     - every gate
   * - reset, RTL and final netlist
     - no control output unknown, ``test_mode`` at 0 and 1
     - none unknown

Not run
-------

The release run repeats this on the release candidate. The SRAM figures
rest on the abstract fakeram_256x64 with its typical-only timing view, so
paths through the macros and their power are estimates. Dynamic drop and
electromigration were not analysed.
