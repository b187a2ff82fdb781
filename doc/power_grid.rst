Sweetpea-SCE power grid
=======================

Sweetpea-SCE has one supply, ``VDD``, and its ground, ``VSS``, shared by the
standard cells and the ten fakeram_256x64 macros. The grid runs from the M1
and M2 rails of the cell rows up to 4 um straps on M9, which are the block's
power pins and lie under the package bumps. The figures below are from the
grid of run flow-2 (``build/pnr/2_pdn.def``), on the fixed die of 200.502 x
150.390 um with the core 2.16 um inside it. They were read from the grid
script and counted in that DEF. Positions are strap centres in die
coordinates, in um, with n = 0, 1, 2 and so on.

Layers
------

Offsets in the grid script count from the core's lower-left corner (2.16,
2.16) to the first VDD strap's centre. VSS follows half a pitch later on
every layer.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - VDD
     - VSS
     - straps (VDD, VSS)
   * - M1, M2
     - horizontal
     - 0.018
     - row boundaries, every 0.54 from y = 2.43
     - row boundaries, every 0.54 from y = 2.16
     - rails of every row
   * - M5
     - vertical
     - 0.120
     - x = 2.46 + 5.4n
     - x = 5.16 + 5.4n
     - 37, 36
   * - M6
     - horizontal
     - 0.288
     - y = 2.673 + 5.4n
     - y = 5.373 + 5.4n
     - 27, 27
   * - M7
     - vertical
     - 0.544
     - x = 3.16 + 10.8n
     - x = 8.56 + 10.8n
     - 19, 18
   * - M8
     - horizontal
     - 2.0
     - y = 5 + 10n
     - y = 10 + 10n
     - 15, 14
   * - M9
     - vertical
     - 4.0
     - x = 5 + 10n
     - x = 10 + 10n
     - 20, 19

The rails stop at y = 104.22, where the rows end 2 um below the line-bank
band (y = 106.224), and break around the two result banks. M3 and M4 carry
no straps. M8 is at its widest (the kit allows 2.0 um), and the M8 and M9
steps are set from the bump pitch, as described under "Bumps and feed
points".

Vias
----

Every crossing of two straps of one rail gets a via array. The M2 rails meet
M5 through a stack of V2, V3 and V4 with a small M3 patch at each crossing.
The one exception is the VSS strap at x = 123.96. The 82 VSS rails east of
the result banks (y = 2.16 to 45.9) start at x = 123.984 and only just
reach it, and the grid step gives them no stack there (it reports 29 of
them). Those rails connect at the next VSS strap to the east.

.. list-table::
   :header-rows: 1

   * - between
     - cuts at a crossing
     - cut pitch (um)
     - crossings (VDD, VSS)
   * - M1 and M2
     - one row along the whole rail
     - 0.036
     - every rail
   * - M2 and M5
     - 3 (V2), 2 (V3), 2 (V4)
     - default
     - 6,264, 6,102
   * - M5 and M6
     - 2
     - default
     - 999, 972
   * - M6 and M7
     - 4 x 7
     - 0.078
     - 513, 486
   * - M7 and M8
     - 26 x 7
     - 0.078 (default)
     - 285, 252
   * - M8 and M9
     - 17 x 35
     - 0.114
     - 300, 266

The V6 and V8 pitches are set by hand. With its default arrays the grid
generator places V6 cuts 34 nm apart, and the kit's deck wants 45 nm, so
the pitch is the 32 nm cut plus 46 nm. The default V8 arrays fail sign-off's
check of the GDS wires, and a 0.114 um pitch passes it (the sign-off
command's notes on closing, ``signoff help closing``, section "Power (every
kit)"). The upper arrays add almost nothing to the drop. A V8 cut is 6.3 ohm
in the kit's RC settings, so an array of 595 cuts is 0.011 ohm, and even a
bump's whole 12 mA through one array would drop only 0.13 mV.

Macros
------

Each macro brings its supply as 55 M4 stripes of each rail, 0.096 um wide,
according to the kit's LEF. Each stripe spans the macro's width, and the
stripes are stacked up its 42 um height with VDD and VSS alternating every
0.384 um. A macro grid connects these stripes to the M5 straps that cross
the macro, inside the 2 um halo. Each macro is fed from three M5 straps of
each rail, which gives 165 vias a rail, and line banks 0 and 3 get a fourth
VSS strap (220 vias). The VSS strap at x = 48.36 lies on the east edge of
line bank 1 and gets no via to the stripes (55 places, reported by the grid
step). The rest connect, and the grid step finds both rails fully
connected. The specification describes this in "Power grid and bumps"
(*Sweetpea-SCE specification*).

