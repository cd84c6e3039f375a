# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift mode: the chain output is enabled and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

set_input_delay {*}$lane_clock -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$lane_clock -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$lane_clock -max 10.0 [all_outputs]
set_output_delay {*}$lane_clock -min 0.0 [all_outputs]
