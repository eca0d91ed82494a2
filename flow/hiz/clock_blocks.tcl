# Partition clocks at the top

# The tree builder balances the partitions' clock pins against the top's
# registers through the insertion delay of the partition views, and built
# branches of up to 20 delay buffers that put the top's registers 460 ps
# apart. The partitions are taken off the tree instead and fed from a buffer
# of their own beside the clock port, whose long wires repair_clock_nets
# buffers. The top's tree is then delayed at its root so that its registers
# are clocked about when the partitions' registers are, at the insertion
# delay of the SS view.
set block_clock_master hiz_partition
set block_clock_pin clk
set block_clock_buffer BUFx16f_ASAP7_75t_L
set root_delay_buffer BUFx4_ASAP7_75t_L

proc take_block_clocks {} {
    global block_clock_master block_clock_pin block_clock_iterms
    set block_clock_iterms {}
    foreach inst [block_instances $block_clock_master] {
        set iterm [$inst findITerm $block_clock_pin]
        lappend block_clock_iterms $iterm
        $iterm disconnect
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

# Largest rising max_clock_tree_path of a timing view, in ps
proc view_insertion_delay {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set largest ""
    foreach {match body} [regexp -all -inline {timing_type : max_clock_tree_path;(.*?)\n\s*\}\s*\n\s*\}} $text] {
        foreach {value_match value} [regexp -all -inline {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body] {
            if {$largest eq "" || $value > $largest} {
                set largest $value
            }
        }
    }
    if {$largest eq ""} {
        error "clock: no max_clock_tree_path in $liberty"
    }
    return $largest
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
    global root_delay_buffer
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
    for {set round 0} {$round <= 12} {incr round} {
        set means [dict create]
        set target 0.0
        dict for {name branch} $branches {
            set mean [mean_register_latency [lindex $branch 1]]
            dict set means $name $mean
            set target [expr {max($target, $mean)}]
        }
        set early {}
        dict for {name mean} $means {
            if {$mean < $target - 15.0} {
                lappend early $name
            }
        }
        set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
        puts [format "clock: round %d, %d gated branches, latest at %.1f ps, spread %.1f, %d to delay" \
            $round [dict size $branches] $target $spread [llength $early]]
        if {![llength $early] || $round == 12} {
            break
        }
        foreach name $early {
            set inst [lindex [dict get $branches $name] 0]
            set input [$inst findITerm CLK]
            set net [$input getNet]
            set buffer [odb::dbInst_create $design [$db findMaster $root_delay_buffer] clkbuf_gate_delay_[$inst getId]_$round]
            set delayed [odb::dbNet_create $design clknet_gate_delay_[$inst getId]_$round]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        estimate_parasitics -placement
    }
}

proc balance_free_taps {} {
    global trunk_taps root_delay_buffer
    set design [ord::get_db_block]
    set db [ord::get_db]
    set gated [gated_registers]
    lassign [gated_and_free_latency $gated] gated_latency free_latency
    puts [format "clock: %d gated registers at %.1f ps, free registers at %.1f" [dict size $gated] $gated_latency $free_latency]
    set stages 0
    while {$free_latency < $gated_latency - 15.0 && $stages < 20} {
        for {set index 0} {$index < $trunk_taps} {incr index} {
            set tap [$design findInst clkbuf_trunk_tap_$index]
            set input [$tap findITerm A]
            set net [$input getNet]
            set buffer [odb::dbInst_create $design [$db findMaster $root_delay_buffer] clkbuf_tap_delay_${index}_$stages]
            set delayed [odb::dbNet_create $design clknet_tap_delay_${index}_$stages]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            lassign [$tap getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        incr stages
        estimate_parasitics -placement
        lassign [gated_and_free_latency $gated] gated_latency free_latency
    }
    puts [format "clock: %d delay buffers ahead of each free tap, gated at %.1f ps, free at %.1f" $stages $gated_latency $free_latency]
}

proc clock_blocks {} {
    global block_clock_iterms block_clock_buffer root_delay_buffer block_clock_master block_clock_pin
    set design [ord::get_db_block]
    set db [ord::get_db]
    set port [$design findBTerm clk]
    set port_net [$port getNet]

    # Find the tree's root buffer, the first clock buffer behind the port
    set root ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq ""} {
        error "clock: no root buffer of the tree on the clk port's net"
    }
    set root_input [$root findITerm A]
    puts "clock: tree root [$root getName] on net [$port_net getName]"

    # Feed the partitions from a buffer of their own beside the port
    # repair_clock_nets then buffers its long wires along the band.
    set pin_box [lindex [$port getBPins] 0]
    set port_x [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]
    set port_y [expr {[[$pin_box getBBox] yMin] - 2000}]
    set buffer [odb::dbInst_create $design [$db findMaster $block_clock_buffer] clkbuf_partitions]
    set net [odb::dbNet_create $design clknet_partitions]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    # Each partition's clock pin gets a buffer of its own beside it, on the
    # band's side of the pin. With the pins on the feed net itself, three
    # partitions shared one repair buffer and their pins saw a 129 ps slew
    # at FF; the feed was then 2.6 times as slow at SS as at FF, against
    # 1.6 for the top's tree, and the partitions' outputs missed hold at
    # the top's registers by 137 ps at FF though the two were balanced at SS.
    set die_middle [expr {[[$design getDieArea] dy] / 2}]
    set index 0
    foreach iterm $block_clock_iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_y [expr {$pin_y < $die_middle ? $pin_y + 1500 : $pin_y - 2500}]
        set pin_buffer [odb::dbInst_create $design [$db findMaster $block_clock_buffer] clkbuf_partition_$index]
        set pin_net [odb::dbNet_create $design clknet_partition_$index]
        $pin_net setSigType CLOCK
        [$pin_buffer findITerm A] connect $net
        [$pin_buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        $pin_buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $pin_buffer setPlacementStatus PLACED
        incr index
    }
    if {[info exists ::env(FLOW_CLOCK_PROBE)]} {
        write_db $::env(FLOW_CLOCK_PROBE)
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement

    # Balance the gated branches, then delay the free registers' taps to them
    balance_gated_branches
    balance_free_taps

    # Delay the top's tree at its root to the partitions' registers
    set pin_arrival 0.0
    foreach iterm $block_clock_iterms {
        set name "[[$iterm getInst] getName]/$block_clock_pin"
        set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $name] arrival_max_rise])}]
    }
    set insertion [view_insertion_delay [macro_liberty $block_clock_master SS]]
    set target [expr {$pin_arrival + $insertion}]
    set latency [register_latency]
    puts [format "clock: partition pins at %.1f ps, their registers at %.1f, the top's at %.1f" $pin_arrival $target $latency]
    set stages 0
    set net $port_net
    lassign [$root getLocation] root_x root_y
    while {$latency < $target - 15.0 && $stages < 40} {
        set buffer [odb::dbInst_create $design [$db findMaster $root_delay_buffer] clkbuf_root_delay_$stages]
        set delayed [odb::dbNet_create $design clknet_root_delay_$stages]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $root_input disconnect
        $root_input connect $delayed
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        set net $delayed
        incr stages
        estimate_parasitics -placement
        set latency [register_latency]
    }
    puts [format "clock: %d delay buffers at the root, the top's registers now at %.1f ps" $stages $latency]

    # Or delay the partitions' feed to the top's registers
    set partition_input [[$design findInst clkbuf_partitions] findITerm A]
    set feed_stages 0
    set net $port_net
    while {$target < $latency - 15.0 && $feed_stages < 40} {
        set delay [odb::dbInst_create $design [$db findMaster $root_delay_buffer] clkbuf_partition_delay_$feed_stages]
        set delayed [odb::dbNet_create $design clknet_partition_delay_$feed_stages]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $partition_input disconnect
        $partition_input connect $delayed
        $delay setLocation $port_x $port_y
        $delay setPlacementStatus PLACED
        set net $delayed
        incr feed_stages
        estimate_parasitics -placement
        set pin_arrival 0.0
        foreach iterm $block_clock_iterms {
            set name "[[$iterm getInst] getName]/$block_clock_pin"
            set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $name] arrival_max_rise])}]
        }
        set target [expr {$pin_arrival + $insertion}]
    }
    puts [format "clock: %d delay buffers ahead of the partitions' feed, their registers now at %.1f ps" $feed_stages $target]
}

