# Clock trim on the routed top
source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/clock_blocks.tcl

read_db $build_dir/5_5_eco.odb
read_corner_libraries $repair_corners

# Read the parasitics before the constraints too, so that the register that
# the port budgets count from is picked with the wires in
read_spef $build_dir/5_5_eco.spef
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $build_dir/5_5_eco.spef

# Time the routed database
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_before [report_port_registers $build_dir/reports/trim_port_registers_before.txt]
set summary [open $build_dir/reports/trim_summary.txt w]
puts $summary [format "before: func setup %.1f ps, hold %.1f ps, worst port register %.1f ps from the mean" \
    $setup_before $hold_before $worst_before]

# Trim the leaves worst first, keeping hold at the repair's margin or at
# what it was
set hold_floor [expr {min($hold_before, $hold_margin) - 0.5}]
set swaps [trim_port_leaves 15.0 80 $summary $hold_floor]

# Time the trimmed database
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_after [report_port_registers $build_dir/reports/trim_port_registers.txt]
puts $summary [format "after: %d swaps, func setup %.1f ps, hold %.1f ps, worst port register %.1f ps from the mean" \
    $swaps $setup_after $hold_after $worst_after]
close $summary

# Keep the trim only if it left hold at the repair's margin, or no worse
# than it was, setup met or no worse, and the worst port register no
# further out, within 0.5 ps: in trial 11 the worst leaf could not be swapped
# without hold, and the other leaves' swaps moved the mean by 0.3 ps. A
# refused trim leaves the database as the third ECO round wrote it.
set refused ""
if {$setup_after < 0 && $setup_after < $setup_before - 0.5} {
    set refused "setup [format %.1f $setup_after] ps after the swaps"
} elseif {$hold_after < $hold_floor} {
    set refused "hold [format %.1f $hold_after] ps after the swaps"
} elseif {abs($worst_after) > abs($worst_before) + 0.5} {
    set refused "port registers further from the mean after the swaps"
}
set summary [open $build_dir/reports/trim_summary.txt a]
if {$refused ne ""} {
    puts $summary "refused: $refused; database left unchanged"
    close $summary
    puts "clock trim: refused, $refused"
    exit
}
puts $summary "kept"
close $summary
write_db $build_dir/5_5_eco.odb
puts "clock trim: $swaps swaps, worst port register from [format %.1f $worst_before] to [format %.1f $worst_after] ps"
