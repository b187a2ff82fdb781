# Sweetpea-SCE fast grade (1.17 GHz), functional mode

set core_period 855
source constraints/sweetpea_clocks.sdc

# Test inputs
# scan_en switches only under the tester's 10 ns clock, and sign-off times it
# in shift, where 40% of that period leaves 5,972 ps. test_mode is set before
# a test and held through it, so no mode times a change of it, and sign-off
# holds it at its level in each mode. The flow gives the paths from both 7
# core cycles (5,615 ps after the input delay), within the shift figure, with
# the hold check kept at the launch edge. At one core cycle they would be the
# worst paths after the tree (specification, section "Timing at 855 ps").
# Holding them by case analysis would leave their nets without design-rule
# repair, and cutting them would leave the scan-enable pins unconstrained.
# mbist_en stays free in the flow, so that one scene times the functional and
# self-test paths together.
if {[info exists ::sweetpea_flow]} {
    set_multicycle_path -setup 7 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold 6 -from [get_ports {test_mode scan_en}]
} else {
    # reset synchronizers in circuit
    set_case_analysis 0 [get_ports test_mode]
    # no scan shift, each clock gate follows its own enable
    set_case_analysis 0 [get_ports scan_en]
    # the engine owns the memories
    set_case_analysis 0 [get_ports mbist_en]
}

set tile_budget 380
set result_budget 470
source constraints/sweetpea_ports.sdc
