First placement
===============

Run place-1 (commit f774e58) takes the synthesized netlist through the
floorplan, the grid, the scan-flop swap, timing-driven global placement,
design repair and detailed placement. It is the first run with scan flops,
clock gates from the RTL, 5% OCV and 28 ps of uncertainty, so it decides
whether the RTL needs timing work before the layout goes further.

The outline came out at 199.854 x 150.120 um (ratio 1.3313) with a core of
195.534 x 145.800 um and 53.00% starting utilization. Global placement ended
with an overflow of 0.0985. Every macro is fixed inside the core in R0 or MY.

Timing at the slow corner, with ideal clocks and before any timing repair,
from the stage's own summary line::

    placed: wns -39.7 ps, tns -69.5 ps

The worst path starts at ``u_engine.g_row[6].g_lane[2].u_lane.value_q[1]``
and ends at ``u_engine.g_row[6].u_row_reduce.row_value_q[0]``, with -39.7 ps
of slack. The router's lines for that path are in ``tools/log-excerpts.rst``
under place-1.

Five endpoints fail, all in stage 4, the row reduction of four lane values.
The path is the signed-minimum compare of the four lanes (a chain of
OA332 and MAJ cells) followed by the select of the row value. The period is
943 ps, so -39.7 ps is 4.2% of it, within the 5% that this stage of the work
allows (-47 ps). No RTL change was made for it. If the miss grows after the
clock tree, the minimum can be split into two compares of two lanes in
stage 4 and the final compare moved ahead of the row-pair sum of stage 5.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
   * - WNS
     - -39.7 ps
   * - TNS
     - -69.5 ps
   * - failing endpoints
     - 5
   * - overflow
     - 0.0985
   * - placed cells
     - 59,296 plus 2,159 taps
   * - design area
     - 16,272 um2 (57%)

Sign-off's logic checks were run on this placed layout in place of the
routed one (a configuration under ``build/`` that names the placed DEF):
structure (7 of 7 items), crossings (10 of 10), equiv (6 of 6), rtl (6 of 6)
and gatesim (22 of 22, every bench run on the synthesized and the placed
netlist from three random starts and from all ones) passed. The first try of
structure and crossings failed because a scan tie cell and its net had the
same name, which the netlist reader refuses; the scan stage now names them
apart.

The placement stage's own check of constraint gaps was tried once on a bad
input: with the result outputs' ``set_output_delay -max`` taken out of a copy
of the constraints, the stage stopped after global placement with
"constraint gaps after global placement" and a report of 130 output ports
missing an output delay. Its macro check (fixed, inside the core, R0, MY, MX
or R180) stopped the stage with "macro u_result.g_bank[1].u_bank.u_macro is
not fixed inside the core in R0, MY, MX or R180" when a copy of the scan-stage
database had that result bank turned to R90. The floorplan check fails on a
line bank turned to R90 (``tests/cases/make_floorplan_r90.sh``).

Not run: timing repair, clock tree, hold, routing and the fast corner.
