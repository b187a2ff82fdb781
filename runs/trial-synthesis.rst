Trial synthesis and the number of lanes
=======================================

The first synthesis of the whole RTL (run synth-1, commit f774e58) fixes the
lane count. The plan allows 32 or 40 lanes, because 24 lanes meet neither
throughput goal, and asks for the count that comes nearest 50,000 placed
cells.

At 32 lanes the netlist has 55,461 cells and 11,102 registers, against the
plan's estimate of 44,000 cells and 9,094 flops. Synthesis estimates that
943 ps is met with 1 ps to spare. Placement then gives 59,296 cells plus
2,159 taps (run place-1).

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - synth-1
   * - cells
     - 44,000
     - 55,461
   * - registers
     - 9,094
     - 11,102
   * - cell area
     - 6,100 um2
     - 8,088.5 um2
   * - SLVT share
     -
     - 5.5% (3,050 cells)
   * - placed cells
     - 50,000 to 51,000
     - 59,296

The engine alone synthesized to 41,445 cells, most of it in the lanes and
row reductions, which grow with the lane count. 40 lanes would add a quarter
of that part and move the block further from 50,000 cells, so we keep 32.
A netlist at 40 lanes was not built: the row reduction and the coefficient
select are written for four lanes a row, so ``LANES`` is fixed at 32 in the
RTL.

Where the excess comes from:

* About 11,000 inverters, because registers keep the RTL's polarity and the
  kit's flops drive only an inverted output.
* 768 extra operand registers, since multiply and difference operands have
  registers of their own so that the multipliers stay still during SAD.
* The coefficient copies (1,040 flops) and the result path (660 flops), both
  near the plan's figures.

Unchecked: no netlist at 40 lanes, and the synthesis estimate of slack is
the tool's own layout estimate, not a timed layout.
