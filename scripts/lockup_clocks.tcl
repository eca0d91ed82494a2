# Run the clock-tree stage's lockup-latch guard on one database
# FLOW_ODB names the database. The guard (check_lockup_clocks in
# flow/hiz/clock_blocks.tcl) stops with an error when a lockup latch behind a
# register is not on that register's clock net.
source flow/lib/common.tcl
read_db $::env(FLOW_ODB)
source flow/hiz/clock_blocks.tcl
check_lockup_clocks
