source flow/common.tcl
set results $::env(RESULTS)

read_db $results/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run north to south over the whole core and are the block's
# supply pins. Metal1 and Metal5 are both horizontal, so the rails reach
# TopMetal1 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# A pitch of 37.8 um keeps the estimated static drop under 2% on both rails;
# 75.6 um gave 2.1% on VDD and 2.8% on VSS over the fine-scale logic.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Turned R90 or MXR90, the SRAMs' Metal4 supply pins run east to west, under
# the TopMetal1 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# METAL5 MESH
# pdngen refuses horizontal Metal5 straps over followpin rails (PDN-0179), so
# they are drawn here. Each strap lies centred on a rail of its own net, where
# it merges with the Metal5 landing of every via stack from that rail to a
# TopMetal1 strap, and it keeps clear of the other net's stacks on the rails
# beside it. The straps stay south of the macro field.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set field_floor [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set field_floor [expr {min($field_floor, [[$inst getBBox] yMin])}] }
}
set field_floor [expr {$field_floor - round($macro_halo * $units)}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set strap_half_width [expr {round(1.0 * $units)}]
set strap_pitch [expr {round(226.8 * $units)}]
set strap_start [expr {[$core yMin] + round(56.7 * $units)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1" || [$box getDX] < [$core dx] / 2} continue
            lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set rails [lsort -integer -unique $rails]
    set wire [lindex [$net getSWires] 0]
    for {set target $strap_start} {$target + $strap_half_width < $field_floor} {incr target $strap_pitch} {
        set rail [lindex $rails [lsearch -bisect -integer $rails $target]]
        if {$rail eq ""} { set rail [lindex $rails 0] }
        odb::dbSBox_create $wire $metal5 [$core xMin] [expr {$rail - $strap_half_width}] \
            [$core xMax] [expr {$rail + $strap_half_width}] STRIPE
    }
}

write_db $results/2_pdn.odb
