# Stage preamble and shared procedures

set block $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

proc read_libraries {corner} {
    global tech_lef synth_vts macros
    read_lef $tech_lef
    foreach vt $synth_vts {
        read_lef [cell_lef $vt]
    }
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
    read_timing_libraries $corner
}

proc read_timing_libraries {corner} {
    global synth_vts macros
    foreach vt $synth_vts {
        foreach liberty [cell_liberty $corner $vt] {
            read_liberty $liberty
        }
    }
    foreach macro $macros {
        read_liberty [macro_liberty $macro $corner]
    }
}

# Read several corners into one session, or one as the default corner
proc read_corner_libraries {corners} {
    global synth_vts macros
    if {[llength $corners] == 1} {
        read_timing_libraries [lindex $corners 0]
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $synth_vts {
            foreach liberty [cell_liberty $corner $vt] {
                read_liberty -corner $corner $liberty
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner [macro_liberty $macro $corner]
        }
    }
}

# Placement padding: a block may set cell_padding_sites in setup.tcl, and
# every placement and legalisation then keeps that many empty sites on each
# side of every cell, which leaves the router room for pin access on M2.
proc apply_cell_padding {} {
    global cell_padding_sites
    if {[info exists cell_padding_sites] && $cell_padding_sites > 0} {
        set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
    }
}

# Move every movable cell that lies south or north of all rows onto the
# nearest row, keeping its x. Repair and port buffers are placed at their
# pins, which at the top lie far outside the band's rows, and the legaliser
# gives up on a move that long (DPL-0036).
proc pull_into_rows {} {
    set block [ord::get_db_block]
    set low ""
    set high ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$low eq "" || [$box yMin] < $low} {
            set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
            set high [$box yMax]
        }
    }
    if {$low eq ""} {
        error "pull_into_rows: the block has no rows"
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        if {$y < $low} {
            $inst setLocation $x $low
            incr moved
        } elseif {$y + $height > $high} {
            $inst setLocation $x [expr {$high - $height}]
            incr moved
        }
    }
    if {$moved} {
        puts "pull_into_rows: $moved cells moved onto the rows"
    }
}

proc set_dont_use_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc set_wire_parasitics {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

proc block_instances {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Layers for global routing
# A block may set global_route_top_layer, one layer above max_routing_layer,
# with all of its capacity taken away, so that global routing uses the
# layers up to max_routing_layer only. At the top this keeps M7 open over
# the partitions: with M7 as the global router's top layer, it left M7 over
# every partition unused, and 552 of the 618 south-edge port nets ran round
# the partitions on M2 to M6 along the south margin and up the edge channels.
# With M8 above it and no capacity on M8, 539 of them crossed the partitions
# on M7, and the total wire length fell from 445,655 to 397,865 um (trials
# on trial 7's clock-tree database). Detailed routing stays within
# max_routing_layer.
proc set_global_route_layers {} {
    global min_routing_layer max_routing_layer clock_routing_layers global_route_top_layer
    if {![info exists global_route_top_layer]} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
        return
    }
    set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_routing_layers
    set_global_routing_layer_adjustment $global_route_top_layer 1.0
}

# Repair slew, capacitance and fanout with the scan enable free
# repair_design skips a net that case analysis holds constant, and the
# functional constraints hold scan_en low, so after placement nothing
# repaired its tree: in partition run L 28 of its pins were over the 320 ps
# slew limit at SS after routing (worst 431.7 ps). The enable is freed while
# repair_design runs and held again after it. The slew margin keeps the
# repaired nets clear of the limit once extracted.
proc repair_design_scan_free {slew_margin} {
    global scan_enable_port
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports $scan_enable_port]
}

# Read a mode's constraints as the flow times them. Shift mode frees scan_en,
# because OpenSTA passes no clock edge through an ICG whose SE is held at 1.
proc read_mode_constraints {mode} {
    global block
    read_sdc constraints/${block}_$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
}

