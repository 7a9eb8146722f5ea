Shard port budgets
==================

Every signal port of the shard is synchronous to ``clk``, and each path across
its edge is split between the top and the shard. One set of budgets serves all
eight copies, so each figure below is set by the placement that is worst for
that interface. A budget is the external delay at the shard pin, counted from
the mean clock arrival at the shard's registers, exactly as
``signoff/shard.toml`` and ``constraints/shard_func.sdc`` give it. An input
budget is the time that the top takes before the pin, and an output budget is
the time that the top needs after it.

Floorplan
---------

The distances come from the planned floorplan, with the origin at the south-west
corner of the 436 x 535 um die and a 10 um margin to the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - shard n, north row (n = 0 to 3, R0)
     - x from 10 + 107n to 105 + 107n, y from 335 to 525, pins on y = 335
   * - shard n + 4, south row (MX)
     - the same x, y from 10 to 200, pins on y = 200
   * - spine
     - y from 200 to 335, centre line y = 267.5
   * - ingress register
     - west end of the spine, (20, 267.5)
   * - merge input registers, shard reset register
     - spine centre, (218, 267.5)

The shards are mirrored only about the x axis, so a pin keeps its x offset in
both rows. The delta bus and ``dlt_credit`` pins must lie in the west quarter of
the pin edge, within 24 um of the shard's west side, because ingress lies west
of every shard. The tier, order and reset pins may lie anywhere on the edge, so
their distances are taken to the far corner of the edge. A route is taken as
1.1 times its Manhattan length.

.. list-table::
   :header-rows: 1

   * - Trip
     - Worst placement
     - Manhattan (um)
     - Routed (um)
   * - ingress register to delta bus pin, and back for the credit
     - shard 3 or 7, x = 355
     - 335 + 67.5 = 402.5
     - 443
   * - shard pin to merge input registers, and back for ready, resync and reset
     - shards 0 and 4 at x = 10, or 3 and 7 at x = 426
     - 208 + 67.5 = 275.5
     - 303

Delay figures
-------------

All figures are for the SS corner, RVT cells, and come from the kit's SS
Liberty. A long wire is taken as repeated by ``BUFx8_ASAP7_75t_R`` every 100 um
on the platform's mean signal RC (32.3 ohm/um and 0.173 fF/um), where one stage
takes 97 ps in OpenSTA. On M6 the same stage takes 73 ps, so the figure of
1.0 ps/um leaves room for routes on lower layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - register clock to output (``DFFHQNx2_ASAP7_75t_R``, 4.5 fF)
     - 105 ps
   * - one gate level, or one buffer level of a fanout tree
     - 50 ps
   * - register setup (the library gives 10 ps, the rest covers scan flops)
     - 25 ps
   * - repeated wire
     - 1.0 ps/um
   * - clock skew between a top register and the shard's mean, the
       specification's skew limit
     - 100 ps
   * - a shard register away from the shard's own mean
     - 30 ps
   * - the shard's root clock gate ahead of the registers' mean
     - 150 ps
   * - late derate on every delay
     - 1.05
   * - setup uncertainty, taken from the period
     - 40 ps

Each path therefore has 1250 - 40 = 1210 ps. The top's need T and the shard's
need S are added up from the table, with the skew outside the derate. The slack
that remains, 1210 - T - S, is split evenly, so the budget is T plus half the
slack, rounded to 10 ps.

Derivation
----------

The paths behind each figure are these:

- ``dlt_valid`` leaves the ingress register through the shard select and the
  credit check (two gate levels). In the shard it enables the queue entry that
  the write pointer selects, and it opens the shard's root clock gate. The gate
  sits ahead of the shard's tree, so its enable must settle about 150 ps before
  the registers' mean arrival (the shard's tree has about 200 ps of insertion,
  of which the gate and its driver take about 50). The gate's path binds. The
  data bits go straight from the ingress register to the queue and need less.
