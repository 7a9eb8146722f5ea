# Small flat case with a port that the design does not have

source [file join [file dirname [info script]] flat_case.sdc]
set_output_delay 100 -clock clk [get_ports no_such_port]
