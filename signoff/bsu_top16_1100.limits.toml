# Wadena-BSU top level with 16-lane partitions, faster grade at 1.1 GHz: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

# Crossings are bounded at one core period
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput: cycles per candidate times distance lanes over 256 dimensions
[[goal]]
figure = "cycles_per_lane_dimension"
value = "bench_candidate_cycles * bench_lanes / 256"
max = 1.05

# Full rate: the partitions are built with 16 distance lanes
[[goal]]
figure = "bench_lanes"
min = 16
max = 16

# Outline of the 16-lane tile, which this grade keeps
[[goal]]
figure = "die_area_um2"
max = 105900
