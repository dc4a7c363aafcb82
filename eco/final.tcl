source flow/common.tcl
source eco/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set mode $::env(MODE)

set ::clock_tree_built 1
load_design $results/2_route.odb constraints/cre_$mode.sdc
set block [ord::get_db_block]

# VIEWS
# As the flow writes them, before extraction, which drops the router's
# patches.
if {$mode eq "func"} {
    global_connect
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
}

# EXTRACTED TIMING
write_corner_spefs $results/6_final_$mode
read_corner_spefs $results/6_final_$mode
set channel [open $reports/6_final_$mode.txt w]
foreach corner $corners {
    puts $channel [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -corner $corner -max]]
    puts $channel [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $channel [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -corner $corner -min]]
    puts $channel [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -corner $corner -min]]
}
close $channel
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 > $reports/6_final_${mode}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/6_final_${mode}_hold_$corner.txt
}

# THE CHANGED REGISTERS
# Setup and hold through the patch's new cells.
set new_pins [get_pins -quiet ${eco_prefix}_*/*]
if {[llength $new_pins] == 0} {
    utl::error FLW 170 "the database holds no cell of the patch"
}
foreach corner $corners {
    report_checks -through $new_pins -path_delay max -corner $corner -format full_clock_expanded > $reports/6_final_${mode}_patch_setup_$corner.txt
    report_checks -through $new_pins -path_delay min -corner $corner -format full_clock_expanded > $reports/6_final_${mode}_patch_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${mode}_electrical.txt
