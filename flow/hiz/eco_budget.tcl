# Budget ECO on the routed top
# The top's own timing reads each partition through its timing view, whose
# setup arcs give what the partition needs inside. The partition is signed
# off against the port budgets of its own constraints, and the top must meet
# them too (make budgets): the latest arrival at a partition input, less the
# partition's mean clock arrival, must stay within the input's budget. No
# stage before this one times that: on the layout of the flow of commit
# 2b33dd2 the top met its own timing (+113.4 ps at u_partition_4/rst_n) and
# the rst_n budget (390 ps) was missed by 22.5 ps at SS, on the reset tree's
# long wires from u_reset.partition_rst_n[0] to the partitions in the west
# column.
#
# This stage measures every partition input at SS in functional mode, as
# the budget check does, and swaps the cells on the worst path to an input
# that is within eco_budget_margin of its budget, or over it, to their
# faster threshold voltage (RVT or LVT to SLVT). The flavors share one
# footprint, so no cell moves and no wire changes, and the extraction of the
# stage before stays valid. A swap is kept only while the least hold slack
# through the cell at SS stays above eco_budget_hold_floor; the final stage
# and sign-off time hold at FF. A database that covers every input budget by
# the margin is passed on unchanged. Output budgets are left to the check.
source flow/lib/common.tcl
source flow/lib/budgets.tcl

set source_stage 5_6_eco
set target_stage 5_7_eco
set eco_budget_corner SS
set eco_budget_margin 5.0
set eco_budget_hold_floor 50.0
set eco_budget_rounds 4

read_db $build_dir/$source_stage.odb
read_corner_libraries $eco_budget_corner

# Read the parasitics before the constraints too, so that the register that
# the port budgets count from is picked with the wires in
read_spef $build_dir/$source_stage.spef
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $build_dir/$source_stage.spef

set summary [open $build_dir/reports/eco_budget_summary.txt w]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "before func setup %.1f hold %.1f at %s" $setup_before $hold_before $eco_budget_corner]

# The input budgets and each partition's mean clock arrival
set budget_sdc constraints/hiz_partition_func.sdc
set view [macro_liberty hiz_partition $eco_budget_corner]
set insertion [expr {([clock_tree_path $view min_clock_tree_path] + [clock_tree_path $view max_clock_tree_path]) / 2.0}]
set partitions [get_cells -filter "ref_name == hiz_partition" *]
if {![llength $partitions]} {
    error "eco_budget: no hiz_partition instance"
}
set mean [dict create]
foreach partition $partitions {
    lassign [partition_clock_arrival $partition] early late
    dict set mean [get_full_name $partition] [expr {($late + $early) / 2.0 + $insertion}]
}
set inputs {}
foreach group [read_budgets $budget_sdc] {
    lassign $group group_name direction patterns budget_max budget_min
    if {$direction ne "input"} {
        continue
    }
    foreach partition $partitions {
        set name [get_full_name $partition]
        foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
            foreach pattern $patterns {
                if {[string match $pattern [get_property $pin lib_pin_name]]} {
                    lappend inputs [list $pin [dict get $mean $name] $budget_max $group_name]
                }
            }
        }
    }
}
if {![llength $inputs]} {
    error "eco_budget: no partition input matched a budget of $budget_sdc"
}
puts $summary "[llength $inputs] partition inputs with a budget, mean clock arrival from the clk pin plus [format %.1f $insertion] ps"

# The latest arrival at a pin less its partition's mean, and its path
proc late_arrival {pin mean} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path eq "NULL" || $path eq ""} {
            continue
        }
        set value [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value $path]
        }
    }
    return $worst
}

# The inputs within the margin of their budget, worst first
proc short_inputs {} {
    global inputs eco_budget_margin
    set short {}
    foreach input $inputs {
        lassign $input pin mean budget group
        set found [late_arrival $pin $mean]
        if {$found eq ""} {
            continue
        }
        set excess [expr {[lindex $found 0] - ($budget - $eco_budget_margin)}]
        if {$excess > 0} {
            lappend short [list $excess $pin $group $budget [lindex $found 0] $mean]
        }
    }
    return [lsort -real -decreasing -index 0 $short]
}

# The cells of a path's data part, from the pin back to its start register
# The path's pins run back through the clock network to the clock source, so
# the walk ends at the first register's clock pin, or at a port. Each cell is
# a pair of its timing and its database instance.
proc data_cells {path} {
    set cells {}
    set seen {}
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} {
            continue
        }
        if {[lsearch -exact $seen $db_inst] < 0} {
            lappend seen $db_inst
            lappend cells [list $inst $db_inst]
        }
        if {[get_property $pin is_register_clock]} {
            break
        }
    }
    return $cells
}

# The least hold slack through any output of a cell, in ps
proc cell_hold {inst} {
    set least ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        foreach path_end [find_timing_paths -through $pin -path_delay min] {
            set slack [get_property $path_end slack]
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
    }
    return $least
}

set swaps 0
set refused {}
for {set round 1} {$round <= $eco_budget_rounds} {incr round} {
    set short [short_inputs]
    if {![llength $short]} {
        break
    }
    set changed 0
    foreach item $short {
        lassign $item excess pin group budget arrival mean
        set found [late_arrival $pin $mean]
        foreach cell [data_cells [lindex $found 1]] {
            lassign $cell sta_inst inst
            set old [$inst getMaster]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$old getName] -> stem]} {
                continue
            }
            set new [[ord::get_db] findMaster ${stem}SL]
            if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
                continue
            }
            $inst swapMaster $new
            set hold [cell_hold $sta_inst]
            if {$hold ne "" && $hold < $eco_budget_hold_floor} {
                $inst swapMaster $old
                lappend refused [$inst getName]
                puts $summary [format "eco_budget: %s kept as %s, hold %.1f ps through it as %s" \
                    [$inst getName] [$old getName] $hold [$new getName]]
                continue
            }
            incr swaps
            incr changed
            puts $summary [format "eco_budget: round %d, %s %s -> %s (%s at %s, %.1f ps against %.1f)" \
                $round [$inst getName] [$old getName] [$new getName] $group [get_full_name $pin] $arrival $budget]
        }
    }
    if {!$changed} {
        break
    }
}

set short [short_inputs]
foreach item $short {
    lassign $item excess pin group budget arrival
    puts $summary [format "eco_budget: %s (%s) at %.1f ps against %.1f, within %.1f ps" \
        [get_full_name $pin] $group $arrival $budget $eco_budget_margin]
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "after %d swaps func setup %.1f hold %.1f at %s" $swaps $setup_after $hold_after $eco_budget_corner]

# Any input still over its budget, or timing made worse, fails the stage
set over {}
foreach item $short {
    lassign $item excess pin group budget arrival
    if {$arrival > $budget} {
        lappend over [get_full_name $pin]
    }
}
if {[llength $over]} {
    close $summary
    error "eco_budget: [llength $over] partition inputs still over their budget: [lrange $over 0 4]"
}
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
    close $summary
    error "eco_budget: timing worse after the swaps"
}
if {$swaps == 0} {
    puts $summary "eco_budget: every input budget covered, passed on unchanged"
    close $summary
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
    file mtime $build_dir/$target_stage.odb [clock seconds]
    exit
}
close $summary
write_db $build_dir/$target_stage.odb
