# Metal-only ECO: the changed nets routed around release 1.3's wires, which stay as they are
# The router moves neighbouring wires and clock trunks even when their wire
# type is FIXED, so every other net with wires is turned into special wiring
# here and stands as an obstacle. The session starts from the edited DEF,
# since the same steps on a database crash the router.
source [file join [file dirname [info script]] metal_common.tcl]

set edit_def    [file normalize [env_or METAL_EDIT_DEF [file join $results_dir metal_1_edit.def]]]
set nets_file   [file normalize [env_or METAL_NETS $nets_file]]
set scratch_def [file normalize [env_or METAL_SCRATCH_DEF [file join $results_dir metal_2_scratch.def]]]
set drc_report  [file normalize [env_or METAL_DRC_REPORT [file join $results_dir metal_2_route_drc.rpt]]]

read_views
read_def $edit_def

set block [ord::get_db_block]
set start [clock seconds]

# Changed nets
set changed [dict create]
foreach name [read_lines $nets_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal route: changed net $name is not in the edited DEF"
    }
    if {[$net isSpecial]} {
        error "metal route: changed net $name is a special net"
    }
    dict set changed $name $net
}
if {[dict size $changed] == 0} {
    error "metal route: no changed nets in $nets_file"
}

# Held wiring
# Each segment, patch and via of a held net becomes a special box of exactly
# its shape. The boxes are written as stripes, because the router extends an
# unshaped special box by half its width at both ends.
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set count 0
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] STRIPE
        } else {
            if {[$shape getDX] % 2 == 1 && [$shape getDY] % 2 == 1} {
                error "metal route: [$net getName] has a shape of odd width and length"
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] STRIPE
        }
        incr count
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    return $count
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            error "metal route: [$net getName] has no wires and is not a changed net"
        }
        continue
    }
    incr held_shapes [hold_net $net]
    incr held
}
puts "metal route: $held nets held with $held_shapes shapes, [expr {[clock seconds] - $start}] s"

# A changed net of release 1.3 keeps its wires, and the router adds a
# branch to a new pin and trims the wire to a pin that left, so that few
# shapes and masks change. METAL_KEEP_WIRES=0 routes such nets afresh.
set keep_wires [env_or METAL_KEEP_WIRES 1]
set kept 0
foreach net [dict values $changed] {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {$keep_wires} {
        incr kept
        continue
    }
    odb::dbWire_destroy [$net getWire]
}
puts "metal route: $kept changed nets keep their wires"

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [file join $results_dir metal_2_congestion.rpt] -verbose
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "metal route: $violations violations, [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
    error "metal route: $violations violations left, see $drc_report"
}

# Every changed net with two pins or more has wires again
foreach net [dict values $changed] {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        error "metal route: [$net getName] was not routed"
    }
}

write_def $scratch_def
