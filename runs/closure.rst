Closure runs
============

These runs took the shard and the top from the first full pass (route-5 and
top-10) towards sign-off. Each section gives one class of miss, the lines
that showed it, its cause, the fix and the figures before and after. Every
run was made by make from a clean clone of the commit named, with
``THREADS=8``, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Reached
     - Why it stopped
   * - r1
     - 43c1af4
     - shard
     - global route
     - stopped on the clock tree's depth (below)
   * - r2
     - 783f483
     - shard
     - global route
     - stopped on the root gate's enable (below)
   * - r3
     - 94eaa9f to 26beb8d
     - shard
     - GDS, abstract
     - complete; the routed repair ran three times (below)

Shard setup inside the shard
----------------------------

Route-5 missed setup at SS by 42.1 ps at 102 endpoints in
``u_level_update.result_own`` and ``u_tier_out.t5_data``. Commit 43c1af4
moves work out of the update cycle: the issue stage forms the word selects
for the head and the candidate alike, copies them per 16-bit slice of a level
so that no buffer tree sits in the update path, and settles the change class
there; the tier buffers register their room and face the port with two
entries. The latency stays at seven cycles in the shard's share and the
cadence at two cycles per instrument (bench 15 of 15).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement (ideal clocks)
     - Clock tree
     - Global route
     - Routed, extracted
   * - route-5
     - -37.3 ps (place-4)
     - not recorded
     - not recorded
     - -42.1 ps, 102 endpoints
   * - r3
     - +15.7 ps
     - -4.1 ps, one endpoint
     - -6.2 ps, one endpoint
     - +17.8 ps

No path inside the shard misses at any stage of r3. The one endpoint left at
the tree and at global route is the root gate's enable behind ``dlt_valid``
(next section).

Shard clock tree depth
----------------------

Run r1 gave every register of the shard 413 to 451 ps of insertion at SS on
placement parasitics, against about 300 ps in route-5::

    corner sinks       count     min_ps    mean_ps     max_ps    skew_ps
    SS     registers    6572      413.0      429.9      451.3       38.3

The tier buffers of 43c1af4 clocked each entry and each store row through a
gate of its own, under the root gate. The tree builder balances every
register to the deepest branch, so the whole tree took the extra gate level
and its buffers. With the top's 250 ps to the shard pins that exceeds the
595 ps insertion limit, and it moved the registers' mean arrival, from which
the port budgets count, so ``dlt_valid`` missed the root gate by 154.9 ps.
Commit 783f483 loads the rows through enables instead. Run r2's tree::

    SS     registers    6557      277.9      302.3      316.4       38.5

Root gate enable behind ``dlt_valid``
-------------------------------------

With the tree back at about 300 ps, r2 still missed at the tree by 23.7 ps,
on three clock gate enables behind ``dlt_valid``. The root gate's clock pin
is reached at 91 ps and the registers at a mean of 302 ps, so the gate leads
the mean by about 210 ps, where doc/budgets.rst had assumed 150 ps. Commit
94eaa9f puts the measured lead into the derivation, which moves the delta
bus budget from 0.82 to 0.79 ns and the resync pulses' from 0.69 to
0.66 ns. In r3 the path missed by 4.1 ps at the tree and 6.2 ps at global
route, and met by 17.8 ps once routed and extracted::

    790.0 1106.4 ^ input external delay
     31.2 1137.6 ^ dlt_valid (in)
     11.9 1247.2 ^ u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
      7.9 1333.5 ^ u_clock_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
           -6.2   slack (VIOLATED)

Routed repair
-------------

After routing, r3 missed only hold, by 6.2 ps at FF (63.4 ps in all), with
no slew, capacitance or fanout miss on the extracted wires. The routed
repair stage ran three times:

