yosys -import
source flow/common.tcl
set cones $::env(ECO_CHECK)
set verdict $::env(ECO_VERDICT)

# IMPLICATION BETWEEN THE CONES
# Both cones of one register, with shared leaves, from eco/cone.tcl. The
# kit's Liberty functions give the gates. The patch joins the cones by AND2
# where the new next state implies the old one, and by OR2 where the old
# implies the new.
read_liberty -ignore_miss_func $cell_libs(slow)
read_verilog $cones
hierarchy -check -top cone_check
flatten
tee -q -o $verdict.and sat -prove new_not_old 1'b0
tee -q -o $verdict.or sat -prove old_not_new 1'b0
