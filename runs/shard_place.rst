Shard placement
===============

Run place-2 (``make place-shard``, 8 threads) placed the shard with
``QUEUE_DEPTH`` = 5 and ``TIER_DEPTH`` = 5 and missed the plan's bound of
-62 ps at placement::

    wns -81.6 ps
    tns -1153.9 ps
    u_issue.own_from_bid_reg/QN (SDFHx1_ASAP7_75t_R)         98.2
    place9188/Y (BUFx6f_ASAP7_75t_R)   fanout 33             202.3
    place9181/Y (BUFx6f_ASAP7_75t_R)   fanout 43             364.4
    ...
    u_level_update.result_change_class[1]_reg/D             1260.6

The word selects of the update stage left one register each and reached 512
bits of level multiplexers through four buffer levels (330 ps) before the
compare and classification logic. The RTL now keeps one copy of the six
selects per level, and synthesis keeps the copies apart (``flow/synth.tcl``).
Run place-3 reached -43.7 ps, with the copies' own inputs now the worst
endpoints (-40.9 ps at ``u_issue.own_from_ask[5]_reg/D``).

Run place-4 moved the 149 delta-bus pins into the west quarter of the pin
edge, as the shard's input budget assumes (``doc/budgets.rst``), after the
floorplan check had failed on them::

    FAIL  delta_pins: 149 of 149 pins beyond 24.8 um of the west side

It reached -37.3 ps (TNS -712 ps) at 58.1% utilization after placement, with
53.0% at the floorplan, and the floorplan check passes all 26 items.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - LVT share
   * - place-2
     - -81.6
     - -1,154
     - 33,448
     - 1.4%
   * - place-3
     - -43.7
     - -2,569
     - 33,246
     - 2.4%
   * - place-4
     - -37.3
     - -712
     - 33,277
     - 2.5%

Not checked: the clock tree, hold, routing and everything after them.
