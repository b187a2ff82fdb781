# Functional ECO, stage 3: the touched nets routed again around the wires that stand
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
load_design eco_2_place {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [clock seconds]
set_global_routing_layer_adjustment $signal_layers 0.25

# The edits were made in the stages before, so each touched net is taken off
# and put back on one of its pins, which marks it for the incremental route.
# Its old wires go.
global_route -start_incremental
set nets [dict create]
foreach name [read_lines $touched_file] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
foreach name [dict keys [added_cells]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $kept
}
write_lines [file join $results_dir eco_rerouted_nets.txt] [lsort [dict keys $nets]]
puts "eco route: [dict size $nets] nets to route"
global_route -end_incremental -congestion_report_file [file join $results_dir eco_3_congestion.rpt]
detailed_route -output_drc [file join $results_dir eco_3_route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "eco route: [detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
check_antennas
save_stage eco_3_route
