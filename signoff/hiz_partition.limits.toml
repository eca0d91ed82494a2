# Partition limits from the specification

kind = "block"
kit = "asap7"

# Planned size of the partition
cells = 21000

# Partition share of the 3% drop on VDD
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at 53% utilization and aspect 1.18, from the cell, tap and SRAM
# area at global routing (8,230.1 um2): die 136.674 x 115.83 um
[[goal]]
figure = "die_area_um2"
max = 15831
