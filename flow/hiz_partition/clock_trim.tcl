# Clock leaf ECO on the routed partition
# Sign-off holds the clock slew at every register clock pin to 60 ps at TT.
# On the partition built at commit d679d6d, six registers of bank 2
# (merged_row[1] to [6]) saw 65.4 to 66.1 ps: the tree builder had put their
# leaf buffer, clkbuf_3_5__f_g_bank[2].u_bank.merged_clk, at a tap of its
# gated tree 72 um from them, with 76.5 um of wire on its net, while the six
# registers lie within 1 x 2.4 um. Swapping that buffer to SLVT gained only
# 1.2 ps (a probe on the final database), since the slew is the wire's.
#
# This stage, which the flow runs after the third ECO round, finds every
# register clock pin over slew_target_ps at TT on the extracted parasitics,
# and moves each leaf buffer that drives only registers and stands more than
# move_limit_um from the centre of its registers to that centre. Only the
# moved buffers are legalized (every other cell is locked), the wires of
# their input and output nets are removed, and those nets are routed again.
# The pins are timed on the placement estimate of every net before and after
# the move; a move that leaves a pin's slew no better is refused, and the
# database is then left as the third ECO round wrote it. The final stage
# extracts the result.
source flow/lib/common.tcl
source flow/lib/finish_kit.tcl
source flow/$block/clock.tcl
if {[file exists flow/$block/eco_route.tcl]} {
    source flow/$block/eco_route.tcl
}
if {![info exists eco_route_iterations]} {
    set eco_route_iterations 64
}
set slew_target_ps 55.0
set move_limit_um 10.0

read_db $build_dir/5_5_eco.odb
read_timing_libraries TT
set_wire_parasitics
set_dont_use_cells
apply_cell_padding
set_global_route_layers
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $build_dir/5_5_eco.spef

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set summary [open $build_dir/reports/trim_summary.txt w]

# Worst TT slew at each register clock pin, by its iterm
# The database names carry escaped brackets, which get_pins reads as
# literal ones.
proc register_clock_slews {} {
    set slews [dict create]
    foreach pattern {SDFH* DLL*} {
        foreach inst [block_instances $pattern] {
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "clock trim: [$inst getName] has no connected CLK pin"
            }
            set pin [get_pins "[$inst getName]/CLK"]
            if {[llength $pin] != 1} {
                error "clock trim: no timing pin for [$inst getName]/CLK"
            }
            dict set slews $iterm [get_property $pin slew_max]
        }
    }
    if {[dict size $slews] == 0} {
        error "clock trim: no register clock pin found"
    }
    return $slews
}

# The buffer that drives a net, or NULL where the driver is no buffer
proc net_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
            return NULL
        }
    }
    return NULL
}

set before [register_clock_slews]
set worst_before 0.0
set over {}
dict for {iterm slew} $before {
    set worst_before [expr {max($worst_before, $slew)}]
    if {$slew > $slew_target_ps} {
        lappend over $iterm
    }
}
puts $summary [format "before: %d register clock pins, worst slew %.1f ps at TT, %d over %.1f ps" \
    [dict size $before] $worst_before [llength $over] $slew_target_ps]

# Pick the leaf buffers to move
set moves {}
set seen {}
foreach iterm $over {
    set buffer [net_buffer [$iterm getNet]]
    if {$buffer eq "NULL" || [$buffer getName] in $seen} {
        continue
    }
    lappend seen [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    set registers_only 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {![string match SDFH* $master] && ![string match DLL* $master]} {
            set registers_only 0
            break
        }
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {!$registers_only || $loads == 0} {
        puts $summary "kept: [$buffer getName] drives more than registers"
        continue
    }
    set master [$buffer getMaster]
    set centre_x [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}]
    set centre_y [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    if {$distance <= $move_limit_um} {
        puts $summary [format "kept: %s stands %.1f um from its %d registers" [$buffer getName] $distance $loads]
        continue
    }
    lappend moves [list $buffer $centre_x $centre_y $distance $loads]
}

if {[llength $moves] == 0} {
    puts $summary "nothing moved; database left as the third ECO round wrote it"
    close $summary
    puts "clock trim: nothing moved"
    exit
}

# The same pins on the placement estimate of every net, against which the
# moves are judged: the extracted parasitics of a moved buffer's nets would
# otherwise stand unchanged after the move
estimate_parasitics -placement
set estimated_before [register_clock_slews]

# Move the buffers, legalize them alone and route their nets again
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed_nets {}
foreach move $moves {
    lassign $move buffer centre_x centre_y distance loads
    $buffer setPlacementStatus PLACED
    $buffer setLocation $centre_x $centre_y
    lappend changed_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    puts $summary [format "moved: %s %.1f um to the centre of its %d registers" [$buffer getName] $distance $loads]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $build_dir/reports/trim_drc.rpt \
    -droute_end_iter $eco_route_iterations -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/trim_check.rpt

# Time every net on the placement estimate again
estimate_parasitics -placement
set after [register_clock_slews]
set refused ""
foreach iterm $over {
    puts $summary [format "%s/CLK: %.1f ps extracted before; %.1f ps estimated before, %.1f ps after" \
        [[$iterm getInst] getName] [dict get $before $iterm] [dict get $estimated_before $iterm] [dict get $after $iterm]]
    if {$refused eq "" && [dict get $after $iterm] >= [dict get $estimated_before $iterm]} {
        set refused [format "%s/CLK at %.1f ps estimated, %.1f ps before" [[$iterm getInst] getName] [dict get $after $iterm] [dict get $estimated_before $iterm]]
    }
}
if {$refused ne ""} {
    puts $summary "refused: $refused; database left as the third ECO round wrote it"
    close $summary
    puts "clock trim: refused, $refused"
    exit
}
puts $summary "kept"
close $summary
write_db $build_dir/5_5_eco.odb
puts "clock trim: [llength $moves] leaf buffers moved"
