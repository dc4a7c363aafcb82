# CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The reset synchronizer is bypassed and every clock gate is held open by
# scan_en, which stays free so that its tree and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ALL PORTS
set timed_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast scan_en scan_in[*] bist_start}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set timed_outputs [all_outputs]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $timed_outputs
set_output_delay {*}$outside -min 0.0 $timed_outputs

# ASYNCHRONOUS RESET
# rst_n reaches the registers directly in this mode, since test_mode bypasses
# the synchronizer. Its paths are bounded by the functional period and get no
# hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 8.33 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
