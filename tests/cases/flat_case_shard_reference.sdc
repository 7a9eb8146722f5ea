# Small flat case with an output counted from a register inside a shard copy

source [file join [file dirname [info script]] flat_case.sdc]
set_output_delay 100 -clock clk -reference_pin [get_pins u_shard0/r_out/CLK] [get_ports out_data]
