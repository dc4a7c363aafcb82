source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set database $::env(ECO_DATABASE)
set output $::env(ECO_OUTPUT)

# ECO ON THE ROUTED DATABASE
# The last hold, slew and capacitance misses are repaired on the extracted
# parasitics of the routed block. Only new, resized and moved cells change,
# and only their nets are routed again. A new net is judged by a placement
# estimate until it is routed, so the flow runs two rounds, each on a fresh
# extraction.
set ::clock_tree_built 1
load_design $results/$database.odb constraints/cre_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
source flow/fences.tcl
source flow/fences_routed.tcl

# New nets carry a placement estimate, not their routed wire, so setup is
# repaired to a small positive slack that covers the difference. The
# extraction is scaled to sign-off's RC corners (rc_cap_factor), so no
# margin is needed for that: a margin of 0.35 ns on r10's database made the
# first round insert 88 buffers, and one of their paths read -0.32 ns once
# routed. The hold margin covers what remains between this extraction and
# sign-off's.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# PARASITICS
# Fill is taken out so that new cells find room, and put back at the end.
# Every net first gets a placement estimate, and each corner's SPEF then
# replaces it on every net that the extraction holds. A net that the repair makes or
# changes is estimated again from its placement. Without the estimate, a new
# net had no wire at all: in r9 the last round put a sg13g2_buf_1 on a net
# of 900 um (318 fF), and the path through it missed setup by 0.94 ns at
# sign-off, while the round had judged it at +0.18 ns.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $results/$database

set channel [open $reports/${output}_before.txt w]
puts $channel [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $channel [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $channel [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $channel [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $channel [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -corner fast -min]]
puts $channel [format "slew_violations %d" [sta::max_slew_violation_count]]
puts $channel [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
close $channel
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/${output}_before_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_before_electrical.txt

# CELLS BEFORE THE REPAIR
# Each cell's master and location, to find afterwards what the repair and
# legalization touched.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Sign-off's extraction read 4% more slew than this one on a long net
# (r7: a sg13g2_nand2_1 driving 1,100 um, 2.604 ns for 2.507), so slew and
# capacitance are repaired 10% inside their limits.
# Antenna diodes are not loads. repair_design counts each diode on a net
# against Liberty's fanout limit of 8, and sign-off does not. A net that
# passes the limit only through its diodes is kept out of repair_design.
# In r12, net19353 (the sg13g2_buf_4 fanout19386 in u_gain, 8 logic loads
# and 3 diodes) got a sg13g2_buf_1, fanout23014, with 8 loads and 134 fF;
# it added 0.73 ns to the critical path and set the first round's setup
# repair at -0.314 ns. r9's failing path ran through such a buffer, six of
# whose ten loads were diodes (fanout23183).
set diode sg13g2_antennanp
set fanout_limit 8
set diode_only_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set logic 0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $diode} {
            incr diodes
        } else {
            incr logic
        }
    }
    if {$logic <= $fanout_limit && $logic + $diodes > $fanout_limit && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend diode_only_nets $net
    }
}
utl::info FLW 83 "ECO: [llength $diode_only_nets] nets over the fanout limit only through antenna diodes kept out of repair_design"
repair_design -slew_margin 10 -cap_margin 10
foreach net $diode_only_nets {
    $net setDoNotTouch 0
}

# DRIVERS OF NETS OVER THE FIELD
# A net that crosses the macro field can take no buffer over the SRAMs, and
# repair_design leaves it over its limit without resizing the driver (a
# sg13g2_buf_1 with 0.40 pF on a 1,030 um net). The driver of each pin still
# over its slew or capacitance limit is upsized instead, if it is a buffer or
# an inverter: two sizes up, at most to size 16.
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_electrical_left.txt
set channel [open $reports/${output}_electrical_left.txt]
set violators [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [read $channel]]
close $channel
set drivers [dict create]
foreach {line inst_name pin_name} $violators {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {![$iterm isOutputSignal]} {
        set iterm [[$iterm getNet] getFirstOutput]
        if {$iterm eq "NULL"} continue
    }
    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
}
set upsized 0
foreach inst [dict values $drivers] {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
    if {$size >= 16} continue
    set master [[ord::get_db] findMaster ${family}_[expr {min(16, $size * 4)}]]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr upsized
}
utl::info FLW 81 "ECO: $upsized buffers and inverters upsized on nets over their limits"
# Setup is repaired by sizing, pin swaps, buffer removal and cloning, without
# new buffering. In r12 the buffering move strung 36 sg13g2_buf_1 on a side
# path of u_gain (rebuffer23017 to rebuffer23062); judged at +0.06 ns on
# their placement estimate, the path read -1.02 ns once routed, and in the
# second round the same move stopped on an incremental global route
# (GRT-0703). The miss that the first round had to repair, a sg13g2_xnor2_1
# driving 116 fF, needs a larger driver, not a buffer chain.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering
# WEAK DRIVERS ON LONG WIRES
# Some cells have no larger size (sg13g2_xnor2_1, sg13g2_xor2_1), so sizing
# cannot speed a stage where one drives a long wire. In r12 a sg13g2_xnor2_1
# (_45526_) drove 116 fF over 500 um to u_gain.g_lane[1].product_high[21]_reg,
# 1.18 ns with a 1.49 ns slew, and the endpoint stayed at -0.05 ns after
# sizing. Each endpoint still under the setup margin is traced back to its
# launch; every data-path output on it whose slew at slow exceeds weak_slew
# gets one buffer beside its cell that takes over all its loads. Sizing
# then fits the new buffers. At most one buffer goes on a net, and at most
# weak_limit in a round.
set weak_slew 0.6
set weak_limit 20
set weak_nets [dict create]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew < $weak_slew} continue
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $weak_nets $net_name] || [dict size $weak_nets] >= $weak_limit} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set location [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]
        set number [dict size $weak_nets]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
            -buffer_name eco_drive_$number -net_name eco_drive_net_$number
        dict set weak_nets $net_name [format %.3f $slew]
    }
}
utl::info FLW 84 "ECO: [dict size $weak_nets] weak drivers on long wires buffered: $weak_nets"
if {[dict size $weak_nets] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering
}

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
fence_channel_cells
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wire; the rest keep
# theirs.
set touched {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
        incr new_cells
    } elseif {[dict get $before $name] ne $state} {
        incr changed_cells
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 80 "ECO: $new_cells new cells, $changed_cells resized or moved, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# DETAILED ROUTE
set route_arguments [list -output_drc $reports/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    open_channel_fences
    repair_antennas $diode -iterations 1
    close_channel_fences
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $reports/${output}_antennas.txt

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
open_channel_fences
filler_placement $fill_cells
close_channel_fences

# DIODES AT A CHANNEL'S FOOT
# Antenna repair puts some diodes of band nets that feed a channel's foot
# buffers just inside the channel. A diode carries no logic, so it joins the
# channel it stands in.
set joined 0
foreach group [$block getGroups] {
    if {![string match channel_* [$group getName]]} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getName] ne $diode} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
}
utl::info FLW 82 "ECO: $joined diodes joined the channel they stand in"
global_connect
check_placement -verbose

write_db $results/$output.odb

# REPORTS
set violations 0
if {[file exists $reports/${output}_drc.rpt]} {
    set channel [open $reports/${output}_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
set channel [open $reports/$output.txt w]
puts $channel [format "new_cells %d" $new_cells]
puts $channel [format "changed_cells %d" $changed_cells]
puts $channel [format "rerouted_nets %d" [dict size $touched]]
puts $channel [format "router_violations %d" $violations]
puts $channel [format "antenna_repair_rounds %d" $rounds]
close $channel
