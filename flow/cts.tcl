source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

load_design $results/3_place.odb constraints/cre_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells
source flow/fences.tcl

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

# CLOCK GATE PLACEMENT
# Each clock gate is moved to the centroid of its registers, so that its
# subtree starts in the middle of its sinks and not wherever placement left
# the gate.
set clock_gate_master sg13g2_slgcp_1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        set box [[$pin getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 64 "clock gate [$inst getName] drives no register"
    }
    set box [$inst getBBox]
    $inst setLocation [expr {round($sum_x / $count - [$box getDX] / 2.0)}] \
        [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
}
fence_channel_cells
detailed_placement -max_displacement $max_displacement

# CLOCK TREE
# Buffers are placed every 400 um at most on the trunk, since a sg13g2_buf_16
# stage costs about 0.15 ns at the slow corner and shorter spacing only adds
# stages. Leaf clusters take eight sinks within 50 um.
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 600 \
    -distance_between_buffers 400 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAM CLOCK BUFFERS
# Each SRAM gets one buffer beside its clock pins, driven from the tree net
# that feeds its capture gate, or from the net above it where that one already
# has eight sinks, so that the capture registers are a gate and a subtree
# later. The pins are connected before any parasitics are estimated, which
# insert_buffer requires.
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
    insert_buffer -buffer_cell sg13g2_buf_8 \
        -load_pins [list [$macro getName]/A_CLK [$macro getName]/A_BIST_CLK] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name ${name}_buffer -net_name $name
    utl::info FLW 62 "[$macro getName] clocked from [$net getName]"
}

# CLOCK PORT BUFFER
# The constraints drive clk from a sg13g2_buf_2, which took 0.36 ns at slow
# to drive the root buffer and its wire, so a buffer beside the pin takes
# that load.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
insert_buffer -net clk -buffer_cell sg13g2_buf_8 \
    -location [list [expr {[$port_box xCenter] / double($units)}] [expr {[$port_box yMax] / double($units) + 15}]] \
    -buffer_name clock_port_buffer -net_name clock_root

# PROPAGATED CLOCK
# Port delays count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/cre_func.sdc
estimate_parasitics -placement

# TREE NETS
# The tree is walked from the clock port through buffers, inverters, delay
# cells and clock gates.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

proc sinks_of {net} {
    lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}
}

# Database names carry the escaped brackets that get_pins expects.
proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Sinks are halved across the longer side of their box until each group
# holds at most limit pins.
proc split_sinks {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set points [lmap pin $pins {lassign [$pin getAvgXY] found x y; list $pin $x $y}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -real -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]
}

proc buffer_group {pins cell name} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $units}] [expr {$sum_y / [llength $pins] / $units}]]
    insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {pin_name $pin}] \
        -location $location -buffer_name $name -net_name $name
}

# CLOCK FANOUT
# The tree builder leaves the root of some small subtrees with 16 or 32
# sinks. Their sinks are grouped by place under buffers of their own.
set split 0
foreach net [clock_tree_nets] {
    while {[llength [sinks_of $net]] > $max_fanout} {
        foreach group [split_sinks [sinks_of $net] $max_fanout] {
            buffer_group $group sg13g2_buf_8 clock_split_$split
            incr split
        }
    }
}
utl::info FLW 65 "$split clock buffers added for fanout"
estimate_parasitics -placement

