Clock tree, hold and the router's sign-off model
================================================

The first clock-tree runs (cts-1 to cts-3) were made on the flow scripts as
they stood before commit 1e3f9db, on the placed layout of the RTL before
commit b2f4599. Each took the placement through the tree and timing repair
with both corners loaded. They decided how the SRAM clock pins join the
tree, and that the router's own sign-off model stays off.

SRAM clock pins
---------------

In cts-1 the ten SRAM clock pins were taken off their gates' nets before the
tree was built and hung on the nearest leaf net afterwards, as the plan
describes. The leaf then carried the SRAM pin (25 fF) besides its flops, and
the pin stands in the macro channel, some 20 um from the nearest row. The
SRAMs were clocked about 80 ps after the registers that launch into them, on
top of the 57 to 62 ps of hold that the SRAM inputs need. In the worst case at
SS the clock reached line bank 6's SRAM at 306.7 ps. With the SRAM's library
hold time of 61.9 ps the data had to arrive after 368.5 ps, and it missed by
60.1 ps. The router's lines for that path are in ``tools/log-excerpts.rst``
under cts-1.

Hold repair then stopped at its buffer limit with 12,604 buffers and -104.7
ps left. In cts-2 each SRAM got a BUFx12f of its own, driven from two levels
above the nearest leaf. That put all eight line banks on one branch net that
spans the north edge, and the skew script measured the SRAM pins at 305 to
351 ps against flops at 244 to 272 ps (106 ps of skew at SS, 92 at FF). In
cts-3 the SRAM pins stayed on their gates' nets, and the tree builder
balanced them as sinks like the registers. Skew over all 10,884 core sinks
fell to 14.5 ps at SS in a trial tree built the same way, and no SRAM input
was left failing hold. The flow keeps this.

The router's sign-off model
---------------------------

cts-1 to cts-3 also switched on the router's own model of sign-off, which
adds a factor for switching neighbours to every late
path. With it, setup repair ended at -94.4 ps and a TNS of -43.2 ns in cts-3,
all in the row reduction's four-lane minimum and the tree's stage 5. The
installed sign-off times plain extracted parasitics in OpenROAD, without
that factor, so the model was dropped. The RTL change of commit b2f4599 (all
six comparisons of a four-way minimum side by side) came from the same
paths.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clocks
     - sign-off model
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - cts-1
     - on the nearest leaf
     - on
     - -79.4
     - -104.7
     - 12,604 (limit reached)
   * - cts-2
     - own buffer, two levels up
     - on
     - -77.2
     - -80.6
     - 15,747
   * - cts-3
     - sinks of their gate's tree
     - on
     - -94.4
     - 0.0
     - 13,192
   * - flow-1
     - sinks of their gate's tree
     - off
     - +29.3
     - +2.9
     - 2,403

Port budgets after the tree
---------------------------

The port budgets count from the mean clock arrival at the registers, which
the constraints compute when they are read. The ECO and final stages first
read them before extraction and again after it. The timer, annotated with
the extraction in place, read a clock tree of about 150 ps at SS where the
same SPEF, written and read back, gives 230 ps (and sign-off, which reads
its own SPEF, gives 227 ps at the reference register). The in-place reading
showed -20.9 ps of hold on the scan inputs that sign-off does not see. The
stages now write the SPEF, read it back and then read the constraints, and
the final stage reads +21.0 ps of setup and +13.8 ps of hold at SS.

Not run in these trials: the fast corner on its own session, and sign-off's
timing, which was first run on flow-1 ("First full sign-off").
