# hiz_partition functional mode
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

# The SRAM has only a typical view, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan held off
# Functional mode never shifts, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The top drives every input from a register and captures every output in
# one, both close to the pin, and drives the clock from its tree. The views
# are written without the clock's driving cell, which the timing model
# would count into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
# The top drives each input from a register in the central band and
# captures each output in one. Each budget covers what the top needs at that
# pin group, worst over the eight partitions and over the slow and fast
# corners, with at least 10 ps to spare, rounded to 10 ps, and is at least the
# first plan's 300 ps before an input and 500 ps after an output. The top's
# needs were measured by make budgets on the routed and extracted top of
# release 1.0 (floorplan chapter, Port budgets). The partition keeps the rest
# of the period. The minimum delays hold at both corners: an input's -min is
# the earliest the top changes it after the mean, an output's -min is minus
# the time for which the top needs it held after the mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Query interface
# The top's query registers change query_we as early as 1.7 ps before the
# mean at FF (20.2 ps after it at SS), and need verdict_code held 22.1 ps
# after the mean at SS (14.8 ps at FF).
set query_inputs [get_ports {query_valid query_op query_addr* query_tmin* query_tmax* query_we}]
set_input_delay {*}$outside -max 300 $query_inputs
set_input_delay {*}$outside -min -20 $query_inputs
set verdict_outputs [get_ports {verdict_valid verdict_code*}]
set_output_delay {*}$outside -max 500 $verdict_outputs
set_output_delay {*}$outside -min -40 $verdict_outputs

# Update interface
# The top needs 338.5 ps before update_valid, 434.8 ps before the address
# and depths, and 668.1 ps after update_ready, which reaches the depth
# channels' credit registers at the west end of the band (SS). At FF the
# depths change as early as 11.3 ps after the mean on the routed 1.0 top and
# 0.6 ps before it on trial 11's, and update_valid 25.7 ps after it.
set update_data [get_ports {update_addr* update_zmin* update_zmax*}]
set_input_delay {*}$outside -max 360 [get_ports update_valid]
set_input_delay {*}$outside -min 10 [get_ports update_valid]
set_input_delay {*}$outside -max 460 $update_data
set_input_delay {*}$outside -min -20 $update_data
set_output_delay {*}$outside -max 730 [get_ports update_ready]
set_output_delay {*}$outside -min 0 [get_ports update_ready]

# Status outputs
set_output_delay {*}$outside -max 500 [get_ports {hold busy}]
set_output_delay {*}$outside -min 0 [get_ports {hold busy}]

# Reset
# rst_n is the top's synchronized reset, driven from one register to all
# eight partitions; the top needed 357.0 ps before the pin on the routed 1.0
# top and 377.9 ps on trial 11's, whose reset register is clocked later (SS).
set_input_delay {*}$outside -max 390 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Scan ports
# The chain still loads scan_in and drives scan_out in this mode. scan_en
# gets a budget although it is held here, so that a session that frees it
# times its tree. The top needs 350.2 ps before scan_in (SS), and changes it
# as early as 19.8 ps after the mean on the routed 1.0 top and 5.0 ps after it
# on trial 11's (FF).
set_input_delay {*}$outside -max 380 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min -10 [get_ports {scan_en scan_in}]
# The top captures scan_out in a lockup latch that is open while the clock is
# low, so the edge that closes the capture is the rising edge one period
# after the launch, the edge that this output delay counts from. The top
# needs 288.7 ps before that edge at SS (180.3 ps at FF); against the
# latch's opening edge it would need 760.4 ps, but data that arrives after
# the opening edge passes through the open latch, and the top times the
# borrowed time on the latch's own output paths.
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
