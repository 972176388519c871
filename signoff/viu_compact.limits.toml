# viu in the compact outline: limits from the specification

kind = "block"
kit = "asap7"

# planned size, as a ceiling at twice the estimate of 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static drop at the slow corner, where every target stands;
# each 256x128 macro is taken at 6 mW, an estimate for an uncharacterized macro
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fill clock, asynchronous to the core clock
[[timing.clock]]
name = "fill_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# flow stream, west
[[timing.port]]
name = ["flow_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# fill streams, north
[[timing.port]]
name = ["fill_left_*", "fill_right_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# output stream, east
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# scan ports in functional mode, where scan_en holds them idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained rate on the workload run
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 0.8

# latency bound without bank conflicts, worst over the runs
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# outline: the chip's slot, a 1.5:1 rectangle of at most 34,000 um2
[[goal]]
figure = "die_area_um2"
max = 34000