.. list-table::
   :header-rows: 1

   * - Commit
     - Repair
     - Cells changed
     - Markers after routing
   * - 1b85366
     - repair_design (89 slew misses on its own estimate, 124 buffers),
       setup and hold to 15 ps
     - 873
     - 379, unchanged over 60 router iterations
   * - b6905b1
     - hold to 15 ps only
     - 690
     - 115, unchanged over 60 router iterations
   * - 26beb8d
     - hold to 15 ps, then every signal net routed again
     - 690
     - 115 after the changed nets, 115 after routing every net again

Both incremental attempts left shorts and end-of-line spacing markers on M2
between new and unchanged nets, most of them at nets of the new hold buffers
(``BUFx2_ASAP7_75t_R``). Commit b6905b1 runs each repair only for a class
that misses on the extracted wires, and 26beb8d routes every signal net
again when the changed nets leave markers. Routing every net again (3,698 s
for the whole stage) ended at the same 115 markers, so the markers follow
the placement of the new cells, not the order of routing. Their cause was not
found. The sign-off's own router check and the kit's DRC deck, which ran
afterwards, find nothing in the final layout (routing 6 of 6, drc 3 of 3),
so the router's markers were not confirmed as errors. They remain a
weakness of the routed repair: the stage takes about an hour when they occur.

The finished shard of r3, with the flow's own extraction::

    flow: SS setup wns 26.2 ps, tns 0.0 ps
    flow: FF hold wns 12.7 ps, tns 0.0 ps
    flow: clock SS     all          6561      257.4      276.2      301.0       43.6

Shard sign-off
--------------

The first whole run of ``signoff run signoff/shard.toml`` on r3 passed 26
checks and failed only slack, on the pending list's row for the setup miss
of route-5, which nothing matched any longer. With the row removed
(4924afc) the run was repeated::

    SIGNOFF PASS shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - r3
   * - setup slack at SS
     - -42.1 ps
     - +37.1 ps
   * - hold slack at FF
     - +2.1 ps
     - +10.4 ps
   * - static IR drop
     - not recorded here
     - 0.27% (1.7 mV)
   * - cells after synthesis
     - 32,402
     - 36,795
   * - cells placed, final
     - 37,428
     - 41,546
   * - clock insertion at SS, latest sink
     - 303.3 ps
     - 301.0 ps
   * - mutants caught
     - passing
     - 93.3%
   * - power at the workload
     - 22.0 mW
     - 22.5 mW

The figures are recorded in runs/signoff.csv by ``--record``. The release
run on the same build at fd99f72 (``signoff run signoff/shard.toml
--release``, 29 minutes on 4 cores) also passed::

    SIGNOFF PASS shard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own scripts were run one at a time on r3's final database, not through
``make signoff``, so runs/signoff_results.csv still holds the table of
d0ae7c2:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/hold_share.tcl``
     - PASS, hold buffers 2.78% of standard-cell area (2,211 buffers)
   * - ``scripts/vt_share.tcl``
     - PASS, SLVT 0%, LVT 4.32%
   * - ``scripts/floorplan_check.tcl``
     - 26 passed, 0 failed
   * - ``tests/scan/flush.sh shard`` on ``final.v``
     - FLUSH PASS, 4 of 4 chains, 9 minutes
   * - ``scripts/power_ratio.sh --levels shard``
     - stopped: only 72.9% of the register outputs match an RTL register,
       below the script's 90% floor, so the idle share was not measured

Top on the present RTL
----------------------

Run t1 took the top at 2b29dee on r3's shard views with ``THREADS=10``. It
was stopped in detailed routing. Run t2 started from t1's placement (the
same synthesis, floorplan, scan and placement, whose inputs did not change)
and rebuilt the tree on the fixes below, at 53a7245.

