# Book shard, function mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The book memories have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Hold the clock gates' test enable low, as the integrator must in function.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off so that every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the shard's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Delta bus from ingress and credit return
set delta_inputs [get_ports {dlt_valid dlt_data* dlt_tag* dlt_seq_error dlt_marker*}]
set_input_delay {*}$core -max 800 $delta_inputs
set_input_delay {*}$core -min 0 $delta_inputs
set_output_delay {*}$core -max 750 [get_ports dlt_credit]
set_output_delay {*}$core -min 0 [get_ports dlt_credit]

# Tier outputs to the merge input registers
# The outputs hold for 40 ps after the mean arrival (45 ps on the top-five
# tier), because the merge's arrival registers are clocked up to 51 ps after
# the shards' mean at SS and only 27 ps after it at FF, so no single figure
# lets both sides keep a hold budget of zero (doc/budgets.rst).
set_output_delay {*}$core -max 600 [get_ports {top_valid top_data* top_tag*}]
set_output_delay {*}$core -min -40 [get_ports {top_valid top_data* top_tag*}]
set_output_delay {*}$core -max 630 [get_ports {t5_valid t5_data* t5_tag*}]
set_output_delay {*}$core -min -45 [get_ports {t5_valid t5_data* t5_tag*}]
set_output_delay {*}$core -max 620 [get_ports {fd_valid fd_data* fd_tag*}]
set_output_delay {*}$core -min -40 [get_ports {fd_valid fd_data* fd_tag*}]
set_input_delay {*}$core -max 600 [get_ports top_ready]
set_input_delay {*}$core -max 580 [get_ports t5_ready]
set_input_delay {*}$core -max 640 [get_ports fd_ready]
set_input_delay {*}$core -min 0 [get_ports {top_ready t5_ready fd_ready}]

# Order floors and tier resync
set floors [get_ports {ord_top_floor* ord_t5_floor* ord_fd_floor*}]
set_output_delay {*}$core -max 660 $floors
set_output_delay {*}$core -min -40 $floors
set resyncs [get_ports {ord_top_resync ord_t5_resync}]
set_input_delay {*}$core -max 730 $resyncs
set_input_delay {*}$core -min 0 $resyncs

# Synchronous reset from the top
set_input_delay {*}$core -max 890 [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports rst]

# Test ports
# Scan data moves only in shift, and the top relaxes these ports in function. Time them here against a
# nominal 500 ps all the same, so that the shard's timing views keep their scan arcs for the top.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
