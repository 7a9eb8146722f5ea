# Drop the record on the port at a resync too
s/count_next = 2'(port_valid \&\& !port_ready);/count_next = '0;/
