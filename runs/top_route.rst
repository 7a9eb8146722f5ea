Top clock tree, power mesh and routing
======================================

Run top-4 took the top with the registered merge (commit 266b1c0) from
synthesis through the clock tree and its repair, and on to global routing.
It ran in a copy of the flow under ``build/top-pnr``, with the shard's placed
abstract. Detailed routing was not reached, because global routing did not
finish clean. Run top-5, with the channels blocked, stopped in detailed
placement.

Commands and run times
----------------------

Every tool ran with 4 threads. Placement ran through make. The clock tree
and routing stages ran the generic ``flow/cts.tcl`` and ``flow/route.tcl``
in openroad directly, through a scratch wrapper that reads each corner's
shard view in place of the slow one (see Shard views)::

    make LEVEL=dragontail BUILD=build/top-pnr BLOCK_VIEWS= THREADS=4 \
      MACRO_LIBS=build/top-pnr/views/shard_SS.lib place

.. list-table::
   :header-rows: 1

   * - Stage
     - top-4 (s)
   * - synthesis
     - 38
   * - floorplan, scan, power grid
     - 38
   * - global placement
     - 432
   * - detailed placement and repair
     - 876
   * - clock tree and repair
     - 997
   * - global routing
     - stopped after 24 of 50 congestion rounds, about 30 minutes

Placement
---------

The registered merge takes the top from 38,578 to 44,508 cells after
synthesis. Detailed placement with repair ends at 53,795 cells and 67.3%
utilization::

    wns -160.9 ps
    tns -1907.2 ps
    u_ingress.dlt_data[36]_reg -> u_shard7/dlt_data[36]      -160.9
    u_ingress.dlt_data[36]_reg -> u_shard6/dlt_data[36]      -108.5
    u_merge_t5.g_row[6].g_column[7].g_pair.first_reg/D        -85.4
    u_merge_fd.g_row[1].g_column[7].g_pair.first_reg/D         -1.3

The merge is no longer the worst path. The delta bus to shards 6 and 7 is,
since the last of its four repeaters drives 72 fF and reaches the pin with a
slew of 1,141 ps. Behind them 28 pair registers of ``u_merge_t5`` miss by up
to 85 ps, and three of ``u_merge_fd`` by about 1 ps.

Shard views
-----------

The shard's placed abstract gives its clock pin a ``max_clock_tree_path`` of
16,666 ps, the delay of its unbuffered clock net. Under ideal clocks OpenSTA
subtracts that from every arc of the shard, so the earlier top placements
never saw the paths from the shards to the merge. These runs use a stand-in
view of each corner instead, with the shard's insertion folded in: every
clock-to-output arc and hold constraint grows by the insertion, every setup
constraint shrinks by it, and ``min_clock_tree_path`` and
``max_clock_tree_path`` give it. The insertion is that of the shard's own
tree at placement (``build/shard/reports/6_cts_clock.txt``, a mean of
291.5 ps late at SS), not the 200 ps of the plan.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shard insertion (ps)
   * - SS
     - 280
   * - TT
     - 205
   * - FF
     - 172

Clock tree
----------

The tree is built by ``flow/clock_tree_dragontail.tcl``:

#. Two ``BUFx12f`` repeaters climb the middle south channel from the clock
   pin to the root, a ``BUFx16f`` at the spine centre (225.2, 275.7).
#. The root drives a west and an east trunk buffer at the midpoints between
   columns 0 and 1 and between columns 2 and 3. Each drives the two taps of
   its side, one per column on the spine centre line, so every tap sees the
   same wire from the root. Each tap drives the clock pins of shard n and
   n + 4 directly, 67.6 um up and down.
#. A fourth buffer at the root drives the top branch: the 69 root gates and
   the 106 free registers. The divider's gate takes its clock from the second
   repeater, beside the AXI registers in the channel.
#. ``clock_tree_synthesis -clk_nets`` builds the trees below the top branch
   and below every gate. The tap nets are left out of the list. Listed, they
   got two buffer levels (35 ps) for their two pins.
#. The tree builder balances the branches only roughly (302 to 547 ps late
   at SS). The script measures each branch and puts ``BUFx2`` delay buffers in
   front of every early gate and of the free registers' first buffer, up to
   the shard registers' arrival (pin plus insertion). Two rounds added 538
   buffers and left the branch means between 610 and 628 ps.

All clock cells are LVT, and the clock wires are estimated on M6. Routing
puts every clock net on M6 and M7 at twice the width and spacing. The
picture ``top_route.png`` shows top-4 after the clock tree, with the top's
units in colour.

The tables give the nominal arrival, the mean of the early and the late
arrival with 5% derates, from placement parasitics after repair. A shard's
registers lie its insertion behind its pin.

.. list-table:: Arrival at the shard clock pins (ps)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``u_shard0/clk``
     - 309.8
     - 247.3
     - 214.6
   * - ``u_shard1/clk``
     - 310.4
     - 248.0
     - 215.3
   * - ``u_shard2/clk``
     - 303.9
     - 241.8
     - 209.2
   * - ``u_shard3/clk``
     - 304.4
     - 242.4
     - 209.8
   * - ``u_shard4/clk``
     - 310.0
     - 247.5
     - 214.8
   * - ``u_shard5/clk``
     - 310.6
     - 248.2
     - 215.6
   * - ``u_shard6/clk``
     - 304.0
     - 242.0
     - 209.4
   * - ``u_shard7/clk``
     - 304.5
     - 242.6
     - 210.0

