source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

set ::clock_tree_built 1
load_design $results/5_clean.odb constraints/cre_$mode.sdc
set block [ord::get_db_block]

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
if {$mode eq "func"} {
    global_connect
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
}

# EXTRACTED TIMING
# The extraction is written for each corner and read back, because
# extract_parasitics alone annotates only one of the loaded corners.
write_corner_spefs $results/6_final_$mode
read_corner_spefs $results/6_final_$mode
set channel [open $reports/6_final_$mode.txt w]
puts $channel [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $channel [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $channel [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $channel [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $channel [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -corner fast -min]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/6_final_${mode}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_final_${mode}_hold.txt
report_checks -path_delay max -corner slow -group_path_count 200 -slack_max 0 -format end > $reports/6_final_${mode}_setup_endpoints.txt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 200 -slack_max 0 -format end > $reports/6_final_${mode}_hold_${corner}_endpoints.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${mode}_electrical.txt
