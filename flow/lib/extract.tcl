# Extract parasitics from a routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so the session that extracts never writes the database.
source flow/lib/common.tcl
source flow/lib/finish_kit.tcl

set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
file delete -force $build_dir/$stage.spef
write_spef $build_dir/$stage.spef
if {![file exists $build_dir/$stage.spef]} {
    error "extract: extraction wrote no SPEF"
}
file delete -force $block.totCap
puts "extract: wrote $build_dir/$stage.spef"
