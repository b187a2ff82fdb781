Sweetpea-SCE integration
========================

Sweetpea-SCE is delivered as one flat hard block, ``sweetpea``, on ASAP7,
with ten fakeram_256x64 macros inside and a single VDD and VSS supply. The
SoC places two of them, one in each camera pipe. The die is 200.502 x
150.390 um with a core of 196.182 x 146.070 um, 2.16 um in from every die
edge, fixed at RTL freeze. What the ports mean and how the registers
behave is in the interface description (*Sweetpea-SCE interface*).

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
   * - tile stream
     - ``tile_data[127:0]``, ``tile_valid``, ``tile_last``, ``tile_coef``
       in, ``tile_ready`` out
     - 132
     - north, slot r's 16 pins over line bank r, west to east
     - M5
   * - core clock and reset
     - ``clk``, ``rst_n`` in
     - 2
     - north, near the centre
     - M5
   * - result stream
     - ``result_data[127:0]``, ``result_valid``, ``result_last`` out,
       ``result_ready`` in
     - 131
     - south, within 20 um of the result banks (x = 58 to 142)
     - M5
   * - ring
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_clk``,
       ``ring_rst_n``, ``ring_node_id[7:0]`` in, ``ring_out_data[7:0]``,
       ``ring_out_valid`` out
     - 28
     - west
     - M4
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``mbist_en`` in,
       ``scan_out[7:0]``, ``mbist_done``, ``mbist_fail`` out
     - 21
     - east
     - M4

The tile source should sit north of the block and the result sink south of
it, because the data flow runs north to south and the result pins are far
from the tile pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift and capture
     - source
   * - ``clk``
     - 943 ps (1.06 GHz), also in self-test
     - 10 ns
     - the image pipe's core clock, or the tester in scan
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the SoC's configuration ring clock, asynchronous to ``clk``, or
       the tester in scan

The block generates and forwards no clock. Its port budgets count from the
mean arrival of ``clk`` at its port registers, so the SoC's tree must
balance the block's clock insertion delay, which the Liberty views give,
against the registers at the far ends of the two streams.

Resets and their order
----------------------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released inside the block through two flops of their own clock. Either can
be asserted alone at any time, and no order between them is needed. The
clocks must run for the release to take effect.

At power-up we suggest holding both low until both clocks run, then
releasing them in either order. Tile beats are taken from the first cycle
after ``rst_n`` has reached the logic, two ``clk`` edges after it rises. A
ring access to this block is answered
``ERROR`` until three ``ring_clk`` edges after ``rst_n`` rises, so boot code
should repeat an access that gets ``ERROR``. While ``rst_n`` is low,
``tile_ready`` and ``result_valid`` are low and no transfer happens. While
``ring_rst_n`` is low, ring bytes for other blocks still pass through.

Ring node id
------------

``ring_node_id[7:0]`` is this node's ring address and must be tied to a
constant at the SoC level. The two instances need different values, and no
other node on the same ring may use either.

Ties in functional use
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - functional use
   * - ``test_mode``
     - low
   * - ``scan_en``
     - low
   * - ``mbist_en``
     - low, except for a self-test run
   * - ``scan_in[7:0]``
     - tied low, or driven by the SoC's test controller
   * - ``scan_out[7:0]``, ``mbist_done``, ``mbist_fail``
     - to the test controller, or left open

Chains 0 to 6 of ``scan_in`` and ``scan_out`` shift on ``clk`` and chain 7
on ``ring_clk``. For a self-test run, ``mbist_en`` is raised while the
engine is idle and no tile is being sent, and held until ``mbist_done``
rises, about 2,600 ``clk`` cycles later (the length of the March C-
sequence over 256 words). ``mbist_fail`` is then valid, and
``MBIST_FAIL`` names the failing macros.

Hand-off views
--------------

``make gds`` writes the GDS and ``make views`` the other views, all from the
final routed database (``build/pnr/6_final.odb``). The views go to
``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``build/pnr/6_final.gds``
     - full layout, the kit's cell layouts merged into the routed DEF by
       KLayout; the SRAMs are the kit's abstract fakeram_256x64, which has
       no drawn layout
   * - routed database
     - ``build/pnr/6_final.odb``, ``6_final.def``
     - the layout after fill, for ECOs
   * - LEF
     - ``sweetpea.lef``
     - abstract with the signal pins on M4 and M5, obstructions over the
       routing layers and the power pins on M9
   * - Liberty
     - ``sweetpea_ss.lib``, ``sweetpea_ff.lib``
     - one file a corner: slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
       0 C), each written in a session of its own and without the port
       driving cells, so that the fast view carries the fast clock-to-output
       times
   * - netlist
     - ``sweetpea.v``, ``sweetpea_pg.v``
     - routed Verilog with the scan chains stitched, without and with the
       physical-only cells and supply pins
   * - SPEF
     - ``sweetpea_ss.spef``, ``sweetpea_ff.spef``
     - parasitics extracted from the routed layout with the platform's
       rules; the platform has one rules file, so both are the same
   * - SDC
     - ``sweetpea_func.sdc``, ``sweetpea_shift.sdc``,
       ``sweetpea_mbist.sdc``
     - one file a mode, written by the timer from the block's constraints
       with the port budgets resolved against the routed clock tree

Timing in the Liberty views rests partly on the SRAM's typical-only view,
and is an estimate to that extent.

Power pins and bumps
--------------------

The block has one supply, ``VDD``, and its ground, ``VSS``. The macros use
the same pair. The power pins are the block's M9 straps: 4 um wide, running
north to south, VDD and VSS alternating with one strap of each rail every
10 um. M8 and M9 carry power only.

The bumps stand at a 50 um pitch in a checkerboard, with the first VDD bump
25 um in from the die's lower-left corner, which puts twelve on the block.
The figures below are in die coordinates in um, for the die of 200.502 x
150.390 um. A bump pad is taken as 20 um across and feeds the straps of its own
rail that lie under it.

.. list-table::
   :header-rows: 1

   * - y
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

The map holds while the die stays 185 to 215 um wide and 135 to 165 um
high. Outside that range a pad of the last column or row leaves the die, or
one of the next column or row lands on it, and the bump map and the drop
figures are redone.

Timing budgets at the ports
---------------------------

The SoC may take the following share of a cycle outside the block. The
block keeps the rest for its own wire, flop and margin. Budgets count from
the mean clock arrival at the port registers. Each input is assumed driven
by a BUFx4 cell, each output loads 10 fF, and hold is checked with no delay
outside.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside the block
     - inside the block
   * - tile stream
     - ``clk``
     - 380 ps, inputs and ``tile_ready``
     - 453 ps from an input pin to its flop
   * - result stream
     - ``clk``
     - 470 ps, outputs and ``result_ready``
     - 305 ps from a flop to an output pin
   * - ring
     - ``ring_clk``
     - 4.5 ns, both directions
     - about 4.9 ns
   * - test
     - ``clk`` or ``ring_clk``
     - 40% of the clock, both directions
     - the rest

The inside figures are at the slow corner after the setup uncertainty of
28 ps, the 5% derate and the flop's own delays. Their derivation is in the
specification, section "Sizes and margins".
