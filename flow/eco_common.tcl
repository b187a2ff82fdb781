# Settings and procedures of the functional ECO stages
# The ECO runs on release 1.1's final database in a folder of its own. The
# patched netlist decides the threshold flavours that repair may use.
source [file join [file dirname [info script]] settings.tcl]

# The ECO's folder comes from ECO_RESULTS_DIR. Files written under the
# folder that RESULTS_DIR names get no line with their hash in the router's
# log, and the hand-off ties the final DEF to that line.
set results_dir [file normalize [env_or ECO_RESULTS_DIR [file join $project_dir build eco pnr]]]
file mkdir $results_dir
set release_dir [file normalize [env_or RELEASE_DIR [file join $project_dir build pnr]]]
set eco_data    [file join $results_dir eco_edits.tcl]
set touched_file [file join $results_dir eco_touched_nets.txt]
set added_file  [file join $results_dir eco_added_cells.txt]
set release_file [file join $results_dir eco_release_places.txt]
set filler_file [file join $results_dir eco_fillers.txt]

# Names of the fillers that the ECO adds
set eco_filler_prefix ECO_FILLER_

set eco_tap_cell BUFx2_ASAP7_75t_SL

# Repair margins
# On release 1.1's layout the router's timer read hold at the fast corner up
# to 1.7 ps (data pins) and 2.1 ps (scan inputs) above sign-off's, and setup
# at the slow corner 2.9 ps or more below it, near the targets. Data pins are
# therefore repaired to the 5 ps target plus 2 ps, scan inputs keep their
# 8 ps, and setup keeps the 25 ps of release 1.1.
set eco_setup_margin $setup_margin
set eco_hold_margin 7

proc read_lines {path} {
    if {![file exists $path]} {
        error "eco: $path is missing"
    }
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne "" && ![string match #* $line]} {
            lappend lines $line
        }
    }
    close $handle
    return $lines
}

proc write_lines {path lines} {
    set handle [open $path w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# Cells of release 1.1, by name: everything but what the ECO added
proc added_cells {} {
    set added [dict create]
    foreach name [read_lines $::added_file] {
        dict set added $name 1
    }
    return $added
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan flop whose SI a net reaches, directly or through buffers and
# inverters. Repair after the tree put inverter pairs into some links.
proc next_chain_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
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
                if {[regexp {^(BUF|INV)} $master]} {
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

# The clock a gate reaches through the tree's buffers
proc clock_driver {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
