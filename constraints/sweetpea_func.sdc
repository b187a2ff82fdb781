# Sweetpea-SCE, functional mode

set core_period 943
source constraints/sweetpea_clocks.sdc

# The flow sets ::sweetpea_flow and leaves the test inputs free. A clock gate whose enable or
# test enable is held at 1 passes no edge in the timer, so case analysis there would leave
# the gated registers untimed and unrepaired. Sign-off reads this file without the variable.
if {![info exists ::sweetpea_flow]} {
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
