# Write a new record into the entry on the port
s/assign write_slot = read_slot ^ output_count\[0\];/assign write_slot = read_slot;/
