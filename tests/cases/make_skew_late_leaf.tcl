# Clock tree with four delay cells ahead of one leaf buffer's registers, which the skew check must refuse
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db [env_or DB_FILE [file join $project_dir build pnr 5_3_eco.odb]]

set leaf [lindex [get_cells clkbuf_leaf_*] 0]
set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
puts "late leaf: [get_full_name $leaf] drives [llength [get_pins -of_objects $net]] pins"
for {set step 0} {$step < 4} {incr step} {
    set delay [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net -buffer_name late_leaf -net_name late_leaf]
    set net [get_nets -of_objects [get_pins -of_objects $delay -filter "direction == output"]]
}
detailed_placement

set bad [env_or BAD_DB_FILE [file join $project_dir build skew late_leaf.odb]]
write_db $bad
puts $bad
