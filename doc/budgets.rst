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
     - 210 ps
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

The same budgets are given to the shard's sign-off in ``signoff/shard.toml``
and to its constraints in ``constraints/shard_func.sdc``. The top has no
constraint of its own at the shard's pins. Its sign-off times the paths
through them on the shard's timing view, so nothing holds the top to its side
of a budget except the flat timing below.

Flat timing against the budgets
-------------------------------

``make flat-timing`` times both levels flat with each copy's extracted
parasitics and writes, for every copy and port group, the worst setup path at
SS and the worst hold path at FF in function. Each worst path is split at the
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
so the two margins add up to the slack. For hold both parts must be at least
zero, since every minimum budget is zero.

The table below is written by ``scripts/flat_timing.sh`` from runs r3
(shard) and t2 (top, commit 53a7245), at SS for setup and at FF for hold. The script
fails when a copy, a port group with a budget or either corner is missing. It
keeps the table also as ``budget_table.csv`` and ``budget_table.rst`` in its
output folder. When the runs change, you regenerate the block between the
markers without timing again::

    scripts/flat_timing.sh --summarize --reports timing --budget-table \
      --out build/flat/timing \
      --source "runs r3 (shard) and t2 (top, 53a7245)" --doc doc/budgets.rst

All figures are in ps. Setup and hold are the worst slacks, and Shard and Top
the parts of the same path.

.. flat table begin

.. Written by scripts/flat_timing.sh --budget-table from r3 and t4.

