# Functional ECO, stage 4: timing repaired on extracted wires with release 1.1's cells untouched
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
load_design eco_3_route {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start [clock seconds]
set rules_file $platform_dir/rcx_patterns.rules
set added [added_cells]

extract_wires [file join $results_dir eco_4_before.spef]
update_constraints
report_stage_timing eco_4_before

# Release 1.1's cells are locked in place and kept from repair, which may
# then only add buffers and size the ECO's own cells. Every path is repaired,
# so those through a leaf that gained sinks are too.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch] \
            [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
        $inst setDoNotTouch 1
    }
}

# Repair and reroute
proc repair_eco {} {
    global results_dir eco_setup_margin eco_hold_margin
    set before [cell_places]
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
    repair_timing -setup -setup_margin $eco_setup_margin
    detailed_placement
    reroute_changed $before [file join $results_dir eco_4_repair_drc.rpt] "eco repair"
}

hook eco_repair
repair_eco

# Scan inputs to the margin of the tree stage, on routed wires
source [file join $flow_dir scan_links.tcl]
mend_routed_scan_hold [file join $results_dir eco_4_scan.spef]
puts "eco repair route: [detailed_route_num_drvs] violations"
check_antennas

set changed 0
foreach name [dict keys $statuses] {
    set inst [$block findInst $name]
    lassign [dict get $statuses $name] status kept master x y
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
    if {[[$inst getMaster] getName] ne $master || [list $x $y] ne [$inst getLocation]} {
        incr changed
    }
}
if {$changed > 0} {
    error "eco repair: $changed cells of release 1.1 moved or resized"
}

# Cells that repair added belong to the ECO.
set names [dict keys $added]
foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]] && ![dict exists $added [$inst getName]]} {
        lappend names [$inst getName]
    }
}
write_lines $added_file $names
puts "eco repair: [expr {[llength $names] - [dict size $added]}] cells added by repair"

save_stage eco_4_repair
extract_wires [file join $results_dir eco_4_repair.spef]
update_constraints
report_stage_timing eco_4_repair
report_scan_hold $scan_hold_margin
puts "eco repair: [expr {[clock seconds] - $start}] s"
