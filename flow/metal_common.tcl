# Settings of the metal-only ECO stages
# They run on release 1.3's final database in a folder of their own, which
# comes from METAL_RESULTS_DIR for the reason given in eco_common.tcl.
source [file join [file dirname [info script]] eco_common.tcl]

set results_dir [file normalize [env_or METAL_RESULTS_DIR [file join $project_dir build metal pnr]]]
file mkdir $results_dir
set release_dir [file normalize [env_or RELEASE_DIR [file join $project_dir build spares pnr]]]
set edits_file   [file join $results_dir metal_edits.tcl]
set nets_file    [file join $results_dir metal_nets.txt]
set release_file [file join $results_dir metal_release_places.txt]

# Pin edits as {cell pin old_net new_net}, a dash for no net
proc metal_edits {} {
    if {![file exists $::edits_file]} {
        error "metal: $::edits_file is missing"
    }
    source $::edits_file
    if {[llength $metal_edits] == 0} {
        error "metal: no edits in $::edits_file"
    }
    return $metal_edits
}

# Nets whose pins the edits change
proc metal_nets {} {
    set nets [dict create]
    foreach edit [metal_edits] {
        lassign $edit cell pin old new
        foreach name [list $old $new] {
            if {$name ne "-"} {
                dict set nets $name 1
            }
        }
    }
    return [lsort [dict keys $nets]]
}

# The views that a session from a DEF needs. Every threshold flavour is
# read, whatever netlist the settings saw, because the layout mixes them.
proc read_views {} {
    read_lef $::tech_lef
    foreach tag {R L SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $::macro_lef
}
