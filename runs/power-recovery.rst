Power recovery on the frozen design
===================================

Release 1.0 spent 26.74 mW in standard cells at the peak window, half of it
in the flops (sequential 13.31 mW, clock 4.46, combinational 8.96), and
2.53 mW idle. Every flop behind an open root gate was clocked each cycle,
and the cells were LVT with about 2% SLVT. These runs took that power back
on the same RTL, outline, pins, macro places, grid and limits. Power figures
below are from ``make idle-power`` (the workload on the netlist at SS with
the layout's extracted wires, SRAMs left out), which read 26.79 mW and
2.58 mW on release 1.0's layout. Timing figures are the router's.

Enable widths
-------------

Run gating-count synthesized the RTL with gating from 2 bits up
(``set_clock_gating -min_bits 2``, synthesis otherwise as in ``tools/``) and
counted, with ``scripts/enable_widths.py``, the flops behind each inferred
gate and the gates of each enable.

.. list-table:: Enables gated by synthesis from 2 bits up (gating-count)
   :header-rows: 1

   * - bits an enable loads
     - enables
     - register bits
   * - 8 to 15
     - 2 (9 bits each)
     - 18
   * - 16 to 31
     - 11
     - 261
   * - 32 to 63
     - 5
     - 168
   * - 64 to 127
     - 29
     - 2,310
   * - 128 to 255
     - 1
     - 186
   * - 256 to 511
     - 1
     - 396

Synthesis made no gate for an enable under 8 bits, so the choice lay only
between 9 and 16. The two 9-bit enables would give gates of nine flops,
which the tree builder may leave without a tree. The minimum is therefore
16 bits, and it costs 18 gated bits out of 3,339.

Synthesis
---------

Three settings were synthesized with four threads. The four register
words listed in ``constraints/ungated_registers.txt`` had less than 60 ps
of setup slack in release 1.0's sign-off (41.4 to 46.1 ps), and
gating-count had put 189 of their bits behind gates.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - inferred gates
     - cells
     - SLVT
     - estimated slack at 943 ps
   * - gating-count
     - from 2 bits
     - 252 on 49 enables
     - 52,479
     - 5.2%
     - +3 ps
   * - gating-A
     - from 16 bits, the four words excepted
     - 203 on 40 enables, none of ten flops or fewer
     - 52,877
     - 4.9%
     - +0 ps
   * - gating-B
     - as gating-A, with ``-max_bits 1024``
     - 41, one for each enable
     - 52,078
     - 7.1%
     - -129 ps
   * - release 1.0 (flow-2)
     - no gating
     - none
     - 55,673
     - 5.1%
     -

With a bound on the bits behind a gate, synthesis takes it that no tree
is built behind the gate, so the estimate loaded each gate of gating-B
with up to 396 flops and missed the clock. gating-A is the setting of
release 1.1. Its gates drive 11 to 16 flops (158 of them 16), and it
removes 2,796 cells.
The trial netlist of gating-A proved equal to the RTL with the hints of
synthesis, which prove each gate as its flops' enable.

Only 3,132 of the 11,102 flops got an inferred gate. The plan's count of
about 8,350 enable muxes took every AO32 cell for one. Most of those feed
registers that load every cycle their root gate is open (the 1,920-bit
window selects between two shifts), and others take their enable late from
a port (the result skid entries on ``result_ready``), which synthesis
leaves as muxes.

Layout
------

Each flow run took the gating-A netlist through the stages named below,
with six threads, from a copy of the stage before.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after ECO
     - hold after ECO
     - peak / idle (mW)
   * - gating-flow-1
     - gating-A as it stands
     - +34.7 ps
     - +6.0 ps
     - 23.98 / 2.50
   * - gating-flow-2
     - inferred gates moved to their flops' mean place
     - +12.6 ps
     - +6.6 ps
     - not measured
   * - gating-flow-3
     - setup repaired to 25 ps at the tree, global route and ECO
     - +41.8 ps
     - +6.2 ps
     - 24.29 / 2.65
   * - gating-flow-4
     - scan links by clock leaf, then LVT to RVT after the ECO
     - +38.2 ps (after recovery +21.9)
     - +7.3 ps (after recovery +6.5)
     - 21.99 / 1.88

gating-flow-1 left the inferred gates where global placement put them. The
floorplan check found gates up to 36.2 um from the mean place of their
flops, whose own spread was 10 to 12 um, because the enable logic pulls a
gate as hard as its flops do. Detailed placement now moves each gate to
that place, and gating-flow-2 had every gate within 0.8 um of it.

gating-flow-2 lost 22 ps of setup on paths from the adder tree's second
level (``u_engine.u_tree.level_q[1]``) into its combined sum
(``combined_q[0]``), whose capture clock came 40 ps before the launch
clock, 212.2 ps against 252.5 ps of clock network delay (the ECO's report,
quoted in ``tools/log-excerpts.rst``). Those registers are not gated, and the same paths led release 1.0 with
+36.1 ps, so the loss came from the changed placement around them rather
than from a gate. The repair stages had aimed at 0 to 5 ps of setup margin.
They now aim at 25 ps (``setup_margin`` in ``flow/settings.tcl``), which
is above the release's target of +20 ps and leaves slack for the recovery.
gating-flow-3 then ended at +41.8 ps, but used more SLVT (4.1% of cells
against 2.5% before) and read 24.29 mW.

gating-flow-4 added the scan-link fix and the recovery stage. After the
tree, 9,287 links changed and the links across clock leaves fell from
5,572 to 1,304. 299 BUFx2 cells padded the scan inputs that were still
under 8 ps at the fast corner, from a worst of -13.7 ps to +8.0 ps. After
the ECO the worst scan input read +8.9 ps at the fast corner on extracted
wires. The recovery stage swapped 52,504 cells (10,247 flops) to RVT and
took the standard cells' leakage at SS, by the stage's own figure, from
0.758 to 0.273 mW. Its first version
stopped the swaps at +20.0 ps and its own extraction then read +19.2 ps,
so the swaps now stop 3 ps above the target, and it ended at +21.9 ps.

Recovery and scan links on release 1.0
--------------------------------------

Before the gated netlist existed, both fixes were tried on copies of
release 1.0's layout, with four threads.

* recover-1 ran the recovery stage on flow-2's ECO database. It swapped
  56,627 cells and took standard-cell leakage at SS from 0.737 to
  0.229 mW (-69%), ending at +20.0 ps setup and +7.7 ps hold at both
  corners, in 60 s. Its DEF and SPEF were the same at two and four
  threads.
* The gap between the router's hold slack and sign-off's, on release 1.0's
  final layout, was at most 3.3 ps at the D and SI pins that sign-off put
  within 30 ps of the check (median 0.4 ps at FF). The router's setup slack
  at SS was at least 3.7 ps below sign-off's wherever sign-off had less
  than 100 ps. The hold margin of the swapped flops and of the scan inputs
  is therefore the 5 ps target plus 3.5 and 3 ps.
* links-1 reordered flow-2's chains after the tree. Links across leaves
  fell from 4,294 to 798, the flop-to-flop scan wiring from 29.1 to
  17.7 mm, and 186 delay cells were added. Carried to a final layout,
  sign-off's timing gave +8.85 ps of hold at FF in the functional mode,
  against +6.14 ps in release 1.0.

Scan capture
------------

With the stream and ring inputs driven at random, 97 of the 203 inferred
gates of gating-flow-1 still stayed shut in all 32 capture patterns, and
31 in 256. These are the lane operand gates, which open on an issue with a
given map operation, the packing word of the tile input and one result
record. None of them depends on a port. The capture check now solves a
load for each gate (``scripts/capture_loads.py``) and adds the loads as
chosen patterns after the random ones. On gating-flow-1's placed netlist,
121 gates captured in the random patterns and the other 97 in 12 chosen
ones, in 33 s.

Not measured
------------

gating-flow-2's power was not measured, because its setup ruled it out.
Sign-off's figures for release 1.1 are in *Release 1.1*.
