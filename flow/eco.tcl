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
# Hold gets a small margin for the wires that the reroute will change. Every
# net at a new, moved or resized cell loses its wires and is routed again,
# around the wires that stand. A router whose repair re-extracts the wires
# itself replaces this procedure by a hook.
proc repair_routed {} {
    global block results_dir
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin 3 -max_buffer_percent 10
    repair_timing -setup -setup_margin 0
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc [file join $results_dir 5_3_eco_drc.rpt] \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

hook routed_repair
repair_routed
puts "eco route: [detailed_route_num_drvs] violations"
check_antennas

save_stage 5_3_eco

extract_wires [file join $results_dir 5_3_eco.spef]
update_constraints
report_stage_timing 5_3_eco
puts "eco: [expr {[clock seconds] - $start}] s"
