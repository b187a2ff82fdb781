Sweetpea-SCE integration
========================

Sweetpea-SCE is delivered as one flat hard block, ``sweetpea``, on ASAP7,
with ten fakeram_256x64 macros inside and a single VDD and VSS supply. The
SoC places two of them, one in each camera pipe. The die is 200.502 x
150.390 um with a core of 196.182 x 146.070 um, 2.16 um in from every die
edge, fixed at RTL freeze. What the ports mean and how the registers
behave is in the interface description (*Sweetpea-SCE interface*). The
current state of both grades, the base grade at 943 ps and the fast grade
at 855 ps, is release 1.6 (run release-1.6-3), which has a section of its
own. The sections of releases
1.5, 1.4, 1.3 and 1.2 below give what changed against the release before
and the figures that moved, and the other figures below are those of
release 1.1 (run release-1.1), whose layout is byte for byte that of run
signoff-5. Pin positions and macro places are the same as in release 1.0.

Release 1.6
-----------

Release 1.6 repairs four faults of the RTL in both grades, and each grade is
laid out again from its sources in the same outline, with release 1.4's
pins, macro places, grid and bump map. Every cell, wire, scan chain and
spare group is new, so each grade takes its own GDS, netlist, timing views
(``views/base/`` and ``views/fast/``) and hand-off package (``make
base-handoff``, ``make fast-handoff``), and test patterns of earlier
releases do not fit. Registers, cycle counts and the fast grade's ``GRADE``
are as before. What changes at the ports:

* After a core reset pulse, even one that no ``clk`` edge sees,
  ``tile_ready`` and ``result_valid`` stay low until the logic has left
  reset. ``tile_ready`` rises at the third ``clk`` edge after ``rst_n``
  rises. Each handshake now comes from a flop of its own beside its
  stream, with an asynchronous reset and off the scan chains.
* A coefficient beat that finds the shadow copy full from ``COEF_COMMIT``
  no longer waits for ever: it waits while a tile taken before it still has
  columns for the engine, and otherwise cancels the commit (interface,
  "Where requests meet"). Software that loads coefficients over the ring
  and the stream at once should note which tile takes which set.
* A write to ``OP`` or ``UPSTEP`` under a running tile no longer hangs the
  engine. That tile's results are undefined, and the next tile uses the new
  values.
* ``STATUS.busy`` stays high while the source pauses inside a tile.

The handshake outputs now come through the new flops. In the Liberty
views at SS, ``tile_ready`` is valid at most 783.6 ps after the clock at
the block's pin in the base grade (783.0 ps in release 1.4) and 740.9 ps in
the fast grade (686.4 ps in release 1.5), and ``result_valid`` at most
772.6 ps (848.8 ps) and 748.5 ps (693.4 ps). Both grades meet their port
budgets at sign-off, but a SoC that timed the fast grade against release
1.5's views should time it again with release 1.6's.

