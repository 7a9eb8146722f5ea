# Wrong pin side for the shard
set target(shard,pin_side) north
