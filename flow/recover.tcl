# Leakage recovery after the routed ECO: cells with slack to spare go from LVT to RVT, then from SLVT to LVT
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design 5_3_eco {slow fast}
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]

# The Makefile runs the router at THREADS (4). Every list below is sorted by
# name or slack before it is used, so the swaps do not follow the thread count.

# The ECO's wires at both corners
set eco_spef [file join $results_dir 5_3_eco.spef]
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
update_constraints

# Targets in ps
# The flow's constraints leave scan_en, test_mode and mbist_en free at the
# functional period, so these slacks hold for the functional, shift and MBIST
# modes together.
set setup_floor  20.0
set hold_target  5.0

# Swaps stop 3 ps above the setup target, because the layout's own extraction
# after the swaps read up to 0.8 ps less slack than the ECO's wires did.
set setup_guard  3.0
set setup_target [expr {$setup_floor + $setup_guard}]

# A swapped flop keeps more hold slack at its D and SI pins than the target,
# by the router's gap to sign-off. On release 1.0 the router's hold slack at FF
# was at most 3.3 ps above sign-off's at every D and SI pin that sign-off put
# within 30 ps of the check. The setup target needs no such guard, because the
# router's setup slack at SS was 3.7 ps or more below sign-off's wherever
# sign-off had less than 100 ps.
set hold_gap 3.5
set flop_hold_target [expr {$hold_target + $hold_gap}]

proc flavour_counts {} {
    set counts [dict create SLVT 0 LVT 0 RVT 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
            dict incr counts [dict get $::vt_names $tag]
        }
    }
    return $counts
}

# Leakage at SS in mW, the whole block and the standard cells alone
proc leakage {} {
    set power [sta::design_power [sta::find_corner slow]]
    set total [expr {[lindex $power 2] * 1e3}]
    set macros [expr {[lindex $power 18] * 1e3}]
    return [list $total [expr {$total - $macros}]]
}

proc corner_slack {side corner} {
    set ends [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        error "recover: no $side paths at the $corner corner"
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc timing_summary {} {
    return [format "setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" [corner_slack max slow] \
        [corner_slack min fast] [corner_slack min slow]]
}

proc report_figures {when} {
    lassign [leakage] total cells
    puts [format "recover %s: leakage at SS %.4f mW, standard cells %.4f mW" $when $total $cells]
    puts "recover $when: [timing_summary]"
    puts "recover $when: cells [flavour_counts]"
}

report_figures before

# Swaps only spend setup slack, so the ECO's layout must meet the setup target
# already. A hold miss that it leaves can still close, as swapped cells are slower.
if {[corner_slack max slow] < $setup_floor} {
    error "recover: the ECO's layout misses the setup target before any swap ([timing_summary])"
}


# The timer names an instance without the escapes that the database has in
# its names, so the cell of a pin is looked up by the database's name.
proc owner {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] getName]
}

# Setup slack of a cell, the worst of its pins, and hold slack at a flop's D and SI
proc cell_slack {name side} {
    set worst 1e30
    if {$side eq "max"} {
        set pins [dict get $::cell_pins $name]
    } else {
        set pins [dict get $::flop_data $name]
    }
    foreach pin $pins {
        set slack [sta::Pin_slack $pin $side]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst * 1e12}]
}

# Paths under their targets. The D and SI pins of a swapped flop are held to
# the higher hold target. Hold ends that missed before any swap count only
# where they lost slack since.
proc missed_paths {{standing {}}} {
    global setup_target hold_target flop_hold_target swapped
    set missed {}
    foreach end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -slack_max $setup_target] {
        set slack [expr {[$end slack] * 1e12}]
        set key "max [get_full_name [$end pin]]"
        if {[dict exists $standing $key] && $slack >= [dict get $standing $key] - 0.01} {
            continue
        }
        lappend missed [list max slow [expr {$setup_target - $slack}] $end]
    }
    foreach corner {fast slow} {
        foreach end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                -slack_max $flop_hold_target] {
            set slack [expr {[$end slack] * 1e12}]
            set pin [$end pin]
            set target $hold_target
            if {![$pin is_top_level_port]} {
                set owner [owner $pin]
                if {[dict exists $swapped $owner] && [dict exists $::flop_data $owner]
                        && [$pin port_name] in {D SI}} {
                    set target $flop_hold_target
                }
            }
            set key "$corner [get_full_name $pin]"
            if {[dict exists $standing $key] && $slack >= [dict get $standing $key] - 0.01} {
                continue
            }
            if {$slack < $target} {
                lappend missed [list min $corner [expr {$target - $slack}] $end]
            }
        }
    }
    return $missed
}

# Cells of the batch that can have moved a path: those on it, those on any net
# of a cell on it (side inputs pass their slew on, side loads add their pins),
# and the flops on the clock nets of its ends. Cells on the path come first,
# with the delay that each adds, which returns in part when it goes back.
proc path_suspects {end batch} {
    global block
    set on_path [dict create]
    set near [dict create]
    set seen [dict create]
    set points [get_property $end points]
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            set previous ""
            continue
        }
        set owner [owner $pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [lindex $previous 0] eq $owner && [dict exists $batch $owner]} {
            dict set on_path $owner [expr {$arrival - [lindex $previous 1]}]
        }
        set previous [list $owner $arrival]
        if {[dict exists $seen $owner]} {
            continue
        }
        dict set seen $owner 1
        foreach iterm [[$block findInst $owner] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other_iterm [$net getITerms] {
                set other [[$other_iterm getInst] getName]
                if {[dict exists $batch $other]} {
                    dict set near $other 1
                }
            }
        }
    }
    foreach pin [list [get_property $end startpoint] [$end pin]] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set owner [owner $pin]
        if {![dict exists $::flop_clocks $owner]} {
            continue
        }
        foreach flop [dict get $::clock_flops [dict get $::flop_clocks $owner]] {
            if {[dict exists $batch $flop]} {
                dict set near $flop 1
            }
        }
    }
    return [list $on_path [lsort [dict keys $near]]]
}

# Back to LVT: enough cells of the batch to cover a setup miss, or for a hold
# miss the flops that the path ends at or shares a net with. RVT is about a
# third slower than LVT at SS (a BUFx12f on the worst path went from 35 to
# 47 ps), so a cell that goes back returns about a quarter of its delay.
proc undo_choice {side shortfall end batch} {
    lassign [path_suspects $end $batch] on_path near
    set owner ""
    if {![[$end pin] is_top_level_port]} {
        set owner [owner [$end pin]]
    }
    if {$side eq "min"} {
        if {[dict exists $batch $owner]} {
            return [list $owner]
        }
        set flops {}
        foreach name $near {
            if {[dict exists $::flop_data $name]} {
                lappend flops $name
            }
        }
        if {$flops ne ""} {
            return $flops
        }
        return $near
    }
    set chosen {}
    set covered 0.0
    set ranked [lsort -real -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $on_path]]
    foreach {name delay} $ranked {
        lappend chosen $name
        set covered [expr {$covered + 0.25 * $delay}]
        if {$covered > $shortfall + 1.0} {
            break
        }
    }
    if {$chosen eq ""} {
        set chosen $near
    }
    return $chosen
}

proc set_masters {names masters} {
    foreach name $names {
        [$::block findInst $name] swapMaster [dict get $masters $name]
    }
}