Sign-off now also times ``scan_en`` in shift at the tester's 10 ns with the
test ports' 40% input delay, which covers its switch from the last shift
edge to the capture edge. The flops left off the scan chains are ten: the
seven with an asynchronous set or reset (the two reset synchronizers, the
first flop of the ring side's core-reset flag and the two handshake flops)
and the first stages of the three bit synchronizers.



Fast grade, release 1.5
-----------------------

The fast grade is a speed grade of release 1.4 for the high-frame-rate
part of the SoC, rated for ``clk`` at 855 ps (1.17 GHz). It drops into the
base grade's place: the outline, the pins with their places, layers and
order, the macro places, the grid and the bump map are release 1.4's, and
every other figure of these notes that is not listed here holds for it. Its
layout is its own on every layer, so it takes its own GDS, netlist, timing
views (``views/fast/``) and hand-off package (``make fast-handoff``, 53
files in run release-1.5).

Function and registers are release 1.4's, with one addition:

* ``ID`` reads 0x53500101 as in release 1.4, so a driver that compares
  ``ID[31:8]`` with 0x535001 accepts either grade, and ``ID[7:0]`` = 0x01
  still says that ``STATUS[5]`` is there.
* ``GRADE`` at 0x26 reads 0x00000001 on the fast grade. On the base grade
  the address is unused and reads 0. Software that needs the rated clock
  reads ``GRADE`` and treats 0 as the base grade's 943 ps.

The result stream keeps its protocol and cycle counts. Inside, the skid is
an output word with two queued beats behind it, so ``result_ready`` now
reaches only a few registers. In the fast grade's Liberty at SS its setup
requirement is at most 119.9 ps (230.4 ps in release 1.4's) and its hold
requirement at most 163.0 ps (166.1 ps), and ``result_valid`` is valid at
most 693.4 ps after the clock at the block's pin (848.8 ps). ``result_data``
is still undefined while ``result_valid`` is low.

The scan chains are new: eight chains of 1,567 or 1,568 flops on ``clk``
(224 on ``ring_clk``), 11,197 scan flops, with the package's chain table
written from the fast grade's netlist. Test patterns of the base grade do
not fit it. The spare groups are release 1.3's plan on the new layout, 60
groups with the same cell mix, every logic cell within 14.65 um of a spare
of each type.

.. list-table:: The fast grade against release 1.4 (runs release-1.4 and release-1.5)
   :header-rows: 1

   * - figure
     - release 1.4
     - fast grade
   * - core clock in func and mbist
     - 943 ps
     - 855 ps
   * - setup at SS, func and mbist
     - +26.8 ps
     - +26.3 ps (+31.6 ps on the paths from ``result_ready``)
   * - hold at FF and at SS
     - +11.2 ps, +29.6 ps
     - +8.1 ps, +22.6 ps
   * - mean ``clk`` arrival at the registers, SS and FF
     - 236.19 ps, as in release 1.1
     - 238.45 ps, 135.70 ps
   * - sign-off's total power; standard cells
     - 71.71 mW; 22.07 mW
     - 76.81 mW; 24.26 mW
   * - idle standard-cell power and ratio at 855 ps; at 943 ps
     - 1.958 mW, 8.7% (943 ps only)
     - 2.098 mW, 8.4%; 1.942 mW, 8.6%
   * - static drop, VDD and VSS
     - 1.49%, 1.82%
     - 1.59%, 1.93%
   * - threshold flavours of the logic cells
     - SLVT 3.31%, LVT 10.27%, RVT 86.42%
     - SLVT 1.98%, LVT 11.57%, RVT 86.45%
   * - placed logic cells
     - 61,364
     - 59,783

The block's own drop at the fast grade's peak power leaves the package 0.47%
of the 2.4% at the workload's own power, against 0.58% for the base grade.
A SoC that runs the fast grade at the base clock for a preview keeps every
port budget, and its idle power is then 1.942 mW.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3: every cell, filler and tap
keeps its place and master, and only the masks M1 to M7 and V1 to V6 are
made again (the package's ``metal/gds_layers.json`` lists them with the
changed area). Two register fields change, as the interface description's
section "Registers" gives:

* ``ID`` reads 0x53500101. Its bits 7:0 are the metal revision, 0x00 in
  releases 1.0 to 1.3 and 0x01 now. Software that checks the block by
  ``ID`` should compare bits 31:8 (0x535001) and read the revision apart.
* ``STATUS[5]`` is set at the end of every core cycle in which
  ``result_valid`` is high and ``result_ready`` is low, and is cleared by a
  ring read of ``STATUS``, like bit 4. It tells firmware whether the
  writeback port has pushed back since it last looked. It is core state:
  the core reset clears it, a ring reset alone does not. In releases 1.0 to
  1.3 the bit reads 0.

The flag's register is a spare flop without a reset pin, cleared at every
``clk`` edge while the synchronized core reset is asserted. The reset
synchronizer holds the core in reset for two ``clk`` edges after ``rst_n``
rises, so the clock must run through those edges, as it must already for
the synchronizer itself. The flag joins scan chain 4 right behind
``result_valid_q``, which grows from 1,553 to 1,554 flops, so a bit
shifted through chain 4 now leaves ``scan_out[4]`` as it went in rather
than inverted, and every position behind the flag leaves inverted against
release 1.3. Test patterns of release 1.3 do not fit release 1.4; the chain
table of its package is written from its netlist.

The pins, their places and layers, the outline, the macros, the grid and
the bump map are release 1.3's. The timing views of release 1.4 are in
``views/metal/`` and in its package (``make metal-handoff``), and must be
used: the flag reads ``result_ready`` through a short path, and the port's
hold requirement rose by up to 26.1 ps at SS and 15.5 ps at FF. The block
meets its own input budget there with +24.9 ps of hold at FF, but a SoC
that drives ``result_ready`` from a late clock or with no logic should check
it. The spares used are listed in the package's ``metal/metal_edits.tsv``,
and 648 spares remain, every logic cell within 17.98 um of one of each type.

.. list-table:: Figures of release 1.4 that moved (run release-1.4)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, func and mbist
     - +30.9 ps
     - +26.8 ps, on the paths from ``result_ready``
   * - idle check
     - 1.956 mW
     - 1.958 mW
   * - sign-off's total
     - 71.70 mW
     - 71.71 mW
   * - wire length
     - 421,317 um
     - 421,434 um

Release 1.3
-----------

Release 1.3 adds 60 groups of spare cells to release 1.2's final layout,
so that a fix found after the base masks are made can be done in metal
alone. Each group holds two INVx2, one BUFx4f, two NAND2xp5, two NOR2xp33,
one AOI22xp5, one OAI22xp5, one XOR2xp5 and one SDFHx1, all RVT, with every
input tied low by the group's TIELOx1 and every output open. Their places
are in the package's spare table (``spares/spare_table.tsv``), and every
placed logic cell has a spare of each type within 20 um (14.65 um at most).

Nothing changes at the ports or in the function: the pins, their places and
layers, the outline, the macros, the grid, the bump map, the scan chains and
every cell of release 1.2 with its place are as they were. The spares took
filler sites only, and 98 nets were rerouted, 60 of them the new tie nets.
The timing views of release 1.3 are in ``views/spares/`` and in its package
(``make spares-handoff``). Against release 1.2's, no Liberty table moved by
more than 0.58 ps at SS or 0.26 ps at FF, the largest pin capacitance
change is 0.0045 fF on ``scan_en``, and the area grows by the spares' 70.9
um2 (``make view-changes``). The mean ``clk`` arrival at the registers is
236.18 ps at SS as before. A spare flop is on no clock and in no chain, so
scan, the clock tree and the port budgets are those of release 1.2.

.. list-table:: Figures of release 1.3 that moved (run release-1.3)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - placed logic cells; cell area
     - 60,644; 9,384.9 um2
     - 61,364; 9,455.7 um2
   * - idle check
     - 1.955 mW
     - 1.956 mW
   * - sign-off's clock skew
     - 23.4 ps
     - 23.5 ps

Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1's layout. It adds the
second-best cost to the best-candidate record (bits 87:64, and bit 88 for a
tile of two or more positions), as the interface description's section
"Result stream" and the section "Result stream" below give. Nothing else
changes at the ports: the pins, their places and layers, the outline, the
macros, the grid and the bump map are those of release 1.1, and every cell
of release 1.1 stays where it was. A sink that ignored bits 126:42 of the
record keeps working unchanged.

The views of release 1.2 are in ``views/eco/`` and in its package, which
``make eco-handoff`` gathers in ``build/eco/handoff/`` from the ECO's layout
(``build/eco/pnr/6_final.odb``). Its clock insertion differs from release
1.1's by less than a picosecond on average at the port registers (236.2 ps
against 235.7 ps for ``clk`` at SS, ``ring_clk`` unchanged), so a SoC tree
balanced to release 1.1 stays within the block's port budgets, but the
timing views of release 1.2 must be used, since the arcs of the result
stream changed. The scan chains keep their ports and clocks. The 100 new
flops are in chain 5, which grows from 1,553 to 1,653 flops and still gives
``scan_in`` inverted at ``scan_out`` (table below), and the chain table of
the package is written from the ECO's netlist.

.. list-table:: Figures of release 1.2 that moved (run release-1.2)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS; hold at FF, every mode
     - +26.9 ps; +8.8 ps
     - +30.9 ps; +11.2 ps
   * - standard cells at the peak window; idle check
     - 21.88 mW; 1.896 mW
     - 22.06 mW; 1.955 mW
   * - sign-off's total; static drop on VSS
     - 71.52 mW; 1.82%
     - 71.70 mW; 1.82%
   * - clock skew at SS over all core sinks (own check)
     - 31.0 ps
     - 40.3 ps
   * - placed logic cells
     - 59,731
     - 60,644

The package of release 1.2 holds the same 50 files as release 1.1's, made
from the ECO's layout, sign-off and own checks (632.3 MB in run
release-1.2).

