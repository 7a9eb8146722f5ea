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

.. Written by scripts/flat_timing.sh --budget-table from release 1.0.

========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget  Setup  Shard  Limit  Top    Limit  Hold   Shard  Top
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   790     333.9  388.0  460    528.1  790    54.7   37.8   17.0
u_shard0  ``dlt_*``  out  870     574.2  290.3  380    385.6  870    149.8  55.4   94.4
u_shard0  ``fd_*``   in   720     487.0  391.9  530    371.1  720    140.4  40.6   99.9
u_shard0  ``fd_*``   out  720     443.7  421.8  530    384.4  720    58.6   48.7   9.9
u_shard0  ``top_*``  in   720     398.0  426.4  530    425.6  720    173.0  40.7   132.4
u_shard0  ``top_*``  out  720     447.1  423.4  530    379.4  720    69.1   38.0   31.1
u_shard0  ``t5_*``   in   720     381.9  494.8  530    373.3  720    168.6  52.0   116.6
u_shard0  ``t5_*``   out  720     509.0  478.0  530    263.0  720    61.7   42.9   18.8
u_shard0  ``ord_*``  in   660     118.8  487.4  590    643.7  660    271.8  64.9   206.9
u_shard0  ``ord_*``  out  720     609.3  275.0  530    365.8  720    81.6   42.6   39.1
u_shard0  ``rst``    in   600     181.4  224.8  650    843.8  600    424.4  49.1   375.3
u_shard1  ``dlt_*``  in   790     435.6  384.6  460    429.8  790    122.9  45.8   77.2
u_shard1  ``dlt_*``  out  870     573.5  279.6  380    396.9  870    113.9  53.3   60.6
u_shard1  ``fd_*``   in   720     522.9  396.1  530    331.0  720    118.5  40.2   78.3
u_shard1  ``fd_*``   out  720     495.4  429.9  530    324.7  720    60.7   39.6   21.1
u_shard1  ``top_*``  in   720     491.2  453.7  530    305.0  720    126.3  44.8   81.4
u_shard1  ``top_*``  out  720     558.9  442.7  530    248.4  720    34.7   52.8   -18.1
u_shard1  ``t5_*``   in   720     500.3  475.3  530    274.4  720    97.8   37.9   59.8
u_shard1  ``t5_*``   out  720     552.5  473.0  530    224.5  720    15.0   41.0   -26.0
u_shard1  ``ord_*``  in   660     240.8  491.1  590    518.1  660    211.3  68.5   142.8
u_shard1  ``ord_*``  out  720     772.5  266.5  530    211.0  720    22.7   27.7   -5.0
u_shard1  ``rst``    in   600     286.8  241.4  650    721.8  600    367.9  55.5   312.4
u_shard2  ``dlt_*``  in   790     221.8  411.5  460    616.8  790    177.9  43.7   134.2
u_shard2  ``dlt_*``  out  870     541.7  302.2  380    406.2  870    169.0  58.4   110.6
u_shard2  ``fd_*``   in   720     507.3  404.1  530    338.6  720    120.6  43.9   76.7
u_shard2  ``fd_*``   out  720     466.4  439.1  530    344.4  720    32.5   45.6   -13.1
u_shard2  ``top_*``  in   720     512.7  432.5  530    304.8  720    108.5  41.5   67.0
u_shard2  ``top_*``  out  720     551.3  437.5  530    261.2  720    20.6   30.3   -9.6
u_shard2  ``t5_*``   in   720     462.1  492.4  530    295.4  720    109.0  44.3   64.7
u_shard2  ``t5_*``   out  720     571.4  431.0  530    247.6  720    11.4   41.3   -30.0
u_shard2  ``ord_*``  in   660     325.5  497.6  590    426.9  660    161.4  47.2   114.3
u_shard2  ``ord_*``  out  720     705.3  328.8  530    215.9  720    49.2   30.5   18.7
u_shard2  ``rst``    in   600     182.6  227.8  650    839.6  600    419.6  49.3   370.3
u_shard3  ``dlt_*``  in   790     110.8  404.8  460    734.4  790    212.0  37.6   174.5
u_shard3  ``dlt_*``  out  870     401.3  304.8  380    543.9  870    236.4  58.6   177.7
u_shard3  ``fd_*``   in   720     431.1  411.4  530    407.5  720    168.5  50.7   117.8
u_shard3  ``fd_*``   out  720     383.5  424.5  530    442.0  720    74.3   52.9   21.5
u_shard3  ``top_*``  in   720     429.6  453.1  530    367.3  720    147.5  43.8   103.7
u_shard3  ``top_*``  out  720     409.6  458.4  530    382.0  720    37.9   40.9   -3.0
u_shard3  ``t5_*``   in   720     358.4  476.8  530    414.8  720    165.2  39.6   125.7
u_shard3  ``t5_*``   out  720     402.5  431.6  530    415.9  720    41.7   38.8   2.9
u_shard3  ``ord_*``  in   660     207.2  498.7  590    544.1  660    216.2  45.6   170.6
u_shard3  ``ord_*``  out  720     622.2  274.8  530    353.0  720    94.9   34.1   60.9
u_shard3  ``rst``    in   600     48.4   252.3  650    949.3  600    484.1  55.5   428.6
u_shard4  ``dlt_*``  in   790     361.8  417.4  460    470.8  790    50.4   32.5   17.9
u_shard4  ``dlt_*``  out  870     524.7  311.2  380    414.1  870    127.4  64.5   62.9
u_shard4  ``fd_*``   in   720     496.7  383.8  530    369.4  720    141.1  35.6   105.4
u_shard4  ``fd_*``   out  720     414.8  432.2  530    403.0  720    26.2   43.3   -17.1
u_shard4  ``top_*``  in   720     419.4  437.1  530    393.5  720    158.0  44.0   114.0
u_shard4  ``top_*``  out  720     458.9  444.0  530    347.1  720    37.6   33.6   4.0
u_shard4  ``t5_*``   in   720     390.8  481.3  530    377.9  720    156.1  43.1   113.0
u_shard4  ``t5_*``   out  720     402.1  399.4  530    448.5  720    66.3   40.8   25.5
u_shard4  ``ord_*``  in   660     55.3   486.3  590    708.4  660    273.9  64.5   209.4
u_shard4  ``ord_*``  out  720     628.4  298.9  530    322.8  720    96.0   30.4   65.6
u_shard4  ``rst``    in   600     381.5  227.0  650    641.4  600    317.4  49.5   267.9
u_shard5  ``dlt_*``  in   790     503.9  280.1  460    466.0  790    100.6  30.2   70.4
u_shard5  ``dlt_*``  out  870     638.6  290.0  380    321.4  870    73.4   57.2   16.2
u_shard5  ``fd_*``   in   720     601.3  399.9  530    248.8  720    85.2   42.2   43.1
u_shard5  ``fd_*``   out  720     591.8  425.7  530    232.5  720    13.0   41.0   -28.1
u_shard5  ``top_*``  in   720     511.3  454.4  530    284.3  720    112.4  44.6   67.8
u_shard5  ``top_*``  out  720     517.5  445.5  530    287.1  720    -5.0   32.3   -37.3
u_shard5  ``t5_*``   in   720     523.6  484.7  530    241.7  720    92.0   45.5   46.4
u_shard5  ``t5_*``   out  720     549.1  495.0  530    205.9  720    31.6   40.6   -8.9
u_shard5  ``ord_*``  in   660     174.5  482.9  590    592.6  660    228.1  68.3   159.8
u_shard5  ``ord_*``  out  720     786.6  275.4  530    188.0  720    27.8   30.7   -2.9
u_shard5  ``rst``    in   600     468.8  232.0  650    549.2  600    274.1  53.2   220.8
u_shard6  ``dlt_*``  in   790     292.1  414.2  460    543.7  790    134.7  40.5   94.2
u_shard6  ``dlt_*``  out  870     531.8  293.7  380    424.5  870    135.9  58.2   77.6
u_shard6  ``fd_*``   in   720     578.7  397.3  530    274.1  720    90.9   39.3   51.6
u_shard6  ``fd_*``   out  720     572.1  414.5  530    263.4  720    11.8   35.7   -23.9
u_shard6  ``top_*``  in   720     520.0  458.0  530    272.0  720    102.3  43.7   58.6
u_shard6  ``top_*``  out  720     561.2  436.8  530    252.1  720    34.6   32.6   2.0
u_shard6  ``t5_*``   in   720     449.3  474.8  530    325.9  720    119.4  38.1   81.2
u_shard6  ``t5_*``   out  720     541.6  403.6  530    304.8  720    34.5   43.8   -9.3
u_shard6  ``ord_*``  in   660     275.3  498.2  590    476.6  660    207.3  49.3   158.0
u_shard6  ``ord_*``  out  720     705.8  333.8  530    210.4  720    33.4   32.0   1.4
u_shard6  ``rst``    in   600     423.0  251.8  650    575.2  600    272.5  53.9   218.7
u_shard7  ``dlt_*``  in   790     208.0  388.6  460    653.4  790    189.3  44.5   144.8
u_shard7  ``dlt_*``  out  870     399.9  305.5  380    544.6  870    203.5  60.3   143.2
u_shard7  ``fd_*``   in   720     432.1  389.4  530    428.6  720    156.2  39.0   117.3
u_shard7  ``fd_*``   out  720     400.1  447.9  530    402.0  720    66.8   44.2   22.6
u_shard7  ``top_*``  in   720     458.4  448.2  530    343.4  720    148.5  49.5   99.0
u_shard7  ``top_*``  out  720     435.5  437.9  530    376.6  720    41.3   37.3   4.0
u_shard7  ``t5_*``   in   720     355.0  481.4  530    413.6  720    173.1  43.2   130.0
u_shard7  ``t5_*``   out  720     421.0  412.3  530    416.7  720    55.2   41.1   14.2
u_shard7  ``ord_*``  in   660     172.9  493.6  590    583.4  660    264.6  46.2   218.3
u_shard7  ``ord_*``  out  720     566.6  324.2  530    359.2  720    92.8   26.8   66.0
u_shard7  ``rst``    in   600     315.2  239.1  650    695.7  600    328.7  52.1   276.6
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

