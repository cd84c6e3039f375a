source $::env(FLOW_LIB)/clock.tcl

# SET CLOCK GATE
# The delay line and the set time shift through one gate, which clocks about 280 registers. The tree
# builder gives that branch its own subtree behind the gate.
center_clock_gates sg13g2_slgcp_1
