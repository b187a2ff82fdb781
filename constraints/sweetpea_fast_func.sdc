# Sweetpea-SCE fast grade (1.17 GHz), functional mode

set core_period 855
source constraints/sweetpea_clocks.sdc

# Test inputs
# Sign-off holds test_mode and scan_en at 0 in this mode and in self-test, and
# times them only in shift, at the tester's 10 ns. The flow gives their paths 11
# core cycles (9.4 ns) with the hold check kept at the launch edge, which is
# that shift timing, instead of timing them at the core period with the test
# ports' 40% input delay, which no mode does: at 855 ps those paths become the
# worst after the tree (specification, section "Timing at 855 ps"). Holding
# them by case analysis would leave their nets without design-rule repair, and
# cutting them would leave the scan-enable pins unconstrained. mbist_en stays
# free in the flow, so that one scene times the functional and self-test paths
# together.
if {[info exists ::sweetpea_flow]} {
    set_multicycle_path -setup 11 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold 10 -from [get_ports {test_mode scan_en}]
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