# Trunk along the band
# The top's registers and clock gates lie along the 596 um band. A binary
# trunk of equal wires runs from a root beside the clock port to the band's
# centre and out to four taps, each a quarter of the band wide, and every
# sink hangs on the tap of its quarter. The tree builder then buffers only
# the tap nets and the gated nets below them.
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
        lappend sinks [list $iterm $x]
        set low_y [expr {min($low_y, $y)}]
        set high_y [expr {max($high_y, $y)}]
    }
    set middle_y [expr {($low_y + $high_y) / 2}]
    set width [$die dx]

    # Root beside the port, then the band's centre, halves and quarters
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root_net [trunk_stage clkbuf_0_trunk $trunk_buffer $port_x [expr {[$pin_box yMin] - 3000}] $port_net]
    set centre_net [trunk_stage clkbuf_trunk_centre $trunk_buffer [expr {$width / 2}] $middle_y $root_net]
    set taps {}
    foreach half {0 1} {
        set half_net [trunk_stage clkbuf_trunk_half_$half $trunk_buffer [expr {$width * (1 + 2 * $half) / 4}] $middle_y $centre_net]
        foreach quarter {0 1} {
            set index [expr {2 * $half + $quarter}]
            set x [expr {$width * (1 + 2 * $index) / 8}]
            lappend taps [trunk_stage clkbuf_trunk_tap_$index $trunk_buffer $x $middle_y $half_net]
            lappend gate_taps [trunk_stage clkbuf_trunk_gate_$index $trunk_buffer $x $middle_y $half_net]
        }
    }

    # Hang each sink on the tap of its quarter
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
