# Top-level limits from the specification

kind = "block"
kit = "asap7"

# Planned size of the top's own logic
cells = 16000

# Top share of the 3% drop on VDD, and the whole 2% on VDD_SNS
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.droop_sensor = 1.5

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Interface budgets, applied to every pin of an interface
[[timing.port]]
name = "raster_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "depth*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "pixel_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "alarm_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# Sustained rate and pin-to-pin latency from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 256

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline from eight partitions of 136.674 x 115.83 um, channels of
# 10.206 um, the central band and the margins: die 589.248 x 289.44 um
[[goal]]
figure = "die_area_um2"
max = 170553