Ports and pin sides
-------------------

Positions are pin centres in die coordinates, in um, as placed in release
1.0 and kept in release 1.1.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge and position
     - layer
   * - tile stream
     - ``tile_data[127:0]``, ``tile_valid``, ``tile_last``, ``tile_coef``
       in, ``tile_ready`` out
     - 132
     - north, slot r's 16 pins over line bank r, west to east (slot 0
       at x = 5.1 to 21.6, slot 7 at x = 178.9 to 195.4), the four
       control pins at x = 39.0 to 45.9
     - M5
   * - core clock and reset
     - ``clk``, ``rst_n`` in
     - 2
     - north, x = 97.45 and 97.55, within 3 um of the core centre
     - M5
   * - result stream
     - ``result_data[127:0]``, ``result_valid``, ``result_last`` out,
       ``result_ready`` in
     - 131
     - south, x = 58.6 to 74.7, just west of the result banks
     - M5
   * - ring
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_clk``,
       ``ring_rst_n``, ``ring_node_id[7:0]`` in, ``ring_out_data[7:0]``,
       ``ring_out_valid`` out
     - 28
     - west, y = 53.3 to 58.2
     - M4
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``mbist_en`` in,
       ``scan_out[7:0]``, ``mbist_done``, ``mbist_fail`` out
     - 21
     - east, y = 55.5 to 93.1, with ``scan_in`` spread over y = 5.1 to
       145.3
     - M4

