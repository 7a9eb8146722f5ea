# Dragontail top, function mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# AXI clock
# Create axi_clk on the divider's gate output, since a clock on the phase register itself stops the tree builder.
# The gate passes every second clk pulse, so the clock is high for half a clk period in each 2500 ps.
set divider_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*" *] {
  if {[string match *u_clock_reset*u_axi_gate* [get_full_name $gate]]} {
    lappend divider_gate $gate
  }
}
if {[llength $divider_gate] != 1} {
  error "expected one clock gate u_clock_reset/u_axi_gate for axi_clk, found [llength $divider_gate]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

# Uncertainty on both clocks
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the clock gates' test enable low, as the integrator must in function.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off so that every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Shard pins
# The shard's timing view carries no transition limit on its pins, so the
# library's 320 ps is set on the whole design to cover them. Without it the
# top drove 563 shard inputs over 320 ps at SS (940 ps at worst, run t2), and
# only flat timing saw the slow edges.
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Ingress from the matching engine
set ingress_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Full-depth feed
set_output_delay {*}$core -max 560 [get_ports {fd_valid fd_data*}]
set_output_delay {*}$core -min 0 [get_ports {fd_valid fd_data*}]
set_input_delay {*}$core -max 560 [get_ports fd_ready]
set_input_delay {*}$core -min 0 [get_ports fd_ready]

# Top and top-five feeds
set shallow_outputs [get_ports {top_valid top_data* t5_valid t5_data*}]
set_output_delay {*}$core -max 680 $shallow_outputs
set_output_delay {*}$core -min 0 $shallow_outputs
set_input_delay {*}$core -max 680 [get_ports {top_ready t5_ready}]
set_input_delay {*}$core -min 0 [get_ports {top_ready t5_ready}]

# Divider phase
set_output_delay {*}$core -max 500 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# AXI4-Lite slave on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Asynchronous resets
# Both resets enter two-flop synchronizers at any time. Bound the wire to the first stages within one
# clk period so that the release keeps the stated reset lengths, and drop hold, which the synchronizers make moot.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Time the clear arcs of the synchronizer flops
# The fall of s_axi_aresetn clears the slave's five handshake outputs through the second stage of the axi_clk
# synchronizer, without a clock edge. Turn on the clear arcs, which the timer leaves out by default, so that the
# bound above covers this path and the timing view gets its arc. The 1000 ps output delay counts in, which leaves
# 250 ps from pin to port.
set sta_preset_clear_arcs_enabled 1

# Test ports
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan data moves only while scan_en is high, at the 10 ns shift period, and scan_en is held low in function.
# Give the scan ports eight core periods, so that the long routes to the shards need no repair at 800 MHz.
set_multicycle_path -setup 8 -from [get_ports scan_in*]
set_multicycle_path -hold 7 -from [get_ports scan_in*]

# The chain ends toggle with function data, but only a tester reads scan_out, and only while scan shifts.
set_multicycle_path -setup 8 -to [get_ports scan_out*]
set_multicycle_path -hold 7 -to [get_ports scan_out*]
