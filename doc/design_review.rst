Dragontail-MDP design review
============================

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding is a fault shown by a concrete case worked through the
plan step by step, or by a budget computed again. The review ran nothing. For
every finding the table gives the failing case, its severity, the change
made to the plan, or the reason for none, and the test or run that must
cover the case. Whether that test or run passes is recorded in runs/ and the
README, not here.

Testbench runs are those of tb/dragontail_tb.sv, named by their ``+test``
argument. ``make model`` runs the Murphi models models/merge_conflate.m
(merge and conflation) and models/shard_pipeline.m (one shard's read, update
and write-back pipeline).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With reads at E2, write-backs at E4 and a start every two cycles, the
       next delta reads ``u_bid_lo`` on the edge where the previous one
       writes it. A shard could start only one delta in three cycles.
     - serious
     - Fixed cadence with reads on even edges and write-back at E5 on odd
       edges, forwarding from the previous delta on the same instrument,
       write data from a register with its hold checked against the SRAM.
     - ``+test=latency``, shard_pipeline.m
   * - R2
     - On instrument 5 a bid add at level 0 is followed two cycles later by
       an ask delete, which reads ``u_bid_lo`` before the add's write lands.
       The top feed shows the old best bid, or an unwritten word.
     - serious
     - Forwarding covers the same instrument on either side, with levels and
       ever-written bits.
     - ``+test=latency``, shard_pipeline.m
   * - R3
     - The engine restarts its count. Shard 0 holds sequence 1000 at its
       head and sequence 1 as its floor, so no head is ever lowest and the
       full-depth feed stops until reset.
     - serious
     - Merge by an order tag given at ingress. The sequence is payload, and
       one that does not rise is flagged and counted.
     - ``+test=errors``, merge_conflate.m
   * - R4
     - An empty shard with a dirty instrument accepts delta 1000, then
       starts a reread stamped 1001 that reaches the merge first. The top
       feed sends 1001 before 1000, or stops.
     - serious
     - A delta counts in its shard's floor from acceptance. A republish
       carries the stamp of the last started delta, which is the floor while
       rereads are pending.
     - ``+test=conflate``, merge_conflate.m
   * - R5
     - After a top-feed stall one instrument gets a delta every two cycles.
       Its shard never empties, so 40 dirty instruments stay stale on both
       shallow feeds for as long as the stream lasts.
     - serious
     - A dirty mark that has waited ``REREAD_WAIT`` delta slots takes the
       next read slot, with the bound and its cost stated.
     - ``+test=conflate``
   * - R6
     - The top feed stalls while full depth runs at one delta per cycle.
       After 2^31 deltas a held record compares as newer than later ones and
       leaves out of order.
     - serious
     - Age limit of 2^14 deltas, beyond which the tier's held records are
       dropped and every book is republished.
     - ``+test=resync``, merge_conflate.m
   * - R7
     - An idle shard's root gate is closed when ``rst_n`` is asserted. Its
       gated flops keep their old state, and a delete after reset acts on an
       old book.
     - serious
     - Reset forces every clock gate open, at the top and in the shards.
     - ``+test=reset``
   * - R8
     - Counters on ``axi_clk`` see one ``clk`` event in two, so at full rate
       ``ACCEPTED`` reads half the true count.
     - minor
     - Counters and error capture run on ``clk`` and are read over the
       synchronous path.
     - ``+test=workload``, ``+test=registers``
   * - R9
     - A divider phase register without reset stays unknown in four-state
       simulation, and so do ``axi_clk`` and every AXI output.
     - minor
     - The phase register is cleared while both resets are asserted.
     - ``+test=reset``, four-state RTL simulation
   * - R10
     - The far SRAM pins of the corner shards are about 650 um of wire from
       ``clk``, about 725 ps of insertion at the platform's default clock
       RC against 595 ps.
     - serious
     - About 200 ps in the shard and the rest at the top, LVT clock cells,
       clock on M6 and M7 at the top and M5 and M6 in the shard at double
       width and spacing. The case's output-budget part does not hold,
       since budgets count from the mean register arrival.
     - trial clock tree run in runs/, per-shard insertion and skew report
       of the final layout
   * - R11
     - 28% SLVT among 215,000 cells leaks about 3.9 mW at SS and 100 C, the
       whole idle allowance of an estimated 15 to 25 mW full load.
     - serious
     - SLVT at most 10%, none in flops or clock cells, LVT on hard paths.
     - own power script with ``+test=idle`` and ``+test=workload`` activity
   * - R12
     - The cut just east of the merge also carries the 710-bit feed bundle
       and the broadcast bus, about 3,900 wires against about 4,700 usable
       tracks in a 100 um spine, before the merge's own wiring.
     - minor
     - Spine near 135 um, die about 436 x 535 um, final height set by
       global-route congestion.
     - trial placement run in runs/
   * - R13
     - The merge input registers (about 6,400 flops), selects and
       comparators take the top near 20,000 cells against the 15,000
       estimate.
     - minor
     - Top estimate corrected after the first synthesis, neither padded nor
       cut.
     - first synthesis run in runs/

Second review of the plan
-------------------------

Each of these findings was held for the plan and fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a tier drop a quiet shard republishes with an old stamp (tag 100
       when the feed has moved past 21,000), which causes repeated drops or
       a feed that runs backwards. A shard with no delta since reset has no
       stamp at all.
     - serious
     - The drop goes through every shard's delta queue as a marker with a
       fresh tag and the latest accepted sequence. A shard takes the marker
       as its last started delta when it starts it.
     - ``+test=resync``, merge_conflate.m
   * - S2
     - No rule said how a level beyond the eighth returns. After nine adds
       and eight deletes the published best is empty while the engine's
       best is the ninth price.
     - serious
     - The engine re-adds the level that enters the best eight. Deltas
       beyond the eighth level give status 5 and change nothing.
     - ``+test=errors``
   * - S3
     - With only two held records per shard, in-order merging falls to about
       730 deltas per 1,000 cycles when deltas come in runs of eight per
       shard.
     - serious
     - Seven finished records per tier and shard, five in the shard and two
       at the merge input; the bench measured 727, 900 and 1,000 per 1,000
       cycles with five, six and seven.
     - ``+test=rotation`` with its throughput figure
   * - S4
     - Reset assertion reached synchronous-reset flops asynchronously,
       because a synchronizer's output falls at any time.
     - serious
     - Two plain flops after each synchronizer, with the added cycles in the
       minimum reset lengths.
     - ``+test=reset``, also on the gate-level netlist
