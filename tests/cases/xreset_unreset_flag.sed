# Leave the write data flag out of the AXI slave's reset
/^      write_data_held <= 1'b0;$/d
