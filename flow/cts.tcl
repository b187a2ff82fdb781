# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] settings.tcl]
load_design 4_placed {slow fast}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

# Clock gates at the root
# The fifteen gates stand in a block of rows at the die centre, so that the
# core clock reaches every gate at nearly the same time and each gated
# branch starts from the same point. They are the cells inside the clock-gate
# wrapper (u_icg). The gates that synthesis inferred below them stay where
# placement put them, beside their flops.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set gates {}
set inferred_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *.u_icg [$inst getName]]} {
        lappend gates $inst
    } else {
        lappend inferred_gates $inst
    }
}
set root_gate_count 15
if {[llength $gates] != $root_gate_count} {
    error "cts: [llength $gates] root clock gates, expected $root_gate_count"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_columns 5
set gate_pitch_x [expr {round(1.620 * $dbu)}]
set gate_pitch_y [expr {round($row_height * $dbu)}]
set index 0
foreach gate $gates {
    set column [expr {$index % $gate_columns}]
    set row    [expr {$index / $gate_columns}]
    set x [expr {$centre_x + ($column - $gate_columns / 2) * $gate_pitch_x}]
    set y [expr {$centre_y + ($row - 1) * $gate_pitch_y}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach gate $gates {
    $gate setPlacementStatus FIRM
}
puts "clock gates: [llength $gates] at the die centre, [llength $inferred_gates] inferred beside their flops"

# Tree
# Clock wires are estimated on M5, where the tree is routed, rather than
# with the platform's average, which has three times the resistance. The
# SRAM clock pins are sinks of their gate's tree like the registers, so
# their branches are balanced with the rest.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_options {}
hook cts_options
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -apply_ndr root_only {*}$cts_options
report_clock_skew -digits 1

# Gated nets without a tree
# The tree builder can leave a gate of a few flops driving them directly,
# which sign-off counts as a clock without a built tree. Such a net gets one
# clock buffer, and any gated net still without one stops the flow.
proc gated_nets_without_tree {} {
    set bare {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            lappend bare $net
        }
    }
    return $bare
}
set mended 0
foreach net [gated_nets_without_tree] {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name gated_tree_$mended \
        -net_name gated_tree_net_$mended
    incr mended
}
set bare [gated_nets_without_tree]
if {[llength $bare] > 0} {
    error "cts: [llength $bare] gated clock nets have no tree, such as [[lindex $bare 0] getName]"
}
puts "cts: $mended gated nets had no tree and got a clock buffer"

# Scan links by clock leaf, and their hold
source [file join $flow_dir scan_links.tcl]

# Constraints with the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
update_constraints

# Timing repair
# Both corners are loaded, so hold and setup are each repaired at every
# corner.
set hold_margin 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
repair_timing -setup -setup_margin $setup_margin
pad_scan_inputs $scan_hold_margin 1
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
update_constraints
report_stage_timing 5_cts
report_clock_skew -digits 1
puts "cts: [expr {[clock seconds] - $start}] s"
report_design_area

save_stage 5_cts
write_verilog [file join $results_dir 5_cts.v]
