Sweetpea-SCE specification
==========================

Sweetpea-SCE is the stencil convolution engine of the camera SoC's image
pipe. It buffers eight-row image tiles in SRAM line banks, slides an 8 x 20
sample window along them, and runs a map step in 32 lanes followed by a
segmented reduction, a two-phase combine, rounding and clamping. Filters,
demosaic interpolation and the SAD search of the video encoder's motion front
end all run on this datapath. The block is flat, built on ASAP7 with ten
fakeram_256x64 macros, and clocked at 1.06 GHz (943 ps). Ports and registers
are defined in the interface description (*Sweetpea-SCE interface*), which
this page does not repeat.

The engine follows the map-and-reduce model of the Convolution Engine
[CE]_. A stencil result is a reduction over rows of a reduction over columns
of a map applied to image samples and coefficients, and a two-dimensional
shift register feeds a wide map unit and a flexible reduce step. SAD search
uses it the same way here: the current block stays in the coefficient
register while the reference samples shift left through the window.

Data flow
---------

Tile stream and line banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile arrives one column per beat, and slot r of the beat belongs to line
bank r. Behind a two-entry input skid, the tile writer packs four
consecutive columns into one 64-bit word for each bank and writes the eight
banks together, once every four columns. Each bank has 256 words, so the
eight banks form a circular column buffer of 1,024 columns.

Every tile starts on a new word. When ``tile_last`` arrives with the word
only partly packed, that partial word is written at once, and its unused
slots are never read. The writer admits a column only while a free word
remains, counting the word that it is packing as used, so no word is written
before the column reader has read the columns it held. A four-entry tile
queue keeps the first word, the width and the new-coefficients flag of each
buffered tile. Coefficient beats go to the shadow coefficient copy, not to
the banks.

Column reader and window
~~~~~~~~~~~~~~~~~~~~~~~~

The column reader reads all eight banks at one address, one word every four
columns, and each word lands in the read register of its bank's wrapper. It
issues the next read ahead of time, because read data are valid two cycles
after the read is issued, and hands the window one column of eight 12-bit
samples a cycle. It applies the up-step row mapping of "Window" below, so a
column loaded after an up step lines up with the rows already in the window.
A line-bank read and a write never share a cycle: the write goes first and
the read takes the next free cycle, which the read-ahead hides, since an 8 x
4 kernel needs only one read and one write in four cycles.

The window holds 8 x 20 samples in 1,920 flops. It shifts left or up and
never rotates, so no path runs from row 7 back to row 0.

Lanes, tree and combine
~~~~~~~~~~~~~~~~~~~~~~~

Lane 4r + i serves window row r. Each lane has a 20:1 operand select and a
select over the eight coefficients of its row, and each row has one 20:1
reference select for subtract and compare. The lanes multiply (Booth
encoded, over two stages), take absolute differences, subtract or compare.
The reduction tree reduces the four lanes of a row, then row pairs, halves
and the whole window, so segments of 1, 2, 4 and 8 rows are tapped at
successive stages. A segment can be replaced by its magnitude. The combine
stage then joins the two phases of pair and steer operations, and the result
is rounded, saturated and clamped.

Results
~~~~~~~

Operations with segments of 2 to 8 rows write their results four to a
64-bit word into one of two result banks. While one bank fills, the other
drains into the output skid, two words a beat. A bank has 256 words, which is
1,024 results. A step with one-row segments gives eight results, a whole
beat, which goes straight into the output skid, because a single-port 64-bit
bank cannot take 128 bits a cycle. When the skid has no room, the result
path raises a stall (``dp_hold``, from registered state only), and the
datapath's clock gates close until it clears. A stall never drops an SRAM
read in flight. With best-candidate tracking on, the tile's record beat
follows its results.

Sequencer and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer takes columns from the column reader, makes the left and up
steps, issues the slots of each window position, sets the phase of pair and
steer operations, applies the steering decision and keeps the best
candidate. It swaps the coefficient copies when a tile's first column comes
with the new-coefficients flag, or when a ring commit is pending.

Configuration and status registers sit in the core clock domain. The ring
node runs on ``ring_clk``. It forwards every ring byte, decodes the packets
addressed to this block, and turns each register access into a four-phase
request and acknowledge across the crossing to the registers.

Operations
----------

Window
~~~~~~

The window ``win[r][j]`` holds 8 rows (r = 0 to 7) by 20 columns (j = 0 to
19) of 12-bit unsigned samples. It is zero after a core reset and is not
cleared between tiles. Two steps change it:

* A left step loads one column ``col[r]``: ``win[r][j] = win[r][j+1]`` for
  j < 19, and ``win[r][19] = col[r]``.
* An up step moves rows up and keeps the bottom row: ``win[r][j] =
  win[r+1][j]`` for r < 7, and row 7 is unchanged.

The column reader counts the up steps k made since the tile started,
saturating at 7, and loads window row r from tile row ``min(r + k, 7)`` of
the column. Columns loaded after an up step therefore line up with the rows
already in the window.

Lanes
~~~~~

Lane l = 4r + i (i = 0 to 3) serves window row r. An operation runs one to
five slots (``SLOT0`` to ``SLOT4``). For slot s, lane l computes:

* operand column ``a = offset + i`` (or ``offset + 2i`` with the stride of
  two), and ``A = win[r][a]``, or 0 when a > 19;
* reference column ``ref_offset``, and ``REF = win[r][ref_offset]``, or 0
  when it is over 19;
* coefficient ``C = coef[r][4h + i]``, h being the slot's coefficient half,
  from the active copy.

.. list-table::
   :header-rows: 1

   * - map operation
     - lane value
     - range
   * - multiply
     - A x C, C signed
     - 21 bits signed
   * - absolute difference
     - abs(A - C), C unsigned
     - 12 bits
   * - subtract
     - A - REF
     - 13 bits signed
   * - compare
     - 1 if A > REF, else 0
     - 1 bit

A lane whose row is not in the slot's row mask gives the reduce operation's
identity instead: 0 for sum, 2^25 - 1 for minimum, and all ones for AND.

Reduction
~~~~~~~~~

Lane values are extended to 26 bits as signed numbers. Absolute
differences and compare results are never negative, so they are extended
with zeros. A segment of S rows (S = 1, 2, 4
or 8) covers rows kS to kS + S - 1, so a slot gives 8/S segment values,
numbered k = 0 from the top. Each is the sum, the signed minimum, or the
bitwise AND of the 4S lane values of its rows. With the slot's magnitude bit
set, a segment value v is replaced by abs(v).

Combine
~~~~~~~

A single operation takes each segment value of slot 0 as it is. A pair
operation combines slot 0 and slot 1 segment by segment with the reduce
operation (sum, minimum or AND) on 27 bits. A steer operation forms G_A
from slots 0 and 1 and G_B from slots 2 and 3 in the same way, and its
results are those of slot 4 alone.

Round, saturate and clamp
~~~~~~~~~~~~~~~~~~~~~~~~~

For each combined value c, with shift n from ``OP``:

#. round: if n > 0, ``c = (c + 2^(n-1)) >> n``, an arithmetic shift;
#. saturate: ``full = min(max(c, -2^23), 2^23 - 1)``;
#. clamp: ``out = min(max(full, lo), hi)``, lo and hi from ``CLAMP``, so
   ``out = hi`` if lo > hi. The result is the 16-bit value ``out``.

Best candidate
~~~~~~~~~~~~~~

With ``OP.best`` set, the cost of window position p is ``full`` of its
segment 0. The best candidate of a tile is the position of least cost, the
earlier one on a tie. It is sent as a record after the tile's results.

Steering
~~~~~~~~

In a steer operation the decision is taken from ``full`` of segment 0 of
G_A and G_B: slot 4 uses ``SLOT4`` row mask if G_A < G_B and its
alternative row mask otherwise. For demosaic, G_A and G_B are the
horizontal and vertical gradient magnitudes, and the two masks pick the
rows of the horizontal and the vertical interpolation kernels.

Sequencing
----------

A tile of W columns is processed as follows. At the tile's first column the
coefficient copies are swapped if coefficient beats preceded the tile, or
if ``COEF_COMMIT`` was written since the last swap, and k is set to 0. Then,
for each tile column t = 0 to W - 1:

#. a left step loads column t;
#. if t equals ``UPSTEP.column``, ``UPSTEP.count`` up steps are made;
#. if t >= span - 1, window position p = t - span + 1 is issued: slot 0
   (single), slots 0 and 1 (pair), or slots 0 to 3, the steering decision,
   then slot 4 (steer).

Each issued position gives 8/S results, segment 0 first, so a tile gives
(W - span + 1) x 8/S results, or none when W < span.

The sequencer keeps the segment height S, the kind, the span and the
``UPSTEP`` settings that it finds at the tile's first column, and S travels
with each slot to the tree and the result register. A write to ``OP`` in
mid-tile therefore cannot split a tile between the result banks and direct
beats, which would leave a bank that no last result closes, or change the
tile's result count. The other fields are read as the tile runs.

Every slot uses the window as it stands when the slot is issued. A single
operation issues one position a cycle and a pair operation one every two
cycles. A steer operation issues slot 4 only once the decision is known,
which takes the result of slot 3 through the pipeline to the result
register, so its positions are further apart (see "Throughput").

Tile boundaries and result order
--------------------------------

These rules settle where a tile's coefficients, columns and results meet
the next tile's. What they look like at the ports is in the interface
description, sections "Tile stream" and "Result stream".

Coefficient swap
~~~~~~~~~~~~~~~~

The shadow copy has a full flag. The eighth coefficient beat, or a write to
``COEF_COMMIT``, sets it, and the swap clears it. While eight beats keep it
set, the next coefficient beat waits in the input skid and ``tile_ready``
falls once the skid is full. The beats belong to the tile that follows them: the tile
writer sets the new-coefficients flag in that tile's queue entry, the flag
travels to the sequencer with the tile's first column, and the swap is made
when the sequencer takes that column. A tile that is already buffered
therefore never runs with coefficients meant for a later tile.

For example, with SAD tiles of 64 columns sent back to back, each after its
own eight beats, tile n + 1's beats fill the shadow copy while tile n runs.
Tile n + 2's beats wait at the input until tile n + 1 starts. That wait
costs no engine cycles, because tile n + 1 runs for about 120 cycles while
tile n + 2 needs only 72 beats to arrive.

A copy made full by ``COEF_COMMIT`` cannot be treated the same way, because
the tile that would swap it may be queued behind the waiting beat. Such a
beat waits only while the input's tile count shows a tile taken before it
whose last column the engine has not yet taken. The first of those tiles to
start swaps the copy, so it runs with the ring's set. With no such tile
left, the beat cancels the commit, the full flag falls, and the beat is
written as beat c of its set. The tile after the beats then takes the
shadow copy as the beats and any earlier ring writes left it. For example,
ring writes, ``COEF_COMMIT``, eight beats and a tile give that tile the
beats' set, and ring writes, ``COEF_COMMIT``, tile A, eight beats and tile
B give A the ring's set and B the beats'.

Line-bank buffer
~~~~~~~~~~~~~~~~

A word is free once the column reader has read it. A column that continues
the word being packed is always taken. A column that would start a new word
is taken only if a free word remains besides the one being packed, and the
first column of a tile always starts a new word. For example, a tile of six
columns uses two words, the second written at ``tile_last`` with two of its
four slots unused, and the next tile starts in the word after it.

Best-candidate record
~~~~~~~~~~~~~~~~~~~~~

