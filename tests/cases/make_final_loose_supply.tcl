# Routed database whose supply nets are kept from changes, so that the fillers of the final stage stay off them
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db [file join $project_dir build pnr 5_4_recover.odb]

foreach name {VDD VSS} {
    [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
set bad_dir [env_or BAD_DIR [file join $project_dir build pnr-bad]]
file mkdir $bad_dir
write_db [file join $bad_dir 5_4_recover.odb]
puts "loose supply: $bad_dir/5_4_recover.odb"
