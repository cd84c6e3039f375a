# FLOW CONSTRAINTS
# Placement, the tree and routing repair against one set of constraints: the functional ones, with the test
# controls left free and with shift's hold budgets at the pins that only shift times. Sign-off reads the
# functional and shift constraints as two modes; this file serves the flow alone.
source $::env(BLOCK_HOME)/func.sdc

# TEST CONTROLS
# Held at 0 by the functional constraints, which would leave their nets to the flow unbuffered: test_mode
# reached 26 mux selects from its pad with a slew of 4.4 ns (run 006). Left free, they are repaired like
# any other net; with no input delay they start no timed path.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports scan_in*]

# SHIFT HOLD
# In shift the tester drives scan_in, pps and rd_ready against clk with no hold time. The functional
# constraints give the scan inputs no clock and the two asynchronous inputs no hold check, so hold repair
# never saw the clock tree's 3.7 ns of insertion at their first flops (shift hold -3.39 ns at the slow
# corner in run 006). Here they get clk's hold budget. The setup budget of zero keeps their setup within one
# core period, well inside shift's 30 ns; the asynchronous inputs keep their functional bound as well.
unset_path_exceptions -hold -from [get_ports {pps rd_ready}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in* pps rd_ready}]
set_input_delay -clock clk -max 0.0 [get_ports {scan_in* pps rd_ready}]
