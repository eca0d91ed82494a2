# Hold ECO on the routed and trimmed top
# The ECO rounds before it (flow/lib/eco.tcl) route every net again from its
# guides (flow/hiz/eco_route.tcl), clock nets included, so each round's
# reroute moves clock arrivals and wire delays that its own repair had timed
# on the round before. In the release 1.1 run the third round repaired hold to
# +10.1 ps on its estimates, and once routed and extracted the top missed
# hold by 5.8 ps at FF on two input port paths (raster_data[18] and
# depth1_data[56] to their port registers).
#
# This stage repairs hold only where it misses, on the extracted parasitics
# read for each corner, places only the new cells, and routes only the nets
# whose pins changed, on top of the existing routes. No clock net is routed
# again. A database that meets hold in the functional mode is passed on
# unchanged. Shift mode is timed by the final stage: its input port paths
# count from a later reference than the functional ones (291.1 against
# 288.0 ps at FF in the release 1.1 run), so repairing the functional mode
# covers them.
#
# The repair inserts buffers itself rather than by repair_timing -hold.
# repair_timing estimates every net's wires again from placement, so in the
# first run of this stage it reported +10.0 ps after inserting 11 buffers,
# none of them on either failing path, and the routed and extracted result
# still missed by 5.9 ps. Here every net keeps its extracted parasitics, and
# the new nets have none (their wire only adds delay, which adds hold slack).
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
set_dont_use_cells
apply_cell_padding
set_global_route_layers

# Read the parasitics before the constraints too, so that the register that
# the port budgets count from is picked with the wires in. Each corner gets
# the extraction on its own: with one read_spef for both, the fast corner's
# hold read 0.3 ps better than with one for each.
proc read_extraction {} {
    global build_dir source_stage repair_corners
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/$source_stage.spef
    }
}
read_extraction
read_mode_constraints func
set_propagated_clock [all_clocks]
read_extraction

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $build_dir/reports/eco_hold_summary.txt w]
puts $summary [format "before func setup %.1f hold %.1f" $setup $hold]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $build_dir/reports/eco_hold_before.txt

# Endpoints under eco_hold_fix_below get buffers in front of them until
# their hold slack at every repair corner reaches eco_hold_target. The
# release 1.1 run's worst endpoints were -6.1, -1.6 and +1.1 ps at FF here,
# and sign-off read them within 0.4 ps of that. Every signal net is routed
# again below, so the target also leaves room for the data wires to move.
set eco_hold_fix_below 5.0
set eco_hold_target 10.0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_max_buffers 4
set eco_hold_setup_floor 30.0

set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_hold_fix_below] {
    lappend ends [get_property $path_end endpoint]
}
if {![llength $ends]} {
    puts $summary "eco_hold: hold met by $eco_hold_fix_below ps on the routed database, passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}

# The least slack of one kind at a pin, over the repair corners
proc pin_slack {pin kind} {
    set slack ""
    foreach path_end [find_timing_paths -path_delay $kind -to $pin] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        error "eco_hold: no $kind path to [get_full_name $pin]"
    }
    return $slack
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

set count 0
foreach pin $ends {
    set name [get_full_name $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    set slack [pin_slack $pin min]
    set first $slack
    set buffers 0
    while {$slack < $eco_hold_target} {
        if {$buffers == $eco_hold_max_buffers} {
            close $summary
            error "eco_hold: $name still at [format %.1f $slack] ps after $buffers buffers"
        }
        incr count
        incr buffers
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        set slack [pin_slack $pin min]
    }
    set setup_slack [pin_slack $pin max]
    puts $summary [format "eco_hold: %s hold %.1f to %.1f ps with %d buffers, setup %.1f ps" \
        $name $first $slack $buffers $setup_slack]
    if {$setup_slack < $eco_hold_setup_floor} {
        close $summary
        error "eco_hold: $name setup [format %.1f $setup_slack] ps after its hold buffers"
    }
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "after repair func setup %.1f hold %.1f (new nets without wires)" $setup_after $hold_after]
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
#
# In the same run the router then held 16 violations from its fourth pass to
# its 64th, all of them shorts and spacing between a changed net and its
# neighbours. When the router ends with violations, the wires of every
# signal net in a violation, and of every signal net on a cell within
# eco_hold_clear_distance of one, are destroyed and the router runs again,
# up to twice. A clock net keeps its wires, so that the clock arrivals that
# the repair timed stay: in the second run of this stage a changed net
# (net3260) was left shorted to a leaf clock net on M4 after 64 passes, and
# the signal nets around it are the ones routed again.
#
# In the third run the changed nets' violations came back unchanged after a
# clearing round (net3260 shorted to net8152 and to the clock leaf net on M4,
# _05163_ to a new buffer's net on M2), since every rerouted net kept its
# guide. The stage therefore destroys the wires of every signal net, clock
# nets excepted, before it routes, as the ECO rounds do with clock nets
# included, and a clearing round is left only for what that leaves.
set eco_hold_clear_distance 1.0
set eco_hold_clear_rounds 1
set eco_hold_route_all_signals 1

# Destroy the wires of the signal nets of one instance, except a clock net
proc clear_instance_nets {inst reason} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        clear_net $net $reason
    }
}

