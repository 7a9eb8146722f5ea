Runs
====

Each row is one run that decided something. Slack is setup at the SS corner
with 5% OCV and 40 ps uncertainty on ideal clocks, read from the stage's own
report (``build/LEVEL/reports/``). Hold, global-route overflow and DRC are not
reached yet, since no run has a clock tree or routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-1
     - shard, top
     - synthesis
     -
     -
     -
     -
     -
     - 31,843 and 22,015
     - ``synth.rst``
   * - place-1
     - shard
     - detailed placement
     - -35.5
     - -576
     - not reached
     - not reached
     - not reached
     - about 33,000
     - ``synth.rst``
   * - bench-1
     - both
     - testbench
     -
     -
     -
     -
     -
     -
     - ``throughput.rst``
   * - place-2
     - shard
     - detailed placement
     - -81.6
     - -1,154
     - not reached
     - not reached
     - not reached
     - 33,448
     - ``shard_place.rst``
   * - power-1
     - shard
     - detailed placement
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - place-3
     - shard
     - detailed placement
     - -43.7
     - -2,569
     - not reached
     - not reached
     - not reached
     - 33,246
     - ``shard_place.rst``
   * - place-4
     - shard
     - detailed placement
     - -37.3
     - -712
     - not reached
     - not reached
     - not reached
     - 33,277
     - ``shard_place.rst``
   * - top-1
     - top
     - detailed placement
     - -665.7
     - -2,497,105
     - not reached
     - not reached
     - not reached
     - 74,360
     - ``top_place.rst``

   * - top-2
     - top
     - global placement
     - -643.4
     - -311,694
     - not reached
     - not reached
     - not reached
     - 38,578 after synthesis
     - ``top_place.rst``

   * - top-3
     - top
     - detailed placement
     - -251.5
     - -88,764
     - not reached
     - not reached
     - not reached
     - 67.1% of the core with the shards
     - ``top_place.rst``

``shard_place.png`` is the placed shard of run place-4, and
``top_place.png`` the placed top of run top-3.
