# The top's own scan outputs driven high in the RTL
s/^  assign scan_out\[CHAINS-1:SHARDS\*SHARD_CHAINS\] = '0;$/  assign scan_out[CHAINS-1:SHARDS*SHARD_CHAINS] = '1;/
