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

Run t1 started the top at 2b29dee on r3's shard views with ``THREADS=10``.
It had not finished when these records were written. Its stages so far:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 31 s
     - 57,354 cells (44,692 in top-10), the merges' arrival registers and
       first floor registers added
   * - global placement
     - 976 s
     - -137.1 ps at SS on ideal clocks, in ``u_merge_t5`` from
       ``input_valid`` to ``output_data``
   * - placement and repair
     - about 10 min
     - -4.0 ps on ideal clocks (TNS -11.4 ps), in the merges' pair order
       registers (``g_pair.first``), against +0.8 ps in top-10
   * - clock tree and repair
     - 483 s
     - -1.5 ps at SS, one endpoint in ``u_merge_t5``; hold -23.5 ps at SS on
       one scan input and -102.8 ps at FF after 149 hold buffers; branches
       567.5 to 594.6 ps at SS with 81 delay buffers
   * - global route and hold repair
     - over 70 min, unfinished
     - before repair -63.4 ps at SS (TNS -996 ps) and -118.4 ps hold at FF
       (1,220 endpoints), the worst at ``u_axi_regs.s_axi_rdata``

The tier output paths, whose top part was 834 to 961 ps in top-10, no longer
appear among the worst paths at any stage of t1, because every shard port
now ends in an arrival register. The root gates' enables behind the feeds'
ready are gone from the reports as well (the merge's two-entry output stage
of cdb20af). Two new classes showed:

- Hold into the AXI read data registers (``s_axi_rdata``), which take
  ``axi_clk`` through the read gate at up to about 710 ps at SS, later than
  the counters on ``clk`` that feed them. The global route's hold repair was
  still in its first iteration after 70 minutes.
- The top's registers span 322 to 710 ps of insertion at SS on the built
  tree, which mixes both clocks; the 595 ps limit on ``clk`` and the skew
  were not judged on this run, since ``make clock-report`` needs the
  finished layout.

The top's whole sign-off, flat timing over both levels and the clock report
were not run on the present RTL.
