Release 1.0
===========

Release 1.0 is commit 47d48e0. The release run took a fresh clone of that
commit with an empty build folder and ran, with eight threads::

    make signoff THREADS=8 SIGNOFF="signoff run signoff/sweetpea.toml --release"
    make handoff RUN=release-1.0

``--release`` applies sign-off's release bars, under which nothing may be
open. Both targets ended with exit status 0, in 33 minutes together. The
sign-off command compared its figures with ``runs/signoff.csv`` as
recorded by signoff-4 and did not write it.

The routed DEF is again byte for byte the DEF of flow-2 and flow-3
(SHA-256 d7250dbd...), so the release layout is the layout that signoff-2
and signoff-4 judged, and every figure below equals theirs.

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  slack        63 of 63 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1161 s
    PASS  ir           2 of 2 items passed, 1526 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS sweetpea: 30 passed; not applicable: frozen, antenna, levels, faults

Frozen (no ECO freezes anything), antenna (the kit has no antenna rules),
levels (the block holds no hardened partition) and faults (no project
fault is listed) had nothing to judge.

Own checks
----------

``make signoff`` ran every own check on the release layout, and each
passed.

.. list-table::
   :header-rows: 1

   * - check
     - release-1.0
   * - floorplan and chains
     - 200.502 x 150.390 um (1.3332), 53.02%, 11,094 scan flops in chains
       of 1,552, 6 x 1,553 and 224
   * - SLVT share
     - 1.97% of 62,506 logic cells
   * - core clock skew
     - 30.6 ps at SS, 19.9 ps at FF
   * - idle over peak standard-cell power
     - 9.5%
   * - power breakdown
     - parts add up to sign-off's totals
   * - scan shift, scan capture
     - 8 of 8 chains; every gate captures
   * - reset, RTL and final netlist
     - 2 of 2 and 2 of 2 passed

Figures beside the README's
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README (signoff-4)
     - release-1.0
   * - setup slack, SS / FF
     - +41.4 / +234.3 ps
     - +41.4 / +234.3 ps
   * - hold slack, FF / SS
     - +6.1 / +9.3 ps
     - +6.1 / +9.3 ps
   * - steer latency, best update
     - 7, 1 cycles
     - 7, 1 cycles
   * - die area
     - 30,153.5 um2
     - 30,153.5 um2
   * - placed logic cells, cell area
     - 62,506, 9,612 um2
     - 62,506, 9,612 um2
   * - power at the peak window
     - 76.4 mW
     - 76.38 mW
   * - worst static drop, VDD / VSS
     - 1.52% / 1.84%
     - 1.52% / 1.84%
   * - sign-off's clock skew
     - 16.9 ps
     - 16.9 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0

Nothing differs.

Hand-off package
----------------

``make handoff`` gathered 50 files (651.3 MB) into ``build/handoff`` with
its manifest, naming run release-1.0 and commit 47d48e0 with a clean tree.
Every item of the requirements' hand-off list has a file in it, which the
target requires: the GDS, the routed database and DEF, the LEF, both
netlists, the SPEF and Liberty of each corner, the SDC of each mode,
sign-off's timing reports at SS and FF in every mode with a summary, the
power breakdown and instance table, both rails' drop reports, the drop
map, the grid description, bump map and feed points, the idle-power
reports, the integration notes with the interface description and the
specification, and the scan chain table.

Tests in the same clone
-----------------------

After the package, the same clone ran ``make ci`` (10 passed, 0 failed,
the latency figures on their bad RTL copies among them, with the layout
steps reusing the release build) and ``make bad-inputs`` (16 of 16 cases
refused, 11 of 11 good inputs passed, 288 s), in 14 minutes together.

Not run
-------

``make gate-timing``, an analysis rather than a check, was not run in the
release clone. No capture-mode timing, dynamic drop, electromigration or
ATPG run was made, and the SRAM figures rest on the abstract
fakeram_256x64 with its typical-only timing view.
