source $::env(FLOW_LIB)/pins.tcl

# The lane is drawn for the upper row of the 3 x 2 array, west of the channel. The lower row is mirrored
# about the x axis, so the partner pins of two stacked lanes face each other.

# GROUP EXCHANGE
place_edge_pins [ports_matching {ds_out* ds_a* ds_b* ds_c*}] west 0.04 0.96

# PARTNER
place_edge_pins [ports_matching {pol_*}] south 0.45 0.55

# SET BUS FROM THE CHANNEL
place_edge_pins [ports_matching {set_* smp_* time_*}] east 0.08 0.92

# REGISTER BUS, REPORTS, CLOCK AND TEST
place_edge_pins [ports_matching {reg_*}] north 0.04 0.52
place_edge_pins [ports_matching {clk rst_n}] north 0.56 0.62
place_edge_pins [ports_matching {arr_*}] north 0.66 0.76
place_edge_pins [ports_matching {mode_select* scan_* test_mode}] north 0.80 0.96

check_pins_placed
