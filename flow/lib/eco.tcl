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

# Size up the drivers of nets that break the slew limit on the extracted
# parasitics
# repair_design in this stage times the nets that it edits on wire-load
# models (EST-0027), and in partition run N it found 5 slew misses where the
# extracted parasitics gave 45. The drivers of the nets that break the limit
# on the extracted parasitics are therefore sized up first, to the next
# drive strength of the same cell and threshold voltage, up to three times.
proc eco_cell_drive {name} {
    if {![regexp {^(.+?)x(p?)([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base point number fast tail]} {
        return ""
    }
    set drive [expr {$point eq "p" ? "0.$number" : $number}]
    return [list $base $drive $tail]
}

proc eco_next_drive {master_name} {
    global dont_use_cells
    set parsed [eco_cell_drive $master_name]
    if {$parsed eq ""} {
        return ""
    }
    lassign $parsed base drive tail
    set best ""
    set best_drive Inf
    foreach cell [get_lib_cells -quiet "*/${base}x*_${tail}"] {
        set name [get_property $cell name]
        set candidate [eco_cell_drive $name]
        if {$candidate eq "" || [lindex $candidate 0] ne $base} {
            continue
        }
        set skip 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        set candidate_drive [lindex $candidate 1]
        if {!$skip && $candidate_drive > $drive && $candidate_drive < $best_drive} {
            set best $name
            set best_drive $candidate_drive
        }
    }
    return $best
}

proc eco_slew_drivers {limit_ps} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit_ps} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

proc eco_size_slew_drivers {limit_ps} {
    set sized 0
    for {set round 1} {$round <= 3} {incr round} {
        set resized 0
        foreach inst_name [eco_slew_drivers $limit_ps] {
            set inst [get_cells $inst_name]
            set master [get_property $inst ref_name]
            set next [eco_next_drive $master]
            if {$next eq ""} {
                puts "eco: slew driver $inst_name ($master) has no larger drive"
                continue
            }
            replace_cell $inst_name $next
            incr resized
        }
        set sized [expr {$sized + $resized}]
        puts "eco: round $round sized up $resized slew drivers, [sta::max_slew_violation_count] slew misses left"
        if {$resized == 0} {
            break
        }
    }
    return $sized
}

# Where a driver has no larger drive, a repeater halfway between it and the
# loads over the limit takes those loads
proc eco_buffer_slew_loads {limit_ps buffer_cell} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit_ps || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict lappend nets [get_full_name $net] [get_full_name $pin]
        }
    }
    set inserted 0
    dict for {net_name load_names} $nets {
        set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach load_name $load_names {
            lassign [[sta::sta_to_db_pin [get_pins $load_name]] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $load_names]
        set x [ord::dbu_to_microns [expr {round(($driver_x + $sum_x / $count) / 2)}]]
        set y [ord::dbu_to_microns [expr {round(($driver_y + $sum_y / $count) / 2)}]]
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [get_pins $load_names] \
            -location [list $x $y] -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted
        puts "eco: repeater eco_slew_$inserted on $net_name for $count loads at ($x, $y)"
        incr inserted
    }
    return $inserted
}

# The first round reads the routed database, a second the first round's
set source_stage [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "5_2_route"}]
set target_stage [expr {[info exists ::env(FLOW_ECO_TARGET)] ? $::env(FLOW_ECO_TARGET) : "5_3_eco"}]
set tag [dict get {5_3_eco eco 5_4_eco eco2 5_5_eco eco3} $target_stage]
read_db $build_dir/$source_stage.odb
read_corner_libraries $repair_corners
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use_cells
apply_cell_padding
set_global_route_layers

# Scale the estimate of signal wires to the extraction
# The placement estimate takes each net's Steiner tree, while the routes
# detour round one another. A block sets eco_wire_scale in
# flow/<block>/eco_route.tcl, from its own extracted and estimated wire
# capacitance, so that the nets that the repair edits are timed that much
# longer.
if {![info exists eco_wire_scale]} {
    set eco_wire_scale 1.0
}
if {$eco_wire_scale != 1.0} {
    set rc_file [open $platform_dir/setRC.tcl]
    set rc_text [read $rc_file]
    close $rc_file
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
        error "eco: no signal wire RC in $platform_dir/setRC.tcl"
    }
    set_wire_rc -signal -resistance [expr {$wire_r * $eco_wire_scale}] -capacitance [expr {$wire_c * $eco_wire_scale}]
    puts "eco: signal wire RC scaled by $eco_wire_scale"
}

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

