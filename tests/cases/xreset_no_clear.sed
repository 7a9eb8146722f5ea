# Drive the slave's ports straight from its registers
s/^\(  assign s_axi_[a-z]*ready = [a-z]*ready\) \&\& !axi_clear;$/\1;/
s/^\(  assign s_axi_[a-z]valid = [a-z]valid\) \&\& !axi_clear;$/\1;/
