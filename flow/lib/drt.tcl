# Detailed routing stage
# Routes the globally routed database along its guides, inserts filler
# cells, and saves the routed database.
source flow/lib/common.tcl
source flow/lib/finish_kit.tcl

read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} {
    error "drt: the database holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A block may cap the router's passes in flow/<block>/detail_route.tcl
if {[file exists flow/$block/detail_route.tcl]} {
    source flow/$block/detail_route.tcl
}
if {![info exists detailed_route_iterations]} {
    set detailed_route_iterations 64
}

# Write the markers after every pass, so that a run stopped part-way still
# shows where its markers lie
detailed_route -output_drc $build_dir/reports/drt_drc.rpt \
    -output_maze $build_dir/reports/drt_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter $detailed_route_iterations -verbose 1

# Keep the routing before the fill, which a later failure would lose
write_db $build_dir/5_2_route_unfilled.odb

# The kit's technology LEF has no antenna rules, so this finds nothing.
check_antennas -report_file $build_dir/reports/drt_antennas.rpt

# Fill the rows after routing, so that filler cells take no pin access
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/drt_check.rpt

set violations 0
if {[file exists $build_dir/reports/drt_drc.rpt]} {
    set channel [open $build_dir/reports/drt_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
puts "drt: $violations router violations left"
set channel [open $build_dir/reports/drt_summary.txt w]
puts $channel "router_violations $violations"
close $channel
write_db $build_dir/5_2_route.odb