proc clear_net {net reason} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        puts "eco_hold: wires of [$net getName] destroyed ($reason)"
    }
}

# The violations of a router report: a list of {nets {x0 y0 x1 y1}}
proc read_violations {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set violations {}
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            # Split on blanks, not as a Tcl list, which would drop the
            # backslashes that escape the brackets of bus bits in names
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend violations [list $nets [list $x0 $y0 $x1 $y1]]
        } elseif {[regexp {violation type} $line] || [regexp {^\s*$} $line]} {
            continue
        } elseif {![regexp {^\s*(srcs|bbox|violation)} $line]} {
            error "eco_hold: unparsed line in $file: $line"
        }
    }
    return $violations
}

if {$eco_hold_route_all_signals} {
    set ripped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
    puts $summary "eco_hold: wires of $ripped signal nets destroyed, clock nets kept, to route from the guides"
    flush $summary
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set drc_report $build_dir/reports/eco_hold_drc.rpt
set attempt 1
set clear_round 0
while {1} {
    file delete -force $drc_report
    if {[catch {detailed_route -output_drc $drc_report \
            -drc_report_iter_step 1 -droute_end_iter $eco_route_iterations -verbose 1} message]} {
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
        set iterm [$inst findITerm $term_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            close $summary
            error "eco_hold: DRT-1231 on clock pin $pin_name"
        }
        clear_instance_nets $inst "DRT-1231 on $pin_name"
        puts $summary "eco_hold: router stopped with DRT-1231 on $pin_name; its register's signal nets routed again (attempt $attempt)"
        incr attempt
        continue
    }
    if {![file exists $drc_report]} {
        close $summary
        error "eco_hold: the router wrote no report $drc_report"
    }
    set violations [read_violations $drc_report]
    puts $summary "eco_hold: router ended with [llength $violations] violations"
    if {![llength $violations]} {
        break
    }
    if {$clear_round == $eco_hold_clear_rounds} {
        close $summary
        error "eco_hold: [llength $violations] routing violations left after $clear_round clearing rounds"
    }
    incr clear_round
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($eco_hold_clear_distance * $dbu)}]
    set boxes {}
    foreach violation $violations {
        lassign $violation nets box
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                close $summary
                error "eco_hold: no net $name in a routing violation"
            }
            if {[$net getSigType] eq "CLOCK"} {
                puts "eco_hold: clock net $name in a violation keeps its wires"
                continue
            }
            clear_net $net "in a violation"
        }
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
            [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
    set cleared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
                clear_instance_nets $inst "near a violation"
                incr cleared
                break
            }
        }
    }
    puts $summary "eco_hold: clearing round $clear_round: nets of [llength $violations] violations and of $cleared cells near them routed again"
}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_hold_check.rpt
close $summary
write_db $build_dir/$target_stage.odb
