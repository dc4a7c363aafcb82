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
# over which only Metal5 is free.
set units [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $units)}]
set field_left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set field_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set field_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
odb::dbBlockage_create $block [$core xMin] [expr {$field_bottom - $halo}] [expr {$field_left - $halo}] [$core yMax]
odb::dbBlockage_create $block [expr {$field_right + $halo}] [expr {$field_bottom - $halo}] [$core xMax] [$core yMax]

# GLOBAL PLACEMENT
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl

# CONSTRAINT CHECK
estimate_parasitics -placement
check_constraints $reports/3_place_global_func.txt

write_db $results/3_place_global.odb
