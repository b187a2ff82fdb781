First full sign-off
===================

Run flow-1 (commit ab9a2c8) was the first to take the block from the RTL to a
routed, filled GDS: synthesis, floorplan, grid, scan swap, global placement,
stitching, detailed placement, clock tree, global and detailed routing, the
ECO stage, fill and the GDS merge. Run signoff-1 was the whole sign-off
command on it, in all three modes at both corners. It took 46 minutes on
six cores.

Run signoff-1
-------------

Every check that failed in signoff-1 did so for one of four reasons. Most
failed only because ``signoff/pending`` still listed them as open from the
placed layout ("nothing fails under the pending row ... remove the row"):
placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners,
parasitics, slack, clocks, gatesim, equiv and rtl. The lines that failed on
the design were these::

    FAIL  structure    6 of 7 items passed
            fail listed: 2 [[allow]] names that match no finding: unread_input scan_in, constant_output scan_out
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  constrained  25 of 26 items passed
            fail endpoints/shift: 2 endpoints are unconstrained: scan_out[1], scan_out[4]
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sweetpea: run once with --record, and commit it

The main figures of signoff-1::

    setup_slack_ns=0.025354 hold_slack_ns=0.007215 power_mw=76.612
    cell_area_um2=9668 wire_length_um=4.4001e+05 core_area_um2=20022

and from its IR reports, at the workload's peak power::

    VDD  Worstcase IR drop: 9.55e-03 V   Percentage drop  : 1.52 %
    VSS  Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.85 %

Causes and fixes
----------------

The two scan allowances in the sign-off configuration were written for the
synthesized netlist, whose scan ports are tied until the chains are
stitched. The chains are stitched in the layout, so the allowances matched
nothing and were removed (commit 02c52cf).

The port-buffer command buffered every signal port but the asynchronous
reset ``rst_n``, and a later repair can hang buffers on a port net beside
its buffer. The placement stage now buffers any input that still meets more
than one buffer, and keeps the port nets from later repairs (commit
3954bbe).

Chains 1 and 4 end on flops of the always-open clock gate. Its enable was
``~scan_en``, which the shift mode's case analysis holds low while the test
enable is held high, and sign-off's timer then passed no edge through the
gate. In signoff-1 this showed only where a chain's last flop drives a
port. The timing tables of slack1, a run of the slack and electrical checks
alone on a routed layout made just before flow-1, show all 871 flops on
that gate unclocked in shift (see "Clock gates and the free test inputs").
The enable is now ``~scan_en | test_mode``, high in every mode (commit
548c1f2). The gate stays open in scan capture,
and the scan capture simulation and the bench pass unchanged.

The pending list was emptied, since every check that it named passed, and
the record was written with ``--record`` in the next run.

Run flow-2 and signoff-2
------------------------

Run flow-2 (commit 2fe41dc) carries the three fixes. Its first build kept
the supply nets from changes along with the port nets, and the grid check of
a first try at signoff-2 found the fillers off VDD and VSS; that run was
stopped, special nets were left out of the protection, and the final stage
now stops on any supply pin on no net (commit 2fe41dc). Run signoff-2 then
passed, with ``--record``::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS sweetpea: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slowest setup path at SS runs from the sequencer's first-slot flag into
the tree's stage-6 combine; the nearest hold at FF is a scan link inside a
lane::

    Path Group: clk | Startpoint: u_engine.u_sequencer.first_q[5] | Endpoint: u_engine.u_tree.combined_q[2][26] | 0.0414
    Path Group: clk | Startpoint: u_engine.g_row[4].g_lane[0].u_lane.dif_b_q[7] | Endpoint: u_engine.g_row[4].g_lane[0].u_lane.dif_b_q[6] | 0.0061

Power at the workload's peak window and the static drop at that power::

    power_mw=76.378 internal_power_mw=45.334 switching_power_mw=8.884 leakage_power_mw=2.160 clock_power_mw=4.457
    VDD  Worstcase IR drop: 9.56e-03 V   Percentage drop  : 1.52 %
    VSS  Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.84 %

The project's own checks on the same layout (``make signoff``'s list):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - target
   * - starting utilization, outline
     - 53.02%, 200.502 x 150.390 um (1.3332)
     - 53%, 4:3
   * - SLVT share
     - 1.97% of 62,506 logic cells
     - at most 28%
   * - core clock skew
     - 30.6 ps at SS, 19.9 ps at FF, 10,884 sinks
     - 80 ps
   * - idle over peak standard-cell power
     - 2.53 / 26.51 mW = 9.5%
     - at most 15%
   * - scan shift
     - 8 of 8 chains
     - every chain
   * - scan capture
     - 15 of 15 gates capture, the always-open one in 32 of 32 patterns
     - every gate
   * - reset, RTL and final netlist
     - no control output unknown, ``test_mode`` at 0 and 1
     - none unknown

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, SS
     - +25.4 ps
     - +41.4 ps
   * - hold slack, worst corner
     - +7.2 ps
     - +6.1 ps
   * - power at the peak window
     - 76.6 mW
     - 76.4 mW
   * - worst static drop
     - 1.85% (VSS)
     - 1.84% (VSS)
   * - unconstrained endpoints in shift
     - 2
     - 0
   * - ports without a buffer
     - 1
     - 0
   * - verdict
     - FAIL
     - PASS

Run signoff-3: make signoff from a clean clone
----------------------------------------------

``make signoff`` on a fresh clone of commit fdeb0cc, with an empty build
folder and the default four threads, rebuilt every stage from the RTL to the
GDS and ran the whole sign-off and the project's own checks in 39 minutes.
The layout came out the same as flow-2's, which was built with ten threads
(final stage: +36.1 ps setup and +7.6 ps hold at SS), and every figure
stayed within sign-off's 2% of ``runs/signoff.csv``::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS sweetpea: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_skew: PASS: clk skew 30.6 ps at SS is within 80 ps
    clock_skew: PASS: clk skew 19.9 ps at FF is within 80 ps
    idle / peak standard-cell power: 9.5% (limit 15%): pass

Not run or not judged
---------------------

ASAP7 has no antenna rules and no LVS deck. Sign-off's LVS traced the GDS's
metal and vias to the cells' pins and extracted no device, and the SRAMs are
black boxes with their LEF pins. Paths that touch the SRAMs rest on their
typical-only timing view and are estimates to that extent. The fast-corner
figures of the flow's own stages come from sessions with both corners
loaded, and only sign-off's are taken as results.
