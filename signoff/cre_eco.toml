include = "signoff/cre.limits.toml"
design = "eco/design.json"
name = "cre_eco"
patience = 4

[vars]
results = "build/eco"

[files]
synth = "$results/synth/1_synth.v"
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

# FROZEN START
# The ECO patches the base release's final database (1.0.2), which make gds rebuilds
# from the frozen RTL and flow.
[frozen]
start = "build/cre/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS OF THE ECO
# Derived in eco/eco.rst from the patch: no cell of the base removed or
# moved, and bounds on the cells added and the nets routed again.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 23

[[goal]]
figure = "nets_rerouted"
max = 120

# OWN CHECKS
[[fault]]
name = "macro_turned"
build = "CHECK_DATABASE=build/eco/6_final.odb FLOORPLAN_FAULT=turn_macro openroad -exit -no_init scripts/check_floorplan.tcl"
command = "CHECK_DATABASE=build/eco/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "is R0, not R90"
needs = ["build/eco/6_final.odb", "build/cre/2_floorplan.odb"]

[[fault]]
name = "foreign_cell_in_channel"
build = "CHECK_DATABASE=build/eco/6_final.odb FLOORPLAN_FAULT=foreign_cell openroad -exit -no_init scripts/check_floorplan.tcl"
command = "CHECK_DATABASE=build/eco/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "lies in channel 1 but is not of its pair"
needs = ["build/eco/6_final.odb", "build/cre/2_floorplan.odb"]

[[fault]]
name = "lost_output_reset"
build = "patch -p1 -d build/eco/src < tests/faults/lost_output_reset.patch"
command = "X_DESIGN=eco/design.json X_WORK=build/eco/checks/x_after_reset python3 scripts/x_after_reset.py"
says = "X CHECK FAIL m_axis_tvalid"

[[fault]]
name = "cut_scan_chain"
build = "SCAN_NETLIST=build/eco/6_final.v SCAN_WORK=build/eco/checks/scan_shift SCAN_SHIFT_FAULT=cut python3 scripts/scan_shift.py"
command = "SCAN_NETLIST=build/eco/6_final.v SCAN_WORK=build/eco/checks/scan_shift python3 scripts/scan_shift.py"
says = "SCAN SHIFT FAIL chain 3"
needs = ["build/eco/6_final.v"]

# The reach of the patch: a further change to the flush count, beyond the
# registers listed in eco/changed_registers.txt, must be reported.
[[fault]]
name = "eco_wider_change"
build = "patch -p1 --batch --forward -d build/eco/src < tests/faults/eco_wider_change.patch"
command = "make eco-equiv ECO_EQUIV_SOURCE="
says = "ECO EQUIV FAIL unexpected register u_frame_ctrl.flush_count"
needs = ["build/eco/src/rtl/cre_frame_ctrl.sv"]

# The BIST fail path: with the fail flags of line SRAMs 3 and 4 swapped, a
# stuck bit in line SRAM 3 must be reported on the wrong flag.
[[fault]]
name = "bist_flags_swapped"
build = "patch -p1 --batch --forward -d build/eco/src < tests/faults/bist_flags_swapped.patch"
command = "python3 scripts/bist_fault.py --levels rtl --srams 3 --tree build/eco/src"
says = "gives bist_fail 10, expected 08"
needs = ["build/eco/src/rtl/cre.sv"]
