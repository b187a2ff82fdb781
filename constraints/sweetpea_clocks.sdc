# Clocks, margins and clock-domain crossings, shared by every mode
# The mode file sets core_period before sourcing this file.

# core clock, north centre
create_clock -name clk -period $core_period [get_ports clk]

# ring clock, west edge
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so its delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Crossings between clk and ring_clk. The ring request and the core acknowledge each pass a
# two-flop synchronizer, and the address, write data and read data beside them are held
# until the far side has answered, two or more periods of the capturing clock later. Each
# crossing path is bounded by one period of its capturing clock, which keeps those words
# well ahead of the synchronized handshake.

# ring to core: request, address and write data into the register block
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring: acknowledge and read data into the ring node
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizers absorb metastability, so a crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check in the other direction either
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
