# ASAP7 kit files for the routing and finishing stages
# Kept apart from kit.tcl, which the earlier stages hash.

# Filler cells after detailed routing, as the platform lists them, in every
# threshold voltage flavor, because the filler must match the implant of the
# cells beside it (DPL-0050): decaps first, then plain fill
set filler_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavor
    }
}

# Extraction rules for the routed layout
set rcx_rules $platform_dir/rcx_patterns.rules

# KLayout technology file and the cell layouts for the GDS
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
