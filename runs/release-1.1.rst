Release 1.1
===========

Release 1.1 is the power recovery of the frozen design: register gating in
synthesis, the scan links fixed after the clock tree, and LVT cells swapped
to RVT after the routed ECO (*Power recovery on the frozen design*). RTL,
outline, pins, macro places, grid, testbench and the specification's limits
are those of release 1.0.

Runs
----

* signoff-5: ``make signoff`` with eight threads in a clean clone of
  0cc2b1b. It rebuilt every stage and passed every check but two. The
  committed views were still release 1.0's (rebuilt, 0 of 6), and the
  figures differed from ``runs/signoff.csv`` (record, 22 of 27). The own
  checks passed except scan capture, whose chosen loads came in a later
  commit (bdbf481). Run on the same netlist with that commit, the capture
  check passed with all 218 gates capturing.
* record-1.1: the views of signoff-5 copied into ``views/``, then
  ``signoff run signoff/sweetpea.toml --record`` on the same build, which
  renewed ``runs/signoff.csv``.
* release-1.1: a fresh clone of 8c384d5 with an empty build folder, at the
  Makefile's four threads, ran
  ``make signoff SIGNOFF="signoff run signoff/sweetpea.toml --release"``
  and ``make handoff RUN=release-1.1``. It rebuilt every stage into a DEF
  identical to signoff-5's, which was built with eight threads (SHA-256
  bcdeb4d8...), ended in SIGNOFF PASS with the release bars (30 checks
  passed, the record 27 of 27 within 2%, goals 17 of 17; frozen, antenna,
  levels and faults had nothing to judge), passed every own check, and
  gathered the package (50 files, 631.3 MB, commit 8c384d5 in its
  manifest), in 36 minutes and 41 s.
* cases-2: ``make bad-inputs`` and ``make ci`` in the same clone after the
  package, at 2263e66, whose commits after 8c384d5 change only documents,
  run records and bad-input cases. 23 of the 24 cases were refused with
  their messages and all 11 good inputs passed, in 597 s, and ``make ci``
  passed 10 of 10 in 9 minutes. The hand-off case was refused too, but two
  of its nine forged packages were caught by the views logs' new hashes
  before the comparison with the DEF that they are meant to reach. With
  the case's forged logs carrying those hashes (2c2e9ca), it refused all
  nine with the expected messages in 108 s, in the same clone.

Before and after
----------------

Sign-off's figures unless a script is named. Release 1.0's are from run
release-1.0, release 1.1's from run release-1.1, whose figures equal those
of signoff-5 and record-1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard cells at the peak window, SS (mW)
     - 26.74
     - 21.88
   * - of which clock network, sequential, combinational (mW)
     - 4.46, 13.31, 8.96
     - 4.45, 10.33, 7.10
   * - idle standard cells and ratio (``make idle-power``)
     - 2.53 mW, 9.5%
     - 1.88 mW, 8.5%
   * - leakage, whole block and standard cells alone (mW)
     - 2.160 and 0.871
     - 1.615 and 0.326
   * - sign-off's total power, with 2.0 mW an SRAM added (mW)
     - 76.38
     - 71.52
   * - cells from synthesis, placed logic cells
     - 55,673 and 62,506
     - 52,877 and 59,731
   * - cell area (um2)
     - 9,612
     - 9,276
   * - starting utilization (``make check-floorplan``)
     - 53.02%
     - 51.74%
   * - VT mix of the routed logic cells (``make vt-share``)
     - SLVT 1,231 (1.97%), LVT 61,260, RVT 15
     - SLVT 1,500 (2.51%), LVT 5,712, RVT 52,519
   * - clock gates
     - 15
     - 15 root and 203 inferred
   * - setup WNS at SS, func and mbist; shift
     - +41.4 ps; +4.77 ns
     - +26.9 ps; +4.65 ns
   * - setup WNS at FF, func and mbist
     - +234.3 ps
     - +215.4 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS at FF, every mode
     - +6.1 ps
     - +8.8 ps
   * - hold WNS at SS, every mode
     - +9.3 ps
     - +26.3 ps
   * - hold WNS at TT, every mode
     - +9.7 ps
     - +15.5 ps
   * - clock skew, core (``make clock-skew``, SS and FF)
     - 30.6 and 19.9 ps
     - 31.0 and 17.4 ps
   * - clock skew by sign-off
     - 16.9 ps
     - 17.0 ps
   * - static drop, VDD and VSS
     - 1.52% and 1.84% (11.6 mV)
     - 1.49% and 1.82% (11.4 mV)

Every target of the release is met: standard-cell power 21.88 mW against at
most 24.07 mW (-18.2%), idle 1.88 mW against at most 2.02 mW (-26%, by the
same script that read 2.53 mW on release 1.0's layout), setup +26.9 ps
against +20 ps, hold +8.8 ps against +5 ps, skew 31.0 ps against 80 ps, and
59,731 cells against 62,506.

Setup fell by 14.5 ps, as it was meant to: the recovery spends the slack
above 23 ps in the router's timer. Hold at FF rose by 2.6 ps. Its worst
path is again a scan input, now on a link whose two flops (SLVT bits of row
4's reduction) share one clock leaf:

::

   Startpoint: u_engine.g_row[4].u_row_reduce.row_value_q[1]$_DFF_P_
   Endpoint: u_engine.g_row[4].u_row_reduce.row_value_q[0]$_DFF_P_
    0.1212 ^ u_engine.g_row[4].u_row_reduce.row_value_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.1464 v u_engine.g_row[4].u_row_reduce.row_value_q[0]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
    0.0088   slack (MET)

Gating
------

Synthesis put 203 inferred gates on 40 enables, 3,132 register bits, with
11 to 16 flops behind each gate. The clock-tree stage reported every gated
net with a tree of its own, so none needed the buffer that it adds
otherwise:

::

   clock gates: 15 at the die centre, 203 inferred beside their flops
   cts: 0 gated nets had no tree and got a clock buffer

The floorplan check found every inferred gate within 0.8 um of the mean
place of its flops. The placed netlist was proved equal to the RTL with the
hints of synthesis, and sign-off's equivalence and RTL checks passed on the
final netlist, the gates proved as enables.

Scan
----

After the tree, 9,287 links changed and links across clock leaves fell
from 5,572 to 1,304. 299 delay cells padded the scan inputs that were still
under 8 ps of hold at the fast corner. The chains keep their lengths (1,552,
six of 1,553 and 224) and their polarity. The shift simulation passed on
all eight chains of the final netlist, and the capture simulation saw all
218 gates capture, 72 of them only in the 13 patterns with solved loads.

Not run or not checked
----------------------

Capture-mode timing, dynamic drop, electromigration and ATPG are not part
of this release, as for release 1.0. The recovery and the scan-input margins
rest on the gap between the router's timer and sign-off's measured on
release 1.0's layout. Sign-off's hold at both corners on release 1.1 shows
the margins held, but the gap was not measured again on the new layout.
