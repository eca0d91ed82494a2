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
