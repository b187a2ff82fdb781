Metal-only ECO on release 1.3
=============================

Release 1.4 changes ``ID[7:0]`` to the metal revision and adds the sticky
result-stall flag ``STATUS[5]`` by rewiring release 1.3's spare cells, with
every cell, filler and tap in its place (specification, section "Release
1.4 metal-only ECO"). The runs below were made on the development build of
release 1.3, whose final DEF is byte for byte run release-1.3's
(6369026147f1541a...), with four threads for the router and seven cores for
sign-off. The figures of the release itself are in the record *Release 1.4*.

Changed registers
-----------------

``make metal-diff`` compared the next state of the 11,202 registers that
release 1.3's netlist and the patched synthesis share, in five passes of
8,192 patterns:

.. code-block:: text

   metal diff: changed u_regs.rdata_q[0]$_SDFFE_PP0P_ (30 at weight 8, 6 at weight 32)
   metal diff: changed u_regs.rdata_q[5]$_SDFFE_PP0P_ (3 at weight 2)
   metal diff: added u_regs.stall_q$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_L)
   metal diff: 11202 registers compared in 5 passes of 8192 patterns, 2 changed, 1 added, 60 spare flops left out

A single pass at even odds found ``rdata_q[5]`` alone: the new ``ID`` bit
needs a read of address 0x00, which 8,192 even patterns never hit, and the
passes with ones or zeros in 1/8 and 1/32 of the patterns found it. Before
writing the comparison, the equivalence checker was given release 1.3's
netlist against the patched RTL (run metal-diff-trial). With the hints of
another synthesis it paired no registers and gave no answer after 769 s
(``tools/log-excerpts.rst``).

Edits
-----

The map found one net each for ``select_id``, ``select_status`` and
``read``, two for ``~(read & ~rst)`` and 31 for ``rst``, all by exhaustive
simulation over the 14 inputs of the decode. It placed the 12 gates on
spares of groups g31, g39 and g43, 3.7 to 8.6 um from their anchors, and
refused none for pin access. The edit table has 40 pins: 36 of spares and
4 of release 1.3's cells (an AO32 input, two OA332 inputs and the scan input
of ``u_result.beat_credits[0]``).

.. code-block:: text

   metal edit: 40 pins rewired, 12 new nets, 25 nets changed
   metal route: 63806 nets held with 1312953 shapes, 2 s
   metal route: 13 changed nets keep their wires
   metal route: 0 violations, 12 s
   def_splice: 25 nets spliced into build/metal/pnr/metal_3_routed.def
   def_splice: 25 nets differ from build/spares/pnr/6_final.def, exactly the changed list
   metal check: 25 nets traced, 0 faults, 2 s
   metal final: release 1.3's 361130 cells in place, 40 pins on their new nets
   metal final: 0 wiring faults

The whole chain from the comparison to the final stage takes about four
minutes, most of it in reading the netlists and the DEF. Rerouted twice at
four threads, the router's DEF was the same to the byte.

Attempts
--------

metal-edit-1. The new terms were ORed in after the last gate ahead of each
register (an AOI22 and an inverter for ``ID``, an OAI22 for ``STATUS``). The
router's final timing, which leaves ``test_mode`` free, read -29.6 ps at
``rdata_q[5]`` and -10.7 ps at ``rdata_q[0]`` at SS, on the path from
``test_mode`` through the reset and the load enable. Sign-off holds
``test_mode`` at 0 in every mode, so it would not have timed that path, but
the router's figure is the one that the flow closes on.

metal-edit-2. The terms went into early inputs of the last gates, as
``read & ~rst & select``. The reset is the late signal itself, so the term
now carried it through three spare gates: -106.7 ps.

metal-edit-3. The terms leave the reset out (``~L`` is high in reset, so the
last gate needs none), and enter through the AO32's first product input and
the OA332's A2 and A3. The router read +18.7 ps at SS, against +20.4 ps on
release 1.3. Its worst path is now ``result_ready`` into the result skid,
which the flag's buffer loads a little more. The route stage still removed
the wires of every changed net but the clock leaf, and the GDS comparison
listed 13 layers.

route trials. Keeping the wires of every changed net, with new wiring held
to M4, made the router rip up the nets that run above it: the clock leaf
lost 87 of its routing lines and ``net4289`` all its M5 to M7 wires. A
global-route adjustment that left M5 to M7 no room did not keep the detailed
router's new wires below M5 either. With M2 to M7 allowed, the clock leaf
kept all 116 lines and gained 4, and only the new nets ``metal_flag_n``,
``metal_status_read_n`` and ``metal_status_value`` and a via each of
``_027715_`` and ``net4289`` reach M5 to M7. That is the stage as built
(metal-4).

metal-signoff-1. Sign-off's whole run of ``signoff/sweetpea_metal.toml`` on
metal-4: 30 checks passed, among them frozen, equiv, rtl, lvs, drc, slack,
ir, gatesim and mutants, and only the record check failed, as the
configuration had no rows in ``runs/signoff.csv`` yet. metal-record: the
same layout with ``--record``.

Hand mutants
------------

Sign-off's mutant draw put none of its 50 mutants into the changed RTL, so
seven hand mutants of the register changes stand behind ``make
metal-mutant-benches`` (``tests/cases/make_metal_mutants.py``): the read's
clear winning over a stall, no core reset on the flag, any read or a write
of ``STATUS`` clearing it, the read returning the flag after the edge, a
transfer setting it instead of a stall, and the old ``ID``. The target runs
every run of the bench on each and fails unless each fails a run with the
bench's own verdict.

