# Final stage
# Writes the final database, DEF and netlist before any extraction (which
# drops the router's patches), then extracts parasitics and reports timing
# in both modes at each corner, one corner a session, as sign-off times it.
source flow/lib/common.tcl
source flow/lib/finish_kit.tcl
source flow/$block/clock.tcl

# The last ECO stage's database: 5_5_eco, or 5_6_eco where the block has a
# hold ECO (flow/<block>/eco_hold.tcl)
set final_source [expr {[info exists ::env(FLOW_FINAL_SOURCE)] ? $::env(FLOW_FINAL_SOURCE) : "5_5_eco"}]
read_db $build_dir/$final_source.odb
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
# Leave taps, decaps and fillers out of the netlist: they have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# The LEF files of this block, for the GDS stream
set channel [open $build_dir/6_final.lefs w]
puts $channel [file normalize $tech_lef]
foreach vt $synth_vts {
    puts $channel [file normalize [cell_lef $vt]]
}
foreach macro $macros {
    puts $channel [file normalize [macro_lef $macro]]
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
file delete -force $build_dir/6_final.spef
write_spef $build_dir/6_final.spef
if {![file exists $build_dir/6_final.spef]} {
    error "final: extraction wrote no SPEF"
}
file delete -force $block.totCap

report_area $build_dir/reports/final_area.txt
report_vt_share $build_dir/reports/final_vt.txt
