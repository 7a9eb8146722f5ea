# Leave the read slot in place on a transfer
s/read_slot <= read_slot ^ taken;/read_slot <= read_slot;/
