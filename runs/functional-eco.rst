Functional ECO on release 1.1: the second-best cost
===================================================

Release 1.2 adds the second-best cost to the best-candidate record as an ECO
on release 1.1's final layout (specification, sections "Second-best cost
(release 1.2)" and "Release 1.2 ECO"). The runs below were made on a copy of
run release-1.1's build at commits ee0b413 and later, with eight threads.
The figures of the release itself are in the record *Release 1.2*.

The patch
---------

``eco/rtl.patch`` adds the second-best register and its flag to the post
unit (25 flops), widens each result bank's pending record from 34 to 59 bits,
adds the 25-bit ``record_second`` beside the record being sent, and packs
bits 88:64 of the record beat. ``eco/model.patch`` gives the model the same
rule, and ``eco/bench.patch`` adds the run ``test=second_best`` and checks
bits 88:64 of every record in the other runs through the model. Synthesized
with the frozen script, the patched RTL gives 53,335 cells against 52,877,
11,202 registers against 11,102 and 223 clock gates against 218.

The cone analysis (``build/eco/pnr/eco_cones.json``) finds 100 new and 75
changed registers. The changed ones are bits 88:64 of the three skid
entries, whose next state now reads ``record_second``. The cones hold 564
cells and reach release 1.1's layout through 371 boundary nets. 42 new bits
fill release 1.1's gates of their enables up to 16 sinks, and five new gates
take the rest: three on the enables of ``bank_record_0``, ``bank_record_1``
and the record being sent, and two copied with their enable cone for the
second-best register, on the root gate ``u_engine.u_gate_upper.u_icg``.

Attempts
--------

eco-1. The cones read release 1.1's nets directly. After the incremental
route the router's timer read -69.7 ps of setup at SS (TNS -1,365 ps), all
on paths of release 1.1, such as ``u_engine.u_post.cost_q[3]`` to the enable
of ``clockgate$_29``. Their drivers gained the new cones' loads and wire,
and since release 1.1's cells may not be sized, repair, which inserted no
buffer with those drivers held, reached only -7.9 ps.

eco-2. Each boundary net was read through one tap buffer at its driver (268
taps), and hold was repaired to 7 ps on data pins, the margin that run
timer-gap-1 gives. Repair reached +18.2 ps of setup and +11.2 ps of hold in
the router's timer. Sign-off of that
layout (groups logic, timing, layout and decks, without the bench, whose
patch was not yet written) read +29.7 ps of setup but failed hold at FF
(+1.8 ps), parasitics (206 nets without), the port buffer of
``result_ready`` and the frozen exceptions. The new registers had been
created with their bit index unescaped (``record_second[11]``), so the
netlist read back took them for bus bits, their pins matched no parasitics,
and every net at a new register timed without wires. The cones also read
``result_ready`` at the port instead of behind its input buffer.

eco-3. Register names escaped as release 1.1's are, ports read behind their
input buffers and tapped (271 taps), the frozen exceptions listed as sign-off
prints them. Sign-off's parasitics, slack, electrical and frozen checks
passed, with +31.0 ps of setup and +11.2 ps of hold. The own skew check read
46.9 ps at SS against 31.0 ps in release 1.1: the three new gates of the
record words had all taken the leaf of the gates that they copy, and the
gates on that leaf, ``clockgate$_4``, ``$_7`` and ``$_12``, moved from 261 to
280 ps.

eco-4. Every new gate takes a leaf of its own root of its own, the nearest
free one, and goes to the mean place of its flops after legalization. No
leaf of release 1.1 gains more than one new gate or five new flops, and
skew at SS fell to 40.3 ps. This is the ECO of release 1.2.

The ECO of release 1.2
----------------------

Stage by stage on eco-4 (logs in ``build/eco/pnr``):

* ``eco_1_patch``: 669 patch cells and 271 taps added, 209 cells of release
  1.1 swept (75 inverters, 59 AO32 and the rest of the old skid-entry
  selects), 1,302 nets touched, 100 scan links made.