Bumps and feed points
---------------------

The bumps stand on a 50 um checkerboard with the first VDD bump at
(25, 25), and a bump whose 20 um pad would leave the die is left out. Twelve
land on this die, six of each rail. Bumps are named by row (A at y = 25) and
column (1 at x = 25). The picture below was drawn by ``make bumps`` from the
grid of run flow-2.

.. list-table::
   :header-rows: 1

   * - y
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125
     - C1 VDD
     - C2 VSS
     - C3 VDD
     - C4 VSS
   * - 75
     - B1 VSS
     - B2 VDD
     - B3 VSS
     - B4 VDD
   * - 25
     - A1 VDD
     - A2 VSS
     - A3 VDD
     - A4 VSS

.. image:: bump_map.png
   :width: 480
   :alt: die with the M9 straps, the twelve pads and their feed points

Because the bumps sit at 25 (mod 50) and the VDD straps at 5 (mod 10), a VSS
pad covers two whole VSS straps, and a VDD pad one whole VDD strap and half
of each neighbour. For example, the pad of A1 spans x = 15 to 35 and covers
the VDD strap at x = 25 and the halves of those at 15 and 35. A strap
counts for a bump if at least half its width lies under the pad.

The sign-off IR check feeds a rail at the points listed in its
``power.sources``, and widens each point to a square of the strap's width
(4 x 4 um on M9). We therefore put a point every 4 um along each strap under
the pad, at y = -8, -4, 0, 4 and 8 um from the bump, which tiles the 20 um
of the pad. On a whole strap the point is on the centre line. On a half
strap it is at the middle of the covered half, 1 um inside the pad edge, so
that it lies on both the wire and the pad.

.. list-table::
   :header-rows: 1

   * - rail
     - straps a pad
     - points a pad
     - points in all
   * - VDD
     - 3 (one whole, two halves)
     - 15
     - 90
   * - VSS
     - 2
     - 10
     - 60

The bump map script (``scripts/bump_map.py``, ``make bumps``) reads the die
and the M9 straps from the layout's DEF and writes the bump map
(``doc/bump_map.csv``), the picture above and the feed points as a
configuration fragment (``signoff/bumps.toml``), which the sign-off
configuration includes beside the specification's limits. It stops with an
error if a pad covers no strap of its own rail, or if the DEF has no die or
no M9 straps. Note that sign-off widens a half strap's point to the whole
strap width, so a VDD pad is modelled as feeding 12 um of strap against the
8 um it covers. This favours VDD slightly over VSS.

Drop budget
-----------

The specification allows 3% of static drop per rail at 1.25 times the peak
workload's power. Drop scales with current, so that is 2.4% at the
workload's own power, the limit that sign-off applies at the slow corner.
The kit's SS libraries state 0.63 V (100 C), which leaves 15.1 mV per rail.
The specification shares this over the grid's levels (*Sweetpea-SCE
specification*, "Sizes and margins", "IR drop"), with 0.9% (5.7 mV) for the
bumps' feed through M9 and M8.

Current
~~~~~~~

The specification estimates 31 to 37 mW at the slow corner and sizes the
grid for 45 mW, which is 71 mA per rail. Measured with the workload's
activity, the specification's count came out at 46.74 mW in release 1.0
and 41.88 mW in release 1.1, and sign-off took the drop at 76.38 and
71.52 mW (see "Measured drop").

Sheet resistance
~~~~~~~~~~~~~~~~

The kit's RC settings give M8 and M9 no resistance. The kit's extraction
rules give 8.4e-3 and 8.9e-3 per um for a minimum-width (0.04 um) wire, in
the Liberty unit of resistance, which is kohm in this kit. That is 8.4 and
8.9 ohm/um, or 0.34 and 0.36 ohm a square. Sign-off takes 0.01 kohm/um on
both, 0.40 ohm a square, and the estimates below use that.

.. list-table::
   :header-rows: 1

   * - layer
     - ohm a square (extraction rules)
     - ohm a square (sign-off)
     - strap cover
     - rail as a sheet
   * - M8
     - 0.34
     - 0.40
     - 2.0 um in 10
     - 2.0 ohm a square east to west
   * - M9
     - 0.36
     - 0.40
     - 4.0 um in 10
     - 1.0 ohm a square north to south

