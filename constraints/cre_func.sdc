# CLOCK
set period 8.33
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs are held at their functional values: the reset bypass and the
# clock gates' test enables are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PIXEL INPUT
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 5.4 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# PIXEL OUTPUT
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$outside -max 2.9 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# CONTROL, BIST AND STATUS
set control_inputs [get_ports {bist_start scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set control_outputs [get_ports {bist_done bist_fail[*] status_error scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# ASYNCHRONOUS RESET
# rst_n is asserted without a clock and released through the reset
# synchronizer, so its paths get a bound of one period instead of a setup check
# and no hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
