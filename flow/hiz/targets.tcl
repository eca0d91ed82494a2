# Top floorplan and scan targets

# Outline
# The die follows the partition outline and snaps to a 1.728 x 4.32 um grid,
# so its width to height is held to 2:1 within 10%, which a partition that
# grows or shrinks by a few percent stays inside.
set aspect_range {1.8 2.2}
set max_channel_um 12.0

# Cell mix of the top's own cells; make vt-share adds the partitions
set max_slvt_pct 28

# Partitions in index order: row, column and orientation
set macro_master hiz_partition
set macro_grid {
    {south 0 R0} {south 1 R0} {south 2 R0} {south 3 R0}
    {north 0 MX} {north 1 MX} {north 2 MX} {north 3 MX}
}

# Sensor and keep-out
set sensor_master droop_sensor
set sensor_columns {1 2}
set sensor_keepout_um 4.0
set sensor_keepout_layers {M1 M2 M3}

# Pins, west to east on each edge
set signal_pin_layer M7
set south_pin_order {
    depth0_valid depth0_data depth0_credit
    depth1_valid depth1_data depth1_credit
    raster_valid raster_data raster_ready
    pixel_valid pixel_data pixel_ready
    alarm_droop
}
set north_pin_order {
    scan_in[0] scan_out[0] scan_in[4] scan_out[4]
    scan_in[1] scan_out[1] scan_in[5] scan_out[5]
    rst_n clk scan_en
    scan_in[2] scan_out[2] scan_in[6] scan_out[6]
    scan_in[3] scan_out[3] scan_in[7] scan_out[7]
}

# Supplies
# VDD_SNS must reach the sensor alone and share no metal with VDD.
set supply_nets {VDD VSS VDD_SNS}
set supply_pin_layer M9
set sensor_supply_net VDD_SNS
set sensor_supply_pin VDD_SNS
set separate_supplies {VDD VDD_SNS}

# Scan
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_flop_pattern SDFHx*
set plain_flop_pattern DFFHQN*

# Routing layers
set max_routing_layer M7
set max_supply_layer M9
set macro_max_layer M6
