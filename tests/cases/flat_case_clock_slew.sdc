# Small flat case with a clock path slew limit that no tree meets

source [file join [file dirname [info script]] flat_case.sdc]
set_max_transition -clock_path 1 [get_clocks clk]