.. list-table:: Insertion and skew (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - top registers on ``clk`` (12,912)
     - 521.7 to 609.9
     - 391.6 to 468.2
     - 318.5 to 387.6
   * - shard registers (pin plus insertion)
     - 583.9 to 590.6
     - 446.8 to 453.2
     - 381.2 to 387.6
   * - ``axi_clk`` registers (63)
     - 580.2 to 625.8
     - 419.3 to 463.8
     - 328.6 to 372.7
   * - insertion on ``clk``, limit 595
     - 609.9
     - 468.2
     - 387.6
   * - skew on ``clk``, limit 100
     - 88.2
     - 76.6
     - 69.1
   * - skew with ``axi_clk``
     - 104.1
     - 76.6
     - 69.1

At SS the insertion misses the limit by 15 ps and the skew with the AXI
registers by 4 ps. The top's share, 310 ps to the shard pins, is well inside
its 395 ps, but the shard's 280 ps is 80 ps over its plan. With the OCV
derates the latest register sees 653 ps (late) and the earliest 485 ps
(early).

Timing after repair
-------------------

.. list-table:: Slack after the clock tree and repair (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - -151.2
     - -4,322.6
     - 21.1
     - 0
   * - FF
     - 93.3
     - 0
     - -68.8
     - -617.4

Twenty of the setup misses are the enables of root gates (``g_core_gate[30]``
at -151 ps, then ``[38]``, ``[26]``, ``[34]``). A gate is clocked ahead of its
registers by the depth of its own tree, 150 to 250 ps, which placement on
ideal clocks did not see. The rest are ``u_axi_regs.s_axi_rdata`` (up to
-100 ps), read from the counters on ``clk``. The hold misses at FF are the
same ``s_axi_rdata`` registers (-67 ps), where the repair stopped
(RSZ-0064). With both corners in one session, a divided clock takes the slow
corner's latency up to its divider, so these need a check with the fast
corner alone.

Power mesh
----------

``flow/pdn_dragontail.tcl`` keeps the rails on M1 and M2 and the straps on
M5 and M6 for the spine, M7 straps over everything (joined to the shards' M6
pins by a macro grid), and M8 and M9 straps on a 50 um pitch for each net.
The vias from M6 to M7 and from M8 to M9 have an explicit cut pitch (0.078
and 0.114 um). The stage writes the bump locations where each net's M8 and
M9 straps cross, 99 for VDD and 99 for VSS, to ``bumps_VDD.csv`` and
``bumps_VSS.csv`` in the level's build folder. Each line holds x and y in
um, the bump size in um (taken as 10) and the supply in V, which is what
``analyze_power_grid -vsrc`` reads::

    38.040,38.040,10,0.63

The same points stand as ``[power] sources`` in ``signoff/dragontail.toml``.
The writer stops with FLW-0052 on a grid without M8 and M9, which was seen on
the shard's grid.

Static drop was estimated with ``analyze_power_grid`` at SS from the bumps,
with M8 and M9 at 8.4 and 8.9 ohm per um of minimum-width wire
(``set_layer_rc``, since the platform gives them none), each shard
drawing 15 mW and the top's cells at a 10% input toggle rate. That is an
estimate: the workload's activity is not used.

.. list-table:: Static drop, limit 2.0% (12.6 mV)
   :header-rows: 1

   * - Layout
     - Top cells
     - VDD
     - VSS
   * - previous netlist, placement
     - 25.4 mW
     - 10.4 mV (1.65%)
     - 9.1 mV (1.45%)
   * - top-4, clock tree
     - 47.0 mW
     - 16.3 mV (2.59%)
     - 15.1 mV (2.40%)

The worst drop lay in the channel between shards 0 and 1, where the placer
had put repair buffers (110.3, 343.2). A channel gets only short strap stubs
between the shards.

Routing
-------

Global routing of top-4 (generic ``flow/route.tcl``, clocks on M6 and M7 at
double width and spacing, 25% layer adjustment) was still removing overflow
after 24 of its 50 rounds and was stopped. A probe with the clock rule left
off finished in 107 s with this overflow::

    Layer   Resource   Demand   Usage   Overflow
    M2       2511286   657063  26.16%       1720
    M6       1528814   250763  16.40%        171
    M7       1533928    14542   0.95%        253
    Total   13667836  2518262  18.42%       2144

All 1,720 M2 overflow cells belong to ten nets that run from the middle south
channel across shards 5 and 6 to repair buffers in the side channels of the
south row. Over a shard only M7 is free, and it runs upright. The buffers
were added by ``repair_design`` along straight routes over the shards.

Run top-5 blocked placement in every channel but the middle one of the south
row, which would also have taken the cells away from the worst drop. Global
placement (322 s) kept the cells out, but the repair in detailed placement
put one buffer (``place25777``) deep in a blocked channel, and the legalizer
stopped with DPL-0036. The blockages were therefore taken out again, and
top-4 stands. Keeping the channels free needs repair buffers that stay out
of them, either by a larger legalizing range in ``flow/place.tcl`` and
``flow/cts.tcl`` or by removing such wire buffers before legalizing.

What failed or went unchecked
-----------------------------

* Detailed routing, DRC and extraction were not reached, so every figure here
  comes from placement or global-route parasitics.
* SS insertion is 609.9 ps against 595 ps, and skew with the ``axi_clk``
  registers 104.1 ps against 100 ps.
* Setup at SS misses by 151 ps at the root gates' enables, and hold at FF by
  69 ps at ``s_axi_rdata``.
* The estimated top drop is over its 2.0% share on top-4.
* The shard views are stand-ins with an insertion from the shard's tree at
  placement. The routed shard's own views replace them.
* Hold in scan shift was repaired with scan enable left free in function
  timing only. The shift constraints were not run.
* No signoff run was made on these layouts.
