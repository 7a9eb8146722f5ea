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

The table below is written by ``scripts/flat_timing.sh`` from runs route-5
(shard) and top-10 (top), at SS for setup and at FF for hold. The script
fails when a copy, a port group with a budget or either corner is missing. It
keeps the table also as ``budget_table.csv`` and ``budget_table.rst`` in its
output folder. When the runs change, you regenerate the block between the
markers without timing again::

    scripts/flat_timing.sh --summarize --reports timing --budget-table \
      --corners "SS FF" --modes func --out build/flat/timing \
      --source "runs route-5 (shard) and top-10 (top)" --doc doc/budgets.rst

All figures are in ps. Setup and hold are the worst slacks, and Shard and Top
the parts of the same path.

.. flat table begin

.. Written by scripts/flat_timing.sh --budget-table from runs route-5 (shard) and top-10 (top).

========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
Copy      Ports      Dir  Budget  Setup  Shard  Limit  Top    Limit  Hold   Shard  Top
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====
u_shard0  ``dlt_*``  in   820     398.1  420.2  430    431.7  820    39.2   22.9   16.3
u_shard0  ``dlt_*``  out  870     502.5  248.5  380    499.0  870    178.4  38.2   140.2
u_shard0  ``fd_*``   in   720     326.8  524.8  530    398.4  720    166.0  39.2   126.7
u_shard0  ``fd_*``   out  720     -22.3  362.1  530    910.2  720    77.3   35.2   42.1
u_shard0  ``top_*``  in   720     381.5  542.2  530    326.3  720    161.8  50.7   111.2
u_shard0  ``top_*``  out  720     -61.3  349.9  530    961.3  720    107.4  38.3   69.1
u_shard0  ``t5_*``   in   720     429.8  514.4  530    305.8  720    110.4  41.1   69.2
u_shard0  ``t5_*``   out  720     -28.5  389.1  530    889.3  720    23.3   30.6   -7.3
u_shard0  ``ord_*``  in   690     240.2  552.1  560    457.7  690    193.5  31.5   162.0
u_shard0  ``ord_*``  out  720     91.4   234.1  530    924.6  720    84.8   35.8   49.0
u_shard0  ``rst``    in   600     526.2  278.8  650    445.1  600    231.7  60.0   171.7
u_shard1  ``dlt_*``  in   820     382.8  355.4  430    511.7  820    110.7  33.7   77.1
u_shard1  ``dlt_*``  out  870     586.0  258.9  380    405.1  870    125.1  42.5   82.6
u_shard1  ``fd_*``   in   720     431.7  512.3  530    306.0  720    120.6  37.9   82.7
u_shard1  ``fd_*``   out  720     9.0    366.7  530    874.3  720    50.3   41.7   8.6
u_shard1  ``top_*``  in   720     391.9  517.3  530    340.9  720    131.2  46.2   85.1
u_shard1  ``top_*``  out  720     8.1    347.8  530    894.2  720    51.3   41.6   9.7
u_shard1  ``t5_*``   in   720     468.1  509.1  530    272.8  720    91.2   36.7   54.5
u_shard1  ``t5_*``   out  720     39.6   376.3  530    834.1  720    34.5   31.5   3.0
u_shard1  ``ord_*``  in   690     271.8  532.9  560    445.4  690    155.0  27.7   127.3
u_shard1  ``ord_*``  out  720     154.2  243.6  530    852.2  720    33.6   35.8   -2.1
u_shard1  ``rst``    in   600     558.5  268.5  650    423.0  600    213.6  58.1   155.5
u_shard2  ``dlt_*``  in   820     278.2  389.4  430    582.4  820    106.7  34.8   71.9
u_shard2  ``dlt_*``  out  870     451.6  249.3  380    549.1  870    210.1  38.4   171.7
u_shard2  ``fd_*``   in   720     340.7  511.6  530    397.7  720    133.1  35.0   98.1
u_shard2  ``fd_*``   out  720     -25.8  383.2  530    892.6  720    31.5   34.1   -2.6
u_shard2  ``top_*``  in   720     503.8  509.7  530    236.5  720    76.1   42.6   33.5
u_shard2  ``top_*``  out  720     -33.0  371.1  530    911.9  720    34.1   31.7   2.4
u_shard2  ``t5_*``   in   720     422.8  515.2  530    312.1  720    97.6   38.6   59.0
u_shard2  ``t5_*``   out  720     -0.5   392.8  530    857.7  720    16.8   26.3   -9.5
u_shard2  ``ord_*``  in   690     314.6  521.0  560    414.4  690    127.8  27.9   99.9
u_shard2  ``ord_*``  out  720     112.3  252.1  530    885.5  720    75.5   41.8   33.8
u_shard2  ``rst``    in   600     599.6  265.0  650    385.3  600    180.4  54.8   125.6
u_shard3  ``dlt_*``  in   820     210.8  401.7  430    637.5  820    195.8  41.7   154.1
u_shard3  ``dlt_*``  out  870     392.1  251.2  380    606.7  870    228.6  40.2   188.4
u_shard3  ``fd_*``   in   720     358.6  497.9  530    393.5  720    159.9  35.8   124.0
u_shard3  ``fd_*``   out  720     -13.4  357.4  530    906.1  720    78.9   42.3   36.6
u_shard3  ``top_*``  in   720     338.6  526.4  530    385.1  720    157.9  48.0   110.0
u_shard3  ``top_*``  out  720     -11.8  361.2  530    900.6  720    49.4   46.0   3.3
u_shard3  ``t5_*``   in   720     351.7  523.9  530    374.4  720    180.2  46.9   133.3
u_shard3  ``t5_*``   out  720     1.6    376.6  530    871.8  720    11.4   20.0   -8.6
u_shard3  ``ord_*``  in   690     246.4  550.8  560    452.8  690    184.1  31.6   152.5
u_shard3  ``ord_*``  out  720     43.8   356.1  530    850.1  720    113.3  42.1   71.1
u_shard3  ``rst``    in   600     538.6  273.5  650    437.9  600    226.6  59.0   167.6
u_shard4  ``dlt_*``  in   820     409.3  407.7  430    433.0  820    44.6   22.4   22.2
u_shard4  ``dlt_*``  out  870     636.1  258.0  380    356.0  870    162.4  41.8   120.5
u_shard4  ``fd_*``   in   720     299.2  521.2  530    429.6  720    164.9  38.1   126.8
u_shard4  ``fd_*``   out  720     15.6   369.0  530    865.4  720    79.3   34.4   45.0
u_shard4  ``top_*``  in   720     350.7  538.8  530    360.5  720    166.9  50.2   116.7
u_shard4  ``top_*``  out  720     8.2    360.6  530    881.2  720    104.9  41.9   63.0
u_shard4  ``t5_*``   in   720     364.3  516.9  530    368.8  720    154.8  44.4   110.4
u_shard4  ``t5_*``   out  720     -41.9  373.6  530    918.3  720    62.3   31.4   30.9
u_shard4  ``ord_*``  in   690     160.6  518.1  560    571.3  690    206.8  28.0   178.8
u_shard4  ``ord_*``  out  720     100.5  250.6  530    898.9  720    115.3  36.3   79.0
u_shard4  ``rst``    in   600     533.3  276.1  650    440.6  600    226.7  59.2   167.6
u_shard5  ``dlt_*``  in   820     417.7  353.6  430    478.7  820    61.3   24.3   37.1
u_shard5  ``dlt_*``  out  870     630.3  264.5  380    355.2  870    115.4  43.3   72.1
u_shard5  ``fd_*``   in   720     423.9  504.2  530    321.9  720    101.8  33.5   68.3
u_shard5  ``fd_*``   out  720     -31.9  373.0  530    908.9  720    48.6   31.1   17.5
u_shard5  ``top_*``  in   720     425.1  519.7  530    305.1  720    110.7  45.3   65.4
u_shard5  ``top_*``  out  720     -46.4  342.1  530    954.3  720    45.7   38.3   7.4
u_shard5  ``t5_*``   in   720     436.8  514.2  530    299.0  720    98.9   38.2   60.7
u_shard5  ``t5_*``   out  720     4.7    399.2  530    846.1  720    48.6   29.1   19.5
u_shard5  ``ord_*``  in   690     187.3  517.8  560    545.0  690    181.7  48.4   133.2
u_shard5  ``ord_*``  out  720     132.9  239.0  530    878.1  720    61.6   37.4   24.2
u_shard5  ``rst``    in   600     589.9  265.6  650    394.5  600    185.7  54.9   130.8
u_shard6  ``dlt_*``  in   820     327.6  395.0  430    527.4  820    96.1   26.5   69.6
u_shard6  ``dlt_*``  out  870     577.8  281.6  380    390.6  870    180.6  46.7   133.9
u_shard6  ``fd_*``   in   720     445.1  494.7  530    310.1  720    94.5   32.8   61.7
u_shard6  ``fd_*``   out  720     -11.7  364.7  530    897.0  720    56.0   31.0   25.0
u_shard6  ``top_*``  in   720     422.3  510.8  530    316.9  720    107.7  43.2   64.5
u_shard6  ``top_*``  out  720     -22.0  363.9  530    908.1  720    47.1   29.4   17.7
u_shard6  ``t5_*``   in   720     351.8  518.4  530    379.8  720    135.1  43.4   91.7
u_shard6  ``t5_*``   out  720     -15.4  358.1  530    907.3  720    39.2   29.5   9.6
u_shard6  ``ord_*``  in   690     331.6  542.4  560    376.0  690    120.2  27.3   92.9
u_shard6  ``ord_*``  out  720     90.8   264.6  530    894.6  720    78.8   40.5   38.4
u_shard6  ``rst``    in   600     606.0  262.6  650    381.4  600    176.2  54.1   122.1
u_shard7  ``dlt_*``  in   820     259.0  424.2  430    566.7  820    134.8  37.5   97.3
u_shard7  ``dlt_*``  out  870     536.1  268.7  380    445.3  870    200.2  43.6   156.6
u_shard7  ``fd_*``   in   720     381.6  507.4  530    361.0  720    135.0  38.8   96.2
u_shard7  ``fd_*``   out  720     -34.4  363.2  530    921.2  720    58.0   43.1   14.9
u_shard7  ``top_*``  in   720     344.8  531.2  530    374.0  720    157.2  49.2   108.0
u_shard7  ``top_*``  out  720     -6.4   360.9  530    895.5  720    38.7   36.4   2.2
u_shard7  ``t5_*``   in   720     331.2  525.2  530    393.6  720    199.5  47.6   151.9
u_shard7  ``t5_*``   out  720     -4.0   381.3  530    872.7  720    28.2   39.1   -10.9
u_shard7  ``ord_*``  in   690     262.5  549.0  560    438.5  690    176.7  31.4   145.4
u_shard7  ``ord_*``  out  720     25.3   278.2  530    946.5  720    94.4   35.1   59.2
u_shard7  ``rst``    in   600     552.6  270.1  650    427.3  600    216.2  57.8   158.5
========  =========  ===  ======  =====  =====  =====  =====  =====  =====  =====  =====

