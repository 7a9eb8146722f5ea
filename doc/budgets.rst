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

The shard's flow repairs these outputs to 25 ps beyond their budgets
(``OUTPUT_HOLD_MARGIN`` in ``flow/shard.mk``): its tree, global route and
routed repair stages read the constraints with each negative minimum
output delay 25 ps lower, and every report, view and sign-off reads them as
written. The shard's sign-off checks an output's hold against the
register nearest the mean arrival, which ``at_mean_arrival`` names as the
reference pin, with credit for the clock path that the two share. Flat
timing counts the same part from the launching register's early arrival
to the mean of the flops' midpoints, with no such credit, and at a copy
over the top's clock path as well (see Flat timing against the budgets),
so it reads the part lower than the shard's sign-off does.
``make LEVEL=shard output-hold-parts`` writes the part at every output
of the shard alone as flat timing counts it
(``scripts/output_hold_parts.tcl``, a report, not a check). On the shard
of run rel10 (bbfbf6d) at FF the lowest parts are 64.7 ps on ``ord_*``,
51.3 ps on ``top_*`` (``top_data[135]``), 66.5 ps on ``t5_*`` and 61.5 ps on
``fd_*``, 11.3 ps over the budget at least, with a mean clock arrival of
157.4 ps at the flops. At a copy the top's clock path of about 176 ps
takes about 9 ps more from each part. Flat timing has not run on the
shard of rel10, since no top has been laid out on it.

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

The worst hold path of a group is the one with the least slack, so its
shard part is that of one pin, which the top's hold repair chooses: the
repair adds delay on the top's side of the pins whose shard part is low.
Each session therefore also writes the shard's part of every output pin of
a port group (``pin_parts.csv``): the earliest arrival at the copy's driver
of the pin, less the copy's mean clock arrival and the hold uncertainty.
The budget table then prints, for each copy and output group, how many pins
are under the shard's hold budget and the lowest part, and keeps them in
``pin_summary.csv``. These are a report beside the verdicts, which judge
the worst paths only.

The table below is written by ``scripts/flat_timing.sh``. It shows setup at
SS in function and, for hold, each side's smallest part over every corner
and mode. The script fails when a copy, a port group with a budget or the SS
or FF session is missing. It
keeps the table also as ``budget_table.csv`` and ``budget_table.rst`` in its
output folder. When the runs change, you regenerate the block between the
markers without timing again::

    scripts/flat_timing.sh --summarize --reports timing --budget-table \
      --out build/flat/timing \
      --source "run rel9 at 35807ee" --doc doc/budgets.rst

All figures are in ps. Budget gives the minimum and the maximum. Setup is
the worst slack at SS, and its Shard and Top are the parts of the same path.
Hold is the worst slack over every corner and mode, and its Shard and Top are
each side's smallest part, which may come from different paths and corners.
The table is run rel9, the layout of the current RTL and flow, built with
the budgets above (runs/release.rst). It is not a release, and 44 of its
parts are outside their budgets.

.. flat table begin

.. Written by scripts/flat_timing.sh --budget-table from run rel9 at 35807ee.

