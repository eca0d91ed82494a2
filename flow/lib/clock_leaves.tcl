# Clock leaf splitting

# Leaves wider than a limit, as {buffer sinks axis span} in database units
# A leaf is a clock buffer whose loads are all registers or lockup latches.
proc wide_leaves {limit_um} {
    set design [ord::get_db_block]
    set limit [expr {round($limit_um * [$design getDbUnitsPerMicron])}]
    set found {}
    foreach buffer [block_instances BUF*] {
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match SDFH* $master] && ![string match DLL* $master]} {
                set sinks {}
                break
            }
            lassign [$iterm getAvgXY] found_xy x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks] < 2} {
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set span [expr {max($width, $height)}]
        if {$span > $limit} {
            lappend found [list $buffer $sinks [expr {$width >= $height ? 1 : 2}] $span]
        }
    }
    return $found
}

# Split the leaves that are wider than a limit
# The tree builder can cluster a gated net's registers along the band into
# leaves far wider than the diameter that it is given: in trial 6 one leaf
# of the skid register's gate spanned 120 um, and its far registers saw
# 103.8 ps of clock slew at TT (at most 60). Each such leaf gets copies of
# its buffer, fed from the same net, one for each slice of its registers and
# lockup latches along its longer side, so the depth stays the same. A slice
# spans at most the limit: slices of equal count left a far register with the
# others in a trial on the partition's ECO database. The
# clock-tree stage also moves the first buffer to its slice; the ECO stage,
# which locks the cells it keeps, would leave it where it is.
proc split_wide_leaves {limit_um {move_first 1}} {
    set design [ord::get_db_block]
    set limit [expr {round($limit_um * [$design getDbUnitsPerMicron])}]
    set split 0
    foreach leaf [wide_leaves $limit_um] {
        lassign $leaf buffer sinks axis span
        set sinks [lsort -integer -index $axis $sinks]

        # Cut the sorted sinks wherever a slice would grow past the limit, so
        # that a far register gets a slice of its own
        set groups {}
        set group {}
        set start ""
        foreach sink $sinks {
            set position [lindex $sink $axis]
            if {$start ne "" && $position - $start > $limit} {
                lappend groups $group
                set group {}
                set start ""
            }
            if {$start eq ""} {
                set start $position
            }
            lappend group $sink
        }
        lappend groups $group
        set feed [[$buffer findITerm A] getNet]
        set slice 0
        foreach group $groups {
            set centre_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
            set centre_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]] / [llength $group])}]
            if {$slice == 0} {
                incr slice
                if {$move_first} {
                    $buffer setLocation $centre_x $centre_y
                }
                continue
            }
            while {[$design findInst clkbuf_split_[$buffer getId]_$slice] ne "NULL"} {
                incr slice
            }
            set name clkbuf_split_[$buffer getId]_$slice
            set copy [odb::dbInst_create $design [$buffer getMaster] $name]
            set copy_net [odb::dbNet_create $design clknet_split_[$buffer getId]_$slice]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $centre_x $centre_y
            $copy setPlacementStatus PLACED
            incr slice
        }
        set slices [llength $groups]
        puts [format "clock: leaf %s spans %.1f um, split in %d" [$buffer getName] [expr {$span / double([$design getDbUnitsPerMicron])}] $slices]
        incr split
    }
    puts "clock: $split leaves split"
    return $split
}
