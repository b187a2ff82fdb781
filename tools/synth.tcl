# Synthesis at the slow corner (SS, 0.63 V, 100 C)
# Run from the project root: gatesyn tools/synth.tcl OUT_DIR TOP SDC THREADS RTL_FILES...

lassign $argv out top sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# Libraries. LVT comes first and sets the units. SLVT is there for the late paths only,
# and the leakage price keeps it off the rest. RVT is read for the cells that the RTL and
# the constraints name (the clock gate, the port driver) and is otherwise barred.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeram_256x64.lib

# wires and cell sizes for the layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist. The platform bars the smallest sizes, scan flops and
# clock gates. DFFHQx4 has no scan twin, so the flops that scan insertion swaps later
# must be DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use -quiet {*_ASAP7_75t_R}
unset_dont_use ICGx2_ASAP7_75t_L

# Registers pair by name with the RTL, so that the equivalence and RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files

# The flow leaves the test inputs free (see the functional constraints), and so does synthesis.
set ::sweetpea_flow 1
read_sdc -read_dir /opt/signoff $sdc

# The free-running gate has ENA | SE = 1 in every state and would be removed unless held.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesis keeps no margin of its own and spends all spare time on area. A late derate
# 5% above the constraints' leaves the layout room for what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay

# Register gating
# An enable that loads at least 16 register bits gets the kit's clock gate in
# place of its recirculation mux. Narrower ones would leave gates of ten flops
# or fewer, which the tree builder may leave without a tree. Registers whose
# endpoints were short of setup slack at sign-off keep their muxes, since the
# gate's clock pin is earlier than its flops'.
set ungated {}
set listing [open constraints/ungated_registers.txt]
foreach line [split [read $listing] "\n"] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend ungated [lindex $line 0]
    }
}
close $listing
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 16 -except $ungated

synthesize -effort high -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_register_record $out/registers.tsv

# cell summary
set counts [dict create total 0 sequential 0 clock_gates 0 L 0 SL 0 R 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts total
    if {[regexp {^fakeram} $ref]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {^ICG} $ref]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $ref]} {
        dict incr counts sequential
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
        dict incr counts $vt
    }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set summary [open $out/cells.txt w]
puts $summary "cells $cells"
puts $summary "sequential [dict get $counts sequential]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros [dict get $counts macros]"
puts $summary "lvt [dict get $counts L]"
puts $summary "slvt [dict get $counts SL]"
puts $summary "rvt [dict get $counts R]"
puts $summary [format "slvt_share %.3f" [expr {$cells ? double([dict get $counts SL]) / $cells : 0}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary
