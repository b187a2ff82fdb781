# Pins by interface

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

proc span {edge low high} {
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Tile stream, north
# Slot r of tile_data lands above line bank r.
foreach inst $line_banks {
    set index [bank_index $inst]
    set box [$inst getBBox]
    set slot {}
    foreach name [port_names {tile_data[*]}] {
        regexp {\[(\d+)\]} $name -> bit
        if {$bit / 16 == $index} {
            lappend slot $name
        }
    }
    set_io_pin_constraint -pin_names $slot \
        -region [span top [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set tile_control {}
foreach name [port_names tile_*] {
    if {![string match {tile_data*} $name]} {
        lappend tile_control $name
    }
}
set_io_pin_constraint -pin_names $tile_control -region top:*

# Clock and reset, north centre
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set_io_pin_constraint -pin_names [port_names clk rst_n] \
    -region [span top [expr {$centre_x - 3.0}] [expr {$centre_x + 3.0}]]

# Result stream, south, beside the result banks
set west_box [[lindex $result_banks 0] getBBox]
set east_box [[lindex $result_banks 1] getBBox]
set_io_pin_constraint -pin_names [port_names result_*] \
    -region [span bottom [expr {double([$west_box xMin]) / $dbu - 20.0}] [expr {double([$east_box xMax]) / $dbu + 20.0}]]

# Ring west, test east
set_io_pin_constraint -pin_names [port_names ring_*] -region left:*
set_io_pin_constraint -pin_names [port_names test_mode scan_* mbist_*] -region right:*

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 5
