# Dragontail top, scan shift mode

# Shift clock
# The divider's gate is held open in shift, so clk reaches the AXI registers too and no axi_clk is created.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Force the clock gates open so that every flop shifts on clk.
set_case_analysis 1 [get_ports scan_mode]

# Select the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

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

# Every port but the resets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n s_axi_aresetn}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$core -max 3000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Asynchronous resets
# Both resets reach only the asynchronous pins of their two-flop synchronizers, in shift as in function, and
# the synchronizers stay out of the chains. Bound their wire and drop hold, as the function constraints do.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The clear arcs from s_axi_aresetn to the AXI handshake outputs stay untimed in shift, unlike function. The pin
# is held high while scan shifts and captures, and the 3000 ps output delay would leave the path no time.
