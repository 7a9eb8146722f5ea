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

The figures are recorded in runs/signoff.csv by ``--record``.
