# Picture of the ECO's routed layout without its wires, and the boxes of its
# new cells in pixels
# The timer's viewer draws no highlight without a window, so the boxes are
# drawn onto the picture afterwards (make eco-picture).
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def [file join $results_dir 6_final.def]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 1600
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
save_image -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    [env_or IMAGE_FILE [file join $results_dir routed.png]]

# The ECO's own list of the cells that it added, as rectangles from the top left
set handle [open [file join $results_dir eco_added_cells.txt]]
set names [split [string trim [read $handle]] "\n"]
close $handle
set boxes [open [env_or BOXES_FILE [file join $results_dir eco_boxes.txt]] w]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco picture: no cell $name"
    }
    set box [$inst getBBox]
    set left [expr {round(([$box xMin] - [$die xMin]) * $scale)}]
    set right [expr {max($left + 1, round(([$box xMax] - [$die xMin]) * $scale))}]
    set top [expr {$height - round(([$box yMax] - [$die yMin]) * $scale)}]
    set bottom [expr {max($top + 1, $height - round(([$box yMin] - [$die yMin]) * $scale))}]
    puts $boxes "rectangle $left,$top $right,$bottom"
}
close $boxes
puts "eco picture: [llength $names] new cells, picture $width x $height"
