# What the timer does at the clock gates under one set of constraints
# An analysis for the run records rather than a check, so it fails only on a missing input.
source [file join [file dirname [info script]] .. flow settings.tcl]

set db_file     [env_or GATE_DB [file join $project_dir build pnr 6_final.odb]]
set spef_file   [env_or GATE_SPEF ""]
set corner      [string toupper [env_or CORNER SS]]
set mode        [env_or GATE_MODE func]
set free        [env_or GATE_FREE 1]
set held        [env_or GATE_HOLD ""]
set held_gate   [env_or GATE_HELD_GATE u_gate_free.u_icg]
set held_line   ""
set report_file [env_or GATE_REPORT [file join $project_dir build trial-gates gate_timing.rpt]]
set mode_sdc    [env_or GATE_SDC [file join $project_dir constraints sweetpea_$mode.sdc]]

proc fail {message} {
    puts "gate_timing: FAIL: $message"
    exit 1
}

foreach path [list $db_file $spef_file $mode_sdc] {
    if {$path ne "" && ![file isfile $path]} {
        fail "$path is missing"
    }
}
file mkdir [file dirname $report_file]

# Design
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $db_file
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics $spef_file
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Constraints
# The flow reads the mode files with ::sweetpea_flow set, sign-off without.
# Before the tree the clocks stay ideal, as in the placement stage.
if {!$free} {
    unset -nocomplain ::sweetpea_flow
}
set tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $mode_sdc
foreach {pin value} [string map {= " " , " "} $held] {
    set_case_analysis $value [get_pins $held_gate/$pin]
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set out [open $report_file w]
proc emit {line} {
    puts $::out $line
}
emit "database $db_file, parasitics $parasitics, corner $corner"
emit "constraints $mode_sdc, ::sweetpea_flow [expr {$free ? "set" : "unset"}], clocks [expr {$tree_built ? "propagated" : "ideal"}]"
emit "held by case analysis at $held_gate: [expr {$held eq "" ? "nothing" : $held}]"
emit ""

# Registers behind each gate
# Followed from GCLK through buffers and inverters to register and SRAM clock pins.
proc gate_sinks {gate} {
    set sinks {}
    set queue [get_nets -of_objects [get_pins $gate/GCLK]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            } elseif {[get_property $pin is_register_clock] || [get_property $cell is_memory]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_clock_gate]} {
        lappend gates [get_full_name $cell]
    }
}
set gates [lsort $gates]

emit [format "%-40s %3s %3s %-8s %6s %8s %10s" gate ENA SE GCLK sinks clocked unclocked]
foreach gate $gates {
    set clocks [lsort [lmap clock [get_property [get_pins $gate/GCLK] clocks] {get_name $clock}]]
    set sinks [gate_sinks $gate]
    set clocked 0
    foreach pin $sinks {
        if {[llength [get_property $pin clocks]] > 0} {
            incr clocked
        }
    }
    set line [format "%-40s %3s %3s %-8s %6d %8d %10d" $gate [sta::pin_sim_logic_value [get_pins $gate/ENA]] \
        [sta::pin_sim_logic_value [get_pins $gate/SE]] [expr {$clocks eq "" ? "none" : [join $clocks ,]}] \
        [llength $sinks] $clocked [expr {[llength $sinks] - $clocked}]]
    emit $line
    if {$gate eq $held_gate} {
        set held_line [format "%s ENA %s SE %s, GCLK clock %s, %d of %d sinks clocked" $gate \
            {*}[lrange $line 1 3] $clocked [llength $sinks]]
    }
}
emit ""

# Arcs from CLK to GCLK that case analysis disables
with_output_to_variable text {report_disabled_edges}
set disabled 0
foreach line [split $text "\n"] {
    if {[regexp {^(\S+) CLK GCLK } $line -> gate] && $gate in $gates} {
        emit "disabled: $line"
        incr disabled
    }
}
emit "$disabled CLK to GCLK arcs disabled over [llength $gates] gates"
emit ""

# Register clock pins and endpoints
set registers [all_registers -clock_pins]
set with_clock 0
foreach pin $registers {
    if {[llength [get_property $pin clocks]] > 0} {
        incr with_clock
    }
}
emit "register clock pins: [llength $registers], with a clock $with_clock, without [expr {[llength $registers] - $with_clock}]"

with_output_to_variable text {check_setup -verbose -no_clock -unconstrained_endpoints}
set unconstrained {}
set reading 0
foreach line [split $text "\n"] {
    if {[regexp {^Warning: } $line]} {
        emit "check_setup: $line"
        set reading [regexp {unconstrained endpoints} $line]
    } elseif {$reading && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend unconstrained $name
    }
}
set unread {}
set others {}
foreach name $unconstrained {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
        lappend unread $name
    } else {
        lappend others $name
    }
}
emit "unconstrained endpoints: [llength $unconstrained], of which input ports [llength $unread], others [llength $others]"
foreach name [lrange $others 0 9] {
    emit "  $name"
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
emit [format "worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
emit ""

# Paths from the test and reset inputs
# Endpoints of the paths that start at each port, by the kind of pin they end on.
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set name [get_property $pin lib_pin_name]
    if {[get_property $cell is_memory]} {
        return sram
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {$name in {SE SI D}} {
        return $name
    }
    if {$name in {RESETN SETN}} {
        return reset
    }
    return other
}

emit [format "%-10s %9s %10s %9s  %s" port endpoints "worst ps" violating "by pin"]
foreach port {rst_n ring_rst_n test_mode scan_en mbist_en} {
    set paths [sta::find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set kinds {}
    set worst ""
    set violating 0
    set ends {}
    foreach path $paths {
        set pin [$path pin]
        set name [get_full_name $pin]
        if {[dict exists $ends $name]} {
            continue
        }
        dict set ends $name 1
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr violating
        }
        dict incr kinds [endpoint_kind $pin]
    }
    set by_kind [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%s %d" $kind $count}] ", "]
    emit [format "%-10s %9d %10s %9d  %s" $port [dict size $ends] \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $violating $by_kind]
}
close $out

set label "$mode, flow variable [expr {$free ? "set" : "unset"}][expr {$held eq "" ? "" : ", $held at $held_gate"}]"
puts "gate_timing: $label: $held_line"
puts "gate_timing: $label: $with_clock of [llength $registers] register clock pins clocked,\
    [llength $others] unconstrained endpoints besides [llength $unread] unread inputs"
puts "gate_timing: report in $report_file"
