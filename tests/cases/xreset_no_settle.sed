# Feed the slave's controls to the core without the settle mask
s/^\(  assign core_ingress_enable = ingress_enable\) || axi_settling;$/\1;/
s/^\(  assign core_counter_clear = counter_clear\) \&\& !axi_settling;$/\1;/
s/^\(  assign core_error_clear = error_clear\) \&\& !axi_settling;$/\1;/