Every signal pin is a 0.024 x 0.084 um rectangle that starts at the die
edge and reaches 0.084 um into the block. The layout scripts fix only the
edge of each interface and its span (the specification, section
"Floorplan"), and the router picks the positions inside the span on every
layout. A new layout can therefore move pins, and the LEF of the hand-off
package is the reference for their positions.

The tile source should sit north of the block and the result sink south of
it, because the data flow runs north to south and the result pins are far
from the tile pins.

Power pins and bumps
--------------------

The block has one supply, ``VDD``, and its ground, ``VSS``. The macros use
the same pair. The power pins are the block's M9 straps, 4 um wide and
running north to south from y = 2.151 to 148.239, with VDD centred at
x = 5 + 10n and VSS at x = 10 + 10n (20 straps of VDD and 19 of VSS). The
grid below them, from the M8 straps down to the cell rails, is described in
*Sweetpea-SCE power grid*.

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

Above M9 the grid expects only these bumps, each pad connected to the
straps of its own rail beneath it. Sign-off feeds each rail at points on
those straps inside the pads, every 4 um along the strap, which gives 90
points for VDD and 60 for VSS (the feed-point file of the package). No SoC
grid over the block is needed.

The block routes its signals on M2 to M7, and M8 and M9 carry power only
(run release-1.1 has no signal wire on M8 or M9). The LEF obstructs every
layer from M1 to M9 over the whole outline, because the block's parasitics
and its sign-off assume that no wire of the SoC runs above it. The
obstruction covers the pin shapes as well, since the abstract is written
with the occupied layers bloated to the outline. The SoC's router must
therefore reach the pins through the obstruction, as for any bloated
abstract.

Power and drop
~~~~~~~~~~~~~~

Sign-off's power figure is taken over the peak workload's window (continuous
8 x 8 SAD search) at the slow corner. In run release-1.1 it splits as
follows.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - standard cells (clock network 4.45, sequential 10.33, combinational
       7.10)
     - 21.88
   * - SRAMs, the power that their library gives
     - 29.64
   * - SRAMs, 2.0 mW each added by sign-off
     - 20.00
   * - total
     - 71.52

At that power the worst static drop was 9.41 mV (1.49%) on VDD, at line
bank 7, and 11.4 mV (1.82%) on VSS, at line bank 0, against the
specification's 2.4% (15.1 mV at 0.63 V). The drop is counted from ideal
supplies at the feed points, so the package's own drop up to the bumps comes
on top of it. With the core clock running, the ring active and no tile in
flight, the standard cells draw 1.88 mW, 8.5% of their 21.99 mW at the peak
window (run release-1.1). The SRAMs are left out of that check, and their library
gives them another 1.29 mW when idle.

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
against the registers at the far ends of the two streams. In run
release-1.1 that mean arrival is 235.7 ps at SS and 134.4 ps at FF over the
599 port registers of ``clk``, each of them within 7.2 ps of it. For
``ring_clk`` it is 126.7 ps and 76.8 ps over 186 port registers, 41 ps
later at SS than in release 1.0, so a SoC that balanced its ring clock to
release 1.0's views must take the new ones.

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
   * - resets
     - none
     - no budget, asynchronous
     - one period of the reset's own clock from the pin to every flop
       that it asserts

The inside figures are at the slow corner after the setup uncertainty of
28 ps, the 5% derate and the flop's own delays. Their derivation is in the
specification, section "Sizes and margins". In scan shift the two streams
get the test ports' 40% of the 10 ns clock.

Resets and their order
----------------------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released inside the block through two flops of their own clock. Either can
be asserted alone at any time, and no order between them is needed.

At power-up, hold ``rst_n`` low until ``clk`` runs. The first tile beat is
taken at the fourth ``clk`` edge after ``rst_n`` rises (interface
description, section "Resets"). A ring access to this block is answered
``ERROR`` until three ``ring_clk`` edges after ``rst_n`` rises, so boot code
should repeat an access that gets ``ERROR``. The ring decoder leaves its own
reset two ``ring_clk`` edges after ``ring_rst_n`` rises, so a packet must
start at the third edge or later, and it decodes nothing until it has seen a
cycle with ``ring_in_valid`` low.

