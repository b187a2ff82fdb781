# Spare cells, stage 1: spare groups and their tie cells in filler gaps of release 1.2's final layout
source [file join [file dirname [info script]] spare_common.tcl]
load_design [file join $release_dir 6_final]

set db    [ord::get_db]
set block [ord::get_db_block]

# Places of every cell of release 1.2, for the final comparison
set release_places {}
foreach inst [$block getInsts] {
    lappend release_places [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]] "\t"]
}
write_lines $release_file $release_places

# Fillers under the spares
set removed 0
foreach name [read_lines $spare_fillers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: no filler $name"
    }
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        error "spares: $name is [[$inst getMaster] getName], not a filler"
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "spares: $removed fillers removed"

# Spares and tie cells
# Every input of a spare, clock and scan pins included, goes to the group's
# tie net, and every output stays open.
set placed 0
foreach row [plan_rows] {
    lassign $row group kind name master x y orient tie
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
    }
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $tie]
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient [db_orient $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set tie_cell [string match TIE* $master]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" || $tie_cell} {
            $iterm connect $net
        }
    }
    incr placed
}
global_connect
puts "spares: $placed spare and tie cells placed on [llength [tie_nets]] tie nets"

# Each tie net has one driver, the group's tie cell
foreach name [tie_nets] {
    set drivers 0
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "spares: $name has $drivers drivers and $loads loads"
    }
}
check_placement -verbose

save_stage spare_1_place
