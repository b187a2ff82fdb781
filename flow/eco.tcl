# Timing ECO on the routed layout, with extracted wires
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design 5_2_route {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [clock seconds]
set rules_file $platform_dir/rcx_patterns.rules

extract_wires [file join $results_dir 5_3_eco_before.spef]
update_constraints
report_stage_timing 5_3_eco_before

# Repair and reroute
# Hold gets a small margin for the wires that the reroute will change. A
# router whose repair re-extracts the wires itself replaces this procedure by
# a hook.
proc repair_routed {} {
    global results_dir setup_margin
    set before [cell_places]
    global_route -start_incremental
    repair_timing -hold -hold_margin 3 -max_buffer_percent 10
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    reroute_changed $before [file join $results_dir 5_3_eco_drc.rpt] eco
}

hook routed_repair
repair_routed

# Scan-input hold on the routed wires, at the margin of the tree stage
source [file join $flow_dir scan_links.tcl]
mend_routed_scan_hold [file join $results_dir 5_3_eco_scan.spef]
puts "eco route: [detailed_route_num_drvs] violations"
check_antennas

save_stage 5_3_eco

extract_wires [file join $results_dir 5_3_eco.spef]
update_constraints
report_stage_timing 5_3_eco
puts "eco: [expr {[clock seconds] - $start}] s"
report_scan_hold $scan_hold_margin 5
