# Partition port budgets, read from the partition's signed constraints
# Shared by the budget check (scripts/boundary_budgets.tcl) and the top's
# budget ECO stage (flow/hiz/eco_budget.tcl), so that both hold the top to the
# very numbers that the partition is signed off against. A group is one target
# of set_input_delay or set_output_delay: a [get_ports {...}] or a variable set
# to one. Each group needs a -max and a -min, and a line that sets a port delay
# in any other form is an error.

proc port_patterns {text} {
    if {[regexp {^\[get_ports \{([^\}]+)\}\]$} $text -> patterns] || [regexp {^\[get_ports ([^\s\[\]\{\}]+)\]$} $text -> patterns]} {
        return $patterns
    }
    return ""
}

proc read_budgets {file} {
    if {![file readable $file]} {
        error "budgets: cannot read $file"
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set variables [dict create]
    set groups [dict create]
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> variable target]} {
            set patterns [port_patterns $target]
            if {$patterns eq ""} {
                error "budgets: $file line $number: cannot read the ports in '$line'"
            }
            dict set variables $variable $patterns
            continue
        }
        if {![regexp {set_(input|output)_delay} $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) (.+)$} $line -> direction side value target]} {
            error "budgets: $file line $number: cannot read the budget in '$line'"
        }
        if {[regexp {^\$(\w+)$} $target -> variable]} {
            if {![dict exists $variables $variable]} {
                error "budgets: $file line $number: \$$variable is not set to ports above"
            }
            set name $variable
            set patterns [dict get $variables $variable]
        } else {
            set patterns [port_patterns $target]
            if {$patterns eq ""} {
                error "budgets: $file line $number: cannot read the ports in '$line'"
            }
            set name [join $patterns ","]
        }
        set key [list $direction $name]
        if {[dict exists $groups $key $side]} {
            error "budgets: $file line $number: a second -$side for $name"
        }
        dict set groups $key patterns $patterns
        dict set groups $key $side $value
    }
    set port_groups {}
    dict for {key group} $groups {
        lassign $key direction name
        foreach side {max min} {
            if {![dict exists $group $side]} {
                error "budgets: $file has no -$side $direction delay for $name"
            }
        }
        lappend port_groups [list $name $direction [dict get $group patterns] [dict get $group max] [dict get $group min]]
    }
    if {![llength $port_groups]} {
        error "budgets: $file sets no port budget"
    }
    return $port_groups
}

# The partition's clock tree path from its view
# The view gives the earliest and latest register clock arrivals inside the
# partition as min_clock_tree_path and max_clock_tree_path on clk. Their
# midpoint stands in for the mean that the partition's budgets count from.
proc clock_tree_path {liberty type} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "budgets: no rising $type in $liberty"
    }
    return $value
}

# The earliest and latest rising arrival at a partition's clock pin, in ps
# A partition's mean clock arrival is taken midway between them plus the
# midpoint of its view's clock tree paths.
proc partition_clock_arrival {partition} {
    set clock_pin [get_pins -of_objects $partition -filter "lib_pin_name == clk"]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "budgets: no clock arrival at [get_full_name $partition]/clk"
    }
    return [list $early $late]
}
