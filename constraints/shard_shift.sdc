# Book shard, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The book memories have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Force the clock gates open so that every flop shifts on clk.
set_case_analysis 1 [get_ports scan_mode]

# Select the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Every port from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Tier outputs and order floors
# They hold for their function budgets in shift too, since the hold paths
# across the shard's edge are the same in both modes.
set_output_delay {*}$core -min -40 [get_ports {top_valid top_data* top_tag* fd_valid fd_data* fd_tag* ord_top_floor* ord_t5_floor* ord_fd_floor*}]
set_output_delay {*}$core -min -45 [get_ports {t5_valid t5_data* t5_tag*}]
