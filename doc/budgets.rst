Shard port budgets
==================

Every signal port of the shard is synchronous to ``clk``, and each path across
its edge is split between the top and the shard. One set of budgets serves all
eight copies, so each figure below is set by the placement that is worst for
that interface. A budget is the external delay at the shard pin, counted from
the mean clock arrival at the shard's registers, exactly as
``signoff/shard.toml`` and ``constraints/shard_func.sdc`` give it. An input
budget is the time that the top takes before the pin, and an output budget is
the time that the top needs after it. A minimum budget is the earliest change
that each side allows the other.

The first budgets were estimated from the planned floorplan, as the next
sections show. The budgets in use were derived again from the parts that
each side took in release 1.1, over all eight copies, three corners and both
modes (see Budgets from the measured parts).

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
     - 210 ps
   * - late derate on every delay
     - 1.05
   * - setup uncertainty, taken from the period
     - 40 ps

Each path therefore has 1250 - 40 = 1210 ps. The top's need T and the shard's
need S are added up from the table, with the skew outside the derate. The slack
that remains, 1210 - T - S, is split evenly, so the budget is T plus half the
slack, rounded to 10 ps.

First estimate
--------------

Four things set a budget:

- the wire from the shard's pins to the farthest partner register over the
  eight placements, from the floorplan table above;
- the clock insertion at both ends, taken as the specification's skew limit
  of 100 ps between a top register and the shard's mean arrival, and at the
  shard's end 30 ps for a register away from that mean, or 210 ps for the
  root clock gate, which is clocked ahead of the mean;
- 5% OCV on every delay but the skew terms;
- 40 ps of setup uncertainty, taken from the period.

The budgets hold only for edges within the library's 320 ps at the shard's
pins. The shard's timing view has scalar setup and hold arcs and no
transition limit on its pins, so the top's sign-off would not see a slow
edge, and the top's constraints therefore set 320 ps on the whole design
(``set_max_transition``). Without that limit, run t2 drove 563 shard inputs
over 320 ps at SS, and one of them, ``u_shard0``'s reset at 681.9 ps, missed
setup in flat timing.

The paths behind each figure are these:

- ``dlt_valid`` leaves the ingress register through the shard select and the
  credit check (two gate levels). In the shard it enables the queue entry that
  the write pointer selects, and it opens the shard's root clock gate. The gate
  sits ahead of the shard's tree, so its enable must settle about 210 ps before
  the registers' mean arrival. The shard's tree of run r2 reaches the gate's
  clock pin at 91 ps and the registers at a mean of 302 ps at SS, and the
  first estimate of 150 ps made the shard miss the gate by 23.7 ps at its tree.
  The gate's path binds. The data bits go straight from the ingress register
  to the queue and need less.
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
     - Wire (um)
     - T, top (ps)
     - S, shard (ps)
     - Budget (ns)
     - Top margin (ps)
     - Shard margin (ps)
   * - ``dlt_valid``, ``dlt_data``, ``dlt_tag``, ``dlt_seq_error``,
       ``dlt_marker``
     - in
     - 443
     - 100 + 1.05 x (105 + 100 + 443) = 780
     - 210 + 1.05 x (50 + 20 + 100 + 25) = 415
     - 0.79
     - 10
     - 5
   * - ``dlt_credit``
     - out
     - 443
     - 100 + 1.05 x (443 + 150 + 25) = 749
     - 30 + 1.05 x (105 + 50 + 20) = 214
     - 0.87
     - 121
     - 126
   * - ``top_*``, ``t5_*``, ``fd_*`` valid, data and tag, and the
       ``ord_*_floor`` outputs
     - out
     - 303
     - 100 + 1.05 x (303 + 50 + 25) = 497
     - 30 + 1.05 x (105 + 50 + 50 + 20) = 266
     - 0.72
     - 223
     - 224
   * - ``top_ready``, ``t5_ready``, ``fd_ready``
     - in
     - 303
     - 100 + 1.05 x (105 + 100 + 303) = 633
     - 30 + 1.05 x (50 + 20 + 50 + 150 + 50 + 25) = 392
     - 0.72
     - 87
     - 98
   * - ``ord_top_resync``, ``ord_t5_resync``
     - in
     - 303
     - 100 + 1.05 x (105 + 303) = 528
     - 210 + 1.05 x (50 + 20 + 100 + 25) = 415
     - 0.66
     - 132
     - 135
   * - ``rst``
     - in
     - 303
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