========  =========  ===  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget   Setup  Shard  Limit  Top    Limit  Hold   Shard  Limit  Top    Limit
========  =========  ===  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   0/800    319.6  416.0  450    514.4  800    89.3   36.8   0      52.4   0
u_shard0  ``dlt_*``  out  0/750    489.9  268.7  500    491.4  750    144.6  46.1   0      98.5   0
u_shard0  ``fd_*``   in   0/640    505.9  385.7  610    358.4  640    148.7  44.8   0      103.9  0
u_shard0  ``fd_*``   out  -40/620  347.9  453.6  630    448.4  620    60.6   49.3   40     11.2   -40
u_shard0  ``top_*``  in   0/600    429.8  463.3  650    356.9  600    152.9  42.2   0      110.6  0
u_shard0  ``top_*``  out  -40/600  397.7  442.6  650    409.7  600    50.4   44.4   40     5.9    -40
u_shard0  ``t5_*``   in   0/580    448.3  487.9  670    313.8  580    151.3  48.7   0      102.7  0
u_shard0  ``t5_*``   out  -45/630  433.1  514.5  620    302.4  630    70.6   46.9   45     23.7   -45
u_shard0  ``ord_*``  in   0/730    137.5  475.5  520    637.0  730    189.9  49.9   0      140.0  0
u_shard0  ``ord_*``  out  -40/660  665.6  259.9  590    324.5  660    60.3   37.9   40     22.4   -40
u_shard0  ``rst``    in   0/890    238.6  264.1  360    747.3  890    390.2  56.0   0      334.2  0
u_shard1  ``dlt_*``  in   0/800    424.8  424.2  450    401.0  800    119.1  36.3   0      82.8   0
u_shard1  ``dlt_*``  out  0/750    592.4  280.9  500    376.6  750    100.6  49.1   0      51.5   0
u_shard1  ``fd_*``   in   0/640    580.9  390.2  610    278.9  640    116.3  47.1   0      69.2   0
u_shard1  ``fd_*``   out  -40/620  425.0  457.6  630    367.4  620    44.1   41.7   40     2.4    -40
u_shard1  ``top_*``  in   0/600    507.5  471.2  650    271.2  600    117.8  45.4   0      72.3   0
u_shard1  ``top_*``  out  -40/600  478.9  451.7  650    319.5  600    38.8   29.0   40     9.8    -40
u_shard1  ``t5_*``   in   0/580    521.2  478.6  670    250.1  580    102.2  40.3   0      61.9   0
u_shard1  ``t5_*``   out  -45/630  531.5  540.3  620    178.2  630    39.9   40.1   45     -0.2   -45
u_shard1  ``ord_*``  in   0/730    232.5  474.9  520    542.6  730    172.0  45.7   0      126.3  0
u_shard1  ``ord_*``  out  -40/660  801.5  310.3  590    138.2  660    45.9   34.8   40     11.1   -40
u_shard1  ``rst``    in   0/890    266.1  258.5  360    725.4  890    368.5  52.9   0      315.6  0
u_shard2  ``dlt_*``  in   0/800    304.1  426.0  450    519.9  800    146.6  33.8   0      112.8  0
u_shard2  ``dlt_*``  out  0/750    461.9  275.0  500    513.1  750    158.5  47.8   0      110.7  0
u_shard2  ``fd_*``   in   0/640    471.4  394.0  610    384.7  640    144.7  45.1   0      99.7   0
u_shard2  ``fd_*``   out  -40/620  409.6  469.4  630    371.0  620    41.5   37.3   40     4.1    -40
u_shard2  ``top_*``  in   0/600    565.7  472.0  650    212.2  600    85.7   44.8   0      40.8   0
u_shard2  ``top_*``  out  -40/600  519.8  452.1  650    278.1  600    43.7   28.8   40     14.9   -40
u_shard2  ``t5_*``   in   0/580    540.8  482.7  670    226.5  580    95.1   42.4   0      52.7   0
u_shard2  ``t5_*``   out  -45/630  594.6  517.3  620    138.2  630    47.4   34.8   45     12.6   -45
u_shard2  ``ord_*``  in   0/730    253.0  477.8  520    519.2  730    218.5  36.5   0      182.0  0
u_shard2  ``ord_*``  out  -40/660  677.1  298.2  590    274.7  660    55.6   30.0   40     25.7   -40
u_shard2  ``rst``    in   0/890    428.3  244.6  360    577.1  890    274.3  46.2   0      228.1  0
u_shard3  ``dlt_*``  in   0/800    210.0  409.6  450    630.4  800    204.9  32.6   0      172.3  0
u_shard3  ``dlt_*``  out  0/750    328.3  276.9  500    644.8  750    227.0  48.2   0      178.8  0
u_shard3  ``fd_*``   in   0/640    367.9  381.8  610    500.3  640    209.0  42.4   0      166.5  0
u_shard3  ``fd_*``   out  -40/620  262.9  463.6  630    523.5  620    66.5   44.7   40     21.8   -40
u_shard3  ``top_*``  in   0/600    458.6  437.7  650    353.7  600    131.5  37.7   0      93.8   0
u_shard3  ``top_*``  out  -40/600  429.9  443.8  650    376.3  600    48.5   36.0   40     12.5   -40
u_shard3  ``t5_*``   in   0/580    389.5  473.0  670    387.5  580    167.9  38.4   0      129.5  0
u_shard3  ``t5_*``   out  -45/630  397.6  425.7  620    426.7  630    52.6   44.2   45     8.4    -45
u_shard3  ``ord_*``  in   0/730    140.8  457.1  520    652.0  730    279.8  39.0   0      240.8  0
u_shard3  ``ord_*``  out  -40/660  530.0  316.3  590    403.7  660    88.2   37.4   40     50.8   -40
u_shard3  ``rst``    in   0/890    351.1  231.1  360    667.8  890    313.1  41.7   0      271.3  0
u_shard4  ``dlt_*``  in   0/800    277.8  418.8  450    553.4  800    77.6   38.6   0      39.0   0
u_shard4  ``dlt_*``  out  0/750    606.0  284.2  500    359.8  750    134.4  49.9   0      84.5   0
u_shard4  ``fd_*``   in   0/640    494.6  401.7  610    353.7  640    153.7  51.7   0      102.1  0
u_shard4  ``fd_*``   out  -40/620  331.9  464.9  630    453.1  620    59.6   39.6   40     20.1   -40
u_shard4  ``top_*``  in   0/600    473.1  463.5  650    313.4  600    128.4  41.5   0      86.9   0
u_shard4  ``top_*``  out  -40/600  424.3  520.7  650    305.1  600    46.1   33.5   40     12.6   -40
u_shard4  ``t5_*``   in   0/580    370.4  485.0  670    394.6  580    180.9  46.7   0      134.2  0
u_shard4  ``t5_*``   out  -45/630  359.1  428.9  620    462.0  630    59.4   48.3   45     11.2   -45
u_shard4  ``ord_*``  in   0/730    146.7  485.4  520    617.9  730    270.1  39.0   0      231.0  0
u_shard4  ``ord_*``  out  -40/660  607.6  322.3  590    320.1  660    59.0   34.5   40     24.5   -40
u_shard4  ``rst``    in   0/890    432.8  239.2  360    578.0  890    263.9  45.0   0      218.9  0
u_shard5  ``dlt_*``  in   0/800    389.2  410.9  450    449.8  800    108.5  34.5   0      73.9   0
u_shard5  ``dlt_*``  out  0/750    629.4  277.0  500    343.6  750    94.5   48.6   0      45.8   0
u_shard5  ``fd_*``   in   0/640    629.6  386.4  610    234.0  640    88.9   42.0   0      46.9   0
u_shard5  ``fd_*``   out  -40/620  534.3  465.3  630    250.4  620    50.2   40.2   40     10.0   -40
u_shard5  ``top_*``  in   0/600    547.9  469.3  650    232.8  600    86.5   43.0   0      43.5   0
u_shard5  ``top_*``  out  -40/600  518.2  459.6  650    272.3  600    32.6   31.3   40     1.3    -40
u_shard5  ``t5_*``   in   0/580    492.1  488.9  670    269.0  580    124.2  48.8   0      75.4   0
u_shard5  ``t5_*``   out  -45/630  468.4  564.5  620    217.0  630    49.5   45.5   45     4.1    -45
u_shard5  ``ord_*``  in   0/730    186.5  477.9  520    585.6  730    211.0  38.6   0      172.5  0
u_shard5  ``ord_*``  out  -40/660  787.9  313.2  590    148.8  660    38.9   26.5   40     12.4   -40
u_shard5  ``rst``    in   0/890    528.3  257.3  360    464.3  890    216.3  47.4   0      168.9  0
u_shard6  ``dlt_*``  in   0/800    321.3  419.0  450    509.6  800    127.5  35.6   0      91.9   0
u_shard6  ``dlt_*``  out  0/750    579.9  298.9  500    371.2  750    146.3  49.2   0      97.2   0
u_shard6  ``fd_*``   in   0/640    635.3  394.5  610    220.2  640    78.1   44.1   0      34.0   0
u_shard6  ``fd_*``   out  -40/620  455.4  452.0  630    342.6  620    40.4   40.7   40     -0.3   -40
u_shard6  ``top_*``  in   0/600    540.7  447.9  650    261.4  600    90.6   40.3   0      50.2   0
u_shard6  ``top_*``  out  -40/600  546.1  454.7  650    249.2  600    45.7   33.4   40     12.3   -40
u_shard6  ``t5_*``   in   0/580    458.0  490.0  670    302.0  580    137.5  48.8   0      88.7   0
u_shard6  ``t5_*``   out  -45/630  438.7  419.1  620    392.3  630    55.1   36.0   45     19.1   -45
u_shard6  ``ord_*``  in   0/730    266.2  497.7  520    486.1  730    168.3  38.3   0      130.0  0
u_shard6  ``ord_*``  out  -40/660  669.7  340.5  590    239.8  660    67.5   26.7   40     29.3   -40
u_shard6  ``rst``    in   0/890    607.4  233.8  360    408.8  890    187.5  44.0   0      143.5  0
u_shard7  ``dlt_*``  in   0/800    225.6  420.6  450    603.8  800    188.8  33.3   0      155.5  0
u_shard7  ``dlt_*``  out  0/750    457.5  298.8  500    493.7  750    212.3  48.9   0      163.4  0
u_shard7  ``fd_*``   in   0/640    487.3  402.7  610    360.0  640    147.6  50.9   0      96.6   0
u_shard7  ``fd_*``   out  -40/620  343.4  453.9  630    452.7  620    47.0   47.3   40     -0.4   -40
u_shard7  ``top_*``  in   0/600    444.3  443.6  650    362.1  600    134.0  39.5   0      94.5   0
u_shard7  ``top_*``  out  -40/600  352.9  435.0  650    462.1  600    38.7   34.7   40     4.0    -40
u_shard7  ``t5_*``   in   0/580    360.3  476.7  670    413.1  580    188.0  41.1   0      146.8  0
u_shard7  ``t5_*``   out  -45/630  389.5  420.3  620    440.3  630    46.8   42.2   45     4.6    -45
u_shard7  ``ord_*``  in   0/730    131.2  490.7  520    628.1  730    223.0  37.7   0      185.3  0
u_shard7  ``ord_*``  out  -40/660  501.5  299.3  590    449.2  660    125.3  27.0   40     98.3   -40
u_shard7  ``rst``    in   0/890    509.3  242.5  360    498.2  890    238.2  46.2   0      192.0  0
========  =========  ===  =======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

