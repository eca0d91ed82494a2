# Top trunk built in memory on the placed top, with one lockup latch then moved
# to the tap of its own quarter
source flow/lib/common.tcl
read_db $build_dir/3_place.odb
source flow/hiz/clock.tcl
source flow/hiz/clock_blocks.tcl
set design [ord::get_db_block]
set width [[$design getDieArea] dx]

# Build the trunk as the clock-tree stage does, guard included
take_block_clocks
build_clock_trunk

# Find the free latches that lie in another quarter than their register
proc quarter {iterm} {
    global trunk_taps width
    lassign [$iterm getAvgXY] found x y
    return [expr {min($trunk_taps - 1, int($x * $trunk_taps / $width))}]
}
set crossing {}
foreach inst [$design getInsts] {
    set source [lockup_source $inst]
    if {$source eq ""} {
        continue
    }
    set source_net [[$source findITerm CLK] getNet]
    if {![string match clknet_clkbuf_trunk_regs_* [$source_net getName]]} {
        continue
    }
    set latch_quarter [quarter [$inst findITerm CLK]]
    if {$latch_quarter != [quarter [$source findITerm CLK]]} {
        lappend crossing [list $inst $latch_quarter]
    }
}
puts "damage: [llength $crossing] free lockup latches lie in another quarter than their register"
if {![llength $crossing]} {
    error "damage: no latch across a quarter's edge, so this placement cannot show the fault"
}

# Hang the first of them on its own quarter's tap, as the trunk once did
lassign [lindex $crossing 0] latch latch_quarter
set wrong_net [$design findNet clknet_clkbuf_trunk_regs_$latch_quarter]
puts "damage: [$latch getName] moved from [[[$latch findITerm CLK] getNet] getName] to [$wrong_net getName]"
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect $wrong_net
check_lockup_clocks
