# Leave the reset out of the gate enable, so an idle shard sees no reset edge
s/assign control_enable = reset || ord_top_resync/assign control_enable = ord_top_resync/
