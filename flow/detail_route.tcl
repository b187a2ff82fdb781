# Detailed routing
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design 5_1_grt {slow fast}
set_propagated_clock [all_clocks]

set start [clock seconds]

# The guides of the global route are read back from the stage before.
read_guides [file join $results_dir 5_1_grt.guide]
detailed_route -output_drc [file join $results_dir 5_2_route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations, [expr {[clock seconds] - $start}] s"

check_antennas
save_stage 5_2_route