# SUBTREE BALANCE
# Registers are grouped by the pin where their branch leaves the trunk: the
# clock input of their gate, or for ungated registers the input of the first
# cell that feeds no gate. Each group is padded there until the mean
# arrival of its registers is within half a pad of the latest group at the
# slow corner. Two groups are clocked later on purpose, because the paths that
# reach them are longer than the paths that leave them. The window sum
# registers get the rotation rows through an 11-term carry-save sum. The
# statistics update registers get the cell and tile sums, ripple adds behind
# the select of a grid's first row, which missed setup by 0.27 ns after
# routing in r20, while every path from the group to another had 0.88 ns or
# more.
proc group_arrivals {corner} {
    set shared {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_master} continue
        set iterm [$inst findITerm CLK]
        while {1} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || [dict exists $shared [[$driver getInst] getName]]} break
            dict set shared [[$driver getInst] getName] 1
            set iterm [[$driver getInst] findITerm A]
            if {$iterm eq "NULL"} break
        }
    }
    set found {}
    dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_name [$pin port]]]
        while {1} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[dict exists $shared [$cell getName]]} break
            if {[[$cell getMaster] getName] eq $::clock_gate_master} {
                set iterm [$cell findITerm CLK]
                break
            }
            set iterm [$cell findITerm A]
        }
        dict lappend found [pin_name $iterm] [dict get $by_corner $corner]
    }
    dict map {group times} $found { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

set late_groups {
    u_window.u_sum_gate.u_cell/CLK 0.35e-9
    u_stats.u_update_gate.u_cell/CLK 0.40e-9
}
set pad_cell sg13g2_buf_2
set half_pad 0.05e-9
set means [group_arrivals slow]
set target [tcl::mathfunc::max {*}[dict values [dict remove $means {*}[dict keys $late_groups]]]]
set pads 0
for {set pass 0} {$pass < 10} {incr pass} {
    set padded 0
    dict for {group mean} $means {
        set wanted [expr {$target + ([dict exists $late_groups $group] ? [dict get $late_groups $group] : 0.0)}]
        if {$wanted - $mean < $half_pad} continue
        insert_buffer -buffer_cell $pad_cell -load_pins [list $group] \
            -buffer_name clock_pad_$pads -net_name clock_pad_$pads
        incr pads
        incr padded
    }
    if {$padded == 0} break
    estimate_parasitics -placement
    set means [group_arrivals slow]
}
utl::info FLW 66 [format "%d pads balance the subtrees to %.3f ns at slow" $pads [expr {$target * 1e9}]]
dict for {group mean} $means {
    utl::info FLW 67 [format "%-45s mean arrival %.3f ns at slow" $group [expr {$mean * 1e9}]]
}

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, which the flow
# does not load. Clock-pin slew at typical is at most 0.96 of that at slow
# (wire-dominated nets; 0.73 is usual), so register and macro clock pins are
# repaired to 120 ps at slow. A net over it gets a sg13g2_buf_16 driver, and
# failing that its sinks are split under two buffers.
set clock_slew_limit 0.120
set resized 0
set split_slew 0
for {set pass 0} {$pass < 4} {incr pass} {
    set over {}
    foreach net [clock_tree_nets] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $clock_slew_limit} { lappend over $net }
    }
    if {![llength $over]} break
    foreach net $over {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
            replace_cell [$driver getName] sg13g2_buf_16
            incr resized
        } else {
            set sinks [sinks_of $net]
            foreach group [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] {
                buffer_group $group sg13g2_buf_8 clock_slew_$split_slew
                incr split_slew
            }
        }
    }
    estimate_parasitics -placement
}
utl::info FLW 68 "clock slew: $resized drivers resized, $split_slew buffers added"

fence_channel_cells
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
    fence_channel_cells
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}

fence_channel_cells
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

# DETAILED PLACEMENT
fence_channel_cells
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

# CLOCK FANOUT CHECK
set channel [open $reports/4_1_cts_clock_fanout.txt w]
set crowded 0
foreach net [clock_tree_nets] {
    set count [llength [sinks_of $net]]
    if {$count > $max_fanout} {
        puts $channel "[$net getName] $count"
        incr crowded
    }
}
puts $channel "clock nets over $max_fanout sinks: $crowded"
close $channel
if {$crowded} {
    utl::error FLW 69 "$crowded clock nets have more than $max_fanout sinks"
}

write_db $results/4_1_cts.odb
