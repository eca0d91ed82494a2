# Timing report procedures

set start_time [clock seconds]

proc elapsed {} {
    return "([expr {[clock seconds] - $::start_time}] s)"
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            error "timing: $file is missing"
        }
    }
}

proc slack_text {seconds} {
    if {abs($seconds) > 1e-3} {
        return none
    }
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Count the drivers without parasitics that drive a load, those that drive
# none, and those whose parasitics miss some of their loads
proc annotation_counts {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {pattern name} {{Found (\d+) unannotated drivers} total {Found (\d+) partially unannotated drivers} partial} {
        if {![regexp $pattern $text -> $name]} {
            error "timing: $file has no line matching '$pattern'"
        }
    }
    set loaded 0
    set dangling 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "timing: $file names $name, which is no pin or port"
        }
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$others > 0} {
            incr loaded
        } else {
            incr dangling
        }
    }
    if {$loaded + $dangling != $total} {
        error "timing: $file lists [expr {$loaded + $dangling}] drivers, not $total"
    }
    return [list $loaded $dangling $partial]
}

proc write_slack_summary {channel} {
    foreach {check side} {setup max hold min} {
        puts $channel "${check}_wns [slack_text [sta::worst_slack_cmd $side]]"
        puts $channel "${check}_tns [slack_text [sta::total_negative_slack_cmd $side]]"
        set count 0
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            incr count
        }
        puts $channel "${check}_violations $count"
    }
}

# Name the level of a pin: the partition instance it lies in, or top
proc pin_level {name} {
    if {[regexp {^(u_partition_\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# Write the worst setup and hold paths that enter or leave a partition, and
# the worst of each kind: partition to top, top to partition, and partition
# to another partition.
proc write_boundary_paths {channel inputs outputs count} {
    foreach {check side} {setup max hold min} {
        set worst {}
        foreach {direction pins} [list in $inputs out $outputs] {
            foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [get_property $path_end endpoint]]
                set from [pin_level $start]
                set to [pin_level $end]
                if {$from eq $to} {
                    set kind [expr {$from eq "top" ? "top_top" : "partition_same"}]
                } elseif {$from eq "top"} {
                    set kind top_partition
                } elseif {$to eq "top"} {
                    set kind partition_top
                } else {
                    set kind partition_partition
                }
                set slack [sta::time_sta_ui [$path_end slack]]
                if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                    dict set worst $kind [list $slack $start $end]
                }
            }
        }
        foreach kind {partition_top top_partition partition_partition partition_same top_top} {
            if {[dict exists $worst $kind]} {
                lassign [dict get $worst $kind] slack start end
                puts $channel [format "boundary_%s_%s %.1f %s %s" $check $kind $slack $start $end]
            } else {
                puts $channel "boundary_${check}_$kind none"
            }
        }
    }
}

# Write the worst setup and hold slack at each signal pin of the sensor, the
# inputs as endpoints and the outputs as the first pin after the sensor's
# clock. A pin with no timed path gets 'none'.
proc write_sensor_paths {channel instance file} {
    set cells [get_cells -quiet $instance]
    if {![llength $cells]} {
        error "timing: no instance $instance"
    }
    set report [open $file w]
    close $report
    foreach pin [get_pins -of_objects $cells] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {[get_property $pin is_clock]} continue
        if {$direction eq "input"} {
            set selection [list -to $pin]
        } elseif {$direction eq "output"} {
            set selection [list -through $pin]
        } else {
            continue
        }
        foreach {check side} {setup max hold min} {
            set path_ends [find_timing_paths {*}$selection -path_delay $side]
            if {[llength $path_ends]} {
                set path_end [lindex $path_ends 0]
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [get_property $path_end endpoint]]
                puts $channel [format "sensor_%s %s %s %.1f %s %s" $check $name $direction [sta::time_sta_ui [$path_end slack]] $start $end]
                report_checks {*}$selection -path_delay $side -fields {slew cap} -digits 1 >> $file
            } else {
                puts $channel "sensor_$check $name $direction none"
            }
        }
    }
}
