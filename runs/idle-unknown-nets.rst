Unknown nets in the idle-power check
====================================

Release 1.1's idle-power check ran the workload on the final netlist from an
all-unknown start and left 13,390 of 63,125 nets unknown throughout the peak
window and 14,016 throughout the idle window. Run idle-x repeats that check
on the same netlist and parasitics and gives the same figures. The timer
takes a net with no time at 0 or 1 as held low. Writing those nets as held
low gives exactly the same power (run idle-x-held-low), so the unknown nets
counted no toggles and sat at a level that a flop holding its value cannot
have (D and QN both low).

Which nets
----------

Every net that stays unknown lies behind one of four groups of registers
without reset that the workload never loads. No SRAM read data, clock-gate
output or input port stays unknown throughout. With ``scan_en`` at 0 the
scan multiplexer of a flop gives a known value whenever D is known, so the
chains add nothing of their own. 61 of the peak window's nets feed only SI
pins, and they are hold buffers on links out of these registers.

.. list-table:: Nets unknown throughout, by the registers behind them (run idle-x; idle window in parentheses where it differs)
   :header-rows: 1

   * - registers
     - why they are never loaded
     - flops
     - logic
     - buffers and inverters
     - nets
   * - ``mul_a_q``, ``mul_c_q``, ``product_sum_q`` and ``product_carry_q`` of the 32 lanes
     - The workload uses the absolute difference only, so ``load_multiply`` never rises. The product registers are clocked every cycle from the operands.
     - 1,888
     - 8,398
     - 2,102
     - 12,388
   * - ``u_result.skid_entry_1`` and ``skid_entry_2``, in the idle window ``skid_entry_0`` too
     - The workload keeps ``result_ready`` high, so the skid never holds a second beat. The last pop copies entry 1 into entry 0, which then drives ``result_data``.
     - 256 (384)
     - 256 (434)
     - 222 (525)
     - 734 (1,343)
   * - ``u_regs.coef_data_q`` and ``coef_index_q``
     - Coefficients arrive as tile beats, and no ring write goes to a coefficient address.
     - 36
     - 40
     - 167
     - 243
   * - ``u_engine.u_post.gradient_a_q``
     - Only the demosaic operation loads it.
     - 24
     - 0 (17)
     - 1
     - 25 (42)
   * - total
     -
     - 2,204 (2,332)
     - 8,694 (8,889)
     - 2,492 (2,795)
     - 13,390 (14,016)

None of these is pessimism of the four-state simulation. On silicon the
registers hold their power-up levels and their cones keep still. The
random-start runs below bear this out, since only 223 of the 13,390 nets
toggled in the peak window, once each, when skid entry 1 took entry 2 at
a pop. The causes lie in what the locked bench exercises, so they stay.

A further 16,625 nets were unknown for part of the peak window, 4.9% of it
on average. Most are datapath nets at the start of the window. Because
the bench's SRAM model starts unknown, the line banks gave unknown read
data for 6% of the window and the result banks for 16 to 25% of it.
Toggles into or out of an unknown value are not counted.

Effect on power
---------------

Each run below is the check on release 1.1's final netlist and extracted
parasitics. The runs marked "rewritten" reuse idle-x's simulations with the
unknown nets rewritten in its activity files.

.. list-table:: Standard-cell power at SS by start state
   :header-rows: 1

   * - run
     - start state or activity
     - peak (mW)
     - idle (mW)
     - idle / peak
   * - idle-x
     - unknown (release 1.1)
     - 21.987
     - 1.877
     - 8.54%
   * - idle-x-held-low
     - rewritten, unknown nets held low
     - 21.987
     - 1.877
     - 8.54%
   * - idle-x-levels
     - rewritten, unknown nets at idle-random-1's levels, no toggles
     - 22.318
     - 1.896
     - 8.50%
   * - idle-random-1, -2, -3
     - cells at random levels, seeds 1 to 3
     - 22.398
     - 1.896
     - 8.47%
   * - idle-low, idle-high
     - cells all 0, all 1
     - 22.367, 22.436
     - 1.896, 1.894
     - 8.48%, 8.44%
   * - idle-two-state
     - the whole design in two states from random levels, SRAM contents too
     - 22.408
     - 1.896
     - 8.46%
   * - idle-sram-two-state
     - cells unknown, SRAM contents in two states from random levels
     - 21.987
     - 1.877
     - 8.54%
   * - idle-x-neighbour
     - rewritten, each unknown net at the mean toggle rate of the known nets of its cell type
     - 24.308
     - 1.898
     - 7.81%