While ``rst_n`` is low, ``tile_ready`` and ``result_valid`` are low and no
transfer happens. Note that both fall as soon as ``rst_n`` falls, without a
clock edge, so a stream partner that stays out of reset sees them fall
asynchronously to ``clk``. While ``ring_rst_n`` is low, every ring byte
still passes through. In scan, ``test_mode`` bypasses both synchronizers
(see "Scan").

Ring
----

The configuration ring is a chain of nodes on one ``ring_clk``. Connect
``ring_in_data`` and ``ring_in_valid`` to the previous node's
``ring_out_data`` and ``ring_out_valid``, and this block's outputs to the
next node's inputs. Every byte leaves one ``ring_clk`` cycle after it
arrived, whether it is addressed here or not, so each Sweetpea-SCE adds one
cycle to the time a byte takes around the ring. The only bytes that the
block changes are the five answer bytes of a ``POLL`` addressed to it. The
ring never stalls, and the forwarding registers have no reset. The packets
and the status byte are defined in the interface description, section
"Ring".

``ring_node_id[7:0]`` is this node's ring address and must be tied to a
constant at the SoC level. A packet is addressed to the block when its
first byte equals it. The two instances need different values, and no
other node on the same ring may use either.

Over the ring the block offers its identifier (``ID`` at 0x00, which reads
0x53500101 in release 1.4 and 0x53500100 before), the operation settings (``OP``, ``CLAMP``, ``UPSTEP`` and
``SLOT0`` to ``SLOT4``), the coefficient registers, ``STATUS``, the
self-test result (``MBIST_FAIL``), the last best-candidate record
(``BEST_COST``, ``BEST_POS``) and a count of tiles taken (``TILES``).
The full map is in the interface description, section "Registers".

Result stream
-------------

A result beat is taken in a cycle where ``result_valid`` and
``result_ready`` are both high. The sink may hold ``result_ready`` low for
as long as it needs, and the engine stalls without losing results. A beat
carries eight 16-bit signed results, result k in bits 16k+15 to 16k. They
come in the order in which the engine makes them, by window position and,
within a position, by segment from the top. A tile of W columns gives
(W - span + 1) x 8/S results for segments of S rows. When W is less than
the span it gives no result, no beat and no record. A tile's last beat is
padded with zero results and carries ``result_last``.

The timing of the beats depends on the segment height. With segments of 2,
4 or 8 rows the results collect in the two result banks and leave in
bursts, one bank at a time, when a bank is full (1,024 results, 128 beats)
or holds the tile's last result. With one-row segments every window step
gives one beat, which leaves at once.

With best-candidate tracking on (``OP.best``), one record beat follows each
tile's results and carries ``result_last`` in place of the tile's last
result beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - best cost, the 24-bit saturated value before the clamp
   * - 41:32
     - best position, the window position counted from 0 for the tile
   * - 87:64
     - second-best cost, the least cost among the other positions
       (release 1.2; 0 before)
   * - 88
     - 1 when the tile had two or more positions (release 1.2; 0 before)
   * - 127
     - 1
   * - others
     - 0

The best position is the one of least cost, the earlier one on a tie. The
record is also copied to ``BEST_COST`` and ``BEST_POS`` as it enters the
block's output queue, which can be before it leaves. Note that bit 127 of
an ordinary beat is the sign of result 7, so a sink recognizes the record by
``result_last`` while ``OP.best`` is set, not by bit 127 alone. The details
are in the interface description, section "Result stream".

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
   * - ``tile_data`` bits 16r+15 to 16r+12
     - zero by the interface, and never read by the block

Scan
----

Every flop but eight (ten in release 1.6) sits on one of eight scan chains,
which are stitched by location after placement. Chains 0 to 6 shift on ``clk`` and chain 7 on
``ring_clk``, and no chain crosses between the clocks. The tester drives
both clock pins at 100 MHz in shift and in capture.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - shift
     - 1
     - 1
     - 0
   * - capture
     - 1
     - 0
     - 0

With ``test_mode`` high the reset synchronizers are bypassed, and
``rst_n`` and ``ring_rst_n`` drive the resets directly. The project's shift
and capture simulations hold both high.