* ``eco_2_place``: the 940 new cells legalized with release 1.1 locked,
  mean move 2.4 um, worst 23.6 um (``second_cost_q[3]``, where the post
  unit's rows are full).
* ``eco_3_route``: the 1,302 nets routed again, 0 violations, 8 s.
* ``eco_4_repair``: setup from -11.9 ps to +20.3 ps and hold from +6.0 ps to
  +11.2 ps in the router's timer, with 182 buffers and no cell of release
  1.1 changed; no scan input under 8 ps.
* ``6_final``: 4,496 fillers of release 1.1 under new cells taken out, the
  rest restored under their names; release 1.1 unchanged but for the swept
  cells and those fillers; 11,194 flops in 8 chains.

Leaves that gained sinks (``eco_clock_leaves.txt``): nine gated leaves of
the record words gained four or five flops each and now hold 16; five
leaves of the root gates gained one new gate each. Sign-off counted 1,122
cells added, 209 removed, none moved or resized and 2,011 nets rerouted.

.. list-table:: Release 1.1 against the ECO (runs release-1.1 and eco-signoff-4, whose layout release-1.2 rebuilt)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, every mode
     - +26.9 ps
     - +30.9 ps
   * - hold at FF and SS
     - +8.8 ps, +26.3 ps
     - +11.2 ps, +29.6 ps
   * - clock skew, own check at SS and FF; sign-off's
     - 31.0 and 17.4 ps; 17.0 ps
     - 40.3 and 20.1 ps; 23.4 ps
   * - mean ``clk`` arrival at the port registers, SS
     - 235.7 ps
     - 236.2 ps
   * - standard cells at the peak window, sign-off
     - 21.88 mW
     - 22.06 mW
   * - idle check, peak and idle (check of release 1.2)
     - 22.40 mW, 1.896 mW
     - 22.59 mW, 1.955 mW
   * - placed logic cells, cell area
     - 59,731, 9,276 um2
     - 60,644, 9,385 um2
   * - threshold flavours of the routed logic cells
     - SLVT 2.51%, LVT 9.56%, RVT 87.93%
     - SLVT 3.35%, LVT 10.40%, RVT 86.26%
   * - static drop, VSS
     - 1.82%
     - 1.82%

Setup improved because repair, which could only buffer, shielded some of
release 1.1's nets from loads. The idle power rose by 0.06 mW, 3% below its
target: the new cells are LVT and SLVT as synthesis mapped them, the taps
SLVT, and the ECO recovers no threshold.

Surviving hand mutants
----------------------

Two of the nine hand mutants made on the patched RTL survive the bench.
``tests/cases/make_second_mutants.py`` makes them again as copies of the
patched sources, and ``make mutant-proofs`` holds each one to the design.
Run mutants-eco-1 was made at commit e40b3a0 with these changes
uncommitted, on the patched sources and their synthesis in
``build/eco``, with four threads. The checker's lines are in the tools' log
excerpts.

The compare mutant (``<=`` in place of ``<`` against the second) reloads the
value that the second already holds when a cost equals it, so it leaves
every register as it is. Synthesized with the frozen script (52,739 cells
against 53,335), its netlist was proved equal to the patched RTL in 31 s,
and the patched netlist equal to its RTL in 27 s. The claim stands with
these two proofs.

The mask mutant (``res_record_second`` without the mask by the flag) gave
the equivalence checker no answer either way. Without a reset it stopped
after 771 s and 773 s and asked for the reset, since from power-up the
mutant can offer a record with the flag clear and a nonzero second. With
both resets held low for two ticks and ``test_mode`` at 0, as in functional
use, it found no relation between the registers, once within a budget of
900 s (the mutant's netlist against the patched RTL) and then both ways
within 3,600 s, where it gave up after 2,430 s. With the registers paired by
name it found 48 points that differ, the next values of ``bank_record_0``
bits 34 to 37 among them, but no run that reached a difference at a port.
So the claim does not stand on the checker.

It stands on an induction instead. The result unit reads the second only
while ``res_record_valid`` is high (into a bank's record at ``bank_close``,
and into the record being sent on the direct path), and
``res_record_valid`` rises only at an edge where the last position also
updates the second, which either sets the flag or clears both. The formal
tool proves this on the mutant's post unit (``tests/formal/second_record.sv``)
with every input free after a reset at the first edge: no record is offered
with the flag clear and a nonzero second. It is proved by k-induction at
depth 3 in under a second. The mutant therefore loads every register with
the value that the design loads, in every run from reset, so no bench test
can kill it. The leak mutant, which also keeps the first position's cost in
the second, fails the same proof at step 2, and the bench kills it in
``test=second_best``, where a one-position tile's record carries its own
cost in bits 87:64.

.. list-table:: Hand mutants of the second-best cost (run mutants-eco-1)
   :header-rows: 1

   * - mutant
     - equivalence checker, both ways
     - induction of the post unit
     - patched bench, 12 runs
   * - compare
     - equal, 31 s and 27 s
     - not run
     - 12 pass
   * - mask
     - no answer: 771 s and 773 s; from reset 900 s (one way), then
       2,430 s each way
     - proved
     - 12 pass
   * - leak
     - not run
     - refused at step 2
     - 11 pass, ``test=second_best`` fails

The bench ran through the simulator's bench runner on each copy, from a
scratch folder that held the patched ``design.json``, because the runner
reads the design's description from its working folder. The induction
assumes that the post unit's gated clock stops only in cycles without an
update of the best cost, which the gate's enable gives by reading.

Those bench runs were made by hand, so we put them behind
``make mutant-benches``. The target makes the three copies as
``make mutant-proofs`` does, puts the patched ``design.json`` in each copy
under ``build/mutants`` and runs every run of the patched bench there through
the simulator's bench runner. It fails unless compare and mask pass every run
and leak fails ``test=second_best`` alone, with a ``BENCH FAIL`` line of the
bench rather than a crash. Run mutant-benches-1 was made at commit 95eb344
with the target uncommitted, on a fresh ``make eco-src`` with four threads,
and took 46 s. It gave the same outcome as the table above::

    === compare survives, 12 of 12 runs pass
    === mask survives, 12 of 12 runs pass
    FAIL  test=second_best,seed=12  (./sim/test=second_best,seed=12/run.log:        Time: 2636157  Scope: sweetpea_tb.finish_fail)
    === leak killed by test=second_best with 11 of 12 runs passing
    ERROR cycle 715 time 674717: result beat 11: got 80000000000000070000000000000007 last 1, expected 80000000000000000000000000000007 last 1
    BENCH FAIL too many errors (test second_best, cycle 2795, 2636157)

In the first error the record's cost of 7 comes again in bits 87:64, where
the design sends 0. With the expectations of compare and leak swapped in a
scratch copy of the ``Makefile``, the target failed on both with
``runs failed: none, expected: second_best`` and
``runs failed: second_best, expected: none``.

Not checked
-----------

No threshold recovery was run on the new cells. The tap buffers stay on
every boundary net, including those of release 1.1 that had slack to
spare. The worst legalization move (23.6 um) comes from the full rows
around the post unit. The new gates lie within 6.2 um of the mean place of
their flops (eco-3: 13.0 um), against 2.1 um for release 1.1's gates on its
final layout. The two hand
mutants that survive the bench are held to the design in section
"Surviving hand mutants", the mask mutant by an induction of the post unit
alone, because the equivalence checker gave no answer on it.
