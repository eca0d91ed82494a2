# Flat timing of the top and its partitions

source flow/lib/kit.tcl
source scripts/timing_report.tcl
suppress_msg 1212

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sensor_liberty $::env(FLAT_SENSOR_LIBERTY)
require_files [list $top_netlist $top_spef $partition_netlist $partition_spef $sensor_liberty]
file mkdir $out
set results [open $out/results.txt w]
puts $results "corner $corner"
puts $results "mode $mode"

# Read the libraries of one corner
puts "flat: $mode at $corner, reading Liberty"
foreach vt {LVT RVT SLVT} {
    foreach liberty [cell_liberty $corner $vt] {
        read_liberty $liberty
    }
}
read_liberty [macro_liberty fakeram_256x64]
read_liberty $sensor_liberty

# Link both levels
puts "flat: reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design hiz
set partitions [lsort [lmap cell [get_cells * -filter "ref_name == hiz_partition"] {get_full_name $cell}]]
if {![llength $partitions]} {
    error "flat: no instance of hiz_partition in $top_netlist"
}
puts $results "partitions [llength $partitions]"
puts "flat: partitions $partitions"

# Read the parasitics of each level before the constraints too, so that the
# register that the port budgets count from is picked with the wires in, as
# sign-off and the flow's own stages pick it. Picked without them, on the
# top laid out by the flow of commit 2b33dd2, the reference register's late
# arrival at SS was 573.2 ps, against 551.9 ps for the register picked with
# the wires in, so every input path read 21.3 ps worse.
proc read_parasitics {} {
    global top_spef partition_spef partitions
    puts "flat: reading $top_spef [elapsed]"
    read_spef $top_spef
    foreach instance $partitions {
        puts "flat: reading $partition_spef for $instance"
        read_spef -path $instance $partition_spef
    }
}
read_parasitics

# Read the mode's constraints as the flow's final timing does
set ::clock_tree_built 1
puts "flat: reading constraints/hiz_$mode.sdc [elapsed]"
read_sdc constraints/hiz_$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Free scan_en in shift mode, because OpenSTA passes no clock edge through an
# ICG whose SE is held at 1 and would leave the gated registers untimed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Derate the SRAMs as the partition's constraints do. The top's constraints
# see the partition as a macro and have no such line.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Read the parasitics again after the constraints, whose loads and drivers
# reach a net's reduced model only when it is read after them
read_parasitics

# Check the annotation
puts "flat: checking the annotation [elapsed]"
report_parasitic_annotation -report_unannotated > $out/annotation.txt
puts $results "annotation [annotation_counts $out/annotation.txt]"

# Report the whole design
puts "flat: timing $mode at $corner [elapsed]"
write_slack_summary $results
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.txt

# Report paths across a partition's boundary
puts "flat: paths across the boundary [elapsed]"
set boundary_inputs {}
set boundary_outputs {}
foreach pin [get_pins -of_objects [get_cells $partitions]] {
    set name [get_full_name $pin]
    if {[regexp {/clk$} $name]} continue
    switch [get_property $pin direction] {
        input { lappend boundary_inputs $pin }
        output { lappend boundary_outputs $pin }
    }
}
puts $results "boundary_pins [llength $boundary_inputs] [llength $boundary_outputs]"
write_boundary_paths $results $boundary_inputs $boundary_outputs 500
report_checks -through $boundary_inputs -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $out/boundary_setup.txt
report_checks -through $boundary_outputs -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $out/boundary_setup.txt
report_checks -through $boundary_inputs -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 > $out/boundary_hold.txt
report_checks -through $boundary_outputs -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $out/boundary_hold.txt

# Report the sensor's pins
puts "flat: paths of the sensor [elapsed]"
write_sensor_paths $results u_sensor $out/sensor_paths.txt
puts $results "end"
close $results
puts "flat: wrote $out/results.txt [elapsed]"
