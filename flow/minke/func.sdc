# CORE CLOCK
create_clock -name clk -period 11.111 [get_ports clk]

# SAMPLE AND RING CLOCKS
# Both come from the board and have no phase relation to clk.
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# TEST CONTROLS
# Functional operation: the test clock muxes pass the functional clocks, the reset synchronizers drive
# their domains and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board holds the scan inputs low in functional operation. They reach only scan inputs, of flops and
# of the lanes' chain segments, which functional operation never selects.
set_case_analysis 0 [get_ports scan_in*]

# The timer keeps a mux's unselected input live, since the cell's arcs carry no condition on the select.
# The test input of each clock root mux is cut here, or clk would also clock the other domains.
set_disable_timing -from A1 -to X [get_cells {u_core/u_smp_clk_mux.u_cell u_core/u_ring_clk_mux.u_cell u_core/u_rd_clk_mux.u_cell}]

# READOUT CLOCKS
# The divided clock is defined at the output of the test clock mux behind the divider register. A clock
# defined on the register's own output stops the tree builder.
set rd_clk_root [get_pins u_core/u_rd_clk_mux.u_cell/X]
create_generated_clock -name rd_clk_div -source [get_ports clk] -divide_by 2 $rd_clk_root

# The forwarded clock is rd_clk_div inverted, so that it rises in the middle of each beat.
create_generated_clock -name rd_clk -source $rd_clk_root -divide_by 1 -invert [get_ports rd_clk]

# UNCERTAINTY AND VARIATION
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
# Every port sits on a pad. Inputs arrive with a board edge, outputs drive the board's 10 pF.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# SRAM READ DATA
# The kit's SRAM views limit the read data pins to a max_capacitance of 6.4e-14 in a library that counts
# in picofarads, a figure meant in farads. The intended 64 fF is the limit here.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# PORT BUDGETS
# Every port is a pad, and a pad is timed against its clock's edge at the pin, so no budget here counts
# from a register's clock arrival.

# sample bus
set_input_delay -clock smp_clk -max 18.0 [get_ports {smp_data* smp_frame smp_valid}]
set_input_delay -clock smp_clk -min 0.0 [get_ports {smp_data* smp_frame smp_valid}]

# readout, against the forwarded clock
set_output_delay -clock rd_clk -max 8.0 [get_ports {rd_data* rd_valid}]
set_output_delay -clock rd_clk -min -1.0 [get_ports {rd_data* rd_valid}]

# register ring
set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# trips, 12 ns from the clk pin to the trip pins
set_output_delay -clock clk -max -0.889 [get_ports trip*]
set_output_delay -clock clk -min 0.0 [get_ports trip*]

# ASYNCHRONOUS INPUTS
# pps and rd_ready each enter a two-stage synchronizer, and the resets assert at once and are released
# through a reset synchronizer in each domain. A bound of one core period keeps each of them a short wire
# from its pad to its first stage, and also bounds the test bypass of each reset synchronizer, which the
# timer cannot see is unselected. Hold has no meaning without a launching clock.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {pps rd_ready rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {pps rd_ready rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Samples: the set toggle and the frame-error and length-error toggles each enter a two-stage synchronizer
# on clk, and the set buffers are read only after the synchronized set toggle, at least two clk edges after
# it flips. A bound of one clk period on the toggles and buffers keeps the buffers settled by then.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# Ring handshake: request and acknowledge each enter a two-stage synchronizer, the fields beside them are
# held while they are high, and each end's reset is copied into the other domain through a reset
# synchronizer. A bound of one clk period each way keeps every field settled before it is read.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
