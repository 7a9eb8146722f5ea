# Shard preparation for a miter

# flatten with the memories as flops
hierarchy -check -top shard
proc
flatten
memory
opt_clean

# Turn every clock gate into an enable on the free clock. An ICG latches
# ENA | SE while the clock is low, so its registers load on exactly the edges
# at whose low phase the gate was open, as a register enabled by ENA | SE.
formalff -declockgate
chformal -remove
opt_clean

# bring the memory boxes out as shard ports
expose -evert -sep __ t:ram_port
opt_clean

# bring out the nets that the miter's invariants read
expose w:bid_lo_word w:bid_hi_word w:ask_lo_word w:ask_hi_word
expose w:u_conflate.stamp_tag w:u_conflate.stamp_seq w:queue_valid w:candidate_valid w:top_dirty_any w:t5_dirty_any
expose w:reset w:update_delta w:update_reread w:update_side w:update_valid w:record_valid w:write_valid
expose w:u_issue.bid_written w:u_issue.ask_written
expose w:u_tier_out.u_top_fifo.stored w:u_tier_out.u_t5_fifo.stored w:u_tier_out.u_fd_fifo.stored
expose w:own_from_bid w:own_from_ask w:other_from_bid w:other_from_ask
expose w:u_tier_out.top_request w:u_tier_out.t5_now w:u_tier_out.t5_later w:u_tier_out.ask_valid

# stop on any latch, memory or box left behind
select -assert-none t:$dlatch t:$mem* t:$memrd* t:$memwr* t:ram_port
