Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 85% and 70% of them. We ran the default draw and two
more (``--seed 2``, ``--seed 3``) on the bench as committed after the scan
capture stretch, and answered each survivor that a test can reach with a
better test.

.. list-table::
   :header-rows: 1

   * - draw
     - first bench
     - final bench
     - caught, all / control
   * - default
     - 3 survivors: an operand-select bit of row 2 lane 0, bit 6 of the ring
       command byte, the compare result of row 6 lane 3
     - none
     - 30/30, 20/20
   * - seed 2
     - 11 survivors, control bar missed (13/20)
     - 6 survivors
     - 28/30, 16/20
   * - seed 3
     - 7 survivors, overall bar missed (24/30)
     - 2 survivors
     - 29/30, 19/20

The tests that came from them: every lane reads every window column as
operand and reference with subtract, compare and minimum; unknown ring
command bytes must change nothing; records with nonzero and negative costs
leave from both result banks, and the bench fails unless every cost bit of
each bank's record is seen high and low; the column reader is stalled at
word and tile boundaries with odd widths.

Survivors that remain, with the reason we read from the RTL (only the first
is proved):

.. list-table::
   :header-rows: 1

   * - draw and mutant
     - reason
   * - seed 3, 101: the column reader's ``hold_valid`` stuck at 0 in
       ``hold_valid | read_valid``
     - equal to the design: the holding word is filled only while the read
       register is valid and stays valid until used; a one-step induction
       of the line-bank unit from a zero start proves it
   * - seed 3, 26: ``~banks_idle`` stuck at 1 in the result group's gate
       enable
     - the gate stays open longer; power only
   * - seed 2, 2 and 19: the hold path of a lane's difference operand
     - the operand changes only in cycles where no slot loads it, and every
       slot that uses it loads it first
   * - seed 2, 90: self-test chip enable of line bank 7 stuck at 1
     - extra self-test reads whose data are not compared
   * - seed 2, 102: reset value of the sequencer's position tags
     - the tags are loaded before any valid stage uses them
   * - seed 2, 104: ``record_wait`` stuck at 0 in the skid hold
     - one-row beats are already held while a record waits; bank-mode
       results only fill the free bank a few cycles earlier, which the
       interface allows
   * - seed 2, 110: the steering decision loaded on every stage-7 result
     - slot 4 reads the decision before a later result can change it

Line and branch coverage of that bench (commit 1efd2c0) was 99.47% and
99.07%. With the latency measurements added (commit 559ac28), run
signoff-4 reads 99.48% of lines and 99.07% of branches and catches 30 of
30 and 20 of 20 of the default draw. The seed 2 and seed 3 draws were not
repeated on that bench.
