# Standard-cell power of one activity window at the slow corner

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Sign-off reads the functional constraints without the flow's variable, so case analysis
# holds test_mode, scan_en and mbist_en at 0 here too, as the testbench does.
unset -nocomplain ::sweetpea_flow

set reports $::env(IDLE_REPORTS)
file mkdir $reports

# libraries and design
foreach lib $slow_libs {
    read_liberty $lib
}

if {$::env(IDLE_SPEF) ne ""} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    read_verilog $::env(IDLE_NETLIST)
    link_design $design
    read_sdc $sdc_file
    read_spef $::env(IDLE_SPEF)
    puts "idle power: parasitics: extracted, $::env(IDLE_SPEF)"
    report_parasitic_annotation

    # Outputs on no net, such as those of spare cells, have no wire to
    # annotate, and the annotation report counts them all the same.
    set open_outputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr open_outputs
            }
        }
    }
    puts "idle power: open outputs $open_outputs"
} else {
    read_db $::env(IDLE_DATABASE)
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "idle power: parasitics: estimated from the placement in $::env(IDLE_DATABASE), not extracted"
}

set logic_cells 0
foreach cell [get_cells *] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        incr logic_cells
    }
}
puts "idle power: logic cells $logic_cells"

# activity
read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_ACTIVITY)
puts "idle power: annotation"
report_activity_annotation
report_activity_annotation -report_unannotated > $reports/unannotated.rpt

# power
report_power
report_power -format json > $reports/power.json
report_power -highest_power_instances 30 > $reports/highest.rpt
puts "idle power: session done"