# Two phases: LVT cells to RVT, then the SLVT cells that still have slack to
# LVT. One such swap saves about as much leakage at SS as six LVT cells going
# to RVT, but SLVT cells sit on the late paths, and taking them first left the
# second phase's batches missing by a fraction of a picosecond with no swapped
# cell near, so that whole batches went back (run base-flow-3). Each phase
# spends the setup slack above the target that the one before left.
foreach {from to} {L R SL L} {
    set phase "$from to $to"
    # Candidates of the phase
    # Cells of the phase's flavour move one step. Macros, taps, cells kept by
    # dont_touch and the clock network stay. A cell is in the clock network
    # when any of its pins is on a clock net, except the clock pin of a
    # register.
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }

    set names {}
    foreach inst [$block getInsts] {
        lappend names [$inst getName]
    }

    set from_master [dict create]
    set to_master   [dict create]
    set cell_pins   [dict create]
    set flop_data   [dict create]
    set flop_clocks [dict create]
    set clock_flops [dict create]
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {![regexp "^(.+)_ASAP7_75t_${from}\$" [$master getName] -> base]} {
            continue
        }
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $base] || [$inst isDoNotTouch]} {
            continue
        }
        set target [$db findMaster ${base}_ASAP7_75t_${to}]
        if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
            continue
        }

        set cell [sta::db_to_sta_inst $inst]
        set sequential [get_property $cell is_sequential]
        set on_clock 0
        set pins {}
        set data {}
        set clock_net ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set pin [sta::db_to_sta_pin $iterm]
            if {[dict exists $clock_nets [$net getName]]} {
                if {$sequential && [get_property $pin is_register_clock]} {
                    set clock_net [$net getName]
                    continue
                }
                set on_clock 1
                break
            }
            lappend pins $pin
            if {$sequential && [[$iterm getMTerm] getName] in {D SI}} {
                lappend data $pin
            }
        }
        if {$on_clock} {
            continue
        }

        dict set from_master $name $master
        dict set to_master $name $target
        dict set cell_pins $name $pins
        if {$sequential} {
            dict set flop_data $name $data
            dict set flop_clocks $name $clock_net
            dict lappend clock_flops $clock_net $name
        }
    }
    puts "recover $phase: [dict size $from_master] cells can move, [dict size $flop_data] of them flops"

    # Swap in batches
    # Each round takes the cells of most setup slack, a third of those left, swaps
    # them and times again. Cells that put a path under its target go back for
    # good, until no path misses. The next round starts from the new slacks.
    set swapped  [dict create]
    set rejected [dict create]

    # Misses that the ECO left, setup under the guard included
    set standing [dict create]
    foreach item [missed_paths] {
        lassign $item side corner shortfall end
        if {$side eq "max"} {
            dict set standing "max [get_full_name [$end pin]]" [expr {$setup_target - $shortfall}]
        } else {
            dict set standing "$corner [get_full_name [$end pin]]" [expr {$hold_target - $shortfall}]
        }
    }
    set round 0
    while 1 {
        incr round
        set ranked {}
        dict for {name master} $from_master {
            if {[dict exists $swapped $name] || [dict exists $rejected $name]} {
                continue
            }
            set slack [cell_slack $name max]
            if {$slack < $setup_target} {
                continue
            }
            if {[dict exists $flop_data $name] && [cell_slack $name min] < $flop_hold_target} {
                continue
            }
            lappend ranked [list $slack $name]
        }
        if {$ranked eq ""} {
            break
        }
        set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
        set size [expr {max(500, ([llength $ranked] + 2) / 3)}]
        set batch [dict create]
        foreach item [lrange $ranked 0 [expr {$size - 1}]] {
            dict set batch [lindex $item 1] 1
        }
        set tried [dict size $batch]
        set_masters [dict keys $batch] $to_master
        foreach name [dict keys $batch] {
            dict set swapped $name 1
        }

        set undone 0
        set passes 0
        while 1 {
            set missed [missed_paths $standing]
            if {$missed eq ""} {
                break
            }
            incr passes
            set back [dict create]
            set unexplained ""
            foreach item $missed {
                lassign $item side corner shortfall end
                set chosen [undo_choice $side $shortfall $end $batch]
                if {$chosen eq "" && $unexplained eq ""} {
                    set unexplained [format "%s at %s (%s) by %.2f ps" $side [get_full_name [$end pin]] $corner $shortfall]
                }
                foreach name $chosen {
                    dict set back $name 1
                }
            }
            # A miss that no cell of the batch explains takes the whole batch back.
            if {[dict size $back] == 0} {
                puts "recover $phase round $round: no swapped cell near the $unexplained, the batch goes back"
                set back $batch
            }
            if {[dict size $back] == 0} {
                error "recover: [llength $missed] paths miss their targets in round $round with the batch taken back"
            }
            set_masters [dict keys $back] $from_master
            foreach name [dict keys $back] {
                dict unset batch $name
                dict unset swapped $name
                dict set rejected $name 1
            }
            incr undone [dict size $back]
        }
        puts [format "recover %s round %d: %d cells down to %.1f ps of slack, %d kept, %d taken back in %d passes" \
            $phase $round $tried [lindex $ranked [expr {$tried - 1}] 0] [dict size $batch] $undone $passes]
    }

    # Counts and targets on the ECO's wires
    set flops 0
    foreach name [dict keys $swapped] {
        if {[dict exists $flop_data $name]} {
            incr flops
        }
    }
    puts "recover $phase: [dict size $swapped] cells, $flops flops and [expr {[dict size $swapped] - $flops}] combinational"
}

proc check_targets {} {
    set missed [missed_paths]
    if {$missed ne ""} {
        lassign [lindex $missed 0] side corner shortfall end
        error "recover: [llength $missed] paths miss their targets, such as $side at [get_full_name [$end pin]] ($corner) by [format %.1f $shortfall] ps ([timing_summary])"
    }
}
set setup_target $setup_floor
check_targets

save_stage 5_4_recover

# Targets again on the layout's own extraction
extract_wires [file join $results_dir 5_4_recover.spef]
update_constraints
report_stage_timing 5_4_recover
if {[catch check_targets message]} {
    file delete [file join $results_dir 5_4_recover.odb] [file join $results_dir 5_4_recover.def]
    error $message
}
report_figures after
puts "recover: [expr {[clock seconds] - $start}] s"
