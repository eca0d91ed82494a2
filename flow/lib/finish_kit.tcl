# ASAP7 kit files for the routing and finishing stages
# Kept apart from kit.tcl, which the earlier stages hash.

# Filler cells after detailed routing, as the platform lists them, in the
# RVT flavor, the kit's highest threshold: decaps first, then plain fill
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Extraction rules for the routed layout
set rcx_rules $platform_dir/rcx_patterns.rules

# KLayout technology file and the cell layouts for the GDS
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
