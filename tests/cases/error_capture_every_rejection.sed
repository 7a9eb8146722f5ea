# Capture every rejection, not only the first
s/assign gate_enable\[COUNTERS\] = error_clear || (rejected_held \&\& !captured);/assign gate_enable[COUNTERS] = error_clear || rejected_held;/
