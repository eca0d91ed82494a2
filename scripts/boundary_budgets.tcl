# Partition boundary budgets at the top
source flow/lib/common.tcl
source flow/lib/budgets.tcl

set odb_file $::env(BUDGET_ODB)
set report_file $::env(BUDGET_REPORT)
if {![file readable $odb_file]} {
    error "budgets: cannot read $odb_file"
}

# Port groups of the partition, with its own budgets in ps
# The budgets are read from the partition's signed constraints for the mode,
# constraints/hiz_partition_MODE.sdc unless BUDGET_SDC names another file, so
# that the check holds the top to the very numbers that the partition is
# signed off against. A group is one target of set_input_delay or
# set_output_delay: a [get_ports {...}] or a variable set to one. Each group
# needs a -max and a -min, and a line that sets a port delay in any other
# form stops the check.
set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "func"}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "SS"}]
set budget_sdc [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "constraints/hiz_partition_$mode.sdc"}]

set port_groups [read_budgets $budget_sdc]
puts "budgets: [llength $port_groups] port groups from $budget_sdc"

# Load one corner in one mode
puts "budgets: reading $odb_file, $mode mode at $corner"
read_db $odb_file
read_corner_libraries $corner
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
set_wire_parasitics

# Use the extraction when BUDGET_SPEF names one, else the global routes when
# the database has them
# A stage database keeps its global routes as net guides, and
# estimate_parasitics -global_routing fails without them. BUDGET_PARASITICS
# (placement or global_routing) overrides the choice.
if {[info exists ::env(BUDGET_SPEF)]} {
    set parasitics "extraction"
} elseif {[info exists ::env(BUDGET_PARASITICS)]} {
    set parasitics $::env(BUDGET_PARASITICS)
} else {
    set parasitics placement
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            set parasitics global_routing
            break
        }
    }
}
puts "budgets: parasitics from $parasitics"
if {$parasitics eq "extraction"} {
    read_spef $::env(BUDGET_SPEF)
} else {
    estimate_parasitics -$parasitics
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set period [format %.1f [get_property [get_clocks clk] period]]

# Read the partition's insertion delay from its view at the corner
set view [macro_liberty hiz_partition $corner]
set tree_min [clock_tree_path $view min_clock_tree_path]
set tree_max [clock_tree_path $view max_clock_tree_path]
set insertion [expr {($tree_min + $tree_max) / 2.0}]
puts [format "budgets: %s clock tree path %.1f to %.1f ps, midpoint %.1f" [file tail $view] $tree_min $tree_max $insertion]

# Find the partitions and their mean clock arrival
# The clock pin's arrival is taken midway between its early and late
# arrival, as the partition's own mean is, and the insertion delay is added.
set partitions [get_cells -filter "ref_name == hiz_partition" *]
if {![llength $partitions]} {
    error "budgets: no hiz_partition instance in $odb_file"
}
set partitions [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $partitions]
set mean [dict create]
set clock_lines {}
foreach partition $partitions {
    set name [get_full_name $partition]
    lassign [partition_clock_arrival $partition] early late
    dict set mean $name [expr {($late + $early) / 2.0 + $insertion}]
    lappend clock_lines [format "%-16s %8.1f %8.1f %8.1f" $name $early $late [dict get $mean $name]]
}
puts "budgets: [llength $partitions] partitions, period $period ps"

# Worst path end to an input or through an output for one transition
proc worst_end {pin direction transition delay} {
    set key [expr {$direction eq "input" ? "to" : "through"}]
    set ends [find_timing_paths -${transition}_$key $pin -path_delay $delay]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

# Startpoint of a path
# The path's pins run back to the clock source, so a register's clock pin is
# taken from the tag, and a path from a port has none.
proc path_start {path} {
    if {[regexp {crpr_pin (\S+)} [$path tag] -> pin] && $pin ne "null"} {
        return [string map {\\ {}} $pin]
    }
    return [get_full_name [lindex [$path pins] end]]
}

# Endpoint of a path end and whether a latch captures it
proc end_label {path_end} {
    set label [get_full_name [$path_end pin]]
    if {[$path_end is_latch_check]} {
        append label " (latch)"
    }
    return $label
}

# Take the latch's borrowing limit from its report
# OpenSTA gives a latch end the opening edge as its required time and keeps
# the borrowing limit to the report, so the figure against the closing edge
# is read from there.
proc latch_borrow {pin transition} {
    sta::redirect_string_begin
    report_checks -path_delay max -${transition}_to $pin -format full
    set text [sta::redirect_string_end]
    if {![regexp {max time borrow\s+([-0-9.]+)} $text -> limit] || ![regexp {actual time borrow\s+([-0-9.]+)} $text -> actual]} {
        return ""
    }
    return [list $limit $actual]
}

# Measure one pin, as a dict of figures in ps or an empty dict if untimed
# A path end lasts only until the next search, so only its figures are kept.
# An input gets its latest and earliest arrival less the mean. An output
# gets the required times at the pin, found from its arrival and the slack
# of the worst path through it. Its arrival comes only from the
# partition's clock pin, so there is one per transition.
proc measure_pin {pin direction mean period} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach transition {rise fall} {
        foreach delay {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $transition $delay]
            if {$path eq "NULL" || $path eq ""} {
                continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            set start [path_start $path]
            set path_end [worst_end $pin $direction $transition $delay]
            if {$path_end eq ""} {
                continue
            }
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![info exists worst_slack($delay)] || $slack < $worst_slack($delay)} {
                set worst_slack($delay) $slack
            }
            if {$direction eq "input"} {
                set value [expr {$arrival - $mean}]
                set where $start
            } elseif {$delay eq "max"} {
                set value [expr {$period + $mean - ($arrival + $slack)}]
                set where [end_label $path_end]
                # A latch that captures the output is counted against the
                # edge that closes it, as the partition's constraints state:
                # data that comes after the opening edge passes through the
                # open latch, and the top times the borrowed time on the
                # latch's own output paths
                if {[$path_end is_latch_check]} {
                    set end_pin [$path_end pin]
                    set borrow [latch_borrow $end_pin $transition]
                    if {![llength $borrow]} {
                        error "budgets: no borrowing figures for the latch at [get_full_name $end_pin]"
                    }
                    lassign $borrow limit actual
                    set opening $value
                    set value [expr {$value - $limit + $actual}]
                    set where "[get_full_name $end_pin] (latch closing edge; [format %.1f $opening] ps to its opening edge)"
                    set path_end [worst_end $pin $direction $transition $delay]
                }
            } else {
                set value [expr {$arrival - $slack - $mean}]
                set where [end_label $path_end]
            }
            set better [expr {$direction eq "input" && $delay eq "min" ? "lower" : "higher"}]
            if {![dict exists $found $delay] || \
                    ($better eq "higher" && $value > [dict get $found $delay value]) || \
                    ($better eq "lower" && $value < [dict get $found $delay value])} {
                dict set found $delay [dict create value $value transition $transition where $where \
                    end_pin [$path_end pin] latch [$path_end is_latch_check]]
            }
        }
    }
    foreach delay [dict keys $found] {
        dict set found $delay slack $worst_slack($delay)
    }
    return $found
}

