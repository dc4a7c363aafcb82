source flow/common.tcl
source eco/common.tcl
set database $::env(VIEW_DATABASE)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# As flow/views.tcl: only this corner's Liberty is loaded.
read_db $database
define_corners $corner
read_liberty -corner $corner $cell_libs($corner)
read_liberty -corner $corner $sram_libs($corner)
set ::clock_tree_built 1
read_constraints $views/cre_func_model.sdc
source $platform_dir/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $rc_cap_factor($corner) -gndc_factor $rc_cap_factor($corner)
write_spef $views/cre_$corner.spef
read_spef $views/cre_$corner.spef

# TIMING MODEL
write_timing_model -library_name cre_$corner -cell_name cre $views/cre_$corner.lib
