# Keep both entries through a resync
s/count_next = 2'(port_valid \&\& !port_ready);/count_next = output_count - 2'(taken);/
