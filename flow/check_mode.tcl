source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set mode $::env(MODE)

load_design $results/3_place_global.odb constraints/cre_$mode.sdc
estimate_parasitics -placement
check_constraints $reports/3_place_global_$mode.txt
