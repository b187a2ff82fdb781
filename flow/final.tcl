# Fill, final checks and the final database
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design 5_4_recover
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Fill
# Plain fillers close every gap in the rows, and the taps stay where the
# floorplan put them. Decap cells are left out, because cells added after
# routing must not meet the wires already on M1.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every supply pin, the fillers' included, must be on its net.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "final: $loose supply pins are on no net"
}

# Checks on the routed layout
set opens [check_wiring]
puts "final: $opens wiring faults"
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# Timing on extracted wires, at the slow corner alone
# The fast corner is left to sign-off, which times each corner in a session
# of its own. The database is saved first, as extraction takes away the
# router's patches.
save_stage 6_final
write_verilog [file join $results_dir 6_final.v]
extract_wires [file join $results_dir 6_final.spef]
update_constraints
report_stage_timing 6_final {}
report_design_area
