# Small flat case with more hold uncertainty than any path has

source [file join [file dirname [info script]] flat_case.sdc]
set_clock_uncertainty -hold 400 [all_clocks]
