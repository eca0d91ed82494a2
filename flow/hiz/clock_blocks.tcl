# Partition clocks at the top

# Each partition's clock pin is fed from the trunk tap of its column, the tap
# that also clocks the band's registers beside it, so that a path between
# the two shares the trunk down to that tap. In run 909f0ca the partitions
# were fed from a buffer of their own beside the clock port, apart from the
# trunk, and both sides were delayed to about 645 ps at SS, so the 5% early
# and late derates acted on the whole clock path of every boundary path. The
# top's registers behind each tap are delayed below the tap until they are
# clocked about when the partitions' registers are, at the insertion delay of
# the SS view.
set block_clock_master hiz_partition
set block_clock_pin clk
set block_clock_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L

# The parasitics that the balancing reads, and a tag in the names of the
# delay buffers that it adds: the clock-tree stage balances on placement
# estimates, and the global-route stage again on its routes (rebalance_clock)
set clock_estimate -placement
set clock_delay_tag ""

proc take_block_clocks {} {
    global block_clock_master block_clock_pin block_clock_iterms
    set block_clock_iterms {}
    set design [ord::get_db_block]
    foreach inst [block_instances $block_clock_master] {
        set iterm [$inst findITerm $block_clock_pin]
        lappend block_clock_iterms $iterm
        $iterm disconnect

        # The lockup latch behind the partition's scan output follows its clock
        set lockup [$design findInst lockup_[$inst getName]]
        if {$lockup ne "NULL"} {
            [$lockup findITerm CLK] disconnect
        }
    }
    puts "clock: [llength $block_clock_iterms] partition clock pins taken off the tree"
}

# Mean clock arrival at the top's own registers, in ps
proc register_latency {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [$pin instance]
        if {![string match SDFH* [get_property [$inst liberty_cell] name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / max($count, 1)}]
}

# Mean register clock arrival inside a partition, from its timing view, in ps
# The view gives the earliest and latest register arrivals as the rising
# min_clock_tree_path and max_clock_tree_path on clk, and their midpoint
# stands in for the mean, as in the port budgets (make budgets). Balancing
# the top to the latest register instead (design review C2) left the top's
# registers about 70 ps after the partitions' mean in trial 6.
proc view_insertion_delay {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "clock: no rising $type in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Registers behind the clock gates, found forward through the buffers
proc gated_registers {} {
    set gated [dict create]
    set nets {}
    foreach inst [block_instances ICG*] {
        lappend nets [[$inst findITerm GCLK] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                dict set gated [string map {\\ {}} [$inst getName]] 1
            }
        }
    }
    return $gated
}

# Mean clock arrival of the gated and of the free registers, in ps
proc gated_and_free_latency {gated} {
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [get_pins -hierarchical */CLK] {
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        set cell [get_property [$pin instance] ref_name]
        if {![string match SDFH* $cell]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set side [expr {[dict exists $gated $name] ? 0 : 1}]
        lset sums $side [expr {[lindex $sums $side] + $arrival}]
        lset counts $side [expr {[lindex $counts $side] + 1}]
    }
    return [list [expr {[lindex $sums 0] / max([lindex $counts 0], 1)}] [expr {[lindex $sums 1] / max([lindex $counts 1], 1)}]]
}

# Registers behind each clock gate, found forward through the buffers
proc registers_of_gate {inst} {
    set registers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$sink findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                lappend registers [string map {\\ {}} [$sink getName]]
            }
        }
    }
    return $registers
}

