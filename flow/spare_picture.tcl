# Picture of release 1.3's routed layout without its wires, and the boxes of
# its spare and tie cells in pixels, drawn onto it afterwards
source [file join [file dirname [info script]] spare_common.tcl]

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
    [file join $results_dir routed.png]

# Spare and tie cells from the table, as rectangles from the top left
set count 0
set boxes [open [file join $results_dir spare_boxes.txt] w]
foreach line [read_lines [file join $results_dir spare_table.tsv]] {
    set name [lindex [split $line "\t"] 2]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare picture: no cell $name"
    }
    set box [$inst getBBox]
    set left [expr {round(([$box xMin] - [$die xMin]) * $scale)}]
    set right [expr {max($left + 1, round(([$box xMax] - [$die xMin]) * $scale))}]
    set top [expr {$height - round(([$box yMax] - [$die yMin]) * $scale)}]
    set bottom [expr {max($top + 1, $height - round(([$box yMin] - [$die yMin]) * $scale))}]
    puts $boxes "rectangle $left,$top $right,$bottom"
    incr count
}
close $boxes
puts "spare picture: $count spare and tie cells, picture $width x $height"