- ``dlt_credit`` leaves a register beside the pin and ends in the credit counter
  of ingress (three gate levels).
- The tier records and the order floors leave registers beside the pins and
  end in the merge input registers through one gate.
- The ready inputs come from the merge through two gate levels and drive the
  load select of the tier head registers (three buffer levels).
- The resync pulses leave registers at the spine centre and open the root
  clock gate, like ``dlt_valid``.
- ``rst`` leaves its register at the spine centre and fans out over the shard's
  control flops across its 190 um (a four-level tree), which binds ahead of its
  path to the root gate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - T, top (ps)
     - S, shard (ps)
     - Budget (ns)
     - Top margin (ps)
     - Shard margin (ps)
   * - ``dlt_valid``, ``dlt_data``, ``dlt_tag``, ``dlt_seq_error``,
       ``dlt_marker``
     - in
     - 100 + 1.05 x (105 + 100 + 443) = 780
     - 150 + 1.05 x (50 + 20 + 100 + 25) = 355
     - 0.82
     - 40
     - 35
   * - ``dlt_credit``
     - out
     - 100 + 1.05 x (443 + 150 + 25) = 749
     - 30 + 1.05 x (105 + 50 + 20) = 214
     - 0.87
     - 121
     - 126
   * - ``top_*``, ``t5_*``, ``fd_*`` valid, data and tag, and the
       ``ord_*_floor`` outputs
     - out
     - 100 + 1.05 x (303 + 50 + 25) = 497
     - 30 + 1.05 x (105 + 50 + 50 + 20) = 266
     - 0.72
     - 223
     - 224
   * - ``top_ready``, ``t5_ready``, ``fd_ready``
     - in
     - 100 + 1.05 x (105 + 100 + 303) = 633
     - 30 + 1.05 x (50 + 20 + 50 + 150 + 50 + 25) = 392
     - 0.72
     - 87
     - 98
   * - ``ord_top_resync``, ``ord_t5_resync``
     - in
     - 100 + 1.05 x (105 + 303) = 528
     - 150 + 1.05 x (50 + 20 + 100 + 25) = 355
     - 0.69
     - 162
     - 165
   * - ``rst``
     - in
     - 100 + 1.05 x (105 + 303) = 528
     - 30 + 1.05 x (50 + 150 + 200 + 50 + 25) = 529
     - 0.60
     - 72
     - 81

The ready inputs would round to 0.73 ns. They share 0.72 ns with the tier
outputs because both sides keep more than 80 ps at that figure.

The delta bus is the tightest interface. If you place its pins anywhere on the
edge, the route to shard 3 grows to 521 um, T becomes 862 ps, and the two
sides would be 7 ps short, so the pin rule above is a condition of these budgets.
The floorplan check in ``scripts/floorplan_check.tcl`` holds the shard's pins to
it.

Hold
----

Every minimum budget is 0 ns. The shard meets hold for inputs that change no
earlier than its mean clock arrival, and its outputs change no earlier than
that. The top must keep its side of that bargain where its launch clock runs
earlier than the shard's, which is most likely at the nearest placements
(shards 1, 2, 5 and 6 for the merge, 0 and 4 for ingress). Hold across the edge
is closed in flat timing over both levels.

Scan shift
----------

In shift every shard port has 4.0 ns in and out against the 10 ns shift clock.
The top's test ports carry 3.0 ns, and the route from the south pins at
(218, 0) to the far corner of a north shard's edge is 1.1 x (208 + 335) = 597
um. With a port buffer (50 ps) and the skew, the top takes
3000 + 100 + 1.05 x (597 + 50) = 3779 ps before a shard pin.

In function scan data does not move, because ``scan_en`` is held low. The top
gives its scan ports a nominal 0.5 ns and eight core periods (the 10 ns shift
period), so that the routes to the shards need no repair at 800 MHz. The shard
times its scan ports against the nominal 0.5 ns in one cycle, so that its
timing views keep the scan arcs through which the top is timed.
