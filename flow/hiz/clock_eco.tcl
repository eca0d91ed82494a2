# Clock ECO on the top's routed database, after the last ECO round
#
# Why: the top's sign-off on the release run failed only on port skew. The
# 527 slot_word registers of the output queue, which launch pixel_data, sit
# at the early end of the tree: at SS they are clocked 20 to 62 ps before the
# mean arrival at the registers (limit 50 ps), at TT up to 50.8 ps. Their two
# gated branches (gen_slot[0] and gen_slot[1]) have one gate and two buffer
# levels fewer below the trunk than most other leaves.
#
# What: the buffers of those two branches below their clock gates
# (clkbuf_0_* and clkbuf_1_*_0_* of each slot_clk, six cells) change from
# the low to the regular threshold voltage of the same cell. The two cells
# have the same outline and pins, so no cell moves and no wire changes; the
# final stage extracts the database again. On the release run's final
# database this moved the slot registers about 18 ps later at SS and 5.5 ps
# at FF, and left setup and hold met at both corners (a probe timing run
# before this script was written).
source flow/lib/common.tcl

read_db $build_dir/5_5_eco.odb
set block_db [ord::get_db_block]
set db [ord::get_db]

set report [open $build_dir/reports/clock_eco.txt w]
set swapped 0
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_(0|1_[01]_0)_u_output_queue\.gen_slot\\?\[[01]\\?\]\.slot_clk$} $name]} {
        continue
    }
    set master [$inst getMaster]
    set old [$master getName]
    if {![regsub {_ASAP7_75t_L$} $old {_ASAP7_75t_R} new]} {
        close $report
        error "clock_eco: $name is $old, not a low threshold voltage cell"
    }
    set target [$db findMaster $new]
    if {$target eq "NULL"} {
        close $report
        error "clock_eco: no cell $new in the libraries"
    }
    if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
        close $report
        error "clock_eco: $new and $old differ in outline"
    }
    if {![$inst swapMaster $target]} {
        close $report
        error "clock_eco: swapMaster failed on $name"
    }
    puts $report "$name $old -> $new"
    incr swapped
}
puts $report "clock_eco: $swapped cells swapped"
close $report
# The branches are named by the clock tree stage; a tree that names them
# otherwise must stop the flow rather than pass the database on unchanged
if {$swapped != 6} {
    error "clock_eco: found $swapped of the 6 slot branch buffers"
}
write_db $build_dir/5_5_eco.odb
puts "clock_eco: $swapped cells swapped, in $build_dir/reports/clock_eco.txt"