# Measure every group over every partition
set results [dict create]
set untimed {}
foreach group $port_groups {
    lassign $group group_name direction patterns budget_max budget_min
    set timed 0
    set pins_seen 0
    foreach partition $partitions {
        set name [get_full_name $partition]
        set pins [get_pins -of_objects $partition -filter "direction == $direction"]
        foreach pattern $patterns {
            set matched {}
            foreach pin $pins {
                if {[string match $pattern [get_property $pin lib_pin_name]]} {
                    lappend matched $pin
                }
            }
            if {![llength $matched]} {
                error "budgets: group $group_name, pattern $pattern matches no $direction pin of $name"
            }
            foreach pin $matched {
                incr pins_seen
                set found [measure_pin $pin $direction [dict get $mean $name] $period]
                if {![dict size $found]} {
                    lappend untimed [get_full_name $pin]
                    continue
                }
                incr timed
                dict for {delay figures} $found {
                    dict set figures pin [get_full_name $pin]
                    dict set figures partition $name
                    set key [list $group_name $delay]
                    set keep [expr {![dict exists $results $key]}]
                    if {!$keep} {
                        set old [dict get $results $key value]
                        set new [dict get $figures value]
                        set keep [expr {$direction eq "input" && $delay eq "min" ? $new < $old : $new > $old}]
                    }
                    if {$keep} {
                        dict set results $key $figures
                    }
                    set key [list $group_name $delay $name]
                    set keep [expr {![dict exists $results $key]}]
                    if {!$keep} {
                        set old [dict get $results $key value]
                        set new [dict get $figures value]
                        set keep [expr {$direction eq "input" && $delay eq "min" ? $new < $old : $new > $old}]
                    }
                    if {$keep} {
                        dict set results $key $figures
                    }
                }
            }
        }
    }
    foreach delay {max min} {
        if {![dict exists $results [list $group_name $delay]]} {
            error "budgets: group $group_name has no $delay path on any of its $pins_seen pins"
        }
    }
    puts "budgets: group $group_name, $timed of $pins_seen pins timed"
}

