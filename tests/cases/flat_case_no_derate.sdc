# Small flat case without on-chip variation

source [file join [file dirname [info script]] flat_case.sdc]
unset_timing_derate