proc report_mode_timing {mode file} {
    set channel [open $file w]
    puts $channel "mode $mode"
    puts $channel "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $channel "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $channel "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    close $channel
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns >> $file
    report_wns >> $file
}

proc report_vt_share {file} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag] && ![string match TAPCELL* $master]} {
            dict incr counts $tag
            incr total
        }
    }
    set channel [open $file w]
    dict for {tag count} $counts {
        puts $channel [format "%-3s %6d %5.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
    }
    puts $channel [format "all %6d" $total]
    close $channel
    return [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

proc report_area {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0.0
    set macros 0.0
    set taps 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set channel [open $file w]
    puts $channel [format "core_um2 %.1f" $core_area]
    puts $channel [format "cells %d" $count]
    puts $channel [format "cell_um2 %.1f" $cells]
    puts $channel [format "tap_um2 %.1f" $taps]
    puts $channel [format "macro_um2 %.1f" $macros]
    puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
    close $channel
}

# Ports of a bus in bit order, or the scalar port of that name
proc port_bus {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "pins: no port named $name"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Place groups of pins along the north edge, west to east. Each group gets a
# stretch in proportion to its pin count, and its pins are spread evenly over
# it in the given order. A pin goes on the nearest track that keeps clear of
# the M5 straps, so the router can leave it straight down on its layer.
proc place_north_pins {groups from_um to_um layer straps} {
    global core_margin die_height
    set track_pitch 0.048
    set track_offset 0.012
    set pin_width 0.024
    set pin_length 0.168
    set clearance [expr {0.048 + $pin_width / 2.0}]
    set width [dict get $straps width]
    set strap_pitch [dict get $straps pitch]
    set blocked_start [expr {$core_margin + [dict get $straps offset] - $width / 2.0 - $clearance}]
    set blocked_width [expr {2 * $width + [dict get $straps spacing] + 2 * $clearance}]

    set total 0
    foreach group $groups {
        incr total [llength $group]
    }
    set gap 2.0
    set length [expr {$to_um - $from_um - $gap * ([llength $groups] - 1)}]
    set step [expr {$length / $total}]
    set start $from_um
    set last -1.0
    foreach group $groups {
        foreach pin $group {
            set x [expr {$start + $step / 2.0}]
            set track [expr {round(($x - $track_offset) / $track_pitch)}]
            while 1 {
                set x [expr {$track_offset + $track * $track_pitch}]
                set phase [expr {fmod($x - $blocked_start + 10 * $strap_pitch, $strap_pitch)}]
                if {$phase > $blocked_width && $x >= $last + 2 * $track_pitch} {
                    break
                }
                incr track
            }
            place_pin -pin_name $pin -layer $layer -location [list $x [expr {$die_height - $pin_length / 2.0}]] \
                -pin_size [list $pin_width $pin_length]
            set last $x
            set start [expr {$start + $step}]
        }
        set start [expr {$start + $gap}]
    }
}

proc strap_options {settings} {
    set options {}
    dict for {key value} $settings {
        lappend options -$key $value
    }
    return $options
}

# List the worst endpoints with their startpoints, logic levels and delays.
# A path lists its pins from the end back to the clock source, so the data
# part starts at the last register clock pin on the way.
proc report_long_paths {file count} {
    set channel [open $file w]
    puts $channel [format "%8s %8s %6s  %-60s %s" slack arrival levels startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set names {}
        foreach pin [lreverse [[$path_end path] pins]] {
            lappend names [get_full_name $pin]
        }
        set first 0
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            if {[regexp {/(CLK|clk)$} [lindex $names $index]]} {
                set first $index
            }
        }
        set start [lindex $names $first]
        set cells {}
        foreach name [lrange $names $first end-1] {
            set slash [string last / $name]
            if {$slash > 0} {
                dict set cells [string range $name 0 [expr {$slash - 1}]] 1
            }
        }
        set levels [expr {[dict size $cells] - ([string first / $start] > 0)}]
        puts $channel [format "%8.1f %8.1f %6d  %-60s %s" \
            [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] $levels $start [lindex $names end]]
    }
    close $channel
}