The four-state check understated the peak window by 0.41 mW (1.9%) and the
idle window by 0.019 mW (1.0%). In the peak window 0.33 mW of it is the level
of the unknown nets alone (idle-x-levels), because the flops' clock-pin
power depends on D, SI and QN and leakage depends on the state of every
cell. The other 0.08 mW comes from 710,000 toggles (0.5%) that the partly
unknown nets had hidden. The idle window counts the same 419,762 toggles in
every run, so its whole 0.019 mW is the level effect. The seed does not
move the figures at the report's step of 0.01 mW, and all-0 against all-1
moves the peak by 0.07 mW. Random SRAM contents added 115,553 toggles on
the 640 SRAM read-data nets, which is below that step
(idle-sram-two-state). The ratio was slightly overstated, not understated.
Idle stays 0.12 mW under the 2.02 mW target, and the peak window stays
1.67 mW under the 24.07 mW that sign-off's figure is held to.

The neighbour rate is an upper bound only. It would put the peak window
over 24.07 mW, so the case for the lower figures rests on the registers
above never being loaded. Running the whole design in two states gives the
same figures as the random cell start within 0.01 mW, but it took 44
minutes against one, and with the SRAM alone in two states 46. The check
therefore uses the random cell start.

What changed
------------

The check now starts every cell of the netlist at random levels drawn from
its seed, as at power-up. The simulator's option for it is kept with the
other tool options in ``tools/``. The SRAM model of the bench still starts
unknown, because the simulator does not take its two-state form together
with the random cell start. The check also records, for each window, the
share of net time that stays unknown and the registers behind the nets
unknown throughout. It fails when the share exceeds 1% in either window. At
the neighbour rate the 22.5% of idle-x hid 2.32 mW, so 1% stands for about
0.1 mW, under 0.5% of the peak window.

On release 1.1's netlist the check now reads as follows (run idle)::

    peak: 900.094 to 13078.939 ns, 63125 nets, 135044169 toggles, 0 nets unknown throughout (0.09% of net time unknown), ...
    idle: 13788.217 to 16478.217 ns, 63125 nets, 419762 toggles, 0 nets unknown throughout (0.00% of net time unknown), ...
    peak        13.830     8.240     0.328    22.398     4.560  100.0% of pins   (mW)
    idle         1.163     0.334     0.400     1.896     0.585  100.0% of pins   (mW)
    idle / peak standard-cell power: 8.5% (limit 15%): pass
    idle standard-cell power: 1.896 mW (at most 2.02 mW): pass

The bad input ``tests/cases/make_idle_power_unknown.sh`` runs the check from
an unknown start, which it refuses::

    idle power: FAIL: peak window: 22.49% of net time unknown, at most 1% allowed (13390 nets unknown throughout, behind u_engine.g_row[].g_lane[].u_lane.product_sum_q (672), ...)

The swapped-window and missing-activity cases and the power breakdown's
over-target case still fail as they should, and the power breakdown reads
the check's new output as before.

Not checked
-----------

The figures hold for the workload as the bench defines it, absolute
differences only. An operation that multiplies would load the lane
multipliers, and this check never measures one. The SRAM read data that
stays unknown in part of the peak window is left as it is (0.09% of net
time), since idle-sram-two-state found its effect below 0.01 mW.
