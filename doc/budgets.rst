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
(shard) and t6 (top), at SS for setup and at FF for hold. The script
fails when a copy, a port group with a budget or either corner is missing. It
keeps the table also as ``budget_table.csv`` and ``budget_table.rst`` in its
output folder. When the runs change, you regenerate the block between the
markers without timing again::

    scripts/flat_timing.sh --summarize --reports timing --budget-table \
      --out build/flat/timing \
      --source "r3 and t6" --doc doc/budgets.rst

All figures are in ps. Setup and hold are the worst slacks, and Shard and Top
the parts of the same path.

.. flat table begin

.. Written by scripts/flat_timing.sh --budget-table from release 1.1 (run rel4 at b77b508).

========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget  Setup  Shard  Limit  Top    Limit  Hold   Shard  Top
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   790     349.5  357.9  460    542.6  790    51.5   39.7   11.8
u_shard0  ``dlt_*``  out  870     539.8  290.1  380    420.1  870    187.9  55.0   132.9
u_shard0  ``fd_*``   in   720     469.0  391.9  530    389.0  720    149.1  38.3   110.8
u_shard0  ``fd_*``   out  720     490.2  421.2  530    338.6  720    89.2   49.9   39.3
u_shard0  ``top_*``  in   720     389.1  444.9  530    416.0  720    176.3  42.5   133.8
u_shard0  ``top_*``  out  720     405.8  418.4  530    425.9  720    84.7   38.2   46.5
u_shard0  ``t5_*``   in   720     420.4  481.8  530    347.7  720    137.9  44.4   93.6
u_shard0  ``t5_*``   out  720     461.6  478.2  530    310.2  720    67.9   41.7   26.3
u_shard0  ``ord_*``  in   660     51.9   480.7  590    717.4  660    258.3  65.5   192.8
u_shard0  ``ord_*``  out  720     677.4  257.2  530    315.5  720    77.4   41.5   35.9
u_shard0  ``rst``    in   600     228.0  249.1  650    772.9  600    397.3  56.5   340.8
u_shard1  ``dlt_*``  in   790     450.0  366.8  460    433.2  790    117.1  47.0   70.1
u_shard1  ``dlt_*``  out  870     563.3  277.3  380    409.4  870    150.7  52.2   98.5
u_shard1  ``fd_*``   in   720     571.2  396.7  530    282.1  720    102.5  41.6   60.9
u_shard1  ``fd_*``   out  720     501.2  421.0  530    327.8  720    59.9   51.0   8.9
u_shard1  ``top_*``  in   720     501.5  432.1  530    316.4  720    117.0  43.2   73.8
u_shard1  ``top_*``  out  720     540.7  463.2  530    246.1  720    53.0   49.3   3.6
u_shard1  ``t5_*``   in   720     512.9  477.1  530    260.0  720    87.9   38.8   49.1
u_shard1  ``t5_*``   out  720     548.9  486.1  530    215.0  720    19.5   44.2   -24.7
u_shard1  ``ord_*``  in   660     145.1  476.6  590    628.4  660    208.4  67.3   141.1
u_shard1  ``ord_*``  out  720     786.7  263.9  530    199.4  720    32.1   35.8   -3.8
u_shard1  ``rst``    in   600     258.0  241.7  650    750.2  600    373.8  52.3   321.5
u_shard2  ``dlt_*``  in   790     218.6  403.5  460    627.9  790    170.2  38.7   131.4
u_shard2  ``dlt_*``  out  870     538.2  298.0  380    413.7  870    190.7  57.7   133.0
u_shard2  ``fd_*``   in   720     488.3  394.9  530    366.9  720    129.8  38.2   91.6
u_shard2  ``fd_*``   out  720     473.3  436.0  530    340.7  720    34.4   45.7   -11.4
u_shard2  ``top_*``  in   720     527.5  452.0  530    270.5  720    106.4  44.6   61.8
u_shard2  ``top_*``  out  720     552.1  445.4  530    252.5  720    18.0   31.4   -13.3
u_shard2  ``t5_*``   in   720     465.1  488.5  530    296.5  720    117.1  45.2   71.9
u_shard2  ``t5_*``   out  720     569.0  420.9  530    260.1  720    26.0   45.8   -19.7
u_shard2  ``ord_*``  in   660     292.4  490.0  590    467.5  660    209.4  50.9   158.5
u_shard2  ``ord_*``  out  720     684.0  328.7  530    237.3  720    24.0   31.0   -7.1
u_shard2  ``rst``    in   600     378.1  245.4  650    626.5  600    317.6  54.0   263.6
u_shard3  ``dlt_*``  in   790     109.6  387.4  460    753.0  790    237.8  52.0   185.8
u_shard3  ``dlt_*``  out  870     418.4  299.7  380    531.9  870    250.4  57.8   192.6
u_shard3  ``fd_*``   in   720     415.1  400.9  530    434.0  720    173.6  43.5   130.0
u_shard3  ``fd_*``   out  720     373.2  426.0  530    450.8  720    72.5   53.9   18.6
u_shard3  ``top_*``  in   720     409.8  451.9  530    388.3  720    160.7  44.9   115.8
u_shard3  ``top_*``  out  720     431.5  455.9  530    362.6  720    20.4   40.2   -19.8
u_shard3  ``t5_*``   in   720     385.5  470.6  530    393.9  720    152.7  37.9   114.8
u_shard3  ``t5_*``   out  720     331.4  414.8  530    503.8  720    12.8   40.1   -27.3
u_shard3  ``ord_*``  in   660     152.5  488.6  590    608.9  660    272.4  68.3   204.1
u_shard3  ``ord_*``  out  720     611.6  309.6  530    328.8  720    86.5   29.9   56.6
u_shard3  ``rst``    in   600     273.0  229.3  650    747.7  600    376.7  48.9   327.8
u_shard4  ``dlt_*``  in   790     487.8  390.4  460    371.8  790    46.6   38.3   8.3
u_shard4  ``dlt_*``  out  870     547.3  288.9  380    413.8  870    151.9  56.7   95.2
u_shard4  ``fd_*``   in   720     482.2  407.8  530    360.1  720    143.1  46.0   97.1
u_shard4  ``fd_*``   out  720     452.6  432.9  530    364.5  720    70.0   49.1   20.9
u_shard4  ``top_*``  in   720     391.6  442.7  530    415.7  720    174.9  47.4   127.4
u_shard4  ``top_*``  out  720     482.9  466.8  530    300.3  720    77.9   32.0   45.8
u_shard4  ``t5_*``   in   720     395.0  469.9  530    385.1  720    151.9  37.1   114.8
u_shard4  ``t5_*``   out  720     401.8  464.2  530    384.0  720    73.0   52.8   20.2
u_shard4  ``ord_*``  in   660     113.2  484.6  590    652.3  660    259.4  65.6   193.8
u_shard4  ``ord_*``  out  720     631.6  291.8  530    326.5  720    75.0   34.3   40.7
u_shard4  ``rst``    in   600     412.3  248.1  650    589.6  600    278.4  54.8   223.6
u_shard5  ``dlt_*``  in   790     515.5  294.2  460    440.3  790    74.6   45.2   29.4
u_shard5  ``dlt_*``  out  870     635.9  289.3  380    324.8  870    101.2  55.8   45.4
u_shard5  ``fd_*``   in   720     586.1  394.0  530    269.9  720    93.1   37.5   55.6
u_shard5  ``fd_*``   out  720     631.2  422.7  530    196.1  720    45.4   48.0   -2.6
u_shard5  ``top_*``  in   720     484.0  454.4  530    311.6  720    125.4  45.4   80.0
u_shard5  ``top_*``  out  720     516.6  435.5  530    298.0  720    21.8   35.1   -13.3
u_shard5  ``t5_*``   in   720     511.6  480.8  530    257.6  720    95.9   44.2   51.7
u_shard5  ``t5_*``   out  720     545.7  494.1  530    210.2  720    39.3   45.1   -5.9
u_shard5  ``ord_*``  in   660     235.4  488.6  590    526.0  660    212.0  68.9   143.1
u_shard5  ``ord_*``  out  720     808.4  302.9  530    138.7  720    26.4   31.7   -5.2
u_shard5  ``rst``    in   600     535.5  246.9  650    467.6  600    215.9  45.3   170.6
u_shard6  ``dlt_*``  in   790     303.7  406.0  460    540.4  790    117.7  37.0   80.7
u_shard6  ``dlt_*``  out  870     520.6  300.4  380    429.0  870    162.9  59.8   103.1
u_shard6  ``fd_*``   in   720     563.0  392.6  530    294.5  720    103.4  35.8   67.6
u_shard6  ``fd_*``   out  720     584.8  413.5  530    251.7  720    39.6   35.6   3.9
u_shard6  ``top_*``  in   720     518.9  456.5  530    274.5  720    104.6  44.5   60.1
u_shard6  ``top_*``  out  720     596.0  440.4  530    213.5  720    23.2   30.9   -7.7
u_shard6  ``t5_*``   in   720     424.3  476.7  530    349.0  720    132.3  40.7   91.6
u_shard6  ``t5_*``   out  720     565.8  387.6  530    296.6  720    26.3   38.6   -12.3
u_shard6  ``ord_*``  in   660     243.3  500.7  590    506.0  660    192.4  50.4   142.0
u_shard6  ``ord_*``  out  720     691.4  329.9  530    228.7  720    23.7   31.7   -8.0
u_shard6  ``rst``    in   600     582.4  227.6  650    440.0  600    214.3  50.5   163.8
u_shard7  ``dlt_*``  in   790     210.8  394.8  460    644.4  790    179.0  39.8   139.2
u_shard7  ``dlt_*``  out  870     407.2  298.6  380    544.3  870    228.2  59.3   168.9
u_shard7  ``fd_*``   in   720     430.3  400.1  530    419.6  720    177.6  44.1   133.4
u_shard7  ``fd_*``   out  720     431.0  459.8  530    359.2  720    70.2   53.2   16.9
u_shard7  ``top_*``  in   720     463.9  437.9  530    348.3  720    136.1  45.1   91.0
u_shard7  ``top_*``  out  720     453.3  436.0  530    360.6  720    21.5   33.6   -12.1
u_shard7  ``t5_*``   in   720     363.2  490.0  530    396.8  720    164.9  48.0   117.0
u_shard7  ``t5_*``   out  720     460.4  406.1  530    383.5  720    40.9   43.6   -2.7
u_shard7  ``ord_*``  in   660     143.8  487.6  590    618.6  660    254.7  47.2   207.5
u_shard7  ``ord_*``  out  720     533.6  324.5  530    392.0  720    78.5   34.4   44.1
u_shard7  ``rst``    in   600     492.9  226.7  650    530.4  600    261.4  49.4   212.0
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

