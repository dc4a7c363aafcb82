source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

load_design $results/2_pdn.odb constraints/cre_func.sdc
set block [ord::get_db_block]

# SUPPLY CHECK
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        utl::error FLW 40 "power grid check failed on $net"
    }
}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            utl::error FLW 41 "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
    }
}

# MACRO CHECK
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 42 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 43 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 44 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            utl::error FLW 45 "macro $name overlaps [$other getName]"
        }
    }
}

# FIELD SIDES
# The strips of core beside the macro field, north of the logic band, are
# blocked. Cells placed there drove the pins of the outer SRAMs across a macro,
# over which only Metal5 is free. Their rows are taken out rather than covered
# by a placement blockage, because global placement counts such a blockage as
# fixed area inside every channel fence below.
set units [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $units)}]
set field_left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set field_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set field_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $field_bottom - $halo} continue
    if {[$box xMax] <= $field_left - $halo || [$box xMin] >= $field_right + $halo} {
        odb::dbRow_destroy $row
    }
}

# CHANNEL FENCES
# Each channel holds its own pair's wrapper logic and nothing else: the named
# registers and capture clock gate of both wrappers, and the unnamed gates
# whose every load lies in them, found by connectivity because synthesis is
# flat. The fence is an exclusive region, so the logic band keeps every other
# cell.
set pairs [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set channels {}
foreach {west east} $pairs {
    set channel [llength $channels]
    set box [list [expr {[[$west getBBox] xMax] + $halo}] $field_bottom [expr {[[$east getBBox] xMin] - $halo}] [$core yMax]]
    lappend channels $box
    foreach macro [list $west $east] {
        set wrapper [string range [$macro getName] 0 end-[string length u_macro]]
        set sram_channel($macro) $channel
        foreach inst [$block getInsts] {
            if {$inst ne $macro && [string first $wrapper [$inst getName]] == 0} {
                set owner($inst) $channel
            }
        }
    }
}

# The input of a foot buffer and the output of an exit buffer face the band.
proc pin_channel {pin} {
    global owner sram_channel band_side
    set inst [$pin getInst]
    if {[info exists band_side([$inst getName])] && [[$pin getMTerm] getName] eq $band_side([$inst getName])} {
        return ""
    }
    if {[info exists owner($inst)]} { return $owner($inst) }
    if {[$inst getGroup] ne "NULL"} { return [lindex [split [[$inst getGroup] getName] _] end] }
    if {[info exists sram_channel($inst)]} { return $sram_channel($inst) }
    return ""
}

# The keys of owner are odb handles, whose text is an address that changes
# from one process to the next. Lists of them are put in name order, because
# the legalizer takes a fence's cells in the order in which they joined its
# group, and two runs otherwise legalize the channels differently.
proc name_order {insts} {
    set named [lmap inst $insts {list [$inst getName] $inst}]
    return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

set pending [name_order [array names owner]]
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[info exists owner($source)] || ![regexp {^_\d+_$} [$source getName]]} continue
        set inside 1
        foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
            foreach load [[$output getNet] getITerms] {
                if {$load ne $output && [pin_channel $load] ne $owner($inst)} { set inside 0 }
            }
        }
        if {$inside} {
            set owner($source) $owner($inst)
            lappend pending $source
        }
    }
}

