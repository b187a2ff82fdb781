# Scan links after the clock tree: chains reordered by clock leaf, scan-input hold padded

# Sign-off's timer found scan-input hold up to 1.5 ps tighter than the
# router's on extracted wires, and up to 3.3 ps tighter than the estimate
# after the tree, on ends within 15 ps of the target (release 1.0). Scan
# inputs are therefore padded to the 5 ps target plus 3 ps. Data pins keep
# the margin of their own repair.
set scan_hold_margin [env_or SCAN_HOLD_MARGIN 8.0]
set scan_delay_cell  BUFx2_ASAP7_75t_$base_flavour
set scan_delay_rounds 3

# Reordering: the walk takes each next flop from the first scan_window flops
# left on the chain, and stays on a leaf only for a flop within scan_reach um.
set scan_window 32
set scan_reach  5.0

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# The scan input that a net reaches, directly or through buffers
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[string match BUF* $master]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend further $output
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

# Chains as the database joins them, from each scan_in port to the last QN
# The table names the clock of each chain. The order is traced, because a
# table that a former run of this stage rewrote no longer fits a database of
# the stage before.
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set handle [open [file join $::results_dir scan_chains.tsv]]
    set clocks [dict create]
    set sizes [dict create]
    foreach line [lrange [split [read $handle] "\n"] 1 end] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line "\t"] chain clock
        dict set clocks $chain $clock
        dict incr sizes $chain
    }
    close $handle

    set chains [dict create]
    foreach chain [lsort -integer [dict keys $clocks]] {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan: no port scan_in\[$chain\]"
        }
        set order {}
        set flop [next_scan_input [$port getNet]]
        while {$flop ne ""} {
            lappend order $flop
            if {[llength $order] > [dict get $sizes $chain]} {
                error "scan: chain $chain runs past its [dict get $sizes $chain] flops"
            }
            set flop [next_scan_input [[$flop findITerm QN] getNet]]
        }
        if {[llength $order] != [dict get $sizes $chain]} {
            error "scan: chain $chain traces to [llength $order] flops, the table has [dict get $sizes $chain]"
        }
        dict set chains $chain [list [dict get $clocks $chain] $order]
    }
    return $chains
}

