# Write the global-route estimate of every net as SPEF
# The estimate is the one that the global-route stage's final report times
# (the platform's wire RC, not a block's grt_wire_scale), so that
# scripts/wire_ratio.py can set it beside the extraction after detailed
# routing.
source flow/lib/common.tcl
read_db $build_dir/5_1_grt.odb
read_timing_libraries SS
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt_estimate.spef
if {![file exists $build_dir/5_1_grt_estimate.spef]} {
    error "estimate_spef: no SPEF written"
}
puts "estimate_spef: wrote $build_dir/5_1_grt_estimate.spef"