Budgets from the measured parts
-------------------------------

Release 1.1 showed that the first estimate did not hold at every copy. The
top took up to 772.9 ps of the 600 ps reset budget, because the shard reset
register sits at the spine centre and its buffered net runs up to 300 um to
the outer copies, and 717.4 ps of the 660 ps budget of ``u_shard0``'s
``ord_*`` inputs. On the outputs the top's part of hold was below zero at
most copies, so the minimum budget of zero was not the contract that flat
timing met.

Each maximum budget is therefore set from the largest part that each side
took in release 1.1 over the eight copies, the three corners and both modes,
as the table of flat timing below gives them. The room between the top's
largest part T and the period less the shard's largest part S is split
evenly, so the budget is T + (1250 - T - S) / 2, rounded to 10 ps. All
largest parts are at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - T, top (ps)
     - S, shard (ps)
     - Budget (ns)
     - Top margin (ps)
     - Shard margin (ps)
   * - ``dlt_*``
     - in
     - 753.0 (``u_shard3``)
     - 406.0 (``u_shard6``)
     - 0.80
     - 47.0
     - 44.0
   * - ``dlt_*``
     - out
     - 544.3 (``u_shard7``)
     - 300.4 (``u_shard6``)
     - 0.75
     - 205.7
     - 199.6
   * - ``top_*``
     - in
     - 416.0 (``u_shard0``)
     - 456.5 (``u_shard6``)
     - 0.60
     - 184.0
     - 193.5
   * - ``top_*``
     - out
     - 425.9 (``u_shard0``)
     - 466.8 (``u_shard4``)
     - 0.60
     - 174.1
     - 183.2
   * - ``t5_*``
     - in
     - 396.8 (``u_shard7``)
     - 490.0 (``u_shard7``)
     - 0.58
     - 183.2
     - 180.0
   * - ``t5_*``
     - out
     - 503.8 (``u_shard3``)
     - 494.1 (``u_shard5``)
     - 0.63
     - 126.2
     - 125.9
   * - ``fd_*``
     - in
     - 434.0 (``u_shard3``)
     - 407.8 (``u_shard4``)
     - 0.64
     - 206.0
     - 202.2
   * - ``fd_*``
     - out
     - 450.8 (``u_shard3``)
     - 459.8 (``u_shard7``)
     - 0.62
     - 169.2
     - 170.2
   * - ``ord_*``
     - in
     - 717.4 (``u_shard0``)
     - 500.7 (``u_shard6``)
     - 0.73
     - 12.6
     - 19.3
   * - ``ord_*``
     - out
     - 392.0 (``u_shard7``)
     - 329.9 (``u_shard6``)
     - 0.66
     - 268.0
     - 260.1
   * - ``rst``
     - in
     - 772.9 (``u_shard0``)
     - 249.1 (``u_shard0``)
     - 0.89
     - 117.1
     - 110.9

The ``ord_*`` inputs keep the least room, 31.9 ps in all, because the
resync pulses leave the merges at the spine centre for the outer copies and
open the shard's root clock gate, which sits ahead of its tree. The shard's
outputs now carry their hold buffers (see below), which adds a few ps to
their setup parts, well inside the margins above.

