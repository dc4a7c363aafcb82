source flow/common.tcl
set results $::env(RESULTS)
set database $::env(ECO_DATABASE)

# EXTRACTION FOR THE ECO
# Extraction rewrites the routed wires, after which the detailed router stops
# on them (DRT-1010), so the ECO reads this SPEF in a session of its own.
set ::clock_tree_built 1
load_design $results/$database.odb constraints/cre_func.sdc
# The nominal SPEF is the stage's target; the ECO reads the corner SPEFs.
write_corner_spefs $results/$database
