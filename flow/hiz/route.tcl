# Top routing settings

# Take the repeater chains out before the repair
# Each repair since placement split the long port nets again at its own
# estimate, and in trial 7 the five repeaters from depth1_valid to its arrival
# register stood at x = 83, 142, 93, 144 and 78 um before the register at
# 179 um, about 330 um of wire where 110 would do (-180.4 ps at global route).
# The repeaters of every signal net go, so that the first repair on the global
# routes lays each chain out once.
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^wire\d+$} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
    }
    lappend repeaters [$inst getName]
}
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}
puts "grt: [llength $repeaters] repeaters taken out"
