Throughput with runs of eight deltas per shard
==============================================

The bench's ``+test=rotation`` sends eight deltas to one shard, then eight to
the next, round the shards, one offered per cycle with every feed ready (run
bench-1, ``build/tb/build.sh``, then the bench binary with ``+test=rotation``).
With five finished records per tier and shard (four in the shard and one at
the merge) it failed::

    FIGURE rotation_per_kcycle 727
    BENCH FAIL edge 2333: runs of eight on each shard took 727 deltas per 1000 cycles, below 995

A trace of the merge showed every shard's buffers full and the feed taking the
oldest shard's records only every second cycle. The offered load equals the
feeds' capacity, so an early delay leaves a backlog that never drains, and
each shard's run is queued before its turn. A shard finishes a record every
two cycles, and a delta cannot start without a place for its full-depth
record, so a shard that holds P records when its turn comes must make the
rest at one per cycle, which needs P of about seven.

The merge also kept one input register per shard behind a registered ready,
so one shard could send only every second cycle. It now holds a front and a
spare register per shard. The tier buffer depth was then varied:

.. list-table::
   :header-rows: 1

   * - Places per tier and shard
     - ``rotation_per_kcycle``
   * - 5 (4 + 1)
     - 727
   * - 6 (4 + 2)
     - 900
   * - 7 (5 + 2)
     - 1,000

``TIER_DEPTH`` is 5. With it, ``QUEUE_DEPTH`` 4 gave 800 and 5 gave 1,000, so
the queue depth is 5. All twelve runs then passed under ``signoff run
signoff/dragontail.toml --only design,bench`` in 28 s, with
``bench_ingress_per_kcycle`` 1000, ``bench_instrument_per_kcycle`` 500 and
``bench_latency_cycles`` 7.
