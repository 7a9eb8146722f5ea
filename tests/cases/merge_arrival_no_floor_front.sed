s/assign front_valid\[i\] = input_valid\[i\] || floor_held\[i\];/assign front_valid[i] = input_valid[i];/
