# ECO stage on the routed database
# Times the routed database with its extracted parasitics at the slow and
# fast corners. Where slew, setup or hold misses, it repairs with sized cells
# and buffers, places the new cells, rips up the wires of the nets whose pins
# changed, and routes them again. A database that meets timing, or whose
# repair gains nothing, is passed on unchanged.
source flow/lib/common.tcl
source flow/lib/finish_kit.tcl
source flow/$block/clock.tcl

# The ECO's routing pass count: the block's own, or else a full run
if {[file exists flow/$block/eco_route.tcl]} {
    source flow/$block/eco_route.tcl
}
if {![info exists eco_route_iterations]} {
    set eco_route_iterations 64
}

# The first round reads the routed database, a second the first round's
set source_stage [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "5_2_route"}]
set target_stage [expr {[info exists ::env(FLOW_ECO_TARGET)] ? $::env(FLOW_ECO_TARGET) : "5_3_eco"}]
set tag [expr {$target_stage eq "5_3_eco" ? "eco" : "eco2"}]
read_db $build_dir/$source_stage.odb
read_corner_libraries $repair_corners
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use_cells
apply_cell_padding
set_global_route_layers

# Time the functional mode on the extracted parasitics
# Shift mode is left to the final stage: its constraints count port budgets
# from the tree too, so the two cannot share one session, and its paths have
# more than a microsecond of setup slack and the functional hold margin.
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $build_dir/$source_stage.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $build_dir/reports/${tag}_summary.txt w]
puts $summary [format "before func setup %.1f hold %.1f tns %.1f" $setup $hold [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set slews [sta::max_slew_violation_count]
puts $summary "before slew violations $slews"
set needed [expr {$setup < 0 || $hold < 0 || $slews > 0}]
report_mode_timing func $build_dir/reports/${tag}_func_before.txt

if {!$needed} {
    puts $summary "eco: timing met on the routed database, passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}

# Remember every net and its pins, so that the nets that change are known
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers

set before [net_pins]
set before_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew repair
# Nothing repairs slew after global routing otherwise, and the routed
# partition of run a734267 had 193 pins over the limit at SS.
if {$slews > 0} {
    if {[catch {repair_design} message]} {
        puts $summary "eco: slew repair stopped: $message"
    }
}

# Setup repair
# It repairs to the block's global-route margin: in partition run L the first
# round repaired to +0.2 ps on its estimates, and the rerouted database missed
# by 26.6 ps once extracted. It can stop with RSZ-0074 where the router left a
# net that differs from its global route; the edits made until then stand and
# are routed.
if {![info exists setup_margin]} {
    set setup_margin 0
}
if {$setup < 0} {
    if {[catch {repair_timing -setup -skip_last_gasp -setup_margin $setup_margin} message]} {
        puts $summary "eco: setup repair stopped: $message"
        puts "eco: setup repair stopped: $message"
    }
}

# Hold repair, only where hold misses
# Repair to the margin on a database that meets hold adds buffers beside
# routed pins, and the router's pass then stopped with DRT-1231 (a register's
# D pin left without an access point) on the routed partition.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    for {set round 1} {$round <= 3} {incr round} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
        set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts "eco: hold slack [format %.1f $hold_slack] ps after round $round"
        if {$hold_slack >= 0} {
            break
        }
    }
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews_after [sta::max_slew_violation_count]
puts $summary [format "after repair func setup %.1f hold %.1f tns %.1f slew violations %d" $setup_after $hold_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $slews_after]

# A repair that gained nothing is not worth a router pass
if {$setup_after <= $setup + 0.5 && $hold_after <= $hold + 0.5 && $slews_after >= $slews} {
    puts $summary "eco: repair gained nothing, so its edits are dropped and the routed database passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}

# A repair that changed nothing passes the routed database on unchanged
set repaired [net_pins]
set edits 0
dict for {name pins} $repaired {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        if {$edits < 10} {
            puts "eco: repair changed net $name"
        }
        incr edits
    }
}
if {$edits == 0} {
    puts $summary "eco: repair changed no net, the routed database passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}

# Place only the new and resized cells: the others are locked around
# legalization and set back to placed after it
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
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
set after [net_pins]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        if {$changed < 10} {
            puts "eco: net $name changed"
        }
        set net [[ord::get_db_block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts $summary "eco: $changed nets changed"

if {$changed == 0} {
    puts $summary "eco: nothing changed, the routed database passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}
global_route -end_incremental
write_db $build_dir/${target_stage}_placed.odb

# The detailed router keeps to max_routing_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Route the changed nets
# The router can stop with DRT-1231 on a pin that no edit touched (trial 6 of
# the top, three times on one scan flop's SI pin at the start of its third
# pass). Ripping up that cell's nets and starting again in the session did
# not cure it. The stage then destroys every signal wire, keeps the guides,
# and routes the whole block from them, as the detailed-routing stage did
# without that error. A block can ask for that from the start with
# eco_route_from_guides in flow/<block>/eco_route.tcl.
proc rip_up_signal_wires {} {
    set ripped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
    return $ripped
}

if {![info exists eco_route_from_guides]} {
    set eco_route_from_guides 0
}
set routed 0
if {!$eco_route_from_guides} {
    if {[catch {detailed_route -output_drc $build_dir/reports/${tag}_drc.rpt \
            -droute_end_iter $eco_route_iterations -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        puts $summary "eco: router stopped: $message"
    } else {
        set routed 1
    }
}
if {!$routed} {
    set ripped [rip_up_signal_wires]
    puts "eco: $ripped nets ripped up and routed again from their guides"
    puts $summary "eco: $ripped nets ripped up and routed again from their guides"
    flush $summary
    detailed_route -output_drc $build_dir/reports/${tag}_drc.rpt \
        -drc_report_iter_step 1 \
        -droute_end_iter $eco_route_iterations -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/${tag}_check.rpt
close $summary
write_db $build_dir/$target_stage.odb
