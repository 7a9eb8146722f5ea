# Leave the bus transfer out of the gate enable, so the edge that takes a delta into an idle shard is lost
s/    \.late(dlt_valid),/    .late(1'b0),/
