# Sweetpea-SCE fast grade, scan shift: the base grade's shift constraints, since the
# tester's 10 ns clocks do not change with the grade
source constraints/sweetpea_shift.sdc
