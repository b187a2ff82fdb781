# Global routing and timing repair on the global routes
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design 5_cts {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [clock seconds]

# Global routing
# The platform's adjustment of 0.25 on every signal layer leaves room for
# the detailed router's pin access and vias.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file [file join $results_dir 5_1_congestion.rpt]

estimate_parasitics -global_routing
update_constraints
puts [format "global route: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file [file join $results_dir 5_1_congestion_repaired.rpt]

# Antennas
# The kit's LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

estimate_parasitics -global_routing
update_constraints
report_stage_timing 5_1_grt
puts "global route: [expr {[clock seconds] - $start}] s"
report_design_area

save_stage 5_1_grt
write_guides [file join $results_dir 5_1_grt.guide]
