# Spare cells, stage 2: the tie nets routed around the wires that stand
source [file join [file dirname [info script]] spare_common.tcl]
set ::clock_tree_built 1
load_design spare_1_place {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [clock seconds]
set_global_routing_layer_adjustment $signal_layers 0.25

# Each tie net is taken off one of its pins and put back, which marks it
# for the incremental route.
global_route -start_incremental
set nets [tie_nets]
foreach name $nets {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
puts "spares route: [llength $nets] tie nets to route"
global_route -end_incremental -congestion_report_file [file join $results_dir spare_2_congestion.rpt]
detailed_route -output_drc [file join $results_dir spare_2_route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "spares route: $violations violations, [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
    error "spares route: $violations violations left"
}
check_antennas

save_stage spare_2_route
