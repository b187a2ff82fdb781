# Metal-only ECO: the spliced DEF read back, its changed nets traced pin to pin, and its database written
source [file join [file dirname [info script]] metal_common.tcl]

set routed_def [file normalize [env_or METAL_ROUTED_DEF [file join $results_dir metal_3_routed.def]]]
set nets_file  [file normalize [env_or METAL_NETS $nets_file]]
set routed_db  [file normalize [env_or METAL_ROUTED_DB [file join $results_dir metal_3_routed.odb]]]

read_views
read_def $routed_def

set block [ord::get_db_block]
set start [clock seconds]
set names [read_lines $nets_file]
if {[llength $names] == 0} {
    error "metal check: no changed nets in $nets_file"
}

# Shapes as {layer xMin yMin xMax yMax}
proc box_shape {layer box {dx 0} {dy 0}} {
    return [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

proc touching {first second} {
    lassign $first layer x1 y1 x2 y2
    lassign $second other u1 v1 u2 v2
    return [expr {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# Each wire piece as a list of shapes: a segment or patch alone, a via with
# the boxes of all its layers.
proc wire_pieces {net} {
    set pieces {}
    if {[$net getWire] eq "NULL"} {
        return $pieces
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            set piece {}
            foreach box [$via getBoxes] {
                lappend piece [box_shape [$box getTechLayer] $box $dx $dy]
            }
            lappend pieces $piece
        } else {
            lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]]
        }
    }
    return $pieces
}

proc pin_shapes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_shape [$box getTechLayer] $box]
        }
    }
    return $shapes
}

proc find_root {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Pins reached
# A net is whole when its pins and wire pieces form one group by metal
# that touches, and no piece is left over.
set faults {}
set wires [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "$name is not in the routed DEF"
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend faults "$name has no wires"
        }
        continue
    }
    set nodes {}
    set labels {}
    foreach piece [wire_pieces $net] {
        lappend nodes $piece
        lappend labels ""
    }
    dict set wires $name [concat {*}$nodes]
    foreach iterm [$net getITerms] {
        lappend nodes [pin_shapes $iterm]
        lappend labels "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend nodes [bterm_shapes $bterm]
        lappend labels "port [$bterm getName]"
    }
    array unset parent
    set count [llength $nodes]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            if {[find_root parent $first] == [find_root parent $second]} {
                continue
            }
            foreach one [lindex $nodes $first] {
                set joined 0
                foreach other [lindex $nodes $second] {
                    if {[touching $one $other]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    set parent([find_root parent $first]) [find_root parent $second]
                    break
                }
            }
        }
    }
    set groups [dict create]
    for {set index 0} {$index < $count} {incr index} {
        dict lappend groups [find_root parent $index] $index
    }
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {[dict size $groups] == 1} {
        puts "metal check: $name connects its $pins pins with [expr {$count - $pins}] wire pieces"
        continue
    }
    foreach group [dict values $groups] {
        set members {}
        foreach index $group {
            if {[lindex $labels $index] ne ""} {
                lappend members [lindex $labels $index]
            }
        }
        if {[llength $members] == 0} {
            lappend members "[llength $group] wire pieces alone"
        }
        lappend faults "$name is open, one part holds [join $members {, }]"
    }
}

# Pins of other nets touched
# Only cells near a changed net are looked at.
set areas [dict create]
dict for {name shapes} $wires {
    set x1 [lindex [lindex $shapes 0] 1]
    set y1 [lindex [lindex $shapes 0] 2]
    set x2 $x1
    set y2 $y1
    foreach shape $shapes {
        lassign $shape layer u1 v1 u2 v2
        set x1 [expr {min($x1, $u1)}]
        set y1 [expr {min($y1, $v1)}]
        set x2 [expr {max($x2, $u2)}]
        set y2 [expr {max($y2, $v2)}]
    }
    dict set areas $name [list $x1 $y1 $x2 $y2]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {name area} $areas {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] eq $name} {
                continue
            }
            set touched 0
            foreach pin [pin_shapes $iterm] {
                foreach shape [dict get $wires $name] {
                    set touched [expr {$touched || [touching $pin $shape]}]
                }
            }
            if {$touched} {
                lappend faults "$name touches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}

# Antennas of the changed nets
foreach name $names {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
        lappend faults "$name breaks an antenna rule"
    }
}

puts "metal check: [llength $names] nets traced, [llength $faults] faults, [expr {[clock seconds] - $start}] s"
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "metal check: $fault"
    }
    error "metal check: the routed DEF has [llength $faults] faults"
}

write_db $routed_db
