# Metal-only ECO, final stage: checks against release 1.3 and the final database
source [file join [file dirname [info script]] metal_common.tcl]
set ::clock_tree_built 1
load_design metal_3_routed
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Release 1.3's cells, fillers and taps included, each with its master,
# place and orientation, and no other cell
set faults {}
set kept [dict create]
foreach line [read_lines $release_file] {
    lassign [split $line "\t"] name master x y orient
    dict set kept $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name is gone"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is now [[$inst getMaster] getName]"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend faults "$name moved"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
        lappend faults "[$inst getName] is new"
    }
}

# Every edited pin on its new net
foreach edit [metal_edits] {
    lassign $edit cell pin old new
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $new} {
        lappend faults "$cell/$pin is on $current, not $new"
    }
}
if {[llength $faults] > 0} {
    error "metal final: [llength $faults] faults against release 1.3, [lindex $faults 0] first"
}
puts "metal final: release 1.3's [dict size $kept] cells in place, [llength [metal_edits]] pins on their new nets"

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "metal final: $loose supply pins are on no net"
}

# Checks on the routed layout
set opens [check_wiring]
puts "metal final: $opens wiring faults"
if {$opens > 0} {
    error "metal final: $opens wiring faults"
}
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_verilog [file join $results_dir 6_final.v]
extract_wires [file join $results_dir 6_final.spef]
update_constraints
report_stage_timing 6_final {}
foreach name [metal_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
        report_checks -through $net -path_delay max -digits 1 -format end >> [file join $results_dir 6_final_timing.rpt]
    }
}
report_design_area
