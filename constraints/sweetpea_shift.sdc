# Sweetpea-SCE, scan shift with the tester driving both clocks at 100 MHz

set core_period 10000
source constraints/sweetpea_clocks.sdc

# Left free in the flow, as in the functional mode. scan_en stays free at
# sign-off too, so that its switch between the last shift edge and the capture
# edge is timed here, at the tester's period with the test ports' budget.
if {![info exists ::sweetpea_flow]} {
    # reset synchronizers bypassed, the tester drives reset
    set_case_analysis 1 [get_ports test_mode]
    # self-test idle
    set_case_analysis 0 [get_ports mbist_en]
}

# The streams idle during shift and get the test ports' 40% of the clock.
set tile_budget [expr {0.4 * $core_period}]
set result_budget [expr {0.4 * $core_period}]
source constraints/sweetpea_ports.sdc
