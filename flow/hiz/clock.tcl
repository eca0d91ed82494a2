# Top clock tree settings

# Buffers and wires
# The tree is built from LVT buffers, the flops' own threshold voltage. The
# trunk crosses the band on M6 and M7, whose resistance per um is well below
# the platform's default estimate for clock nets.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_routing_layers M4-M7

# Leaf clusters
# The band's flops sit in a strip 47 um tall, so a cluster spans about the
# band's height.
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Macro clusters
# Each partition's clk pin faces its partner across the band, 47 um away, so
# the macro tree pairs the two partitions of a column. The sensor's clk pin
# is a macro sink too. The partitions' timing views carry their own clock
# insertion delay, which the tree builder takes into account.
set clock_macro_cluster_size 2
set clock_macro_cluster_diameter 60

# The top has no SRAM of its own
set clocked_macros {}
set macro_clock_pin clk

# Repair after the tree
# Setup and hold are repaired at the slow and fast corners together, with
# the same hold margin as in the partition.
set repair_corners {SS FF}
set hold_margin 10
