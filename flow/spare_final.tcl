# Spare cells, final stage: checks against release 1.2, the spare table and the final database
source [file join [file dirname [info script]] spare_common.tcl]
set ::clock_tree_built 1
load_design spare_2_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release 1.2 unchanged
# Every cell of release 1.2 keeps its master, place and orientation, but
# for the fillers that the spares took the place of.
set displaced [dict create]
foreach name [read_lines $spare_fillers] {
    dict set displaced $name 1
}
set faults {}
set kept [dict create]
foreach line [read_lines $release_file] {
    lassign [split $line "\t"] name master x y orient
    dict set kept $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $displaced $name]} {
            lappend faults "$name is gone"
        }
        continue
    }
    if {[dict exists $displaced $name]} {
        lappend faults "$name should have made way for a spare"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is now [[$inst getMaster] getName]"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend faults "$name moved"
    }
}

# New cells are the plan's, at the plan's places
set planned [dict create]
set table [list "# group\tkind\tcell\tmaster\tx_um\ty_um\torient\ttie_net"]
foreach row [plan_rows] {
    lassign $row group kind name master x y orient tie
    dict set planned $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y [db_orient $orient]]} {
        lappend faults "$name is not as planned"
    }
    lappend table [join [list $group $kind $name $master [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] $orient $tie] "\t"]
}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        lappend faults "[$inst getName] is new and not a planned spare"
    }
}
if {[llength $faults] > 0} {
    error "spares final: [llength $faults] faults against release 1.2, [lindex $faults 0] first"
}
write_lines [file join $results_dir spare_table.tsv] $table
puts "spares final: release 1.2 unchanged but for [dict size $displaced] fillers under [dict size $planned] spare and tie cells"

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "spares final: $loose supply pins are on no net"
}

# The scan chains are release 1.2's
file copy -force [file join $release_dir scan_chains_cts.tsv] [file join $results_dir scan_chains_cts.tsv]

# Checks on the routed layout
set opens [check_wiring]
puts "spares final: $opens wiring faults"
if {$opens > 0} {
    error "spares final: $opens wiring faults"
}
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_verilog [file join $results_dir 6_final.v]
extract_wires [file join $results_dir 6_final.spef]
update_constraints
report_stage_timing 6_final {}
report_design_area