# Mean clock arrival at a list of clock pins, in ps
proc mean_register_latency {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Balance the gated branches against each other
# The tree builder gives each gated net a tree of its own and balances none
# against another: on the placed top of run a18510d the skid buffer's gate,
# whose 256 registers span the band's width, clocked them 280 ps after a
# crossbar gate's 47 (SS), which missed hold by 116 ps at FF on scan paths
# between them. Each gate whose registers are clocked more than 15 ps before
# the latest branch gets delay buffers ahead of its clock pin, one round at
# a time, up to 12.
proc balance_gated_branches {} {
    global clock_delay_buffer
    set design [ord::get_db_block]
    set db [ord::get_db]
    set branches [dict create]
    foreach inst [block_instances ICG*] {
        set pins {}
        foreach name [registers_of_gate $inst] {
            set pin [get_pins -quiet "$name/CLK"]
            if {$pin eq ""} {
                error "clock: no clock pin found for $name behind [$inst getName]"
            }
            lappend pins $pin
        }
        if {[llength $pins]} {
            dict set branches [$inst getName] [list $inst $pins]
        }
    }
    # The target is the latest branch before any delay is added. Each delay
    # buffer loads the gate tap, so the latest branch comes later with every
    # round, and chasing it raised the whole tree by 94 ps at the clock-tree
    # stage and by 123 ps more at global route in trial 6, at a spread of
    # 21 to 25 ps throughout.
    set target ""
    for {set round 0} {$round <= 12} {incr round} {
        set means [dict create]
        set latest 0.0
        dict for {name branch} $branches {
            set mean [mean_register_latency [lindex $branch 1]]
            dict set means $name $mean
            set latest [expr {max($latest, $mean)}]
        }
        if {$target eq ""} {
            set target $latest
        }
        set early {}
        dict for {name mean} $means {
            if {$mean < $target - 15.0} {
                lappend early $name
            }
        }
        set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
        puts [format "clock: round %d, %d gated branches, target %.1f ps, latest at %.1f, spread %.1f, %d to delay" \
            $round [dict size $branches] $target $latest $spread [llength $early]]
        if {[llength $early] && $round == 12} {
            puts "clock: warning, [llength $early] gated branches still early after 12 rounds"
        }
        if {![llength $early] || $round == 12} {
            break
        }
        foreach name $early {
            set inst [lindex [dict get $branches $name] 0]
            set input [$inst findITerm CLK]
            set net [$input getNet]
            set buffer [odb::dbInst_create $design [$db findMaster $clock_delay_buffer] clkbuf_gate_delay_$::clock_delay_tag[$inst getId]_$round]
            set delayed [odb::dbNet_create $design clknet_gate_delay_$::clock_delay_tag[$inst getId]_$round]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        estimate_parasitics $::clock_estimate
    }
}

# Mean clock arrival of the free registers under each trunk tap, in ps
proc free_latency_by_tap {gated} {
    global trunk_taps
    set width [[[ord::get_db_block] getDieArea] dx]
    set sums [lrepeat $trunk_taps 0.0]
    set counts [lrepeat $trunk_taps 0]
    set columns [dict create]
    foreach inst [block_instances SDFH*] {
        lassign [$inst getLocation] x y
        dict set columns [string map {\\ {}} [$inst getName]] [expr {min($trunk_taps - 1, int($x * $trunk_taps / $width))}]
    }
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [$pin instance]
        set name [string map {\\ {}} [get_full_name $inst]]
        if {![string match SDFH* [get_property $inst ref_name]] || [dict exists $gated $name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set index [dict get $columns $name]
        lset sums $index [expr {[lindex $sums $index] + $arrival}]
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    set means {}
    foreach sum $sums count $counts {
        lappend means [expr {$count ? $sum / $count : Inf}]
    }
    return $means
}

# Delay each quarter's free registers to the gated registers' mean arrival
# The trunk's two halves differ in wire and repair, so each tap is delayed on
# its own: with one count for all four, the free registers of the west
# quarter were clocked 113 ps before the mean at global route (trial).
proc balance_free_taps {} {
    global trunk_taps clock_delay_buffer
    set design [ord::get_db_block]
    set db [ord::get_db]
    set gated [gated_registers]
    lassign [gated_and_free_latency $gated] gated_latency free_latency
    puts [format "clock: %d gated registers at %.1f ps, free registers at %.1f" [dict size $gated] $gated_latency $free_latency]
    set stages [lrepeat $trunk_taps 0]
    for {set round 0} {$round < 20} {incr round} {
        set means [free_latency_by_tap $gated]
        set early {}
        for {set index 0} {$index < $trunk_taps} {incr index} {
            if {[lindex $means $index] < $gated_latency - 10.0} {
                lappend early $index
            }
        }
        if {![llength $early]} {
            break
        }
        foreach index $early {
            set tap [$design findInst clkbuf_trunk_regs_$index]
            set input [$tap findITerm A]
            set net [$input getNet]
            set stage [lindex $stages $index]
            set buffer [odb::dbInst_create $design [$db findMaster $clock_delay_buffer] clkbuf_tap_delay_$::clock_delay_tag${index}_$stage]
            set delayed [odb::dbNet_create $design clknet_tap_delay_$::clock_delay_tag${index}_$stage]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            lassign [$tap getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lset stages $index [expr {$stage + 1}]
        }
        estimate_parasitics $::clock_estimate
    }
    set means [free_latency_by_tap $gated]
    foreach mean $means {
        if {$mean < $gated_latency - 10.0} {
            puts "clock: warning, a free tap is still early after 20 rounds"
        }
    }
    puts "clock: delay buffers ahead of the free taps: $stages"
    puts [format "clock: gated at %.1f ps, free by quarter at %s" $gated_latency [join [lmap mean $means {format %.1f $mean}] " "]]
}

# Put a delay buffer ahead of the clock input of each named buffer
proc delay_clock_inputs {names stage} {
    global clock_delay_buffer
    set design [ord::get_db_block]
    set db [ord::get_db]
    foreach name $names {
        set inst [$design findInst $name]
        set input [$inst findITerm A]
        set net [$input getNet]
        set buffer [odb::dbInst_create $design [$db findMaster $clock_delay_buffer] ${name}_delay_$::clock_delay_tag$stage]
        set delayed [odb::dbNet_create $design clknet_${name}_delay_$::clock_delay_tag$stage]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $input disconnect
        $input connect $delayed
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics $::clock_estimate
}

# Mean clock arrival at the partitions' pins and registers, in ps
proc partition_register_latency {insertion} {
    global block_clock_iterms block_clock_pin
    set total 0.0
    foreach iterm $block_clock_iterms {
        set name "[[$iterm getInst] getName]/$block_clock_pin"
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    set pin_arrival [expr {$total / max([llength $block_clock_iterms], 1)}]
    return [list $pin_arrival [expr {$pin_arrival + $insertion}]]
}

source flow/lib/clock_leaves.tcl

proc clock_blocks {} {
    global block_clock_iterms block_clock_buffer block_clock_master trunk_taps clock_sink_cluster_diameter
    split_wide_leaves $clock_sink_cluster_diameter
    set design [ord::get_db_block]
    set db [ord::get_db]
    set die_width [[$design getDieArea] dx]

    # Feed each partition from the trunk tap of its column
    # Its clock pin gets a buffer of its own beside it, on the band's side.
    # With the pins on one shared net (run 909f0ca), three partitions shared
    # a repair buffer and their pins saw a 129 ps slew at FF.
    set die_middle [expr {[[$design getDieArea] dy] / 2}]
    set partition_buffers {}
    foreach iterm $block_clock_iterms {
        set inst [$iterm getInst]
        regexp {(\d+)\D*$} [$inst getName] -> index
        set index [expr {$index}]
        set column [expr {$index % $trunk_taps}]
        set tap_net [[[$design findInst clkbuf_trunk_tap_$column] findITerm Y] getNet]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_y [expr {$pin_y < $die_middle ? $pin_y + 1500 : $pin_y - 2500}]
        set name clkbuf_partition_$index
        set pin_buffer [odb::dbInst_create $design [$db findMaster $block_clock_buffer] $name]
        set pin_net [odb::dbNet_create $design clknet_partition_$index]
        $pin_net setSigType CLOCK
        [$pin_buffer findITerm A] connect $tap_net
        [$pin_buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        set lockup [$design findInst lockup_[$inst getName]]
        if {$lockup ne "NULL"} {
            [$lockup findITerm CLK] connect $pin_net
        }
        $pin_buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $pin_buffer setPlacementStatus PLACED
        lappend partition_buffers $name
        puts "clock: [$inst getName] fed from trunk tap $column"
    }
    if {[info exists ::env(FLOW_CLOCK_PROBE)]} {
        write_db $::env(FLOW_CLOCK_PROBE)
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics $::clock_estimate

    # Balance the gated branches, then delay the free registers' taps to them
    balance_gated_branches
    balance_free_taps
    balance_top_and_partitions $partition_buffers

    # Aim the port registers at the mean, then the partitions at the top's
    # registers again, since the port registers move the top's mean
    balance_port_registers
    set ::clock_delay_tag ports_
    balance_top_and_partitions $partition_buffers
    set ::clock_delay_tag ""
    hang_stray_registers
}

# Move registers off the tree's inner nets onto the nearest leaf of their gate
# The tree builder can hang a register straight on an inner buffer's net: in
# trial 11 of the top, u_raster_ingress.skid_word[32] sat 60 um from a level-1
# buffer of its gate and saw 66.5 ps of clock slew at TT at sign-off (at most
# 60). A register more than the reach from its driver, on a net that also
# drives buffers, moves to the leaf of the same gate whose buffer is nearest.
set stray_reach 20.0
proc hang_stray_registers {} {
    global stray_reach
    set design [ord::get_db_block]
    set reach [expr {round($stray_reach * [$design getDbUnitsPerMicron])}]
    set leaves [dict create]
    foreach buffer [block_instances BUF*] {
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clocks_block $net]} {
            continue
        }
        set all_registers 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set all_registers 0
                break
            }
        }
        if {$all_registers} {
            dict lappend leaves [clock_domain $net] $buffer
        }
    }
    set moved 0
    foreach register [block_instances SDFH*] {
        set iterm [$register findITerm CLK]
        set net [$iterm getNet]
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set inner 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                set inner 1
                break
            }
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getLocation] driver_x driver_y
        if {!$inner || abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
            continue
        }
        set domain [clock_domain $net]
        if {![dict exists $leaves $domain]} {
            continue
        }
        set best ""
        set best_distance Inf
        foreach buffer [dict get $leaves $domain] {
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance >= abs($driver_x - $x) + abs($driver_y - $y)} {
            continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "clock: %s moved from %s to %s, %.1f um away" [$register getName] [$driver getName] [$best getName] \
            [expr {$best_distance / double([$design getDbUnitsPerMicron])}]]
        incr moved
    }
    puts "clock: $moved registers moved off inner clock nets"
    estimate_parasitics $::clock_estimate
}

# Delay the top's registers below each tap to the partitions' registers, or
# the partitions' pin buffers to the top's registers
proc balance_top_and_partitions {partition_buffers} {
    global block_clock_master trunk_taps
    # Delay the top's registers below each tap to the partitions' registers
    set insertion [view_insertion_delay [macro_liberty $block_clock_master SS]]
    lassign [partition_register_latency $insertion] pin_arrival target
    set latency [register_latency]
    puts [format "clock: partition pins at %.1f ps, their registers at %.1f, the top's at %.1f" $pin_arrival $target $latency]
    set top_stages {}
    for {set column 0} {$column < $trunk_taps} {incr column} {
        lappend top_stages clkbuf_trunk_regs_$column clkbuf_trunk_gate_$column
    }
    set stages 0
    while {$latency < $target - 15.0 && $stages < 40} {
        delay_clock_inputs $top_stages $stages
        incr stages
        set latency [register_latency]
    }
    if {$latency < $target - 15.0} {
        puts "clock: warning, the top's registers still early after $stages delay buffers"
    }
    puts [format "clock: %d delay buffers below each tap, the top's registers now at %.1f ps" $stages $latency]

    # Or delay the partitions' buffers to the top's registers
    set stages 0
    while {$target < $latency - 15.0 && $stages < 40} {
        delay_clock_inputs $partition_buffers $stages
        incr stages
        lassign [partition_register_latency $insertion] pin_arrival target
    }
    if {$target < $latency - 15.0} {
        puts "clock: warning, the partitions' registers still early after $stages delay buffers"
    }
    puts [format "clock: %d delay buffers ahead of each partition, their registers now at %.1f ps" $stages $target]
}

# Registers on the top's port paths
# Found by query: the registers that an input port reaches and those that
# launch an output port, outside the partitions and the sensor. Their clock
# pins are returned as timing pins.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne "clk"} {
            lappend inputs $port
        }
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set pins [dict create]
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $pins]
}

