# Sweetpea-SCE fast grade (1.17 GHz), memory self-test at core speed

set core_period 855
source constraints/sweetpea_clocks.sdc

# As in the fast functional constraints, the flow gives the paths from the two
# test inputs 7 core cycles, within sign-off's timing of scan_en in shift, and
# sign-off holds them at 0 here.
if {[info exists ::sweetpea_flow]} {
    set_multicycle_path -setup 7 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold 6 -from [get_ports {test_mode scan_en}]
} else {
    # the self-test owns every macro
    set_case_analysis 1 [get_ports mbist_en]
    # reset synchronizers in circuit
    set_case_analysis 0 [get_ports test_mode]
    # no scan shift, each clock gate follows its own enable
    set_case_analysis 0 [get_ports scan_en]
}

set tile_budget 380
set result_budget 470
source constraints/sweetpea_ports.sdc
