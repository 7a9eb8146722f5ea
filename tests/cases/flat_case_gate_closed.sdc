# Small flat case with the clock gate held shut

source [file join [file dirname [info script]] flat_case.sdc]
set_case_analysis 0 [get_pins u_axi_gate/ENA]
