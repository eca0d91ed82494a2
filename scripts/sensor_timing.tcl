# Sensor interface timing of the top alone

source flow/lib/kit.tcl
source scripts/timing_report.tcl

set corner $::env(SENSOR_CORNER)
set mode $::env(SENSOR_MODE)
set out $::env(SENSOR_OUT)
set top_netlist $::env(SENSOR_TOP_NETLIST)
set top_spef $::env(SENSOR_TOP_SPEF)
set partition_liberty $::env(SENSOR_PARTITION_LIBERTY)
set sensor_liberty $::env(SENSOR_LIBERTY)
require_files [list $top_netlist $top_spef $partition_liberty $sensor_liberty]
file mkdir $out
set results [open $out/results.txt w]
puts $results "corner $corner"
puts $results "mode $mode"

# Read the libraries of one corner, with the partition as its Liberty view
puts "sensor: $mode at $corner, reading Liberty"
foreach vt {LVT RVT SLVT} {
    foreach liberty [cell_liberty $corner $vt] {
        read_liberty $liberty
    }
}
read_liberty $partition_liberty
read_liberty $sensor_liberty

# Link the top
puts "sensor: reading $top_netlist"
read_verilog $top_netlist
link_design hiz

# Read the mode's constraints as the flow's final timing does
set ::clock_tree_built 1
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

# Read the parasitics after the constraints, whose loads and drivers reach a
# net's reduced model only when it is read after them
read_spef $top_spef

# Report the sensor's pins
puts "sensor: timing $mode at $corner"
write_slack_summary $results
write_sensor_paths $results u_sensor $out/sensor_paths.txt
puts $results "end"
close $results
puts "sensor: wrote $out/results.txt"
