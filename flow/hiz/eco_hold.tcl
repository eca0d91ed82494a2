# Hold ECO on the routed and trimmed top
# The ECO rounds before it (flow/lib/eco.tcl) route every net again from its
# guides (flow/hiz/eco_route.tcl), clock nets included, so each round's
# reroute moves clock arrivals and wire delays that its own repair had timed
# on the round before. In the release 1.1 run the third round repaired hold to
# +10.1 ps on its estimates, and once routed and extracted the top missed
# hold by 5.8 ps at FF on two input port paths (raster_data[18] and
# depth1_data[56] to their port registers).
#
# This stage repairs hold only where it misses, on the extracted parasitics,
# places only the new and resized cells, and routes only the nets whose pins
# changed, on top of the existing routes. No clock net is routed again. A
# database that meets hold in the functional mode is passed on unchanged.
# Shift mode is timed by the final stage: its hold paths are the functional
# ones plus the scan paths, whose margin the ECO rounds keep.
source flow/lib/common.tcl
source flow/lib/finish_kit.tcl
source flow/$block/clock.tcl
if {[file exists flow/$block/eco_route.tcl]} {
    source flow/$block/eco_route.tcl
}
if {![info exists eco_route_iterations]} {
    set eco_route_iterations 64
}

set source_stage 5_5_eco
set target_stage 5_6_eco
read_db $build_dir/$source_stage.odb
read_corner_libraries $repair_corners
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use_cells
apply_cell_padding
set_global_route_layers

# Read the parasitics before the constraints too, so that the register that
# the port budgets count from is picked with the wires in
read_spef $build_dir/$source_stage.spef
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $build_dir/$source_stage.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $build_dir/reports/eco_hold_summary.txt w]
puts $summary [format "before func setup %.1f hold %.1f" $setup $hold]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $build_dir/reports/eco_hold_before.txt

if {$hold >= 0} {
    puts $summary "eco_hold: hold met on the routed database, passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}

# A cell's footprint: its master without the threshold-voltage suffix
proc hold_footprint {name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name {} footprint
    return $footprint
}

# Every signal net and its pins, with each pin's cell place and footprint
proc hold_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[hold_footprint [[$inst getMaster] getName]]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set before [hold_net_pins]
set before_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Edited nets get the placement estimate, the others keep their extraction
estimate_parasitics -placement
read_spef $build_dir/$source_stage.spef

for {set round 1} {$round <= 3} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "eco_hold: hold slack [format %.1f $hold_slack] ps after round $round"
    if {$hold_slack >= 0} {
        break
    }
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "after repair func setup %.1f hold %.1f" $setup_after $hold_after]
if {$hold_after < 0} {
    close $summary
    error "eco_hold: hold still misses after repair ([format %.1f $hold_after] ps)"
}

# Place only the new and resized cells
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[dict exists $before_masters $name] && [hold_footprint [dict get $before_masters $name]] eq [hold_footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
pull_into_rows
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Rip up the wires of each net whose pins changed or moved
set after [hold_net_pins]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            close $summary
            error "eco_hold: the repair changed clock net $name"
        }
        puts "eco_hold: net $name changed"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before_masters]}]
puts $summary "eco_hold: $added cells added, $changed nets changed"
global_route -end_incremental
write_db $build_dir/${target_stage}_placed.odb

# Route the changed nets on top of the existing routes
# In the release 1.1 run the router stopped 12 minutes in with DRT-1231 on
# the SE pin of a register that no edit touched
# (u_output_queue.gen_entry[6].stored_word[49]). On such a stop the wires of
# that register's signal nets are destroyed too and the router starts again,
# up to three times; a clock pin, or a fourth stop, fails the stage, since
# routing every net again would move the clock arrivals that the repair
# timed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/eco_hold_drc.rpt \
            -drc_report_iter_step 1 -droute_end_iter $eco_route_iterations -verbose 1} message]} {
        break
    }
    if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
        close $summary
        error $message
    }
    set log [open $build_dir/5_6_eco.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
        close $summary
        error "eco_hold: router stopped with DRT-1231, and no pin was named: $message"
    }
    set pin_name [lindex $pins end]
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        close $summary
        error "eco_hold: no instance $inst_name for DRT-1231"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] eq $term_name} {
            close $summary
            error "eco_hold: DRT-1231 on clock pin $pin_name"
        }
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco_hold: DRT-1231 on $pin_name, wires of [$net getName] destroyed"
    }
    puts $summary "eco_hold: router stopped with DRT-1231 on $pin_name; its register's signal nets routed again (attempt $attempt)"
}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_hold_check.rpt
close $summary
write_db $build_dir/$target_stage.odb