.. list-table::
   :header-rows: 1

   * - Stage
     - t1 (2b29dee)
     - t2 (53a7245)
   * - synthesis
     - 57,354 cells, 31 s
     - as t1
   * - placement and repair
     - -4.0 ps on ideal clocks (TNS -11.4 ps) in ``g_pair.first``
     - as t1
   * - clock tree and repair
     - -1.5 ps at SS, hold -102.8 ps at FF after repair, registers 320.4
       to 711.8 ps at SS, 72,976 cells
     - +3.5 ps at SS, hold +8.7 ps at FF, registers 319.6 to 618.5 ps at SS,
       75,888 cells
   * - global route
     - -76.5 ps at SS and -50.9 ps of hold at FF after 69 minutes of hold
       repair that inserted 11 buffers
     - -3.5 ps at SS, -18.0 ps of hold at FF (TNS -505.8 ps), 377 s in all

Hold into the AXI read data, a tool artefact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In t1 the flow reported hold misses of up to -102.8 ps at FF from the
counters on ``clk`` into ``u_axi_regs.s_axi_rdata`` on ``axi_clk``, and the
global-route stage spent its hour on them. With FF alone loaded, the same
database gave +87.3 ps on those paths, and SS alone gave +173.8 ps of setup::

    FF  clk->axi_clk min slack 87.3 end u_axi_regs.s_axi_rdata[30]_reg/D
    SS  clk->axi_clk max slack 173.8 end u_axi_regs.s_axi_rdata[29]_reg/D

With two corners in one session, OpenSTA gives the generated clock the slow
corner's latency up to the divider's gate at FF (nine delay buffers of about
20 ps each instead of 10 ps), and the fast corner's at SS. The flow now cuts
the paths between ``clk`` and ``axi_clk`` in every session with more than one
corner, and ``flow/crossing.tcl`` repairs and reports them after the tree
with one corner loaded per session (93fe135). Sign-off times one corner at a
time and was never affected. In t2 the crossing repair took SS setup from
-26.2 ps to +35.3 ps (the counters' incrementer feeds the read data), and FF
hold stood at +66.4 ps.

Clock sinks far behind their branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register over 620 ps at SS in t1 sat behind a ``clock_split`` buffer.
The split step put one buffer at the middle of all far sinks of a net and fed
it from the slow net itself, so sinks up to 160 um apart kept their long
wires and were split again twice, each time one level deeper. The step now
groups the far sinks within 30 um of each other and gives each group a
buffer fed from the driver's own input, so no level is added. On the same
placement the latest register fell from 711.8 ps to 615.6 ps at SS.

Hold repair at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hold buffer took minutes on the top's global routes (t1: 11 buffers in
69 minutes, RSZ-0064). The top now repairs hold at the tree and skips it at
global route (d854b12). A margin of 35 ps at the tree found 26,974 endpoints
and stopped at the buffer limit (RSZ-0060), so the margin is 15 ps (6,138
hold buffers) and the routed repair mends what global route shows. The worst
of those is behind gate 62 of the core clock, whose first buffer drives 16
more, one of them through 85.9 ps of global-route wire at FF.

Routed repair and the finished top of t2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing of t2 ended clean in 1,995 s. On the extracted wires the
routed layout missed setup by 2.6 ps at SS and hold by 17.3 ps at FF (252
endpoints below zero), with 118 slew misses. The routed repair to a 15 ps
hold margin inserted 3,707 hold buffers for 2,860 endpoints and changed
3,856 cells. Routing the 7,543 changed nets stopped three times on a pin
without an access point (DRT-1231, in ``u_merge_top.g_input[5]`` and
``[2]``), so every signal net was routed again, which ended with 2,084
markers after 64 iterations (1,299 shorts, 447 end-of-line keep-outs, 151
spacing, most on M2 in the spine between x = 140 and 320 um). The stage took
5,420 s. The finished top::

    SS  setup wns      4.6 ps  tns        0.0 ps
    FF  hold  wns     10.4 ps  tns        0.0 ps
    SS     registers   19705      263.7      531.7      587.9      324.2

The spread of 324 ps includes the shard clock pins, which lead the top's
registers by the shard's own insertion.

