# hiz_partition scan shift mode
# Times in ps, capacitances in fF.

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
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

# Scan held on
# Every flop shifts in this mode, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain
# scan_en gets a budget although it is held here, so that a session that
# frees it times the change between shift and capture. The top's own scan_in
# budget is 2500 ps, and its wire to the partition's pin adds up to 128.3 ps
# (SS, release 1.0). The minimum delays are the functional mode's, since the
# top's registers change the pins as early in both modes.
set_input_delay {*}$outside -max 2650 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min -10 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 2500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Functional ports
# The tester holds them between captures. They keep half the shift period,
# so that every path still has a bound, and the functional mode's minimum
# delays.
set query_inputs [get_ports {query_*}]
set_input_delay {*}$outside -max 2500 $query_inputs
set_input_delay {*}$outside -min -20 $query_inputs
set update_data [get_ports {update_addr* update_zmin* update_zmax*}]
set_input_delay {*}$outside -max 2500 $update_data
set_input_delay {*}$outside -min -20 $update_data
set_input_delay {*}$outside -max 2500 [get_ports update_valid]
set_input_delay {*}$outside -min 10 [get_ports update_valid]
set_input_delay {*}$outside -max 2500 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set verdict_outputs [get_ports {verdict_*}]
set_output_delay {*}$outside -max 2500 $verdict_outputs
set_output_delay {*}$outside -min -40 $verdict_outputs
set_output_delay {*}$outside -max 2500 [get_ports {update_ready hold busy}]
set_output_delay {*}$outside -min 0 [get_ports {update_ready hold busy}]
