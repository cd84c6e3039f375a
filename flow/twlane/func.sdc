# CLOCK
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# The lane registers every port but clock, reset, scan and mode_select, so it keeps a small part of the
# period at each port and leaves the rest to the wires between lanes and stations at the top.
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# set bus
set_input_delay {*}$lane_clock -max 7.0 [get_ports {set_valid smp_data* time_ns*}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {set_valid smp_data* time_ns*}]

# group exchange
set_input_delay {*}$lane_clock -max 7.0 [get_ports {ds_a* ds_b* ds_c*}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {ds_a* ds_b* ds_c*}]
set_output_delay {*}$lane_clock -max 7.0 [get_ports ds_out*]
set_output_delay {*}$lane_clock -min 0.0 [get_ports ds_out*]

# partner exchange
set_input_delay {*}$lane_clock -max 7.0 [get_ports {pol_partner_pickup pol_partner_sign}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {pol_partner_pickup pol_partner_sign}]
set_output_delay {*}$lane_clock -max 7.0 [get_ports {pol_pickup pol_sign}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {pol_pickup pol_sign}]

# arrival reports
set_output_delay {*}$lane_clock -max 7.0 [get_ports arr_*]
set_output_delay {*}$lane_clock -min 0.0 [get_ports arr_*]

# register bus
set_input_delay {*}$lane_clock -max 7.0 [get_ports {reg_valid reg_write reg_select reg_address* reg_write_data*}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {reg_valid reg_write reg_select reg_address* reg_write_data*}]
set_output_delay {*}$lane_clock -max 7.0 [get_ports {reg_ack reg_read_data*}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {reg_ack reg_read_data*}]

# reset release, synchronous to clk at the top
set_input_delay {*}$lane_clock -max 6.0 [get_ports rst_n]
set_input_delay {*}$lane_clock -min 0.0 [get_ports rst_n]

# mode select, tied at the top and so only ever at its settled value
set_input_delay {*}$lane_clock -max 1.0 [get_ports mode_select*]
set_input_delay {*}$lane_clock -min 0.0 [get_ports mode_select*]

# scan
# scan_en and test_mode stay free, so that the shift paths are timed and repaired at the functional period
# too, and the lane's timing view keeps its chain output for the next lane's segment at the top. test_mode
# is static, so only its settled value matters.
set_input_delay {*}$lane_clock -max 7.0 [get_ports {scan_in scan_en}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {scan_in scan_en}]
set_input_delay {*}$lane_clock -max 1.0 [get_ports test_mode]
set_input_delay {*}$lane_clock -min 0.0 [get_ports test_mode]
set_output_delay {*}$lane_clock -max 1.0 [get_ports scan_out]
set_output_delay {*}$lane_clock -min 0.0 [get_ports scan_out]