In release 1.1 setup holds across the boundary at every placement, by
51.9 ps at least (``u_shard0``'s ``ord_*`` inputs), and each side keeps its
part of the setup budget on every port group but two. The top's part of the
reset input is 440.0 to 772.9 ps against 600 ps, because the shard reset
register sits at the spine centre and its buffered net runs up to 300 um to
the outer copies. The shard's part is 226.7 to 249.1 ps of its 650 ps, so
the reset keeps its slack. The top's part of ``u_shard0``'s ``ord_*``
inputs is 717.4 ps against 660 ps, and the shard's part leaves 51.9 ps. In
run t2 one BUFx5 drove four shards' reset pins, 681.9 ps of transition
reached ``u_shard0``'s first cell, and that reset missed setup by 14.1 ps.
With the 320 ps limit on the shard pins, the same pin sees 58.2 ps in t4.

Hold between the levels is met at every copy, by 12.8 ps at least at FF
(``u_shard3``'s ``t5_*`` outputs). The top's part of an output's hold is
below zero on several copies (down to -27.3 ps there), and the shard's part
covers it. In release 1.0, ``u_shard5``'s ``top_*`` outputs missed by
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
which the top's flow reads with ``read_liberty -min`` for hold, so that
its repair sees these paths as flat timing does. Release 1.1 is the first
release built with it. The top's sign-off still reads the slowest-path
view alone.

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
