# Picture of release 1.4's routed layout without its wires, and rings round
# the spares that the edits use in its pixels, drawn onto it afterwards
source [file join [file dirname [info script]] metal_common.tcl]

read_views
read_def [file join $results_dir 6_final.def]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used [dict create]
foreach line [read_lines [file join $results_dir metal_edits.tsv]] {
    lassign [split $line "\t"] edit kind cell
    if {$kind eq "spare"} {
        dict set used $cell 1
    }
}

# A ring round each used spare, in pixels from the top left
proc draw {name area width options ring} {
    global block dbu used results_dir
    lassign $area x0 y0 x1 y1
    set scale [expr {double($width) / (($x1 - $x0) * $dbu)}]
    set height [expr {round(($y1 - $y0) * $dbu * $scale)}]
    save_image -area $area -width $width {*}$options [file join $results_dir $name.png]
    set boxes [open [file join $results_dir ${name}_boxes.txt] w]
    foreach cell [dict keys $used] {
        set box [[$block findInst $cell] getBBox]
        set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 - $x0 * $dbu) * $scale}]
        set y [expr {$height - round((([$box yMin] + [$box yMax]) / 2.0 - $y0 * $dbu) * $scale)}]
        puts $boxes "circle [expr {round($x)}],$y [expr {round($x) + $ring}],$y"
    }
    close $boxes
    puts "metal picture: $name, [dict size $used] spares, $width x $height"
}

set die [$block getDieArea]
draw routed [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] 1600 \
    [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false}] 14