proc flop_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Walk of one run of a chain, whose first and last flops stay
# The walk stays on the current leaf while a flop of it is near and among
# the next scan_window flops, and otherwise goes on with the oldest flop left.
proc walk_run {run} {
    set reach [expr {round($::scan_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set last [lindex $run end]
    set left [lrange $run 1 end-1]
    set order [list [lindex $run 0]]
    while {[llength $left] > 0} {
        set current [lindex $order end]
        set leaf [clock_leaf $current]
        set pick 0
        set best ""
        set index 0
        foreach flop [lrange $left 0 [expr {$::scan_window - 1}]] {
            if {[clock_leaf $flop] eq $leaf} {
                set distance [flop_distance $current $flop]
                if {$distance <= $reach && ($best eq "" || $distance < $best)} {
                    set best $distance
                    set pick $index
                }
            }
            incr index
        }
        lappend order [lindex $left $pick]
        set left [lreplace $left $pick $pick]
    }
    lappend order $last
    return $order
}

# Reordering
# A link that passes a buffer stays as it is and splits the chain into runs.
# Within a run each QN feeds only the next SI, so every SI can be moved to
# another QN of the run without leaving a load behind.
proc reorder_scan_chains {chains} {
    set reordered [dict create]
    set moved 0
    set cross_before 0
    set cross_after 0
    foreach chain [dict keys $chains] {
        lassign [dict get $chains $chain] clock order
        set runs {}
        set run [list [lindex $order 0]]
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            if {[[$flop findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
                lappend runs $run
                set run {}
            }
            lappend run $flop
        }
        lappend runs $run

        set new_order {}
        foreach run $runs {
            if {[llength $run] > 2} {
                set run [walk_run $run]
            }
            lappend new_order {*}$run
        }

        set old_links [dict create]
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            dict set old_links $flop $previous
            if {[clock_leaf $previous] ne [clock_leaf $flop]} {
                incr cross_before
            }
        }
        foreach previous [lrange $new_order 0 end-1] flop [lrange $new_order 1 end] {
            if {[clock_leaf $previous] ne [clock_leaf $flop]} {
                incr cross_after
            }
            if {[dict get $old_links $flop] eq $previous} {
                continue
            }
            set si [$flop findITerm SI]
            $si disconnect
            $si connect [[$previous findITerm QN] getNet]
            incr moved
        }
        dict set reordered $chain [list $clock $new_order]
    }
    puts "scan: $moved links changed, links across clock leaves $cross_before before, $cross_after after"
    return $reordered
}

proc write_scan_chains {chains} {
    set handle [open [file join $::results_dir scan_chains_cts.tsv] w]
    puts $handle "# chain\tclock\tposition\tinstance"
    foreach chain [dict keys $chains] {
        lassign [dict get $chains $chain] clock order
        set position 0
        foreach flop $order {
            puts $handle "$chain\t$clock\t$position\t[$flop getName]"
            incr position
        }
    }
    close $handle
}

# Scan inputs under the margin at any loaded corner, by name: {slack pin}
proc short_scan_inputs {margin} {
    set short [dict create]
    foreach corner [sta::corners] {
        set ends [find_timing_paths -path_delay min -corner [$corner name] -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set pin [get_property $end endpoint]
            if {[get_property $pin lib_pin_name] ne "SI"} {
                continue
            }
            set name [get_full_name $pin]
            set slack [get_property $end slack]
            if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 0]} {
                dict set short $name [list $slack $pin]
            }
        }
    }
    return $short
}

# Worst scan-input hold at each corner, and the count under the margin
# With a floor given, a worst slack under it stops the stage.
proc report_scan_hold {margin {floor ""}} {
    set worst ""
    foreach corner [sta::corners] {
        set ends [find_timing_paths -path_delay min -corner [$corner name] -slack_max 1e6 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set low ""
        set under 0
        foreach end $ends {
            if {[get_property [get_property $end endpoint] lib_pin_name] ne "SI"} {
                continue
            }
            set slack [get_property $end slack]
            if {$low eq "" || $slack < $low} {
                set low $slack
            }
            if {$slack < $margin} {
                incr under
            }
        }
        if {$low eq ""} {
            error "scan hold: no scan input is timed at corner [$corner name]"
        }
        puts [format "scan hold at %s: worst %.1f ps, %d scan inputs under %.1f ps" \
            [$corner name] $low $under $margin]
        if {$worst eq "" || $low < $worst} {
            set worst $low
        }
    }
    if {$floor ne "" && $worst < $floor} {
        error [format "scan hold: worst %.1f ps is under %.1f ps" $worst $floor]
    }
    return $worst
}

# Padding
# Each scan input under the margin gets a delay cell beside it, one more in
# each round while it stays under. The cells are marked so that later
# repairs keep them. Before routing each round is placed and timed again.
# On a routed layout the caller places and routes. Returns the new cells.
proc pad_scan_inputs {margin rounds {placed 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$placed && $round > 1} {
            detailed_placement
            estimate_parasitics -placement
        }
        set short [short_scan_inputs $margin]
        if {[dict size $short] == 0} {
            break
        }
        foreach {name entry} $short {
            set pin [lindex $entry 1]
            set inst [[sta::sta_to_db_pin $pin] getInst]
            lassign [$inst getLocation] x y
            set cell [insert_buffer -buffer_cell $::scan_delay_cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_hold -net_name scan_hold_net]
            lappend added $cell
        }
        set_dont_touch $added
        puts "scan hold: round $round, [dict size $short] scan inputs under $margin ps padded"
    }
    if {$placed} {
        detailed_placement
        estimate_parasitics -placement
    }
    return $added
}

# Recheck after the routed repair
# Extracts, reports the scan inputs under the margin and, with mend set,
# pads them, places the new cells and routes their nets. Every net at a new
# or moved cell loses its wires and is routed again. The caller extracts
# again afterwards.
proc mend_routed_scan_hold {spef {mend 1}} {
    global results_dir scan_hold_margin
    extract_wires $spef
    update_constraints
    set short [short_scan_inputs $scan_hold_margin]
    report_scan_hold $scan_hold_margin
    if {[dict size $short] == 0 || !$mend} {
        return [dict size $short]
    }

    set before [cell_places]
    global_route -start_incremental
    pad_scan_inputs $scan_hold_margin 1 0
    detailed_placement
    reroute_changed $before [file join $results_dir 5_3_eco_scan_drc.rpt] "scan hold"
    return [dict size $short]
}

# After the tree, before timing repair
# The stages after this one source the file for its procedures alone, and
# set clock_tree_built before they do.
if {![info exists ::clock_tree_built]} {
    set chains [reorder_scan_chains [trace_scan_chains]]
    write_scan_chains $chains

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    update_constraints
    report_scan_hold $scan_hold_margin
    set scan_cells [pad_scan_inputs $scan_hold_margin $scan_delay_rounds]
    puts "scan hold: [llength $scan_cells] delay cells ($scan_delay_cell)"
    report_scan_hold $scan_hold_margin
}
