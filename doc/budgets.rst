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

.. Written by scripts/flat_timing.sh --budget-table from runs r3 (shard) and t2 (top, 53a7245).

========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget  Setup  Shard  Limit  Top    Limit  Hold   Shard  Top
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   790     298.7  436.9  460    514.3  790    49.0   34.4   14.6
u_shard0  ``dlt_*``  out  870     571.7  295.8  380    382.5  870    164.0  58.3   105.6
u_shard0  ``fd_*``   in   720     547.9  414.1  530    288.0  720    127.7  54.5   73.3
u_shard0  ``fd_*``   out  720     460.1  418.7  530    371.2  720    91.7   43.8   47.9
u_shard0  ``top_*``  in   720     425.5  492.3  530    332.3  720    178.7  59.6   119.1
u_shard0  ``top_*``  out  720     434.3  417.3  530    398.4  720    81.5   52.7   28.9
u_shard0  ``t5_*``   in   720     404.8  506.6  530    338.7  720    136.7  49.7   87.0
u_shard0  ``t5_*``   out  720     496.9  483.1  530    270.0  720    72.1   56.5   15.6
u_shard0  ``ord_*``  in   660     205.2  514.6  590    530.1  660    219.2  67.8   151.4
u_shard0  ``ord_*``  out  720     635.3  275.8  530    338.9  720    77.4   43.0   34.4
u_shard0  ``rst``    in   600     -14.1  319.7  650    944.4  600    582.0  78.7   503.3
u_shard1  ``dlt_*``  in   790     334.0  431.1  460    484.9  790    105.1  39.5   65.6
u_shard1  ``dlt_*``  out  870     579.6  296.2  380    374.2  870    110.6  59.0   51.6
u_shard1  ``fd_*``   in   720     569.3  397.9  530    282.8  720    96.4   39.7   56.8
u_shard1  ``fd_*``   out  720     546.0  420.0  530    284.0  720    61.7   51.9   9.8
u_shard1  ``top_*``  in   720     502.4  452.6  530    295.0  720    115.1  49.7   65.4
u_shard1  ``top_*``  out  720     526.0  460.8  530    263.2  720    40.2   38.7   1.5
u_shard1  ``t5_*``   in   720     479.2  496.5  530    274.3  720    98.8   42.4   56.4
u_shard1  ``t5_*``   out  720     549.9  523.4  530    176.7  720    20.4   41.7   -21.2
u_shard1  ``ord_*``  in   660     257.7  494.2  590    498.1  660    186.7  64.5   122.2
u_shard1  ``ord_*``  out  720     756.7  264.1  530    229.1  720    27.9   28.5   -0.6
u_shard1  ``rst``    in   600     19.4   311.8  650    918.8  600    557.7  75.8   481.9
u_shard2  ``dlt_*``  in   790     318.7  359.2  460    572.1  790    129.7  45.4   84.3
u_shard2  ``dlt_*``  out  870     537.1  297.2  380    415.7  870    191.8  59.1   132.6
u_shard2  ``fd_*``   in   720     466.7  409.4  530    373.9  720    139.8  45.9   93.9
u_shard2  ``fd_*``   out  720     433.4  436.3  530    380.3  720    58.0   47.5   10.5
u_shard2  ``top_*``  in   720     526.9  454.5  530    268.6  720    102.5  44.2   58.3
u_shard2  ``top_*``  out  720     559.4  436.4  530    254.2  720    27.4   30.7   -3.4
u_shard2  ``t5_*``   in   720     485.8  494.5  530    269.6  720    95.0   42.1   52.9
u_shard2  ``t5_*``   out  720     553.6  425.0  530    271.4  720    36.1   39.8   -3.7
u_shard2  ``ord_*``  in   660     271.1  506.4  590    472.4  660    195.9  47.1   148.8
u_shard2  ``ord_*``  out  720     668.8  307.2  530    274.0  720    37.2   28.3   8.9
u_shard2  ``rst``    in   600     135.6  286.5  650    827.8  600    475.4  66.4   408.9
u_shard3  ``dlt_*``  in   790     257.3  341.4  460    651.3  790    172.7  44.7   128.0
u_shard3  ``dlt_*``  out  870     417.9  292.6  380    539.6  870    239.2  57.6   181.6
u_shard3  ``fd_*``   in   720     491.8  426.1  530    332.1  720    159.9  60.3   99.6
u_shard3  ``fd_*``   out  720     364.5  424.7  530    460.8  720    80.4   50.2   30.2
u_shard3  ``top_*``  in   720     456.3  461.1  530    332.6  720    138.0  52.3   85.6
u_shard3  ``top_*``  out  720     434.8  453.5  530    361.7  720    51.6   40.4   11.2
u_shard3  ``t5_*``   in   720     343.7  488.7  530    417.5  720    167.0  41.2   125.8
u_shard3  ``t5_*``   out  720     390.7  411.0  530    448.3  720    21.0   39.9   -19.0
u_shard3  ``ord_*``  in   660     236.2  510.0  590    503.9  660    221.1  48.7   172.4
u_shard3  ``ord_*``  out  720     560.8  305.8  530    383.5  720    106.3  30.8   75.6
u_shard3  ``rst``    in   600     107.2  292.8  650    850.1  600    495.4  68.8   426.7
u_shard4  ``dlt_*``  in   790     283.9  407.5  460    558.6  790    59.3   39.6   19.7
u_shard4  ``dlt_*``  out  870     493.9  296.3  380    459.9  870    159.3  58.6   100.6
u_shard4  ``fd_*``   in   720     486.6  419.1  530    344.3  720    150.8  54.6   96.2
u_shard4  ``fd_*``   out  720     443.6  428.3  530    378.1  720    66.7   43.0   23.8
u_shard4  ``top_*``  in   720     448.6  477.3  530    324.2  720    156.2  54.3   101.8
u_shard4  ``top_*``  out  720     454.2  433.4  530    362.4  720    66.3   33.8   32.5
u_shard4  ``t5_*``   in   720     404.7  507.1  530    338.1  720    149.4  54.7   94.7
u_shard4  ``t5_*``   out  720     414.5  476.7  530    358.8  720    65.6   46.9   18.7
u_shard4  ``ord_*``  in   660     156.8  493.7  590    599.6  660    261.1  70.9   190.2
u_shard4  ``ord_*``  out  720     634.9  279.1  530    336.0  720    91.1   33.8   57.3
u_shard4  ``rst``    in   600     263.0  334.0  650    653.1  600    434.9  85.4   349.5
u_shard5  ``dlt_*``  in   790     316.4  434.3  460    499.2  790    121.2  43.8   77.4
u_shard5  ``dlt_*``  out  870     554.6  300.9  380    394.5  870    129.4  59.3   70.1
u_shard5  ``fd_*``   in   720     598.8  396.5  530    254.7  720    87.0   39.3   47.7
u_shard5  ``fd_*``   out  720     625.3  419.4  530    205.2  720    52.5   46.1   6.3
u_shard5  ``top_*``  in   720     490.0  457.9  530    302.2  720    119.8  45.6   74.2
u_shard5  ``top_*``  out  720     526.9  420.3  530    302.9  720    13.5   31.6   -18.1
u_shard5  ``t5_*``   in   720     469.7  489.7  530    290.6  720    97.7   40.8   56.9
u_shard5  ``t5_*``   out  720     523.0  478.3  530    248.8  720    45.3   40.2   5.1
u_shard5  ``ord_*``  in   660     181.3  491.6  590    577.1  660    227.6  69.1   158.5
u_shard5  ``ord_*``  out  720     804.2  299.3  530    146.4  720    33.0   30.2   2.7
u_shard5  ``rst``    in   600     304.4  322.0  650    623.6  600    405.6  81.7   323.8
u_shard6  ``dlt_*``  in   790     312.4  344.6  460    593.0  790    140.8  44.6   96.2
u_shard6  ``dlt_*``  out  870     444.2  305.9  380    499.9  870    186.9  60.9   126.0
u_shard6  ``fd_*``   in   720     537.9  397.7  530    314.5  720    107.8  38.5   69.3
u_shard6  ``fd_*``   out  720     567.9  410.8  530    271.4  720    35.5   37.3   -1.8
u_shard6  ``top_*``  in   720     540.9  458.8  530    250.2  720    94.1   44.7   49.4
u_shard6  ``top_*``  out  720     577.2  436.9  530    235.8  720    32.7   31.0   1.7
u_shard6  ``t5_*``   in   720     472.5  500.0  530    277.4  720    102.2  46.5   55.7
u_shard6  ``t5_*``   out  720     510.5  425.1  530    314.5  720    12.1   37.6   -25.5
u_shard6  ``ord_*``  in   660     197.2  505.7  590    547.1  660    198.3  47.9   150.4
u_shard6  ``ord_*``  out  720     684.2  351.2  530    214.6  720    33.4   31.7   1.7
u_shard6  ``rst``    in   600     428.2  255.8  650    565.9  600    309.4  60.7   248.7
u_shard7  ``dlt_*``  in   790     263.7  440.5  460    545.9  790    182.6  44.6   138.0
u_shard7  ``dlt_*``  out  870     345.2  282.3  380    622.5  870    232.7  54.0   178.6
u_shard7  ``fd_*``   in   720     469.7  417.2  530    363.1  720    144.9  49.5   95.4
u_shard7  ``fd_*``   out  720     379.0  418.8  530    452.2  720    56.8   56.3   0.5
u_shard7  ``top_*``  in   720     415.8  458.0  530    376.2  720    151.9  51.1   100.8
u_shard7  ``top_*``  out  720     442.1  433.7  530    374.1  720    32.4   33.4   -1.0
u_shard7  ``t5_*``   in   720     367.9  505.4  530    376.7  720    168.1  53.4   114.7
u_shard7  ``t5_*``   out  720     400.4  412.1  530    437.5  720    43.5   44.9   -1.4
u_shard7  ``ord_*``  in   660     169.0  507.9  590    573.1  660    241.0  50.5   190.5
u_shard7  ``ord_*``  out  720     537.5  344.4  530    368.2  720    96.3   33.1   63.2
u_shard7  ``rst``    in   600     248.6  337.9  650    663.5  600    447.0  86.8   360.2
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

On runs r3 and t2 the budgets hold at every placement for every port group
but the reset. The merge now ends every shard output in an arrival register
beside the pins, so the top's part of a tier output is 177 to 461 ps of its
720 ps, and the worst tier path keeps 364.5 ps of setup. The shard's parts
keep at least 6.6 ps of their limits (``t5_*`` outputs of ``u_shard1``, 523.4
of 530 ps). The reset input of ``u_shard0`` misses by 14.1 ps, with the top's
part at 944.4 ps against 600 ps, because one BUFx5 drives four shards' reset
pins (276.7 ps of transition at its output and 681.9 ps at the shard's first
cell). Every other copy's reset keeps 19.4 ps or more.

Hold between the levels is met at every copy by at least 12.1 ps
(``t5_*`` output of ``u_shard6``). On ten outputs the top's part of the hold
is negative, down to -25.5 ps, so there the top relies on the shard's part,
which is at least 28.5 ps on each of them.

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
