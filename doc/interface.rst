Sweetpea-SCE interface
======================

This page defines what is seen at the ports of ``sweetpea`` and in its
registers, closely enough to verify the block from it. The engine's
arithmetic and scheduling are defined in the specification (sections
"Operations" and "Sequencing"); this page repeats only what a user must
program or observe.

Ports
-----

Every stream, ring and self-test input is captured by a flop at the first
clock edge after it arrives, and none reaches an output without passing a
flop. Five inputs act directly instead:

* ``rst_n`` sets its synchronizer and the first flop of the ring side's
  core-reset flag, and forces ``tile_ready`` and ``result_valid`` low. With
  ``test_mode`` high it drives the core reset directly.
* ``ring_rst_n`` sets its synchronizer, and with ``test_mode`` high it
  drives the ring reset directly.
* ``test_mode`` selects the reset synchronizers' bypass and holds the
  always-open clock gate's enable high.
* ``scan_en`` drives the scan flops' shift select, every clock gate's test
  enable and the AND at each ``scan_out``.
* ``scan_in`` drives the shift input of the first flop of its chain, with
  no logic between.

Every output comes from a flop, except ``tile_ready`` and ``result_valid``,
which are forced low by ``rst_n`` after their flops, and ``scan_out``, which
passes an AND with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps (855 ps or 943 ps on the fast grade), 10 ns in
       scan; no other period is supported
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``tile_data``
     - in
     - 128
     - ``clk``
     - one tile column per beat; slot r (bits 16r+15 to 16r) is tile row r,
       with the sample in bits 16r+11 to 16r and the top four bits zero
   * - ``tile_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``tile_last``
     - in
     - 1
     - ``clk``
     - last column of a tile
   * - ``tile_coef``
     - in
     - 1
     - ``clk``
     - coefficient beat (see "Coefficient beats")
   * - ``tile_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat in a cycle where ``tile_valid`` and
       ``tile_ready`` are both high
   * - ``result_data``
     - out
     - 128
     - ``clk``
     - eight 16-bit results, result k in bits 16k+15 to 16k; undefined
       while ``result_valid`` is low, and unknown after reset
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``result_last``
     - out
     - 1
     - ``clk``
     - last beat of a tile's results
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - the sink takes the beat in a cycle where ``result_valid`` and
       ``result_ready`` are both high
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_node_id``
     - in
     - 8
     - static
     - this node's ring address, tied at the SoC level
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - held
     - scan shift enable, held high through a shift sequence and low
       through a capture, and changed only between them; opens every clock
       gate
   * - ``scan_in``
     - in
     - 8
     - ``clk`` / ``ring_clk``
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk`` / ``ring_clk``
     - chain outputs, ANDed with ``scan_en`` so that they stay low
       outside shift; driven low in the RTL, connected when the chains
       are stitched
   * - ``mbist_en``
     - in
     - 1
     - static
     - runs the memory self-test while high
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - self-test finished; stays high until ``mbist_en`` falls
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - some macro failed; valid while ``mbist_done`` is high

Tile stream
-----------

A tile is eight rows high and 1 to 1,024 columns wide. Its columns arrive in
order, one per beat, and ``tile_last`` marks the last one. A tile can be
preceded by exactly eight coefficient beats. Beats with ``tile_coef`` high
carry no samples. A beat with both ``tile_coef`` and ``tile_last`` high is
not allowed.

Coefficient beats
~~~~~~~~~~~~~~~~~

