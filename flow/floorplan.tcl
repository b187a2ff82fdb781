# Floorplan: outline, rows, tracks, macros, pins and taps
source [file join [file dirname [info script]] settings.tcl]

# Libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" \
    $cell_count $cell_area $macro_area]

# Outline
# The die is 4:3 and the core sits core_margin inside it. Solving
# (4k - 2m)(3k - 2m) = area for k gives the die, and the core is then snapped
# to whole rows and sites. Since RTL freeze the settings hold that outline,
# and the solve only reports what the netlist would ask for.
set core_target [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
set m $core_margin
set k [expr {(14.0 * $m + sqrt(196.0 * $m * $m - 48.0 * (4.0 * $m * $m - $core_target))) / 24.0}]
set core_height [expr {round((3.0 * $k - 2.0 * $m) / $row_height) * $row_height}]
set core_width  [expr {round($core_target / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $m}]
set die_height  [expr {$core_height + 2.0 * $m}]
puts [format "outline from %.0f%%: %.3f x %.3f um" $core_utilization $die_width $die_height]
if {![env_or FREE_OUTLINE 0]} {
    lassign $frozen_die die_width die_height
    set core_width  [expr {$die_width - 2.0 * $m}]
    set core_height [expr {$die_height - 2.0 * $m}]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die: %.3f x %.3f um (ratio %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core: %.3f x %.3f um at (%.3f %.3f), %.1f um2" \
    $core_width $core_height $core_lx $core_ly [expr {$core_width * $core_height}]]
puts [format "start utilization: %.2f%%" $start_utilization]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join $flow_dir macros.tcl]

# PIN_PLACES names a table of pin places to take instead of placing the pins.
set pin_places [env_or PIN_PLACES ""]
if {$pin_places eq ""} {
    source [file join $flow_dir pins.tcl]
} else {
    source [file join $flow_dir pin_places.tcl]
}

# Taps
# Row pieces narrower than 14 um would get no tap, so they are dropped. That
# leaves the macro channels and the gaps between pairs free of rows.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width 14

save_stage 1_floorplan
