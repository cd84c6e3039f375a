# CLOCK
# In shift every clock root takes the clk pin, so one 25 MHz clock drives all four chains.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift: the test clock muxes and the reset bypasses select the pins, and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while the chains shift, so no flop sees a reset edge.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# The timer keeps a mux's unselected input live, since the cell's arcs carry no condition on the select.
# The functional input of each clock root mux is cut here, or the divider register would reach the
# readout registers' clock pins as data.
set_disable_timing -from A0 -to X [get_cells {u_core/u_smp_clk_mux.u_cell u_core/u_ring_clk_mux.u_cell u_core/u_rd_clk_mux.u_cell}]

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# SRAM READ DATA
# The kit's SRAM views limit the read data pins to a max_capacitance of 6.4e-14 in a library that counts
# in picofarads, a figure meant in farads. The intended 64 fF is the limit here.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# PORT BUDGETS
# The tester drives and strobes every pin against the clk pin. The sample and ring clock pins are not
# selected in shift and carry nothing.
set shift_inputs [get_ports {smp_data* smp_frame smp_valid pps rd_ready ring_in scan_in*}]
set_input_delay -clock clk -max 10.0 $shift_inputs
set_input_delay -clock clk -min 0.0 $shift_inputs
set shift_outputs [get_ports {rd_data* rd_valid ring_out trip* scan_out*}]
set_output_delay -clock clk -max 10.0 $shift_outputs
set_output_delay -clock clk -min 0.0 $shift_outputs

# In shift the forwarded readout clock is clk inverted (the readout clock mux passes the clk pin), so it
# changes after clk's falling edge, and the tester strobes it against that edge.
set_output_delay -clock clk -clock_fall -max 10.0 [get_ports rd_clk]
set_output_delay -clock clk -clock_fall -min 0.0 [get_ports rd_clk]