Coefficient beat c (c = 0 to 7, counted from the first ``tile_coef`` beat
after the previous tile's last column) carries column c of the 8 x 8
coefficient matrix. The low byte of slot r (bits 16r+7 to 16r) is
coefficient ``coef[r][c]``, and bits 16r+15 to 16r+8 are ignored. The eight
beats go to the shadow copy. The eighth beat marks the shadow copy full, and
the copies are swapped when the tile that follows the beats starts, so that
tile and every later tile use the new coefficients until the next swap.
While eight beats keep the shadow copy full, a further coefficient beat
waits at the input, and ``tile_ready`` falls once the input buffer is full.
Beats are never reordered. A beat that finds the copy full from
``COEF_COMMIT`` is handled as in "Where requests meet".

Flow control and buffer
~~~~~~~~~~~~~~~~~~~~~~~

The line banks hold 256 words of four columns. Each tile starts on a new
word, and a partial last word is written at ``tile_last``. The block takes a
column only while a free word remains, counting the word being packed, so a
column is never written over one that the window has not consumed. At most
four tiles can be held in the buffer. ``tile_ready`` is a registered signal
and can stay high in a cycle where the input has just filled; the two-entry
input buffer takes that beat.

Result stream
-------------

Results are 16-bit signed values (the clamp of the specification's
"Round, saturate and clamp"). They leave in the order in which the engine
produces them: by window position, and within a position by segment, top
segment first. Eight results form a beat, result k in bits 16k+15 to 16k.
The last beat of a tile is padded with zero results, and carries
``result_last`` unless a best-candidate record follows. While
``result_valid`` is high and ``result_ready`` is low, ``result_valid``,
``result_data`` and ``result_last`` hold.

* Operations with 2-, 4- and 8-row segments fill the result banks (four
  results a word, 1,024 results a bank). A bank is drained to the stream
  when it is full or when the tile's last result is in it, two words a beat.
  A tile's results can span both banks.
* Operations with 1-row segments give eight results a step, which go to the
  stream as one beat per step without passing the banks. Such a tile starts
  only when both banks are empty and their last beat has been sent, so
  results never leave out of order.
* A tile whose width is smaller than the operation's span produces no
  result, no beat and no record.

With best-candidate tracking on (``OP.best``), one record beat follows the
tile's results and carries ``result_last``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - best cost, the 24-bit saturated value before the clamp
   * - 41:32
     - best position (window position p of the specification, counted from
       0 for the tile)
   * - 87:64
     - second-best cost, 24-bit signed like the best cost (release 1.2)
   * - 88
     - 1 when the tile had two or more positions (release 1.2)
   * - 127
     - 1, marks a record
   * - others
     - 0

The best candidate is the position with the smallest cost. On a tie the
earlier position is kept. The record is copied to ``BEST_COST`` and
``BEST_POS`` as it enters the three-beat output queue, which can be before
it leaves the port. Release 1.1 and earlier leave bits 88:64 at 0.

The second-best cost is the least cost among the tile's positions other than
the best position. When two positions tie at the least cost, the second-best
cost equals the best cost. Bit 88 is set when the tile had two or more
positions, and with a single position bits 88:64 are all 0. The ring
registers keep the best cost and position only, and no register shows the
second-best cost.

.. list-table:: Examples of one tile's costs, in position order
   :header-rows: 1

   * - costs
     - best cost, position
     - second-best cost
     - bit 88
   * - 10, 5, 12
     - 5, 1
     - 10
     - 1
   * - 4, 4
     - 4, 0
     - 4
     - 1
   * - 7, 7, 7
     - 7, 0
     - 7
     - 1
   * - 3, 9, 6
     - 3, 0
     - 6
     - 1
   * - -2, -8 (negative)
     - -8, 1
     - -2
     - 1
   * - 7 (one position)
     - 7, 0
     - 0
     - 0

Tiles are independent. A one-position tile that follows a two-position tile
has bits 88:64 at 0, and a tile that starts after a core reset has no trace
of the tile that the reset cut off. Costs are compared as signed values after
saturation, so a cost that saturates at 0x7FFFFF or 0x800000 ties with
another that saturates the same way.

Ring
----

The ring carries bytes in packets of at least two bytes, and packets are
separated by at least one cycle with ``ring_in_valid`` low. Every byte is
forwarded to ``ring_out_data`` one ``ring_clk`` cycle later, with
``ring_out_valid`` following ``ring_in_valid``. The forwarding registers have
no reset, so a reset of the ring domain drops no byte. The only bytes that
change are the five answer bytes of a ``POLL`` addressed to this node.

.. list-table:: Packet formats (byte 0 first)
   :header-rows: 1

   * - command
     - bytes
     - meaning
   * - ``WRITE``
     - node, 0x01, address, data[7:0], data[15:8], data[23:16],
       data[31:24]
     - write a register
   * - ``READ``
     - node, 0x02, address
     - read a register; the data are fetched with a later ``POLL``
   * - ``POLL``
     - node, 0x03, then five bytes of any value
     - the node replaces the five bytes by status, data[7:0] to
       data[31:24] of the last completed read (zero while ``BUSY`` and
       after a write or an error)

A packet is addressed to this node when byte 0 equals ``ring_node_id``.
Bytes after the ones listed are forwarded unchanged and ignored. A packet
that ends early starts nothing. A packet with any other command is
forwarded and ignored. A ``WRITE`` or ``READ`` arriving while an
access is still ``BUSY`` is ignored and leaves the status as it is.

.. list-table:: Status byte
   :header-rows: 1

   * - value
     - name
     - meaning
   * - 0x00
     - ``IDLE``
     - no access since the ring reset
   * - 0x01
     - ``BUSY``
     - the last access is crossing to the core
   * - 0x02
     - ``OK``
     - the last access was performed
   * - 0x03
     - ``ERROR``
     - the core was in reset during the access, which was not performed

After a reset of the ring domain the node waits for a cycle with
``ring_in_valid`` low before it decodes a packet, so a packet cut by the
reset is never decoded from its middle. The decoder leaves reset two
``ring_clk`` edges after ``ring_rst_n`` rises, so a packet must start at the
third edge or later to be decoded.

Registers
---------

Registers are 32 bits wide and addressed by an 8-bit word address. Unused
bits read 0. Writes to read-only or unused addresses are performed as no-ops
and answer ``OK``. ``COEF`` and ``COEF_COMMIT`` read 0. All registers are
reset by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53500101
     - block identifier; [7:0] metal revision, 0x00 in releases 1.0 to 1.3
       and 0x01 in release 1.4 and in the fast grade (0x53500100 before
       release 1.4)
   * - 0x01
     - ``OP``
     - RW
     - 0x01000000
     - [1:0] map operation (0 multiply, 1 absolute difference, 2
       subtract, 3 compare); [5:4] reduce operation (0 sum, 1 minimum, 2
       AND, 3 reserved, stored as 0 (sum)); [9:8] segment (0: 1 row, 1: 2
       rows, 2: 4 rows, 3: 8 rows); [13:12] kind (0 single, 1 pair, 2
       steer, 3 reserved, stored as 0 (single)); [16] best; [23:20] shift;
       [28:24] span (1 to 20; a written 0 is stored as 1, and values over
       20 as 20)
   * - 0x02
     - ``CLAMP``
     - RW
     - 0x7FFF8000
     - [15:0] lower bound, [31:16] upper bound, both signed
   * - 0x03
     - ``UPSTEP``
     - RW
     - 0
     - [9:0] column, [18:16] count; after tile column ``column`` is
       loaded, ``count`` up steps are made (0: none)
   * - 0x08 to 0x0C
     - ``SLOT0`` to ``SLOT4``
     - RW
     - 0
     - [4:0] offset, [5] stride of two, [6] coefficient half, [7]
       magnitude, [12:8] reference offset, [23:16] row mask, [31:24]
       alternative row mask (``SLOT4`` in steer operations)
   * - 0x10 to 0x1F
     - ``COEF``
     - WO
     -
     - shadow coefficients: address 0x10 + 2r + h holds ``coef[r][4h+i]``
       in byte i; ignored while the shadow copy is full
   * - 0x20
     - ``COEF_COMMIT``
     - WO
     -
     - marks the shadow copy full; the copies swap at the start of the next
       tile; ignored while it is already full; cancelled by a coefficient
       beat as in "Where requests meet"
   * - 0x21
     - ``STATUS``
     - RO
     - 0
     - [0] shadow full, [1] engine busy (from a tile's first column until
       its last result beat has been sent, pauses in the tile included),
       [2] ``mbist_done``, [3] ``mbist_fail``, [4] a ring
       coefficient write was ignored (cleared by reading ``STATUS``), [5]
       result stall since the last read (release 1.4; cleared by reading
       ``STATUS``, reads 0 in earlier releases)
   * - 0x22
     - ``MBIST_FAIL``
     - RO
     - 0
     - [7:0] line bank r failed, [9:8] result bank b failed
   * - 0x23
     - ``BEST_COST``
     - RO
     - 0
     - [23:0] cost of the last record
   * - 0x24
     - ``BEST_POS``
     - RO
     - 0
     - [9:0] position of the last record
   * - 0x25
     - ``TILES``
     - RO
     - 0
     - [15:0] tiles taken since reset, a tile without results included,
       counted when the engine takes the tile's last column; wrapping
   * - 0x26
     - ``GRADE``
     - RO
     - 0x00000001
     - [7:0] speed grade, 0x01 in the fast grade (release 1.5, ``clk`` at
       855 ps); unused in the base grade, where it reads 0 (``clk`` at
       943 ps)

``OP``, ``CLAMP``, ``UPSTEP`` and the ``SLOT`` registers are read by the
engine while a tile runs, and every tile in flight uses the same values. A
tile keeps the segment height, kind and span of ``OP`` and the ``UPSTEP``
settings that it finds at its first column. A write to the others takes
effect at once, and the results of a tile in flight during any such write
are undefined. Software changes them only while
``STATUS.busy`` is low. Note that ``STATUS.busy`` stays high until the last
result beat has been sent. The ``OP`` register reads 0x01000000 after reset,
because its span resets to 1.

``STATUS[5]`` is set at the end of every core cycle in which
``result_valid`` is high and ``result_ready`` is low, so firmware can see
whether the writeback port has pushed back since it last looked. A ring
read of ``STATUS`` returns the flag as it was before the clock edge at which
the core performs the read, and clears it at that edge, like ``STATUS[4]``.
A stall in that same cycle sets it again, because the set wins over the
clear. The flag is core state, so the core reset clears it and a ring reset
alone leaves it. It is clocked by the free-running core clock and keeps its
value while the engine is idle. Some examples, reading ``STATUS`` twice with
no stall between the reads unless stated:

.. list-table::
   :header-rows: 1

   * - case
     - first read, bit 5
     - second read, bit 5
   * - ``result_ready`` held low for some cycles while ``result_valid`` is
       high, then released
     - 1
     - 0
   * - a stall in the cycle in which the first read is performed, and
       none before
     - 0
     - 1
   * - a stall tile drained and the engine idle for 400 cycles
     - 1
     - 0
   * - the flag set, then a core reset alone
     - 0
     - 0
   * - the flag set, then a ring reset alone
     - 1
     - 0
   * - a run with ``result_ready`` held high
     - 0
     - 0

A swap copies the shadow coefficients into the active copy and leaves the
shadow copy as it was, so ring ``COEF`` writes after a swap change only the
registers written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write to ``OP``, ``CLAMP``, ``UPSTEP`` or ``SLOT`` while a tile
       runs
     - performed at once; results of the running tile undefined; the tile
       ends as usual and the next tile uses the new values
   * - ring ``COEF`` or ``COEF_COMMIT`` while the shadow copy is full, or
       ring ``COEF`` in the cycle a coefficient beat is written
     - the ring write is ignored, ``STATUS[4]`` is set, the answer is
       ``OK``; the beat is written
   * - coefficient beat while eight beats keep the shadow copy full
     - the beat waits at the input
   * - coefficient beat while the shadow copy is full from ``COEF_COMMIT``
     - the beat waits while a tile taken before it has columns that the
       engine has not yet taken, and the first such tile to start takes the
       ring's set; with none left, the commit is cancelled, ``STATUS[0]``
       falls and the beat is written as beat c of its set, so the tile after
       the beats takes the copy as the beats and earlier ring writes left
       it
   * - ``COEF_COMMIT`` while a tile is arriving
     - that tile or the next takes the new set, and which one is free;
       every later tile uses it
   * - line-bank read and write in the same cycle
     - the write is performed, the read is made in the next free cycle;
       no data are lost and the column order is kept
   * - result-bank fill against drain
     - a bank is filled or drained, never both; the engine stalls while
       the bank that it must fill next still drains
   * - one-row tile after a tile that used the banks
     - waits until both banks are empty and sent
   * - ring access open, or arriving, while ``rst_n`` is low or within
       three ``ring_clk`` cycles of it. An access arrives with its last
       byte.
     - answered ``ERROR``, never performed, registers keep their reset
       values
   * - ``tile_valid`` or ``result_ready`` while ``rst_n`` is low, or
       within two ``clk`` edges after it rises
     - no transfer; ``tile_ready`` and ``result_valid`` are low, even after
       a pulse that no ``clk`` edge sees
   * - ring traffic while ``ring_rst_n`` is low
     - every byte forwarded unchanged; no packet decoded
   * - ``mbist_en`` high
     - the self-test owns every macro; tiles must not be sent, and the
       engine must be idle when it rises

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - engine, pipeline, line-bank and result-bank pointers, buffered
       tiles and results, coefficient copies, registers, self-test state
     - ring forwarding, ring node state (it answers ``ERROR`` to accesses
       during the reset)
   * - ``ring_rst_n`` alone
     - ring decoder, status and the ring half of the crossing
     - forwarding registers, all core state; the engine finishes its work
       with the registers it has

``rst_n`` reaches the logic two ``clk`` edges after it rises. ``tile_ready``
rises at the third ``clk`` edge after ``rst_n`` rises, so the first beat is
taken at the fourth (with ``test_mode`` high, at the first and the second).
The ring side sees the end of a core reset three ``ring_clk`` edges after
``rst_n`` rises, and an access whose last byte arrives after that is
performed. ``clk`` must run when ``rst_n`` rises and for at least four
``ring_clk`` cycles after it. Data in the SRAMs are not cleared, but no
pointer refers to them.
