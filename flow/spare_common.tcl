# Settings of the spare-cell stages
# They run on release 1.2's final database in a folder of their own, which
# comes from SPARE_RESULTS_DIR for the reason given in eco_common.tcl.
source [file join [file dirname [info script]] eco_common.tcl]

set results_dir [file normalize [env_or SPARE_RESULTS_DIR [file join $project_dir build spares pnr]]]
file mkdir $results_dir
set release_dir [file normalize [env_or RELEASE_DIR [file join $project_dir build eco pnr]]]
set plan_file        [file join $results_dir spare_plan.tsv]
set spare_fillers    [file join $results_dir spare_fillers.txt]
set release_file     [file join $results_dir spare_release_places.txt]

# Spare and tie cells of the plan, and the tie nets
proc plan_rows {} {
    set rows {}
    foreach line [read_lines $::plan_file] {
        set fields [split $line "\t"]
        if {[llength $fields] != 8} {
            error "spares: unreadable plan line '$line'"
        }
        lappend rows $fields
    }
    if {[llength $rows] == 0} {
        error "spares: the plan is empty"
    }
    return $rows
}

proc tie_nets {} {
    set nets [dict create]
    foreach row [plan_rows] {
        dict set nets [lindex $row 7] 1
    }
    return [dict keys $nets]
}

# The plan gives DEF orientations, the database its own names
proc db_orient {orient} {
    set names {N R0 FS MX FN MY S R180}
    if {![dict exists $names $orient]} {
        error "spares: unknown orientation $orient"
    }
    return [dict get $names $orient]
}
