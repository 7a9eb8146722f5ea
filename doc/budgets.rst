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

.. Written by scripts/flat_timing.sh --budget-table from r3 and t6.

========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget  Setup  Shard  Limit  Top    Limit  Hold   Shard  Top
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   790     327.0  411.5  460    511.4  790    55.1   39.9   15.2
u_shard0  ``dlt_*``  out  870     538.8  289.7  380    421.4  870    187.9  55.3   132.6
u_shard0  ``fd_*``   in   720     470.4  391.9  530    387.7  720    154.5  39.3   115.2
u_shard0  ``fd_*``   out  720     466.6  413.2  530    370.2  720    89.3   47.5   41.8
u_shard0  ``top_*``  in   720     425.0  441.1  530    383.9  720    157.5  40.1   117.4
u_shard0  ``top_*``  out  720     395.0  427.9  530    427.1  720    58.5   42.1   16.3
u_shard0  ``t5_*``   in   720     427.5  489.7  530    332.8  720    128.5  44.6   83.8
u_shard0  ``t5_*``   out  720     517.2  458.2  530    274.6  720    61.0   56.6   4.5
u_shard0  ``ord_*``  in   660     14.6   483.4  590    752.1  660    289.4  65.1   224.4
u_shard0  ``ord_*``  out  720     646.5  266.1  530    337.4  720    85.6   40.1   45.6
u_shard0  ``rst``    in   600     219.2  257.2  650    773.6  600    400.0  60.6   339.4
u_shard1  ``dlt_*``  in   790     450.0  401.0  460    399.0  790    114.3  36.5   77.9
u_shard1  ``dlt_*``  out  870     549.2  279.8  380    421.0  870    144.5  53.1   91.4
u_shard1  ``fd_*``   in   720     553.5  404.5  530    292.0  720    109.0  44.4   64.6
u_shard1  ``fd_*``   out  720     497.0  428.2  530    324.7  720    49.2   40.5   8.7
u_shard1  ``top_*``  in   720     503.9  443.6  530    302.4  720    116.5  40.9   75.6
u_shard1  ``top_*``  out  720     555.2  440.5  530    254.3  720    62.6   32.7   29.9
u_shard1  ``t5_*``   in   720     519.9  477.8  530    252.4  720    83.7   36.0   47.8
u_shard1  ``t5_*``   out  720     535.1  484.1  530    230.8  720    16.5   41.2   -24.7
u_shard1  ``ord_*``  in   660     115.7  482.2  590    652.0  660    238.5  67.6   170.9
u_shard1  ``ord_*``  out  720     767.1  259.4  530    223.5  720    31.7   28.7   3.0
u_shard1  ``rst``    in   600     251.0  250.1  650    748.9  600    376.0  56.9   319.0
u_shard2  ``dlt_*``  in   790     302.1  404.6  460    543.4  790    174.0  42.0   132.0
u_shard2  ``dlt_*``  out  870     504.2  322.0  380    423.8  870    196.7  61.1   135.5
u_shard2  ``fd_*``   in   720     473.3  409.5  530    367.1  720    134.2  46.1   88.1
u_shard2  ``fd_*``   out  720     456.8  436.3  530    356.9  720    47.1   49.5   -2.5
u_shard2  ``top_*``  in   720     547.3  452.3  530    250.4  720    93.3   44.0   49.3
u_shard2  ``top_*``  out  720     533.4  446.0  530    270.7  720    22.3   31.1   -8.7
u_shard2  ``t5_*``   in   720     481.4  493.1  530    275.4  720    99.1   43.3   55.8
u_shard2  ``t5_*``   out  720     584.5  427.4  530    238.1  720    29.9   44.4   -14.5
u_shard2  ``ord_*``  in   660     292.7  493.1  590    464.2  660    192.7  49.2   143.5
u_shard2  ``ord_*``  out  720     683.0  311.6  530    255.4  720    52.8   35.5   17.3
u_shard2  ``rst``    in   600     377.9  248.1  650    624.0  600    308.6  54.0   254.6
u_shard3  ``dlt_*``  in   790     192.1  406.5  460    651.4  790    253.8  51.1   202.7
u_shard3  ``dlt_*``  out  870     427.5  292.8  380    529.7  870    232.1  56.1   175.9
u_shard3  ``fd_*``   in   720     433.9  397.0  530    419.1  720    161.4  41.7   119.7
u_shard3  ``fd_*``   out  720     384.4  420.8  530    444.8  720    99.8   50.5   49.4
u_shard3  ``top_*``  in   720     445.9  455.1  530    349.1  720    142.5  45.2   97.2
u_shard3  ``top_*``  out  720     440.9  444.4  530    364.7  720    47.3   40.8   6.4
u_shard3  ``t5_*``   in   720     364.5  480.7  530    404.8  720    161.7  39.8   121.9
u_shard3  ``t5_*``   out  720     368.1  423.6  530    458.3  720    40.4   47.9   -7.5
u_shard3  ``ord_*``  in   660     166.8  487.3  590    595.9  660    255.7  64.1   191.6
u_shard3  ``ord_*``  out  720     585.4  304.6  530    360.0  720    100.1  34.6   65.5
u_shard3  ``rst``    in   600     292.8  226.3  650    730.9  600    354.2  47.1   307.1
u_shard4  ``dlt_*``  in   790     316.9  443.2  460    490.0  790    55.5   36.2   19.3
u_shard4  ``dlt_*``  out  870     548.6  290.3  380    411.1  870    137.3  57.2   80.0
u_shard4  ``fd_*``   in   720     494.5  400.0  530    355.5  720    135.9  43.3   92.6
u_shard4  ``fd_*``   out  720     409.3  430.5  530    410.2  720    43.0   48.3   -5.3
u_shard4  ``top_*``  in   720     418.5  452.4  530    379.1  720    162.6  45.0   117.6
u_shard4  ``top_*``  out  720     470.5  465.1  530    314.4  720    71.8   38.1   33.7
u_shard4  ``t5_*``   in   720     374.6  480.2  530    395.2  720    155.6  38.5   117.1
u_shard4  ``t5_*``   out  720     410.1  403.3  530    436.6  720    71.0   54.7   16.3
u_shard4  ``ord_*``  in   660     48.0   485.3  590    716.7  660    280.7  64.7   216.0
u_shard4  ``ord_*``  out  720     627.6  266.6  530    355.8  720    96.1   35.8   60.4
u_shard4  ``rst``    in   600     414.3  234.9  650    600.8  600    282.0  49.7   232.2
u_shard5  ``dlt_*``  in   790     509.4  288.6  460    452.1  790    82.1   45.4   36.8
u_shard5  ``dlt_*``  out  870     631.6  289.8  380    328.5  870    91.6   57.0   34.6
u_shard5  ``fd_*``   in   720     604.9  397.2  530    247.9  720    82.5   39.9   42.6
u_shard5  ``fd_*``   out  720     604.2  422.3  530    223.5  720    39.5   37.2   2.3
u_shard5  ``top_*``  in   720     519.8  455.5  530    274.7  720    108.1  45.6   62.5
u_shard5  ``top_*``  out  720     509.7  445.0  530    295.3  720    18.5   35.8   -17.3
u_shard5  ``t5_*``   in   720     515.5  489.1  530    245.4  720    94.3   45.1   49.2
u_shard5  ``t5_*``   out  720     510.9  502.5  530    236.5  720    29.2   40.0   -10.9
u_shard5  ``ord_*``  in   660     162.9  491.1  590    596.0  660    229.5  67.9   161.5
u_shard5  ``ord_*``  out  720     797.8  336.6  530    115.5  720    34.1   31.8   2.3
u_shard5  ``rst``    in   600     515.6  218.7  650    515.7  600    229.7  35.0   194.7
u_shard6  ``dlt_*``  in   790     318.4  401.4  460    530.2  790    127.1  40.3   86.8
u_shard6  ``dlt_*``  out  870     506.1  304.9  380    439.0  870    162.0  61.4   100.6
u_shard6  ``fd_*``   in   720     582.6  395.9  530    271.5  720    88.5   37.8   50.7
u_shard6  ``fd_*``   out  720     571.3  410.9  530    267.9  720    37.5   37.0   0.5
u_shard6  ``top_*``  in   720     514.4  462.6  530    273.0  720    108.6  46.4   62.2
u_shard6  ``top_*``  out  720     580.3  441.6  530    228.1  720    33.8   30.9   2.9
u_shard6  ``t5_*``   in   720     449.5  487.2  530    313.4  720    112.3  41.5   70.8
u_shard6  ``t5_*``   out  720     513.4  406.6  530    330.0  720    33.3   37.5   -4.3
u_shard6  ``ord_*``  in   660     240.5  494.4  590    515.1  660    189.8  48.4   141.4
u_shard6  ``ord_*``  out  720     700.5  325.8  530    223.7  720    40.0   33.1   6.9
u_shard6  ``rst``    in   600     581.4  230.7  650    437.9  600    212.3  52.0   160.3
u_shard7  ``dlt_*``  in   790     270.9  411.2  460    567.9  790    181.5  39.9   141.6
u_shard7  ``dlt_*``  out  870     401.2  299.5  380    549.2  870    215.5  59.8   155.7
u_shard7  ``fd_*``   in   720     455.3  383.3  530    411.4  720    147.2  34.2   113.0
u_shard7  ``fd_*``   out  720     397.6  440.0  530    412.4  720    52.8   50.1   2.7
u_shard7  ``top_*``  in   720     467.4  436.8  530    345.8  720    135.7  45.6   90.1
u_shard7  ``top_*``  out  720     444.3  426.2  530    379.5  720    32.8   33.1   -0.3
u_shard7  ``t5_*``   in   720     345.0  488.8  530    416.2  720    172.9  45.2   127.7
u_shard7  ``t5_*``   out  720     394.7  409.4  530    445.9  720    58.3   46.0   12.3
u_shard7  ``ord_*``  in   660     140.9  488.6  590    620.5  660    247.5  46.5   201.1
u_shard7  ``ord_*``  out  720     532.5  337.7  530    379.8  720    92.5   31.1   61.4
u_shard7  ``rst``    in   600     489.1  234.7  650    526.2  600    258.3  49.5   208.8
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

