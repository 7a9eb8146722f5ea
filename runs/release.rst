Releases
========

Run rel7, the AXI reset mask fix
--------------------------------

Run rel7 builds commit 6e794d6, which changes ``rtl/clock_reset.sv`` (the
settle mask, runs/reset_record.rst) and the top's bench over rel6's
0f57ad3, on a new machine with an empty build folder. It is a clean clone
with its build folder under /var/cache.

The shard flow ran first, by ``make THREADS=12 final-shard abstract-shard
picture-shard`` at 3d133ad, whose shard inputs (RTL, flow, constraints and
``designs/shard.json``) equal 6e794d6's. ``make signoff THREADS=12
SIGNOFF_TOP_CORES=11 SIGNOFF_RUN_FLAGS=--record`` at 6e794d6 then found the
shard's stages complete by their content stamps (``flow-shard`` 1 s) and
started the top from synthesis at 18:12. A first start of the same command
at 55619bc was stopped after 9 minutes, before the test commit, so that the
whole run has one commit.

The shard reproduces rel6 in every figure read: 41,638 cells after one
routed repair round with 0 markers (696 cells changed), and sign-off setup
+4.944 ps at SS and hold +12.698 ps at FF. This machine (15 cores of a
2.0 GHz Xeon) took about 1.8 times rel6's time for each stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - shard flow, RTL to GDS, at 3d133ad
     - 6,000 s (16:21 to 18:01), of which detailed routing 2,517 s and the
       repair round 1,804 s
     - complete, 0 markers
   * - shard sign-off (``--record``) on 4 cores, beside the top's flow
     - 2,491 s
     - SIGNOFF PASS, 28 checks
   * - shard's own scripts
     - 602 s
     - hold buffers 2.96%, SLVT 0%, floorplan 26 of 26, scan flush 4 of 4
       in Verilator and in Icarus (four-state), all pass
   * - top flow, stages to global route
     - synthesis 69 s, global placement 1,623 s, placement 874 s, tree
       792 s, global route 1,390 s
     - detailed route 3,521 s with 0 markers; setup -5.5 ps and hold
       -31.8 ps at SS before the repair. The first routed repair round
       (6,048 cells changed, 11,800 nets to route again) met DRT-1231 in
       attempts 1 and 2 and ended in attempt 3 with 0 markers and 85,105
       cells (8,446 s). Round 2 (332 cells, 594 nets) met DRT-1231 in
       attempt 1 at ``u_merge_top.g_input[1].arrival_data[80]_reg/D`` and
       was in attempt 2 when this was written
   * - ``make check-xreset-gates XRESET_NETLISTS=synth``, beside the top's flow
     - 313 s
     - pass, four runs
   * - CI (``.ci/run``, clean clone of 6e794d6, empty HOME,
       ``SIGNOFF_CORES=3 THREADS=3``), beside the top's flow
     - 2,887 s
     - 12 passed, 0 failed
   * - shard ``signoff run --release`` on 2 cores, beside the top's flow
     - 4,823 s
     - SIGNOFF PASS, 29 checks, with the same figures and the same four
       mutant survivors as rel6

