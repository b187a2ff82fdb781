Spare cells in release 1.2's layout
===================================

Release 1.3 puts spare cell groups into release 1.2's final layout, so that a
later fix can be made in metal alone (specification, section "Release 1.3
spare cells"). The runs below were made on a copy of run release-1.2's build
at commits 3490842 to 180339b, with four threads for the router and four or
eight cores for sign-off. The figures of the release itself are in the
record *Release 1.3*.

The plan
--------

``make spares-plan`` read release 1.2's final DEF and placed 60 groups
(``build/spares/pnr/spare_plan.json``):

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - grid points (six rows 19.4 um apart, pitch 20 um, staggered)
     - 60
   * - dropped on or beside a macro (the result banks)
     - 6
   * - dropped for want of a free gap (south-west corner, x = 4.2 um,
       y = 6.2 um, beside the ring node)
     - 1
   * - groups on the band row and on the grid
     - 9 and 44
   * - doubled groups (register file, result skid control, post unit)
     - 3
   * - groups added where a logic cell was more than 18 um from a spare of
       some type
     - 4: two on the east edge, two over the result banks
   * - places refused because an input pin had no free M2 track
     - 115
   * - places refused for a routed M1 shape inside the spare
     - 0
   * - fillers removed (2,429 of release 1.1, 31 of the ECO)
     - 2,460

Most groups sit within 4 um of their tie cell. Six spread further where the
rows are full, the widest (g58) 8.1 um from its tie cell, corner to corner.

Stages
------

Stage by stage (logs in ``build/spares/pnr``):

.. code-block:: text

   spares: 2460 fillers removed
   spares: 720 spare and tie cells placed on 60 tie nets
   spares route: 60 tie nets to route
   spares route: 0 violations, 8 s
   spares final: release 1.2 unchanged but for 2460 fillers under 720 spare and tie cells
   spares final: 0 wiring faults
   6_final: setup wns 20.4 ps tns 0.0 ps, hold wns 25.7 ps

The router's own figure on release 1.2 was setup 20.3 ps and hold 25.7 ps at
SS. The detailed router moved 38 nets of release 1.2 beside the 60 tie nets
(98 rerouted, sign-off's figure). Placement, routing and the final stage
together took under two minutes.

Attempts
--------

spares-1. The first plan named each tie cell like its group's tie net
(``spare_g00_tie``). The router wrote both into the netlist, and sign-off's
netlist reader refused a cell named like a net (rtl, structure and crossings
failed to run). The simulator only warned, and the idle check failed on the
warning in its log. The tie cells are now ``spare_gNN_tie0``. Before that, a
trial of the place stage that connected the supply pins of the new cells
one by one wrote VDD and VSS into the DEF's regular nets. The stage now uses
the database's global connections, as the ECO's final stage does.

spares-2. The renamed layout, with sign-off's whole run of
``signoff/sweetpea_spares.toml`` at four cores: 30 checks passed, and only
the record check failed, as the configuration had no rows in
``runs/signoff.csv`` yet. It took 74 minutes beside other work. The idle
check then failed on its parasitics rule: 922 drivers had no parasitics,
against 262 on release 1.2, because the timer counts the 660 open spare
outputs. The check now leaves out outputs on no net, and prints their count
(675, of which 15 were already on release 1.2).

record-1.3: the same layout with ``--record`` at eight cores, which added
the configuration's rows to ``runs/signoff.csv``.

Before and after
----------------

Sign-off's figures (run spares-2 against run release-1.2) unless a script is
named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func and mbist; shift
     - +30.9 ps; +4.65 ns
     - +30.9 ps; +4.65 ns
   * - hold at FF and at SS, every mode
     - +11.2 ps, +29.6 ps
     - +11.2 ps, +29.6 ps
   * - setup at FF, func and mbist
     - +221.3 ps
     - +221.3 ps
   * - mean clk arrival at the registers, SS
     - 236.18 ps
     - 236.18 ps
   * - sign-off's clock skew; own check at SS and FF
     - 23.4 ps; 40.3 and 20.1 ps
     - 23.5 ps; 40.4 and 20.1 ps
   * - standard cells at the peak window (power breakdown)
     - 22.06 mW
     - 22.06 mW
   * - leakage (sign-off, TT)
     - 1.664 mW
     - 1.665 mW
   * - idle check: idle, of it leakage; peak
     - 1.955 mW, 0.4585 mW; 22.589 mW
     - 1.956 mW, 0.4597 mW; 22.589 mW
   * - sign-off's total; static drop on VSS
     - 71.70 mW; 1.82%
     - 71.70 mW; 1.82%
   * - placed cells; cell area
     - 60,644; 9,384.9 um2
     - 61,364; 9,455.7 um2
   * - wire length; vias
     - 420,910 um; 654,704
     - 421,317 um; 657,297
   * - SLVT share (``make vt-share``)
     - 3.35%
     - 3.31%
   * - frozen figures
     - against release 1.1
     - added 720, removed 0, moved 0, resized 0, 98 nets rerouted

The spares leak 1.2 uW at SS in the idle check, 0.06% of the idle figure.
Every Liberty table of the views moved by at most 0.58 ps at SS and 0.26 ps
at FF (``make view-changes``), and the largest pin capacitance change is
0.0045 fF on ``scan_en``.

The worst endpoints of release 1.3 are release 1.2's (``make worst-paths``
on run spares-2): setup at SS ``u_engine.u_tree.combined_q[0][18]`` from
``u_engine.u_tree.level_q[1][0]`` (+30.9 ps), hold at FF the scan input of
``u_engine.g_row[6].g_lane[2].u_lane.value_q[20]`` from
``u_engine.g_row[6].u_row_reduce.row_value_q[1]`` (+11.2 ps). The record
*Release 1.3* gives the whole table.

Not checked
-----------

The spares were not simulated as logic; the shift, capture and reset runs
only show that they do not disturb the rest. Their pin access was judged by
a free M2 track over each input pin and by the router's own result on the
tie nets, not by routing a later change to every spare. The plan measures
distance centre to centre, so a wire to a spare is longer than the figure.