.. list-table:: Chains of release 1.1
   :header-rows: 1

   * - chain
     - clock
     - flops
     - at ``scan_out``
   * - 0
     - ``clk``
     - 1,552
     - ``scan_in`` as shifted in
   * - 1 to 6
     - ``clk``
     - 1,553 each; chain 5 has 1,653 from release 1.2 on, chain 4 1,554 in
       release 1.4
     - ``scan_in`` inverted; in release 1.4 chain 4 gives ``scan_in`` as
       shifted in
   * - 7
     - ``ring_clk``
     - 224
     - ``scan_in`` as shifted in

That is 11,094 scan flops in release 1.1, 11,194 in releases 1.2 and 1.3
and 11,195 in release 1.4. The eight left out are the five with an
asynchronous set or reset (the two reset synchronizers and the first flop
of the ring side's core-reset flag) and the first stages of the three bit
synchronizers.

The scan flops (SDFH) have only an inverting output, so every flop inverts
the bit that it passes on. A bit applied at ``scan_in[n]`` reaches
``scan_out[n]`` after as many shift edges as the chain has flops, inverted
when that number is odd, as in the table. In a chain of L flops, the
captured value of the flop at position p (0 next to ``scan_in``) leaves at
``scan_out`` after L - 1 - p shift edges, inverted when L - p is odd. Each
``scan_out`` passes an AND with ``scan_en``, so it is low whenever
``scan_en`` is low, capture included, and the tester should compare it
only while ``scan_en`` is high.

The flops of each chain are ordered by their placement, and after the
clock tree the order is changed so that neighbours share a clock leaf. The
order therefore changes with any new layout, and test patterns must be made
from the netlist and ``test/scan_chains.tsv`` of the same package. A full
load takes as many shift cycles as the longest chain has flops: 1,553
(15.5 us at 100 MHz) in release 1.1 and 1,653 (16.5 us) from release 1.2 on.

Memory self-test
----------------

The self-test runs March C- over all ten macros at once at the core clock,
with ``test_mode`` and ``scan_en`` low as in functional use.

#. Make sure the engine is idle (``STATUS.busy`` low), and send no tiles
   until the test is over.
#. Raise ``mbist_en`` and hold it high.
#. ``mbist_done`` rises about 2,570 ``clk`` cycles later (2,570 in the
   bench of run signoff-2, of which 2,560 are the ten operations on each of
   the 256 words).
#. ``mbist_fail`` is then valid and is high if any macro failed. Both
   outputs hold until ``mbist_en`` falls. Over the ring, ``MBIST_FAIL``
   names the failing macros (bit r for line bank r, bit 8 + b for result
   bank b), and ``STATUS`` bits 2 and 3 follow ``mbist_done`` and
   ``mbist_fail``.
#. Lower ``mbist_en``. ``mbist_done`` falls, and the engine takes tiles
   again. The bench sends a tile straight after a passing run, without a
   reset.

Timing the block
----------------

The Liberty views model the block in the functional mode only. They are
written with ``test_mode``, ``scan_en`` and ``mbist_en`` held at 0 by the
functional constraints, so those three inputs have no timing arcs and
``scan_out`` is modelled as a constant 0. Scan shift and the self-test
therefore cannot be timed from the Liberty views.

The timer also leaves out every exception with ``-through`` or ``-to``
when it writes the model, and warns that the model may then be too tight.
The block's constraints (``constraints/``) hold these exceptions.

.. list-table::
   :header-rows: 1

   * - exception
     - covers
     - in the Liberty views
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period,
       ``-from`` ``ring_clk`` ``-to`` ``clk``
     - request, address and write data from the ring node into the
       registers
     - left out
   * - ``set_max_delay -ignore_clock_latency`` of one ``ring_clk`` period
       (10 ns), ``-from`` ``clk`` ``-to`` ``ring_clk``
     - acknowledge and read data from the registers into the ring node
     - left out
   * - ``set_false_path -hold`` from ``ring_clk`` to ``clk``, and from
       ``clk`` to ``ring_clk`` (two commands)
     - hold on the same crossings, which pass two-flop synchronizers
     - left out
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
       ``-from`` ``rst_n``, and of one ``ring_clk`` period ``-from``
       ``ring_rst_n``
     - the assertion of the asynchronous resets
     - kept
   * - ``set_false_path -hold``, ``-from`` ``rst_n`` and ``-from``
       ``ring_rst_n`` (two commands)
     - no hold check against an asynchronous source
     - kept

The clock-domain commands are in ``sweetpea_clocks.sdc`` and the reset
commands in ``sweetpea_ports.sdc``. Each ``set_max_delay`` is measured
without the clock's insertion delay (``-ignore_clock_latency``), so the SoC
must give the option too when it copies them.

