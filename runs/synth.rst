First synthesis and the queue depth
===================================

The first synthesis (run synth-1, ``make synth-shard synth-dragontail``, SS
Liberty, RVT) was made with ``QUEUE_DEPTH`` = 8 and four records per tier in
the shard. The first placement of that shard (place-1) reached -35.5 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Buffers
     - Cell area (um2)
   * - shard
     - 31,843
     - 5,869
     - 6,224
     - 4,070
   * - top
     - 22,015
     - 7,056
     - 3,671
     - 3,606

The shard is 27% over the plan's estimate of 25,000 cells. The rule is to set
``QUEUE_DEPTH`` once, within 4 to 16, to come nearest the estimate, which
points at 4. A depth of 4 misses the throughput goal, though: the bench's
``+test=rotation`` measured 800 deltas per 1,000 cycles at depth 4 and 1,000
at depths 5, 6 and 7 (see ``throughput.rst``). The depth was therefore set to
5, the smallest that meets the goal.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``, ``TIER_DEPTH``
     - Shard cells
     - Flops
   * - 8, 4 (synth-1)
     - 31,843
     - 5,869
   * - 5, 5 (after)
     - 31,967
     - 6,186

The tier buffers grew at the same time, for the reason in ``throughput.rst``,
so the two changes nearly cancel. No run was made with depth 8 and five
records per tier, so the queue's own share is estimated from the flops: three
entries of 124 bits, about 370 flops and their multiplexers. The shard's
planned size is corrected to about 32,000 cells, within its ceiling of 50,000.
