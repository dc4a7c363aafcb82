include = "signoff/cre.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/cre"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the two-stage synchronizer cre_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that scan controls every flop; the reset is static during shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL declares the ports with scan_out tied low"

# FURTHER BENCH RUNS
# The bench of design.json holds its twelve runs, so the case of a one-beat
# start-of-frame line runs as a further run of the same bench.
[[extra_bench]]
top = "cre_tb"
files = ["tb/cre_tb.sv"]
plusargs = ["+test=one_beat_sof"]
timescale = "1ns/1ps"

# OWN CHECKS
[[fault]]
name = "macro_turned"
build = "CHECK_DATABASE=build/cre/3_place_global.odb FLOORPLAN_FAULT=turn_macro openroad -exit -no_init scripts/check_floorplan.tcl"
command = "CHECK_DATABASE=build/cre/3_place_global.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "is R0, not R90"
needs = ["build/cre/3_place_global.odb", "build/cre/2_floorplan.odb"]

[[fault]]
name = "foreign_cell_in_channel"
build = "CHECK_DATABASE=build/cre/3_place_global.odb FLOORPLAN_FAULT=foreign_cell openroad -exit -no_init scripts/check_floorplan.tcl"
command = "CHECK_DATABASE=build/cre/3_place_global.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "lies in channel 1 but is not of its pair"
needs = ["build/cre/3_place_global.odb", "build/cre/2_floorplan.odb"]

[[fault]]
name = "lost_output_reset"
patch = "tests/faults/lost_output_reset.patch"
command = "python3 scripts/x_after_reset.py"
says = "X CHECK FAIL m_axis_tvalid"

[[fault]]
name = "cut_scan_chain"
build = "SCAN_NETLIST=build/cre/6_final.v SCAN_SHIFT_FAULT=cut python3 scripts/scan_shift.py"
command = "SCAN_NETLIST=build/cre/6_final.v python3 scripts/scan_shift.py"
says = "SCAN SHIFT FAIL chain 3"
needs = ["build/cre/6_final.v"]

# The BIST fail path: with the fail flags of line SRAMs 3 and 4 swapped, a
# stuck bit in line SRAM 3 must be reported on the wrong flag.
[[fault]]
name = "bist_flags_swapped"
patch = "tests/faults/bist_flags_swapped.patch"
command = "python3 scripts/bist_fault.py --levels rtl --srams 3"
says = "gives bist_fail 10, expected 08"
