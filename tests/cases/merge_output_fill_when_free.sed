# Fill the second entry whenever it is free, as the earlier trial did
s/output_open <= count_next == '0 || (count_next == 2'd1 \&\& port_ready);/output_open <= count_next != 2'd2;/
