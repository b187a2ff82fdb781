# Sweetpea-SCE, functional mode

set core_period 943
source constraints/sweetpea_clocks.sdc

# The flow sets ::sweetpea_flow and leaves the test inputs free, so that placement and the
# tree repair test_mode's reset bypass, scan_en and mbist_en at the core period too. Holding
# test_mode and mbist_en would save 82 of 61,216 cells after the tree (run gates-1).
# Sign-off reads this file without the variable.
# No mode may hold a clock gate's enable low. The router's timer still passes the clock then
# unless the test enable is low too, but sign-off's timer stops it, which left the always-open
# gate's 871 registers unclocked in shift before commit 548c1f2 (runs slack1, gates-probe-1).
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
