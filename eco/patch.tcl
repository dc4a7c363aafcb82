source flow/common.tcl
source eco/common.tcl
source flow/fences.tcl
source eco/cone.tcl
source eco/fillers.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set work $results/patch
set prefix $eco_prefix

# FUNCTIONAL ECO ON THE FROZEN DATABASE
# Each changed register gets its new fan-in cone, copied from the
# synthesized netlist of the patched RTL. The old input logic stays: a new
# gate joins the old data net and the new cone ahead of the register, so no
# start cell is removed or left dead.
set ::clock_tree_built 1
load_design $::env(ECO_BASE) constraints/cre_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_layers -clock $route_layers
source $::env(ECO_CONES)

set registers [read_registers $::env(ECO_REGISTERS)]
if {[lsort [array names new_cones]] ne $registers} {
    utl::error FLW 120 "$::env(ECO_CONES) holds cones for [lsort [array names new_cones]], not $registers"
}

# CELLS OF THE BASE
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
    if {[string match ${prefix}_* [$inst getName]]} {
        utl::error FLW 125 "the base already holds [$inst getName], so $prefix cannot name the new cells"
    }
}

# JOIN BY IMPLICATION
# The old cone is taken from the base by the same search as the new one, and
# Yosys proves which next state implies the other over all leaf values.
set joins [dict create]
set index 0
foreach register $registers {
    set old_cone [register_cone $register D]
    set check $work/cone_$index.v
    set leaves [write_cone_check $check $old_cone $new_cones($register)]
    set verdict $work/cone_$index
    exec env ECO_CHECK=$check ECO_VERDICT=$verdict yosys -q -c eco/implication.tcl >& $work/cone_$index.log
    set proved {}
    foreach join {and or} {
        set channel [open $verdict.$join]
        set text [read $channel]
        close $channel
        if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
            lappend proved $join
        } elseif {![string match "*SAT proof finished - model found: FAIL!*" $text]} {
            utl::error FLW 121 "$verdict.$join holds no verdict"
        }
    }
    switch $proved {
        and { set master sg13g2_and2_1 }
        or { set master sg13g2_or2_1 }
        {} { utl::error FLW 122 "$register: neither next state implies the other, so no AND2 or OR2 can join them" }
        default { utl::error FLW 123 "$register: the new cone equals the old one" }
    }
    dict set joins $register [list $proved $master]
    utl::info FLW 124 "$register: old cone [llength [lindex $old_cone 1]] gates, new cone [llength [lindex $new_cones($register) 1]] gates, $leaves leaves; joined by [string toupper $proved]"
    incr index
}

# LEAVES IN THE BASE
# Found by register, port or macro name. Constants get a tie cell of
# their own.
proc leaf_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        register - macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 130 "$kind $name is not in the base"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 131 "$name/$pin has no net in the base"
            }
            return [$iterm getNet]
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                utl::error FLW 132 "port $name is not in the base"
            }
            return [$port getNet]
        }
        constant {
            global tie_high tie_low prefix
            if {$name} {
                lassign $tie_high master_name pin
                set inst_name ${prefix}_tie_high
            } else {
                lassign $tie_low master_name pin
                set inst_name ${prefix}_tie_low
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
                set net [odb::dbNet_create $block ${inst_name}_net]
                [$inst findITerm $pin] connect $net
            }
            return [[$inst findITerm $pin] getNet]
        }
    }
    utl::error FLW 133 "unknown leaf $source"
}

# COPY AND JOIN
# New cells and nets are named by the register's place in the sorted list
# and by the gate's number in its cone, so a rebuild gives the same names.
# The global router follows the edits from here to the end of legalization,
# and routes every net whose pins changed.
global_route -start_incremental
set new_cells {}
set index 0
foreach register $registers {
    lassign $new_cones($register) output gates
    set cone_prefix ${prefix}_$index
    set nets {}
    set number 0
    foreach gate $gates {
        lassign $gate master_name inputs pin
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${cone_prefix}_gate_$number]
        set net [odb::dbNet_create $block ${cone_prefix}_net_$number]
        [$inst findITerm $pin] connect $net
        foreach {input source} $inputs {
            if {[lindex $source 0] eq "gate"} {
                set source_net [lindex $nets [lindex $source 1]]
            } else {
                set source_net [leaf_net $source]
            }
            [$inst findITerm $input] connect $source_net
        }
        lappend nets $net
        lappend new_cells $inst
        incr number
    }
    set cone_net [expr {[lindex $output 0] eq "gate" ? [lindex $nets [lindex $output 1]] : [leaf_net $output]}]

    set flop [$block findInst $register]
    set data [$flop findITerm D]
    set old_net [$data getNet]
    lassign [dict get $joins $register] kind master_name
    set join_cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${cone_prefix}_join]
    set next_net [odb::dbNet_create $block ${cone_prefix}_next]
    $data disconnect
    [$join_cell findITerm A] connect $old_net
    [$join_cell findITerm B] connect $cone_net
    [$join_cell findITerm X] connect $next_net
    $data connect $next_net
    lappend new_cells $join_cell
    incr index
}
foreach name [list ${prefix}_tie_high ${prefix}_tie_low] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend new_cells $inst }
}

