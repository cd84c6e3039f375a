# FLOW CONSTRAINTS
# Placement, the tree and routing repair against the functional constraints with the test controls left
# free. Sign-off reads the functional and shift constraints as two modes; the flow's last hold round reads
# shift.sdc alone (hold_fix.tcl). This file serves the flow alone.
source $::env(BLOCK_HOME)/func.sdc

# TEST CONTROLS
# Held at 0 by the functional constraints, which would leave their nets to the flow unbuffered: test_mode
# reached 26 mux selects from its pad with a slew of 4.4 ns (run 006). Left free, they are repaired like
# any other net; with no input delay they start no timed path.
unset_case_analysis [get_ports {test_mode scan_en}]
