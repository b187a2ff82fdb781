# Global placement and constraint checks
source [file join [file dirname [info script]] settings.tcl]
load_design 3_scan

set block [ord::get_db_block]

# Global placement
# Timing-driven placement is tried first. Where it does not converge, the
# wire-length placement is kept so that the stage still gives a layout.
if {[catch {global_placement -timing_driven -routability_driven -density $place_density} message]} {
    puts "global placement: timing-driven run failed ($message), placing by wire length"
    global_placement -routability_driven -density $place_density
}

# Constraint gaps
# Any unconstrained endpoint, unclocked register, output without a budget or
# loop stops the flow. The two resets are asynchronous and carry a bounded
# delay instead of an input delay, so they are the only inputs allowed
# without one.
set gaps_report [file join $results_dir 4_1_constraint_gaps.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops \
    -generated_clocks -multiple_clock > $gaps_report
if {[file size $gaps_report] > 0} {
    error "constraint gaps after global placement, see $gaps_report"
}
set inputs_report [file join $results_dir 4_1_input_delays.rpt]
check_setup -verbose -no_input_delay > $inputs_report
set handle [open $inputs_report]
set missing [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^Warning|^\s*$|^\s*(rst_n|ring_rst_n)\s*$}]
close $handle
if {[llength $missing] > 0} {
    error "inputs without an input delay: $missing"
}

# Macros
# Every macro must be placed, inside the core and in an orientation that keeps
# its pins on horizontal M4.
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin] &&
                      [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax]}]
    if {![$inst isFixed] || !$inside || [$inst getOrient] ni {R0 MY MX R180}} {
        error "macro [$inst getName] is not fixed inside the core in R0, MY, MX or R180"
    }
}

save_stage 4_1_global
