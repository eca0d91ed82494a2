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

# Trunk
# The trunk along the band and the partitions' own clock feed are built in
# clock_blocks.tcl. With the stock tree, a level-2 buffer drove 86 fF of wire
# along the band and the top's registers were clocked 350 to 1040 ps late.

# Macros on the registers' tree
# The sensor's clock pin hangs on the registers' tree like an SRAM's, and the
# partitions are clocked apart. With either left on the tree, the tree
# builder balanced a macro tree against the registers with delay buffers.
set clocked_macros {droop_sensor}
set macro_clock_pin clk

# Repair after the tree
# Setup and hold are repaired at the slow and fast corners together, with
# the same hold margin as in the partition.
set repair_corners {SS FF}
set hold_margin 10

# Setup is repaired at global routing with a margin. In trial 6 the worst
# pixel_data output met by 4.8 ps on global-route parasitics and missed by
# 95.4 ps once extracted, behind a BUFx2 port buffer that drove 70.3 fF of
# pin wire, which the repair at global route had no reason to upsize.
set setup_margin 50

# The top's scan chains run between registers of different branches, and
# about 3,500 shift paths miss hold by up to 85 ps at FF before repair. The
# first round stopped at repair_timing's default buffer limit (RSZ-0060)
# after 5,639 buffers, with 42 ps still to go.
set hold_buffer_percent 60
