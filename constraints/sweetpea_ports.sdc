# Port drive, load and budgets, shared by every mode
# The mode file sets tile_budget and result_budget before sourcing this file.

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers ("-clock" alone before the tree).
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# tile stream, north edge
set tile_inputs [get_ports {tile_data* tile_valid tile_last tile_coef}]
set_input_delay {*}$at_core -max $tile_budget $tile_inputs
set_input_delay {*}$at_core -min 0 $tile_inputs
set_output_delay {*}$at_core -max $tile_budget [get_ports tile_ready]
set_output_delay {*}$at_core -min 0 [get_ports tile_ready]

# result stream, south edge
set result_outputs [get_ports {result_data* result_valid result_last}]
set_input_delay {*}$at_core -max $result_budget [get_ports result_ready]
set_input_delay {*}$at_core -min 0 [get_ports result_ready]
set_output_delay {*}$at_core -max $result_budget $result_outputs
set_output_delay {*}$at_core -min 0 $result_outputs

# configuration ring, west edge
set ring_budget 4500
set ring_inputs [get_ports {ring_node_id* ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$at_ring -max $ring_budget $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max $ring_budget $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# test and self-test, east edge, at 40% of the clock
set core_test_budget [expr {0.4 * $core_period}]
set ring_test_budget [expr {0.4 * $ring_period}]
set core_test_inputs [get_ports {test_mode scan_en mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_core -max $core_test_budget $core_test_inputs
set_input_delay {*}$at_core -min 0 $core_test_inputs
set_output_delay {*}$at_core -max $core_test_budget $core_test_outputs
set_output_delay {*}$at_core -min 0 $core_test_outputs

# scan chain 7 runs on the ring clock
set_input_delay {*}$at_ring -max $ring_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$at_ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_ring -max $ring_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$at_ring -min 0 [get_ports {scan_out[7]}]

# Resets. Each is asserted asynchronously at its synchronizer and released through it, and
# rst_n also sets the ring's core-reset flag and cuts tile_ready and result_valid, so neither
# has an input delay. One period of the clock that each resets bounds the assertion. That
# stops both streams within a cycle and lets the test-mode bypass reach every register.

# core reset, asynchronous to both clocks
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check against an asynchronous source
set_false_path -hold -from [get_ports rst_n]
# ring reset, asynchronous to the ring clock
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check against an asynchronous source
set_false_path -hold -from [get_ports ring_rst_n]