# FANOUT
# Liberty's fanout limit of 8 binds every net, antenna diodes aside. A net
# of the base that the new cells take over it stops the patch.
set fanout_limit 8
set diode sg13g2_antennanp
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $diode} { incr loads }
        }
        if {$loads > $fanout_limit} {
            utl::error FLW 126 "net [[$iterm getNet] getName] has $loads loads with the new cells, over the limit of $fanout_limit"
        }
    }
}

# START LOCATIONS
# A gate that reads a leaf starts where the leaf's net already runs: at
# that net's load nearest the register, so that the net gains only a short
# stub. In a trial with each gate halfway between its leaves and the
# register, the wire added to u_input.beat_valid cost the pixel input's
# path to u_line_store.u_line_1 88 ps. A gate of inner nets alone starts at
# the mean of the gates that drive it, and the join at its register. Gates
# come in the order of their cone, inputs first.
proc tap_point {net target} {
    global new_names
    lassign $target target_x target_y
    set best {}
    set best_distance {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $new_names} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    if {$best ne ""} { return $best }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    utl::error FLW 128 "net [$net getName] has neither a load nor a driver with a place"
}

proc mean_point {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}

# Tie cells come last and start at their first load.
set new_names [lmap inst $new_cells {$inst getName}]
set register_points [dict create]
set index 0
foreach register $registers {
    set point [[$block findInst $register] getLocation]
    foreach inst $new_cells {
        if {[string match ${prefix}_${index}_* [$inst getName]]} {
            dict set register_points [$inst getName] $point
        }
    }
    incr index
}
set placed_cells [dict create]
foreach inst $new_cells {
    set leaves {}
    set gates {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        if {[dict exists $placed_cells $driver_name]} {
            lappend gates [[$driver getInst] getLocation]
        } elseif {$driver_name ni $new_names} {
            lappend leaves [tap_point [$iterm getNet] [dict get $register_points [$inst getName]]]
        }
    }
    if {[string match *_join [$inst getName]]} {
        set point [dict get $register_points [$inst getName]]
    } elseif {[llength $leaves] > 0} {
        set point [mean_point $leaves]
    } elseif {[llength $gates] > 0} {
        set point [mean_point $gates]
    } else {
        set load [lindex [lmap iterm [[lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        set point [[$load getInst] getLocation]
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed_cells [$inst getName] 1
}

# FILLERS
# Every filler is taken out so that the new cells find sites, and put back
# after legalization unless a new cell now stands on it. Sign-off's frozen
# check counts no filler, as it has no signal pin.
take_fillers

# LEGALIZATION
# Every cell of the base is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
fence_channel_cells
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved [return_fillers $prefix $new_cells]
global_connect
check_placement -verbose

# GLOBAL ROUTE
# Nets whose pins changed lose their wires and get new guides, which the
# detailed router follows in the routing stage. A net of a new cell without
# guides would stay open.
global_route -end_incremental -congestion_report_file $reports/1_patch_congestion.rpt
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 127 "net $name of the patch has no global route"
    }
}

write_db $results/1_patch.odb

# ESTIMATE
# Paths through the new cells, and through the nets of the base that the
# patch loads, and the electrical limits, on a placement estimate.
estimate_parasitics -placement
set new_pins [get_pins [lmap inst $new_cells {string cat [$inst getName] /*}]]
set loaded_nets {}
foreach net [get_nets -of_objects $new_pins] {
    if {![string match ${prefix}_* [get_full_name $net]]} { lappend loaded_nets $net }
}
foreach corner $corners {
    report_checks -through $new_pins -path_delay max -corner $corner > $reports/1_patch_setup_$corner.txt
    report_checks -through $new_pins -path_delay min -corner $corner > $reports/1_patch_hold_$corner.txt
    report_checks -through $loaded_nets -path_delay max -corner $corner > $reports/1_patch_loaded_setup_$corner.txt
    report_checks -through $loaded_nets -path_delay min -corner $corner > $reports/1_patch_loaded_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_patch_electrical.txt

# The routing stage takes the new cells from this list.
set channel [open $work/new_cells.txt w]
puts $channel [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $channel

# REPORT
set channel [open $reports/1_patch.txt w]
dict for {register kind} $joins {
    puts $channel "join $register [lindex $kind 0] [lindex $kind 1]"
}
puts $channel [format "new_cells %d" [llength $new_cells]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    lassign [$inst getLocation] x y
    puts $channel [format "cell %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel [format "fillers_removed %d" $moved]
puts $channel [format "nets_routed %d" [dict size $touched]]
close $channel
