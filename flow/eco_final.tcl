# Functional ECO, final stage: fill, checks against release 1.1, chain table and the final database
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
load_design eco_4_repair
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set added [added_cells]

# Fill
# Release 1.1's fillers come back under their own names wherever no new
# cell sits, and the gaps left beside new cells take new fillers.
set rows [dict create]
foreach name [dict keys $added] {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
set restored 0
foreach line [read_lines $filler_file] {
    lassign [split $line "\t"] name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span left end
            if {$left < $right && $end > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        lappend removed $name
        continue
    }
    set filler [odb::dbInst_create $block $cell $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
}
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix $eco_filler_prefix $fill_cells
global_connect
check_placement -verbose
write_lines [file join $results_dir eco_removed_fillers.txt] $removed
puts "eco final: $restored fillers restored, [llength $removed] removed under new cells"

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "eco final: $loose supply pins are on no net"
}

# Release 1.1 unchanged
# Every cell of release 1.1 keeps its master, place and orientation, unless
# it was swept or is a filler that a new cell displaced.
set swept [dict create]
foreach line [read_lines [file join $results_dir eco_swept_cells.txt]] {
    dict set swept [lindex $line 0] 1
}
set displaced [dict create]
foreach name $removed {
    dict set displaced $name 1
}
set faults {}
set gone 0
foreach line [read_lines $release_file] {
    lassign [split $line "\t"] name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[dict exists $swept $name] || [dict exists $displaced $name]} {
            incr gone
        } else {
            lappend faults "$name is gone"
        }
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is now [[$inst getMaster] getName]"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend faults "$name moved"
    }
}
if {[llength $faults] > 0} {
    error "eco final: [llength $faults] cells of release 1.1 changed, [lindex $faults 0] first"
}
puts "eco final: release 1.1 unchanged but for $gone swept or displaced cells"

# Clock leaves that gained sinks
set leaves {}
set gained [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    dict incr gained [[$clock getNet] getName]
}
foreach leaf [lsort [dict keys $gained]] {
    set sinks [llength [[$block findNet $leaf] getITerms]]
    lappend leaves [format "%s\t%d\t%d" $leaf [dict get $gained $leaf] [expr {$sinks - 1}]]
}
write_lines [file join $results_dir eco_clock_leaves.txt] [concat [list "# leaf\tnew sinks\tsinks"] $leaves]
puts "eco final: [llength $leaves] clock nets gained sinks"

# Chain table of the final netlist
# The chains are traced from each scan_in port. A chain's clock stays that
# of release 1.1's table.
set clocks [dict create]
foreach line [read_lines [file join $release_dir scan_chains_cts.tsv]] {
    lassign [split $line "\t"] chain clock
    dict set clocks $chain $clock
}
set table [list "# chain\tclock\tposition\tinstance"]
set chained 0
foreach chain [lsort -integer [dict keys $clocks]] {
    set flop [next_chain_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set position 0
    while {$flop ne ""} {
        lappend table "$chain\t[dict get $clocks $chain]\t$position\t[$flop getName]"
        incr position
        if {$position > 100000} {
            error "eco final: chain $chain does not end"
        }
        set flop [next_chain_flop [[$flop findITerm QN] getNet]]
    }
    incr chained $position
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "eco final: $chained flops in chains, $scan_flops scan flops"
}
write_lines [file join $results_dir scan_chains_cts.tsv] $table
puts "eco final: $chained flops in [dict size $clocks] chains"

# Checks on the routed layout
set opens [check_wiring]
puts "eco final: $opens wiring faults"
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_verilog [file join $results_dir 6_final.v]
extract_wires [file join $results_dir 6_final.spef]
update_constraints
report_stage_timing 6_final {}
report_design_area
