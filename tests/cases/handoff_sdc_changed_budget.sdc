# Bad case for make handoff-bad: the top's stand-alone functional constraints at SS
# with the raster inputs' budget at 401 ps, 1 ps over the signed 400 ps. The port
# timing check must fail on it.

# hiz functional mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan held off
# Functional mode never shifts, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set outside [list -clock clk -reference_pin [get_pins {u_output_queue.gen_entry[7].stored_word[211]$_DFF_P_/CLK}]]

# Raster input
set raster_inputs [get_ports {raster_valid raster_data[*]}]
set_input_delay {*}$outside -max 401 $raster_inputs
set_input_delay {*}$outside -min 0 $raster_inputs
set_output_delay {*}$outside -max 400 [get_ports raster_ready]
set_output_delay {*}$outside -min 0 [get_ports raster_ready]

# Pixel output
set pixel_outputs [get_ports {pixel_valid pixel_data[*]}]
set_output_delay {*}$outside -max 450 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs
set_input_delay {*}$outside -max 450 [get_ports pixel_ready]
set_input_delay {*}$outside -min 0 [get_ports pixel_ready]

# Depth return
set depth_inputs [get_ports {depth0_valid depth0_data[*] depth1_valid depth1_data[*]}]
set depth_outputs [get_ports {depth0_credit depth1_credit}]
set_input_delay {*}$outside -max 550 $depth_inputs
set_input_delay {*}$outside -min 0 $depth_inputs
set_output_delay {*}$outside -max 550 $depth_outputs
set_output_delay {*}$outside -min 0 $depth_outputs

# Droop alarm
set_output_delay {*}$outside -max 500 [get_ports alarm_droop]
set_output_delay {*}$outside -min 0 [get_ports alarm_droop]

# Scan ports
# The specification budgets the scan ports in shift mode only. Here scan_in
# reaches only SI pins, which capture nothing while scan_en is held low, and
# each port keeps 200 ps so that its paths stay timed. With 500 ps, the
# unbuffered pin wire from scan_in[p] over a south partition to that
# partition's scan_in pin missed by up to 50.8 ps (trial 6 at global route).
# scan_en gets a budget although it is held here, so that a session that
# frees it times its tree.
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous reset
# rst_n is asserted at any time and released through the synchronizer, so it
# has no clock of its own. Its paths to the synchronizer's asynchronous pins
# are bounded to one period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# A change of rst_n has no hold relation to clk, because the synchronizer
# releases the core and the assertion acts at once.
set_false_path -hold -from [get_ports rst_n]
