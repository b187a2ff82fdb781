# Hand-off views of the final layout, one corner's timing in each session
source [file join [file dirname [info script]] settings.tcl]

set corner     [string toupper [env_or CORNER SS]]
set db_file    [env_or DB_FILE [file join $results_dir 6_final.odb]]
set views_dir  [env_or VIEWS_DIR [file join $project_dir build views]]
set parasitics [env_or PARASITICS extract]
set rules_file $platform_dir/rcx_patterns.rules
file mkdir $views_dir

if {![file isfile $db_file]} {
    error "views: $db_file is missing"
}

# Corner libraries
# The SRAM view is typical only and serves both corners.
if {[catch {corner_libs $corner} corner_libs]} {
    error "views: $corner_libs"
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $db_file
puts "views: database $db_file sha256 [lindex [exec sha256sum $db_file] 0]"
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Parasitics
# The rules hold a single model, so both corners' SPEF carry the same
# resistance and capacitance. An unrouted database gets estimates only when
# PARASITICS=estimate asks for them, and then no SPEF is written.
set spef_file [file join $views_dir [string tolower "sweetpea_$corner.spef"]]
switch -- $parasitics {
    extract {
        if {!$routed} {
            error "views: $db_file has no routing to extract; PARASITICS=estimate gives views from placement"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules_file
        write_spef $spef_file
    }
    estimate {
        puts "views: parasitics estimated from placement, no SPEF written"
    }
    default {
        error "views: PARASITICS is $parasitics, not extract or estimate"
    }
}

# A scene defined later starts without parasitics, so each one loads them.
proc load_parasitics {} {
    global parasitics spef_file
    if {$parasitics eq "extract"} {
        read_spef $spef_file
    } else {
        estimate_parasitics -placement
    }
}
load_parasitics

# Constraints after the tree, as sign-off reads them
# The fast grade's are constraints/sweetpea_fast_MODE.sdc.
set constraints_prefix [env_or CONSTRAINTS_PREFIX sweetpea_]
unset -nocomplain ::sweetpea_flow
set ::clock_tree_built 1

# Timing model
# The model is written without the port drivers of the constraints, because
# write_timing_model adds the driver's delay to every arc and the top has its
# own. set_driving_cell is stood down while the functional constraints load.
rename set_driving_cell views_set_driving_cell
set dropped_drivers 0
proc set_driving_cell {args} {
    incr ::dropped_drivers
}
read_sdc [file join $project_dir constraints ${constraints_prefix}func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $dropped_drivers set_driving_cell commands left out of the timing model"

set_propagated_clock [all_clocks]
set lib_file [file join $views_dir [string tolower "sweetpea_$corner.lib"]]
write_timing_model -library_name [string tolower "sweetpea_$corner"] -cell_name sweetpea $lib_file

set written [list $lib_file]
if {$parasitics eq "extract"} {
    lappend written $spef_file
}

# Corner-free views
# These are written by the slow-corner session alone, so that two sessions
# never write the same file.
if {$corner eq "SS"} {
    # Every layer that the block uses is obstructed whole, so that no wire
    # of the top runs over the block, which its parasitics do not allow for.
    set lef_file [file join $views_dir sweetpea.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file
    lappend written $lef_file

    set supply_file [file join $views_dir sweetpea_pg.v]
    write_verilog -include_pwr_gnd $supply_file
    lappend written $supply_file

    # Constraints by mode, with every port budget resolved against this tree.
    # Each mode gets a scene of its own, or its budgets would be timed
    # without parasitics.
    foreach mode {func mbist shift} {
        set_mode $mode
        define_scene $mode -mode $mode -liberty $corner_libs
        load_parasitics
        read_sdc [file join $project_dir constraints $constraints_prefix$mode.sdc]
        set sdc_file [file join $views_dir sweetpea_$mode.sdc]
        write_sdc $sdc_file
        lappend written $sdc_file
    }

    # Logical netlist
    # Taps, fillers and decaps have no timing view for -remove_cells to name,
    # so they are taken out of this session's copy of the design instead.
    # Nothing is saved afterwards.
    set removed 0
    foreach inst [$block getInsts] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set logic_file [file join $views_dir sweetpea.v]
    write_verilog $logic_file
    lappend written $logic_file
    puts "views: $removed taps, fillers and decaps left out of [file tail $logic_file]"
}

# Generated mark
# The LEF, Liberty and SDC are committed and compared with fresh builds. The
# comment lines that open them carry the router's version and the libraries'
# names, so they are replaced by one line naming this script, which reads the
# same in every checkout.
set mark "Generated by flow/views.tcl (make views) from the final layout; do not edit"
foreach file $written {
    switch -- [file extension $file] {
        .lef - .sdc {
            set header "# $mark"
            set comment {^(#[^\n]*)?\n}
        }
        .lib {
            set header "/* $mark */"
            set comment {^([ \t]*/\*[^\n]*\*/[ \t]*)?\n}
        }
        default {
            continue
        }
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    while {[regexp $comment $text line]} {
        set text [string range $text [string length $line] end]
    }
    set handle [open $file w]
    fconfigure $handle -translation lf
    puts $handle $header
    puts -nonewline $handle $text
    close $handle
}

foreach file $written {
    if {![file isfile $file] || [file size $file] == 0} {
        error "views: $file was not written"
    }
    puts [format "views: %-40s %10d bytes sha256 %s" [file tail $file] [file size $file] \
        [lindex [exec sha256sum $file] 0]]
}
