# Sweetpea-SCE, memory self-test at core speed

set core_period 943
source constraints/sweetpea_clocks.sdc

# Left free in the flow, as in the functional mode.
if {![info exists ::sweetpea_flow]} {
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
