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
# branch starts from the same point.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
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
puts "clock gates: [llength $gates] at the die centre"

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

# Constraints with the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
update_constraints

# Timing repair
# Both corners are loaded, so hold and setup are each repaired at every
# corner.
set hold_margin 0
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
repair_timing -setup -setup_margin 5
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
