source flow/common.tcl
source eco/cone.tcl
set netlist $::env(ECO_NETLIST)
set output $::env(ECO_CONES)

# SYNTHESIZED NETLIST OF THE PATCHED RTL
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
load_libraries
read_verilog $netlist
link_design $design

# NEW CONES
# Each changed register's new fan-in cone, written as Tcl data for the patch.
set channel [open $output w]
foreach register [read_registers $::env(ECO_REGISTERS)] {
    set cone [register_cone $register D]
    puts $channel [list set new_cones($register) $cone]
    utl::info FLW 110 "$register: [llength [lindex $cone 1]] gates, [llength [lsort -unique [cone_leaves $cone]]] leaves in the new cone"
}
close $channel
