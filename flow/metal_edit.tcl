# Metal-only ECO, stage 1: release 1.3's pins rewired onto its spares
source [file join [file dirname [info script]] metal_common.tcl]
set ::clock_tree_built 1
load_design [file join $release_dir 6_final]

set block [ord::get_db_block]

# Every cell of release 1.3 and its place, for the final comparison
set release_places {}
foreach inst [$block getInsts] {
    lappend release_places [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]] "\t"]
}
write_lines $release_file $release_places

# Each pin leaves the net that the table gives and joins its new one
set created 0
foreach edit [metal_edits] {
    lassign $edit cell pin old new
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "metal edit: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal edit: $cell has no pin $pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $old} {
        error "metal edit: $cell/$pin is on $current, not $old"
    }
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    if {$new eq "-"} {
        continue
    }
    set target [$block findNet $new]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $new]
        $target setSigType SIGNAL
        incr created
    }
    $iterm connect $target
}

# Every changed net keeps one driver, and a new net has loads too. An old
# data net whose register moved to a new net keeps its driver alone.
foreach name [metal_nets] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || ([string match metal_* $name] && [llength [$net getITerms]] < 2)} {
        error "metal edit: net $name has $drivers drivers and [llength [$net getITerms]] pins"
    }
}
write_lines $nets_file [metal_nets]
puts "metal edit: [llength [metal_edits]] pins rewired, $created new nets, [llength [metal_nets]] nets changed"

save_stage metal_1_edit
