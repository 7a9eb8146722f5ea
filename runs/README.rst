Runs
====

Each row is one run that decided something. Slack is setup at the SS corner
with 5% OCV and 40 ps uncertainty, read from the stage's own report
(``build/LEVEL/reports/``), on ideal clocks before the clock tree and on the
built tree after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-1
     - shard, top
     - synthesis
     -
     -
     -
     -
     -
     - 31,843 and 22,015
     - ``synth.rst``
   * - place-1
     - shard
     - detailed placement
     - -35.5
     - -576
     - not reached
     - not reached
     - not reached
     - about 33,000
     - ``synth.rst``
   * - bench-1
     - both
     - testbench
     -
     -
     -
     -
     -
     -
     - ``throughput.rst``
   * - place-2
     - shard
     - detailed placement
     - -81.6
     - -1,154
     - not reached
     - not reached
     - not reached
     - 33,448
     - ``shard_place.rst``
   * - power-1
     - shard
     - detailed placement
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - place-3
     - shard
     - detailed placement
     - -43.7
     - -2,569
     - not reached
     - not reached
     - not reached
     - 33,246
     - ``shard_place.rst``
   * - place-4
     - shard
     - detailed placement
     - -37.3
     - -712
     - not reached
     - not reached
     - not reached
     - 33,277
     - ``shard_place.rst``
   * - top-1
     - top
     - detailed placement
     - -665.7
     - -2,497,105
     - not reached
     - not reached
     - not reached
     - 74,360
     - ``top_place.rst``

   * - top-2
     - top
     - global placement
     - -643.4
     - -311,694
     - not reached
     - not reached
     - not reached
     - 38,578 after synthesis
     - ``top_place.rst``

   * - top-3
     - top
     - detailed placement
     - -251.5
     - -88,764
     - not reached
     - not reached
     - not reached
     - 67.1% of the core with the shards
     - ``top_place.rst``

   * - merge-1 to merge-4
     - top
     - global and detailed placement
     - -233.2 to +2.6
     - -8,876 to 0
     - not reached
     - not reached
     - not reached
     - 42,951 to 44,508 after synthesis
     - ``top_place.rst``

   * - route-1
     - shard
     - routed, GDS, whole sign-off
     - -134.6 (SS, extracted)
     - -9,880
     - -9.8 ps at FF
     - none
     - 2 markers
     - 35,816 placed
     - ``shard_route.rst``

   * - route-2
     - shard
     - routed, GDS, whole sign-off
     - -115.8 (SS, sign-off)
     - -10,370
     - +7.5 ps at FF
     - none
     - none
     - 36,138 routed
     - ``shard_route.rst``

   * - top-4
     - top
     - clock tree, global routing stopped
     - -151.2 (SS, after the tree)
     - -4,323
     - -68.8 ps at FF
     - 2,144 in a probe
     - not reached
     - 44,508 after synthesis
     - ``top_route.rst``

   * - top-8
     - top
     - routed, GDS; sign-off in progress
     - -119.3 (SS, extracted)
     - -3,141
     - -34.4 ps at FF (three corners in one session)
     - none
     - none
     - 57,880 placed with the tree
     - ``top_route.rst``
   * - route-3
     - shard
     - routed, routed repair stopped (RSZ-0074)
     - -70.2 (SS, extracted)
     - -4,244
     - -8.2 ps at FF before repair
     - none
     - none
     - 36,293 after global route
     - ``shard_route.rst``
   * - route-5
     - shard
     - routed, GDS, whole sign-off
     - -42.1 (SS, sign-off)
     - -1,709
     - +2.1 ps at FF
     - none
     - none
     - 37,428 placed
     - ``shard_route.rst``
   * - top-10
     - top
     - routed, GDS, whole sign-off
     - -49.5 (SS, sign-off)
     - -1,314
     - -0.4 ps at FF
     - none
     - none
     - 58,051 after the tree
     - ``top_route.rst``
   * - r1
     - shard
     - global route, stopped
     - -154.9 (SS, at the tree)
     - -776.8
     - +6.8 ps at FF
     - not judged
     - not reached
     - 40,479 after the tree
     - ``closure.rst``
   * - r2
     - shard
     - global route, stopped
     - -23.7 (SS, at the tree)
     - -55.1
     - +6.0 ps at FF
     - not judged
     - not reached
     - 40,451 after the tree (stage log)
     - ``closure.rst``
   * - r3
     - shard
     - routed, GDS, abstract, whole sign-off
     - +37.1 (SS, sign-off)
     - 0
     - +10.4 ps (sign-off)
     - none
     - none (sign-off), 115 router markers
     - 41,546 after the routed repair
     - ``closure.rst``
   * - t1
     - top
     - detailed route, stopped
     - -76.5 (SS, global route)
     - -1,526
     - -50.9 ps at FF (global route, two corners mixing ``axi_clk``)
     - not reached
     - not reached
     - 75,744 after global route
     - ``closure.rst``
   * - t2
     - top
     - routed, GDS, sign-off, flat timing, clock report
     - +4.6 (SS, sign-off)
     - 0
     - +10.4 ps at FF (sign-off)
     - 5 slew pins at SS, 10 clock pins at TT
     - 2,084 router markers
     - 79,620 after the routed repair
     - ``closure.rst``
   * - t3
     - top
     - routed repair again from t2's routing at an 8 ps hold margin, stopped
       after the router's DRT-1231 stop on the same pins as in t2
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``closure.rst``
   * - t4
     - top
     - routed, GDS, sign-off, flat timing, clock report
     - +3.1 (SS, final report)
     - 0
     - -1.2 ps at FF (sign-off), flat -6.8 ps at FF
     - 10 slew pins at SS, on scan nets in the side channels
     - 291 router markers
     - 76,637 after the routed repair
     - ``closure.rst``
   * - t5
     - top
     - routed, GDS, sign-off of slack, electrical, clocks and levels, flat
       timing, clock report
     - -5.8 (SS, sign-off)
     - -5.8
     - -0.5 ps at FF (sign-off)
     - 1 slew pin at SS (333.1 ps), port skew 68.0 ps
     - 668 router markers
     - 78,967 after the routed repair
     - ``closure.rst``
   * - r4
     - shard
     - routed, GDS, abstract, whole sign-off (be5f3f7)
     - +34.5 (SS, sign-off)
     - 0
     - +10.2 ps at FF (sign-off)
     - none
     - none (sign-off)
     - 41,546 after the routed repair
     - ``closure.rst``
   * - e6
     - top
     - t5's routing repaired in three rounds, GDS, sign-off of slack,
       electrical, clocks and levels
     - +3.1 (SS, sign-off)
     - 0
     - +4.7 ps at FF (sign-off)
     - none
     - 631 router markers
     - 78,641 after the routed repair
     - ``closure.rst``
   * - t6
     - top
     - routed, GDS, whole sign-off, flat timing, clock report, scan flush
     - +6.7 (SS, sign-off)
     - 0
     - +5.0 ps at FF (sign-off), flat +5.0 ps
     - none
     - 612 router markers
     - 78,450 after the routed repair
     - ``closure.rst``
   * - rel
     - shard
     - release 1.0 at 1c35f05: GDS, abstract, sign-off with ``--release``,
       own scripts
     - +32.2 (SS, sign-off)
     - 0
     - +10.0 ps at FF (sign-off)
     - none
     - none (sign-off)
     - 41,550 after the routed repair
     - ``release.rst``
   * - rel
     - top
     - release 1.0 at 1c35f05: RTL to GDS, sign-off with ``--release``, own
       scripts, flat timing, clock report
     - +11.0 (SS, sign-off)
     - 0
     - +10.8 ps at FF (sign-off), flat -5.0 ps at FF
     - none
     - 573 router markers in the flow's check, none in sign-off
     - 77,731 after the routed repair
     - ``release.rst``
   * - m1
     - top
     - the release's routing with 6ad9c10's fastest-path views: clock tree,
       two routed repair rounds and flat timing
     - +11.3 (SS, repair round 2)
     - 0
     - +10.2 ps at FF (repair round 2, fastest-path views); flat +10.2 ps
       at FF, setup +11.3 ps at SS, pass at every corner and mode
     - not checked
     - 583 router markers in the flow's check
     - 2,901 cells changed in round 1
     - ``release.rst``
   * - rel2
     - shard
     - release run at 5f14739: GDS, sign-off with ``--release``, own scripts
     - +34.5 (SS, sign-off)
     - 0
     - +10.2 ps at FF (sign-off)
     - none
     - 132 router markers in the flow's check, none in sign-off
     - 41,546 after the routed repair
     - ``release.rst``
   * - rel2
     - top
     - release run at 5f14739: RTL through three routed repair rounds,
       stopped before the top's sign-off
     - +6.1 (SS, repair round 3's own timing)
     - 0
     - +9.1 ps at FF (repair round 3's own timing)
     - not checked
     - 15 router markers in the flow's check
     - 78,064 after the routed repair
     - ``release.rst``
   * - rel3
     - shard
     - release run at c624ec0 on rel2's stages: sign-off with ``--release``,
       own scripts
     - +34.5 (SS, sign-off)
     - 0
     - +10.2 ps at FF (sign-off)
     - none
     - none in sign-off
     - 41,546 after the routed repair
     - ``release.rst``
   * - rel3
     - top
     - release run at c624ec0 on rel2's stages: sign-off with ``--release``,
       own scripts, flat timing, clock report
     - +6.1 (SS, sign-off)
     - 0
     - -2.2 ps at TT in shift (sign-off, ``s_axi_arready_reg``), +9.1 ps at
       FF in function; flat pass, hold +9.1 ps at FF
     - none
     - none in sign-off
     - 78,064 after the routed repair
     - ``release.rst``
   * - rel4
     - shard
     - release 1.1 at b77b508 on rel2's stages: sign-off with
       ``--release``, own scripts
     - +34.5 (SS, sign-off)
     - 0
     - +10.2 ps at FF (sign-off)
     - none
     - none in sign-off
     - 41,546 after the routed repair
     - ``release.rst``
   * - rel4
     - top
     - release 1.1 at b77b508: rel2's stages, the repair round in shift
       (92a5363), final stage, sign-off with ``--release``, own scripts,
       flat timing, clock report
     - +7.2 (SS, sign-off)
     - 0
     - +11.6 ps at FF in function, +9.3 ps in shift (sign-off); flat
       +10.3 ps at FF
     - none
     - 21 router markers in the flow's check, none in sign-off
     - 78,078 after the shift round
     - ``release.rst``
   * - eco-6
     - shard
     - the routed repair's first round with the new routing of the
       changes, from rel2's ``7_route.odb`` at b77b508's constraints
     - +30.3 (SS, own extraction)
     - 0
     - +11.9 ps at FF (own extraction)
     - none
     - 0 router markers; routing, drc and lvs pass in sign-off
     - 690 cells changed
     - ``eco_routing.rst``
   * - eco-7
     - top
     - the shift round with the new routing of the changes, on rel2's
       ``7_eco.odb``; one DRT-1231 stop, clean at the second attempt
     - +6.1 (SS, own extraction)
     - 0
     - +10.2 ps in shift, +11.0 ps in function (own extraction)
     - none
     - 0 router markers
     - 14 cells changed
     - ``eco_routing.rst``
   * - shift-1
     - both
     - flat timing and the shift round's timing on rel4's layout with the
       clock gates read from run-time copies that pass a gate held open
     - flat +194.0 at TT, +258.4 at FF, equal to sign-off
     - 0
     - shift +13.8, +11.3 and +9.3 ps at SS, TT and FF, equal to
       sign-off (was +31.1, +21.6 and +10.3)
     - not run
     - not run
     - rel4's
     - ``shift_timing.rst``
   * - reset-4
     - top
     - synthesis of the AXI port clear with the settle mask, the
       four-state reset runs on the RTL and the synthesized netlists
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - both levels synthesized
     - ``reset_record.rst``
   * - b1
     - shard
     - the new port budgets and the new routing of the repair at 40a52da,
       from synthesis in its own folder, then ``signoff run`` without
       ``--release``
     - +4.9 (SS, sign-off)
     - 0
     - +12.7 ps at FF (sign-off)
     - none
     - 0 router markers; every sign-off check passes but ``record``
     - 41,638 after the routed repair
     - ``release.rst``
   * - b1
     - top
     - the top on b1's shard views at 40a52da: flow through two routed
       repair rounds, round 3 started
     - +2.3 (SS, round 3's extraction)
     - 0
     - +2.0 ps at SS, +2.6 ps at FF (round 3's extraction)
     - none at global routing
     - 0 router markers after routing and after rounds 1 and 2
     - 83,519 after round 1
     - ``release.rst``
   * - v8-proof
     - shard
     - miter of the shard against mutant V8 (``issue.sv`` line 142),
       1-induction on one core, on 0f57ad3's RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - RTL
     - ``tests/formal/README.md``
   * - rel6
     - shard
     - ``make signoff`` from an empty folder at 0f57ad3, then ``signoff
       run --release``
     - +4.9 (SS, sign-off)
     - 0
     - +12.7 ps at FF (sign-off)
     - none
     - 0 router markers; routing, drc and lvs pass in sign-off
     - 41,638 after the routed repair
     - ``release.rst``
   * - rel6
     - top
     - the same run: flow from RTL, four routed repair rounds in one
       attempt each, sign-off with ``--record``, own scripts, flat timing,
       clock report
     - +2.2 (SS, flow and flat)
     - 0
     - +10.3 ps at SS and TT, +9.6 ps at FF (flow); flat +9.6 ps at FF
     - none
     - 0 router markers; 34 M6 spacing violations in sign-off
     - 83,888 after the shift round
     - ``release.rst``
   * - rel7
     - shard
     - shard flow at 3d133ad (shard inputs equal to 6e794d6's), then
       ``make signoff --record`` and ``signoff run --release`` at 6e794d6
     - +4.9 (SS, sign-off)
     - 0
     - +12.7 ps at FF (sign-off)
     - none
     - 0 router markers; routing, drc and lvs pass in sign-off
     - 41,638 after the routed repair
     - ``release.rst``
   * - rel7
     - top
     - the same ``make signoff`` at 6e794d6, flow from RTL; three routed
       repair rounds (DRT-1231 twice in round 1 and once in round 2, each
       settled by the next attempt), a shift round, sign-off with
       ``--record``, own scripts, flat timing, clock report
     - +8.5 (SS, flow and flat)
     - 0
     - +10.5 ps at SS, +14.2 ps at TT, +3.2 ps at FF (flow); flat +10.2 ps
       at FF
     - none
     - 0 router markers; 32 M6 spacing violations in sign-off
     - 85,469 after the shift round
     - ``release.rst``
   * - rel8
     - shard
     - shard flow at 59475fa (inputs equal to rel7's), ``make
       signoff-shard-checks`` with ``--record``
     - +4.9 (SS, sign-off)
     - 0
     - +12.7 ps at FF (sign-off)
     - none
     - 0 router markers; routing, drc and lvs pass in sign-off
     - 696 cells changed in the routed repair, as in rel7
     - ``release.rst``
   * - rel8
     - top
     - rel7's inputs to detailed routing at 59475fa (skew 115.0 ps at SS
       on the extracted routing), then from the tree at 8e6ff0e: three
       routed repair rounds (DRT-1231 in attempts 1 and 2 of round 1), a
       shift round, sign-off with ``--record``, clock report, flat timing
     - +0.4 (SS, flow and flat)
     - 0
     - +9.9 ps at SS, +12.1 ps at TT, +7.8 ps at FF (flow); flat +9.2 ps
       at FF
     - none
     - 0 router markers; 28 M6 spacing violations in sign-off
     - 84,778 after the shift round
     - ``release.rst``
   * - rel9
     - top
     - rel8's routed top after its shift round, the tie stage and the final
       stage at 35807ee; sign-off with ``--record`` at 8199313, clock
       report, flat timing with the per-pin hold parts, reset runs on the
       final netlists
     - +0.4 (SS, flow and flat)
     - 0
     - +9.9 ps at SS, +12.1 ps at TT, +7.8 ps at FF (flow); flat +9.2 ps
       at FF
     - none
     - 0 router markers in the tie stage; 28 M6 spacing violations in
       sign-off
     - 84,778, the tie stage moved one cell
     - ``release.rst``

``shard_place.png`` is the placed shard of run place-4, and
``top_place.png`` the placed top of run top-3. ``shard_route.png`` and
``top_route.png`` show the finished shard and top of release 1.1 (run rel4),
``rel7_top_route.png``, ``rel8_top_route.png`` and ``rel9_top_route.png``
the finished tops of runs rel7, rel8 and rel9, drawn by ``make
LEVEL=dragontail picture`` (``flow/picture.tcl``).
