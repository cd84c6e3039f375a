name,figure,value
twlane,bench_cycles_per_set,90
twlane,bench_sets_lost,0
twlane,bench_trip_latency,16
twlane,bench_trip_latency_spread,0
twlane,cell_area_um2,76714.6
twlane,core_area_um2,123180
twlane,die_area_um2,129276
twlane,excepted_endpoints,0
twlane,exceptions,2
twlane,hold_slack_ns,0.049792
twlane,period_ns,11.111
twlane,power_mw,2.94253
twlane,setup_slack_ns,1.13957
twlane,synth_cells,3690
twlane,timed_endpoints,4571
twlane,wire_length_um,151203