The first repair round's router stopped twice on a scan pin of the
top-five merge, each time after about 40 minutes::

    [ERROR DRT-1231] Pin u_merge_t5.floor_tag\[9\]_reg/SE does not have access point
    flow: took up the wires of clknet_4_8__leaf_core_gated_clk\[56\] for u_merge_t5.floor_tag\[9\]_reg/SE
    flow: routing attempt 2
    [ERROR DRT-1231] Pin u_merge_t5.g_input\[4\].arrival_data\[102\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_merge_t5.g_input\[1\].data\[147\]_reg/SI does not have access point
    flow: routing attempt 3

Attempt 3 routed clean, with 0 markers, without the fallback. So the
retry in a fresh router session with the named cells' nets has now met the
real router and settled the stop, at about 40 minutes an attempt. rel6's rounds, on the RTL
before the fix, met no stop.

Not run on rel7 at this commit: the top's sign-off, flat timing, the clock
report, the top's own scripts and the gate-level reset runs on the final
netlist, since the top's flow had not finished. Their figures in the README
are still rel6's, of the RTL before the fix.

Run rel6, the release 1.2 candidate
-----------------------------------

Run rel6 is one ``make signoff THREADS=12 SIGNOFF_TOP_CORES=11
SIGNOFF_RUN_FLAGS=--record`` in a clean clone of 0f57ad3 with an empty
build folder of its own, on the 15-core machine, started at 23:20. Every
stage of both levels ran from RTL. The figures had moved from those of
release 1.1, so the run renewed runs/signoff.csv (``--record``), and the
shard's whole ``signoff run --release`` followed on the same build folder.
rel6 is not a release. The shard passes every check with the release bars,
but the top's sign-off fails its routing check, and flat timing and the
clock report fail:

- ``dragontail`` routing: 34 M6 spacing violations between the top's clock
  trunk and root nets and signal nets that the routed repair routed again.
- Clock report: skew 112.1 ps at SS over both levels against 100 ps.
- Flat timing: every session passes, with setup +2.2 ps at SS and hold
  +9.6 ps at FF, but 43 parts of the port budgets are outside their
  budgets (doc/budgets.rst).

The top's ``signoff run --release`` was not started, since its routing
check already fails.

An earlier run of the same command at the same commit, rel5, ended after
both flows and the shard's sign-off, when the machine was restarted. It had
used ``THREADS=10``. Wherever both runs recorded a figure it is the same:
the cells after each level's routed repair, the cells that the top's
second round changed, the markers, the top's final slack in the flow, and
the shard's sign-off slack, cells and power. Nothing of rel5 is used
here.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Result
   * - shard flow, RTL to GDS
     - 00:14
     - 3,265 s
     - complete, routed repair in one attempt with 0 markers
   * - shard sign-off (``--record``) on 4 cores, beside the top's flow
     - 00:39
     - 1,476 s
     - SIGNOFF PASS, 28 checks (``record`` writes the file)
   * - shard's own scripts
     - 00:47
     - 483 s
     - hold buffers 2.96%, SLVT 0%, floorplan 26 of 26, scan flush 4 of 4
       in Verilator and in Icarus (four-state), all pass
   * - shard ``signoff run --release`` on 4 cores, beside the top's flow
     - 01:18
     - 1,389 s
     - SIGNOFF PASS, 29 checks
   * - top flow, RTL to GDS
     - 03:06
     - 10,303 s
     - complete, each of four routed repair rounds in one attempt with 0
       markers
   * - top sign-off (``--record``) on 11 cores, beside the own scripts,
       flat timing and the clock report
     - 04:18
     - 4,334 s
     - SIGNOFF FAIL, 28 passed, ``routing`` failed (34 M6 spacing
       violations)
   * - top's own scripts, idle power and IR drop split
     - 03:39
     - 1,973 s
     - hold buffers 7.26%, SLVT 0%, floorplan 68 of 68, scan flush 40 of
       40, idle power 8.05% for the subsystem, IR drop 1.26% and 1.22%,
       all pass
   * - flat timing, two sessions at a time
     - 03:49
     - 2,591 s
     - FAIL, 43 parts outside their budgets, every session passes
   * - clock report
     - 03:42
     - 2,123 s
     - FAIL, skew 112.1 ps at SS

The flows took 13,568 s (3 hours and 46 minutes), and the whole ``make
signoff`` 17,902 s (4 hours and 58 minutes), with the shard's ``--release``
run beside the top's flow. A release needs the top's ``--release`` run as
well, about 4,300 s more, since it can only compare its figures once the
``--record`` run has renewed them. After the run, ``make
check-xreset-gates XRESET_NETLISTS=final`` passed in the same clone in
387 s (runs/reset_record.rst), and the budget table was written again from
flat timing's reports (doc/budgets.rst).

The top's sign-off passes every check but ``routing``::

    slack setup/func/SS: pass 0.002221 ns (at least 0), u_merge_t5.input_valid[6]_reg/QN to u_merge_t5.output_data[612]_reg/D
    slack hold/func/FF: pass 0.009645 ns (at least 0), u_merge_t5.g_input[3].spare_data[288]_reg/QN to u_merge_t5.g_input[3].data[288]_reg/D
    slack hold/shift/TT: pass 0.014994 ns (at least 0), s_axi_araddr[10] to u_axi_regs.read_mapped_reg/D
    slack output_setup/func/SS: pass 0.045449 ns (at least 0), s_axi_aresetn to s_axi_bvalid
    clocks port_skew/func/SS/clk: pass 0.030816 ns (at most 0.0625), u_merge_t5.arrival_tags[114]_reg/CLK at 0.5241, mean 0.4933
    clocks slew/func/TT: pass 54.388 ps (at most 60), u_merge_t5.arrival_tags[59]_reg/CLK; 0 of 19704 pins over
    ir drop/VDD: pass 1.6486 % (at most 2), 10.4 mV at u_shard4 (59.31, 108.993)
    mutants all: pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    mutants control: pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL dragontail (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The ``--record`` runs wrote both levels' figures to runs/signoff.csv, the
top's from a run that fails. Against release 1.1 the top's cell area grew
3.1% and its wire 2.1%, so its ``--release`` run would have needed the
renewed file too. The results table (runs/signoff_results.csv) counts 178
passed and 4 failed.

Flows
~~~~~

No routed repair round at either level met a DRT-1231 stop or left a
router marker, so no round routed every wire again. The top's stages took:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Time
     - Result
   * - synthesis, floorplan, scan, power grid
     - 74 s
     - 54,160 cells at the floorplan
   * - the shard's abstract, LEF and Liberty at SS, TT and FF
     - 108 s
     -
   * - global and detailed placement
     - 1,496 s
     - setup -0.5 ps at SS on ideal clocks, 67,189 cells
   * - clock tree, with the crossing repair at SS and FF
     - 538 s
     -
   * - global and detailed routing
     - 2,629 s
     - 0 markers
   * - routed repair, function rounds 1 to 3
     - 4,024 s
     - 5,249, 272 and 7 cells changed, 10,146, 525 and 14 nets routed
       again, one attempt each, 0 markers
   * - routed repair in shift
     - 1,155 s
     - 94 cells changed, hold +10.0 ps
   * - final stage and GDS
     - 279 s
     - setup +2.2 ps at SS, hold +10.3 ps at SS and TT and +9.6 ps at FF
       in the flow's own timing, 83,888 cells

The shard took 376 s to its placement, 148 s for its tree, 1,760 s to route
and 877 s for its one repair round, in which 696 cells changed and 1,382
changed nets with 1,244 unchanged ones over them were routed again. It has
41,638 cells. Its sign-off with the release bars reads::

    slack setup/func/SS: pass 0.004944 ns (at least 0), dlt_tag[2] to u_tier_out.ord_top_floor[2]_reg/D
    slack hold/func/FF: pass 0.012698 ns (at least 0), dlt_data[50] to u_delta_queue.entry_data[200]_reg/D
    slack output_hold/func/FF: pass 0.015443 ns (at least 0), u_tier_out.ord_fd_floor[12]_reg/QN to ord_fd_floor[12]
    ir drop/VDD: pass 0.16524 % (at most 1), 1.04 mV at u_bid_lo.u_ram (17.201, 127.392)
    mutants all: pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control: pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top routing
~~~~~~~~~~~

The flow's router check found no marker after any round, but the top's
sign-off finds 34 M6 spacing violations, measured at the LEF's spacing,
not at the clock rule's::

    FAIL  routing      5 of 6 items passed, 3039 s
        fail rules/Metal_Spacing/M6: 34 in .../routing/violations.txt: clock_root_net and net28581 at 335.760 275.552 um,
        clock_trunk_east_net and net24990 at 320.322 340.320 um, ...

Every violation lies beside ``clock_root_net``, ``clock_trunk_east_net``
or ``clock_trunk_west_net``, whose M6 and M7 wires are three times the
width (``clock_double`` rule). Those nets have the same wire length, to
the database unit, in the routed database before the repair
(``7_route.odb``) and in the final one, and the repair did not take them
up. The signal nets beside them were routed again. ``net24990`` ran on M6 at y = 340.480 um
after routing and, after the repair, also at y = 340.352 um, next to the
trunk. ``net24353`` moved from y = 340.736 um to 340.352 and 340.416 um.
So the repair's router, which starts from the routed database and routes
only the taken-up nets, puts signal wires on tracks beside the wide clock
wires that the full router kept free, and its own check does not count
them. Release 1.1's rounds ended in a full reroute after each DRT-1231
stop, and its routing check passed.

Clock skew
~~~~~~~~~~

The clock report (``make clock-report``) fails at SS, in function and in
shift::

    flat:   SS      func   top            clk      19546  454.8   558.4   103.7    -       -
    flat:   SS      func   u_shard0       clk      6555   446.3   506.1   59.8     239.9   112.1
    flat:   SS      func   all            clk      71986  446.3   558.4   112.1    -       -
    flat: FAIL clk skew 112.1 ps between u_shard0/u_issue.write_hi[118]_reg/CLK and u_merge_t5.g_input[3].tag[3]_reg/CLK is over the limit of 100 ps

TT and FF pass. Against release 1.1 (459.1 to 544.7 ps at SS) the latest
top sinks come 13.7 ps later and the earliest shard flops 25.6 ps earlier,
and a shard's flops span 50.9 ps against 34.7 ps. Two findings bear on it,
and neither is a whole cause yet:

- The repair rounds took up and routed again the wires of 733 of the top's
  2,090 clock nets (631 leaf nets). Only 40 of them had a terminal that
  moved or changed. The other 693 were taken up because their M1 or M2
  wires lay over a changed cell, a rule that does not leave clock nets
  out.
- The latest sink hangs below ``clknet_1_0__leaf_core_gated_clk[35]``,
  a 214 um net from a BUFx12f to ten BUFx16f leaf buffers. Its wire adds
  73.7 ps, and the edge at the leaf buffer is 245.4 ps at SS. The net was
  as long after routing, so the tree stage left it.

Flat timing and budgets
~~~~~~~~~~~~~~~~~~~~~~~

Flat timing passes in all six sessions (setup +2.2 ps at SS, hold +9.6 ps at
FF, +15.0 ps at TT and +15.2 ps at SS), but the budget table fails on 43
parts: the shard's part of the output hold at FF on 20 copy and port-group
pairs in each mode (30.4 to 44.9 ps against 40 and 45 ps), and the top's
setup part on three inputs (up to 908.7 ps against 800 ps on ``u_shard7``'s
``dlt_*``). doc/budgets.rst gives the table and the likely reasons.

Not run on rel6: the top's ``signoff run --release``, ``make views`` and
the pictures. The README keeps release 1.1's picture and table. The
repair's change that the three failures point to was not made or tried.

Release 1.1
-----------

Release 1.1 is run rel4, ``make signoff THREADS=10 SIGNOFF_TOP_CORES=11``
in a clean clone of b77b508 on the 15-core machine. Its build folder was the
one of runs rel2 and rel3, so the stages whose content stamps matched were
taken from there and not run again:

- Both levels' stages through the function repair rounds come from rel2's
  ``make signoff`` at 5f14739, whose flow files equal b77b508's apart from
  the shift repair round below.
- The top's shift repair round (``7_shift``) was run in the same clone at
  92a5363 with ``make LEVEL=dragontail shift-repair THREADS=10`` (4,085 s),
  just before rel4 started, as ``make signoff`` would have run it.

rel4 then ran the top's final stage again on that database, both levels'
whole ``signoff run --release``, the own scripts, flat timing and the clock
report. The verdicts are SIGNOFF PASS for ``shard`` (29 checks) and SIGNOFF
PASS for ``dragontail`` (30 checks), and flat timing and every own script
pass.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - shard flow, from rel2's stages
     - 1 s
     - complete
   * - top's final stage on the shift round's database
     - 348 s
     - setup +7.2 ps at SS, hold +11.5 ps at FF in the flow's own timing
   * - shard sign-off on 4 cores
     - 1,692 s
     - SIGNOFF PASS, 29 checks
   * - shard's own scripts
     - 162 s
     - hold buffers 2.78%, SLVT 0%, floorplan 26 of 26, scan flush 4 of 4,
       all pass
   * - top sign-off on 11 cores
     - 4,359 s
     - SIGNOFF PASS, 30 checks
   * - top's own scripts, idle power and IR drop split
     - 1,795 s
     - hold buffers 4.44%, SLVT 0%, floorplan 68 of 68, scan flush 40 of 40,
       idle power 8.23% for the subsystem, all pass
   * - flat timing
     - 5,183 s
     - PASS at every corner and mode
   * - clock report
     - 2,421 s
     - PASS, skew 85.6 ps at SS, insertion 544.7 ps on ``clk``

rel4 took 9,460 s (2 hours and 38 minutes), and its table
(runs/signoff_results.csv) counts 179 results passed and none failed. With
the stages it took from rel2 (about 5 hours and
50 minutes of flows) and the shift round, the work of one ``make signoff``
from an empty folder is about 9 hours, which no single working stretch
holds while the routed repair routes every signal wire again after each
DRT-1231 stop (README).

Shard
~~~~~

The shard is rel2's, unchanged since. Its sign-off gave the same figures as
rel2 and rel3::

    slack setup/func/SS 0.034469 ns (at least 0), dlt_tag[5] to u_tier_out.ord_fd_floor[5]_reg/D
    slack hold/func/FF 0.010221 ns (at least 0), dlt_data[58] to u_delta_queue.entry_data[580]_reg/D
    ir drop/VDD 0.17841 % (at most 1), 1.12 mV at clkbuf_leaf_95_gated_clk (63.45, 107.19)
    ir drop/VSS 0.2654 % (at most 1), 1.67 mV at clkbuf_leaf_95_gated_clk (63.45, 106.92)
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The survivors are ``tier_fifo.sv`` line 184, ``tier_out.sv`` lines 359 and
371, and ``issue.sv`` line 142 (control).

Top
~~~

The top's layout is rel2's after its three function rounds (setup +6.1 ps
at SS, hold +9.1 ps at FF), with the shift round on top. That round
inserted 14 hold buffers on the AXI registers' inputs (runs rel3 and the
fix below). Its reroute of 24 nets stopped with DRT-1231 at
``u_counters.g_counter[1].value[22]_reg/SI``, as rel2's second round had,
and every signal wire was routed again (21 markers in the flow's own
check). The final stage then read setup +7.2 ps at SS and hold +11.5 ps at
FF in function, with 78,078 cells.

.. code-block:: text

    slack setup/func/SS 0.007246 ns (at least 0), u_merge_t5.input_valid[1]_reg/QN to u_merge_t5.output_data[234]_reg/D
    slack hold/func/FF 0.01155 ns (at least 0), u_merge_t5.g_input[4].spare_data[10]_reg/QN to u_merge_t5.g_input[4].data[10]_reg/D
    slack hold/shift/TT 0.011345 ns (at least 0), s_axi_araddr[10] to u_axi_regs.read_mapped_reg/D
    slack hold/shift/FF 0.009252 ns (at least 0), s_axi_bready to u_axi_regs.s_axi_bvalid_reg/D
    ir drop/VDD 1.6489 % (at most 2), 10.4 mV at u_shard4 (59.31, 108.993)
    ir drop/VSS 1.6043 % (at most 2), 10.1 mV at u_shard2 (280.494, 441.963)
    mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dragontail: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hold misses of rel3 in shift are now +13.8 ps at SS, +11.3 ps at TT
and +9.3 ps at FF. Port skew at SS is 48.8 ps on ``clk`` (at most 62.5 ps)
and 12.2 ps on ``axi_clk``, and the worst clock slew at TT 53.3 ps against
60 ps. The mutants' survivors are the four that the README lists
(``clock_gate.sv`` line 10 and ``enable_join.sv`` line 20, which change
only power, ``tier_out.sv`` line 366 and ``issue.sv`` line 155).

.. code-block:: text

    hold_share: dragontail: PASS hold buffers are 4.44% of standard-cell area, under 10.0%
    vt_share: dragontail: PASS SLVT share 0.00% against a limit of 28.0%
    floorplan check: 68 passed, 0 failed, 0 open, 0 skipped
    flush: 40 of 40 chains pass
    subsystem           58.7772         4.8345     8.23%      15%  PASS
    ir_drop: dragontail VDD: PASS worst drop 7.94 mV, 1.261% of 0.63 V, limit 2.0%, at u_shard4
    ir_drop: shard VSS: PASS worst drop 1.42 mV, 0.225% of 0.63 V, limit 1.0%, at clkbuf_leaf_95_gated_clk

Idle power is 8.23% of the workload's for the subsystem, the top alone
16.97% and the shard alone 5.89%, as information.

Flat timing and the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing passes at every corner and mode, with setup +7.2 ps at SS and
hold +10.3 ps at FF, +21.6 ps at TT and +31.1 ps at SS in function and
shift (runs/flat_timing.rst). Every copy's boundary meets hold, by 12.8 ps
at least (``u_shard3``'s ``t5_*`` outputs). The clock report passes with
insertion 459.1 to 544.7 ps at SS on ``clk`` and 489.8 to 513.5 ps on
``axi_clk``, and skew 85.6 ps at SS, 74.0 ps at TT and 68.6 ps at FF over
both levels (runs/clock_report.rst).

Release 1.0
-----------

Release 1.0 is one run of ``make signoff THREADS=10 SIGNOFF_TOP_CORES=11``
from a clean clone of commit 1c35f05, in a build folder of its own on the
15-core machine. It took both levels from RTL to GDS with their routed
repair stages, ran each level's whole ``signoff run`` with the release bars
(``--release``: every check, nothing open, the locked limits compared and
the main figures within 2% of runs/signoff.csv), and ran the own scripts.
The run is called rel in the run table. The verdicts are SIGNOFF PASS for
``shard`` (29 checks) and SIGNOFF PASS for ``dragontail`` (30 checks).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Result
   * - shard flow, RTL to GDS
     - 16:13
     - 5,479 s
     - complete
   * - shard sign-off on 4 cores, beside the top's flow
     - 16:40
     - 1,617 s
     - SIGNOFF PASS, 29 checks
   * - shard's own scripts
     - 16:42
     - 129 s
     - hold buffers, SLVT, floorplan and scan flush pass
   * - top flow, RTL to GDS
     - 18:58
     - 9,934 s
     - complete
   * - top sign-off on 11 cores, beside the own scripts
     - 20:05
     - 4,003 s
     - SIGNOFF PASS, 30 checks
   * - top's own scripts, idle power and IR drop split
     - 19:29
     - 1,820 s
     - all pass
   * - flat timing, beside the top's sign-off
     - 20:19
     - 4,689 s
     - FAIL, hold -5.0 ps at FF in function and shift
   * - clock report
     - 20:47
     - 1,876 s
     - PASS, skew 70.6 ps at SS, insertion 530.6 ps

The run took 21,979 s (6 hours and 6 minutes) and ended with make's
status 2, since flat timing failed. The verdicts are SIGNOFF PASS at both
levels, and every own script but flat timing passes, so the subsystem is
not signed off. The table of results (runs/signoff_results.csv) counts 178
passed and one failed.

Shard
~~~~~

The shard's flow took 91 minutes, 42 of them in the routed repair. The
repair changed 685 cells, met DRT-1231 on the scan pin of
``u_level_update.result_other[69]_reg`` and routed every signal wire again,
as on r3 and r4, which left 129 markers in the flow's own check and none in
the sign-off's routing and DRC checks. The layout's figures equal r4's within a few tenths of a
percent, and the sign-off's figures lie within 2% of r3's, which
runs/signoff.csv holds, so the record check passed without a new record.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 796 s
    PASS  ir           2 of 2 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... cell_area_um2=5808.5 wire_length_um=3.1178e+05 power_mw=22.526 period_ns=1.25 setup_slack_ns=0.032243 hold_slack_ns=0.010012 ...
    SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

    hold_share: shard: PASS hold buffers are 2.78% of standard-cell area, under 10.0%
    vt_share: shard: PASS SLVT share 0.00% against a limit of 28.0%
    floorplan check: 26 passed, 0 failed, 0 open, 0 skipped
    flush: 4 of 4 chains pass

Static IR drop in the sign-off is 0.18% on VDD and 0.26% on VSS. The
mutants check, which at a release counts the top's bench alone, catches 26
of 30 (86.7%, at least 85%) and 18 of 20 control mutants, and leaves six
survivors in the shard's control logic, the same as on r3.

Top
~~~

The top was built from its RTL at this commit, not from an earlier
placement as t6 was. Its floorplan waited for the shard's abstract and
timing views, written from the routed shard one corner a session. The
tree's balance rounds put the branches at 545.5 to 576.5 ps against the
shard registers' 573.5 ps, with 332 delay buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - clock tree
     - +6.9 ps
     - +9.1 ps
   * - global route
     - -7.1 ps
     - -6.2 ps
   * - extracted route, before repair
     - -12.4 ps
     - -11.5 ps (-135.2 ps in all)
   * - repair round 1 (15 ps of hold margin, 5 ps of setup)
     - +8.2 ps
     - +15.0 ps, 2 slew misses
   * - repair round 2, on a new extraction
     - +11.0 ps
     - +11.0 ps, nothing misses
   * - sign-off
     - +11.0 ps
     - +10.8 ps (shift), +11.0 ps (function)

Detailed routing ended with no marker. Round 1 of the repair changed 2,883
cells, met DRT-1231 on ``u_merge_t5.g_input[0].spare_data[75]_reg/D`` and
routed every signal wire again, which left 573 markers in the flow's own
check; the sign-off's routing and DRC checks pass. Round 2 found nothing to
repair, so round 3 did not run.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 640 s
    PASS  electrical   13 of 13 items passed, 629 s
    PASS  clocks       13 of 13 items passed, 1119 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  routing      6 of 6 items passed, 2212 s
    PASS  drc          3 of 3 items passed, 3988 s
            note: the deck ran on 516 of the die's 2576 windows; --seed draws others
    PASS  record       26 of 26 items passed, 0 s
    figures: ... synth_cells=57346 cell_area_um2=13006 wire_length_um=1.4915e+06 power_mw=193.11 period_ns=1.25 setup_slack_ns=0.010971 hold_slack_ns=0.010848 ...
    SIGNOFF PASS dragontail: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path runs from ``u_merge_fd.floor_held[4]_reg`` to
``u_merge_fd.g_row[0].g_column[5].g_pair.first_reg``, and the worst hold
path in function ends at ``u_merge_t5.g_input[3].spare_data[249]_reg``. The
worst slew at SS is 299.8 ps against 320 ps. Port skew at SS is 31.3 ps on
``clk`` (at most 62.5 ps) and 11.9 ps on ``axi_clk``. IR drop from the
99 bumps is 1.65% on VDD and 1.60% on VSS. The mutants check catches 28 of
30 (93.3%) and 17 of 20 control mutants, with the five survivors listed in
the README.

.. code-block:: text

    hold_share: dragontail: PASS hold buffers are 4.24% of standard-cell area, under 10.0%
    vt_share: dragontail: PASS SLVT share 0.00% against a limit of 28.0%
    floorplan check: 68 passed, 0 failed, 0 open, 0 skipped
    flush: 40 of 40 chains pass
    subsystem           58.7064         4.7639     8.11%      15%  PASS
    ir_drop: dragontail VDD: PASS worst drop 7.94 mV, 1.261% of 0.63 V, limit 2.0%, at u_shard4
    ir_drop: shard VSS: PASS worst drop 1.42 mV, 0.226% of 0.63 V, limit 1.0%, at clkbuf_leaf_95_gated_clk

The scan flush ran in Verilator on the final netlist in 486 s. Idle power is
8.11% of the workload's for the subsystem. The top alone reads 16.50% and
the shard alone 5.89%, as information. The IR split script, which
spreads each shard's power over its supply pins (doc/power.rst), reads
1.26% at the top against the sign-off's 1.65%.

Flat timing and the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report passes at every corner and mode, with 70.6 ps of skew and
insertion of 460.0 to 530.6 ps on ``clk`` at SS, and 480.7 to 512.8 ps on
``axi_clk`` (runs/clock_report.rst).

Flat timing reads both levels' final netlists and every shard copy's
extracted parasitics, with 5% OCV. It passes at SS and TT and misses hold
at FF:

.. code-block:: text

    flat: SS func   373 s  setup wns 11.0 ps, tns 0.0 ps
    flat: SS func   384 s  hold wns 28.6 ps, tns 0.0 ps
    flat: TT func   408 s  hold wns 9.0 ps, tns 0.0 ps
    flat: FF func   366 s  hold wns -5.0 ps, tns -8.0 ps
    flat: FF func   720 s  u_shard5 hold top_* output: wns -5.0 ps, tns -8.0 ps, u_merge_top.g_input[5].arrival_data[1]_reg
    flat: FF shift   247 s  hold wns -5.0 ps, tns -8.0 ps
    flat: FAIL in 2 of the sessions and tables

The path leaves ``u_shard5/u_tier_out.u_top_fifo.entry[186]_reg`` at
295.2 ps, passes one OAI21 and the shard's output buffer, and reaches
``u_merge_top.g_input[5].arrival_data[1]_reg`` at 359.7 ps. That register's
clock arrives at 358.8 ps through two delay buffers of the tree's balance,
and with 10.0 ps of uncertainty, 10.8 ps of reconvergence credit and a hold
time of 6.6 ps the path misses by 5.0 ps. The top's sign-off reads the same
path through the shard's FF view and passes every hold path by 10.8 ps or
more, so the view is at least 16 ps kinder than flat here. Run t4 missed on
the same registers by 6.8 ps, when the miss was put down to the full
reroute after DRT-1231. The miss stands in signoff/pending.

The cause is in the shard's timing view. ``write_timing_model`` gives each
output one arc, and for ``top_data[1]`` it is the slowest path, from
``u_tier_out.u_top_fifo.g_head[0].select_copy_reg`` through a buffer, an OR2
and the OAI21 (293.4 to 295.7 ps at FF for 1.4 to 2.9 fF). The shard alone at FF,
with its extracted parasitics, gives::

    min_delay/hold group clk
    top_data[1] (output)                   10.00  214.00  204.00 (MET)

    Path Type: max
     174.01  174.01   clock network delay (propagated)
       0.00  174.01 ^ u_tier_out.u_top_fifo.g_head[0].select_copy_reg/CLK (SDFHx4_ASAP7_75t_R)
      43.92  217.94 v u_tier_out.u_top_fifo.g_head[0].select_copy_reg/QN (SDFHx4_ASAP7_75t_R)
      38.11  256.05 v place6939/Y (BUFx5_ASAP7_75t_R)
      34.58  290.63 v _57466_/Y (OR2x2_ASAP7_75t_R)
       5.92  296.55 ^ _57467_/Y (OAI21x1_ASAP7_75t_R)
      22.58  319.14 ^ output796/Y (BUFx2_ASAP7_75t_R)
       1.12  320.26 ^ top_data[1] (out)

The max path carries the 5% late derate and the min path the 5% early one.
The report came from an ad hoc OpenROAD session on the shard's final
database with the function constraints, FF Liberty and FF parasitics, the
clock's source latency zeroed as in ``flow/abstract.tcl``, and a zero output
delay on the two pins.

The fastest path therefore reaches the pin about 80 ps before the view's arc, and
the top's flow, which repairs hold on the views, sees nothing to repair on
it. Where the top's tree delays a merge register to balance it, as for
``u_shard5`` here, flat hold misses. Commit 6ad9c10, after the release, writes a view of the fastest paths
beside each corner's view (``shard_FF_min.lib``), with each output's arcs
moved by the difference between its fastest and slowest path at nominal
derates, and the top's flow reads it with ``read_liberty -min``. Written
from the release's shard it moves 1,502 output tables, and ``top_data[1]``
starts at 216.9 ps in place of 293.4 ps. The top's own timing at FF on the
release's final database then shows the miss that flat timing found::

    u_shard5/top_data[1] (shard)  205.09  359.25
    -5.34   slack (VIOLATED)
    u_merge_top.g_input[5].arrival_data[11]_reg/D (SDFHx1_ASAP7_75t_R)  366.28  363.09   -3.19 (VIOLATED)

No top run has been built with it yet. Trial run m1 took the release's
build with 6ad9c10 and its views. The top's clock tree stage gave the same
74,846 cells as the release, since no shard output missed hold there by the
margin. Its first routed repair round, from the release's routing, read
hold at FF as -11.5 ps with -140.6 ps in all (the release: -135.2 ps), and
after the repair every hold path at FF kept 15.0 ps in the round's own
timing, with 2,901 cells changed against the release's 2,883. The round routed
every signal wire again after DRT-1231 (583 markers in the flow's check).
Round 2, on a new extraction with the fastest-path views, read setup
+11.3 ps at SS and hold +10.2 ps at FF and found nothing to repair.
doc/budgets.rst holds the table of every copy and port group from run rel.

``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2`` then ran on m1's final
netlists and parasitics (the release's shard, m1's top) and passed at every
corner and mode, the sessions taking 662 to 926 s::

    flat: FF func   797 s  u_shard5 hold top_* output: wns 14.9 ps, tns 0.0 ps, u_merge_top.g_input[5].arrival_data[13]_reg
    flat:   SS func PASS, 736 s
    flat:   SS shift PASS, 662 s
    flat:   TT func PASS, 826 s
    flat:   TT shift PASS, 738 s
    flat:   FF func PASS, 926 s
    flat:   FF shift PASS, 817 s
    flat: PASS

Its worst setup is +11.3 ps at SS in function, and its worst hold +10.2 ps
at FF (a path inside the top, ``u_merge_t5.g_input[3].arrival_data[249]_reg``
to ``spare_data[249]_reg``), +23.8 ps at TT and +41.1 ps at SS, in both
modes. The ``u_shard5`` outputs that missed by 5.0 ps in the release now
keep 14.9 ps, and hold inside each shard copy keeps 12.3 ps at FF. A part
of the top's sign-off ran on m1 (``signoff run signoff/dragontail.toml
--only slack,clocks,electrical,parasitics,corners,placement,power,record``,
4 cores, 959 s): slack, clocks, electrical, parasitics, corners, placement
and power passed, with setup +11.3 ps and hold +10.2 ps. Record failed on
power alone (12.9 mW against 193.19 mW), because without a shard sign-off
report in m1's folder the power check counts no shard power (the release's
whole run counts 180.2 mW for the eight shards on the same top figures).
The rest of the sign-off did not run on m1, and m1 is a trial, not a
release: its top is the release's routing repaired again, not a run from a
clean checkout.

Run rel2, stopped before the top's sign-off
-------------------------------------------

Run rel2 is ``make signoff THREADS=10 SIGNOFF_TOP_CORES=11`` from a clean
clone of 5f14739, the first commit with the fastest-path views (6ad9c10)
and the records since, in a build folder of its own. It started at 22:48
UTC, and it had not finished when this record was written: the top's
flow had finished, and of the steps after it only the hold buffer and
SLVT scripts had ended; the top's sign-off and flat timing had just
started.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - shard flow, RTL to GDS
     - 5,710 s
     - complete
   * - shard sign-off with ``--release`` on 4 cores, beside the top's flow
     - 1,753 s
     - SIGNOFF PASS, 29 checks
   * - shard's own scripts
     - 175 s
     - hold buffers 2.78%, SLVT 0%, floorplan 26 of 26, scan flush 4 of 4
       (153 s), all pass
   * - top flow, RTL to GDS
     - about 15,000 s
     - three routed repair rounds, ending with setup +6.1 ps at SS and
       hold +9.1 ps at FF in the flow's own timing; 78,064 cells after
       the repair
   * - top's hold buffer and SLVT scripts
     - 18 s and less
     - hold buffers 4.44%, SLVT 0%, both pass

The shard's flow rebuilt from its clock tree, since flow/timing.tcl had
changed. Its netlist differs from release 1.0's, while its area (5,807.3
um2) and hold buffer share (2.78%) are the same. The routed repair changed
690 cells and stopped on DRT-1231 at
``u_tier_out.u_top_fifo.entry[128]_reg/SI``, so every signal wire was
routed again (132 markers in the flow's own check). The shard's whole
sign-off with the release bars gave::

    slack setup/func/SS 0.034469 ns (at least 0), dlt_tag[5] to u_tier_out.ord_fd_floor[5]_reg/D
    ir drop/VSS 0.2654 % (at most 1), 1.67 mV at clkbuf_leaf_95_gated_clk (63.45, 106.92)
    ir drop/VDD 0.17841 % (at most 1), 1.12 mV at clkbuf_leaf_95_gated_clk (63.45, 107.19)
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with hold +10.2 ps at FF. The survivors are ``tier_fifo.sv`` line 184,
``tier_out.sv`` lines 359 and 371, and ``issue.sv`` line 142 (control), the
four that the README lists as open.

The top was built from its RTL on the new shard's views. Its clock tree
stage gave 75,184 cells (release 1.0: 74,846). At global route its own
timing read setup -25.0 ps at SS (release 1.0: -7.1 ps), on
``u_merge_fd.output_data[33]_reg`` and ``u_merge_t5.g_input[6].data``,
and hold -2.5 ps at FF. Detailed routing took 2,459 s. The routed repair's
rounds read:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (SS setup, FF hold)
     - After (own timing)
     - Routing
   * - 1
     - -32.1 ps, -4.1 ps (tns -15.6 ps), 6 slew misses
     - +9.5 ps, +15.0 ps
     - DRT-1231 at ``u_merge_t5.g_input[0].spare_data[3]_reg/D``, every
       signal wire routed again; the stage took 4,417 s
   * - 2
     - -16.7 ps (one endpoint), +9.1 ps
     - +6.1 ps, +9.1 ps, 2 cells changed, 4 nets
     - DRT-1231 at ``u_counters.g_counter[1].value[22]_reg/SI``, a cell
       that the round did not change; every signal wire routed again, 15
       markers in the flow's check; the stage took 3,986 s
   * - 3
     - +6.1 ps, +9.1 ps
     - nothing to repair
     - none; 170 s

So the full reroute after round 1 cost 26.2 ps of the setup that round 1
had repaired, and round 2's two changed cells brought a second full
reroute of 66 minutes, after which setup kept its +6.1 ps. The top's flow
thus reached its final stage about 5 hours and 50 minutes into the run.
With the top's sign-off (about 67 minutes), flat timing (about 78 minutes)
and the clock report (about 31 minutes) still to come, the run could not
end before the machine was stopped, and its results stop here. Every
completed stage is kept in the build folder under its content stamp, so
that ``make signoff`` at a commit with the same flow files goes on from the
top's final stage.

A probe of the cause: ``pin_access`` alone (4 threads, 687 s) on release
1.0's routed top before its repair (build/dragontail/7_route.odb) ends
without DRT-1231, and so does the same probe (681 s) on rel2's top after
its first round, the database that round 2 started from. An unchanged
routed database therefore gives every pin an access point. In round 2 the
stop came at the start of the detailed router's first iteration, after
two cells had changed and four nets had lost their wires, so it comes with
the repair's changes, on a pin that the router then has to reach past the
wires of unchanged nets. The cause itself was not found.

Run rel3, hold miss in shift
----------------------------

Run rel3 is ``make signoff THREADS=10 SIGNOFF_TOP_CORES=11`` from a clean
clone of c624ec0 whose build folder is rel2's. Between 5f14739 and c624ec0
only records changed, so every flow stage's content stamp matched and both
flows ended in 1 s each. The stages that rel3 signed off were therefore
made by rel2's run at 5f14739 in the same folder. Everything after the
flows ran again: both sign-offs, the own scripts, flat timing and the clock
report. The run took 10,100 s (2 hours and 48 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - both flows, from rel2's stages
     - 1 s each
     - complete
   * - shard sign-off with ``--release`` on 4 cores
     - 1,904 s
     - SIGNOFF PASS, 29 checks, setup +34.5 ps at SS, hold +10.2 ps at FF
   * - shard's own scripts
     - 160 s
     - hold buffers 2.78%, SLVT 0%, floorplan 26 of 26, scan flush 4 of 4,
       all pass
   * - top sign-off with ``--release`` on 11 cores
     - 4,458 s
     - SIGNOFF FAIL, 29 passed, slack failed (hold in shift, below)
   * - top's own scripts, idle power and IR drop split
     - 2,215 s
     - hold buffers 4.44%, SLVT 0%, floorplan 68 of 68, scan flush 40 of 40,
       idle power 8.23% for the subsystem, IR drop 1.26% (VDD) and 1.22%
       (VSS) at the top; all pass
   * - flat timing
     - 5,205 s
     - PASS at every corner and mode
   * - clock report
     - 2,582 s
     - PASS, skew 86.3 ps at SS, insertion 546.9 ps on ``clk``

The table (runs/signoff_results.csv at c624ec0) counted 177 passed and 3
failed: the top's sign-off, its slack check, and the flat_timing row of
signoff/pending, under which nothing failed any more.

Flat timing passed with the fastest-path views of 6ad9c10. It read setup
+6.1 ps at SS, and hold +9.1 ps at FF, +21.5 ps at TT and +34.9 ps at SS in
function, and +5.3 ps at FF, +8.9 ps at TT and +13.9 ps at SS in shift. The
outputs of ``u_shard5`` that release 1.0 missed by 5.0 ps no longer lead
the hold list.

The top's sign-off failed on one path in shift, at every corner::

    fail hold/shift/SS: -0.002081 ns (at least 0), s_axi_arvalid to u_axi_regs.s_axi_arready_reg/D; 1 of 40465 endpoints miss
    fail hold/shift/TT: -0.002175 ns (at least 0), s_axi_arvalid to u_axi_regs.s_axi_arready_reg/D; 1 of 40465 endpoints miss
    fail hold/shift/FF: -0.000952 ns (at least 0), s_axi_arvalid to u_axi_regs.s_axi_arready_reg/D; 1 of 40465 endpoints miss
    SIGNOFF FAIL dragontail (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

with setup +6.1 ps at SS and every other check passing, the record check
included (26 of 26). In shift the divider's gate is held open, so ``clk``
reaches the AXI registers through it, 549.8 ps after the clock port at SS,
while the port budgets of the shift constraints count from the registers'
mean arrival, 459.7 ps. An input that changes at that mean therefore needs
about 90 ps of path before it reaches an AXI register. In function the same
ports count from ``axi_clk``. Release 1.0's layout gave these paths enough
delay (+10.8 ps in shift). The routed repair times the function constraints alone, so
nothing in the flow saw the path. Flat timing picks its reference pin with the same ``at_mean_arrival`` procedure over the registers
of both levels (``u_merge_t5.arrival_floor[32]_reg``), and read +5.3 ps at
FF in shift where the sign-off reads -1.0 ps.

A probe in the flow's timer on the same database (one corner, FF) found no
path to ``s_axi_arready_reg/D`` with ``scan_mode`` held at 1, and -1.1 ps
with it left free. The timer passes no rising edge through a clock gate
whose test enable is held at 1, which leaves the AXI registers unclocked
there. Flat timing already frees ``scan_mode`` and cuts its paths for this
reason.

Fix
~~~

Commit 92a5363 adds one more routed repair round for the top, on the shift
constraints (``SHIFT_REPAIR``, stage ``7_shift`` before the final stage,
``make LEVEL=dragontail shift-repair``). It runs flow/eco.tcl unchanged, with
the shift SDC and a hold margin of 10 ps (``SHIFT_HOLD_MARGIN``), since TT,
which the repair does not load, read 1.2 ps below FF. The repair judges
hold with the test ports free, as the function rounds do, so the AXI
registers are clocked. On rel2's final database it found 33 endpoints,
all in ``u_axi_regs`` (the worst -77.5 ps at ``write_mapped_reg/SE`` from
``scan_en``, which the sign-off holds constant), and inserted 14 hold
buffers, after which hold read +10.1 ps at FF and +29.1 ps at SS with the
test ports free. Its reroute of 24 nets stopped with DRT-1231 at
``u_counters.g_counter[1].value[22]_reg/SI``, the same pin as rel2's
second function round, which lies far from the changed cells, and every
signal wire was routed again. Release 1.1 (run rel4, above) was made
with this round, and its sign-off reads hold in shift +9.3 ps at FF.

Run b1, the shard with the new budgets
--------------------------------------

Run b1 is a clean clone of 40a52da with its own build folder, into which
release 1.1's shard stages were copied first, so that the content stamps
decided what ran again. The shard's RTL is unchanged, and its constraints
are not, so the shard ran again from synthesis (24 s, the same netlist).
The run first went to the routed repair at 31f9bd0 with four threads, and
was stopped there and resumed at 40a52da with ten, so that the repair ran
with the new routing of the changes.

.. list-table::
   :header-rows: 1

   * - Shard
     - release 1.1
     - b1
   * - hold buffers inserted after the tree (CTS stage)
     - 1,375
     - 1,434
   * - routed repair, round 1
     - 2,528 s, two attempts, the second over every wire, 132 markers
     - 785 s on 10 threads, one attempt, 0 markers
   * - cells after the routed repair
     - 41,546
     - 41,638
   * - setup at SS, hold at FF (sign-off)
     - +34.5 ps, +10.2 ps
     - +4.9 ps, +12.7 ps
   * - sign-off verdicts
     - SIGNOFF PASS with ``--release``
     - every check passes but ``record`` (run without ``--release``)
   * - mutants (the shard's and the shard floor bench)
     - 90% and 95% by the shard's bench alone
     - 100% and 95%

``record`` fails because the figures moved from those in runs/signoff.csv,
setup by more than its 25 ps: ``fail setup_slack_ns: 0.004944, recorded as
0.037145 (within 0.025)``. The worst setup path runs from ``dlt_tag[2]``
through a hold buffer to ``u_tier_out.ord_top_floor[2]_reg``, and the delta
bus budget moved from 0.79 to 0.80 ns. The sign-off's hold check includes
the tier outputs and floors against their new minimum budgets, and passes
at every corner. In b1's fastest-path views every output arc is held to
its hold budget (10,514 of 10,514 table entries at FF), as in a view of
release 1.1's shard written with the new constraints, so the nominal
fastest arcs lay above the budgets in both.

The same clone then built the top on b1's shard views with ``THREADS=8``
through global routing, the first top built with the budget-bound
fastest-path views and the AXI port clear.

.. list-table::
   :header-rows: 1

   * - Top
     - release 1.1 (rel2's stages)
     - b1
   * - hold endpoints and buffers repaired after the tree
     - 4,481 and 5,254
     - 6,633 and 7,488
   * - SS hold before that repair (WNS, TNS)
     - -67.1 ps, -6,926.1 ps
     - -69.4 ps, -39,223.4 ps
   * - cells after global routing
     - not recorded
     - 78,294
   * - setup at SS after global routing (flow's estimate)
     - -25.0 ps
     - +5.2 ps
   * - hold at SS and FF after global routing (flow's estimate)
     - +15.9 ps, -2.5 ps
     - -21.8 ps, -13.6 ps
   * - ``s_axi_aresetn`` to ``s_axi_arready`` after the tree, SS
     - no such path
     - 203.9 ps of 250 ps

The budget-bound views show the shards' tier outputs changing 40 ps
(45 ps) after their mean arrival, where release 1.1's views gave each
output's own fastest path, so the top's hold repair at SS grew by 2,234
buffers.

The top then went on with ``THREADS=12`` through detailed routing and the
routed repair rounds, the first top rounds with the new routing of the
changes:

.. list-table::
   :header-rows: 1

   * - Top
     - release 1.1 (rel2, ``THREADS=10``)
     - b1 (``THREADS=12``)
   * - detailed routing
     - about 41 minutes, 0 markers
     - 1,408 s, 0 markers
   * - round 1: cells changed, stage time
     - 2,840, 4,417 s
     - 5,249, 1,253 s
   * - round 1: routing
     - DRT-1231 at ``u_merge_t5.g_input[0].spare_data[3]_reg/D``, every
       wire routed again, 571 markers left
     - one attempt with 6,734 crossing nets, 0 markers
   * - round 2: cells changed, stage time
     - 2, with a DRT-1231 stop and a full reroute
     - 272, 945 s, one attempt, 0 markers
   * - round 3 on its extraction: setup at SS, hold at SS and FF
     - not comparable
     - +2.3 ps, +2.0 ps and +2.6 ps, repairing when this record was written

Round 1 left hold at -14.3 ps at SS and -19.9 ps at FF on its own
extraction, which round 2 repaired. The round 3, the shift round, the final
stage and the top's sign-off of b1 had not run when this record was
written, so b1 gives no verdict for the top.

CI
--

CI is ``make ci``, which ``.ci/run`` calls on a clean clone with an empty
HOME. It runs coverage and mutants beside its other steps.

.. list-table::
   :header-rows: 1

   * - Commit
     - Machine
     - Result
   * - 01afe3e
     - quiet, 15 cores, ``THREADS`` 8
     - 12 steps passed in 11 minutes, within the 20-minute aim
   * - 1c35f05, 22940f3, 6ad9c10, 2da460e
     - four cores beside other runs
     - passed in 24 to 26 minutes
   * - ef4e835 (record of release 1.1)
     - quiet
     - 12 steps passed in 1,017 s
   * - d58e96e
     - beside a shard flow on four threads
     - 12 steps passed in 1,003 s
   * - b9f6023
     - beside a top flow on eight threads
     - 12 steps passed in 820 s
   * - 0f57ad3
     - quiet
     - 12 steps passed in 743 s
   * - f982869 (record of rel6)
     - quiet
     - 12 steps passed in 997 s

What was not run
----------------

``make views`` ran after rel4 in the same folder in 305 s. It wrote
the top's LEF and its Liberty views at SS, TT and FF, each in a session of
its own, and collected both levels' GDS, LEF, Liberty, netlist, SPEF and
constraints under build/views. No DRC window beyond the 516 (top) and 40
(shard) that the sign-off draws was run. Release 1.1 was not run from an
empty build folder in one go (about 9 hours), and its flow stages come from
three runs, as above. Everything listed as open in the README stays open.