Estimate of the M9 and M8 drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail has six bumps on a die of 30,000 um2, so each bump feeds about
5,000 um2. Taken as one sheet of sqrt(2.0 x 1.0) = 1.4 ohm a square, a
uniformly loaded disk of that area (radius R = 40 um) fed from a disk of
the pad's area (radius a = 11.3 um) drops

    dV = (j Rs / 2) (R^2 ln(R / a) - (R^2 - a^2) / 2)

to its rim. At 71 mA per rail, j is 11.9 mA over 5,000 um2, and dV is 2.2 mV
(0.34%). That holds around the inner bumps. The die corners lie farther from
their rail's bumps (79 um for VDD at the east corners and VSS at the west
corners), so the worst points are there, at roughly twice this figure. These
are estimates, and the measured drop of the whole grid follows below.

Measured drop
~~~~~~~~~~~~~

Sign-off's power check on the routed layout of release 1.1 (run
release-1.1) gives 71.5 mW at the workload's peak window, and its IR check
takes the drop at that power. Fed at the points above, the worst static
drop is 9.4 mV (1.49%) on VDD and 11.4 mV (1.82%) on VSS, within the 2.4%
limit. Release 1.0 (runs signoff-2, signoff-4 and release-1.0) gave 76.4 mW,
9.6 mV (1.52%) and 11.6 mV (1.84%). The drop fell by less than the power.
The worst points stay at line banks 0 and 7, whose SRAMs draw what they
drew before.

The 71.5 mW counts each SRAM twice over. Sign-off adds the specification's
2.0 mW to each SRAM on top of the 2.96 mW that the fakeram library itself
gives it (mostly clock-pin energy, with 129 uW of leakage). ``make
power-breakdown`` splits the figure from sign-off's own instance table:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - standard cells (clock network 4.45, sequential 10.33, combinational
       7.10)
     - 21.88
   * - SRAMs, library power (ten macros)
     - 29.64
   * - SRAMs, added by sign-off (2.0 mW each)
     - 20.00
   * - sign-off's total, at which the drop was taken
     - 71.52
   * - the specification's count (cells plus 2.0 mW an SRAM)
     - 41.88

The drop was therefore taken at 1.71 times the specification's count of the
workload's power, or 1.37 times the 1.25 x peak at which the specification
sets its 3% limit. At the specification's own count the worst drop would be
about 1.82 / 1.71 = 1.06% on VSS. The idle check's peak window (``make
idle-power``, same layout, same SS corner and extracted parasitics) gives
21.99 mW for the standard cells, 0.5% above sign-off's 21.88 mW, because the
two runs take their activity from simulations of their own. The idle ratio
(8.5%, run release-1.1) divides the idle window's standard-cell power by the
peak window's, both from that one script, corner and parasitics source, so
the difference does not enter it.

On VSS the drop is highest along the top rows, below the line banks, and
beside the east result bank. The map below shows release 1.1. It was drawn
by ``make drop-map`` (``scripts/drop_map.py``) from the per-pin voltages of
run record-1.1, and release 1.1's sign-off in run release-1.2 gives the same
drop in every square. Black areas hold no cell pins, such as the line-bank band along the
north edge and the result banks.

.. image:: drop_map.png
   :width: 640
   :alt: static drop of VDD and VSS over the die

The figures of this section are release 1.1's. Release 1.2 keeps the grid
and the bumps, and its sign-off (run release-1.2) took the drop at
71.70 mW: 9.41 mV (1.49%) on VDD and 11.4 mV (1.82%) on VSS, at the same two
macros. Each hand-off package carries the drop of its own release in
``grid/measured_drop.txt`` and ``grid/drop_map.png``, both made from that
release's sign-off run.

The fast grade (release 1.5) has the same grid, straps, vias and bumps on a
layout of its own. At 855 ps its peak workload draws 76.81 mW by sign-off's
count (24.26 mW of standard cells), and the drop is 10.0 mV (1.59%) on VDD
and 12.2 mV (1.93%) on VSS, within the 2.4% at the workload's own power
(run fast-record-1). Scaled to 1.25 times that power, VSS would drop about
2.4%, against the 3% of the requirement. The map below was drawn by ``make
drop-map DROP_SIGNOFF=build/signoff/sweetpea_fast
DROP_MAP=doc/drop_map_fast.png DROP_LABEL="release 1.5 (fast grade)"`` from
that run's pin voltages. The drop is highest on VSS along the top rows,
below the line banks, as in the base grade.

.. image:: drop_map_fast.png
   :width: 640
   :alt: static drop of VDD and VSS over the die, fast grade