# Offsets of the port registers from the mean register arrival, in ps
# The mean and each register's arrival (midway between early and late) are
# the ones that the port budgets and the sign-off port skew count from, at
# each corner loaded. Returns {pin {corner offset ...} ...} and the means.
proc port_register_offsets {pins} {
    lassign [::clock_arrival::measure clk] name arrivals means
    set offsets [dict create]
    foreach pin $pins {
        if {![dict exists $arrivals $pin]} {
            error "clock: no clock arrival at [get_full_name $pin]"
        }
        set by_corner {}
        dict for {corner time} [dict get $arrivals $pin] {
            lappend by_corner $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
        dict set offsets $pin $by_corner
    }
    return [list $offsets [dict map {corner time} $means {expr {$time * 1e12}}]]
}

# Clock net of a register and the cell that drives it
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Gate above a clock net, or the empty string for a free branch
proc clock_domain {net} {
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# Whether a clock net reaches a partition or the sensor
proc clocks_block {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Put a delay buffer ahead of a clock cell's input
proc insert_clock_delay {driver name} {
    global clock_delay_buffer
    set design [ord::get_db_block]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
    }
    set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $clock_delay_buffer] clkbuf_$name]
    set net [odb::dbNet_create $design clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Feed a clock cell from the net one buffer up its tree
# A delay buffer that is left without loads is removed. Returns 0 where the
# stage above is no buffer, so that no register leaves its gate.
proc lift_clock_cell {cell} {
    global port_lift_reach
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
    }
    set feed [$input getNet]
    set driver [clock_driver $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }

    # Stay below the trunk, whose taps the top and partition balancing
    # delays by name
    if {[string match clkbuf_trunk_* [$driver getName]] || [string match clkbuf_0_trunk [$driver getName]]} {
        return 0
    }
    set upper [[$driver findITerm A] getNet]

    # Keep the new wire short enough that the clock repair leaves it alone,
    # unless it is no longer than the wire to the stage it bypasses
    set upper_driver [clock_driver $upper]
    if {$upper_driver ne ""} {
        lassign [$upper_driver getLocation] upper_x upper_y
        lassign [$cell getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set new_wire [expr {abs($upper_x - $x) + abs($upper_y - $y)}]
        set old_wire [expr {abs($upper_x - $driver_x) + abs($upper_y - $driver_y)}]
        if {$new_wire > max($port_lift_reach * $units, $old_wire + 10 * $units)} {
            return 0
        }
    }
    $input disconnect
    $input connect $upper
    set loads 0
    foreach iterm [$feed getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {!$loads && [string match *delay* [$driver getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $feed
    }
    return 1
}

# Bring the port registers to the mean arrival
# The tree builder and the branch balancing above aim whole branches at a
# branch mean, and left the output queue's slot registers 20 to 62 ps before
# the mean and single registers on far slices of split leaves up to 48 ps
# after it (release 1.0, SS). Within one gated branch the tree builder's
# leaves spread by up to 55 ps, and a branch heavy in wire comes out later
# at FF than at SS. Each round moves the gated branches whose port registers
# are off the mean by more than the band at either corner: a delay buffer
# ahead of the gate, or the gate fed one buffer higher, whichever leaves the
# smaller offset at the worse corner. In the branches left in place, each
# leaf is moved the same way by its own port registers. The steps are a
# BUFx4 delay buffer and a leaf-level buffer of the release 1.0 tree at each
# corner.
set port_register_band 10.0
set port_lift_reach 80.0
set port_delay_step {SS 28.0 TT 20.0 FF 16.0}
set port_lift_step {SS 36.0 TT 26.0 FF 21.0}

# Choose delay, lift or nothing for a group's mean offsets {corner ps ...}
proc port_move {offsets} {
    global port_register_band port_delay_step port_lift_step
    set worst [tcl::mathfunc::max {*}[lmap {corner value} $offsets {expr {abs($value)}}]]
    if {$worst <= $port_register_band} {
        return ""
    }
    set delayed [tcl::mathfunc::max {*}[lmap {corner value} $offsets {expr {abs($value + [dict get $port_delay_step $corner])}}]]
    set lifted [tcl::mathfunc::max {*}[lmap {corner value} $offsets {expr {abs($value - [dict get $port_lift_step $corner])}}]]
    if {$delayed <= $lifted && $delayed < $worst - 4.0} {
        return delay
    }
    if {$lifted < $delayed && $lifted < $worst - 4.0} {
        return lift
    }
    return ""
}

# Mean of each corner's offsets, from {corner {ps ...} ...}
proc corner_means {values} {
    return [dict map {corner list} $values {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}]
}

proc balance_port_registers {{rounds 8}} {
    set design [ord::get_db_block]
    set pins [port_register_pins]
    puts "clock: [llength $pins] port registers"
    for {set round 0} {$round <= $rounds} {incr round} {
        lassign [port_register_offsets $pins] offsets means
        set leaf_offsets [dict create]
        set domain_offsets [dict create]
        set domain_of_leaf [dict create]
        set worst_early 0.0
        set worst_late 0.0
        dict for {pin by_corner} $offsets {
            set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
            if {![dict exists $domain_of_leaf $net_name]} {
                dict set domain_of_leaf $net_name [clock_domain [$design findNet $net_name]]
            }
            set domain [dict get $domain_of_leaf $net_name]
            dict for {corner value} $by_corner {
                set worst_early [expr {min($worst_early, $value)}]
                set worst_late [expr {max($worst_late, $value)}]
                dict lappend leaf_offsets $net_name $corner $value
                dict lappend domain_offsets $domain $corner $value
            }
        }
        puts [format "clock: port round %d, mean %s, port registers from %.1f to %.1f ps" $round \
            [join [lmap {corner time} $means {format "%s %.1f" $corner $time}] ", "] $worst_early $worst_late]
        if {$round == $rounds} {
            break
        }

        # Move whole gated branches
        # Only a branch whose registers are mostly port registers moves as a
        # whole. A scan chain's last register is a port register too, and
        # moving its whole branch for it would shift hundreds of others.
        set moved_domains {}
        dict for {domain values} $domain_offsets {
            if {$domain eq ""} {
                continue
            }
            set port_count [expr {[llength $values] / 2 / [llength [dict keys $means]]}]
            set gate [$design findInst $domain]
            if {2 * $port_count < [llength [registers_of_gate $gate]]} {
                continue
            }
            set by_corner [dict create]
            foreach {corner value} $values {
                dict lappend by_corner $corner $value
            }
            set gate [$design findInst $domain]
            set move [port_move [corner_means $by_corner]]
            if {$move eq "delay"} {
                insert_clock_delay $gate port_delay_$::clock_delay_tag[$gate getId]_$round
            } elseif {$move eq "" || ![lift_clock_cell $gate]} {
                continue
            }
            lappend moved_domains $domain
        }

        # Move the leaves of the other branches
        set leaf_moves 0
        dict for {net_name values} $leaf_offsets {
            if {[dict get $domain_of_leaf $net_name] in $moved_domains} {
                continue
            }
            set net [$design findNet $net_name]
            set driver [clock_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [clocks_block $net]} {
                continue
            }
            set by_corner [dict create]
            foreach {corner value} $values {
                dict lappend by_corner $corner $value
            }
            set move [port_move [corner_means $by_corner]]
            if {$move eq "delay"} {
                insert_clock_delay $driver port_delay_$::clock_delay_tag[$driver getId]_$round
            } elseif {$move eq "" || ![lift_clock_cell $driver]} {
                continue
            }
            incr leaf_moves
        }
        puts "clock: port round $round, [llength $moved_domains] gated branches and $leaf_moves leaves moved"
        if {![llength $moved_domains] && !$leaf_moves} {
            break
        }
        estimate_parasitics $::clock_estimate
    }
}

# Mean offset of each leaf's port registers at each corner
proc leaf_offsets {pins} {
    lassign [port_register_offsets $pins] offsets means
    set leaves [dict create]
    dict for {pin by_corner} $offsets {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict for {corner value} $by_corner {
            dict lappend leaves [$net getName] $corner $value
        }
    }
    return [dict map {name values} $leaves {
        set by_corner [dict create]
        foreach {corner value} $values {
            dict lappend by_corner $corner $value
        }
        corner_means $by_corner
    }]
}

proc worst_offset {offsets} {
    return [tcl::mathfunc::max {*}[lmap {corner value} $offsets {expr {abs($value)}}]]
}

# Swap a leaf buffer to the next threshold voltage of the same outline
# Left of the mean it goes slower (SL, L, R), right of it faster. The cells
# of one drive share outline and pins, so no wire changes.
proc next_threshold {master_name direction} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem tag]} {
        return ""
    }
    set index [expr {[lsearch $order $tag] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set master [[ord::get_db] findMaster $stem[lindex $order $index]]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

# Worst clock slew at a leaf's loads, in ps, at the corners loaded
# A slower buffer gives a slower edge. The clock slew limit is 60 ps at TT,
# which no session here loads, so a swap is kept only while the slew stays
# within it at SS, the slower corner.
set trim_slew_limit 60.0
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "clock: no timing pin $name"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Swap clock buffers of the port registers between threshold voltages
# A leaf whose port registers are off the mean by more than the band at
# either corner, worst first, has its buffer swapped one threshold voltage at
# a time, slower when it is early and faster when it is late, or else the
# buffer above it. A swap that does not bring the leaf closer, takes the
# worst hold slack below the floor or, one level up, puts another leaf
# further out, is undone. Writes each swap to the channel
# when one is given, and returns the number of swaps.
proc trim_port_leaves {band limit {channel ""} {hold_floor -Inf}} {
    set pins [port_register_pins]
    set design [ord::get_db_block]
    set exhausted {}
    set swaps 0
    for {set attempt 0} {$attempt < $limit} {incr attempt} {
        set leaves [leaf_offsets $pins]
        set overall [tcl::mathfunc::max 0.0 {*}[lmap {name offsets} $leaves {worst_offset $offsets}]]
        set candidates {}
        dict for {name offsets} $leaves {
            set worst [worst_offset $offsets]
            if {$worst > $band && $name ni $exhausted} {
                lappend candidates [list $worst $name $offsets]
            }
        }
        if {![llength $candidates]} {
            break
        }
        lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] worst name offsets
        set net [$design findNet $name]
        set mean_offset [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
        set direction [expr {$mean_offset < 0 ? "slower" : "faster"}]

        # Try the leaf's own buffer, then the buffer above it, which moves the
        # leaf's siblings too and is kept only if no leaf ends further out
        set kept 0
        set cell [clock_driver $net]
        foreach level {leaf parent} {
            if {$cell eq "" || ![string match BUF* [[$cell getMaster] getName]] || [string match clkbuf_trunk_* [$cell getName]]} {
                break
            }
            set cell_net [[$cell findITerm Y] getNet]
            if {[clocks_block $cell_net]} {
                break
            }
            set old [$cell getMaster]
            set new [next_threshold [$old getName] $direction]
            if {$new ne "" && [$new getWidth] == [$old getWidth] && [$new getHeight] == [$old getHeight]} {
                $cell swapMaster $new
                set now [leaf_offsets $pins]
                set after [worst_offset [dict get $now $name]]
                set now_overall [tcl::mathfunc::max 0.0 {*}[lmap {leaf offsets} $now {worst_offset $offsets}]]
                set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
                if {$after < $worst - 2.0 && ($level eq "leaf" || $now_overall <= $overall) \
                        && [leaf_slew $cell_net] <= $::trim_slew_limit && $hold >= $hold_floor} {
                    if {$channel ne ""} {
                        puts $channel [format "%s (%s of %s): %s -> %s, leaf from %.1f to %.1f ps" [$cell getName] $level $name \
                            [$old getName] [$new getName] $worst $after]
                    }
                    incr swaps
                    set kept 1
                    break
                }
                $cell swapMaster $old
            }
            set cell [clock_driver [[$cell findITerm A] getNet]]
        }
        if {!$kept} {
            lappend exhausted $name
        }
    }
    puts "clock: $swaps clock buffers swapped to another threshold voltage"
    return $swaps
}

# Report the port registers' offsets from the mean, worst first
proc report_port_registers {file} {
    set pins [port_register_pins]
    lassign [port_register_offsets $pins] offsets means
    set rows {}
    dict for {pin by_corner} $offsets {
        set worst 0.0
        dict for {corner offset} $by_corner {
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        lappend rows [list $worst [get_full_name $pin] $by_corner [$net getName]]
    }
    set rows [lsort -real -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index 0 $rows]
    set channel [open $file w]
    puts $channel "Port registers' clock arrival less the mean register arrival, ps"
    puts $channel "mean [join [lmap {corner time} $means {format "%s %.1f" $corner $time}] {, }]; [llength $rows] port registers"
    foreach row $rows {
        lassign $row worst name by_corner net
        puts $channel [format "%7.1f  %s  %s  %s" $worst [join [lmap {corner offset} $by_corner {format "%s %.1f" $corner $offset}] " "] $name $net]
    }
    close $channel
    lassign [lindex $rows 0] worst name
    puts [format "clock: worst port register %s at %.1f ps from the mean" $name $worst]
    return $worst
}

# Trunk along the band
# The top's registers and clock gates lie along the band. A binary trunk of
# equal wires runs from a root below the clock port to the band's centre and
# out to four taps, each a quarter of the band wide and one partition column.
# Each half has a stage at its middle, so that no trunk wire is long enough
# for repair to split it on one side only, as it did at global route.
# Below each tap, one stage feeds the free registers of its quarter, another
# its clock gates, and the tap also feeds the two partitions of its column.
# The tree builder then buffers only the register nets and the gated nets.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_taps 4

proc trunk_stage {name master x y input} {
    set design [ord::get_db_block]
    set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $design clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# The register that launches into a lockup latch, or "" for another cell
# A latch is named lockup_<register> (flow/hiz/scan.tcl) and must hang on its
# register's branch. Release 1.1's first build hung each sink on the tap of
# its own quarter, and the latch behind u_depth_channel_0.arrival_tile[0]
# lay just east of the quarter's edge while its register lay west of it: the
# latch was clocked from the next tap, like the register it feeds, and did
# not lock anything up (the final targets check found it).
proc lockup_source {inst} {
    set name [$inst getName]
    if {![string match lockup_* $name]} {
        return ""
    }
    set source [[ord::get_db_block] findInst [string range $name 7 end]]
    if {$source eq "NULL"} {
        error "clock: no launching element for lockup latch $name"
    }
    if {[$source findITerm CLK] eq "NULL"} {
        return ""
    }
    return $source
}

# Every lockup latch behind a register is on its register's clock net
proc check_lockup_clocks {} {
    set latches 0
    foreach inst [[ord::get_db_block] getInsts] {
        set source [lockup_source $inst]
        if {$source eq ""} {
            continue
        }
        set latch_net [[$inst findITerm CLK] getNet]
        set source_net [[$source findITerm CLK] getNet]
        if {$latch_net eq "NULL" || $latch_net ne $source_net} {
            error "clock: lockup latch [$inst getName] is not on the clock net of [$source getName]"
        }
        incr latches
    }
    puts "clock: $latches lockup latches on their launching registers' clock nets"
}

proc build_clock_trunk {} {
    global trunk_buffer trunk_taps
    set design [ord::get_db_block]
    set port [$design findBTerm clk]
    set port_net [$port getNet]
    set die [$design getDieArea]

    # Sinks left on the port's net
    set sinks {}
    set low_y Inf
    set high_y -Inf
    foreach iterm [$port_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set source [lockup_source [$iterm getInst]]
        if {$source ne ""} {
            lassign [[$source findITerm CLK] getAvgXY] found x source_y
        }
        lappend sinks [list $iterm $x]
        set low_y [expr {min($low_y, $y)}]
        set high_y [expr {max($high_y, $y)}]
    }
    set middle_y [expr {($low_y + $high_y) / 2}]
    set width [$die dx]

    # Root in the band below the port, then the band's centre, halves and
    # quarters
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set rows_top 0
    foreach row [$design getRows] {
        set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
    }
    set root_net [trunk_stage clkbuf_0_trunk $trunk_buffer $port_x [expr {$rows_top - 1000}] $port_net]
    set centre_net [trunk_stage clkbuf_trunk_centre $trunk_buffer [expr {$width / 2}] $middle_y $root_net]
    set taps {}
    foreach half {0 1} {
        set half_x [expr {$width * (1 + 2 * $half) / 4}]
        set mid_net [trunk_stage clkbuf_trunk_mid_$half $trunk_buffer [expr {($width / 2 + $half_x) / 2}] $middle_y $centre_net]
        set half_net [trunk_stage clkbuf_trunk_half_$half $trunk_buffer $half_x $middle_y $mid_net]
        foreach quarter {0 1} {
            set index [expr {2 * $half + $quarter}]
            set x [expr {$width * (1 + 2 * $index) / 8}]
            set tap_net [trunk_stage clkbuf_trunk_tap_$index $trunk_buffer $x $middle_y $half_net]
            lappend taps [trunk_stage clkbuf_trunk_regs_$index $trunk_buffer $x $middle_y $tap_net]
            lappend gate_taps [trunk_stage clkbuf_trunk_gate_$index $trunk_buffer $x $middle_y $tap_net]
        }
    }

    # Hang each sink on the tap of its quarter, and a lockup latch on the tap
    # of the register that launches into it
    # Clock gates hang straight on a tap of their own, with no tree, because
    # their branches are two levels deeper than a free register's.
    foreach sink $sinks {
        lassign $sink iterm x
        set index [expr {min($trunk_taps - 1, int($x * $trunk_taps / $width))}]
        $iterm disconnect
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            $iterm connect [lindex $gate_taps $index]
        } else {
            $iterm connect [lindex $taps $index]
        }
    }
    puts "clock: trunk to $trunk_taps taps, [llength $sinks] sinks moved off the port's net"
    check_lockup_clocks


    # The tap nets and every gated net get a tree
    set nets {}
    foreach net $taps {
        lappend nets [$net getName]
    }
    foreach inst [block_instances ICG*] {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend nets [$gated getName]
        }
    }
    return [join $nets " "]
}

# Balance again on global-route parasitics
# Trial 5 of the top balanced the branches on placement estimates at the
# clock-tree stage, and at global route the gated branches came out about
# 100 ps after the free registers: a depth port register on a free branch was
# clocked at 542.3 ps against a mean of 641.5 ps. The global-route stage
# therefore runs the same three balancing steps on its own parasitics, adding
# delay buffers only, before it repairs timing.
proc find_block_clocks {} {
    global block_clock_iterms block_clock_master block_clock_pin
    set block_clock_iterms {}
    foreach inst [block_instances $block_clock_master] {
        lappend block_clock_iterms [$inst findITerm $block_clock_pin]
    }
}

proc rebalance_clock {tag} {
    global block_clock_iterms
    set ::clock_estimate -global_routing
    set ::clock_delay_tag $tag
    set design [ord::get_db_block]
    find_block_clocks
    set partition_buffers {}
    foreach inst [$design getInsts] {
        if {[regexp {^clkbuf_partition_\d+$} [$inst getName]]} {
            lappend partition_buffers [$inst getName]
        }
    }
    if {[llength $partition_buffers] != [llength $block_clock_iterms]} {
        error "clock: [llength $partition_buffers] partition clock buffers for [llength $block_clock_iterms] partitions"
    }
    estimate_parasitics $::clock_estimate
    balance_gated_branches
    balance_free_taps
    balance_top_and_partitions $partition_buffers
    set ::clock_estimate -placement
    set ::clock_delay_tag ""
}

# Report the clock arrivals that the balancing works on
proc report_clock_balance {label} {
    global block_clock_master
    find_block_clocks
    set gated [gated_registers]
    lassign [gated_and_free_latency $gated] gated_latency free_latency
    set quarters [lmap mean [free_latency_by_tap $gated] {format %.1f $mean}]
    set insertion [view_insertion_delay [macro_liberty $block_clock_master SS]]
    lassign [partition_register_latency $insertion] pin_arrival target
    set top_latency [register_latency]
    puts [format "clock %s: gated %.1f ps, free %.1f (by quarter %s), partition registers %.1f, top mean %.1f" \
        $label $gated_latency $free_latency [join $quarters " "] $target $top_latency]
    set offset [expr {abs($target - $top_latency)}]
    foreach mean [free_latency_by_tap $gated] {
        set offset [expr {max($offset, abs($mean - $gated_latency))}]
    }
    puts [format "clock %s: largest offset %.1f ps" $label $offset]

    # The mean that the port budgets count from, at both corners
    if {[llength [info procs ::mean_clock_arrival]]} {
        foreach corner {SS FF} {
            if {[catch {mean_clock_arrival clk $corner} mean]} {
                puts "clock $label: no mean arrival at $corner: $mean"
            } else {
                puts [format "clock %s: mean arrival at %s %.1f ps" $label $corner $mean]
            }
        }
    }
    if {[array exists ::clock_arrival::chosen]} {
        foreach {name pin} [array get ::clock_arrival::chosen] {
            puts "clock $label: budgets count from $pin ($name)"
        }
    }
    return $offset
}
