s/assign gate_enable\[ARRIVAL_GATE + i\] = shard_ready\[i\] \&\& arrival_floor_held\[i\];/assign gate_enable[ARRIVAL_GATE + i] = arrival_floor_held[i];/