# Write the report
set channel [open $report_file w]
puts $channel "Partition port budgets against the top, $corner, $mode mode, from $budget_sdc"
puts $channel "database $odb_file, parasitics from $parasitics, period $period ps"
puts $channel [format "insertion delay of the partition view %.1f ps (midpoint of %.1f and %.1f)" $insertion $tree_min $tree_max]
puts $channel ""
puts $channel [format "%-16s %8s %8s %8s" partition clk_early clk_late mean]
foreach line $clock_lines {
    puts $channel $line
}
puts $channel ""

set summary [format "%-16s %-6s %-5s %9s %7s %7s %8s  %s" group dir side measured budget margin slack "worst pin (transition), from or to"]
set rule [string repeat - [string length $summary]]
set table [list $summary $rule]
set latch_notes {}
set outside {}
foreach group $port_groups {
    lassign $group group_name direction patterns budget_max budget_min
    foreach delay {max min} {
        set figures [dict get $results [list $group_name $delay]]
        set value [dict get $figures value]
        if {$delay eq "max"} {
            set side setup
            set budget $budget_max
            set margin [expr {$budget_max - $value}]
        } elseif {$direction eq "input"} {
            set side hold
            set budget $budget_min
            set margin [expr {$value - $budget_min}]
        } else {
            set side hold
            set budget [expr {-$budget_min}]
            set margin [expr {-$budget_min - $value}]
        }
        lappend table [format "%-16s %-6s %-5s %9.1f %7.1f %7.1f %8.1f  %s (%s), %s" $group_name $direction $side \
            $value $budget $margin [dict get $figures slack] [dict get $figures pin] [dict get $figures transition] [dict get $figures where]]
        if {$margin < 0} {
            lappend outside [format "%s %s" $group_name $side]
        }
    }
}
foreach line $table {
    puts $channel $line
    puts $line
}
puts $channel ""
puts $channel "Inputs: setup is the latest arrival at the pin less the partition's mean clock arrival, hold the earliest."
puts $channel "Outputs: setup is the period plus the mean less the setup required time at the pin, hold is the hold required time less the mean."
puts $channel "Budget is the partition's input or output delay (hold of outputs: minus the min output delay), margin is positive when the budget covers the top."
puts $channel "Slack is the top's own worst slack at that pin, either transition, with the partition view's checks."
puts $channel "An output that a latch captures is counted against the latch's closing edge, as the partition's constraints state."
foreach note $latch_notes {
    puts $channel $note
    puts $note
}
if {[llength $untimed]} {
    puts $channel "[llength $untimed] pins have no timed path: [join [lsort -dictionary $untimed] { }]"
}

# Break the figures down by partition
puts $channel ""
puts $channel [format "%-16s %-5s %s" group side [join [lmap partition $partitions {format %14s [get_full_name $partition]}] " "]]
foreach group $port_groups {
    lassign $group group_name direction
    foreach delay {max min} {
        set cells {}
        foreach partition $partitions {
            set key [list $group_name $delay [get_full_name $partition]]
            if {[dict exists $results $key]} {
                lappend cells [format %14.1f [dict get $results $key value]]
            } else {
                lappend cells [format %14s -]
            }
        }
        puts $channel [format "%-16s %-5s %s" $group_name [expr {$delay eq "max" ? "setup" : "hold"}] [join $cells " "]]
    }
}
if {[llength $outside]} {
    puts $channel ""
    puts $channel "FAIL: [llength $outside] budgets do not cover the top: [join $outside {, }]"
}
close $channel
puts "budgets: wrote $report_file"
if {[llength $outside]} {
    error "budgets: [llength $outside] budgets do not cover the top at $corner in $mode mode: [join $outside {, }]"
}
puts "budgets: every group within its budget at $corner in $mode mode"
