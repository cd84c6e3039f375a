source flow/minke/func.sdc

# TIME STATION
# The station's arcs switched off. Its setup check stays, but nothing is launched from it, so the time
# bus has no timed path from the station to the lanes, while no exception names a bus object.
set_disable_timing [get_cells {u_core/u_time_station.q*}]