The minimum budgets of the inputs stay at zero. At FF the top's part of the
delta bus is 8.3 ps at ``u_shard4`` and the shard's part 37.0 ps at
``u_shard6``, and the other inputs leave more on both sides. On the outputs
no figure serves every corner. The merge's arrival registers are clocked
later than the shards' mean arrival, by more at SS than at FF, so the top
needs an output to hold for up to 51.2 ps at SS (``t5_*`` at ``u_shard1``),
while the shard holds it for as little as 29.9 ps at FF (``ord_*`` at
``u_shard3``). Both sides therefore change. Each output group gets the mean
of the two figures as its minimum budget, rounded up to 5 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Shard's smallest part (ps)
     - Top's smallest part (ps)
     - Minimum budget (ns)
   * - ``dlt_credit``
     - 52.2 at FF
     - 43.3 at TT
     - 0
   * - ``top_*``
     - 30.9 at FF
     - -44.4 at SS
     - -0.040
   * - ``t5_*``
     - 38.6 at FF
     - -51.2 at SS
     - -0.045
   * - ``fd_*``
     - 35.6 at FF
     - -39.6 at SS
     - -0.040
   * - ``ord_*`` floors
     - 29.9 at FF
     - -46.2 at SS
     - -0.040

The shard must then hold each tier output and floor for 40 ps after its
mean arrival (45 ps on the top-five tier) at every corner. Its constraints
set the budget as a negative minimum output delay in both modes, so the
shard's flow repairs hold on its outputs and its sign-off holds it there.
The top must take no less than -40 ps (-45 ps) at every corner.
``flow/abstract.tcl`` makes the top's flow hold to that: in the
fastest-path view that the top's flow reads for hold, no output arc is later
than the hold requirement that the shard's own constraints set at the pin,
which is the shard's mean arrival from the clock pin plus the budget and the
10 ps of hold uncertainty. The top's flow then repairs hold against the
budget and not against the shard's own margin over it. The top's sign-off
still reads the slowest-path view, with the shard's arcs as laid out.

Run b1 built the shard alone with these budgets (runs/release.rst). Its
sign-off passes every check but ``record``, with setup +4.9 ps at SS, from
``dlt_tag[2]`` to ``u_tier_out.ord_top_floor[2]_reg``, and hold +12.7 ps at
FF, against +34.5 ps and +10.2 ps in release 1.1. In release 1.1's flat
timing the shard's part of the delta bus kept 44.0 ps under the new budget.
The two figures come from different layouts, and b1's path carries a hold
buffer of 28.9 ps on ``dlt_tag[2]``, which the zero minimum budget of these
inputs asks for, so the gap is not the difference of the two timers on one
path. Run rel6 built both levels with these budgets from RTL, and its
shard is b1's to the figure. Its flat timing is in the table below. The CTS
stage of b1 inserted 1,434 hold buffers against release 1.1's
1,375, so the output hold budgets cost 59 buffers in the shard.

The figures are given to the shard's sign-off in ``signoff/shard.toml`` and
to its constraints in ``constraints/shard_func.sdc`` and
``constraints/shard_shift.sdc``. The top has no constraint of its own at the
shard's pins, and flat timing judges both sides of every budget.

Flat timing against the budgets
-------------------------------

``make flat-timing`` times both levels flat with each copy's extracted
parasitics and writes, for every copy, port group, corner and mode, the
worst setup path and the worst hold path. Each worst path is split at the
copy's pins into the shard's part and the top's part, both counted from the
copy's own mean clock arrival at its flops, as the budgets are:

- On the way out, the shard's part is the time from that mean to the output
  of its last cell before the pin, plus the uncertainty, which the shard's
  constraints also charge. The top's part is the rest of the period less the
  slack.
- On the way in, the top's part is the time from that mean to the input of
  the shard's first cell behind the pin. The shard's part is the rest.

The wire across the pin therefore counts to the top. For setup the shard's
part is held to the period less the budget, and the top's part to the budget,
so the two margins add up to the slack. For hold the top's part is held to
the minimum budget and the shard's part to its negative. ``make
flat-timing`` fails when either side's part is outside its budget at any
copy, port group, corner or mode, and it writes every part to
``budget_parts.csv`` in its output folder. ``make check-flat-rejects`` shows
it failing on a small case with a setup budget below the top's part and with
a hold budget beyond the shard's (``tests/cases/flat_budgets_setup.toml``
and ``tests/cases/flat_budgets_hold.toml``).