# A cell's footprint: its master without the threshold-voltage suffix
# The kit's L, R and SL flavors of a cell have the same pins and
# obstructions and differ only in their implant layers, so a swap between
# them needs no new placement or route. Partition run S's first round swapped
# 194 cells in this way and rerouted every net on them (849 nets).
proc master_footprint {name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name {} footprint
    return $footprint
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
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[master_footprint [[$inst getMaster] getName]]"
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
# The extracted slews come first, with 20 ps kept below the libraries'
# 320 ps limit for the reroute.
set eco_slew_limit_ps 300
if {$slews > 0} {
    set sized [eco_size_slew_drivers $eco_slew_limit_ps]
    set repeaters [eco_buffer_slew_loads $eco_slew_limit_ps BUFx6f_ASAP7_75t_R]
    puts $summary "eco: $sized slew drivers sized up, $repeaters repeaters put in, on the extracted parasitics"
}

# Parasitics of the nets that the repair edits
# With no estimate set, the resizer times each net that it edits on
# wire-load models (EST-0027), and its estimates drifted far from the
# extraction: in partition run O the second round repaired to +30.2 ps and
# the rerouted database missed by 22.6 ps once extracted. The placement
# estimate is therefore set first and the SPEF read again over it, so that
# untouched nets keep their extracted parasitics and edited ones get a
# placement estimate. A third round on run O's final database so set
# repaired to +30.1 ps and came out at +7.8 ps once extracted. It is set
# after the sizing above, since repair_design stopped with EST-0104 when
# cells had been swapped after it.
estimate_parasitics -placement
read_spef $build_dir/$source_stage.spef

# Repair slew with a margin, before and after setup repair
# Setup repair sizes up loads, which adds pin capacitance to nets that it
# does not otherwise edit. In partition run P the third round started with
# no slew miss and ended with place3635/A at 324.6 ps once extracted. The
# margin keeps such nets clear of the limit after the reroute.
proc eco_repair_slew {summary} {
    if {[catch {repair_design_scan_free 10} message]} {
        puts $summary "eco: slew repair stopped: $message"
    }
}
eco_repair_slew $summary

# Setup repair
# It repairs to the block's global-route margin: in partition run L the first
# round repaired to +0.2 ps on its estimates, and the rerouted database missed
# by 26.6 ps once extracted. It can stop with RSZ-0074 where the router left a
# net that differs from its global route; the edits made until then stand and
# are routed.
if {![info exists setup_margin]} {
    set setup_margin 0
}
# Buffer removal is left out: removing a buffer merges the global routes of
# its two nets, and where one of them had been edited in this round (a
# repeater of the slew step) the merge stopped with GRT-0703 after the
# netlist had changed. In partition run Q the round then came out at
# -157.1 ps with a BUFx5 driving the removed buffer's loads. Without it the
# same round repaired to +30.0 ps on its estimates.
proc eco_repair_setup {summary margin} {
    if {[catch {repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $margin} message]} {
        puts $summary "eco: setup repair stopped: $message"
        puts "eco: setup repair stopped: $message"
    }
}
if {$setup < 0} {
    eco_repair_setup $summary $setup_margin
    eco_repair_slew $summary
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
        eco_repair_setup $summary $setup_margin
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
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
puts $summary "eco: $swapped cells resized or swapped to another threshold voltage"
if {$edits == 0 && $swapped == 0} {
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
        if {[dict exists $before_masters $name] && [master_footprint [dict get $before_masters $name]] eq [master_footprint [[$inst getMaster] getName]]} {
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

# Threshold-voltage swaps alone keep every wire
set routed [expr {$changed == 0}]
if {$routed} {
    puts $summary "eco: no net changed, so nothing is routed again"
}
if {!$routed && !$eco_route_from_guides} {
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
