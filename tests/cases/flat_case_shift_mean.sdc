# Small flat case, scan shift mode with the ports from the mean clock arrival

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Force the clock gate open
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in_data]
set_load 4 [all_outputs]

# Ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [get_ports in_data]
set_input_delay {*}$core -min 200 [get_ports in_data]
set_output_delay {*}$core 3000 [get_ports {out_data axi_out}]