.. flat table end

The budgets do not hold at every placement. On every tier output the top's
part is 834 to 961 ps against its 720 ps, and the worst, 961.3 ps from
``u_shard0``'s ``top_valid`` to a pair-order register of ``u_merge_top``,
misses by 61.3 ps. From the merge's own input buffer to that register the top
takes 877 ps through twenty cells, because the merge computes its front order
from the arriving record rather than from a register beside the pins, as the
budget assumed. The shard's part of the same path is 349.9 ps of its 530 ps,
and no tier output of any copy takes more than 400 ps. Re-splitting the
budget cannot close the path, since the two parts add up to more than the
period. On the inputs it is the other way round. The shard's parts of the
delta, ready and resync paths keep only 5 to 76 ps of their limits, and the
``top_*`` input of ``u_shard0`` exceeds its limit by 12.2 ps. The shard's own
sign-off of run route-5 meets the same path, from ``top_ready`` to
``u_tier_out.u_top_fifo.store_data[3][144]_reg``, by 4.1 ps, so flat timing
is 16 ps harder on the shard there too. That gap was not taken apart. The
top's parts of the same paths keep 118 to 484 ps.

Hold between the levels is met at every copy by at least 11.4 ps
(``t5_*`` output of ``u_shard3``). On six tier outputs the top's part of the
hold is negative, down to -10.9 ps, so there the top relies on the shard's
part, which is at least 20.0 ps on every output.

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
