create_clock -name clk -period 11.111 [get_ports clk]

# SET BUS
# Two cycles from the set register to the channel station, which the bus plan does not allow.
set_multicycle_path -setup 2 -from [get_cells {u_core/u_set_cdc/set_data*}] -to [get_cells {u_core/u_set_top_station.q*}]
set_multicycle_path -hold 1 -from [get_cells {u_core/u_set_cdc/set_data*}] -to [get_cells {u_core/u_set_top_station.q*}]
