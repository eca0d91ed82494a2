# Stand-alone hand-off constraints
source flow/lib/common.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set signed $::env(HANDOFF_SDC_SIGNED)
set constraints $::env(HANDOFF_SDC_READ)
set figures $::env(HANDOFF_SDC_FIGURES)
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $signed $constraints] {
    if {![file isfile $file]} {
        error "handoff: $file is missing"
    }
}

# Read the layout and one corner's libraries
read_db $build_dir/6_final.odb
foreach vt $synth_vts {
    foreach liberty [cell_liberty $corner $vt] {
        read_liberty $liberty
    }
}
if {[info exists ::env(HANDOFF_MACRO_LIBERTY)] && $::env(HANDOFF_MACRO_LIBERTY) ne ""} {
    foreach liberty $::env(HANDOFF_MACRO_LIBERTY) {
        read_liberty $liberty
    }
} else {
    foreach macro $macros {
        read_liberty [macro_liberty $macro $corner]
    }
}
foreach macro $macros {
    if {![llength [get_lib_cells -quiet */$macro]]} {
        error "handoff: no timing view of $macro was read"
    }
}

# Time the routed layout as the final stage does
# The parasitics are read before the constraints as well, so that
# at_mean_arrival picks its register with the wires in.
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
puts "handoff: reading $constraints at $corner"
read_sdc $constraints

# Free scan_en in shift mode, as the final stage does, so that the registers
# behind the clock gates are timed
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set channel [open $signed]
set signed_text [read $channel]
close $channel

# Find each port group of the signed constraints
# A group is the target of a set_input_delay or set_output_delay line, a
# variable that the constraints set to get_ports, or get_ports itself.
set groups {}
foreach line [split $signed_text \n] {
    if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
        continue
    }
    if {[regexp {\s\$(\w+)\s*$} $line -> variable]} {
        set target "\$$variable"
        set definitions [regexp -all -inline -line "^set $variable (\\\[get_ports .*\\\])\\s*\$" $signed_text]
        if {[llength $definitions] != 2} {
            error "handoff: \$$variable is set [expr {[llength $definitions] / 2}] times to get_ports in $signed"
        }
        set expression [lindex $definitions 1]
    } elseif {[regexp {\s(\[get_ports .*\])\s*$} $line -> expression]} {
        set target $expression
    } else {
        error "handoff: no port group in this line of $signed: $line"
    }
    if {![dict exists $groups $direction,$target]} {
        dict set groups $direction,$target [list $direction $target $expression]
    }
}
if {![dict size $groups]} {
    error "handoff: no set_input_delay or set_output_delay in $signed"
}

# Worst slack of some paths, none when every one is unconstrained
proc worst_slack {paths} {
    set worst ""
    foreach path_end $paths {
        set slack [$path_end slack]
        if {abs($slack) > 1e-3} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f [sta::time_sta_ui $worst]]
}

# Time each group
set channel [open $figures w]
puts $channel "level $block"
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "constraints $constraints"
puts $channel "direction\ttarget\tports\tsetup_ps\thold_ps"
dict for {key group} $groups {
    lassign $group direction target expression
    set ports [eval [string range $expression 1 end-1]]
    if {![llength $ports]} {
        error "handoff: $target finds no port"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_slack [find_timing_paths $side $ports -path_delay max -group_path_count 1]]
    set hold [worst_slack [find_timing_paths $side $ports -path_delay min -group_path_count 1]]
    puts $channel "$direction\t$target\t[llength $ports]\t$setup\t$hold"
    puts "handoff: $direction $target, [llength $ports] ports, worst setup slack $setup, hold $hold (ps)"
}
puts $channel "end"
close $channel
puts "handoff: wrote $figures"

# Write the constraints with the picked register written in
# This comes last, so that make sees no output of a session that failed.
if {[info exists ::env(HANDOFF_SDC_WRITE)] && $::env(HANDOFF_SDC_WRITE) ne ""} {
    set lines [split [string trimright $signed_text \n] \n]
    set source_lines [lsearch -all -exact $lines "source /opt/signoff/sdc.tcl"]
    set outside_lines [lsearch -all -regexp $lines {^set outside \[at_mean_arrival \w+\]$}]
    if {[llength $source_lines] != 1 || [llength $outside_lines] != 1} {
        error "handoff: $signed has [llength $source_lines] lines that source sdc.tcl and [llength $outside_lines] that set outside, not one of each"
    }
    regexp {at_mean_arrival (\w+)} [lindex $lines $outside_lines] -> clock

    set picked [array names ::clock_arrival::chosen $clock,*]
    if {[llength $picked] != 1} {
        error "handoff: at_mean_arrival picked [llength $picked] registers for $clock in $signed"
    }
    set pin [string range [lindex $picked 0] [string length $clock,] end]
    if {[regexp {[{}\\]} $pin]} {
        error "handoff: $pin has a character that braces do not quote"
    }

    # Check that the name finds the same pin again
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1 || $found ne $::clock_arrival::chosen([lindex $picked 0])} {
        error "handoff: get_pins {$pin} finds [llength $found] pins, not the one that at_mean_arrival picked"
    }
    puts "handoff: port budgets of $clock count from $pin at $corner"

    # Pick again with every register clocked
    # In shift mode scan_en was held at 1 while the constraints were read, and
    # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
    # so the pick above left out the registers behind the gates. Sign-off
    # clocks them, and the file names its pick as well when the two differ.
    set again [lindex [at_mean_arrival $clock] end]
    set note {}
    if {[get_full_name $again] ne $pin} {
        set arrivals {}
        foreach register [list $found $again] {
            set rising [::clock_arrival::at_vertex [lindex [$register vertices] 0] rise 1]
            lappend arrivals [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
        }
        set shift [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
        set note [list \
            "# OpenSTA clocks no register behind a clock gate whose SE is held at 1. A tool that" \
            "# clocks them, as sign-off does, picks [get_full_name $again]," \
            [format "# whose clock arrives %.1f ps %s." [expr {abs($shift)}] [expr {$shift < 0 ? "earlier" : "later"}]]]
        puts "handoff: with every register clocked, at_mean_arrival picks [get_full_name $again] ([format %+.1f $shift] ps)"
    }

    set literal "set outside \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set lines [lreplace $lines [lindex $outside_lines 0] [lindex $outside_lines 0] $literal]
    set lines [lreplace $lines [lindex $source_lines 0] [lindex $source_lines 0]]
    foreach line $lines {
        if {![string match "#*" [string trimleft $line]] && [regexp {sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
            error "handoff: a line of $signed still needs sdc.tcl: $line"
        }
    }

    set output $::env(HANDOFF_SDC_WRITE)
    set channel [open $output w]
    puts $channel "# Stand-alone constraints, generated by scripts/handoff_sdc.tcl from $signed"
    puts $channel "# on $build_dir/6_final.odb with $build_dir/6_final.spef. The reference pin is"
    puts $channel "# the register clock pin that at_mean_arrival $clock picked at $corner."
    foreach line $note {
        puts $channel $line
    }
    puts $channel ""
    puts $channel [join $lines \n]
    close $channel
    puts "handoff: wrote $output"
}
