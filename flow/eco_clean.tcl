source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

# ROUTING CLEAN-UP AFTER THE ECO
# The ECO's detailed route can stop at its last iteration with a few shorts
# on Metal5 over the macro field (two in r5, which LVS saw as one merged
# net). The nets named in each violation lose their wires and are routed
# again from their guides, until none is left or three rounds have passed.
set ::clock_tree_built 1
load_design $results/5_eco.odb constraints/cre_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $route_layers

set violation_report $reports/5_eco_drc.rpt
set rounds 0
while {$rounds < 3} {
    set names {}
    if {[file exists $violation_report]} {
        set channel [open $violation_report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
    }
    if {[llength $names] == 0} break
    incr rounds
    foreach name $names {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 90 "clean-up round $rounds: [llength $names] nets routed again"
    set violation_report $reports/5_clean_drc_$rounds.rpt
    detailed_route -output_drc $violation_report -verbose 1
}
check_antennas -report_file $reports/5_clean_antennas.txt

write_db $results/5_clean.odb

# REPORTS
set violations 0
if {[file exists $violation_report]} {
    set channel [open $violation_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
set channel [open $reports/5_clean.txt w]
puts $channel [format "clean_up_rounds %d" $rounds]
puts $channel [format "router_violations %d" $violations]
close $channel
