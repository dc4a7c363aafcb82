source flow/common.tcl
set results $::env(RESULTS)

read_db $results/2_floorplan.odb
load_libraries
read_constraints constraints/cre_func.sdc

# SCAN FLOPS
# Flops are swapped here because scan_replace crashes on IHP once the power
# grid is built. The chains are stitched after global placement.
scan_replace

# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
utl::info FLW 20 "$scan_flops scan flops on scan_en"

write_db $results/2_scan.odb