On runs r3 and t6 setup holds across the boundary at every placement, by
14.6 ps at least (``u_shard0``'s ``ord_*`` inputs), and each side keeps its
part of the budget on every port group but two. The top's part of the reset
input is 437.9 to 773.6 ps against 600 ps, because the shard reset register
sits at the spine centre and its buffered net runs up to 300 um to the outer
copies. The shard's part is 218.7 to 257.2 ps of its 650 ps, so the reset
keeps at least 219.2 ps of setup (``u_shard0``). The top's part of the
``ord_*`` inputs is 752.1 ps on ``u_shard0`` and 716.7 ps on ``u_shard4``
against 660 ps, and the shard's part leaves 14.6 and 48.0 ps of slack. In
run t2 one BUFx5 drove four shards' reset pins, 681.9 ps of transition
reached ``u_shard0``'s first cell, and that reset missed setup by 14.1 ps.
With the 320 ps limit on the shard pins, the same pin sees 58.2 ps in t4.

Hold between the levels meets at every copy, by 16.5 ps at least
(``u_shard1``'s ``t5_*`` outputs into ``u_merge_t5``). Ten top-side hold
parts are below zero, and each of those paths meets hold with the shard's
part. In run t4 ``u_shard5``'s ``top_*`` outputs missed by 6.8 ps at FF,
after rerouting every signal net following the router's DRT-1231 stop had
taken up to 9.2 ps of the repair's margin. The routed repair now runs in
rounds, each judging hold again on a new extraction.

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
