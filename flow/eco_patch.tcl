# Functional ECO, stage 1: the patched cones, their clocks and scan links in release 1.1's final layout
source [file join [file dirname [info script]] eco_common.tcl]
load_design [file join $release_dir 6_final]

set db    [ord::get_db]
set block [ord::get_db_block]
source $eco_data

# Places of every cell of release 1.1, for the final comparison
set release_places {}
foreach inst [$block getInsts] {
    lappend release_places [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]] "\t"]
}
write_lines $release_file $release_places

set touched [dict create]
set added {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# A net of the edit list: new, on a pin of the layout, or a port's
proc find_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch -- $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set net [[find_iterm [find_inst $name] $pin] getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            set net [port_net [$bterm getNet]]
        }
        default {
            error "eco: net reference $ref"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $ref is on no net"
    }
    return $net
}

# The test inputs' nets and the scan delay cells are marked untouchable for
# repair, which also bars a new connection, so the mark is lifted for the
# connection alone.
# An input port that release 1.1 buffers is read behind its buffer.
proc port_net {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst getFirstOutput] getNet]
        }
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [find_iterm $inst $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $kept
    touch $net
}

# Cells of the cones, new registers and new gates
# A register's name keeps its bit index escaped, as release 1.1's names do,
# so that a netlist or DEF read back does not take it for a bus.
foreach entry [concat $eco_cells $eco_flops] {
    lassign $entry name master
    set name [string map {[ \\[ ] \\]} $name]
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is in the layout already"
    }
    odb::dbInst_create $block $cell $name
    lappend added $name
}

# Taps
# The cones read release 1.1's nets through one buffer each, placed at the
# net's driver, so that a net of release 1.1 gains one pin beside its driver
# rather than the new cones' pins and wire. Those cells cannot be sized, and
# the added load took up to 70 ps from paths of release 1.1 without this.
set tap_master [$db findMaster $eco_tap_cell]
set taps [dict create]
set tap_places [dict create]
proc tap_net {net driver} {
    global taps tap_places tap_master added block
    set name [$net getName]
    if {![dict exists $taps $name]} {
        set index [dict size $taps]
        set tap [odb::dbInst_create $block $tap_master eco_tap_$index]
        lappend added eco_tap_$index
        set tapped [odb::dbNet_create $block eco_tap_net_$index]
        connect_pin $tap A $net
        connect_pin $tap Y $tapped
        dict set taps $name $tapped
        dict set tap_places $tap [inst_center $driver]
    }
    return [dict get $taps $name]
}

foreach entry $eco_pins {
    lassign $entry name pin ref
    set net [find_net $ref]
    set inst [find_inst $name]
    if {[lindex $ref 0] in {pin port} && [[[find_iterm $inst $pin] getMTerm] getIoType] eq "INPUT"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne ""} {
            set net [tap_net $net $driver]
        }
    }
    connect_pin $inst $pin $net
}
puts "eco: [dict size $taps] nets of release 1.1 tapped"

# Changed registers take their new next state. Their old cones are swept
# below where nothing else reads them.
set sweep {}
foreach entry $eco_rewire {
    lassign $entry name pin ref
    set iterm [find_iterm [find_inst $name] $pin]
    lappend sweep [[$iterm getNet] getName]
    connect_pin [find_inst $name] $pin [find_net $ref]
}

# Clocks
# New bits of a gated word hang on the leaf of a register of the same gate.
foreach entry $eco_joins {
    lassign $entry name gate sibling
    connect_pin [find_inst $name] CLK [[find_iterm [find_inst $sibling] CLK] getNet]
}

# A new gate takes the enable of a gate of the same enable where there is
# one, else its copied enable cone. Once it is placed, it takes a clock leaf
# of its root gate of its own.
set gate_enables [dict create {*}[join $eco_gate_enables]]
set rooted {}
set host_gate [dict create]
foreach entry $eco_gates {
    lassign $entry name master like root flops
    set gate [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added $name
    set clock_net [odb::dbNet_create $block ${name}_clk]
    connect_pin $gate GCLK $clock_net
    foreach flop $flops {
        connect_pin [find_inst $flop] CLK $clock_net
    }
    if {$like ne ""} {
        connect_pin $gate ENA [[find_iterm [find_inst $like] ENA] getNet]
        set root [[clock_driver [[find_iterm [find_inst $like] CLK] getNet]] getName]
    } else {
        connect_pin $gate ENA [find_net [dict get $gate_enables $name]]
    }
    lappend rooted $gate $root $flops
}

# Every new register must be clocked through a gate.
foreach entry $eco_flops {
    if {[clock_driver [[find_iterm [find_inst [lindex $entry 0]] CLK] getNet]] eq ""} {
        error "eco: new register [lindex $entry 0] has no clock from a gate"
    }
}

# Sweep
# A cell whose outputs no longer reach a load goes, and the nets at its
# inputs are looked at again.
set swept {}
while {[llength $sweep] > 0} {
    set net [$block findNet [lindex $sweep 0]]
    set sweep [lrange $sweep 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|TAP|fakeram)} $master]} {
            continue
        }
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
                lappend sweep [$input getName]
                touch $input
            }
        }
        lappend swept "[$driver getName] $master"
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $swept] cells swept"