The table below is written by ``scripts/flat_timing.sh``. It shows setup at
SS in function and, for hold, each side's smallest part over every corner
and mode. The script fails when a copy, a port group with a budget or the SS
or FF session is missing. It
keeps the table also as ``budget_table.csv`` and ``budget_table.rst`` in its
output folder. When the runs change, you regenerate the block between the
markers without timing again::

    scripts/flat_timing.sh --summarize --reports timing --budget-table \
      --out build/flat/timing \
      --source "run rel6 at 0f57ad3" --doc doc/budgets.rst

All figures are in ps. Budget gives the minimum and the maximum. Setup is
the worst slack at SS, and its Shard and Top are the parts of the same path.
Hold is the worst slack over every corner and mode, and its Shard and Top are
each side's smallest part, which may come from different paths and corners.
The table is run rel7, the layout of the current RTL, built with the
budgets above like rel6 before it (runs/release.rst). It is not a release,
and 44 of its parts are outside their budgets.

.. flat table begin

.. Written by scripts/flat_timing.sh --budget-table from run rel7 at 6e794d6.

========  =========  ===  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget   Setup  Shard  Limit  Top    Limit  Hold   Shard  Limit  Top    Limit
========  =========  ===  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   0/800    324.8  417.5  450    507.7  800    81.4   37.1   0      44.3   0
u_shard0  ``dlt_*``  out  0/750    478.5  268.3  500    503.2  750    156.9  46.8   0      110.0  0
u_shard0  ``fd_*``   in   0/640    523.8  384.3  610    341.8  640    145.5  45.8   0      99.7   0
u_shard0  ``fd_*``   out  -40/620  353.2  452.7  630    444.1  620    54.1   50.9   40     3.2    -40
u_shard0  ``top_*``  in   0/600    430.3  462.7  650    357.0  600    150.1  43.1   0      107.0  0
u_shard0  ``top_*``  out  -40/600  397.7  442.1  650    410.2  600    69.0   45.3   40     23.7   -40
u_shard0  ``t5_*``   in   0/580    458.7  478.2  670    313.1  580    133.9  42.7   0      91.3   0
u_shard0  ``t5_*``   out  -45/630  440.9  544.9  620    264.2  630    70.4   41.6   45     28.8   -45
u_shard0  ``ord_*``  in   0/730    183.3  474.7  520    591.9  730    186.0  53.9   0      132.1  0
u_shard0  ``ord_*``  out  -40/660  642.6  257.6  590    349.8  660    68.7   36.8   40     31.9   -40
u_shard0  ``rst``    in   0/890    250.8  258.0  360    741.2  890    381.9  55.8   0      326.1  0
u_shard1  ``dlt_*``  in   0/800    435.7  423.1  450    391.1  800    112.1  37.3   0      74.8   0
u_shard1  ``dlt_*``  out  0/750    578.9  279.1  500    392.0  750    116.0  49.5   0      66.5   0
u_shard1  ``fd_*``   in   0/640    605.5  388.1  610    256.4  640    106.7  47.3   0      59.4   0
u_shard1  ``fd_*``   out  -40/620  402.1  456.0  630    391.9  620    45.3   42.2   40     3.1    -40
u_shard1  ``top_*``  in   0/600    527.6  471.1  650    251.3  600    106.9  46.5   0      60.3   0
u_shard1  ``top_*``  out  -40/600  462.6  452.2  650    335.2  600    47.3   32.7   40     14.6   -40
u_shard1  ``t5_*``   in   0/580    538.7  478.6  670    232.7  580    90.3   41.8   0      48.5   0
u_shard1  ``t5_*``   out  -45/630  526.2  525.1  620    198.7  630    48.0   40.6   45     7.4    -45
u_shard1  ``ord_*``  in   0/730    276.1  473.7  520    500.3  730    157.0  46.7   0      110.3  0
u_shard1  ``ord_*``  out  -40/660  798.9  307.0  590    144.1  660    52.0   33.6   40     18.4   -40
u_shard1  ``rst``    in   0/890    276.9  252.9  360    720.2  890    360.9  52.2   0      308.8  0
u_shard2  ``dlt_*``  in   0/800    321.0  424.5  450    504.6  800    156.2  36.3   0      119.9  0
u_shard2  ``dlt_*``  out  0/750    452.4  274.4  500    523.1  750    169.0  48.7   0      120.3  0
u_shard2  ``fd_*``   in   0/640    500.2  387.0  610    362.7  640    130.0  43.7   0      86.3   0
u_shard2  ``fd_*``   out  -40/620  418.5  466.2  630    365.3  620    40.1   38.2   40     1.9    -40
u_shard2  ``top_*``  in   0/600    561.7  478.0  650    210.3  600    88.8   48.4   0      40.4   0
u_shard2  ``top_*``  out  -40/600  503.3  452.9  650    293.8  600    48.1   32.1   40     16.0   -40
u_shard2  ``t5_*``   in   0/580    540.2  483.8  670    226.0  580    95.4   44.5   0      51.0   0
u_shard2  ``t5_*``   out  -45/630  603.3  523.8  620    122.8  630    51.4   33.5   45     17.9   -45
u_shard2  ``ord_*``  in   0/730    279.4  478.3  520    492.3  730    198.3  37.8   0      160.4  0
u_shard2  ``ord_*``  out  -40/660  665.0  296.0  590    289.0  660    60.4   27.8   40     32.6   -40
u_shard2  ``rst``    in   0/890    433.5  244.1  360    572.5  890    271.7  46.8   0      224.8  0
u_shard3  ``dlt_*``  in   0/800    230.0  407.6  450    612.4  800    189.3  34.5   0      154.9  0
u_shard3  ``dlt_*``  out  0/750    342.9  275.0  500    632.2  750    222.6  48.9   0      173.7  0
u_shard3  ``fd_*``   in   0/640    406.7  380.2  610    463.2  640    180.8  43.0   0      137.9  0
u_shard3  ``fd_*``   out  -40/620  263.7  462.4  630    523.8  620    57.4   46.5   40     10.9   -40
u_shard3  ``top_*``  in   0/600    466.4  436.4  650    347.2  600    126.8  38.5   0      88.3   0
u_shard3  ``top_*``  out  -40/600  410.4  442.7  650    396.9  600    45.2   34.7   40     10.5   -40
u_shard3  ``t5_*``   in   0/580    409.2  471.5  670    369.4  580    159.3  39.3   0      120.0  0
u_shard3  ``t5_*``   out  -45/630  377.0  426.9  620    446.2  630    49.3   41.5   45     7.8    -45
u_shard3  ``ord_*``  in   0/730    171.2  453.8  520    625.0  730    251.4  50.8   0      200.7  0
u_shard3  ``ord_*``  out  -40/660  490.8  323.3  590    435.9  660    93.9   36.8   40     57.1   -40
u_shard3  ``rst``    in   0/890    347.8  232.2  360    670.0  890    315.9  43.6   0      272.2  0
u_shard4  ``dlt_*``  in   0/800    295.3  416.7  450    538.0  800    72.0   39.3   0      32.7   0
u_shard4  ``dlt_*``  out  0/750    581.6  289.6  500    378.8  750    152.7  52.6   0      100.1  0
u_shard4  ``fd_*``   in   0/640    520.8  392.5  610    336.7  640    142.5  48.2   0      94.3   0
u_shard4  ``fd_*``   out  -40/620  343.5  463.4  630    443.2  620    62.2   40.1   40     22.1   -40
u_shard4  ``top_*``  in   0/600    477.2  451.5  650    321.3  600    123.9  44.2   0      79.6   0
u_shard4  ``top_*``  out  -40/600  400.9  519.0  650    330.1  600    44.8   35.1   40     9.7    -40
u_shard4  ``t5_*``   in   0/580    393.9  480.8  670    375.4  580    164.7  45.6   0      119.1  0
u_shard4  ``t5_*``   out  -45/630  354.9  423.6  620    471.6  630    71.6   48.6   45     23.0   -45
u_shard4  ``ord_*``  in   0/730    215.2  486.3  520    548.5  730    248.4  39.3   0      209.1  0
u_shard4  ``ord_*``  out  -40/660  615.6  317.0  590    317.5  660    71.8   34.6   40     37.2   -40
u_shard4  ``rst``    in   0/890    450.1  234.2  360    565.7  890    254.8  44.6   0      210.2  0
u_shard5  ``dlt_*``  in   0/800    404.8  407.3  450    437.9  800    98.0   44.2   0      48.1   0
u_shard5  ``dlt_*``  out  0/750    611.8  277.4  500    360.8  750    91.2   49.3   0      42.0   0
u_shard5  ``fd_*``   in   0/640    648.3  386.6  610    215.1  640    82.3   43.7   0      38.6   0
u_shard5  ``fd_*``   out  -40/620  509.2  465.4  630    275.4  620    48.6   40.6   40     7.9    -40
u_shard5  ``top_*``  in   0/600    570.2  468.8  650    211.0  600    78.8   43.9   0      34.9   0
u_shard5  ``top_*``  out  -40/600  516.1  455.0  650    278.8  600    31.3   28.8   40     2.5    -40
u_shard5  ``t5_*``   in   0/580    515.2  484.7  670    250.1  580    107.7  47.9   0      59.9   0
u_shard5  ``t5_*``   out  -45/630  487.8  562.1  620    200.1  630    46.9   46.2   45     0.7    -45
u_shard5  ``ord_*``  in   0/730    263.1  476.5  520    510.4  730    193.1  39.0   0      154.1  0
u_shard5  ``ord_*``  out  -40/660  793.8  311.8  590    144.4  660    41.4   26.8   40     14.5   -40
u_shard5  ``rst``    in   0/890    533.8  259.4  360    456.8  890    211.7  49.5   0      162.2  0
u_shard6  ``dlt_*``  in   0/800    317.3  410.0  450    522.6  800    118.3  35.5   0      82.8   0
u_shard6  ``dlt_*``  out  0/750    577.2  303.7  500    369.1  750    149.9  52.6   0      97.3   0
u_shard6  ``fd_*``   in   0/640    656.1  391.8  610    202.1  640    64.6   44.3   0      20.3   0
u_shard6  ``fd_*``   out  -40/620  441.9  451.0  630    357.1  620    42.9   44.3   40     -1.4   -40
u_shard6  ``top_*``  in   0/600    568.2  446.1  650    235.7  600    75.1   41.2   0      33.9   0
u_shard6  ``top_*``  out  -40/600  535.3  456.1  650    258.5  600    48.4   31.6   40     16.8   -40
u_shard6  ``t5_*``   in   0/580    456.8  490.1  670    303.1  580    139.2  50.4   0      88.8   0
u_shard6  ``t5_*``   out  -45/630  432.2  418.3  620    399.5  630    54.6   36.6   45     18.0   -45
u_shard6  ``ord_*``  in   0/730    244.8  486.3  520    518.9  730    153.6  38.3   0      115.4  0
u_shard6  ``ord_*``  out  -40/660  662.1  341.7  590    246.1  660    73.3   27.6   40     45.7   -40
u_shard6  ``rst``    in   0/890    617.8  235.6  360    396.5  890    184.3  46.1   0      138.1  0
u_shard7  ``dlt_*``  in   0/800    224.3  375.0  450    650.8  800    172.5  33.3   0      139.2  0
u_shard7  ``dlt_*``  out  0/750    441.3  303.5  500    505.2  750    221.0  51.1   0      169.8  0
u_shard7  ``fd_*``   in   0/640    522.2  401.5  610    326.3  640    131.6  50.9   0      80.7   0
u_shard7  ``fd_*``   out  -40/620  342.3  453.0  630    454.7  620    47.1   47.4   40     -0.3   -40
u_shard7  ``top_*``  in   0/600    454.1  441.9  650    354.0  600    123.9  40.2   0      83.7   0
u_shard7  ``top_*``  out  -40/600  332.2  433.8  650    484.0  600    30.1   32.0   40     -1.9   -40
u_shard7  ``t5_*``   in   0/580    382.3  478.2  670    389.5  580    174.2  43.8   0      130.4  0
u_shard7  ``t5_*``   out  -45/630  360.4  419.0  620    470.7  630    43.4   42.4   45     1.0    -45
u_shard7  ``ord_*``  in   0/730    125.6  457.1  520    667.3  730    203.9  38.9   0      165.0  0
u_shard7  ``ord_*``  out  -40/660  498.7  297.7  590    453.6  660    129.5  36.7   40     92.8   -40
u_shard7  ``rst``    in   0/890    515.7  242.1  360    492.1  890    236.6  47.3   0      189.4  0
========  =========  ===  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

