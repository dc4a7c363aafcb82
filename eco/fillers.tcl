# FILLERS
# take_fillers removes every filler and keeps its name, cell, place and
# group. return_fillers puts back each one that no new cell overlaps, and
# fills what is left of those sites with new fillers, so a change costs only
# the fillers under its own cells.
proc take_fillers {} {
    set block [ord::get_db_block]
    set ::taken_fillers {}
    set ::cells_before_fillers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            dict set ::cells_before_fillers [$inst getName] 1
            continue
        }
        set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
        lappend ::taken_fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType] $group]
    }
    foreach record $::taken_fillers {
        odb::dbInst_destroy [$block findInst [lindex $record 0]]
    }
    utl::info FLW 140 "[llength $::taken_fillers] fillers taken out"
}

# New cells keep their sites: those that were not there when the fillers
# were taken, and those named in extra. Returns the number of fillers left
# out. The fill cells of the sites left over are named with the prefix and
# a number, in the order of their rows and places.
proc return_fillers {prefix {extra {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set blocking [dict create]
    set new_cells $extra
    foreach inst [$block getInsts] {
        if {![dict exists $::cells_before_fillers [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend new_cells $inst
        }
    }
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend blocking [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set left_out {}
    foreach record $::taken_fillers {
        lassign $record name master_name x y orient status source group
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set overlaps 0
        if {[dict exists $blocking $y]} {
            foreach span [dict get $blocking $y] {
                lassign $span x0 x1
                if {$x < $x1 && $x_max > $x0} { set overlaps 1 }
            }
        }
        if {$overlaps} {
            lappend left_out [list $y $x $x_max $orient $status $group]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType $source
        if {$group ne ""} {
            [$block findGroup $group] addInst $inst
        }
    }

    # SITES LEFT OVER
    # The sites of the fillers left out, less those of the new cells, get
    # the widest fill cells that fit.
    set fill_masters [lmap name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {$db findMaster $name}]
    set added 0
    set number 0
    foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $left_out]] {
        lassign $piece y x x_max orient status group
        set spans [lsort -integer -index 0 [expr {[dict exists $blocking $y] ? [dict get $blocking $y] : {}}]]
        set free [list [list $x $x_max]]
        foreach span $spans {
            lassign $span x0 x1
            set next {}
            foreach gap $free {
                lassign $gap g0 g1
                if {$x1 <= $g0 || $x0 >= $g1} {
                    lappend next $gap
                    continue
                }
                if {$x0 > $g0} { lappend next [list $g0 $x0] }
                if {$x1 < $g1} { lappend next [list $x1 $g1] }
            }
            set free $next
        }
        foreach gap $free {
            lassign $gap position end
            foreach master $fill_masters {
                while {$position + [$master getWidth] <= $end} {
                    while {[$block findInst ${prefix}_fill_$number] ne "NULL"} { incr number }
                    set inst [odb::dbInst_create $block $master ${prefix}_fill_$number]
                    $inst setOrient $orient
                    $inst setLocation $position $y
                    $inst setPlacementStatus $status
                    if {$group ne ""} {
                        [$block findGroup $group] addInst $inst
                    }
                    set position [expr {$position + [$master getWidth]}]
                    incr added
                }
            }
            if {$position != $end} {
                utl::error FLW 142 "a gap of [expr {$end - $position}] database units at $position $y fits no fill cell"
            }
        }
    }
    utl::info FLW 141 "[expr {[llength $::taken_fillers] - [llength $left_out]}] fillers put back, [llength $left_out] left out under new cells, $added new fill cells"
    return [llength $left_out]
}
