# Pins from a table of places
# The fast grade takes the base grade's pins box for box, since the pin
# placer would place them anew from its own netlist.
set handle [open $pin_places]
set tech [ord::get_db_tech]
set placed 0
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        error "pins: unreadable line '$line' in $pin_places"
    }
    lassign $fields name layer_name xl yl xu yu
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $pin_places names $name, which is no port"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: no layer $layer_name for $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
        [expr {round($xu * $dbu)}] [expr {round($yu * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
}
close $handle

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports have no place in $pin_places, such as [lindex $missing 0]"
}
puts "pins: $placed placed from $pin_places"