For timing at the SoC's sign-off we recommend timing the block flat, as its
own sign-off did. Read the kit's libraries of one corner with the
fakeram_256x64 view, the block's netlist (``sweetpea.v``), the SPEF of the
same corner and the block's SDC of one mode, and keep to one corner in each
session. The package's SDC files name clock pins inside the block as the
reference of the port budgets, so they serve the netlist and not the Liberty
model. When the block is timed inside the SoC's own flat run, the four
commands between the clocks, the four reset commands and the 10% derate on
the SRAMs must be carried into the SoC's constraints, with the SoC's
clocks for ``clk`` and ``ring_clk`` and the instance path in front of every
pin. Sign-off's reports in the package give the figures that such a run
should reproduce.

SRAM macros
-----------

The ten macros are the kit's fakeram_256x64 (16.72 x 42.0 um, single port,
256 words of 64 bits, 139 signal pins along one edge on M4). The kit gives
an abstract LEF and no drawn layout, so the GDS holds an empty cell of that
name at each of the ten places, and sign-off's DRC and LVS took the macros
as black boxes with their LEF pins. The memory's real layout must be merged
in before tape-out, and it must agree with that abstract.

The macro's single Liberty view is typical (0.7 V, 25 C). The block's
timing uses it at both corners with a derate of 10% each way, so every path
that touches a macro is an estimate, in the Liberty views and in
sign-off's reports alike. For power, sign-off adds the specification's
2.0 mW per SRAM to what the macro's library gives, and takes the drop at
that higher power (see "Power and drop").

Not analysed or not provided
----------------------------

The points below lie outside the block's sign-off, or only partly inside
it, and are left to the SoC.

Orientation
~~~~~~~~~~~

Place the block in R0. It was laid out and signed off in R0 only, and the
LEF has no ``SYMMETRY`` statement, so it allows no flipped or turned
instance. The pin edges, the bump map and the drop figures all assume R0.

Site and track grid
~~~~~~~~~~~~~~~~~~~

The block's rows use the kit's asap7sc7p5t site, 0.054 um wide, in rows
0.27 um high. They start at (2.16, 2.16) in die coordinates, 40 sites and
8 rows in from the lower-left corner, and the first row is in orientation
N. The die is exactly 3,713 sites wide and 557 rows high. Every signal pin
is centred on a track at 0.012 + 0.048n um from the lower-left corner (x for
the M5 pins on the north and south edges, y for the M4 pins on the west and
east edges). The block's origin should therefore lie on the SoC's site and
row grid, and where the SoC's M4 and M5 tracks keep that offset. With the
SoC's tracks at the same offsets from its own origin, that means a multiple
of 0.432 um in x and of 2.16 um in y.

Antennas
~~~~~~~~

The LEF carries no antenna data on its pins, and the kit has no antenna
rules, so no antenna check was made inside the block or at its pins.

Test patterns
~~~~~~~~~~~~~

No ATPG was run, and no fault-coverage figure exists. The scan shift and
capture simulations show that every chain shifts and that the flops behind
every clock gate capture (run release-1.1). In capture, 72 of the 218 gates
opened only in patterns whose loads were solved for them, so a tester's
patterns must set those gates' enables too. Patterns must be made from the
netlist and chain table of the same package.

Drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~

The drop figures are static only. Dynamic drop and electromigration were
not analysed, and the kit has no current-density limits to check against.

Clock sources
~~~~~~~~~~~~~

Both clocks are timed with 28 ps of setup uncertainty and no separate
allowance for the source. The jitter of the SoC's clock and that of the
block's own tree must fit within those 28 ps together, and a source with
more needs the block timed again with a larger figure. Every register,
clock gate and macro in the block acts on the rising edge (the RTL has no
falling-edge register, and the constraints keep the default waveforms), so
the duty cycle matters only to the cells' minimum pulse widths. Sign-off
checked those with a 50% duty cycle and found at least 380 ps of slack at
SS in the functional mode (run release-1.1).

Hand-off package
----------------

