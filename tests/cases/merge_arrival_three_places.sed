s/assign ready_next\[i\] = held < 2'd2 || (held == 2'd2 \&\& feed_was_ready);/assign ready_next[i] = held < 2'd3;/
