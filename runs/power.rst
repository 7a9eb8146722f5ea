Idle power of the shard
=======================

Run power-1 (``scripts/power_ratio.sh --levels shard``) read the workload and
idle activity of the bench into the placed shard at SS, standard cells only,
with an ideal clock network::

    shard    full load 2.070 mW    idle 1.024 mW    49.5%    limit 15%    FAIL

About 1,000 flops of the delta queue's storage sat on the shard's free clock
and toggled their clock pins in every idle cycle. Each queue entry now has its
own clock gate, enabled by its write. Measured again on the shard of
place-4::

    shard    full load 1.0068 mW    idle 0.1127 mW    11.20%    limit 15%    PASS

The figures leave out the SRAMs (typical view only), the clock tree, which
does not exist yet, and glitches. They are estimates until the tree is built.
The top has not been measured on a placed database with its present RTL.
