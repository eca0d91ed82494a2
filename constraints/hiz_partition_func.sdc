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
# captures each output in one. Each budget is what the top needs at that
# pin group, worst over the eight partitions, rounded up to 10 ps, and at
# least the first plan's 300 ps before an input and 500 ps after an output:
# measured by make budgets on the top's global-route database of trial 8
# (floorplan chapter, Port budgets). The partition keeps the rest of the
# period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Query interface
set query_inputs [get_ports {query_valid query_op query_addr* query_tmin* query_tmax* query_we}]
set_input_delay {*}$outside -max 300 $query_inputs
set_input_delay {*}$outside -min 20 $query_inputs
set_output_delay {*}$outside -max 500 [get_ports {verdict_valid verdict_code*}]
set_output_delay {*}$outside -min 0 [get_ports {verdict_valid verdict_code*}]

# Update interface
# The top needs 350.8 ps before update_valid, 455.0 ps before the address
# and depths, and 723.4 ps after update_ready, which reaches the depth
# channels' credit registers at the west end of the band.
set update_data [get_ports {update_addr* update_zmin* update_zmax*}]
set_input_delay {*}$outside -max 360 [get_ports update_valid]
set_input_delay {*}$outside -min 20 [get_ports update_valid]
set_input_delay {*}$outside -max 460 $update_data
set_input_delay {*}$outside -min 20 $update_data
set_output_delay {*}$outside -max 730 [get_ports update_ready]
set_output_delay {*}$outside -min 0 [get_ports update_ready]

# Status outputs
set_output_delay {*}$outside -max 500 [get_ports {hold busy}]
set_output_delay {*}$outside -min 0 [get_ports {hold busy}]

# Reset
# rst_n is the top's synchronized reset, driven from a register like data;
# the top needs 353.2 ps before the pin.
set_input_delay {*}$outside -max 360 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Scan ports
# The chain still loads scan_in and drives scan_out in this mode. scan_en
# gets a budget although it is held here, so that a session that frees it
# times its tree. The top needs 377.9 ps before scan_in.
set_input_delay {*}$outside -max 380 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