In rel9 setup holds across the boundary at every placement, by 131.2 ps
at least (``u_shard7``'s ``ord_*`` inputs), and hold by 32.6 ps at least
(``u_shard5``'s ``top_*`` outputs). Every top part keeps its budget. The
shard's parts of the output hold do not:

- On the worst hold path of each group, the shard's part is 26.5 to
  44.2 ps against 40 ps (45 ps on ``t5_*``) on 22 copy and port-group
  pairs at FF, in function and in shift alike, at every copy.
- Pin by pin, the part is under its budget at every copy, at FF in
  function: on 325 of the 408 ``ord_*`` outputs of the eight copies (34 to
  45 of 51 a copy, lowest 25.1 ps at ``u_shard7``'s
  ``ord_fd_floor[12]``), 124 of 1,488 ``top_*`` outputs (lowest 28.2 ps),
  193 of 3,016 ``t5_*`` outputs (lowest 32.9 ps) and 21 of 1,056 ``fd_*``
  outputs (lowest 37.3 ps). Which of these pins carries a group's worst
  path moves the figure of the worst paths from run to run. The parts
  come with the shard's layout, the same in rel6 to rel9, and from the top
  only through its load on each pin and its clock path to the copy. The
  per-pin parts were first written in rel9; rel6's and rel7's were not
  read.
- The shard's own sign-off holds the same outputs to the same budgets and
  passes, by 15.4 ps at FF. Flat timing counts the launching register at
  its early clock arrival and the copy's mean at the midpoint of the early
  and late arrivals, with no credit for the clock path that they share, so
  5% of the register's whole clock latency falls on the shard's part. At
  ``u_shard5``'s ``ord_fd_floor[2]`` in rel9 that register is clocked at
  310.4 ps early, against a mean of 335.1 ps; at the 0.95 early derate its
  midpoint is about 326.7 ps, so about 16 ps of the 24.7 ps between the
  two come from the derate, of which about 9 ps from the top's 176 ps of clock path to the
  copy's pin, and the path from the register to the pin takes 61.3 ps
  early. Its part is 26.5 ps. The shard's flops span 50.9 ps of insertion
  in flat timing at SS, against 34.7 ps in release 1.1, which moves the
  mean as well.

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
