# Small flat case in shift with the clock gate's arcs to GCLK disabled

source [file join [file dirname [info script]] flat_case_shift.sdc]
set_disable_timing -from CLK -to GCLK [get_cells u_axi_gate]