In rel7 setup holds across the boundary at every placement, by 125.6 ps
at least (``u_shard7``'s ``ord_*`` inputs), and hold by 30.1 ps at least
(``u_shard7``'s ``top_*`` outputs). Every top part keeps its budget. The
shard's parts of the output hold do not:

- The shard's part of the output hold is 26.8 to 42.4 ps against 40 ps
  (45 ps on ``t5_*``) on 22 copy and port-group pairs at FF, in function
  and in shift alike, at every copy. The shard's own sign-off holds the
  same outputs to the same budget and passes, by 15.4 ps at FF, so flat
  timing and the shard's constraints do not count the shard's part from
  the same clock reference. In rel7, as in rel6, the shard's flops span
  50.9 ps of insertion in flat timing at SS, against 34.7 ps in release
  1.1, which moves the mean from which both count.

In release 1.1 setup held across the boundary at every placement, by
51.9 ps at least, and both sides kept their parts of the new setup budgets
everywhere. In run t2 one BUFx5 drove
four shards' reset pins, 681.9 ps of transition reached ``u_shard0``'s
first cell, and that reset missed setup by 14.1 ps. With the 320 ps limit on
the shard pins, the same pin sees 58.2 ps in t4.

In release 1.1 hold between the levels was met at every copy, by 12.8 ps
at least at FF (``u_shard3``'s ``t5_*`` outputs). Against the new minimum
budgets, 54 parts of release 1.1 fell short: the shard's hold of its outputs at FF on 38
copy, group and mode entries, and the top's part at SS on 16. These are the
changes that the shard's output hold repair and the budget-bound view make.

In release 1.0, ``u_shard5``'s ``top_*`` outputs missed by
5.0 ps at FF into ``u_merge_top.g_input[5].arrival_data``, in function and
in shift, although the top's sign-off on the shard's FF view passed every
hold path by 10.8 ps or more. The path left ``u_top_fifo.entry[186]_reg``
at 295.2 ps, passed one OAI21 and the output buffer, and reached the
arrival register, whose clock came through two delay buffers at 358.8 ps.
The view gives each output one arc from the shard's clock pin, taken from
its slowest path. For ``top_data[1]`` that arc is 293 to 296 ps at FF, from
``g_head[0].select_copy_reg`` through an OR2, while the path from the FIFO
entry arrives 214.0 ps after the pin in the shard alone, so the top's flow
repaired no hold on it. ``flow/abstract.tcl`` therefore also writes a view
of the fastest paths for each corner (``shard_FF_min.lib`` and the like),
which the top's flow reads with ``read_liberty -min`` for hold. Release 1.1
was the first release built with it. Its arcs are now held to the hold
budgets as well.

The paragraphs below take apart the gap between the top's sign-off and flat
timing that runs route-5 and top-10 showed on the tier outputs, before the
arrival registers.

Why the top's sign-off is kinder
--------------------------------

The top's sign-off reads the shard's timing view (``shard_SS.lib``), which
``write_timing_model`` makes from the routed shard alone. A path through the
view can come out faster than the same path flat, for these reasons:

- The shard's clock insertion is folded into each arc without its OCV.
  The top's 5% late derate then applies to the whole arc, which matches what
  flat timing gives for the shard's tree and logic together.
- Clock reconvergence pessimism can be removed differently when the view
  hides part of the clock path that launch and capture share. For a path
  between a shard register and a top register the common point lies in the
  top's tree, in the view and flat alike.
- A driving cell on the shard's clock port is counted by
  ``write_timing_model`` into every arc, on top of the top's own tap that
  drives the pin. ``flow/abstract.tcl`` therefore reads the constraints
  without it.
- The arcs are tables of output load only. Without the driving cell each is
  characterized with an ideal clock edge at the shard's pin, while the top's
  tap delivers a slow one (105.5 ps of transition at ``u_shard0``'s pin in
  the top's sign-off at SS). The shard's first clock buffer is slower with
  that edge, and the view cannot know it.
- The output load of the view is the top's load on the pin. Flat timing sees
  the shard's driver with the whole net's resistance.

For ``u_shard0``'s worst output the flat path misses by 61.3 ps and the
top's sign-off of run top-10 reports the same path, from ``top_valid`` to
``u_merge_top.g_row[2].g_column[6].g_pair.first_reg``, at -42.0 ps. From the
top's buffer behind the pin to the capture register both agree to 0.1 ps,
and so do the capture clock (1720.4 ps), the pessimism removed (18.0 ps, with
``clock_root`` as the common point in both) and the setup time (30.2 ps).
The 19.3 ps that the view leaves out all lie on the launch side, between the
top's last clock tap and the top's first buffer behind the shard's pin:

.. list-table::
   :header-rows: 1

   * - Part of the launch
     - Flat (ps)
     - View (ps)
     - Left out (ps)
   * - clock wire from ``clock_tap_0`` to the shard's first clock buffer
     - 38.6
     - 32.6 to the pin in the top, 5.5 inside the view
     - 0.5
   * - the shard's first clock buffer (``clkbuf_0_clk``)
     - 40.0, with 120.9 ps transition at its input
     - 23.1, with 16.6 ps
     - 16.9
   * - the rest of the shard's tree to ``top_valid_reg``
     - 242.1
     - 240.5
     - 1.5
   * - register, logic, output buffer and wire to the top's first buffer
     - 299.1
     - 298.6
     - 0.5
   * - arrival at ``clock_tap_0`` itself
     - 233.0
     - 233.3
     - -0.3
   * - total
     -
     -
     - 19.3

The view's own parts come from the shard alone in OpenSTA at SS, without the
clock's driving cell and with the 5% derate. Without the derate the same
session reproduces the view's arc (498.4 ps at 4 fF, where the Liberty gives
496.2 ps), so the view carries no OCV of its own and the top's derate stands
in for it. OCV and pessimism removal therefore account for none of the miss,
the clock and output wires and loads for 0.7 ps, and the ideal clock edge at
the pin for 18.4 ps.

The driving cell is not in the views of run route-5. With
``BUFx8_ASAP7_75t_R`` on the clock port the same arc grows by 17.3 ps, or
18.2 ps derated. Of the 17.3 ps, 11.6 ps is the driver's own delay, which
the top already counts in its tap, and 5.7 ps is the effect of the driver's
38 ps edge on the shard's tree. A view written with the tap's transition on the
clock port (``set_input_transition``) and no driving cell would carry the
slow edge without counting the tap twice.

Hold
----

The minimum budgets of the inputs are 0 ns. The shard meets hold for inputs
that change no earlier than its mean clock arrival, and the top changes them
no earlier than that. The outputs of the tiers and the order floors hold for
40 ps after the shard's mean arrival (45 ps on the top-five tier), and
``dlt_credit`` and the scan outputs for 0 ps. The top's part is judged at
every corner, and it is smallest at SS, where the merge's arrival registers
are clocked furthest behind the shards.

Scan shift
----------

In shift every shard port has 4.0 ns in and out against the 10 ns shift
clock, and the tier outputs and floors keep their minimum budgets of
function, since the hold paths across the shard's edge are the same in both
modes.
The top's test ports carry 3.0 ns, and the route from the south pins at
(218, 0) to the far corner of a north shard's edge is 1.1 x (208 + 335) = 597
um. With a port buffer (50 ps) and the skew, the top takes
3000 + 100 + 1.05 x (597 + 50) = 3779 ps before a shard pin.

In function scan data does not move, because ``scan_en`` is held low. The top
gives its scan ports a nominal 0.5 ns and eight core periods (the 10 ns shift
period), so that the routes to the shards need no repair at 800 MHz. The shard
times its scan ports against the nominal 0.5 ns in one cycle, so that its
timing views keep the scan arcs through which the top is timed.
