# Global routing stage
# Routes the clock-tree database globally, repairs slew, setup and hold on
# global-route parasitics at the slow and fast corners together, and saves
# the database and guides for detailed routing. Ideas are judged here: the
# stage reports congestion and timing in both modes.
source flow/lib/common.tcl
source flow/$block/clock.tcl

read_db $build_dir/4_cts.odb
read_corner_libraries $repair_corners
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use_cells
apply_cell_padding
set_global_route_layers

# Capacity kept back on each layer for the router's own detours and the
# pins of the dense cells; a block may set route_adjustments as
# {LAYERS FRACTION ...} in flow/<block>/route.tcl.
if {[file exists flow/$block/route.tcl]} {
    source flow/$block/route.tcl
}
if {![info exists route_adjustments]} {
    set route_adjustments [list $min_routing_layer-$max_routing_layer 0.25]
}
foreach {layers fraction} $route_adjustments {
    set_global_routing_layer_adjustment $layers $fraction
}

# Route the clock nets without the tree builder's double-spacing rule
# In partition run J, 1,727 of the 14,680 markers left after the router's
# second pass (12%) lay on one of the 233 nets that carry the rule, the
# table entries' gated clock roots in the region where the markers cluster,
# and global routing stopped with GRT-0183 on such a net in trials C and K.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt: double-spacing rule taken off $ndr_nets clock nets"

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/grt_congestion.rpt

# A block with hardened blocks reports its clock branches on the global
# routes and balances them again where a branch is off by more than 30 ps,
# twice the balancing's own band (rebalance_clock in
# flow/<block>/clock_blocks.tcl). The port budgets then count from the new
# mean arrival. In trial 6 of the top the branches were within 20.2 ps at
# global route, and balancing them anyway raised every arrival by about 28 ps
# and then stopped the repair below with EST-0104.
estimate_parasitics -global_routing
if {[file exists flow/$block/clock_blocks.tcl]} {
    source flow/$block/clock_blocks.tcl
    report_mode_timing func $build_dir/reports/grt_func_unbalanced.txt
    set offset [report_clock_balance "at global route"]
    if {[llength [info procs report_port_registers]]} {
        report_port_registers $build_dir/reports/grt_port_registers_before.txt
    }
    if {$offset > 30.0} {

        # The new delay buffers' nets have no routes until the incremental
        # route ends, so the arrivals are measured again after it, and a
        # second round runs on the new routes.
        for {set round 1} {$round <= 2} {incr round} {
            global_route -start_incremental
            rebalance_clock grt${round}_
            global_connect
            pull_into_rows
            detailed_placement
            global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_clock.rpt
            estimate_parasitics -global_routing
            report_clock_balance "after balancing round $round"
        }
        read_mode_constraints func
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
}

# Scale the wire RC of the routing layers and of unrouted signal nets
# The platform's per-layer values are a correlation average. A block that
# measures its own extracted wires against the global-route estimate sets
# grt_wire_scale {capacitance C resistance R} in flow/<block>/route.tcl, and
# the global-route stage repairs on wires that much heavier.
proc scale_wire_rc {cap_scale res_scale} {
    global platform_dir min_routing_layer max_routing_layer
    set channel [open $platform_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
    set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set scaled 0
    foreach {- layer r c} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < $low || $level > $high} {
            continue
        }
        set_layer_rc -layer $layer -resistance [expr {$r * $res_scale}] -capacitance [expr {$c * $cap_scale}]
        incr scaled
    }
    if {$scaled != $high - $low + 1} {
        error "scale_wire_rc: found $scaled of [expr {$high - $low + 1}] routing layers in $platform_dir/setRC.tcl"
    }
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
        error "scale_wire_rc: no signal wire RC in $platform_dir/setRC.tcl"
    }
    set_wire_rc -signal -resistance [expr {$r * $res_scale}] -capacitance [expr {$c * $cap_scale}]
    puts "wire RC of $min_routing_layer to $max_routing_layer and unrouted signal nets scaled by capacitance $cap_scale, resistance $res_scale"
}

# Repair on wires scaled to the extraction
# A block's grt_wire_scale (flow/<block>/route.tcl) makes every repair below
# time its wires as heavy as the extraction reads them. The stage's report
# at the end gives the timing both scaled and at the platform's values.
if {[info exists grt_wire_scale]} {
    scale_wire_rc [dict get $grt_wire_scale capacitance] [dict get $grt_wire_scale resistance]
    estimate_parasitics -global_routing
}

# Repair on global-route parasitics
# Slew is repaired to 10% below the limit, since extraction reads some nets
# longer than their global routes.
set grt_slew_margin 10
# Each repair moves cells, so the routes are patched incrementally after it.
report_mode_timing func $build_dir/reports/grt_func_before.txt
repair_design_scan_free $grt_slew_margin
global_route -start_incremental
pull_into_rows
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
if {![info exists setup_margin]} {
    set setup_margin 0
}
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# Hold repair keeps the setup margin too
# Without it a hold buffer may take a path's whole margin: in partition run N
# hold7608 (42 ps), put in here at the output of the pipeline's s0_addr[3]
# ahead of a 24-pin fanout tree, lay on the worst path after extraction
# (-29.1 ps at SS, on 30 s1_pending endpoints).
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "grt: hold slack [format %.1f $hold_slack] ps after round $round"
    if {$hold_slack >= $hold_margin - 0.5} {
        break
    }
}
global_route -start_incremental
global_connect
pull_into_rows
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

# Repair again on the rerouted nets
# The reroute after hold repair and legalisation changes many routes. On the
# partition it left 281 slew misses and setup at -307.9 ps, where the repair
# before it had reached +16.6 ps; a second round brought it to +10.2 ps with
# hold at -0.3 ps (trial on that database).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_scan_free $grt_slew_margin
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_connect
pull_into_rows
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_final.rpt
check_placement -verbose -report_file_name $build_dir/reports/grt_check.rpt

# The kit's technology LEF has no antenna rules, so this finds nothing; it
# runs so that a kit with rules would show them here.
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

# Report
estimate_parasitics -global_routing
if {[info exists grt_wire_scale]} {
    report_mode_timing func $build_dir/reports/grt_func_scaled.txt
    set_wire_parasitics
    estimate_parasitics -global_routing
}
report_mode_timing func $build_dir/reports/grt_func.txt
report_long_paths $build_dir/reports/grt_func_paths.txt 200
report_area $build_dir/reports/grt_area.txt
report_vt_share $build_dir/reports/grt_vt.txt
if {[llength [info procs report_port_registers]]} {
    report_port_registers $build_dir/reports/grt_port_registers.txt
}
write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb

read_mode_constraints shift
estimate_parasitics -global_routing
report_mode_timing shift $build_dir/reports/grt_shift.txt
