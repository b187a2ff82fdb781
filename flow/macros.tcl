# Line banks along the north edge, result banks at the south

proc find_banks {pattern} {
    global block macro_master
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master
            && [string match $pattern [$inst getName]]} {
            lappend banks $inst
        }
    }
    return $banks
}

# The bank index is the first bracketed or trailing number after the unit
# name, such as u_line_banks.g_bank[3].u_sram.u_macro.
proc bank_index {inst} {
    if {![regexp {(?:\\?\[|_)(\d+)(?:\\?\]|\.|/|$)} [$inst getName] -> index]} {
        error "no bank index in [$inst getName]"
    }
    return $index
}

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set line_banks   [find_banks $line_pattern]
set result_banks [find_banks $result_pattern]
if {[llength $line_banks] != 8 || [llength $result_banks] != 2} {
    error "expected 8 line banks and 2 result banks, found [llength $line_banks] and [llength $result_banks]"
}
set line_banks   [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $line_banks]
set result_banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $result_banks]

set macro_width  [expr {double([[[lindex $line_banks 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $line_banks 0] getMaster] getHeight]) / $dbu}]

# Channel width
# Each pair takes a quarter of the core width. Where a quarter cannot hold
# two macros and the full channel, the pairs abut and the channel shrinks.
set quarter [expr {$core_width / 4.0}]
set channel [expr {min($macro_channel, $quarter - 2.0 * $macro_width)}]
set channel [snap $channel $site_width]
if {$channel < $channel_min} {
    error [format "line banks do not fit: %.2f um channels in a %.2f um core" $channel $core_width]
}
puts [format "macro channel: %.3f um" $channel]

# Pin rows of the macro sit on M4 tracks when its origin is a multiple of the
# M4 pitch, so the north band is lowered to that grid under the core edge.
set m4_pitch 0.048
set north_y [snap [expr {$core_uy - $macro_height}] $m4_pitch]
set south_y [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]

# Line banks
# The even bank of a pair is mirrored so that both pin edges face the channel.
set bank_spans {}
foreach inst $line_banks {
    set index [bank_index $inst]
    set pair  [expr {$index / 2}]
    set pair_x [expr {$core_lx + $pair * $quarter + ($quarter - 2.0 * $macro_width - $channel) / 2.0}]
    if {$index % 2 == 0} {
        set x $pair_x
        set orient MY
    } else {
        set x [expr {$pair_x + $macro_width + $channel}]
        set orient R0
    }
    set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $orient -exact
    lappend bank_spans $x [expr {$x + $macro_width}]
}

# Result banks
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set result_x [expr {$core_lx + [snap [expr {$centre_x - $macro_channel / 2.0 - $macro_width - $core_lx}] $site_width]}]
set result_right_x [expr {$core_lx + [snap [expr {$centre_x + $macro_channel / 2.0 - $core_lx}] $site_width]}]
place_macro -macro_name [[lindex $result_banks 0] getName] -location [list $result_x $south_y] -orientation MY -exact
place_macro -macro_name [[lindex $result_banks 1] getName] -location [list $result_right_x $south_y] -orientation R0 -exact

foreach inst [concat $line_banks $result_banks] {
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "macro %-45s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Channel blockages
# The channels and the gaps between pairs carry routing only.
set north_top [expr {$north_y + $macro_height}]
set previous_x $core_lx
foreach {left right} [concat $bank_spans [list $core_ux $core_ux]] {
    if {$left - $previous_x > 0.001} {
        create_blockage -region [list $previous_x [expr {$north_y - $macro_halo}] $left $core_uy]
    }
    set previous_x $right
}
create_blockage -region [list [expr {$result_x + $macro_width}] $core_ly $result_right_x [expr {$south_y + $macro_height + $macro_halo}]]
