name,figure,value
minke,bench_cycles_per_set,90
minke,bench_sets_lost,0
minke,bench_trip_latency,16
minke,bench_trip_latency_spread,0
minke,cell_area_um2,601866
minke,core_area_um2,7.64964e+06
minke,die_area_um2,1.20305e+07
minke,excepted_endpoints,330
minke,exceptions,17
minke,hold_slack_ns,0.031654
minke,max_delays_ns,11.111
minke,period_ns,11.111
minke,power_mw,59.8745
minke,setup_slack_ns,1.28742
minke,synth_cells,28124
minke,timed_endpoints,23502
minke,trip_latency_range,0
minke,wire_length_um,3.20085e+06
twlane,bench_cycles_per_set,90
twlane,bench_sets_lost,0
twlane,bench_trip_latency,16
twlane,bench_trip_latency_spread,0
twlane,cell_area_um2,78033.7
twlane,core_area_um2,123180
twlane,die_area_um2,129276
twlane,excepted_endpoints,0
twlane,exceptions,2
twlane,hold_slack_ns,0.054033
twlane,period_ns,11.111
twlane,power_mw,2.91322
twlane,setup_slack_ns,1.16128
twlane,synth_cells,3690
twlane,timed_endpoints,4571
twlane,wire_length_um,153138
