# Small flat case at a period that no path meets

source [file join [file dirname [info script]] flat_case.sdc]
create_clock -name clk -period 50 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_gate/GCLK]