========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget  Setup  Shard  Limit  Top    Limit  Hold   Shard  Top
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   790     321.9  391.0  460    537.1  790    67.4   36.5   30.9
u_shard0  ``dlt_*``  out  870     577.5  287.6  380    384.9  870    148.8  54.9   93.9
u_shard0  ``fd_*``   in   720     469.1  390.6  530    390.3  720    152.3  38.6   113.7
u_shard0  ``fd_*``   out  720     473.6  419.1  530    357.3  720    66.9   44.4   22.5
u_shard0  ``top_*``  in   720     372.4  432.5  530    445.2  720    183.8  43.6   140.2
u_shard0  ``top_*``  out  720     392.1  436.4  530    421.5  720    63.1   38.2   24.9
u_shard0  ``t5_*``   in   720     396.6  486.3  530    367.0  720    152.5  44.1   108.4
u_shard0  ``t5_*``   out  720     522.1  484.8  530    243.1  720    50.1   48.3   1.8
u_shard0  ``ord_*``  in   660     104.7  484.6  590    660.8  660    250.7  64.2   186.5
u_shard0  ``ord_*``  out  720     654.8  270.5  530    324.7  720    74.0   42.6   31.4
u_shard0  ``rst``    in   600     249.2  221.1  650    779.7  600    381.0  47.1   333.9
u_shard1  ``dlt_*``  in   790     448.2  387.3  460    414.5  790    121.0  40.2   80.8
u_shard1  ``dlt_*``  out  870     580.3  280.0  380    389.7  870    113.2  53.6   59.6
u_shard1  ``fd_*``   in   720     568.1  396.9  530    285.0  720    105.9  43.0   63.0
u_shard1  ``fd_*``   out  720     481.1  419.2  530    349.7  720    34.7   41.1   -6.5
u_shard1  ``top_*``  in   720     515.5  442.7  530    291.8  720    111.4  40.5   70.9
u_shard1  ``top_*``  out  720     546.2  437.2  530    266.6  720    29.2   48.9   -19.7
u_shard1  ``t5_*``   in   720     492.1  481.1  530    276.7  720    98.9   37.7   61.2
u_shard1  ``t5_*``   out  720     578.5  453.6  530    217.9  720    1.8    40.2   -38.4
u_shard1  ``ord_*``  in   660     211.7  489.3  590    549.1  660    199.0  66.6   132.3
u_shard1  ``ord_*``  out  720     795.7  262.1  530    192.1  720    16.3   29.4   -13.0
u_shard1  ``rst``    in   600     332.7  251.8  650    665.5  600    336.6  56.7   280.0
u_shard2  ``dlt_*``  in   790     314.9  406.9  460    528.1  790    149.9  38.3   111.6
u_shard2  ``dlt_*``  out  870     561.9  303.2  380    384.9  870    166.2  58.7   107.5
u_shard2  ``fd_*``   in   720     451.4  404.0  530    394.6  720    145.7  43.4   102.3
u_shard2  ``fd_*``   out  720     482.2  436.1  530    331.7  720    38.1   47.0   -9.0
u_shard2  ``top_*``  in   720     540.4  452.2  530    257.4  720    99.0   43.7   55.3
u_shard2  ``top_*``  out  720     548.0  440.1  530    261.9  720    16.5   31.1   -14.5
u_shard2  ``t5_*``   in   720     479.3  494.5  530    276.2  720    99.8   43.9   55.8
u_shard2  ``t5_*``   out  720     562.5  428.6  530    258.9  720    19.3   47.4   -28.0
u_shard2  ``ord_*``  in   660     313.9  490.9  590    445.2  660    148.3  48.5   99.8
u_shard2  ``ord_*``  out  720     729.5  270.8  530    249.7  720    36.1   31.4   4.6
u_shard2  ``rst``    in   600     185.6  252.1  650    812.4  600    412.2  56.1   356.1
u_shard3  ``dlt_*``  in   790     183.9  414.1  460    652.0  790    222.7  42.2   180.5
u_shard3  ``dlt_*``  out  870     434.2  302.6  380    513.2  870    218.5  59.0   159.6
u_shard3  ``fd_*``   in   720     419.0  407.2  530    423.8  720    176.5  47.7   128.9
u_shard3  ``fd_*``   out  720     364.7  420.6  530    464.7  720    76.8   62.7   14.0
u_shard3  ``top_*``  in   720     409.0  455.0  530    386.0  720    161.7  44.9   116.8
u_shard3  ``top_*``  out  720     430.9  445.3  530    373.9  720    27.2   42.5   -15.2
u_shard3  ``t5_*``   in   720     386.7  476.5  530    386.8  720    154.3  36.7   117.6
u_shard3  ``t5_*``   out  720     306.3  411.7  530    532.0  720    16.2   41.0   -24.8
u_shard3  ``ord_*``  in   660     209.3  489.4  590    551.3  660    207.2  45.8   161.4
u_shard3  ``ord_*``  out  720     601.8  306.7  530    341.5  720    95.4   30.3   65.1
u_shard3  ``rst``    in   600     145.4  259.7  650    844.9  600    443.5  60.5   383.0
u_shard4  ``dlt_*``  in   790     452.7  406.5  460    390.8  790    65.5   36.8   28.8
u_shard4  ``dlt_*``  out  870     536.4  294.3  380    419.4  870    138.4  58.6   79.8
u_shard4  ``fd_*``   in   720     469.3  403.8  530    376.9  720    150.3  45.9   104.4
u_shard4  ``fd_*``   out  720     414.6  430.6  530    404.8  720    33.9   49.5   -15.6
u_shard4  ``top_*``  in   720     392.3  454.5  530    403.2  720    176.8  45.2   131.6
u_shard4  ``top_*``  out  720     459.3  444.9  530    345.8  720    76.5   32.6   44.0
u_shard4  ``t5_*``   in   720     392.8  485.8  530    371.4  720    144.8  41.7   103.1
u_shard4  ``t5_*``   out  720     383.4  396.6  530    470.0  720    65.2   44.6   20.6
u_shard4  ``ord_*``  in   660     131.3  486.9  590    631.8  660    274.6  66.5   208.1
u_shard4  ``ord_*``  out  720     610.4  284.5  530    355.1  720    88.9   31.0   58.0
u_shard4  ``rst``    in   600     446.1  232.7  650    571.1  600    278.8  48.7   230.1
u_shard5  ``dlt_*``  in   790     504.2  277.5  460    468.2  790    83.5   39.9   43.6
u_shard5  ``dlt_*``  out  870     633.5  291.7  380    324.7  870    82.4   58.1   24.3
u_shard5  ``fd_*``   in   720     601.1  395.1  530    253.7  720    85.9   39.1   46.8
u_shard5  ``fd_*``   out  720     603.8  420.1  530    226.1  720    31.3   47.2   -15.9
u_shard5  ``top_*``  in   720     481.3  452.0  530    316.7  720    128.3  44.3   83.9
u_shard5  ``top_*``  out  720     535.3  423.9  530    290.8  720    -6.8   32.4   -39.2
u_shard5  ``t5_*``   in   720     514.1  487.8  530    248.1  720    92.4   43.7   48.7
u_shard5  ``t5_*``   out  720     544.3  501.0  530    204.8  720    12.5   42.5   -30.0
u_shard5  ``ord_*``  in   660     254.4  491.5  590    504.1  660    212.6  47.4   165.2
u_shard5  ``ord_*``  out  720     808.1  296.8  530    145.2  720    40.4   31.0   9.4
u_shard5  ``rst``    in   600     534.6  223.5  650    491.9  600    234.2  48.8   185.4
u_shard6  ``dlt_*``  in   790     330.8  393.9  460    525.3  790    130.7  42.4   88.3
u_shard6  ``dlt_*``  out  870     519.7  307.5  380    422.8  870    144.3  63.8   80.5
u_shard6  ``fd_*``   in   720     572.1  395.9  530    281.9  720    96.1   37.7   58.4
u_shard6  ``fd_*``   out  720     574.5  412.2  530    263.2  720    15.2   36.3   -21.2
u_shard6  ``top_*``  in   720     528.4  460.7  530    260.9  720    101.8  45.6   56.2
u_shard6  ``top_*``  out  720     589.4  434.6  530    225.9  720    30.9   31.2   -0.3
u_shard6  ``t5_*``   in   720     443.5  484.4  530    322.1  720    118.9  40.9   77.9
u_shard6  ``t5_*``   out  720     524.6  414.2  530    311.2  720    37.7   37.7   -0.1
u_shard6  ``ord_*``  in   660     263.5  497.4  590    489.1  660    148.4  46.8   101.7
u_shard6  ``ord_*``  out  720     698.4  330.5  530    221.0  720    38.3   36.7   1.6
u_shard6  ``rst``    in   600     450.4  258.7  650    540.9  600    255.9  51.8   204.1
u_shard7  ``dlt_*``  in   790     256.6  410.5  460    582.9  790    173.2  41.1   132.1
u_shard7  ``dlt_*``  out  870     379.5  306.6  380    563.9  870    228.9  63.2   165.8
u_shard7  ``fd_*``   in   720     459.4  400.5  530    390.2  720    154.9  44.8   110.2
u_shard7  ``fd_*``   out  720     386.5  415.7  530    447.8  720    41.3   53.2   -11.9
u_shard7  ``top_*``  in   720     477.4  437.8  530    334.9  720    132.2  45.8   86.5
u_shard7  ``top_*``  out  720     454.5  430.1  530    365.4  720    23.3   34.1   -10.8
u_shard7  ``t5_*``   in   720     358.9  485.8  530    405.3  720    165.8  42.4   123.4
u_shard7  ``t5_*``   out  720     377.6  428.4  530    444.1  720    51.0   45.0   6.0
u_shard7  ``ord_*``  in   660     156.4  490.1  590    603.5  660    204.5  47.5   157.0
u_shard7  ``ord_*``  out  720     510.8  338.6  530    400.6  720    91.2   35.2   56.0
u_shard7  ``rst``    in   600     357.4  234.0  650    658.7  600    304.9  49.0   255.9
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
.. flat table end