``make base-handoff`` and ``make fast-handoff`` gather a grade's package
of release 1.6 in ``build/base/handoff/`` or ``build/fast/handoff/`` after
``make signoff``. The target rebuilds nothing and only draws the drop map,
from the pin voltages of the sign-off run that it packages. The layout and
the views come from the grade's final routed database
(``build/base/spares/6_final.odb``, for example), and the reports from the
last whole sign-off run and the project's own checks on the same layout.
The manifest names the targets of the package's own release and grade
(``make base-spares`` for the base grade's layout, for example). Both
packages hold their spare table, and the fast grade's also its idle report
at 943 ps. ``make handoff``, ``make eco-handoff``, ``make spares-handoff``
and ``make metal-handoff`` made the packages of releases 1.1 to 1.4; that
of release 1.3 also holds its spare table, and that of release 1.4 the edit
table and the list of the masks that changed. The
target stops if sign-off did not pass, if the GDS or DEF differs from the
one that sign-off judged, if the commit holds other sources than sign-off
judged, or if a view or report was made from other content than that
layout. Each file's tie is written into the manifest: a hash that the file
or its log records, or a comparison of its instances, pins or nets with the
judged DEF where the generator records no hash.

.. list-table::
   :header-rows: 1

   * - file in the package
     - content
   * - ``layout/sweetpea.gds``
     - full layout, the kit's cell layouts merged into the routed DEF by
       KLayout, with an empty cell for each SRAM
   * - ``layout/sweetpea.odb``, ``layout/sweetpea.def``
     - the routed layout after fill, for ECOs
   * - ``layout/sweetpea.lef``
     - abstract with the signal pins on M4 and M5, the power pins on M9
       and every layer obstructed over the outline
   * - ``netlist/sweetpea.v``, ``netlist/sweetpea_pg.v``
     - routed Verilog with the scan chains stitched, without and with the
       physical-only cells and supply pins
   * - ``netlist/sweetpea_ss.spef``, ``netlist/sweetpea_ff.spef``
     - parasitics extracted from the routed layout with the platform's
       rules. The platform has one rules file, so the two are alike. Each
       corner's session extracts afresh, and they differ only in the order
       of a few nodes and the last digits of a few hundred values.
   * - ``timing/sweetpea_ss.lib``, ``timing/sweetpea_ff.lib``
     - timing model of the functional mode, one file a corner: slow (SS,
       0.63 V, 100 C) and fast (FF, 0.77 V, 0 C), each written in a
       session of its own and without the port driving cells, so that the
       fast view carries the fast clock-to-output times
   * - ``timing/sweetpea_func.sdc``, ``timing/sweetpea_shift.sdc``,
       ``timing/sweetpea_mbist.sdc``
     - one file a mode, written by the timer from the block's constraints
       with the port budgets resolved against the routed clock tree
   * - ``timing/summary.txt``
     - worst slack of every check by mode and corner, and the clock
       arrival spread over all sinks and over the port registers
   * - ``timing/reports/``
     - sign-off's setup and hold reports at SS and FF in the func, shift
       and mbist modes (for example ``func_ss_setup.rpt``)
   * - ``timing/clock_skew_ss.log``, ``timing/clock_skew_ff.log``
     - the core clock's skew by clock gate, with the derates
   * - ``signoff/report.json``
     - sign-off's whole report, with every check and figure
   * - ``power/breakdown.txt``, ``power/breakdown.csv``
     - the power at the peak window by part, as in "Power and drop"
   * - ``power/instances.tsv``
     - sign-off's power of every instance
   * - ``power/drop_VDD.log``, ``power/drop_VSS.log``,
       ``power/drop_VDD.voltage.csv``, ``power/drop_VSS.voltage.csv``
     - the worst and average static drop of each rail, and the voltage at
       the supply pin of every cell
   * - ``grid/power_grid.rst``
     - the grid description (*Sweetpea-SCE power grid*)
   * - ``grid/drop_map.png``
     - map of the drop of both rails over the die, drawn from the pin
       voltages of the package's sign-off run
   * - ``grid/measured_drop.txt``
     - the worst static drop of each rail and the power it was taken at,
       from the package's sign-off report (the grid description gives
       release 1.1's)
   * - ``grid/bump_map.csv``, ``grid/bump_map.png``
     - the twelve bumps with their rails, pads and straps
   * - ``grid/bumps.toml``
     - the feed points of every bump on the M9 straps, as sign-off reads
       them
   * - ``idle/``
     - the idle-power report, idle against peak standard-cell power with
       both windows
   * - ``doc/integration.rst``, ``doc/interface.rst``,
       ``doc/specification.rst``
     - these notes, the interface description and the specification
   * - ``test/scan_chains.tsv``
     - every scan flop with its chain and position, as stitched in this
       layout
   * - ``spares/spare_table.tsv``
     - release 1.3 only: every spare and tie cell with its group, master,
       place, orientation and tie net, which a metal-only ECO reads
   * - ``MANIFEST.txt``, ``manifest.json``
     - every file of the package with its size, SHA-256 and the target
       that made it, and the release, the commit, the run and sign-off's
       verdict

The small views (the LEF, the Liberty at SS and FF and the SDC of each
mode) are also committed under ``views/``. ``make signoff`` builds the views
afresh, and sign-off checks the committed copies against them.