In release 1.0 setup holds across the boundary at every placement, by
48.4 ps at least (``u_shard3``'s reset input), and each side keeps its part
of the setup budget on every port group but two. The top's part of the
reset input is 549.2 to 949.3 ps against 600 ps, because the shard reset
register sits at the spine centre and its buffered net runs up to 300 um to
the outer copies. The shard's part is 224.8 to 252.3 ps of its 650 ps, so
the reset keeps its slack. The top's part of ``u_shard4``'s ``ord_*``
inputs is 708.4 ps against 660 ps, and the shard's part leaves 55.3 ps. In
run t2 one BUFx5 drove four shards' reset pins, 681.9 ps of transition
reached ``u_shard0``'s first cell, and that reset missed setup by 14.1 ps.
With the 320 ps limit on the shard pins, the same pin sees 58.2 ps in t4.

Hold between the levels misses at one copy. ``u_shard5``'s ``top_*``
outputs miss by 5.0 ps at FF into ``u_merge_top.g_input[5].arrival_data``
(two endpoints, -8.0 ps in all), in function and in shift, although the
top's sign-off on the shard's FF view passes every hold path by 10.8 ps or
more. The path leaves ``u_top_fifo.entry[186]_reg`` at 295.2 ps, passes one
OAI21 and the output buffer, and reaches the arrival register, whose clock
comes through two delay buffers at 358.8 ps. The shard's part is +32.3 ps
and the top's part -37.3 ps. Run t4 missed on the same registers by 6.8 ps.
The view gives each output one arc from the shard's clock pin, taken from
its slowest path. For ``top_data[1]`` that arc is 293 to 296 ps at FF, from
``g_head[0].select_copy_reg`` through an OR2, while the path from the FIFO
entry arrives 214.0 ps after the pin in the shard alone, so the top's flow
repairs no hold on it. Every other copy and port group meets
hold at FF, by 11.4 ps at least (``t5_*`` outputs). The sign-off reads the slowest-path view and stays kinder than flat on this
interface. ``flow/abstract.tcl`` therefore also writes a view of the
fastest paths for each corner, which the top's flow reads for hold alone,
so that its repair sees these paths as flat timing does. No top run has
been built with it yet, and the miss stands in signoff/pending.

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
