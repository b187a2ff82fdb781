# Clock arrival at every sink of clk and ring_clk, at one corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set skew_limit 80.0
set corner     [string toupper [env_or CORNER SS]]
set db_file    [env_or DB_FILE [file join $project_dir build pnr 6_final.odb]]
set spef_file  [env_or SPEF_FILE ""]
set skew_dir   [env_or SKEW_DIR [file join $project_dir build skew]]
file mkdir $skew_dir

proc fail {message} {
    puts "clock_skew: FAIL: $message"
    exit 1
}

foreach path [list $db_file $spef_file] {
    if {$path ne "" && ![file isfile $path]} {
        fail "$path is missing"
    }
}

# Corner libraries
# Where the settings give no fast list, the FF views of the slow files are
# taken. The SRAM view is typical only and serves both corners.
if {[catch {corner_libs $corner} corner_libs]} {
    fail $corner_libs
}
foreach lib $corner_libs {
    if {![file isfile $lib]} {
        fail "$lib is missing"
    }
    read_liberty $lib
}

read_db $db_file
source $platform_dir/setRC.tcl

# Parasitics
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "from $spef_file"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}

# Functional constraints after the tree
# Sign-off reads the SDC without the flow's variable, so the test inputs are
# held by case analysis here too, and the port budgets follow the tree.
unset -nocomplain ::sweetpea_flow
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

puts "clock_skew: corner $corner, database $db_file, parasitics $parasitics"
puts "clock_skew: database sha256 [lindex [exec sha256sum $db_file] 0]"
if {$spef_file ne ""} {
    puts "clock_skew: parasitics sha256 [lindex [exec sha256sum $spef_file] 0]"
}

# Sinks by structure
# Each clock is followed from its port through buffers, inverters and clock
# gates. Any other cell on the way is an error rather than a sink, so that a
# clock mux or divider cannot drop a branch from the count unseen.
proc trace_clock {port} {
    set sinks {}
    set gates {}
    set odd {}
    set queue [list [list [get_nets -of_objects [get_ports $port]] ""]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net gate
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set through $gate
            if {[get_property $inst is_clock_gate]} {
                set through [get_full_name $inst]
                dict set gates $through 0
            } elseif {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
                if {[get_property $pin is_register_clock]} {
                    dict set sinks [get_full_name $pin] $gate
                } else {
                    lappend odd "[get_full_name $pin] ([get_property $inst ref_name])"
                }
                continue
            }
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $out]
                if {[llength $next] > 0} {
                    lappend queue [list $next $through]
                }
            }
        }
    }
    return [list $sinks $gates $odd]
}

# Active edge of each master
# The edge comes from the clock-to-output arcs of the first instance met.
proc active_edge {pin} {
    global active_edges
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[info exists active_edges($master)]} {
        return $active_edges($master)
    }
    with_output_to_variable text {report_edges -from $pin}
    set edges {}
    set role ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
            continue
        }
        if {$role in {"Reg Clk to Q" "Latch En to Q"} && [regexp {^\s+([\^v]) -> } $line -> mark]} {
            lappend edges [expr {$mark eq "^" ? "r" : "f"}]
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
        fail "no single active edge at $master ([get_full_name $pin]): found '$edges'"
    }
    set active_edges($master) $edges
    return $edges
}

# Early and late latency of a pin's active edge from the clock's edge at its
# port, parsed from report_arrival lines such as "(clk ^) r 222.05:260.82 f ---:---".
proc sink_latency {pin clock_name} {
    global edge_times
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set edge [active_edge $pin]
    set found {}
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark r_early r_late f_early f_late]} {
            fail "unparsed report_arrival line at [get_full_name $pin]: '$line'"
        }
        if {$clock ne $clock_name} {
            continue
        }
        set early [set ${edge}_early]
        set late  [set ${edge}_late]
        if {$early eq "---" || $late eq "---"} {
            continue
        }
        set source $edge_times($clock,$mark)
        lappend found [list [expr {$early - $source}] [expr {$late - $source}] $mark]
    }
    if {[llength $found] != 1} {
        return {}
    }
    return [lindex $found 0]
}

