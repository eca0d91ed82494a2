# Top settings

# Synthesis
set top_module hiz
set macros {hiz_partition droop_sensor}
set synth_vts {LVT RVT SLVT}
set clock_period_ps 1000
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Macro views
# The partition views are the partition run's own, next to this block's
# build folder. The sensor views are written by hand.
set partition_views [file dirname $::env(FLOW_BUILD)]/hiz_partition/views
set macro_views [dict create \
    hiz_partition [dict create \
        lef $partition_views/hiz_partition.lef \
        SS $partition_views/hiz_partition_ss.lib \
        FF $partition_views/hiz_partition_ff.lib] \
    droop_sensor [dict create \
        lef views/droop_sensor.lef \
        SS views/droop_sensor_ss.lib \
        TT views/droop_sensor_tt.lib \
        FF views/droop_sensor_ff.lib]]

# Floorplan
set channel_um 8.64
set edge_margin_um 4.32
set south_margin_um 4.32
set north_margin_um 4.32
set row_inset_um 0.54
set partition_halo_um 0.54
set sensor_keepout_um 4.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set pin_layer M7

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set m7_strap {width 0.544 spacing 0.352 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.0 pitch 5.2 offset 1.0}
set m9_strap {width 1.6 spacing 1.0 pitch 5.2 offset 1.0}
set sensor_m6_strap {width 0.288 spacing 0.96 pitch 2.496 offset 1.0}
set sensor_m7_strap {width 0.544 spacing 1.0 pitch 3.2 offset 1.0}
set bump_pitch_um {30.0 32.0}
set bump_size_um 16.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
# Global routing runs up to M8 with no capacity there, so that it routes
# the south-edge ports over the partitions on M7 (set_global_route_layers
# in flow/lib/common.tcl)
set global_route_top_layer M8
set clock_wire_layer M5

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_um 10.0
set scan_stitch stitch_top_scan_chains

# Placement
# At 0.55 the band's logic formed two clusters beside the sensor, where 81%
# of the router's markers lay (run 909f0ca), while the band has about ten
# times the area that the top's cells need. A lower target spreads them.
set place_density 0.40
set max_fanout 24
