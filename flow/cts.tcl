source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

load_design $results/3_place.odb constraints/cre_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, balanced against the
# registers. The SRAM clock pins are taken off the clock net for the build and
# hung on the register tree afterwards, ahead of their capture gates, so that
# each SRAM is clocked before the register that captures its read data.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        set pin [$inst findITerm $name]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

# CLOCK TREE
# The Liberty fanout limit of 8 holds on the clock too, so leaf clusters take
# at most eight sinks and long branches are rebuffered every 100 um.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set cluster_size 8
set cluster_diameter 60
set buffer_distance 100
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAM CLOCK BUFFERS
# Each SRAM gets one buffer beside its clock pins, driven from the tree net
# that feeds its capture gate, or from the net above it where that one already
# has eight sinks.
set max_fanout 8
set units [$block getDbUnitsPerMicron]
foreach {clock_pin bist_clock_pin} $sram_clock_pins {
    set macro [$clock_pin getInst]
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set gate [$block findInst $wrapper.u_capture_gate.u_cell]
    if {$gate eq "NULL"} {
        utl::error FLW 60 "no capture gate for [$macro getName]"
    }
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getITerms]] > $max_fanout} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            utl::error FLW 61 "no tree net with room for [$macro getName]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $clock_pin connect $net
    $bist_clock_pin connect $net
    lassign [$clock_pin getAvgXY] found x y
    set name [string map {. _} $wrapper]_clock
    insert_buffer -buffer_cell [lindex $clock_buffers 0] \
        -load_pins [list [$macro getName]/A_CLK [$macro getName]/A_BIST_CLK] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name ${name}_buffer -net_name $name
    utl::info FLW 62 "[$macro getName] clocked from [$net getName]"
}

# PROPAGATED CLOCK
# Port delays count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/cre_func.sdc

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/4_cts_setup_before.txt

# TIMING REPAIR
# Hold is repaired with a margin at both corners, since extraction after
# routing moves it by some tens of picoseconds.
set hold_margin 0.04
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# REBUFFER CHAINS
# As after placement, chains of rebuffer cells that the setup repair strings
# on a side path are taken out, and the misses repaired without buffers.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        lappend chained [$inst getName] [[$driver getInst] getName]
    }
}
set chained [lsort -unique $chained]
utl::info FLW 63 "[llength $chained] rebuffer cells in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set channel [open $reports/4_1_cts.txt w]
puts $channel [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $channel [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $channel [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $channel [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $channel [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -corner fast -min]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/4_1_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/4_1_cts_hold.txt
report_design_area

write_db $results/4_1_cts.odb
