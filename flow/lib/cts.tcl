# Clock tree stage
source flow/lib/common.tcl
source flow/$block/clock.tcl

read_db $build_dir/3_place.odb
read_corner_libraries $repair_corners
read_mode_constraints func
set_wire_parasitics
set_dont_use_cells
apply_cell_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Move each clock gate to the centre of the registers that it gates
# The placer leaves a gate near its enable logic, and the tree's root buffer
# then stands at the centre of the registers, up to 70 um away. In the
# partition 82 of the 233 root nets from a gate to its tree were longer than
# 20 um, each with the root's double-spacing rule, and they crossed every
# overflowing cell of global routing in the table. Legalisation after the
# tree puts the gates on the rows.
set moved_gates 0
foreach gate [block_instances ICG*] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks} {
        set master [$gate getMaster]
        $gate setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2)}] \
            [expr {round($sum_y / $sinks - [$master getHeight] / 2)}]
        incr moved_gates
    }
}
puts "clock: $moved_gates clock gates moved to the centre of their registers"

# Take the SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. The SRAMs named in clocked_macros are hung on the flops'
# tree once it is built.
set sram_clocks {}
foreach master $clocked_macros {
    foreach sram [block_instances $master] {
        set iterm [$sram findITerm $macro_clock_pin]
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}
puts "clock: [llength $sram_clocks] macro clock pins taken off the tree"

# A block with hardened blocks in it takes their clock pins off too, in
# flow/<block>/clock_blocks.tcl, and clocks them after the tree is built
if {[file exists flow/$block/clock_blocks.tcl]} {
    source flow/$block/clock_blocks.tcl
    take_block_clocks
}

# Build the tree
# Dummy loads are left out, because with two corners loaded the tree builder
# picks them from the fast library, which has no physical cell (CTS-0118).
# A block with hardened blocks or a sensor clusters their clock pins apart,
# and clock.tcl may add options of its own in clock_tree_options.
if {![info exists clock_tree_options]} {
    set clock_tree_options {}
}
set macro_options {}
if {[info exists clock_macro_cluster_size]} {
    lappend macro_options -macro_clustering_size $clock_macro_cluster_size \
        -macro_clustering_max_diameter $clock_macro_cluster_diameter
}
# A block with a trunk of its own builds it in build_clock_trunk, which
# returns the nets that the tree builder buffers below it
set trunk_options {}
if {[llength [info procs build_clock_trunk]]} {
    lappend trunk_options -clk_nets [build_clock_trunk]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter \
    {*}$macro_options {*}$clock_tree_options {*}$trunk_options
set_propagated_clock [all_clocks]

# Split the leaves wider than the cluster diameter
# The tree builder can still cluster registers far apart: in partition run L
# five bank clock leaves spanned 71 to 74 um, and a register 70 um from its
# leaf buffer saw 113.6 ps of clock slew at TT at sign-off (at most 60). A
# block with hardened blocks splits its leaves in clock_blocks, after its own
# buffers are in (flow/<block>/clock_blocks.tcl).
source flow/lib/clock_leaves.tcl
if {![file exists flow/$block/clock_blocks.tcl]} {
    split_wide_leaves $clock_sink_cluster_diameter
}

# Clock each SRAM from a buffer of its own beside its clock pin, fed like the
# nearest leaf buffer of the flops that no gate stops, so that the SRAM sees
# about the latency of the flops around it.
proc clock_is_gated {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [clock_is_gated [$input getNet]]
            }
        }
    }
    return 0
}

set leaf_buffers {}
foreach flop [block_instances SDFH*] {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && ![clock_is_gated $net]} {
            dict set leaf_buffers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
set design [ord::get_db_block]
set count 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    dict for {name buffer} $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $buffer
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $design [$best getMaster] clkbuf_sram_$count]
    set net [odb::dbNet_create $design clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: [[$iterm getInst] getName] on clkbuf_sram_$count, fed like [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
    incr count
}
if {[file exists flow/$block/clock_blocks.tcl]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    clock_blocks
}
global_connect

# Legalize the tree
pull_into_rows
detailed_placement

# Time against the built tree
# The constraints are read again, so that port budgets count from the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Repair hold in up to three rounds, because one call of repair_timing can
# stop with misses that the next one mends (RSZ-0064)
# A round that reaches repair_timing's buffer limit (RSZ-0060) stops the
# repair, not the stage: its misses stand in the reports. A block may raise
# the limit in clock.tcl with hold_buffer_percent.
set hold_options {}
if {[info exists hold_buffer_percent]} {
    lappend hold_options -max_buffer_percent $hold_buffer_percent
}
for {set round 1} {$round <= 3} {incr round} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin {*}$hold_options} message]} {
        puts "clock: hold repair stopped in round $round: $message"
        break
    }
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "clock: hold slack [format %.1f $hold_slack] ps after round $round"
    if {$hold_slack >= $hold_margin - 0.5} {
        break
    }
}

# Legalize and tie the new cells to the supplies
global_connect
pull_into_rows
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt

# Report
estimate_parasitics -placement
report_mode_timing func $build_dir/reports/cts_func.txt
report_long_paths $build_dir/reports/cts_func_paths.txt 200
report_clock_skew -digits 1 > $build_dir/reports/cts_clock.txt
report_clock_min_period >> $build_dir/reports/cts_clock.txt
report_area $build_dir/reports/cts_area.txt
report_vt_share $build_dir/reports/cts_vt.txt
write_db $build_dir/4_cts.odb
