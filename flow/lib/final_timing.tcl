# Final timing of one mode at one corner, in a session of its own
source flow/lib/common.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set name [string tolower $corner]
read_db $build_dir/6_final.odb
read_timing_libraries $corner

# Read the parasitics before the constraints too, so that the register that
# the port budgets count from is picked with the wires in
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

report_mode_timing $mode $build_dir/reports/final_${mode}_$name.txt
report_long_paths $build_dir/reports/final_${mode}_${name}_paths.txt 100
if {$mode eq "func"} {
    report_clock_skew -digits 1 > $build_dir/reports/final_clock_$name.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/final_clock_$name.txt
}
puts "final: $mode mode at $corner in $build_dir/reports/final_${mode}_$name.txt"