Run t3 (df02e29) repeated the routed repair of t2 on the same routed layout
with an 8 ps margin (728 endpoints, 1,193 changed cells and 2,373 nets to
route). It stopped twice on the same pins without an access point as t2
(``u_merge_top.g_input[5].tag[14]_reg/D`` and
``u_merge_top.g_input[2].data[175]_reg/SE``), so these follow the placement
around those registers, not the number of new buffers. It was stopped in
its third attempt to free the machine for t2's DRC, since its own sign-off
could not have finished in the time left.

Top sign-off on t2
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dragontail.toml -j 8`` on t2's build was killed by the
kernel's out-of-memory handler (the sign-off process held 19.6 GB, beside the
routed repair of t3) after 17 of its checks. The remaining checks were run
with ``--only`` into a folder of their own. Slack and the gate-level
simulation pass, and fail only because the pending list still carries their
rows from top-10:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on t2
   * - slack
     - pass: setup +4.6 ps at SS, hold +10.4 ps at FF, in function and shift
   * - gatesim
     - pass (24 of 25; the 25th is the stale pending row)
   * - electrical
     - open: 5 pins over 320 ps at SS, worst ``_52020_/Y`` at 340.8 ps and
       ``wire29905/A`` at 340.6 ps, which the routed repair's upsizing does
       not reach because the driver is a logic gate
   * - clocks
     - open: 10 of 19,697 register clock pins over 60 ps at TT, worst
       69.4 ps at ``u_merge_fd.output_data[148]_reg/CLK``
   * - ir
     - pass: 1.65% on VDD and 1.60% on VSS against 2%, with the doubled
       M8 and M9 straps (fails only on the stale pending row)
   * - routing
     - pass, 6 of 6, although the router left 2,084 markers
   * - lvs
     - pass, 7 of 7 (metal and vias traced to the cells' pins)
   * - size, design, structure, placement, bench, crossings, grid,
       coverage, equiv, macros, rtl, power, parasitics, corners, sdc,
       constrained, exceptions
     - pass
   * - drc
     - pass on the 516 of 2,576 windows that the check draws (40 minutes on
       12 cores, ``--only drc,levels,goals``); fails only on the stale
       pending row. The first attempt, on 3 cores, was stopped after 61
       windows
   * - levels
     - pass (fails only on the stale pending row)
   * - goals
     - not judged: a run with ``--only`` measures no bench or outline
       figure, so the check had nothing to compare
   * - mutants, faults, record
     - not run on t2 (CI ran the top's mutants at a6aacc9 and passed)

The own scripts on t2's final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/hold_share.tcl``
     - PASS, hold buffers 5.47% of standard-cell area (9,845 buffers)
   * - ``scripts/vt_share.tcl``
     - PASS, SLVT 0%, LVT 4.58%
   * - ``scripts/floorplan_check.tcl``
     - 68 passed, 0 failed
   * - ``scripts/power_ratio.sh``
     - PASS for the subsystem, 8.19% (shard 5.89% and top 16.85% as
       information)
   * - ``make flat-timing``
     - FAIL, -14.1 ps at SS in function on ``u_shard0``'s reset input
       (runs/flat_timing.rst)
   * - ``make clock-report``
     - FAIL, skew 107.9 ps at FF in shift; insertion 545.9 ps at SS
       (runs/clock_report.rst)
   * - ``make check-scan-dragontail``
     - FLUSH PASS, 40 of 40 chains (72,001 flops), 8,356 s

Top run t4
----------

Run t4 took the top at 5d6add5 on r3's shard views with ``THREADS=10``,
from t2's synthesis (whose inputs did not change). The floorplan and every
later stage ran again, because the constraints now set the library's
320 ps transition limit on the whole design, so that the shard's pins,
which carry no limit in its view, are held to it. The routed repair aimed at
80% of that limit, split or moved the leaf clock nets over 58 ps at SS, and
took up every signal wire after the router's first DRT-1231 stop.

Shard pins and the reset input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On t2's sign-off parasitics 563 shard inputs were over 320 ps at SS (940 ps
at worst, at ``u_shard7/dlt_data[96]``), and ``u_shard0``'s reset pin saw
681.9 ps behind one BUFx5 that drove four shards. Neither showed in the top's
sign-off, since the view has no limit and scalar arcs. With the limit,
placement repaired 115 nets (t2: 101), and on t4's extracted route two shard
inputs were over 320 ps (336.8 ps at worst) and ``u_shard0``'s reset pin saw
58.2 ps. Flat setup into that pin went from -14.1 ps to +249.2 ps:

.. code-block:: text

    flat: SS func   412 s  u_shard0 setup rst input: wns 249.2 ps, tns 0.0 ps, u_shard0/reset_reg
    flat: SS func PASS, 808 s

Clock transition at TT
~~~~~~~~~~~~~~~~~~~~~~

In t2 ten registers of ``u_merge_fd.output_data`` saw 69.4 ps at TT (73.1 ps
at SS) behind a leaf buffer that legalization had left about 50 um from all
six of its registers. The routed repair of t4 moved one such buffer 63 um
back to its registers and gave the far registers of seven leaf nets buffers
of their own. Sign-off's clock check passes on t4, and fails only on the
stale pending row.

Routed repair
~~~~~~~~~~~~~

Detailed routing ended clean in 2,188 s. On the extracted wires the routed
layout missed setup by 8.3 ps at SS and hold by 22.4 ps at FF, with 34 slew
misses. The repair inserted 177 buffers on 128 nets for slew and 1,293 hold
buffers for 844 endpoints, and changed 1,497 cells (t2: 3,856). Routing the
2,958 changed nets stopped on DRT-1231 at three scan flop pins that t2 had
not named (``u_merge_top.arrival_floor[111]_reg/SE`` and two in
``u_merge_t5.g_input[7]``), so every signal wire was taken up and routed
again. That ended with 291 markers (t2: 2,084), and the stage took 3,517 s
(t2: 5,420 s). The final report::

    SS  setup wns      3.1 ps  tns        0.0 ps
    FF  hold  wns     -1.2 ps  tns       -1.2 ps

Hold at the repair was 8.0 ps, so routing every wire again moved it by
9.2 ps. The routed repair of the top goes back to 15 ps, with which t2
ended at +10.4 ps.

Scan nets in the side channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slew miss left on t4 is on a scan net that climbs a side channel of
the south row, from the south edge to ``u_shard4`` or ``u_shard7``, or from
``u_shard3`` down to the south edge. The channels are blocked for placement,
so a repeater can only sit at a channel end, and about 200 um of wire is left
between two buffers:

.. code-block:: text

    NET wire31856/A slew 766.1 net37245 driver wire37245 BUFx2 at (112.5, 9.6), sink at (110.1, 209.4)
    NET wire31860/A slew 383.5 net31921 driver wire31921 BUFx16f at (112.2, 9.9), sink at (110.1, 208.6)

Before the repair the worst of them was 480.8 ps. The repair at 80% of the
limit added BUFx2 repeaters to five of them, all of which stand at channel
ends, and took the worst to 766.1 ps. The floorplan now leaves a
20 um window open at half height in each blocked channel (``CHANNEL_WINDOW``)
for those repeaters. Run t5 (511e8d7) placed 31 and 28 repeaters in the
two windows, and global route ended without overflow. On its extracted
route, before the routed repair, the worst slew is 375.7 ps at SS on a
merge gate input, where t4 had 481.2 ps on a side channel's scan net; no
pin in the side channels is over 330 ps.

Top sign-off on t4
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dragontail.toml -j 7 --record`` on t4's build took
5,977 s, most of it in DRC, and gave SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

    SIGNOFF FAIL dragontail (not signed off): 24 passed; failed: slack, clocks, levels; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result on t4
   * - slack
     - fail: setup +3.4 ps at SS, hold -1.2 ps at FF at
       ``u_merge_t5.g_input[3].data[234]_reg/SI`` in function and shift, one
       endpoint of 40,465
   * - electrical
     - open: 10 pins over 320 ps at SS, 7 at TT and FF, all on the scan nets
       in the side channels (above)
   * - clocks
     - fails only on the stale pending row, which is removed
   * - levels
     - failed because the build held no run of the shard's own; with r3's
       shard run beside it (the same GDS), ``--only levels`` passes
   * - power, ir
     - pass, but without the shard's own run each shard counted only its
       Liberty's power (12.9 mW for the block, 0.56% of drop). With r3's
       shard run beside it, ``--only power,ir`` gives 193.1 mW, 1.65% on VDD
       and 1.60% on VSS, as on t2. runs/signoff.csv keeps the whole run's
       figures, 12.9 mW among them
   * - drc
     - pass on the 516 of 2,576 windows that the check draws
   * - gatesim, lvs, routing, mutants, goals, crossings, equiv, grid,
       macros, corners, parasitics, sdc, constrained, exceptions, bench,
       coverage, design, rtl, structure, placement, size
     - pass

The own scripts on t4's final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/hold_share.tcl``
     - PASS, hold buffers 3.61% of standard-cell area (6,408 buffers)
   * - ``scripts/vt_share.tcl``
     - PASS, SLVT 0%, LVT 4.84%
   * - ``scripts/floorplan_check.tcl``
     - 68 passed, 0 failed
   * - ``scripts/power_ratio.sh``
     - PASS for the subsystem, 8.15% (shard 5.89% and top 16.68% as
       information)
   * - ``make flat-timing``
     - FAIL, hold -6.8 ps at FF (runs/flat_timing.rst); setup passes
   * - ``make clock-report``
     - FAIL, skew 117.3 to 120.5 ps in shift; insertion 541.5 ps at SS
       (runs/clock_report.rst)
   * - ``make check-scan-dragontail``
     - FLUSH PASS, 40 of 40 chains (72,001 flops), 10,839 s

Top run t5
----------

Run t5 took the top at 511e8d7 (a comment in the floorplan script aside)
on r3's shard views, from t4's synthesis, with the repeater window in the
south side channels and the routed repair's hold margin back at 15 ps. Its
sign-off ran only the checks that t4 had failed (``--only
slack,electrical,clocks,levels``, 723 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - t4 (5d6add5)
     - t5 (511e8d7)
   * - global route
     - -13.0 ps at SS, hold -16.0 ps at FF
     - -3.1 ps at SS, hold -30.2 ps at FF
   * - extracted route
     - -8.3 ps at SS, hold -22.4 ps at FF, 34 slew misses (481.2 ps)
     - -17.1 ps at SS, hold -34.3 ps at FF, 30 slew misses (375.7 ps)
   * - routed repair
     - 1,293 hold buffers, 1,497 cells changed, 291 markers, 3,517 s
     - 3,646 hold buffers, 3,838 cells changed, 668 markers, 4,031 s
   * - sign-off slack
     - setup +3.4 ps at SS, hold -1.2 ps at FF
     - setup -5.8 ps at SS (``u_merge_t5.output_data[604]_reg/D``), hold
       -0.5 ps at FF, one endpoint each
   * - sign-off electrical
     - 10 pins over 320 ps at SS, 766.1 ps at worst
     - 1 pin, ``wire30220/A`` at 333.1 ps, a repeater in the window
   * - sign-off clocks
     - pass
     - port skew 68.0 ps at SS against 62.5 ps at
       ``u_merge_fd.output_data[208]_reg``
   * - flat timing
     - hold -6.8 ps at FF (``u_shard5`` into the merge), setup met
     - setup -5.8 ps at SS and hold -0.5 ps at FF, the top's own misses;
       every boundary path meets setup and hold (1,368 s)
   * - clock report
     - skew 71.2 to 78.1 ps in function, 117.3 to 120.5 ps in shift
     - skew 116.6 ps at SS and 104.8 ps at TT in function, up to 123.9 ps
       in shift, with the latest register at 558.6 ps at SS

The window took the side channels' scan nets from 766.1 ps to within the
limit but for one repeater input. Both runs stopped once on DRT-1231 in the
routed repair and routed every signal wire again, and t5's repair to 15 ps
of hold ended at -0.5 ps, so the full reroute moved hold by 15.5 ps and
setup by 10.9 ps (from +5.1 ps at the repair). A second repair round on the
rerouted layout, whose few changes the router can take incrementally, is the
next step for both.

The register behind the port skew is clocked by ``clock_split_0_5_0`` at
x = 416.6 um, which the tree's split step feeds from its driver's input net
at x = 272.5 um, so 144 um of clock wire lies ahead of it.

A second routed repair of t5, as a trial outside make (8bc58fb, hold
margin 4 ps, setup margin 3 ps, on t5's repaired layout), changed 59 cells
and 116 nets and routed them incrementally with no DRT-1231 stop and no
marker. Its sign-off checks of slack and electrical (``--only``):

.. code-block:: text

    setup at SS  met (t5: -5.8 ps)
    hold at FF   -12.0 ps at u_merge_fd.g_input[2].spare_tag[9]_reg/D, one endpoint (t5: -0.5 ps)
    slew at SS   1 pin, wire30142/A at 330.0 ps, a repeater in a window (t5: wire30220/A at 333.1 ps)

The trial first stopped on a name that the first repair's clock split had
already used, which 8bc58fb mends.

Both misses of the trial were traced on its final database with its
sign-off parasitics:

- The slew pin ``wire30142/A`` hangs on a 169 um net from ``wire31905``
  (BUFx16f), routed on M2 and M3. Repeating the repair's ``repair_design``
  on that database showed that every net which the repair makes has no wire
  at all in the repair session (0 fF), because the session reads the
  extraction but never estimates. The net's placement estimate is 264 ps,
  its extraction 330.0 ps. With the nets first estimated from the placement
  and the extraction read over them, the same step put a BUFx16f on the
  net in place of a BUFx2 and saw 167 ps behind it.
- The hold miss at ``u_merge_fd.g_input[2].spare_tag[9]_reg/D`` is on a
  path whose launch register's ``QN`` net carried 16.0 fF on t5's
  extraction and 5.2 fF after the trial's incremental routing, which took
  29 ps from the path. The repair judged it at +19.3 ps on t5's wires. The
  leaf clock moves were not on this path.

Commit be5f3f7 estimates every net before reading the extraction in the
repair session, and runs the repair in up to three rounds at the top, each
on a new extraction of the last, so that a net which routing changes is
judged again on its own wires.

Repair rounds and the gate buffers (runs e6, t6 and r4)
-------------------------------------------------------

Commit be5f3f7 made four changes: the routed repair runs in up to three
rounds at the top, each on a new extraction of the last, with 4 ps of hold
and 3 ps of setup margin after the first; the repair session estimated
every net before reading the extraction; a split group of clock sinks over
60 um from its driver takes its buffer halfway; and a clock gate with a
load over 20 um away drives a buffer beside it. The estimate stopped
``repair_timing`` with EST-0104 (inconsistent parasitics state) in the
second round of run e6, and again in two of two sessions on the same
database, so 8dea957 took it out and keeps the last round's database when a
later round stops. 08ab26f judges hold again after the setup and clock
changes of a round, since e6's second round saw hold at FF go from +4.7 ps
to -9.9 ps in its own view after resizing for setup.

Run e6 repaired t5's routed database in rounds outside make: the first
round at be5f3f7 (DRT-1231 and a full reroute again, 5,004 s beside two
other runs), the second and third at 8dea957. Its sign-off of slack,
electrical and clocks (``--only``) found nothing but the three pending rows
that no longer hold:

.. code-block:: text

    round 1  setup -17.1 ps, hold -34.3 ps at FF, 30 slew misses; 3,317 hold buffers, full reroute, 631 markers
    round 2  setup -15.3 ps, hold +4.7 ps; 6 cells, 26 nets, no marker, 2,548 s
    round 3  setup +2.0 ps, hold +4.7 ps; nothing misses
    figures: period_ns=1.25 setup_slack_ns=0.003075 hold_slack_ns=0.004736

Run t6 took the top from t5's placement through the new tree and the
rounds, on r3's shard views, with eight threads beside e6 and r4. Its first
round ran at be5f3f7 and stopped after writing its database, because its
script file was replaced while it ran; rounds two and three ran at 08ab26f
from that database, outside make, followed by ``make`` for the finishing
stage. So t6 is not a run that ``make`` at one commit repeats, and the
release run is still needed for that.

.. list-table::
   :header-rows: 1

   * - Stage
     - t5 (511e8d7)
     - t6
   * - tree
     - AXI branch balanced on the ICGx1's 72 um wire
     - gates 58 and the AXI divider drive a buffer beside them; 65 delay
       buffers in the second balance round
   * - global route
     - -3.1 ps at SS, hold -30.2 ps at FF
     - -21.7 ps at SS (one endpoint, ``u_counters.g_counter[4].pending``),
       hold -44.4 ps at FF (-232.8 ps in all)
   * - extracted route
     - -17.1 ps at SS, hold -34.3 ps at FF, 30 slew misses
     - -2.7 ps at SS, hold -35.1 ps at FF, 23 slew misses
   * - repair round 1
     - 3,646 hold buffers, full reroute, 668 markers
     - 2,877 cells changed, full reroute after DRT-1231, 612 markers
   * - repair round 2
     - not run
     - setup -1.9 ps, hold +0.3 ps on the extraction; 8 cells, 27 nets, no
       marker, 1,596 s
   * - repair round 3
     - not run
     - setup +2.4 ps, hold +5.0 ps; nothing misses
   * - flat timing
     - setup -5.8 ps, hold -0.5 ps
     - pass, setup +6.7 ps at SS, hold +5.0 ps at FF (runs/flat_timing.rst)
   * - clock report
     - skew 116.6 ps at SS, up to 123.9 ps in shift
     - pass, skew 96.4 ps at SS, insertion 542.0 ps (runs/clock_report.rst)

``signoff run signoff/dragontail.toml -j 8 --record`` on t6's build, with
the pending rows of slack, electrical and clocks taken out, took about 78
minutes, most of it in DRC:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 798 s
    PASS  electrical   13 of 13 items passed, 786 s
    PASS  clocks       13 of 13 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 4474 s
    figures: ... power_mw=193.19 period_ns=1.25 setup_slack_ns=0.006717 hold_slack_ns=0.004978 ...
    SIGNOFF PASS dragontail: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run's ``--record`` wrote the top's figures to runs/signoff.csv, which
now holds t6's (power 193.19 mW with each shard at its own run's figure).
IR drop was 1.65% on VDD and 1.60% on VSS, as on t4. The lock check was
not applicable because the run's folder has no locked limits beside it,
and CI compares them. The own scripts on t6's final database: hold buffers
4.63% (8,294 buffers), SLVT 0%, floorplan 68 of 68, idle power 8.14% for
the subsystem (top alone 16.59%, as information), and the scan flush of
bf7c952 in Verilator passes 40 of 40 chains in 413 s.

The leaf clock buffer ``clkbuf_leaf_0_core_gated_clk[38]`` is moved 30 um
to its registers in every round, so legalization puts it back each time.
That repeats work but changes no timing that the next round does not judge.

The shard was built again at be5f3f7 as run r4 (six threads, beside the
top's runs), to see that it still signs off with the halfway split and the
repair session of that commit. Its routed layout matched r3's figures
(setup +17.8 ps, hold -6.2 ps at FF before the repair), the repair hit
DRT-1231 and routed every net again, and ``signoff run`` gave SIGNOFF PASS
with 28 checks, setup +34.5 ps at SS and hold +10.2 ps at FF (flow 7,525 s,
sign-off 1,245 s). Its repair session still estimated every net, which
8dea957 removed, so the release run builds the shard once more.