metal-mutant-benches-1, at 178b0a0 before the target was committed, ran on
a copy of the sources made before ``eco/metal/bench.patch`` existed, so
without ``test=metal_revision``. Four mutants survived (clear wins, no
reset, any read clears, read after the edge) and the target failed. A new
patch file adds an input whose checksum file make dates 1970, so that
results built before it stand, and the copy was not made again. The same
stale copy served the bench of runs metal-signoff-1 and metal-record, whose
bench figures equal the release run's. metal-mutant-benches-2, on a fresh
``make metal-src``, killed all seven, six of them in the run ``test=mbist
+then=metal_revision``:

.. code-block:: text

   === clear_wins killed by mbist,then=metal_revision
   === no_reset killed by mbist,then=metal_revision
   === clear_any_read killed by mbist,then=metal_revision
   === clear_on_write killed by core_reset,seed=6 mbist,then=metal_revision
   === read_after_edge killed by mbist,then=metal_revision
   === stall_on_transfer killed by workload mbist,then=metal_revision
   === old_id killed by workload core_reset,seed=6 ring_reset,seed=7 ring_regs,seed=8 mbist,then=metal_revision

Masks
-----

``make metal-gds-layers`` on metal-4 (release 1.3's GDS against release
1.4's):

.. code-block:: text

   layer            gds       removed    added     area um2
   M1 drawing       19/0           30       39       0.0273
   M2 drawing       20/0          163      223       0.4874
   V1 drawing       21/0           30       39       0.0224
   V2 drawing       25/0           54       88       0.0460
   M3 drawing       30/0          157      237       1.6219
   V3 drawing       35/0           35       55       0.0389
   M4 drawing       40/0           63      121       1.9697
   V4 drawing       45/0            2       21       0.0132
   M5 drawing       50/0            8       50       1.2915
   V5 drawing       55/0            2        7       0.0069
   M6 drawing       60/0            9       14       0.3987
   V6 drawing       65/0            4        2       0.0061
   M7 drawing       70/0            6        3       0.6872
   gds_layers: changed wires on 25 nets, first _008827_, _026757_, _026760_, _027715_, _027834_ and 20 more, and 0 changed shapes without a net name

Thirteen masks change (M1 to M7 and V1 to V6). M8, M9, V7, V8 and every
layer below M1 are release 1.3's. The M1 changes are the router's pin-access
patches at the rewired pins.

Before and after
----------------

Sign-off's figures (run metal-signoff-1 against run release-1.3) unless a
script is named.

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
   * - setup at FF, func and mbist
     - +221.3 ps
     - +217.6 ps
   * - the flag's D and SI hold at FF; SI of its successor
     - none
     - +24.9 ps and +32.1 ps; +40.1 ps
   * - ``rdata_q[5]`` and ``rdata_q[0]`` setup at SS
     - +192.6 ps and +234.9 ps
     - +85.0 ps and +168.8 ps
   * - mean clk arrival at the registers, SS
     - 236.18 ps
     - 236.19 ps
   * - sign-off's clock skew; own check at SS and FF
     - 23.5 ps; 40.4 and 20.1 ps
     - 23.5 ps; 40.4 and 20.1 ps
   * - standard cells at the peak window (power breakdown)
     - 22.06 mW
     - 22.07 mW
   * - leakage (sign-off, TT)
     - 1.665 mW
     - 1.665 mW
   * - idle check: idle; ratio
     - 1.956 mW; 8.7%
     - 1.958 mW; 8.7%
   * - sign-off's total; static drop on VSS
     - 71.70 mW; 1.82%
     - 71.71 mW; 1.82%
   * - placed cells; cell area
     - 61,364; 9,455.7 um2
     - 61,364; 9,455.7 um2
   * - wire length; vias
     - 421,317 um; 657,297
     - 421,434 um; 657,383
   * - SLVT share (``make vt-share``)
     - 3.31%
     - 3.31%
   * - largest distance to a spare of some type
     - 14.65 um
     - 17.98 um (NOR2, to a spare left)
   * - frozen figures
     - against release 1.2
     - added 0, removed 0, moved 0, resized 0, 25 nets rerouted

The worst setup endpoint moved from the tree's ``combined_q[0][18]``
(+30.9 ps, unchanged) to ``u_result.skid_last[2]`` from ``result_ready``
(+26.8 ps). The spare buffer that reads ``result_ready`` for the flag hangs
on the net of the port's input buffer, which slows every path from that
port by about 4 ps. In the timing views the port's hold requirement rose by
up to 26.1 ps at SS and 15.5 ps at FF, because the flag's path from
``result_ready`` is shorter than the skid's (``scripts/view_changes.py`` on
``views/spares`` and ``views/metal``). Sign-off's own hold on that path is
+24.9 ps at FF. No other table moved by more than that, and no pin
capacitance moved.

Not checked
-----------

The comparison of next-state functions is a simulation, so it shows which
registers changed but cannot prove that the others did not; sign-off's
equivalence and RTL checks of the final netlist do. The map's premises on
the two gates it edits (that ``~L`` feeds them) are checked by the same
simulation of the final netlist against the patched synthesis, not by a
proof of their own. Spare pin access was judged by free M2 tracks and then
by the router's own result, as in release 1.3. The bench's new cases ran on
the RTL, and the gate-level run of the final netlist is sign-off's.
