# Functional ECO, stage 2: the new cells legalized among the locked cells of release 1.1
source [file join [file dirname [info script]] eco_common.tcl]
load_design eco_1_patch

set block [ord::get_db_block]
set added [added_cells]

# Fillers
# They go for now and come back in the final stage wherever no new cell
# took their place.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]] "\t"]
    }
}
write_lines $filler_file $fillers
remove_fillers
puts "eco place: [llength $fillers] fillers removed for now"

# Legalization with release 1.1 locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set statuses [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set before [dict create]
foreach name [dict keys $added] {
    dict set before $name [[$block findInst $name] getLocation]
}
detailed_placement

# New gates go to the mean place of their flops as legalized, and are
# legalized once more with every other cell held.
set gates {}
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    lappend gates $inst
}
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {[lsearch -exact $gates $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name [dict keys $added] {
    [$block findInst $name] setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        lassign [dict get $statuses $name] status x y
        $inst setPlacementStatus $status
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
        }
    }
}
if {$moved > 0} {
    error "eco place: $moved cells of release 1.1 moved"
}
check_placement -verbose

# Distance from the first places
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set worst 0.0
foreach name [dict keys $before] {
    lassign [dict get $before $name] x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set step [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set total [expr {$total + $step}]
    set worst [expr {max($worst, $step)}]
}
puts [format "eco place: %d new cells legalized, mean move %.2f um, worst %.2f um" \
    [dict size $before] [expr {$total / max(1, [dict size $before])}] $worst]
save_stage eco_2_place
