# Let the feed's ready open the output entries' gates
s/assign output_load = head != '0 \&\& output_open \&\& !resync;/assign output_load = head != '0 \&\& (output_open || port_ready) \&\& !resync;/
