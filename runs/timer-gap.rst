Router and sign-off timers on release 1.1
=========================================

The flow repairs and recovers in the router's timer, and its hold and setup
margins allow for the difference between that timer and sign-off's. That
difference had been measured on release 1.0 only. Run timer-gap-1 measured
it on release 1.1's final layout, so that an ECO on this layout can take its
margins from it.

Method
------

``make timer-gap`` loads the final database of run release-1.1 in the router,
one session for each mode and corner, reads the mode's constraints as
sign-off reads them (test inputs held, clocks propagated) and writes the
setup and hold slack of every endpoint. Each mode and corner is timed twice,
on the router's own extraction and on sign-off's SPEF of that corner. The
comparison pairs every endpoint with its slack in sign-off's tables of the
same run and takes the router's slack less sign-off's, so a positive figure
means that the router reads more slack than sign-off. An endpoint is near a
target when sign-off's slack lies within 20 ps of it, which is 0 to 40 ps
for setup and at most 25 ps for hold. The comparison fails on a missing or
cut table, on a line that it cannot read, and on more than ten endpoints
that only one side has (case ``gap_cut_table``).

The run was made at 5bfc9ec with the new scripts uncommitted, four threads,
in 113 s for all twelve sessions. Every endpoint (46,557 to 46,571 a mode)
was found on both sides. Near the hold target the three modes gave the
same figures, and near the setup target only the functional and self-test
modes had endpoints, again with the same figures. Hold at SS and setup at FF
had no endpoint near their targets, because sign-off's worst slacks there
were 26.3 ps and 215.4 ps.

Results
-------

Router less sign-off in ps, from ``build/timer-gap/summary.txt`` of run
timer-gap-1. Rows marked "all" are the functional mode's every endpoint.

.. list-table::
   :header-rows: 1

   * - check and pins
     - wires
     - endpoints
     - worst
     - 99th
     - mean
     - 1st
   * - hold at FF, D, near
     - router
     - 114
     - +1.74
     - +1.07
     - +0.45
     - +0.02
   * - hold at FF, D, near
     - sign-off
     - 114
     - +0.03
     - +0.02
     - -0.01
     - -0.10
   * - hold at FF, SI, near
     - router
     - 3,846
     - +2.08
     - +1.29
     - +0.51
     - +0.03
   * - hold at FF, SI, near
     - sign-off
     - 3,846
     - +0.07
     - +0.02
     - +0.00
     - -0.02
   * - setup at SS, D, near
     - router
     - 314
     - -2.89
     - -3.23
     - -8.11
     - -14.80
   * - setup at SS, D, near
     - sign-off
     - 314
     - +0.83
     - +0.51
     - -1.25
     - -9.77
   * - hold at FF, D, all
     - router
     - 11,063
     - +8.39
     - +4.22
     - -0.42
     - -9.41
   * - hold at FF, SI, all
     - router
     - 11,094
     - +4.65
     - +1.84
     - +0.67
     - +0.05
   * - setup at SS, D, all
     - router
     - 11,098
     - +2.38
     - +1.58
     - -11.76
     - -33.08

Almost all of the gap comes from the extraction. On sign-off's SPEF the
router's timer read at most 0.1 ps more than sign-off for hold near the
check, and at most 0.9 ps more for setup. The router's own SPEF of this layout holds 72.7 pF
of net capacitance against 65.8 pF in sign-off's, so its data paths are
slower and read less setup slack and more hold slack. The hold gap grows
with the slack. At the SI pins within 15 ps of the check it
was at most 1.08 ps, close to release 1.0's 1.5 ps, and at those within
25 ps it reached 2.08 ps (``u_engine.g_row[3].u_row_reduce.row_value_q[0]``,
26.80 ps against 24.71 ps).

Far from the targets, the router reads up to 32 ps less than sign-off on
sign-off's SPEF, for example at ``result_data[3]`` (setup 188.4 ps against
220.4 ps). The router is the pessimistic side there, and none of these
endpoints is near a target, so we did not trace the cause.

Margins for an ECO on this layout
---------------------------------

These margins apply to timing on the router's own extraction.

* D pins should keep 7 ps of hold, which is the 5 ps target and the
  1.74 ps gap rounded up. The flow's 3 ps at D pins is below the target
  itself. Release 1.1 met the target because no D pin came closer than
  15.6 ps at FF in sign-off.
* SI pins should keep 7.5 ps of hold, the target and the 2.08 ps gap
  rounded up. The 8 ps to which scan inputs are padded, and the 8.5 ps that
  the recovery keeps at the flops it swaps, both cover it.
* Setup needs no allowance for the timer beyond the 20 ps target, because
  the router read 2.9 ps or more below sign-off at every endpoint near it.
  The 3 ps that the recovery adds for the extraction after a change is
  still needed, so an ECO that changes cells after its last extraction
  should stop at 23 ps.

Power recovery
--------------

The recovery stage is our own swap of threshold flavours, and the router
has a power recovery of its own. One run on a copy of run release-1.1's
``5_3_eco.odb`` (folder ``build/recover-power``, not a make target) allowed
RVT and called ``repair_timing -recover_power 100 -setup_margin 23
-skip_size_down``. It changed no cell in 9.6 s, and the standard-cell
leakage stayed at 0.758 mW with setup at SS at 38.3 ps. On the same
database ``flow/recover.tcl`` swapped 52,504 cells, brought leakage to
0.273 mW and setup to 21.9 ps in 51 s (log of run release-1.1). Other
options of the router's recovery were not tried, so its margin or
``-skip_size_down`` may be what stopped it.

Not checked
-----------

The typical corner was not compared. The figures are those of the released
layout, and an ECO that moves many wires should be measured again with
``make timer-gap``. The cause of the 32 ps differences far from the targets
was not traced.
