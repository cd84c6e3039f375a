source $::env(FLOW_LIB)/pins.tcl

# Partner pins moved to the outer edge of the row, away from the partner lane.
place_edge_pins [ports_matching {ds_out* ds_a* ds_b* ds_c*}] west 0.04 0.96
place_edge_pins [ports_matching {set_* smp_* time_*}] east 0.08 0.92
place_edge_pins [ports_matching {reg_*}] north 0.04 0.52
place_edge_pins [ports_matching {clk rst_n}] north 0.56 0.62
place_edge_pins [ports_matching {pol_*}] north 0.63 0.65
place_edge_pins [ports_matching {arr_*}] north 0.66 0.76
place_edge_pins [ports_matching {mode_select* scan_* test_mode}] north 0.80 0.96

check_pins_placed
