Bad inputs refused
==================

Each of the block's own checks has a script in ``tests/cases/`` that makes a
bad input for it. ``make bad-inputs`` runs ``tests/run_cases.py``, which makes
every bad input in a folder of its own under ``build/cases/``, runs the check
on it and requires the check to fail with the message that names the fault. A
check that crashes, leaves a missing output, fails with another message or
passes on the bad input counts as a failure of the run. Three cases drive
their check themselves (``make_idle_power_swapped.sh``,
``make_handoff_missing.sh`` and ``make latency-faults``), and for those the
run requires a clean exit and every refusal line. The same checks then run on
the good inputs: flow-2's final layout in ``build/pnr``, its sign-off in
``build/signoff/sweetpea`` and ``build/idle``.

Run cases-1 was made at commit 26d36a0, four threads. The tree held two
uncommitted changes, the driver itself and the ``bad-inputs`` target in the
``Makefile``, and nothing else. It took 287 s of wall time. All 16 cases were
refused, and all 11 checks passed on the good inputs::

    16 of 16 cases refused, 11 of 11 good inputs passed, 287 s

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - check
     - failure seen on the bad input
     - good input
   * - ``bumps_bare_pad``
     - bump map
     - the pads of A1 (VDD), C1 (VDD) cover no M9 strap of their own rail
     - A1 VDD, 3 straps, 15 feed points
   * - ``chains_synchronizer``
     - floorplan and chains
     - chain 3 holds the synchronizer stage ``u_regs.u_req_sync.meta_q$_DFF_P_``
     - PASS
   * - ``floorplan_grown``
     - floorplan and chains
     - starting utilization 60.15% is not 53% within 1 point
     - 53.02%
   * - ``floorplan_r90``
     - floorplan and chains
     - macro ``u_line_banks.g_bank[0]`` is in E, not one of R0, MY, MX, R180
     - PASS
   * - ``floorplan_wide``
     - floorplan and chains
     - die 220.552 x 150.390 um is 1.4665, not 4:3 within 1%
     - ratio 1.3332
   * - ``final_loose_supply``
     - final stage
     - final: 585430 supply pins are on no net
     - not run
   * - ``idle_power_swapped``
     - idle power
     - idle / peak standard-cell power: 1049.4% (limit 15%): FAIL, then
       activity file missing
     - 9.5%, pass
   * - ``reset_mbist_done``
     - reset, RTL
     - ``mbist_done`` FAIL, unknown in 215 samples, in both ``test_mode`` runs
     - 2 passed, 0 failed
   * - ``scan_free_gate_shut``
     - scan capture
     - ``u_gate_free``: none of its 867 flops changed in any capture
     - pass
   * - ``scan_si_swap``
     - scan shift
     - chain 2 table 1553 inverting, measured 1552 plain
     - 8 passed, 0 failed
   * - ``scan_table_moved_row``
     - scan shift
     - chains 0 and 1 FAIL (table 1551 and 1554, measured 1552 and 1553)
     - 8 passed, 0 failed
   * - ``skew_late_leaf``
     - clock skew
     - clk skew 362.5 ps at SS is over 80 ps (198.7 ps at FF)
     - 30.6 ps at SS, 19.9 ps at FF
   * - ``vt_slvt_heavy``
     - SLVT share
     - SLVT is 34.64% of 62506 cells, over 28%
     - 1.97%
   * - ``power_breakdown_missing_macro``
     - power breakdown
     - macros against the library power and the added power: 49.641 mW and
       44.679 mW differ by more than 0.5%
     - adds up
   * - ``handoff_missing``
     - hand-off package
     - all four refused: empty ``sweetpea_ff.lib``, missing ``ir/VSS.log``,
       another ``6_final.def``, a LEF older than the final database
     - 50 files, 651.3 MB
   * - ``latency_register``
     - bench latency
     - steer latency 8 cycles (goal 7) and best update 2 (goal 1) with the
       bench passing, the stale and stimulus copies refused by the bench
     - 7 and 1 cycles

