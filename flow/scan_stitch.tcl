# Chains are stitched by odb rather than execute_dft_plan, which may end a
# chain on a synchronizer's first stage and orders flops with no regard to
# the scan ports that the RTL already declares.
set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[string match $synchronizer_pattern [$inst getName]]} {
        lappend synchronizers $entry
    } else {
        lappend flops $entry
    }
}

# Chain i takes the i-th eighth of the flops from west to east. It runs north
# through the western half of its strip and back south through the eastern
# half, in bands of 20 um that alternate direction, so that both of its ends
# lie near its scan pins on the south edge.
proc serpentine {entries direction} {
    set band [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows [dict create]
    foreach entry $entries {
        dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
    }
    set order {}
    set toggle 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorting [expr {$toggle ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $sorting -index 0 [dict get $rows $row]]
        set toggle [expr {!$toggle}]
    }
    if {$direction eq "south"} { set order [lreverse $order] }
    return $order
}

set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] north] \
        [serpentine [lrange $strip $half end] south]]
    lappend chains [lmap entry $order {lindex $entry 2}]
}

# Synchronizer flops go at the head of the chain nearest them, so that no chain
# ends on a first stage.
foreach entry $synchronizers {
    set chain [expr {max(0, [lsearch -bisect -integer -index 0 $flops [lindex $entry 0]] * $scan_chains / $count)}]
    lset chains $chain [linsert [lindex $chains $chain] 0 [lindex $entry 2]]
}

# STITCH
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $tie_nets]_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        lappend tie_nets $old
        $port disconnect
    }
    $port connect $previous
}

# The RTL ties the scan outputs low. Remove the tie cells that drove only them.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set drivers [$net getITerms]
    if {[llength $drivers] > 1} continue
    foreach pin $drivers { odb::dbInst_destroy [$pin getInst] }
    odb::dbNet_destroy $net
}

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 30 "stitched $scan_chains scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