# First places
# Each new cell goes to the mean place of the cells it shares a net with,
# over rounds, so that cones hung between new cells follow their ends.
# Clock and scan-enable nets are left out, and so is any net of many pins.
set dbu [$block getDbUnitsPerMicron]
set place_nets_limit 24
set places $tap_places
set new_insts {}
foreach name $added {
    lappend new_insts [find_inst $name]
}
set neighbours [dict create]
foreach inst $new_insts {
    foreach limit [list $place_nets_limit 1000000] {
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > $limit} {
                continue
            }
            foreach other $pins {
                if {[$other getInst] ne $inst} {
                    lappend others [$other getInst]
                }
            }
        }
        if {[llength $others] > 0} {
            break
        }
    }
    dict set neighbours $inst $others
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $tap_places $inst]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $places $other]} {
                lassign [dict get $places $other] x y
            } elseif {[$other isPlaced] && [lsearch -exact $new_insts $other] < 0} {
                lassign [inst_center $other] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $places $inst]} {
        error "eco: [$inst getName] shares no net with a placed cell"
    }
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A new gate takes the leaf of the nearest inferred gate of its root, one
# new gate to a leaf, with that gate's test enable. Three new gates on one
# leaf made it 14 ps later at SS.
set used_leaves [dict create]
set inferred {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *.u_icg [$inst getName]]
        && [lsearch -exact $added [$inst getName]] < 0} {
        lappend inferred $inst
    }
}
foreach {gate root flops} $rooted {
    set best ""
    foreach candidate $inferred {
        set leaf [[$candidate findITerm CLK] getNet]
        if {[dict exists $used_leaves [$leaf getName]]} {
            continue
        }
        set source [clock_driver $leaf]
        if {$source eq "" || [$source getName] ne $root} {
            continue
        }
        set span [distance $gate $candidate]
        if {$best eq "" || $span < $best_span} {
            set best $candidate
            set best_span $span
        }
    }
    if {$best eq ""} {
        error "eco: no free leaf of $root for [$gate getName]"
    }
    dict set used_leaves [[[$best findITerm CLK] getNet] getName] 1
    dict set host_gate [$gate getName] $best
    connect_pin $gate CLK [[$best findITerm CLK] getNet]
    connect_pin $gate SE [[$best findITerm SE] getNet]
    puts [format "eco: %s on the leaf of %s, %.1f um away" [$gate getName] [$best getName] \
        [expr {double($best_span) / $dbu}]]
}

# Scan
# New flops join a chain as one run after a flop of their own leaf, or, on a
# new gate, after a flop of the gate whose leaf it took. Inside a run the
# flops follow the nearest one left. Delay cells and hold repair on the
# links across leaves come in the repair stage.
set ::clock_tree_built 1
source [file join $flow_dir scan_links.tcl]

proc scan_link {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[string match BUF* $master] && [next_scan_input [[$inst getFirstOutput] getNet]] ne ""} {
            return $iterm
        }
    }
    return ""
}

set runs [dict create]
foreach name $added {
    set inst [find_inst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend runs [[$inst findITerm CLK] getNet] $inst
    }
}
set links 0
foreach clock_net [dict keys $runs] {
    set run [dict get $runs $clock_net]
    set gate_name [[clock_driver $clock_net] getName]
    set candidates {}
    if {[dict exists $host_gate $gate_name]} {
        set queue [list [[[dict get $host_gate $gate_name] findITerm GCLK] getNet]]
    } else {
        set queue [list $clock_net]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $run $inst] >= 0} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend candidates $inst
            } elseif {[string match BUF* $master]} {
                lappend queue [[$inst getFirstOutput] getNet]
            }
        }
    }
    set host ""
    foreach candidate $candidates {
        if {[scan_link $candidate] eq ""} {
            continue
        }
        set span [distance [lindex $run 0] $candidate]
        if {$host eq "" || $span < $host_span} {
            set host $candidate
            set host_span $span
        }
    }
    if {$host eq ""} {
        error "eco: no chain flop beside the new flops on [$clock_net getName]"
    }

    set order {}
    set current $host
    set left $run
    while {[llength $left] > 0} {
        set pick 0
        set best ""
        set index 0
        foreach flop $left {
            set span [distance $current $flop]
            if {$best eq "" || $span < $best} {
                set best $span
                set pick $index
            }
            incr index
        }
        set current [lindex $left $pick]
        lappend order $current
        set left [lreplace $left $pick $pick]
    }

    set link [scan_link $host]
    set previous [[$host findITerm QN] getNet]
    set enable [[$host findITerm SE] getNet]
    foreach flop $order {
        connect_pin $flop SI $previous
        connect_pin $flop SE $enable
        set previous [[$flop findITerm QN] getNet]
        incr links
    }
    connect_pin [$link getInst] [[$link getMTerm] getName] $previous
    puts "eco: [llength $order] flops on [$clock_net getName] after [$host getName]"
}

global_connect

# Every new flop must have a clock from a gate and be in a chain.
foreach name $added {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"
            && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            error "eco: $name pin [[$iterm getMTerm] getName] is on no net"
        }
    }
}

write_lines $added_file $added
write_lines $touched_file [lsort [dict keys $touched]]
write_lines [file join $results_dir eco_swept_cells.txt] $swept
puts "eco: [llength $added] cells added, [llength $swept] swept, [dict size $touched] nets touched, $links scan links"
save_stage eco_1_patch
