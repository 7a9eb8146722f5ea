# Small flat case, function mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_gate/GCLK]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the gate's test enable low
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in_data]
set_load 4 [all_outputs]

# Ports
# The input changes late enough after the edge to cover the tree at every corner.
set_input_delay -max 300 -clock clk [get_ports in_data]
set_input_delay -min 200 -clock clk [get_ports in_data]
set_output_delay 100 -clock clk [get_ports out_data]
set_output_delay 100 -clock axi_clk [get_ports axi_out]

# Clock path slew, loose enough for every corner
set_max_transition -clock_path 200 [all_clocks]
