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

Idle power on the finished layouts
----------------------------------

After the shard's select copies and buffer entries (43c1af4), the script
matched only 72.9% of r3's register outputs to RTL registers and stopped.
Synthesis packs a tier buffer's entries into one vector and widens the level
memory into words, and ea910f0 maps both to their RTL bits (99.5% of the
top's and 99.9% of the shard's register outputs now match; the rest are scan
lockup latches). With both levels, the script now judges the subsystem and
prints each level as information (c47affb). On r3's shard and t2's top, both
final databases, with wires estimated from placement:

.. code-block:: text

    level          full load mW        idle mW     ratio    limit  verdict
    shard                5.7978         0.3414     5.89%      15%  (PASS, information)
    dragontail          12.3012         2.0729    16.85%      15%  (FAIL, information)
    subsystem           58.6834         4.8041     8.19%      15%  PASS

The top's idle share is mostly its clock network (1.29 of 2.07 mW idle),
which runs ungated to the root gates and the merges' free registers. The
SRAMs and glitches are left out as before.
