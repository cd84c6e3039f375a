kind = "block"
kit = "ihp-sg13g2"
cells = 34200

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["rd_clk*"]
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["smp_data*", "smp_frame", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["rd_data*", "rd_valid"]
modes = ["func"]
output_ns = [-1.0, 8.0]

[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["trip*"]
modes = ["func"]
output_ns = [0.0, -0.889]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
load_ff = 10000.0

[[goal]]
figure = "bench_max_trip_latency"
max = 18

[[goal]]
figure = "bench_max_trip_latency_spread"
max = 0

[[goal]]
figure = "trip_latency_range"
value = "bench_max_trip_latency - bench_min_trip_latency"
max = 0

[[goal]]
figure = "bench_cycles_per_set"
max = 90

[[goal]]
figure = "bench_sets_lost"
max = 0

# Outline at RTL freeze: the south pads give the die width of 4,340 um, and 52% utilization of the
# measured area (3.949 mm2 of cells and macros) gives a core of 3,659.5 x 2,090.3 um and a die of
# 4,340 x 2,772 um.
[[goal]]
figure = "die_area_um2"
max = 12031000