Stage 8 compares each position's cost with the best so far and keeps the
new one only if it is strictly smaller, so the earlier position wins a tie.
The first position of a tile loads the best unconditionally. At the tile's
end the record beat is queued behind the tile's last results, and it is
copied to ``BEST_COST`` and ``BEST_POS`` as it enters the output skid. The
next tile's results may fill the free result bank meanwhile, but that bank
is not drained, and the engine stalls at the next tile's end, until the
record has gone. The record therefore always sits between the two tiles'
results. Its fields are given in the interface description, section "Result
stream".

The record is taken from the best register at the first edge after the
update of the last position has finished, so its distance from the tile's
last data beat shows the update's latency U at the ports. Take a tile with
one-row segments and ``result_ready`` high, whose last position's result is
in the result register in cycle c, and count edges from the end of c. The
last bypass beat is loaded into stage 8 at edge 1 and enters the output
skid at edge 2. The best register is loaded at edge U, and the record is
taken from it at edge U + 1 and enters the skid at edge U + 2. Each beat
leaves the skid in the cycle after it entered, so the record follows the
last data beat by

    G = (U + 2) - 2 = U

cycles. The testbench ends the workload run with three such tiles (SAD,
pair operation, span 8, best on) and reports the largest G as
``best_update_cycles``. Each tile has its search block at the last
position, which makes that position the strict best, so a record taken
before the update had finished would name an earlier position and fail the
comparison with the model. With bank-mode tiles the record waits for the
bank's drain instead, and the gap says nothing about the update.