# Clock edge times at the ports, in ps
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    set edge_times([get_name $clock],^) [sta::time_sta_ui $rise]
    set edge_times([get_name $clock],v) [sta::time_sta_ui $fall]
}

# Arrival at a register clock pin, read off the launch side of report_checks.
# Paths are kept within the clock, because the crossings and the resets have a
# max delay that ignores the clock latency and reports the pin at 0.
proc checks_arrival {pin side clock_name} {
    set name [get_full_name $pin]
    with_output_to_variable text {report_checks -from $pin -to [get_clocks $clock_name] -path_delay $side \
        -format full_clock_expanded -digits 4}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time at] && $at eq $name} {
            return $time
        }
    }
    return ""
}

# Measure one clock
proc measure {clock_name port} {
    global corner skew_dir edge_times
    lassign [trace_clock $port] sinks gates odd
    if {[llength $odd] > 0} {
        fail "$clock_name reaches [llength $odd] pins that are neither clock pins nor tree cells, such as [lrange $odd 0 2]"
    }
    if {[dict size $sinks] == 0} {
        fail "no sinks found on $clock_name"
    }

    set rows {}
    set untimed {}
    set srams 0
    dict for {name gate} $sinks {
        set pin [get_pins $name]
        set latency [sink_latency $pin $clock_name]
        if {$latency eq ""} {
            lappend untimed $name
            continue
        }
        lassign $latency early late mark
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr srams
        }
        lappend rows [list $name $master [expr {$gate eq "" ? "-" : $gate}] $early $late $mark]
        if {$gate ne ""} {
            dict incr gates $gate
        }
    }
    if {[llength $untimed] > 0} {
        fail "[llength $untimed] sinks of $clock_name have no single arrival of their active edge, such as [lrange $untimed 0 2]"
    }
    dict for {gate count} $gates {
        if {$count == 0} {
            fail "clock gate $gate passes $clock_name to no sink"
        }
    }

    # Sinks that the timer has on the clock but the trace missed
    set timed {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        dict set timed [get_full_name $pin] 1
    }
    set missed {}
    foreach name [dict keys $timed] {
        if {![dict exists $sinks $name]} {
            lappend missed $name
        }
    }
    if {[llength $missed] > 0} {
        fail "[llength $missed] register clock pins on $clock_name lie off the traced tree, such as [lrange $missed 0 2]"
    }

    set file [file join $skew_dir [string tolower "sinks_${clock_name}_$corner.tsv"]]
    set handle [open $file w]
    puts $handle "pin\tmaster\tgate\tearly_ps\tlate_ps\tsource_edge"
    foreach row $rows {
        puts $handle [join $row "\t"]
    }
    close $handle

    set by_late [lsort -real -index 4 $rows]
    set by_early [lsort -real -index 3 $rows]
    set first [lindex $by_late 0]
    set last [lindex $by_late end]
    set late_skew [expr {[lindex $last 4] - [lindex $first 4]}]
    set early_skew [expr {[lindex $by_early end 3] - [lindex $by_early 0 3]}]
    set ocv_spread [expr {[lindex $last 4] - [lindex $by_early 0 3]}]

    puts [format "clock_skew: %s at %s: %d sinks (%d registers, %d SRAMs), %d clock gates" \
        $clock_name $corner [llength $rows] [expr {[llength $rows] - $srams}] $srams [dict size $gates]]
    puts [format "clock_skew: %s late arrival: min %.1f ps at %s, max %.1f ps at %s, skew %.1f ps" \
        $clock_name [lindex $first 4] [lindex $first 0] [lindex $last 4] [lindex $last 0] $late_skew]
    puts [format "clock_skew: %s early arrival: min %.1f ps at %s, max %.1f ps at %s, skew %.1f ps" \
        $clock_name [lindex $by_early 0 3] [lindex $by_early 0 0] [lindex $by_early end 3] \
        [lindex $by_early end 0] $early_skew]
    puts [format "clock_skew: %s latest late less earliest early (with the derates): %.1f ps" $clock_name $ocv_spread]

    # Spread behind each gate
    set groups {}
    foreach row $rows {
        dict lappend groups [lindex $row 2] [lindex $row 4]
    }
    foreach gate [lsort [dict keys $groups]] {
        set times [lsort -real [dict get $groups $gate]]
        puts [format "clock_skew:   %-45s %6d sinks, late %6.1f to %6.1f ps" \
            [expr {$gate eq "-" ? "(no gate)" : $gate}] [llength $times] [lindex $times 0] [lindex $times end]]
    }

    # Cross-check
    # The launch side of report_checks must give the same arrival at the
    # earliest and latest sinks and at the SRAM pins.
    set checked {}
    foreach row [list $first $last [lindex $by_early 0] [lindex $by_early end]] {
        lappend checked $row
    }
    foreach row $rows {
        if {[string match fakeram* [lindex $row 1]]} {
            lappend checked $row
        }
    }
    set count 0
    set unchecked {}
    foreach row [lsort -unique $checked] {
        lassign $row name master gate early late mark
        set source $edge_times($clock_name,$mark)
        foreach {side value} [list max $late min $early] {
            set time [checks_arrival [get_pins $name] $side $clock_name]
            if {$time eq ""} {
                lappend unchecked "$name ($side)"
                continue
            }
            if {abs($time - $source - $value) > 0.01} {
                fail [format "report_checks gives %.4f ps at %s (%s), report_arrival %.4f ps" \
                    [expr {$time - $source}] $name $side $value]
            }
            incr count
        }
    }
    if {$count < 2} {
        fail "report_checks shows fewer than two of the chosen sinks of $clock_name"
    }
    puts "clock_skew: $clock_name cross-check: report_checks agrees within 0.01 ps at $count arrivals"
    foreach item $unchecked {
        puts "clock_skew: $clock_name cross-check: no path within the clock from $item"
    }

    # The extremes of report_clock_latency over the rising edges must be ours.
    set rising {}
    foreach row $rows {
        if {[active_edge [get_pins [lindex $row 0]]] eq "r"} {
            lappend rising $row
        }
    }
    if {[llength $rising] > 0} {
        with_output_to_variable text {report_clock_latency -clock $clock_name -digits 4}
        set start [string first "rise -> rise" $text]
        set end [string first "fall -> fall" $text]
        set block [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
        set extremes [regexp -all -inline -line {^\s*(-?[\d.]+)\s+network latency (\S+)$} $block]
        if {$start < 0 || [llength $extremes] != 6} {
            fail "unparsed report_clock_latency for $clock_name: $text"
        }
        set earliest [lindex [lsort -real -index 3 $rising] 0]
        set latest [lindex [lsort -real -index 4 $rising] end]
        lassign $extremes -> low low_pin -> high high_pin
        if {abs($low - [lindex $earliest 3]) > 0.01 || abs($high - [lindex $latest 4]) > 0.01} {
            fail [format "report_clock_latency gives %.4f to %.4f ps for %s, the sinks %.4f to %.4f ps" \
                $low $high $clock_name [lindex $earliest 3] [lindex $latest 4]]
        }
        puts "clock_skew: $clock_name cross-check: report_clock_latency gives the same extremes"
    }

    # The figure held to the limit is the larger of the late and the early
    # spread. Each compares arrivals under one derate, so the on-chip
    # variation margin of the constraints is not counted as skew.
    return [expr {max($late_skew, $early_skew)}]
}

set core_skew [measure clk clk]
set ring_skew [measure ring_clk ring_clk]
puts [format "clock_skew: ring_clk skew %.1f ps at %s, for information" $ring_skew $corner]

if {$core_skew > $skew_limit} {
    puts [format "clock_skew: FAIL: clk skew %.1f ps at %s is over %.0f ps" $core_skew $corner $skew_limit]
    exit 1
}
puts [format "clock_skew: PASS: clk skew %.1f ps at %s is within %.0f ps" $core_skew $corner $skew_limit]
