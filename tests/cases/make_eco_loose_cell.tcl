# ECO stage input in which one tap cell of release 1.1 is left SUGGESTED under a placement blockage
# ECO_STAGE names the database (eco_1_patch before placement, eco_3_route before repair).
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set eco_pnr [file join $project_dir build eco pnr]
set stage [env_or ECO_STAGE eco_1_patch]
read_db [file join $eco_pnr $stage.odb]
set block [ord::get_db_block]

# The list of added cells that the stage reads. The one in the ECO's folder
# also names the buffers of the repair stage, which the earlier databases
# lack, so only the names found here are kept.
set handle [open [file join $eco_pnr eco_added_cells.txt]]
set added [dict create]
foreach name [split [read $handle] "\n"] {
    if {$name ne "" && [$block findInst $name] ne "NULL"} {
        dict set added $name 1
    }
}
close $handle

# A tap cell, because extraction before repair refuses a SUGGESTED cell on
# signal nets. Legalization leaves a cell on a legal site where it stands, so
# a blockage over the cell makes its site illegal.
set loose ""
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && ![dict exists $added [$inst getName]]} {
        set loose $inst
        break
    }
}
if {$loose eq ""} {
    error "loose cell: no tap cell of release 1.1 in $stage.odb"
}
set box [$loose getBBox]
odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
$loose setPlacementStatus SUGGESTED

set bad_dir [env_or BAD_DIR [file join $project_dir build cases eco_loose_cell]]
file mkdir $bad_dir
set handle [open [file join $bad_dir eco_added_cells.txt] w]
puts -nonewline $handle [join [dict keys $added] "\n"]\n
close $handle
write_db [file join $bad_dir $stage.odb]
puts "loose cell: [$loose getName] at [$loose getLocation], SUGGESTED under a blockage, in $bad_dir/$stage.odb"