C1 is refused along with A1 because the case takes out the three VDD straps
over the whole height of the die, and C1 sits in the same column. The
``floorplan_wide`` and ``floorplan_r90`` layouts also break other targets (the
pin sides, the utilization, the line pair's channel), which is expected. The
scan cases and the idle case ran on ``build/pnr/6_final.v`` with the chain
table of ``build/pnr``, not on the placed netlist that the scripts take by
default.

How each check was driven
-------------------------

The scan, reset, idle-power, hand-off and latency checks ran through their
make targets, with ``NETLIST``, ``CHAINS``, ``RESET_RTL_DIR``,
``SCAN_SIM_DIR``, ``SCAN_CAPTURE_DIR``, ``IDLE_OUT``, ``HANDOFF_OUT`` and
``LATENCY_DIR`` pointing into ``build/cases``. Five targets write to a fixed
place or take no input variable, so the driver runs the target's own command
line with its outputs moved into ``build/cases``. The router's command comes
from ``make bad-inputs``, as it does for ``idle-power``.

.. list-table::
   :header-rows: 1

   * - target
     - why it was not called
   * - ``check-floorplan``
     - no variable for the layout, floorplan or chain table, and it names
       ``4_placed.odb`` as a prerequisite
   * - ``bumps``
     - writes ``doc/bump_map.*`` and ``signoff/bumps.toml``
   * - ``vt-share``
     - writes ``build/vt/vt_share.txt`` even when the check fails
   * - ``power-breakdown``
     - writes ``build/power/breakdown.*``
   * - ``clock-skew``
     - writes its logs and sink tables to ``build/skew``

``reset-sim`` has no output variable either and names its folder after the
copy of the sources, so its results are in
``build/sim-reset/cases-reset_mbist_done`` and ``build/sim-reset/cases-rtl``
(the good run uses a copy of ``rtl/`` so that ``build/sim-reset/rtl`` is left
alone).

Problems found in the cases
---------------------------

``make_skew_late_leaf.tcl`` no longer worked on its default input. The final
database is filled, so the detailed placer was 28 sites short for the four
delay cells and stopped. The run gave it the routed database before fill
(``DB_FILE=build/pnr/5_3_eco.odb``) and left the skew check to estimate the
wires, since no SPEF matches the changed netlist. To show that the 362.5 ps
comes from the late leaf and not from the estimate, the unchanged
``5_3_eco.odb`` was also checked the same way and gave 12.5 ps at SS and
18.7 ps at FF. After the run the script's default input became
``5_3_eco.odb``.

``make_final_loose_supply.tcl`` wrote ``build/pnr-bad/5_3_eco.odb`` with no
choice of folder, so the driver copied that file into
``build/cases/final_loose_supply`` and ran the final stage there with
``RESULTS_DIR``. After the run the script took its folder from
``BAD_DIR``.

The default outputs of ``make_chains_synchronizer.sh`` and
``make_floorplan_r90.sh`` are in ``build/pnr``, and an earlier run left
``build/pnr/scan_chains_synchronizer.tsv`` there. The driver always passes an
output path, but called bare these scripts write beside the good layout.

Not run or not checked
----------------------

The final stage was not run on the good layout, because it is a flow stage.
On the bad database it stopped at the supply-pin count, so the wiring,
antenna and grid checks, extraction and the timing report of
``flow/final.tcl`` did not run. The skew case was not checked through
``make clock-skew`` itself, only through the same script in the same router.
No case exists for ``reset-sim-gates``, the equivalence check or early
sign-off, and those were not run.

Run cases-2 (release 1.1)
-------------------------

Run cases-2 was made in the clean clone of run release-1.1 after its
package, at commit 2263e66, four threads, on that run's layout, sign-off
and own checks. Release 1.1 added eight cases and changed four:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - message seen
   * - ``floorplan_gate_far`` (new)
     - floorplan
     - 1 inferred clock gate more than 15 um from the mean place of its
       flops (65.3 um)
   * - ``floorplan_grown`` (changed)
     - floorplan
     - starting utilization 58.53% above the freeze figure 53.02%
   * - ``capture_tied_inputs`` (new)
     - scan capture
     - the writer gate, its enable put on ``tile_valid``, has no load that
       opens it with the stream inputs tied
   * - ``capture_shut_gate`` (new)
     - scan capture
     - ``clockgate$_97`` with its enable tied low has no load that opens it
   * - ``vt_sram_flavour`` (new)
     - VT mix
     - 571 logic cells of no flavour of the three
   * - ``vt_slvt_heavy`` (changed)
     - SLVT share
     - 35.0% SLVT, once the case swapped RVT cells as well as LVT
   * - ``recover_light_wires`` (new)
     - recovery stage
     - 468 paths under their targets on the stage's own extraction
   * - ``recover_heavy_wires`` (new)
     - recovery stage
     - setup target missed before any swap
   * - ``macro_table_missing`` (new)
     - macro table
     - 9 macros, not 10
   * - ``power_over_target`` (new)
     - power breakdown
     - 26.26 mW of standard cells against at most 24.07 mW
   * - ``idle_power_swapped`` (changed)
     - idle power
     - the ratio and the idle figure against 2.02 mW both fail
   * - ``handoff_missing`` (changed)
     - hand-off package
     - nine forged packages refused

23 of the 24 cases were refused with their messages and the 11 good inputs
passed, in 597 s. The hand-off case failed at first, because two of its
forged packages were refused by the new hashes in the views logs rather
than by the comparison with the DEF that they stand for. With the forged
logs carrying the forged files' hashes (commit 2c2e9ca), the case refused
all nine in 108 s in the same clone. ``make_final_loose_supply.tcl`` and
``make_vt_slvt_heavy.sh`` had been changed for the recovery stage and the
mostly RVT netlist (2263e66) before the run. In a trial on run
signoff-5's build the first had not reached its check, since the final
stage found no recovery database, and the second's netlist had passed at
under 28% SLVT.

Run cases-3 (release 1.2)
-------------------------

Run cases-3 was made in the clean clone of run release-1.2 after its
package, at commit 9e7d0ba, four threads, on that run's layouts, sign-off
and own checks. The commits after the release commit 1578699 change the
hand-off script's match of the layout among sign-off's inputs, which an
earlier trial of the hand-off case had refused, and add records. Release
1.2 added nine cases and changed three:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - message seen
   * - ``eco_unclocked_flop`` (new)
     - ECO clocks
     - new register ``u_result.bank_record_1[34]`` has no clock from a gate
   * - ``eco_moved_cell`` (new)
     - ECO against release 1.1
     - 1 cell of release 1.1 changed (a flop recorded 54 units to the left)
   * - ``eco_broken_chain`` (new)
     - ECO chain table
     - 10,094 flops in chains against 11,194 scan flops
   * - ``eco_register_gone`` (new)
     - ECO cones
     - 1 register of the frozen netlist gone, ``u_result.record_cost[0]``
   * - ``floorplan_final_gate_far`` (new)
     - floorplan, final layout
     - 1 inferred clock gate more than 15 um from its flops
       (``eco_clockgate_0``)
   * - ``scan_table_swapped`` (new)
     - scan chain table
     - chain 3's order differs at position 700
   * - ``capture_stitch_table`` (new)
     - scan chain table
     - the stitching table refused on the final netlist
   * - ``gap_cut_table`` (new)
     - timer gap
     - sign-off's table cut short: an unparsed line
   * - ``idle_power_unknown`` (new)
     - idle power
     - 22.5% of net time unknown at the peak window, at most 1% allowed
   * - ``scan_si_swap``, ``scan_table_moved_row`` (changed)
     - scan shift
     - the chain table check refuses them as well as the simulation
   * - ``handoff_missing`` (changed)
     - hand-off package
     - eleven forged packages refused, a stale chain table and a views log
       without the database hash among them

All 33 cases were refused with their messages and the 12 good inputs
passed, in 1,265 s. ``make ci`` passed 11 of 11 in the same clone in 16
minutes, while the cases ran beside it. The place and repair stages of the
ECO check that no cell of release 1.1 moved, and no case provokes those
two checks. The final stage's comparison with release 1.1's record, which
``eco_moved_cell`` refuses, and sign-off's frozen check cover the same
property on the whole layout.


Run cases-4 (the ECO's placement and repair)
--------------------------------------------

The place and repair stages of the ECO each compare release 1.1's cells
with their places and masters from the start of the stage. Two cases now
provoke those checks, on copies of the stage's input database in which one
tap cell of release 1.1 (``PHY_EDGE_ROW_1_1_Right_0``) is SUGGESTED instead
of LOCKED, under a placement blockage of its own size. The stages lock only
PLACED cells, and the blockage makes the cell's site illegal, so the
detailed placer moves it. An inverter made SUGGESTED and shifted off its
site served for placement, but extraction at the start of the repair stage
refused it, because a cell in that state has no placed pins on its routed
nets. A tap cell has none.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - message seen
   * - ``eco_place_loose_cell`` (new)
     - ECO placement
     - eco place: 1 cells of release 1.1 moved
   * - ``eco_repair_loose_cell`` (new)
     - ECO repair
     - eco repair: 1 cells of release 1.1 moved or resized

Run cases-4 ran these two cases alone (``tests/run_cases.py --only``) at
commit e40b3a0 with the cases uncommitted, four threads, on copies of the
release 1.2 ECO's stage databases. Both were refused, in 5 s and 75 s. The
repair case reached its check after two kept rounds of repair (157 and 5
buffers, setup +23.5 ps and hold +11.2 ps in the router's timer), the
scan-hold check and a route without violations. The other cases and the
good inputs were not run again.

Run cases-5 (release 1.3)
-------------------------

The five spare cases were first run alone (``tests/run_cases.py --only``) on
the layout of run spares-2 at commit fb51056, and were refused in 122 s.
Run cases-5 then ran ``make bad-inputs`` whole in the clean clone of run
release-1.3 at commit 8062c8d, four threads, on that run's layouts and the
sign-off and own checks of releases 1.1 and 1.2, while release 1.3's
sign-off ran beside it. Release 1.3 added eight cases and changed one:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - message seen
   * - ``spare_chained_flop`` (new)
     - scan chain table
     - chain 2: 1 flop on the netlist's chain is not in the table's,
       ``spare_g00_flop0``
   * - ``spare_untied_input`` (new)
     - spare ties
     - ``spare_g00_nand0`` has every output open, but B on no tie net
   * - ``spare_on_clock`` (new)
     - spare clock
     - a cell with every output open has CLK on a clock leaf
   * - ``spare_group_gone`` (new)
     - spare distance
     - group g33 of the spare table is not in the layout
   * - ``spare_moved_cell`` (new)
     - spare layout unchanged
     - 1 component of release 1.2 moved, ``u_coef.beat_index[0]`` one
       site to the left
   * - ``eco_place_loose_cell``, ``eco_repair_loose_cell`` (new, run
       cases-4)
     - ECO placement and repair
     - 1 cells of release 1.1 moved (or resized)
   * - ``worst_paths_missing_report`` (new)
     - worst paths
     - the hold report of shift at FF is missing
   * - ``handoff_missing`` (changed)
     - hand-off package
     - twelve forged packages refused, a drop map drawn from other pin
       voltages among them

All 41 cases were refused with their messages and the 16 good inputs
passed, the spare check, the chain trace and the floorplan check on release
1.3's layout among them, in 1,460 s. The hand-off's new tie of the bump
map to the judged layout has no case in this run; it was seen to refuse an
edited bump map by hand in the same clone (record *Release 1.3*).

Run cases-6 (release 1.4)
-------------------------

Run cases-6 ran ``make bad-inputs`` whole in the development build at four
threads, on release 1.4's layout of run metal-4 and the layouts, sign-offs
and own checks of releases 1.1 to 1.3, while release 1.4's first sign-off
ran beside it. The tree held the changes of commit ad2def5, not yet
committed. Release 1.4 added twelve cases and three good inputs:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - message seen
   * - ``metal_gds_moved_cell``
     - GDS layers
     - 2 instances of sweetpea other than vias differ, an INVx1 one site
       to the left
   * - ``metal_gds_front_end``
     - GDS layers
     - Gate drawing (7/0) changed in sweetpea and lies below M1
   * - ``metal_gds_other_net``
     - GDS layers
     - wires of 1 nets outside the edit table changed, ``_000856_``
   * - ``metal_unlisted_net``
     - spare check, used spares
     - 1 nets changed connections but are not in the edit table
   * - ``metal_missing_spare``
     - spare check, used spares
     - a used spare missing from the edit table: ``spare_g30_inv0`` A on
       ``metal_test``
   * - ``metal_not_spare``
     - spare check, used spares
     - a gate on a cell that is not a spare (an OR2x2)
   * - ``metal_spare_used_twice``
     - spare check, used spares
     - a spare used twice: ``spare_g30_nand0`` under two edits
   * - ``metal_unrouted_scratch``
     - splice
     - ``metal_flag_n`` is not routed in the scratch DEF
   * - ``metal_moved_wire``
     - comparison with release 1.3
     - differing nets are not the changed list: 1 not listed
       (``_000001_``)
   * - ``metal_stale_wire``
     - read-back
     - ``spare_g43_tie`` touches ``spare_g43_aoi0``/A1
   * - ``metal_undone_edit``
     - final netlist against the patched synthesis
     - changed ``u_regs.rdata_q[0]``, 1 registers differ
   * - ``handoff_moved_bump``
     - hand-off bump map
     - the moved bump's map and the moved feed point's file each differ
       from the ones derived from the judged DEF's M9 straps

The spare cases edit release 1.3's DEF and netlist as text into a small
stand-in edit (one spare NAND2 and one spare inverter), and the GDS cases
edit release 1.3's GDS. The good inputs add the GDS comparison of release
1.3 with itself and with one M3 box added, and the spare check's new form on
the stand-in. All 53 cases were refused with their messages and the 19 good
inputs passed, in 2,079 s::

    53 of 53 cases refused, 19 of 19 good inputs passed, 2079 s
