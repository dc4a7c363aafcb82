source flow/common.tcl
set results $::env(RESULTS)
set database $::env(ECO_DATABASE)

# EXTRACTION FOR THE ECO
# Extraction rewrites the routed wires, after which the detailed router stops
# on them (DRT-1010), so the ECO reads this SPEF in a session of its own.
set ::clock_tree_built 1
load_design $results/$database.odb constraints/cre_func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$database.spef
