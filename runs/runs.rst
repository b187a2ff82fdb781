Runs
====

One row for each run of the flow that decided something. The mutant draws
are recorded in "Mutants". Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty; hold, overflow and DRC are given where the run reached the
stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - f774e58
     - synthesis
     - +1 (estimate)
     - 0 (estimate)
     - not run
     - n/a
     - n/a
     - 55,461 cells, 8,088.5 um2 of cells
     - Trial synthesis and the number of lanes
   * - place-1
     - f774e58
     - detailed placement
     - -39.7
     - -69.5
     - not run
     - 0.0985 (global placement)
     - n/a
     - 59,296 cells and 2,159 taps, 16,272 um2 with macros (57%)
     - First placement