foreach box $channels channel [lsearch -all $channels *] {
    set region [odb::dbRegion_create $block channel_$channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set channel_group($channel) [odb::dbGroup_create $region channel_$channel]
}
foreach inst [name_order [array names owner]] {
    $channel_group($owner($inst)) addInst $inst
}
foreach channel [lsort -integer [array names channel_group]] {
    utl::info FLW 46 "channel $channel fenced with [llength [$channel_group($channel) getInsts]] cells"
}

# CAPTURE REGISTERS
# Each capture register stands beside its A_DOUT pin, on the row at the pin's
# height, and stays there during global placement. The read path leaves it
# about 1 ns, and the placer alone put most of them 100 um or more away.
set core_bottom [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_clearance [expr {round(($macro_halo + 1.0) * $units)}]
set fixed_cells {}
foreach inst [name_order [array names owner]] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set pin ""
    foreach other [[$data getNet] getITerms] {
        if {[info exists sram_channel([$other getInst])]} { set pin $other }
    }
    if {$pin eq ""} continue
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    if {[$box xMin] > ([$macro xMin] + [$macro xMax]) / 2} {
        set x [expr {[$macro xMax] + $pin_clearance}]
    } else {
        set x [expr {[$macro xMin] - $pin_clearance - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fixed_cells $inst
}
utl::info FLW 45 "[llength $fixed_cells] capture registers placed at their SRAM pins"

# CHANNEL FEET
# A net with pins both inside a channel and outside it is split at the
# channel's foot: the pins in the channel get a buffer there, and a net driven
# from the channel leaves through one. Every part of such a net then lies
# either in one channel or in the band. A read word that left from the
# capture register was routed straight over the SRAMs on Metal5 to the far
# end of the band. The buffers stay fixed during global placement and anchor
# the band's ends of the channel nets.
set channel_buffer sg13g2_buf_4
set buffer_pitch [expr {round(4.8 * $units)}]
set exit_offset [expr {round(($macro_halo + 24.0) * $units)}]
set clock_pins {CLK A_CLK A_BIST_CLK}

proc pin_names {pins} {
    lmap pin $pins {sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}
}

proc place_channel_buffer {channel kind pins x y} {
    global channel_group channel_buffer split_buffers band_side
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set name channel_${channel}_${kind}_
    set buffer [insert_buffer -buffer_cell $channel_buffer -load_pins $pins \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name $name]
    set inst [sta::sta_to_db_inst $buffer]
    $channel_group($channel) addInst $inst
    if {$kind eq "foot"} { set band_side([$inst getName]) A }
    if {$kind eq "exit"} { set band_side([$inst getName]) X }
    $inst setPlacementStatus FIRM
    lappend split_buffers $inst
    return $inst
}

proc foot_slot {channel} {
    global channels foot_count buffer_pitch row_height
    lassign [lindex $channels $channel] x0 y0 x1
    set slot [incr foot_count($channel)]
    set columns [expr {($x1 - $x0) / $buffer_pitch - 1}]
    return [list [expr {$x0 + $buffer_pitch / 2 + ($slot % $columns) * $buffer_pitch}] [expr {$y0 + ($slot / $columns) * $row_height}]]
}

proc split_channel_nets {} {
    global clock_pins exit_offset sram_channel
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} continue
            set source ""
        } else {
            if {[string match *tie* [[[$driver getInst] getMaster] getName]]} continue
            set source [pin_channel $driver]
        }
        set loads [dict create]
        set skip 0
        foreach pin [$net getITerms] {
            if {$pin eq $driver || ![$pin isInputSignal]} continue
            if {[[$pin getMTerm] getName] in $clock_pins} { set skip 1 }
            dict lappend loads [pin_channel $pin] $pin
        }
        if {$skip} continue
        foreach channel [dict keys $loads] {
            if {$channel eq "" || $channel eq $source} continue
            place_channel_buffer $channel foot [pin_names [dict get $loads $channel]] {*}[foot_slot $channel]
            incr split
        }
        if {$source eq ""} continue
        set outside {}
        foreach pin [$net getITerms] {
            if {$pin ne $driver && [$pin isInputSignal] && [pin_channel $pin] ne $source} { lappend outside $pin }
        }
        if {[llength $outside] == 0 && [llength [$net getBTerms]] == 0} continue
        set pins [pin_names $outside]
        # A read word first passes a buffer beside its capture register, found
        # by the SRAM pin that feeds the register, and then leaves at the foot.
        foreach pin [[$driver getInst] getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set feed [[$pin getNet] getFirstOutput]
            if {$feed eq "NULL" || ![info exists sram_channel([$feed getInst])]} continue
            lassign [$feed getAvgXY] found x y
            set macro [[$feed getInst] getBBox]
            set x [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? $x - $exit_offset : $x + $exit_offset}]
            set near [place_channel_buffer $source register $pins $x $y]
            set pins [pin_names [lsearch -all -inline -not [[[$near findITerm X] getNet] getITerms] [$near findITerm X]]]
            break
        }
        place_channel_buffer $source exit $pins {*}[foot_slot $source]
        incr split
    }
    return $split
}

set split_buffers {}
set split [split_channel_nets]
utl::info FLW 47 "$split channel nets split at the channel edge"

# GLOBAL PLACEMENT
# Timing-driven placement keeps no repair buffers, because the ones it keeps
# join no channel's fence. Repair follows in the placement stage.
# The placer takes its timing-driven steps when the overflow averaged over the
# band and the four fences falls below each threshold. The second step comes
# at 0.18, where the band's own overflow is near 0.2 as without fences. The
# lightly filled fences start below 0.5, so the first step still comes at the
# second iteration, before the cells have spread.
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow {50 18} -pad_left 1 -pad_right 1
foreach inst [concat $fixed_cells $split_buffers] {
    $inst setPlacementStatus PLACED
}

# FENCE LEAKS
# Global placement keeps the band's cells out of the channels only by their
# density, so a few that are drawn to a channel's buffers end up inside. They
# are moved down to the channel's foot, where legalization finds them a site.
set leaks 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $inst setLocation [$box xMin] [expr {$y0 - [$box getDY]}]
            incr leaks
        }
    }
}
utl::info FLW 49 "$leaks cells of the band moved out of the channels"

# SCAN CHAINS
# The chains are stitched by placement, so a chain that enters or leaves a
# channel is split at the channel's edge like the other nets.
source flow/scan_stitch.tcl
set split [split_channel_nets]
utl::info FLW 48 "$split scan nets split at the channel edge"
foreach inst $split_buffers {
    $inst setPlacementStatus PLACED
}

# CONSTRAINT CHECK
estimate_parasitics -placement
check_constraints $reports/3_place_global_func.txt

write_db $results/3_place_global.odb