On runs r3 and t4 setup holds across the boundary at every placement, and
each side keeps its part of the budget on every port group but two. The
top's part of the reset input is 491.9 to 844.9 ps against 600 ps, because
the shard reset register sits at the spine centre and its buffered net runs
up to 300 um to the outer copies; the shard's part is 221.1 to 259.7 ps of
its 650 ps, so the reset keeps at least 145.4 ps of setup (``u_shard3``). The
top's part of ``u_shard0``'s ``ord_*`` inputs is 660.8 ps against 660 ps. In
run t2 one BUFx5 drove four shards' reset pins, 681.9 ps of transition
reached ``u_shard0``'s first cell, and that reset missed setup by 14.1 ps.
With the 320 ps limit on the shard pins, the same pin sees 58.2 ps in t4.

Hold between the levels misses on one copy. ``u_shard5``'s ``top_*``
outputs reach ``u_merge_top.g_input[5].arrival_data`` with -6.8 ps at FF,
where the top's part is -39.2 ps and the shard's +32.4 ps, and the top's
sign-off on the shard's fast view passes the same path. The routed repair of
t4 aimed at 8 ps of hold, and rerouting every signal net after the router's
stop took up to 9.2 ps of it. Eighteen top-side hold parts are below zero,
and every other path meets hold with the shard's part.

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
