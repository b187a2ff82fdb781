# Design repair, detailed placement and first timing at the slow corner
source [file join [file dirname [info script]] settings.tcl]
load_design 4_2_stitched

set block [ord::get_db_block]
set start [clock seconds]

# Port buffers
# Every signal port meets a buffer of its own next to the pin, so that the
# port's load and the logic behind it do not depend on each other.
buffer_ports -inputs -outputs

# The command leaves out the asynchronous reset inputs, so every input that
# still meets logic other than one buffer gets one here.
set port_buffer BUFx3_ASAP7_75t_$base_flavour
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# The nets between the ports and their buffers are kept from later repairs,
# which would otherwise hang hold or load buffers on them beside the port
# buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$bterm getName] ni {clk ring_clk} && [llength [$net getITerms]] > 0} {
        $net setDoNotTouch 1
    }
}

# Design repair
estimate_parasitics -placement
repair_design

# Inferred clock gates
# Global placement pulls a gate toward its enable logic as much as toward its
# flops. Each gate below the root gates goes to the mean place of the flops
# it drives, so that its gated clock stays short and the tree behind it
# starts among them.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg [$inst getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set flops 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr flops
        }
    }
    if {$flops > 0} {
        $inst setLocation [expr {round($sum_x / $flops)}] [expr {round($sum_y / $flops)}]
        incr moved
    }
}
puts "placed: $moved inferred clock gates moved among their flops"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Slow-corner timing
estimate_parasitics -placement
set report [file join $results_dir 4_placed_timing.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "placed: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_worst_slack -max
report_tns
report_design_area

# Cell counts
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
    }
}
puts "placed: $cells cells, $taps taps, [expr {[clock seconds] - $start}] s"

save_stage 4_placed
write_verilog [file join $results_dir 4_placed.v]