Second-best cost (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the record also carries the tile's second-best cost and a
flag for tiles of two or more positions (interface description, section
"Result stream"). Stage 8 keeps a second register with a valid flag beside
the best register, and compares each cost with both in the same cycle, so
the update still takes one cycle (U = 1):

* The first position of a tile loads the best, loads the second with 0 and
  clears the flag.
* A later cost strictly below the best moves the best into the second, sets
  the flag and loads the new best.
* Any other later cost loads the second and sets the flag when the flag is
  clear or the cost is strictly below the second.

The record packs the second through its flag, so a one-position tile's record
has bits 88:64 at 0 whatever the register holds. For costs 10, 5 and 12 the
best moves into the second at position 1 and position 2 leaves it, giving 5
and 10. For costs 4 and 4 position 1 loads the second, giving 4 and 4. The
result unit keeps the pending record of each result bank (59 bits) and the
record being sent (59 bits) with the new fields. The ring registers are
unchanged.

One-row tiles
~~~~~~~~~~~~~

A tile with one-row segments takes its first column only when both result
banks are empty and their last beat has reached the output skid. A bank read
takes two cycles to reach the skid, so without the second condition a bypass
beat could enter the skid ahead of a bank beat still being read.

Pipeline
--------

Stage 0 is the window register. A slot issued in cycle c reads the window
as it stands in c, and its result is in the result register (stage 7) in
cycle c + 7. This steer latency L of 7 cycles is what the steering decision
waits for. The best-candidate update then takes one more cycle (U = 1): it
compares the cost in the result register with the best so far and loads the
best register at the end of that cycle. Neither latency is visible at the
ports, so the testbench derives both from port cycle counts, L from the steer
position period in "Throughput" and U from the record gap in "Best-candidate
record".

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registers
   * - 0
     - left and up steps
     - window
   * - 1
     - operand selects (20:1), coefficient and reference selects
     - lane operands
   * - 2
     - map, first half: Booth partial products and compression, or the
       absolute difference, subtract and compare
     - lane carry-save
   * - 3
     - map, second half: the product's final add
     - lane results
   * - 4
     - row reduction (one-row segments tapped)
     - row values
   * - 5
     - row pairs and halves (two- and four-row segments tapped)
     - half values
   * - 6
     - whole window, segment magnitudes, combine of two phases
     - combined values
   * - 7
     - round, saturate and clamp
     - result register
   * - 8
     - best-candidate compare and select (24 bits), result packing or
       bypass beat
     - best candidate, bank word, bypass beat

Throughput
~~~~~~~~~~

The window makes one step a cycle, which gives the following rates.

.. list-table::
   :header-rows: 1

   * - operation
     - rate
     - figure
   * - 8 x 4 kernel, single operation, eight-row segment
     - one output a cycle
     - ``kernel_cycles_per_output``, at most 1.0
   * - 8 x 8 SAD, pair operation of two 32-lane phases
     - one candidate every two cycles
     - ``sad_cycles_per_candidate``, at most 2.0
   * - one-row segments
     - one step (eight results, one beat) a cycle
     - ``row_cycles_per_step``, at most 1.0
   * - steer (demosaic)
     - one position in 12 cycles
     - ``steer_latency_cycles``, at most 7, derived from the period

Steer operations are not interleaved. A position issues slots 0 to 3 in
cycles c to c + 3, and slot 3's result is in the result register in cycle
c + 3 + L. The decision register loads at the end of that cycle, slot 4
issues in the next one together with the left step of the next column, and
the next position's slot 0 follows one cycle later. With columns waiting and
``result_ready`` high, the position period is therefore

    P = 3 + L + 1 + 1 = L + 5

that is, 5 issue cycles and L cycles of wait. Interleaving independent
pixels would need several window positions in flight at once, which one
window cannot hold. We accept the lower rate because no throughput target
applies to demosaic.

Bank-mode results leave in bursts, one bank at a time, so the testbench
measures sustained throughput from back-to-back tiles of two widths W1 and
W2, with ``result_ready`` held high. The steady-state period of a tile is
the number of cycles between successive ``result_last`` beats, and

    cycles per result = (period(W2) - period(W1)) / (results(W2) - results(W1))

The difference removes what each tile costs once, such as the pipeline
fill, the last drain and the record beat. For SAD with a span of 8, W1 = 512
and W2 = 1,024 give 505 and 1,017 candidates, so at the target rate the
periods differ by 1,024 cycles. One-row steps are measured directly within
a tile, as (cycle of the last beat - cycle of the first beat) / (beats - 1).

The steer period is measured the same way, with the demosaic set-up and
eight-row segments, on tiles of W1 = 36 and W2 = 100 columns. A span of 5
gives 32 and 96 positions of one result each, so P is the period difference
over 64. The periods themselves are 32P + 4 and 96P + 4 cycles, one cycle
going to each of the four columns that complete no position. The testbench
fails if P is not a whole number and reports ``steer_latency_cycles`` as
P - 5.

Slot 4 must also be steered by its own position's decision. The flatter
direction of the measured tiles is therefore drawn at random for each
position, and it must change between consecutive positions at least 150
times in the 378 pairs. Every result is compared with the model, so a slot 4
that ran on an earlier position's decision fails, although its shorter
period would give a better latency figure. A strict alternation would not
do, because a decision two positions old would then always be right, and
that is what a sequencer that skipped the wait would use.

Memories
--------

All ten macros are fakeram_256x64: 16.72 x 42.0 um, single port, 256 words
of 64 bits, 139 signal pins on the left edge in M4, obstructions on M1 to M4
and supply stripes on M4. Clock to read data is 218 ps, and setup and hold
are 50 ps. The kit gives a typical view only, so sign-off times the macros
with a 10% derate, and every figure that rests on that view is an estimate.

.. list-table::
   :header-rows: 1

   * - macros
     - use
     - word
   * - 8
     - line banks 0 to 7, bank r holding tile row r
     - four 16-bit slots of consecutive columns
   * - 2
     - result banks 0 and 1, ping-pong
     - four 16-bit results

Every macro sits behind one wrapper, which holds its read register, its
self-test multiplexer and its comparator. A read issued in cycle t is
captured by the read register at the end of cycle t + 1 and is valid from
cycle t + 2 until the next read's data arrive, so no logic follows the
218 ps access in the same cycle. The kit's simulation model ORs a write into
the old word and returns X while ``ce_in`` is low. The project therefore
simulates with its own model of the macro (in ``tb/``), which stores the
written word and holds its output between reads.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - timed
   * - func
     - 943 ps
     - 10 ns
     - 0
     - 0
     - 0
     - own constraints
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1 (free at sign-off)
     - 0
     - own constraints
   * - capture
     - 10 ns
     - 10 ns
     - 1
     - 0
     - 0
     - not timed
   * - mbist
     - 943 ps
     - 10 ns
     - 0
     - 0
     - 1
     - own constraints

``ring_clk`` is asynchronous to ``clk`` in every mode. In shift and capture
the tester drives both clock pins at 100 MHz. Capture has no constraints of
its own, and no capture-mode timing run was made. Sign-off times func,
shift and mbist only. Capture's paths are the functional ones, clocked ten
times slower through the same tree, so the func mode bounds their setup and
hold, and the only paths that ``test_mode`` opens (the reset synchronizers'
bypass) are timed in shift. Sign-off's shift mode leaves ``scan_en`` free,
so the paths from it to the scan-enable pins, the clock gates and the scan
outputs are timed at the tester's 10 ns with the test ports' 40% input
delay (5,972 ps after the uncertainty). That covers the switch of
``scan_en`` between the last shift edge and the capture edge. ``test_mode``
is set before a test and held through it, so no mode times a change of it.

Resets
~~~~~~

Each domain has its own reset (``rst_n``, ``ring_rst_n``). It is asserted
asynchronously into a synchronizer of two flops with asynchronous set and
released two edges of its clock after the pin rises, so even a short pulse
holds the domain in reset for at least two edges. All other flops take the
synchronized reset synchronously, or have no reset (pipeline data), because
ASAP7 has no scan flop with an asynchronous reset. The clock gates open
while the reset is high, so those flops see the edges they need. With
``test_mode`` high, the synchronizers are bypassed and the pins drive the
resets directly.

No port accepts a transfer while the logic behind it is in reset.
``tile_ready`` and ``result_valid`` are ANDed with ``rst_n`` after their
flops, so they fall the moment ``rst_n`` falls, before any clock edge. Each
is also ANDed with a flop of its own that ``rst_n`` clears at once and the
first edge after the synchronizer's release sets, because a pulse that no
``clk`` edge sees leaves the handshake flops set while the logic is held for
two more edges. The two flops sit beside their streams, so that neither
port path crosses the block or the reset tree, and they are built with
opposite polarity so that synthesis keeps both. ``tile_ready`` therefore
rises at the third edge after ``rst_n`` rises, as it did after a pulse that
an edge saw. Like the synchronizers, the two flops have an asynchronous
reset and are on no scan chain. A
register access during a core reset is answered ``ERROR`` and never
performed. During a ring reset the decoder takes no packet, while the
forwarding registers, which have no reset, keep passing bytes.

A reset of the core domain alone clears what the interface description,
section "Resets", lists, and the ring keeps forwarding. On the ring side a
core-reset flag passes through three ``ring_clk`` flops. The first is set
asynchronously while ``rst_n`` is low, so a pulse shorter than a ring cycle
is held until the ring side has seen it, and the other two synchronize it.
While the flag is set, every access to this block that is open or arrives
is answered ``ERROR``. An access is answered ``OK`` only if the flag is
still clear three ring cycles after the acknowledge was seen and the read
data were captured, because a core reset that started before the capture
can take that long to reach the flag. The
core half of the crossing leaves reset waiting for the request to be low, so
a request raised before or during the reset is never taken as new.

A reset of the ring domain alone clears the decoder, the status and the ring
half of the crossing. After it the decoder waits for a cycle with
``ring_in_valid`` low before it decodes a packet. The ring half drops its
request in its own reset and raises no new one until it sees the
acknowledge low. An access whose request the core had already seen is
completed in the core, and its status is lost, so whether such an access is
performed is free. The engine finishes its work with the registers it has.

Clock tree and gating
---------------------

The core clock enters at the north centre and is buffered to a root at the
die centre. There, in one cluster, sit the fifteen root clock gates (ICGx2,
behind the project's clock-gate wrapper), and every core register hangs one
gate below the root, or two where synthesis gated its enable (see Register
gating below). Skew over all core sinks must stay within 80 ps.

The clock-tree stage places the fifteen root gates, the cells named
``*.u_icg`` inside the wrapper, in a block of three rows at the die centre
and fixes them there. The tree builder then buffers the clock
from the port to the gates and builds one tree below each gate, with a bound
of 50 ps on skew. The SRAM clock pins are sinks of their gate's tree like the
registers, so each bank is clocked with its own flops rather than on a
separate macro tree. Clock wires are estimated on M5, where the tree is
routed, since the platform's average clock wire has about three times the
resistance.

Each gate's enable is its own group's pending work, ORed with the
synchronized reset, and with the self-test's active bit for the groups that
hold macros. Its test enable is ``scan_en``, so every gate is open in scan
shift. No enable is tied to a constant, because synthesis can remove a gate
whose enable is tied. Timing is not the reason. With an enable held at 1,
the router's timer and sign-off's timer both clock every register behind
the gate (runs gates-probe-1 and signoff-2). The timing hazard is an enable
held low. Where a mode's case analysis holds an enable at 0, sign-off's
timer drops the clock behind the gate even with the test enable held high,
so no mode may hold an enable low.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - pending work
   * - window
     - window, up-step count
     - a column load or a window step, and no stall
   * - coefficients
     - active and shadow copies, full flag
     - a coefficient beat, a ring ``COEF`` or ``COEF_COMMIT`` write, or a
       swap
   * - row slice r (eight gates)
     - lanes 4r to 4r + 3, their selects, row r's reduction
     - a slot in stages 0 to 3, and no stall
   * - upper tree and post
     - stages 5 to 8, best candidate, steering decision
     - a slot in stages 4 to 7, and no stall
   * - column reader and line banks
     - tile writer, packing word, tile queue, line-bank wrappers, column
       reader
     - an accepted beat or a word being packed, a read in flight or a
       column held, or the self-test active
   * - result path
     - packing, result-bank wrappers, drain, record, output skid data
     - a result in stage 8, a bank holding data to drain, a pending
       record, or the self-test active
   * - self-test
     - March C- controller, broadcast registers
     - self-test requested or running
   * - always open
     - port and skid control, sequencer state, configuration registers,
       the register that samples ``mbist_en`` (871 flops, run
       gates-probe-1)
     - inverse of ``scan_en``, or ``test_mode``

A stall from the output skid clears the enables of the window, row slice and
upper tree groups. The column reader's gate stays open for a read in flight,
so a stall never drops an SRAM read. Map units that the current operation
does not use keep their operand registers still, so that the multipliers do
not switch during SAD.

The always-open gate's enable is the inverse of ``scan_en`` ORed with
``test_mode``, not the inverse of ``test_mode``. Its enable and test enable
are then never both low, so it is open in every mode, scan capture
(``test_mode`` = 1, ``scan_en`` = 0) included, and the control flops on it
capture like every other flop. The ``test_mode`` term keeps the enable high
in scan shift as well. Before it was added, the shift mode's case analysis
held the enable low, and sign-off's timer passed no edge through the gate
although its test enable was high. The 871 flops on it went untimed in
shift (run slack1, on a routed layout made just before flow-1), while the
router's timer still clocked them.
The sampling register of ``mbist_en`` is on this gate because the self-test
group's gate opens only once that register is set.

The ring domain is not gated at the root. Its registers, about 200, run on
``ring_clk`` directly, and a few of its wide registers have inferred gates.

Register gating
~~~~~~~~~~~~~~~

Below the root gates, synthesis turns each enable that loads at least 16
register bits into kit clock gates (ICGx2_ASAP7_75t_L) in place of the
recirculation muxes. A wide enable is shared out over several gates of about
16 flops each. A count of enable widths on a synthesis gated from 2 bits up
(run gating-count) found 49 enables. Two of them were 9 bits wide, and the
rest were 16 to 396. We chose 16 as the minimum because a gate of ten flops
or fewer may get no tree from the tree builder, which sign-off's clock check
refuses. Registers
whose endpoints had less than 60 ps of setup slack in release 1.0's sign-off
keep their muxes (``constraints/ungated_registers.txt``: the row reductions,
the adder tree's two levels and its combined sum, and the post-processing
result), because a gate's clock pin is earlier than its flops' by the leaf
tree's delay, which comes off the enable's path.

.. list-table:: Gating in run gating-A
   :header-rows: 1

   * - item
     - count
   * - root gates (RTL)
     - 15
   * - inferred gates
     - 203, on 40 enables of 16 to 396 bits
   * - register bits behind an inferred gate
     - 3,132 of 11,102
   * - inferred gates of ten flops or fewer
     - 0

Enables whose logic reaches a port late (the result skid entries on
``result_ready``, for example) keep their muxes, because the gate's enable
would arrive after its clock. The rest of the registers either load every
cycle their root gate is open (the window, the lane pipelines) or have
narrower enables.

Each inferred gate's test enable is ``scan_en``, like the root gates', so
every flop is clocked in shift. Synthesis ties it low, and the scan stage of
the layout moves it to ``scan_en``. Detailed placement puts each inferred
gate at the mean place of the flops it drives, and the floorplan check holds
it within 15 um of that place. The clock-tree stage leaves the inferred
gates where they are and balances through both levels. A gated net that the
tree builder leaves without a buffer gets one, and a gated net still without
one stops the flow. Equivalence is proved with synthesis's hints, which
prove each gate as its flops' enable.

Scan
----

Flops are swapped for SDFH scan flops of the same drive after the floorplan
and stitched by location after the first global placement. There are eight
chains: chains 0 to 6 on ``clk``, of 1,552 or 1,553 flops (run flow-1 has
11,094 scan flops), and chain 7 on ``ring_clk``, of 224. No chain crosses
between the domains. Each domain's flops are cut into vertical stripes of
equal count, one for each chain, and a stripe is walked in bands 8 um high,
in alternating direction, so that every link stays short.

The flops with an asynchronous set or reset (the reset synchronizers and the
first flop of the core-reset flag) have no scan twin and stay plain. So do
the first stages of the bit synchronizers, so that no chain shifts through a
flop that samples the other clock. SDFH has only an inverted output, so a
chain of odd length inverts. The stitch stage writes a chain table
(``scan_chains.tsv``: chain, clock, position, instance), and the shift
simulation takes each chain's polarity from its length. Each scan output
passes an AND with ``scan_en``, so it stays low outside shift even where the
last flop of its chain has no reset. At 100 MHz a full load takes about
16 us.

Once the clock tree is built, the clock-tree stage reorders each chain so
that consecutive flops share a clock leaf. Two flops on different leaves
can see the capture clock tens of picoseconds before the launch clock, and
release 1.0's worst hold at the fast corner (+6.1 ps) was such a link. The
walk keeps each chain's ends, clock and flops and takes the next flop from
the 32 left nearest in the old order, staying on a leaf only for a flop
within 5 um. It then gives every scan input with less than 8 ps of hold
(the 5 ps target plus 3 ps of measured gap between the router's timer and
sign-off's) a BUFx2 delay cell. The ECO stage rechecks the scan inputs on
the routed wires at the same margin and pads any that fall short. The
reordered chains are written to ``scan_chains_cts.tsv``, which the checks
of the final netlist read.

``scan_en`` reaches the 11,094 scan flops and the clock gates through a
buffer tree of its own, which design repair builds after stitching from the
port buffer: in run flow-2 it ends in 365 nets of at most 64 scan-enable
pins each.

Memory self-test
----------------

With ``mbist_en`` high, the controller runs March C- over all ten macros in
parallel at core speed: write 0 up, read 0 and write 1 up, read 1 and write
0 up, read 0 and write 1 down, read 1 and write 0 down, and read 0. That is
ten operations a word, 2,560 cycles for 256 words. The address and data are
broadcast from the controller and registered once at each wrapper, and the
data are one bit repeated over all 64. Each wrapper compares its read
register with the expected word and keeps a sticky fail bit. The ten fail
bits are readable in ``MBIST_FAIL`` over the ring, and ``mbist_done`` and
``mbist_fail`` report the whole run at the test edge.

Floorplan
---------

The die is a 4:3 rectangle and the core sits 2.16 um inside it on every
side. The core is sized for 53% starting utilization, counted as the
synthesized netlist's cell area plus the macros over the core area. The
outline was solved from the netlist on every run until it was fixed in the
layout settings. The fixed outline is the one solved on the netlist of run
flow-1 at 53.00%, a die of 200.502 x 150.390 um with a core of 196.182 x
146.070 um starting at (2.16, 2.16) ("Sizes and margins"). The frozen RTL
(commit 548c1f2) changed the netlist slightly, and its netlist (run flow-2)
measures 53.02% on that outline. The gated netlist of release 1.1 fills
the same outline to 51.74% (run release-1.1), and the floorplan check holds
every later netlist at or below the freeze figure of 53.02%. An ECO has no
placed layout of its own, so on a final layout the check estimates the
starting utilization: it leaves out fill, taps and the buffers that
placement, the tree and repair inserted (by their names), and counts each
scan flop as the plain flop of its drive. That reads 51.81% on release
1.1's final layout, 0.07 points above the exact figure, and 52.11% on
release 1.2's (run release-1.2). The drawing
gives the routed layout's places in die coordinates in um, rounded to
0.1 um. Data flows from north to south.

::

                   north edge: tile slot r over bank r, clk and rst_n at x = 97
       y = 150.4 +--------------------------------------------------------------------------------+
       y = 148.2 | +-----+    +-----+  +-----+    +-----+  +-----+    +-----+  +-----+    +-----+ |
                 | | B0  |    | B1  |  | B2  |    | B3  |  | B4  |    | B5  |  | B6  |    | B7  | |
                 | | MY  | ch | R0  |  | MY  | ch | R0  |  | MY  | ch | R0  |  | MY  | ch | R0  | |
                 | |     |    |     |  |     |    |     |  |     |    |     |  |     |    |     | |
       y = 106.2 | +-----+    +-----+  +-----+    +-----+  +-----+    +-----+  +-----+    +-----+ |
                 |   tile writer, line-bank wrappers and self-test controller                     |
                 |                                                                                |
                 |                rows 0 to 2                 window              rows 5 and 7    |
       west edge |                                        coefficient copies                      | east edge
       ring pins | ring           sequencer                                                       | test pins
    y = 55 to 61 | node           registers                                                       | y = 5 to 145
                 |                tree                                                            |
        y = 44.2 |                               +-----+    +-----+ rows 3, 4 and 6               |
                 |      result path              | RB0 |    | RB1 | in the south-east             |
                 |      round, clamp, best       | MY  | ch | R0  |                               |
                 |                               |     |    |     |                               |
         y = 2.2 |                               +-----+    +-----+                               |
           y = 0 +--------------------------------------------------------------------------------+
                   south edge: result stream at x = 58 to 76, west of the result banks
                 x = 0                                   x = 100                             x = 200

The eight line banks stand in a band along the north core edge, y = 106.224
to 148.224, in bank order from west to east. They form four mirrored pairs,
the even bank mirrored (MY) and the odd one in R0, so that each pair's pins
face a shared channel. Each pair is centred in its own quarter of the core
width with a 10 um channel, which leaves about 5.4 um between pairs and
2.7 um at both ends of the band. The band's top sits 0.006 um below the
core edge (y = 148.230), at a multiple of the M4 pitch (0.048 um), so that
the macros' pin rows lie on M4 tracks. The two result banks form a mirrored pair against the south core
edge, on either side of a 10 um channel at the core's centre line
(x = 100.241). Every macro is snapped to the site grid, so the channels come
out between 9.956 and 10.010 um.

``make macro-table`` printed the table below from the routed layouts of
release 1.0 and release 1.1, which place the macros alike.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - x (um)
     - y (um)
     - orientation
   * - ``u_line_banks.g_bank[0].u_bank.u_macro``
     - fakeram_256x64
     - 4.914 to 21.634
     - 106.224 to 148.224
     - MY
   * - ``u_line_banks.g_bank[1].u_bank.u_macro``
     - fakeram_256x64
     - 31.644 to 48.364
     - 106.224 to 148.224
     - R0
   * - ``u_line_banks.g_bank[2].u_bank.u_macro``
     - fakeram_256x64
     - 54.000 to 70.720
     - 106.224 to 148.224
     - MY
   * - ``u_line_banks.g_bank[3].u_bank.u_macro``
     - fakeram_256x64
     - 80.676 to 97.396
     - 106.224 to 148.224
     - R0
   * - ``u_line_banks.g_bank[4].u_bank.u_macro``
     - fakeram_256x64
     - 103.032 to 119.752
     - 106.224 to 148.224
     - MY
   * - ``u_line_banks.g_bank[5].u_bank.u_macro``
     - fakeram_256x64
     - 129.762 to 146.482
     - 106.224 to 148.224
     - R0
   * - ``u_line_banks.g_bank[6].u_bank.u_macro``
     - fakeram_256x64
     - 152.064 to 168.784
     - 106.224 to 148.224
     - MY
   * - ``u_line_banks.g_bank[7].u_bank.u_macro``
     - fakeram_256x64
     - 178.794 to 195.514
     - 106.224 to 148.224
     - R0
   * - ``u_result.g_bank[0].u_bank.u_macro``
     - fakeram_256x64
     - 78.516 to 95.236
     - 2.160 to 44.160
     - MY
   * - ``u_result.g_bank[1].u_bank.u_macro``
     - fakeram_256x64
     - 105.246 to 121.966
     - 2.160 to 44.160
     - R0

Every macro has a 2 um halo. The channels, the gaps between pairs and the
strips at both ends of the band are blocked for cells from 2 um below the
band up to the core edge, and so is the result channel up to 2 um above the
result banks. They carry only routing, and since they are narrower than the
14 um that a row needs to get tap cells, no rows are left in them. Macros use
R0, MY, MX and R180 only, never R90, since their pins are on M4, which is
horizontal. Placement stops if a macro is not fixed inside the core in one
of these.

The layout scripts set no placement regions for the logic, so global
placement decides where it goes. In place-1 the tile writer and the
line-bank wrappers form a band just under the line banks, and the window's
registers sit east of the centre (x = 100 to 147, y = 49 to 90). The result
path and post-processing lie west of the result banks, next to the result
pins, with the tree, the sequencer and the configuration registers above
them. The ring node sits at the west edge beside its pins. The row slices do
not follow their banks: the registers of rows 0 to 2 are west of the centre,
those of rows 5 and 7 in the east, and those of rows 3, 4 and 6 in the
south-east beside the result banks. Keeping each row slice under its own
bank would need placement regions.

Pins are placed by interface as follows, at least 5 um from the die
corners. North and south pins are on M5, west and east pins on M4. The
integration notes (*Sweetpea-SCE integration*) list the ports of each
interface.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - allowed span
     - place-1
   * - tile slot r, ``tile_data[16r+15:16r]``
     - north
     - x span of line bank r
     - slot 0 at x = 5.1 to 21.5, slot 7 at x = 178.3 to 194.1
   * - ``tile_valid``, ``tile_ready``, ``tile_last``, ``tile_coef``
     - north
     - whole edge
     - x = 44.6 to 51.7
   * - ``clk``, ``rst_n``
     - north
     - 3 um either side of the core centre, x = 96.93 to 102.93
     - x = 97.4 and 97.3
   * - result stream, 131 pins
     - south
     - 20 um beyond the result banks on either side, x = 58.19 to 141.64
     - x = 58.3 to 76.1
   * - ring, 28 pins
     - west
     - whole edge
     - y = 55.6 to 60.9
   * - test and self-test, 21 pins
     - east
     - whole edge
     - y = 59.5 to 85.5, and ``scan_in`` at y = 5.1 to 144.8

The result pins were packed at the west end of their span, next to the
result path, rather than centred on the banks. The ``scan_in`` pins have no
load until the chains are stitched, so they are spread along the east edge
and will move.

Power grid and bumps
--------------------

Signals are routed on M2 to M7, and M8 and M9 carry power only. The grid is
laid out as follows, with every strap running the length of the core. The
positions are strap centres in die coordinates (n = 0, 1, 2 and so on).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - straps
     - vias to the layer below
   * - M1, M2
     - horizontal
     - 0.018
     - rails along the cell rows
     - M1 to M2 along the rails
   * - M5
     - vertical
     - 0.120
     - VDD at x = 2.46 + 5.4n, VSS 2.7 um east of each
     - stacked down to the M2 rails
   * - M6
     - horizontal
     - 0.288
     - VDD at y = 2.673 + 5.4n, VSS 2.7 um north of each
     - default cut arrays
   * - M7
     - vertical
     - 0.544
     - VDD at x = 3.16 + 10.8n, VSS 5.4 um east of each
     - cuts at a 0.078 um pitch
   * - M8
     - horizontal
     - 2.0 (the layer's widest)
     - VDD at y = 5 + 10n, VSS at y = 10 + 10n, with 3 um gaps
     - default cut arrays
   * - M9
     - vertical
     - 4.0
     - VDD at x = 5 + 10n, VSS at x = 10 + 10n, with 1 um gaps
     - cuts at a 0.114 um pitch

The default cut arrays of V6 and V8 break the spacing rules of the kit's
deck, so those two connections get explicit cut pitches. The M9 straps, 20
of VDD and 19 of VSS, are the block's power pins. The macros join the grid
where their M4 supply stripes meet the M5 straps, inside their 2 um halos.
In the grid of run flow-2 the VSS strap at x = 48.36 lies on the east edge
of line bank 1 and gets no via to the stripes there (55 places, reported by
the grid step). The other straps over that macro connect, and both rails
check as fully connected.

The package's bumps stand at a 50 um pitch in a checkerboard, with the first
VDD bump at (25, 25) from the die's lower-left corner. A bump pad is taken as
20 um across. The M8 and M9 straps are laid out from the bumps, with VDD on
every x and y of 5 (mod 10) and VSS between. A VSS pad therefore covers two
whole M9 straps of its rail, and a VDD pad one whole strap and half of each
neighbour, and the points of those straps inside the pad are its feed
points. On the die of 200.502 x 150.390 um twelve bumps land, all with their
pads wholly on the die, six for each rail, at x = 25, 75, 125, 175 and
y = 25, 75, 125. The next column (x = 225) and row (y = 175) lie off the
die. The bump map is given in the integration notes (*Sweetpea-SCE
integration*). Each rail's nearest bumps are 71 um apart.

The points farthest from their rail are die corners, the two east corners
for VDD and the two west corners for VSS.

.. list-table::
   :header-rows: 1

   * - die corner
     - nearest VDD bump
     - distance (um)
     - nearest VSS bump
     - distance (um)
   * - lower left (0, 0)
     - (25, 25)
     - 35.4
     - (25, 75) and (75, 25)
     - 79.1
   * - lower right (200.502, 0)
     - (125, 25)
     - 79.5
     - (175, 25)
     - 35.7
   * - upper left (0, 150.390)
     - (25, 125)
     - 35.6
     - (75, 125)
     - 79.2
   * - upper right (200.502, 150.390)
     - (125, 125)
     - 79.7
     - (175, 125)
     - 36.0

Static drop must be within 3% per rail at 1.25 times the peak-workload
power, each SRAM counting 2.0 mW. Drop scales with current, so that is 2.4%
at the workload's own power, which is the limit sign-off applies at the slow
corner. Its split over the grid is derived in "Sizes and margins".

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The estimate below counts a scan flop as SDFHx1 (0.365 um2) and any other
cell as 0.08 um2, the average of a mixed netlist in this kit.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells
     - area (um2)
   * - window
     - 1,920
     - 6,000
     - 1,027
   * - coefficient copies, active and shadow
     - 1,024
     - 2,200
     - 468
   * - 32 lanes
     - 2,900
     - 17,000
     - 2,187
   * - reduction tree and magnitudes
     - 500
     - 7,000
     - 703
   * - combine, round and clamp
     - 250
     - 1,800
     - 215
   * - tile input and line-bank interface
     - 1,050
     - 3,500
     - 579
   * - result path and output skid
     - 700
     - 2,300
     - 384
   * - sequencer
     - 200
     - 1,200
     - 153
   * - configuration, ring node, crossing
     - 350
     - 1,500
     - 220
   * - self-test and test
     - 200
     - 1,500
     - 177
   * - total
     - 9,094
     - 44,000
     - 6,113

The clock tree, hold buffers and repair add about 15%, which gives about
50,600 placed cells, close to the requirements' estimate of 50,000. The
hold buffers alone are about 3,700: five on each of the 740 macro inputs (64
data, 8 address, write enable and chip enable on each of the ten), which
need 50 ps of hold at every corner. This remains the estimate. The planned
size, which the frozen netlist measures, is given below.

The first synthesis (run synth-1) and the first placement (run place-1)
measured the following.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - synth-1
     - place-1
   * - cells
     - 44,000
     - 55,461
     - 59,296, plus 2,159 taps and end caps
   * - flops
     - 9,094
     - 11,102
     - 11,102, of which 11,097 scan flops
   * - clock gates
     -
     - 15
     - 15
   * - cell area (um2)
     - 6,113
     - 8,088.5
     - 9,187
   * - threshold flavours
     -
     - LVT 52,396, SLVT 3,050 (5.5%), RVT 15
     -

In place-1, placement adds 694 tie cells that hold the scan inputs until
the chains are stitched, about 3,100 cells (287 um2) from the timing-driven
repair inside global placement, and 18 buffers from design repair. The five
flops that place-1 left plain are those with an asynchronous set or reset
(the reset synchronizers and the first flop of the ring's core-reset flag),
which have no scan twin. Since run flow-1 the first stages of the three bit
synchronizers stay plain as well, so eight flops are left off the chains
and 11,094 are scan flops (runs flow-1 and flow-2). The run records (*Trial
synthesis and the number of lanes*, *First placement*) explain where the
netlist exceeds the estimate.

Planned size
~~~~~~~~~~~~

The block is planned at the size of the frozen netlist (commit 548c1f2),
not at the estimate. Synthesis reports 55,673 cells in its own count, with
11,102 flops and 8,172 um2 of cell area (run flow-2). The routed layout of
run flow-2 has 62,506 placed logic cells and 9,612 um2 (sign-off's figures
in run signoff-2), 25% above the estimate of 50,000. Two causes account for
most of the excess, and neither is padding:

* About 11,000 inverters. The kit's scan flop drives only an inverted
  output, and synthesis keeps each register's polarity from the RTL.
* 768 separate operand registers. Multiply and difference operands have
  registers of their own, so that the multipliers stay still during SAD.

The design is neither padded nor cut to meet the estimate. The
specification's limits plan 100,000 cells, twice the estimate, and sign-off's
size check allows 1.5 times that. The size check counts the synthesized
netlist without its 186 buffers and 2 tie cells, which gives 55,485 cells
against synthesis's own 55,673 (run signoff-2).

Outline
~~~~~~~

The estimate took the macros at 10 x 16.72 x 42.0 = 7,022 um2 and the cells
at 6,113 um2, so 53% utilization asked for a core of (6,113 + 7,022) / 0.53 =
24,780 um2. A 4:3 rectangle of that area is 182 x 136.08 um (504 rows of
0.27 um).

The floorplan script instead makes the die 4:3 and the core a margin
m = 2.16 um inside it, and solves for the die from the netlist's area. With
a die of 4k x 3k, the core must satisfy (4k - 2m)(3k - 2m) = (cell area +
macro area) / 0.53. For synth-1 that area is (8,088.5 + 7,022.4) / 0.53 =
28,511.1 um2, which gives k = 50.004 and a die of 200.015 x 150.011 um. The
core height is then rounded to whole rows, 540 rows of 0.27 um (145.800 um),
and the width to whole sites of 0.054 um over that height, 3,621 sites
(195.534 um). The die comes out at 199.854 x 150.120 um, a ratio of 1.3313,
with 28,508.9 um2 of core and 53.00% starting utilization.

The same solve on the netlist of run flow-1 ((8,165.6 + 7,022.4) / 0.53 =
28,656.6 um2) gives 541 rows (146.070 um) and 3,633 sites (196.182 um), a
die of 200.502 x 150.390 um (ratio 1.3332) with 53.00% starting
utilization. That outline was then fixed in the layout settings. The frozen
RTL (commit 548c1f2) gives a netlist of 8,172.1 um2 (run flow-2), which
measures 53.02% on the fixed outline.

The macro area here is the macros' outline, 7,022.4 um2. Synthesis reports
6,879.7 um2 for them, which is the area of their timing view, and that
figure is not used.

On place-1's die of 199.854 x 150.120 um, the macros with their halos, the
blocked band and the result channel took 10,750 um2 of the rows, which left
1,218,056 sites (17,759 um2), and 17,696 um2 of that was free of taps. The
cells of synth-1 filled 45.7% of the free area and the placed cells of
place-1 51.9%, against a target density of 0.65 for global placement.
Placed cells and macros together took 16,272 um2, which was 57% of the core
(run place-1). The sites and densities were not measured again on the
fixed outline, where the final layout of run flow-2 takes 16,698 um2 with
the macros (58%).

Stage timing
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a register-to-register stage has the
following time for logic and wire. The flop figures are SDFHx1 (RVT) from
the kit's slow library at a 20 ps clock slew and a 3 fF load, and taking 5%
of the whole period covers the derate of the data path and of the clock
tree's unshared part.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - -28
   * - 5% derate
     - -47
   * - clock to QN
     - -93
   * - setup
     - -35
   * - left for logic and wire
     - 740

The longest stage is expected to be round and clamp, at 650 to 700 ps. The
tree's last level spans about 90 um from each half to the centre, which
costs a few buffers of that budget.

Paths at the macros and ports use the same terms.

.. list-table::
   :header-rows: 1

   * - path
     - calculation (ps)
     - left for wire and logic
   * - macro read data to the wrapper's read register
     - 943 - 28 - 47 - 240 (218 with the 10% derate) - 35
     - 593 ps
   * - flop to macro input
     - 943 - 28 - 47 - 93 - 55 (50 with the 10% derate)
     - 720 ps
   * - tile stream input to its flop
     - 943 - 380 - 28 - 47 - 35
     - 453 ps
   * - flop to result stream output
     - 943 - 470 - 28 - 47 - 93
     - 305 ps
   * - ring port, either direction
     - 10,000 - 4,500 - 28 - 500 - 93
     - about 4.9 ns

Port budgets count from the mean clock arrival at the port registers, so the
clock tree's insertion delay does not come out of them.

IR drop
~~~~~~~

The 2.4% at the workload's own power is 15.1 mV at 0.63 V. We share it over
the grid's levels as follows, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - mV
     - set by
   * - bump feed points through M9 and M8
     - 0.9%
     - 5.7
     - strap width and pitch, pad feed points
   * - M7 to M5
     - 0.8%
     - 5.0
     - strap pitch over the window and lanes
   * - vias down to the M2 and M1 rails
     - 0.7%
     - 4.4
     - M5 strap pitch along the rails, via arrays
   * - total
     - 2.4%
     - 15.1
     - the specification's limit (3%, 18.9 mV, at 1.25 times the power)

For the top level we modelled each rail's M8 and M9 straps as one resistive
sheet with 2.0 ohm a square east-west and 1.0 north-south (0.4 ohm a square
metal, covered 2 um in 10 by M8 and 4 um in 10 by M9). It is fed at the
rail's M9 strap points inside its six pads, loaded evenly over the core with
45 mW, and solved by finite differences on a 0.25 um mesh. This gives at
worst 0.74% for VDD, at the east die corners, and 0.82% for VSS, at the west
corners, against the 0.9% share. The average over the core is about 0.31%
for VDD and 0.38% for VSS. This is an estimate of the top levels alone.

Sign-off's IR check measured the whole grid at the workload's activity with
the real feed points. At 76.38 mW the worst static drop is 1.52% on VDD and
1.84% on VSS, against the 2.4% limit (run signoff-2). The check gives only
the total, so the split over the levels above was not measured. The grid
description (*Sweetpea-SCE power grid*, section "Measured drop") gives the
details and the map.

Power
~~~~~

The peak workload is continuous 8 x 8 SAD search on noise-textured frames
with every lane and bank busy. A rough estimate at the slow corner follows.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - mW
   * - SRAMs
     - 10 x 2.0 mW, the specification's figure
     - 20
   * - clock tree and flop clocking
     - 9,100 flops x about 0.9 fJ a cycle (clock pin of about 0.45 fF,
       internal clock energy and the flop's share of the tree) x 1.06 GHz
     - 8 to 9
   * - logic and flop data
     - about 25,000 cells of window, selects, lanes and tree switching in
       about a quarter of the cycles at about 0.5 fJ a transition, more
       with glitches
     - 3 to 7
   * - leakage
     - mostly RVT and LVT cells (SDFHx1 leaks 3.6 nW in RVT and 151 nW
       in SLVT at SS, 100 C)
     - under 1
   * - total
     -
     - 31 to 37

We size the grid for 45 mW to leave margin over this estimate, which is
about 71 mA per rail at 0.63 V.

Sign-off measured the power at the peak window of the workload run, at the
slow corner with extracted parasitics (run signoff-2). Its total adds the
specification's 2.0 mW for each SRAM on top of the power that the SRAM
library itself gives, so the specification's own count is the standard
cells plus 2.0 mW an SRAM.

.. list-table::
   :header-rows: 1

   * - part
     - estimate (mW)
     - measured (mW)
   * - standard cells
     - 11 to 17
     - 26.74
   * - SRAMs, library power
     -
     - 29.64
   * - SRAMs, 2.0 mW each
     - 20
     - 20.00
   * - sign-off's total
     -
     - 76.38
   * - the specification's count (cells plus 2.0 mW an SRAM)
     - 31 to 37
     - 46.74

The specification's count came out at 46.74 mW, above the 45 mW that the
grid was sized for, because the standard cells draw 26.74 mW against the
estimate's 11 to 17. Sign-off took the drop at its own 76.38 mW, which is
1.63 times that count, and found 1.52% on VDD and 1.84% on VSS against 2.4%,
so the grid holds with margin at the measured power.

Idle power, with the core clock running, the ring active and no tile in
flight, comes from the always-open group (871 flops in run gates-probe-1,
about 0.8 mW by the same rate), the clock trunk to the gate cluster (under
0.1 mW), the ring domain (about 0.02 mW) and leakage. That is 1.1 to
1.9 mW, or 6 to 17% of the 11 to 17 mW of standard-cell power at full load,
against the 15% limit. The limit is therefore met only while leakage stays
low, which is why SLVT is used only on paths that need it and slack is
recovered to RVT after routing. The idle-power check (``make idle-power``)
measured 2.53 mW idle against 26.51 mW at the peak window for the standard
cells, a ratio of 9.5% (run flow-2). That meets the limit, so the
configuration registers stay on the always-open gate.

Power recovery (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes standard-cell power back on the same RTL, outline, pins,
macro places and grid. Its targets are at most 24.07 mW of standard cells at
the peak window (10% below release 1.0's 26.74 mW), at most 2.02 mW idle
(20% below 2.53 mW) with the 15% ratio, at least +20 ps of setup at SS and
+5 ps of hold at both corners in every mode, skew within 80 ps and fewer
cells than release 1.0's 62,506. ``make power-breakdown`` and
``make idle-power`` hold the two power targets, and sign-off's goals the
slack and the cell count. Two changes give the power:

* Register gating (see "Clock tree and gating"). 3,132 flops stop being
  clocked while their enables are low, and their recirculation muxes go.
* Threshold recovery. After the routed ECO, a stage of its own
  (``flow/recover.tcl``) swaps LVT cells to the RVT cell of the same
  footprint wherever every path through them keeps 23 ps of setup at SS in
  the router's timer (the 20 ps target and 3 ps for the layout's own
  extraction), with the test inputs free, so that the functional, shift
  and self-test paths count together. A second phase then swaps the SLVT
  cells that still keep that slack to LVT, each of which saves about as
  much leakage at SS as six LVT cells going to RVT. That phase came with
  release 1.6, whose base grade measured 2.026 mW idle against the 2.02 mW
  target without it (run record-1.6-1). The clock network and macros stay as
  they are. A flop is swapped only if every D and SI pin it
  captures on keeps 8.5 ps of hold at both corners, which is the 5 ps
  target plus the largest gap measured between the router's timer and
  sign-off's near the check (3.3 ps). The RVT scan flop's SI hold at FF is
  4.1 ps against 2.3 ps for LVT, so a flop on a tight link stays LVT.
  Synthesis still maps for speed with LVT first and SLVT on the late
  paths, and the repair stages aim at 25 ps of setup so that slack is left
  to recover.

The recovery is a stage of our own rather than the router's power recovery
(``repair_timing -recover_power``). The flow keeps RVT out of repair
wherever synthesis mapped to LVT, and the router's recovery works from setup
slack alone, with no hold floor at the D and SI pins of the flops that it
changes. Our stage swaps masters of the same footprint in place on the
routed layout and checks both. On a copy of release 1.1's routed ECO
database, with RVT allowed, 23 ps of setup margin and no downsizing, the
router's recovery changed no cell and left the standard-cell leakage at
0.758 mW, where ``flow/recover.tcl`` swapped 52,504 cells and brought it to
0.273 mW (run record "Router and sign-off timers on release 1.1", section
"Power recovery").

.. list-table:: Release 1.0 against release 1.1 (runs release-1.0 and release-1.1)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard cells at the peak window, sign-off (mW)
     - 26.74 (clock 4.46, sequential 13.31, combinational 8.96)
     - 21.88 (clock 4.45, sequential 10.33, combinational 7.10)
   * - idle standard-cell power and ratio, ``make idle-power``
     - 2.53 mW, 9.5%
     - 1.88 mW, 8.5%
   * - logic cells, placed
     - 62,506
     - 59,731
   * - threshold flavours of the routed logic cells
     - SLVT 1.97%, LVT 98.01%, RVT 0.02%
     - SLVT 2.51%, LVT 9.56%, RVT 87.93%
   * - sign-off's total, with 2.0 mW an SRAM added
     - 76.38 mW
     - 71.52 mW

The idle check of run release-1.1 started its simulation from unknown
states, and 13,390 nets behind registers that the workload never loads
stayed unknown through the peak window. Since release 1.2 the check starts
the cells at random levels, and on the same layout it reads 22.40 mW at the
peak window and 1.90 mW idle, 8.5% (record *Unknown nets in the idle-power
check*). Both targets still hold.

The saving shows in the sequential part, where sign-off counts the flops'
clock pins, and in the combinational part, where the muxes were. The clock
network stays at 4.45 mW, since the 203 inferred gates and the trees
behind them are part of it.


Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 adds the second-best cost (section "Second-best cost (release
1.2)") as a functional ECO on release 1.1's final layout. The frozen RTL,
testbench, model and stage scripts stay as they are, so make still builds
release 1.1. The change stands as patches in ``eco/`` (RTL, model and bench),
which ``make eco-src`` applies to a copy under ``build/eco/src``. The copy is
synthesized with the frozen script and settings (``make eco-synth``), and
the ECO stages run on release 1.1's ``6_final.odb`` in ``build/eco/pnr``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - cones
     - ``scripts/eco_cones.py``
     - compares the patched netlist with the frozen one and release 1.1's
       final netlist, and writes the edits
   * - ``eco_1_patch``
     - ``flow/eco_patch.tcl``
     - copies the cones in, rewires the changed registers, sweeps the cells
       left without a load, hooks up clocks and scan links, first places
   * - ``eco_2_place``
     - ``flow/eco_place.tcl``
     - takes the fillers out and legalizes the new cells with release 1.1
       locked
   * - ``eco_3_route``
     - ``flow/eco_route.tcl``
     - routes the touched nets around the wires that stand
   * - ``eco_4_repair``
     - ``flow/eco_repair.tcl``
     - repairs setup and hold on extracted wires with release 1.1's cells
       kept from repair, pads scan inputs
   * - ``6_final``
     - ``flow/eco_final.tcl``
     - restores the fillers, checks release 1.1 against its own record,
       writes the chain table, the netlist and the SPEF

A register is new when the patched netlist names it and the frozen one does
not, and changed when its next state reads a new register. For the second-
best cost that gives 100 new registers (``second_cost_q``,
``second_valid_q``, bits 58:34 of both ``bank_record`` words and
``record_second``) and 75 changed ones (bits 88:64 of the three skid
entries). Each one's fan-in cone is copied from the patched netlist up to
registers, ports and macros, and the boundary nets are found by register
name in release 1.1's layout. The equivalence check of sign-off proves the
result against the patched netlist, so a register missed by this rule would
fail there.

Clocks follow the patched netlist (review row P16). Its gates are matched to
release 1.1's by the registers that share them. A new bit fills a gate of
its own enable up to 16 sinks, and the rest get a new gate that takes the
enable, clock leaf and test enable of that gate. A gate whose registers are
all new is copied with its enable cone and hung on a leaf of its root gate,
beside the nearest inferred gate of that root, one new gate to a leaf. No
leaf of release 1.1 gains more than five sinks.

The cones read each net of release 1.1 through one buffer (a tap, BUFx2
SLVT) placed at the net's driver. The cells of release 1.1 cannot be sized
in the ECO, and without the taps the new loads took up to 70 ps from their
paths. The scan flop has only an inverting output, so the new flops join
the chains as runs after a flop of their own leaf, or of the gate whose leaf
they took, and the chain table of the final netlist is written again and
checked against the netlist's own links and polarity.

Repair keeps release 1.1's cells locked and untouched, and may only add
buffers and size the ECO's own cells. It works on every path, so the paths
through a leaf that gained sinks are repaired too. The margins come from the
timer gap measured on release 1.1's layout (run record "Router and sign-off
timers on release 1.1"). Data pins keep 7 ps of hold and scan inputs 8 ps,
and setup aims at the 25 ps of release 1.1.

Bounds of the ECO
^^^^^^^^^^^^^^^^^

The patch's own synthesized size is 669 cells: the 564 cells of the copied
cones, 100 registers and 5 clock gates, with 371 boundary nets. Sign-off's
frozen figures are bounded from it in the ECO's configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells moved, cells resized
     - 0
     - release 1.1 is locked and kept from repair
   * - cells added
     - 1,375
     - the 669 cells, one tap for each boundary net (371), and repair of up
       to half the patch (335)
   * - cells removed
     - 564
     - a swept cone is at most as large as the cones that replace it
   * - nets rerouted
     - 5,352
     - about two nets a patch cell (the edit touched 1,302 nets), and up to
       three times as many neighbours that the detailed router moves aside

Every target of release 1.1 holds for release 1.2 as well: setup of at least
+20 ps at SS and hold of at least +5 ps at both corners in every mode, at
most 24.07 mW of standard cells at the peak window and 2.02 mW idle, skew
within 80 ps, SLVT at most 28%, at most 62,505 placed cells, and the
floorplan, chain, shift, capture and reset checks on the ECO's layout.

Release 1.3 spare cells
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds spare cell groups to release 1.2's final layout, so that a
fix found after the base masks are made can be done in metal alone. The
function, release 1.2's cells and places, nets, clock tree, scan chains,
pins, outline, macros and grid stay as they are. The stages run on release
1.2's ``6_final.odb`` in ``build/spares/pnr`` after make has rebuilt releases
1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - plan
     - ``scripts/spare_plan.py``
     - picks the grid points and, for each group, filler gaps near its point,
       and lists the fillers under them
   * - ``spare_1_place``
     - ``flow/spare_place.tcl``
     - removes those fillers, places the spares and tie cells and ties every
       spare input to its group's tie net
   * - ``spare_2_route``
     - ``flow/spare_route.tcl``
     - routes the tie nets around the wires that stand
   * - ``6_final``
     - ``flow/spare_final.tcl``
     - checks release 1.2's cells against their record, writes the spare
       table, the netlist and the SPEF

Each group holds two INVx2, one BUFx4f, two NAND2xp5, two NOR2xp33, one
AOI22xp5, one OAI22xp5, one XOR2xp5, one scan flop SDFHx1 and one TIELOx1,
all RVT. The mix covers the usual control fixes: an inverter pair or buffer
for a delay or a polarity, two-input gates for a qualifier, the AOI and OAI
for a select, the XOR for a compare bit, and the flop for a new state bit.
RVT is used because the spares never switch and only leak. Every spare input
(the flop's CLK, D, SI and SE included) is on the group's tie net, driven by
the group's TIELOx1, and every output is open. A spare flop is therefore in
no chain and on no clock net, and adds no clock sink.

The groups stand on a staggered grid with a pitch of 20 um along the rows.
Six rows of groups run 19.4 um apart, from 1 um under the top edge of the
cell rows, which end 2 um below the line-bank band (the band row), down to
4 um above the lowest cell row, and every other row is shifted by half a
pitch. A grid point on or within 2 um of a macro is
dropped. Three more groups are placed at the mean place of the register
file's flops, of the result skid control's (``skid_count``,
``result_valid_q``, ``stage_valid`` and ``beat_credits`` of the result unit)
and of the post unit's, where control fixes land. After that the plan adds
a group at the logic cell farthest from a spare of some type, until every
logic cell is within 18 um of a spare of each type, 2 um under the bound of
the check below.

A group's flop and tie cell go side by side into the filler gap nearest the
grid point, and the other spares into the gaps nearest the tie cell, within
4 um, else 8 or 12 um. A spare takes a place only where every site under it
is a filler and both its edges fall on filler edges, so that no filler is
cut and none has to be added. A place is refused when a routed M1 shape
would lie inside the spare, or when an input pin has no M2 track over it
that is free of other nets' wires and vias, since the router could not
reach it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
   * - grid points
     - 60 on the grid, 3 doubled
   * - points dropped
     - 6 on macros, 1 without a free gap (the south-west corner)
   * - groups
     - 60: 9 on the band row, 44 on the grid, 3 doubled, 4 added for reach
   * - spare cells
     - 660, with 60 tie cells
   * - share of placed cells
     - 720 of 61,364 (1.2%)
   * - share of cell area
     - 70.9 um2 of about 9,456 um2 (0.75%)
   * - fillers removed
     - 2,460
   * - places refused by the plan
     - 115, each for a blocked input pin
   * - largest distance from a logic cell to a spare of some type
     - 14.65 um in the plan

Spares are found by their connections, never by their names: a cell whose
outputs are all open and whose every input is on a net driven only by a tie
cell. The own checks count them apart and hold every other cell to the chain,
clock and floorplan rules as before. Subsection "Spare checks" below lists
the checks of the spares themselves.

Spare checks
^^^^^^^^^^^^

``scripts/spare_cells.py`` finds the spares for every own check. A tie net
is a net driven only by one tie cell (its LEF class), a spare is a cell whose
every input is on a tie net and whose every output is open, and the spares on
one tie net form a group. Names are never read, so the flops of the tile
input that carry ``spare`` in their names are ordinary flops. The chain
trace, the floorplan check and the shift and capture simulations leave the
spares out and print their count, and hold every other flop to a chain and
to a clock from a port or a gate as before. A spare flop whose output drives
a load is no longer a spare and must be on a chain.

``make spare-check`` (``scripts/spare_check.py``) adds four checks on
release 1.3's netlist and DEF:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ties
     - a cell has every output open and an input that is not on a tie net,
       or a tie net of spares reaches anything but spares
   * - clock
     - a spare, or any cell with every output open, has an input on a net
       of the ``clk`` or ``ring_clk`` tree (traced through buffers,
       inverters and clock gates)
   * - distance
     - a logic cell is more than 20 um (centre to centre) from the nearest
       spare of some type of the mix, or a group of the spare table is not
       in the layout at its recorded places; the largest distance is
       printed
   * - unchanged
     - a component of release 1.2 changed master, place or orientation or
       is gone without a spare over it, a net of release 1.2 changed its
       connections, or a new component or net is not a spare, tie cell or
       tie net

It also compares the spares found in the netlist with those in the DEF, and
the pins and die area with release 1.2's. Each check is seen to fail on a
bad input of ``tests/cases/``: a spare flop stitched into a chain, a spare
with one input untied, a spare flop clocked from a leaf, a group taken out
of the layout (the largest distance then rises to 20.87 um) and a cell of
release 1.2 moved.

Bounds of release 1.3
^^^^^^^^^^^^^^^^^^^^^

Sign-off's configuration of release 1.3 keeps ports, pins, pin order,
outline, placement, clock tree and logic of release 1.2's final DEF, with the
spares, tie cells and tie nets (``spare_g*``) under the exceptions. Its
frozen figures are bounded as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells moved, resized, removed
     - 0
     - spares take filler sites only, and fillers are not compared
   * - cells added
     - exactly 720
     - 60 groups of 11 spares and a tie cell
   * - nets rerouted
     - 180
     - the 60 tie nets, and up to two neighbours for each that the detailed
       router moves aside (measured: 38 neighbours for 60 tie nets, against
       709 for 1,302 touched nets in release 1.2)

Every target of release 1.2 holds for release 1.3 as well, re-timed and
re-measured on the layout with spares: setup of at least +20 ps at SS and
hold of at least +5 ps at both corners in every mode, at most 24.07 mW of
standard cells at the peak window and 2.02 mW idle, skew within 80 ps, SLVT
at most 28%, at most 62,505 placed cells, static drop within 3%, and the
floorplan, chain, shift, capture and reset checks.

Release 1.4 metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes two register fields, and only the metal masks are made
again. ``ID[7:0]`` becomes the metal revision, so ``ID`` reads 0x53500101,
and ``STATUS[5]`` is a sticky result-stall flag. The interface (section
"Registers") defines both, with examples. Every cell, filler and tap of
release 1.3 keeps its master, place and orientation, the edits rewire pins
onto release 1.3's spare cells, and only the nets whose pins change are
routed again, with every other wire held.

The flag's register is a spare scan flop, which has no reset pin. Its data
input is therefore gated with the synchronized core reset, and the flag is
cleared at every ``clk`` edge while the core is in reset. The synchronizer
holds that reset for two ``clk`` edges after ``rst_n`` rises, so the flag is
clear when the logic leaves reset even if the clock was stopped while
``rst_n`` was low. No ring access can read ``STATUS`` during the reset, and
``result_valid`` is forced low then.

The change is a second set of patches in ``eco/metal`` (RTL, model and
bench), applied after release 1.2's to a copy under ``build/metal/src``. The
RTL adds ``stall_q`` to the register file, set by ``result_valid_q`` and
``~result_ready``, and the new ``ID`` constant. The bench adds the test
``metal_revision``, which runs after the memory self-test in the same run,
because the bench has the twelve runs that sign-off allows. The stages run on
release 1.3's ``6_final.odb`` in ``build/metal/pnr`` after make has rebuilt
releases 1.1 to 1.3:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - compare
     - ``scripts/metal_diff.py``
     - the next-state function of every register of release 1.3's netlist
       against the patched synthesis
   * - map
     - ``scripts/metal_map.py``
     - finds the tap nets by their function, maps each gate of the edits
       onto a spare and writes the edit table
   * - ``metal_1_edit``
     - ``flow/metal_edit.tcl``
     - moves each pin of the edit table from its old net to its new one
   * - ``metal_2_route``
     - ``flow/metal_route.tcl``, ``scripts/def_splice.py``
     - routes the changed nets with every other net held, and splices their
       wiring into the edited DEF
   * - ``metal_3_routed``
     - ``flow/metal_check.tcl``
     - reads the spliced DEF back and traces every changed net pin to pin
   * - ``6_final``
     - ``flow/metal_final.tcl``
     - checks release 1.3's cells and the edits, writes the netlist and
       SPEF; make then writes the chain table from the netlist

Changed registers
^^^^^^^^^^^^^^^^^

A tool that looks for new registers in a cone misses the ``ID`` change,
because a new constant adds no register to ``rdata_q[0]``'s cone. The
compare stage therefore simulates the next state of every register of both
netlists from the same values of every register, input and macro output, in
five passes of 8,192 patterns (ones at even odds, in 1/8 and 1/32 of the
patterns, and zeros in 1/8 and 1/32), with ``scan_en`` and ``test_mode`` at
0. The uneven passes reach decodes such as the all-zero address, which even
odds hit in 1 of about 4,000 patterns. It found ``rdata_q[0]`` (36
differing patterns, all in the uneven passes) and ``rdata_q[5]`` (3) changed
and ``stall_q`` added, of 11,202 registers. A simulation cannot prove that
the other registers are unchanged, but the same comparison of release 1.4's
final netlist with the patched synthesis (``make metal-verify``, with the
used spare flop taken as ``stall_q``) finds no register differing, and
sign-off's equivalence and RTL checks prove the final netlist.

Edits
^^^^^

Each change is made by difference at the gates ahead of the register,
through an input that arrives early. The path from the access decode and the
reset into ``rdata_q`` is among the block's slowest in the router's timing,
which leaves ``test_mode`` free. A gate after the existing ones lost 30 ps
there at the slow corner, and a term that carried the reset lost 107 ps (see
the record of the ECO). The register loads when ``L = read & ~rst`` is high.
Write ``T_id = read & select_id`` and ``T_st = read & select_status &
flag``.

* ``rdata_q[0]`` reads ``~((A1 | A2) & B)`` of an OAI21, whose ``B`` is an
  AO32 ``P | ~L``, with ``P`` the product of its A inputs. ANDing ``P``'s
  first input with ``~select_id`` gives ``D | (L & select_id)``, the new
  bit 0.
* ``rdata_q[5]`` reads an inverter of an OA332 ``(~L | A2 | A3) & (B1 | B2 |
  B3) & (C1 | C2)``. ANDing ``A2`` and ``A3`` with ``~T_st`` gives ``D |
  (L & select_status & flag)``.
* Neither term needs the reset, because ``~L`` is high while the core is in
  reset.
* The flag's next state is ``~rst & (stall | flag & ~(read &
  select_status))`` with ``stall = result_valid_q & ~result_ready``, so a
  stall in the read's cycle sets it again.

.. list-table:: Edits of release 1.4, generated by ``scripts/metal_map.py``
   :header-rows: 1

   * - edit
     - gate
     - spare
     - inputs
     - output
   * - ``ID``
     - INVx2
     - ``spare_g31_inv0``
     - ``_027834_`` (the AO32's first product input)
     - ``metal_id_product_n``
   * - ``ID``
     - NOR2xp33
     - ``spare_g31_nor1``
     - ``metal_id_product_n``, ``_026757_`` (``select_id``)
     - ``metal_id_product``, to the AO32's ``A1``
   * - ``STATUS``
     - NAND2xp5
     - ``spare_g31_nand0``
     - ``_026760_`` (``read``), ``_027715_`` (``select_status``)
     - ``metal_status_read_n``
   * - ``STATUS``
     - NOR2xp33
     - ``spare_g39_nor1``
     - ``metal_flag_n``, ``metal_status_read_n``
     - ``metal_status_term`` (``T_st``)
   * - ``STATUS``
     - INVx2
     - ``spare_g39_inv0``
     - ``_046851_`` (the OA332's ``A2`` and ``A3``)
     - ``metal_status_value_n``
   * - ``STATUS``
     - NOR2xp33
     - ``spare_g39_nor0``
     - ``metal_status_value_n``, ``metal_status_term``
     - ``metal_status_value``, to the OA332's ``A2`` and ``A3``
   * - flag
     - BUFx4f
     - ``spare_g43_buf0``
     - ``net4289`` (``result_ready`` behind its input buffer)
     - ``metal_ready``
   * - flag
     - NOR2xp33
     - ``spare_g43_nor1``
     - ``_008827_`` (``~result_valid_q``), ``metal_ready``
     - ``metal_stall``
   * - flag
     - INVx2
     - ``spare_g43_inv0``
     - ``metal_flag_n``
     - ``metal_flag``
   * - flag
     - AOI22xp5
     - ``spare_g43_aoi0``
     - ``metal_flag``, ``metal_status_read_n``; ``metal_stall`` twice
     - ``metal_flag_hold_n``
   * - flag
     - NOR2xp33
     - ``spare_g43_nor0``
     - ``net8546`` (``rst``), ``metal_flag_hold_n``
     - ``metal_flag_d``
   * - flag
     - SDFHx1
     - ``spare_g43_flop0``
     - ``CLK`` on ``clknet_leaf_29__011743_``, ``D`` on ``metal_flag_d``,
       ``SE`` on ``net2275`` (``scan_en``), ``SI`` on ``_008827_``
     - ``QN`` on ``metal_flag_n``

Besides the spares' pins, four pins of release 1.3's cells move: the AO32's
``A1`` and the OA332's ``A2`` and ``A3`` to the new nets above, and the
``SI`` of ``u_result.beat_credits[0]`` to ``metal_flag_n``, which puts the
flag into chain 4 right behind ``result_valid_q`` on the same leaf. The
edit table ``build/metal/pnr/metal_edits.tsv`` lists all 40 pins. The map
finds each tap net by simulating every net whose support lies within the
request registers, the address, the reset synchronizer and ``rst_n`` over
all 8,192 values of those, and takes a net equal to the function named.
Where several nets qualify (31 for ``rst``) it takes the one nearest the
spare.

Each gate takes the nearest spare of its type, from the edit's anchor (the
AO32, the OA332 or ``result_valid_q``), whose every used pin, outputs
included, has an M2 track over it free of wires that stay, and whose use
still leaves every logic cell within 20 um of a spare left of its type. The
flag's flop is on the ungated leaf of ``result_valid_q`` and ``skid_count``,
which reads ``result_ready`` too, so it is a port register inside the
port-register window and keeps its clear while ``result_clk`` is stopped.
Used spares' unused inputs stay on their tie net.

Routing with every other wire held
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The detailed router moves neighbours of the nets it routes, clock trunks
included, even where their wires are marked fixed. The route stage therefore
starts a scratch session from the edited DEF, turns every net outside the
changed list into special wiring with its shapes as they are, and routes the
changed nets alone between them. A changed net of release 1.3 keeps its
wires, and the router adds a branch to a new pin and trims the stub of a pin
that left. The clock leaf ``clknet_leaf_29__011743_`` thus keeps all 116 of
its routing lines and gains 4 for the flag's ``CLK``. The changed nets'
entries are then spliced into the edited DEF, and every other line of it is
release 1.3's. The splice fails if a changed net is unrouted, and a
comparison with release 1.3's DEF fails unless exactly the changed nets
differ.

Checks of release 1.4
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``make metal-spare-check`` (``scripts/spare_check.py --edits``)
     - a row of the edit table names a cell that is no spare of release 1.3,
       a spare is used under two edits, a cell of release 1.3 changed,
       the nets whose connections changed are not exactly the table's, a
       spare left is no longer tied, or a logic cell is more than 20 um from
       a spare left of some type (the largest distance is printed)
   * - ``make metal-gds-layers`` (``scripts/gds_layers.py``)
     - any cell's layout or any instance other than a via changed against
       release 1.3's GDS, a layer below M1 changed, or a wire of a net outside
       the edit table changed; it lists the changed layers and their area
   * - ``make metal-verify``
     - a register's next state in the final netlist differs from the
       patched synthesis
   * - splice and comparison (``scripts/def_splice.py``)
     - a changed net is not routed, or a net outside the list differs from
       release 1.3's DEF
   * - read-back (``flow/metal_check.tcl``)
     - a changed net is open, or its wire touches another cell's pin

Each is seen to fail on a bad input of ``tests/cases/``: a gate on a cell
that is not a spare, a spare used twice, a used spare missing from the
table, an unlisted changed net, a moved cell and a front-end shape in the
GDS, a wire of another net in the GDS, an unrouted net, a wire of an
unchanged net moved, a stale tie-net wire, and an edit undone in the
netlist.

Bounds of release 1.4
^^^^^^^^^^^^^^^^^^^^^

Sign-off's configuration of release 1.4 keeps ports, pins, pin order,
outline, placement and base layers of release 1.3's final DEF, and the clock
tree with the flag's flop under the exceptions, since it is a new clock
sink. Logic is not kept, because the function changes, and equivalence with
the patched RTL covers it.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells moved, resized, added, removed
     - 0
     - the edits only rewire pins
   * - nets rerouted
     - 25
     - the nets whose pins the edits change: 13 of release 1.3 (3 tie nets,
       the clock leaf, a ``scan_en`` net, the 2 nets that lose the rewired
       pins and 6 tapped nets) and 12 new ones

Every target of release 1.3 holds for release 1.4, re-timed and re-measured
on its layout, and the largest distance to a spare left stays within 20 um.

Release 1.5 fast grade
~~~~~~~~~~~~~~~~~~~~~~

The fast grade is a speed grade of release 1.4 for the SoC's high-frame-rate
part, with ``clk`` at 855 ps (1.17 GHz). It has release 1.4's function,
registers and cycle counts at every port, and release 1.1's outline, pin
places, pin order, macro places and grid, so it takes the base grade's place
in the SoC floorplan. It is a new layout on every layer under the sign-off
level ``sweetpea_fast``, whose limits are the base grade's with the core
clock at 855 ps in ``func`` and ``mbist``. The port budgets stay 380 ps, 470
ps and 4.5 ns, since they stand for the SoC's wiring and the neighbouring
blocks. The base grade (releases 1.1 to 1.4) is built as before.

Grade field
^^^^^^^^^^^

Software told by the integration notes compares ``ID[31:8]`` with 0x535001,
so a driver for the base grade must accept the fast grade, which has the
same function and registers. ``ID`` therefore reads 0x53500101 on the fast
grade as on release 1.4, and ``ID[7:0]`` = 0x01 still says that
``STATUS[5]`` is there. The grade is a read-only register of its own,
``GRADE`` at address 0x26, whose bits 7:0 read 0x01 on the fast grade. On
the base grade the address is unused and reads 0, so ``GRADE`` = 0 names the
base grade (943 ps). Writes to ``GRADE`` are no-ops, like writes to any
read-only register.

Sources
^^^^^^^

The fast grade's patches stand in ``eco/fast`` and are applied after release
1.2's and release 1.4's to a copy under ``build/fast/src``.
``design.patch`` sets the core clock of the design description to 855 ps
and names the fast grade's functional constraints in it, ``rtl.patch``
adds ``GRADE`` and restructures the result skid (below), and the bench and
model patches add the test ``grade``. The netlist is synthesized from the
copy with the same script at 855 ps (``constraints/sweetpea_fast_func.sdc``),
and release 1.1's stage scripts lay it out under ``build/fast/pnr`` with the
sources, the constraints and the results folder as parameters. Release 1.3's
spare stages then place the spare groups in its final layout under
``build/fast/spares``, which is the layout that sign-off judges.

Result skid
^^^^^^^^^^^

A trial synthesis of release 1.4's RTL at 855 ps left ``result_ready``
239 ps short at the skid's entries (run record *Fast grade at 855 ps*).
The port reached every entry's select through a 132-load gate and a
105-load buffer, because a push went to the entry that the count minus this
cycle's pop gave, and a pop shifted all three entries. ``result_ready``
cannot be registered instead, because ``result_data`` is the skid's first
entry: a register that cannot see this cycle's ready can only drop
``result_valid`` in the next one, which gives one beat every two cycles.

The fast grade's skid is therefore an output word (the head) with a queue of
two entries behind it. ``result_ready`` reaches only the head's load
enable, the queue's count and pointers, the credits and ``result_valid_q``,
and every data select comes from registered state. While the queue holds a
beat the head takes the oldest one, otherwise it takes the push itself. A
push is written into the queue entry at the registered write pointer in
every cycle, and the pointer moves on only where the head did not take the
push. The head is valid whenever the queue holds a beat, so head and queue
hold at most the three beats that the credits allow. The order of the beats,
``result_valid`` and every cycle count at the port are those of release 1.4.
The stall flag ``STATUS[5]`` still reads ``result_ready`` directly.

Timing at 855 ps
^^^^^^^^^^^^^^^^

The terms are those of section "Stage timing" at the shorter period. The 5%
derate is 43 ps.

.. list-table::
   :header-rows: 1

   * - path
     - calculation (ps)
     - left for wire and logic
   * - register to register
     - 855 - 28 - 43 - 93 - 35
     - 656 ps (740 ps at 943 ps)
   * - tile stream input to its flop
     - 855 - 380 - 28 - 43 - 35
     - 369 ps
   * - flop to result stream output
     - 855 - 470 - 28 - 43 - 93
     - 221 ps
   * - ``result_ready`` to its registers
     - 855 - 470 - 28 - 43 - 35
     - 279 ps

LVT may be used everywhere and SLVT on at most 28% of the cells. The flow's
repair may use both, and the threshold recovery then swaps LVT cells back
to RVT, and SLVT cells to LVT, wherever every path keeps 23 ps of setup at
SS, as in the base grade. Synthesis is held to the outline's starting utilization of
53.02%, so that closure comes from thresholds, placement and the skid
change rather than from upsizing. The fast grade's netlist has 7,849.2 um2
of cells, which with the macros' 7,022.4 um2 fills the core's 28,656.3 um2
to 51.90%.

Sign-off holds ``test_mode`` and ``scan_en`` at 0 in the functional and
self-test modes, which every functional use of the block keeps. It times
``scan_en`` in shift, at the tester's 10 ns with the test ports' 40% input
delay, which leaves 5,972 ps after the uncertainty, and it times no change
of ``test_mode``, which is static within a test. Left free at the core
period with the test ports' 40% input delay, which no mode times, the paths
from the two inputs are the worst of the whole layout after the tree at
855 ps (+19.7 ps for ``scan_en`` and +21.1 ps for ``test_mode``, where the
same netlist and floorplan with the two held read +40.0 ps, record *Fast
grade at 855 ps*), and repair and the threshold recovery would work for
them. The fast grade's functional and self-test constraints therefore give
those paths 7 core cycles in the flow: 7 x 855 - 342 - 28 = 5,615 ps, within
sign-off's figure for ``scan_en``, with the hold check kept at the launch
edge. Holding them by case analysis in the flow as
well was tried first, and a held net gets no design-rule repair: 76
scan-enable pins came out at 0.329 ns of slew at SS against the 0.32 ns
limit. Cutting the paths instead leaves the scan-enable pins unconstrained,
which the placement stage refuses. The hold checks at the scan inputs stay
in place either way, and the flow's scan-link pass pads every SI pin under
8 ps at either corner as in the base grade.
``mbist_en`` stays free in the flow, so that one scene covers both modes.

Power and size
^^^^^^^^^^^^^^

Dynamic power rises with the clock by 943 / 855 = 1.103, and leakage does
not. Release 1.1's targets are 24.07 mW of standard cells at the peak window
and 2.02 mW idle, of which about 0.27 mW is leakage at SS. At SS an SLVT
cell leaks about six times an LVT cell and forty times an RVT cell (INVx2:
77.6, 12.3 and 1.9 nW), which is about 45 uW for each 1% of the cells in
SLVT. We allow 10% of the cells in SLVT for the late paths, 0.45 mW. The
fast grade's targets are therefore

* standard cells at the peak window: (24.07 - 0.27) x 1.103 + 0.27 + 0.45 =
  26.97 mW, held by ``make power-breakdown``;
* idle at 855 ps: (2.02 - 0.27) x 1.103 + 0.27 + 0.45 = 2.65 mW, with the
  15% ratio, held by ``make idle-power``;
* idle at 943 ps, for a preview that runs the fast grade at the base clock:
  2.02 - 0.27 + 0.27 + 0.45 = 2.47 mW, held by ``make idle-power-base-clock``.

The spare groups add 720 cells, as in release 1.3. Release 1.1's bound of
62,505 placed cells also bounded releases 1.3 and 1.4 with their spares, and
the fast grade keeps it. At 855 ps the SRAMs keep their 2.0 mW each, and
the grid is release 1.1's, whose drop at the fast grade's peak power must
stay within the locked 2.4%.

Bounds and targets of release 1.5
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's configuration (``signoff/sweetpea_fast.toml``) keeps the ports,
pins, pin order and outline of release 1.4's final DEF, and the floorplan
check holds the macro places, orientations and keep-outs. Everything inside
the outline is new.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - held by
   * - setup at SS, every mode
     - at least +20 ps
     - sign-off's goals
   * - hold at SS and FF, every mode
     - at least +5 ps
     - sign-off's goals
   * - placed cells
     - at most 62,505
     - sign-off's goals
   * - starting utilization
     - at most 53.02%
     - ``make check-floorplan``
   * - SLVT share
     - at most 28%, given as a figure
     - ``make vt-share``
   * - clock skew over all core sinks, SS and FF
     - within 80 ps
     - ``make clock-skew``
   * - standard cells, idle
     - 26.97 mW, 2.65 mW and 15% at 855 ps
     - ``make power-breakdown``, ``make idle-power``
   * - spare coverage
     - within 20 um of every logic cell, for each type
     - ``make spare-check``
   * - every limit of the fast grade's specification limits
     - as locked
     - sign-off

Release 1.6 repair
------------------

Release 1.6 mends four faults of the RTL in both grades and lays each grade
out afresh. The rules that the repair builds are given above: the two port
flops in "Resets", the commit against stream coefficient beats in
"Coefficient swap", the settings that a tile keeps in "Sequencing", and
``STATUS.busy``, which now counts the input's tiles whose last column the
engine has not taken, in the interface description, section "Registers".
The repair stands as patches in ``eco/fix``. They apply after release 1.4's
patches for the base grade and after the fast grade's patches for the fast
grade, and the RTL patch touches only files that the fast grade's patches
leave alone.

The repair adds 38 registers: the two port flops, the segment height of
each of the seven pipeline stages (14) and the settings of the tile in
progress (22), with their selects. In metal alone that would take 38 of the
60 spare flops, one from most groups across the die, leave too few for a
later fix, and put the two port flops wherever a spare happens to be rather
than at the stream edges, and the two port flops need an asynchronous
reset, which no spare has. A functional ECO of the release 1.2 kind would be
needed twice, once for each grade, with the new port paths fitted into
layouts closed without them. Both grades are
therefore laid out again from their sources with the flow of the fast
grade: release 1.1's stage scripts with release 1.4's pins from the
committed table, then release 1.3's spare groups in the final layout. The
stages, patches and configurations of releases 1.2 to 1.4 stay in the
repository but no longer build a delivered layout.

Bounds and targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of release 1.4 holds for the base grade and every target of
release 1.5 for the fast grade, with the same figures: +20 ps of setup at SS
and +5 ps of hold at SS and FF in every mode, at most 62,505 placed cells,
at most 53.02% starting utilization, at most 28% of the cells in SLVT, at
most 80 ps of clock skew, every logic cell within 20 um of a spare of each
type, and the standard-cell and idle power targets of sections "Power" and
"Release 1.5 fast grade". The outline, pins, macro places, grid and bumps
are release 1.4's in both grades, and sign-off holds the fast grade's ports,
pins, pin order and outline to the base grade's final DEF.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``sweetpea``
   * - modes
     - ``func``, ``shift``, ``mbist`` (capture has no timing run)
   * - clocks
     - ``clk``, ``ring_clk``
   * - resets
     - ``rst_n``, ``ring_rst_n``
   * - port prefixes
     - ``tile_``, ``result_``, ``ring_``, ``scan_``, ``mbist_``, and
       ``test_mode``
   * - throughput figures
     - ``sad_cycles_per_candidate``, ``kernel_cycles_per_output``,
       ``row_cycles_per_step``
   * - latency figures
     - ``steer_latency_cycles``, ``best_update_cycles``

References
----------

.. [CE] W. Qadeer, R. Hameed, O. Shacham, P. Venkatesan, C. Kozyrakis and
   M. Horowitz, *Convolution Engine: Balancing Efficiency & Flexibility in
   Specialized Computing*, Stanford University.
