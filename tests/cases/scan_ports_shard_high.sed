# Scan outputs of the shard driven high in the RTL
s/^  assign scan_out = '0;$/  assign scan_out = '1;/
