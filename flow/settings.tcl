# Layout settings shared by every stage

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Paths
# The constraints source their neighbours by paths from the project root.
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
cd $project_dir
set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set netlist      [env_or SYNTH_NETLIST [file join $project_dir build synth sweetpea.v]]
set sdc_file     [env_or SDC_FILE [file join $project_dir constraints sweetpea_func.sdc]]
set results_dir  [env_or RESULTS_DIR [file join $project_dir build pnr]]
file mkdir $results_dir

set design sweetpea

# Kit views
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/fakeram_256x64.lef
set macro_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set lib_dir   $platform_dir/lib/NLDM

# Only the threshold flavours that synthesis used are loaded, so that repair
# cannot bring in a leakier flavour on its own.
set vt_tags {R}
if {[file exists $netlist]} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    foreach tag {L SL} {
        if {[regexp "_ASAP7_75t_${tag}\[ \t\]" $text]} {
            lappend vt_tags $tag
        }
    }
    unset text
}

set vt_names {R RVT L LVT SL SLVT}
set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    foreach corner {SS FF} {
        set libs {}
        foreach group {AO_ OA_ SIMPLE_} {
            lappend libs $lib_dir/asap7sc7p5t_${group}${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        if {$corner eq "SS"} {
            lappend slow_libs {*}$libs
        } else {
            lappend fast_libs {*}$libs
        }
    }
}

# The SRAM has one view, which serves both corners.
lappend slow_libs $macro_lib
lappend fast_libs $macro_lib

proc corner_libs {corner} {
    switch -- $corner {
        SS {
            return $::slow_libs
        }
        FF {
            return $::fast_libs
        }
    }
    error "corner $corner is not SS or FF"
}

# Cells that repair must not use. DFFHQx4 has no scan twin. Where synthesis
# mapped to LVT, RVT stays limited to the cells that the netlist already has.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set base_flavour R
if {"L" in $vt_tags} {
    set base_flavour L
    lappend dont_use *_ASAP7_75t_R
}

# The constraints leave the test inputs free for the flow (see the functional
# constraints), so that every clock gate passes its clock in the timer.
set ::sweetpea_flow 1

# Floorplan
set core_utilization [env_or CORE_UTILIZATION 53]
set aspect_ratio     [expr {3.0 / 4.0}]
set core_margin      2.16

# Outline fixed at RTL freeze: the 4:3 die that gives the frozen netlist 53%
# starting utilization. Set FREE_OUTLINE=1 to solve it from the netlist again.
set frozen_die       {200.502 150.390}
set site             asap7sc7p5t
set row_height       0.270
set site_width       0.054
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Macros
set macro_master   fakeram_256x64
set line_pattern   [env_or LINE_BANK_PATTERN {*u_line_banks*}]
set result_pattern [env_or RESULT_BANK_PATTERN {*u_result*}]
set macro_channel  10.0
set channel_min    6.0
set macro_halo     2.0

# Routing
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_hor_layer M4
set pin_ver_layer M5

# Placement
set place_density [env_or PLACE_DENSITY 0.65]

# Timing repair
# Setup is repaired to 25 ps at SS after the tree and after routing, above the
# 20 ps that every mode must keep. Slack beyond the target goes back to RVT
# cells after the routed repair.
set setup_margin 25

# A stage loads the slow corner alone, or both corners where it repairs hold.
# Tool hooks
# A few steps take options or commands that only this team's router has.
# They live with the other tool commands (tools/hooks), and a stage runs
# without them where a hook file is absent.
set hook_dir [file join $project_dir tools hooks]
proc hook {name} {
    set path [file join $::hook_dir $name.tcl]
    if {[file exists $path]} {
        uplevel 1 [list source $path]
    }
}

proc load_design {stage {corners slow}} {
    global slow_libs fast_libs results_dir sdc_file platform_dir dont_use signal_layers clock_layers
    if {$corners eq "slow"} {
        foreach lib $slow_libs {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ${corner}_libs] {
                read_liberty -corner $corner $lib
            }
        }
    }
    read_db [file join $results_dir $stage.odb]
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints take when they are read. After the tree, and whenever the
# parasitics change, they are read again so that the budgets follow. The old
# port delays go first, because a delay against another reference pin would
# stand beside the new one rather than replace it.
proc update_constraints {} {
    set ::clock_tree_built 1
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# Extraction
# The technology LEF gives the cut layers no resistance, so extraction would
# leave the vias out. They take the platform's via values (kohm) first.
# The SPEF is written and read back, since the timer annotated the
# extraction in place with less load than its own SPEF gives (a clock tree
# 150 ps long against 230 ps), and sign-off times from the SPEF.
proc extract_wires {spef} {
    set tech [ord::get_db_tech]
    set handle [open $::platform_dir/setRC.tcl]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut value]} {
            [$tech findLayer $cut] setResistance [expr {$value * 1000.0}]
        }
    }
    close $handle
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Setup and hold paths at both corners, and the summary line of a stage
proc report_stage_timing {stage {corners {slow fast}}} {
    set report [file join $::results_dir ${stage}_timing.rpt]
    file delete $report
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $report
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $report
    }
    if {$corners eq ""} {
        report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
        report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "%s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Routed edits
# Every net at a new, moved or resized cell since cell_places loses its wires
# and is routed again, around the wires that stand. The edits go between
# global_route -start_incremental and this call.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc reroute_changed {before drc_report label} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$label: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

proc save_stage {stage} {
    global results_dir
    write_db [file join $results_dir $stage.odb]
    write_def [file join $results_dir $stage.def]
}
