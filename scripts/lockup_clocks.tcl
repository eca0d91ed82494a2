# Lockup-latch guard on one database
# The guard (check_lockup_clocks in flow/hiz/clock_blocks.tcl) compares clock
# nets, so it holds only before the tree builder buffers the taps, where the
# clock-tree stage runs it. On a database with a tree it would stop on latches
# that hang on another leaf of their register's tap, so this script refuses one.
source flow/lib/common.tcl
read_db $::env(FLOW_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        error "lockup_clocks: $::env(FLOW_ODB) has a clock tree ([$inst getName]); the guard applies only before it"
    }
}
source flow/hiz/clock_blocks.tcl
check_lockup_clocks
