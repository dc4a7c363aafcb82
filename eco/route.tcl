source flow/common.tcl
source eco/common.tcl
source flow/fences.tcl
source flow/fences_routed.tcl
source eco/fillers.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

# ROUTING OF THE PATCH
# Only the nets on the patch's new cells lose their wires and are routed
# again; every other net keeps its wire.
set ::clock_tree_built 1
load_design $results/1_patch.odb constraints/cre_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $route_layers

set channel [open $results/patch/new_cells.txt]
set new_cells {}
foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 160 "new cell $name is not in $results/1_patch.odb"
    }
    lappend new_cells $inst
}
close $channel

# NETS TO ROUTE AGAIN
# The patch gave every net on a new cell a global route of its own. Any
# wire left on such a net goes, and the detailed router follows the guides.
global_route -start_incremental
set touched [dict create]
foreach inst $new_cells {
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
utl::info FLW 161 "[llength $new_cells] new cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/2_route_congestion.rpt

# DETAILED ROUTE
set route_arguments [list -output_drc $reports/2_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# As in the flow's routing. Fillers make way for the diodes and return
# where none stands, and every other cell is locked while the diodes are
# legalized.
set diode sg13g2_antennanp
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    take_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    open_channel_fences
    repair_antennas $diode -iterations 1
    close_channel_fences
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return_fillers $eco_prefix
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $reports/2_route_antennas.txt

# CLEAN-UP
# As in the flow's clean-up: the nets named in a violation lose their wires
# and are routed again, for at most three rounds.
set violation_report $reports/2_route_drc.rpt
set clean_rounds 0
while {$clean_rounds < 3} {
    set names {}
    if {[file exists $violation_report]} {
        set channel [open $violation_report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
    }
    if {[llength $names] == 0} break
    incr clean_rounds
    foreach name $names {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 162 "clean-up round $clean_rounds: [llength $names] nets routed again"
    set violation_report $reports/2_route_drc_$clean_rounds.rpt
    detailed_route -output_drc $violation_report -verbose 1
}

# FILL
# The sites that the patch and the diodes took from fillers were filled
# again as the fillers returned.
global_connect
check_placement -verbose

write_db $results/2_route.odb

# REPORTS
set violations 0
if {[file exists $violation_report]} {
    set channel [open $violation_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
set channel [open $reports/2_route.txt w]
puts $channel [format "new_cells %d" [llength $new_cells]]
puts $channel [format "rerouted_nets %d" [dict size $touched]]
puts $channel [format "antenna_repair_rounds %d" $rounds]
puts $channel [format "clean_up_rounds %d" $clean_rounds]
puts $channel [format "router_violations %d" $violations]
close $channel
