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

Review of the merge output stage
--------------------------------

This review covers commit cdb20af, which ends each merge in a two-entry
output stage, and commit 481567c, which takes the error capture's gate
enable from a registered copy of ``rejected``. Both were read against the
interface, the plan's record buffers and the README's targets. Unlike the
reviews above, every case here was run. The unit benches are
tests/merge_output_tb.sv (the top-of-book merge alone, with a reference model
of the port, seeds 1 to 3) and tests/error_capture_tb.sv (``counters`` alone,
checked after every edge against the interface's ``ERROR_INFO`` and
``ERROR_CLEAR`` rules). You run them with ``make check-merge-output`` and
``make check-error-capture``. The ``-rejects`` targets show each bench failing
on broken copies of the RTL made from tests/cases/merge_output_*.sed and
error_capture_every_rejection.sed. ``make check-ready-gates`` searches the
RTL, split to single bits, for a path through logic alone from a feed's
ready to a clock gate's enable.

The outcome of each case is given as found on a clean copy of the committed
sources, whose RTL is that of 481567c. Four-state simulation was not run,
because Icarus cannot compile the benches. The full-depth merge was not run
alone, and neither was the complete set of bench runs. Timing was checked on
synthesized netlists only.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - M1
     - One full-depth transfer with status 2 at edge k and no clear. After
       edge k ``REJECTED`` reads 1, but ``ERROR_INFO`` bit 31 and
       ``ERROR_SEQ`` are still 0. They show the record only from edge k+1, so
       a read whose ``rvalid`` rises at edge k+1 misses a transfer that
       ``REJECTED`` already counts. The interface has a read return the
       register as it stands at that edge. The bench passes on the
       ``counters`` of cdb20af.
     - defect, minor
     - Fixed in 761d60b: a held record that waits for its capture is read as if
       captured.
     - ``check-error-capture``, cases ``one rejection`` and the two cases
       with two rejections (pass at 761d60b)
   * - M2
     - ``ERROR_CLEAR`` acts at edges c and c+1, and the only rejection falls
       at c+1. ``rejected_held`` opens the capture gate at c+2, so
       ``ERROR_INFO`` holds that record from then on. The interface says an
       event on either clear edge is not taken, and cdb20af dropped it. The
       case still fails when a read may lag by one edge (``+lag``).
     - defect, minor
     - Fixed in 761d60b: a rejection on a clear edge is dropped as it is
       registered.
     - ``check-error-capture``, case ``rejection at offset 1 from the
       clear`` (passes at 761d60b)
   * - M3
     - The feed's ready is low while the merge is idle, and six records
       arrive on random shards. The stage takes one, and the rest wait
       behind it. When the ready rises and stays high, the six
       leave in 7 edges, and the second ready edge moves nothing. The plan
       says that with a backlog the feed takes a record in every cycle in
       which it is ready. The single output register took them in 6 edges.
       With the ready always high the stage never holds more than one record
       and the targets are unaffected.
     - defect in plan.rst, RTL as intended
     - Fixed in 3dea081: the output stage paragraph of the plan's Record
       buffers section says that after a stall that leaves one record in
       the stage the next ready edge finds the port empty, so N records
       leave in N + 1 edges, and that a stall leaving two loses no cycle.
     - ``check-merge-output``, ``stall from idle``, which now fails unless
       six records leave on seven ready edges (passes at 3dea081, seeds 1
       to 3). Run by hand, not in make, it fails with 6 on 6 on a merge
       whose stage also loads on the ready, with the model changed to
       match.
   * - M4
     - The feed is ready while idle, two records reach their heads on
       consecutive edges, and the ready falls just after the edge that loads
       the first. The second enters on the next edge because the ready was
       high at that edge, so the stage holds two. The plan's depth of seven
       per shard plus the one on the port holds only when the ready is
       already low at the first record's edge. A copy of ``+test=resync``
       whose full-depth stall began one edge after the first fill record
       passed, but it held one record, since its next fill record came two
       edges later. Whether a stall at that phase can bring back the earlier
       trial's double republish was not shown. At 899c064 the arrival
       registers add a third place. With one shard streaming from idle and
       f the edge that loads its first record into the stage, a stall whose
       first low edge s is f - 1 or earlier leaves 2 records at the merge
       and 1 in the stage, s = f leaves 3 and 1, and s = f + 1 or f + 2
       leaves 3 and 2, the same in a full-depth merge run beside the
       top-of-book one. At f + 1 the shard holds ten records on the
       full-depth path against the plan's seven plus one.
       ``+test=resync`` stalls the full-depth feed after the tier has
       drained and counts seven per shard plus one, the case in which that
       depth holds.
     - defect in plan.rst and interface.rst, RTL as intended
     - Fixed in 3dea081: the plan's Record buffers section gives the edges
       at which a stall still fills the second entry (s) and a third place
       (s and s + 1), the depth for each phase in a table, and that seven
       plus one are certain when the merge is empty as the stall begins.
       The interface's Order of the feeds section gives the same bounds.
       ``+test=resync +stall_phase=backlog`` failed on b160c1e, because the
       bench's fill did not match the depth at that phase, and the design
       was as specified. The stage held two records and shard 1 three
       places at the merge, so the two shards whose markers must wait
       behind a delta on the top-five tier had room to start that delta,
       and 98 of their top-five records left in the 100 cycles in which
       none may. The bench now lets the full-depth feed out and stalls it
       again as soon as the first two fill shards have filled, and tops
       them up to their depth at that phase before the other shards fill.
       The first keeps nine records (five in its tier buffer, two at the
       merge and two in the stage), and the second eight (three at the
       merge), as a probe of the merge run by hand found.
     - ``check-merge-output``, ``depth by stall phase`` (s from f - 3 to
       f + 2, passes at 3dea081, seeds 1 to 3) and ``stall at the first
       record`` (prints 2). ``+test=resync +five_again=backlog``, in the
       bench list of both levels, resyncs the top-five tier a second time
       with the stall at the backlog phase. The markers of both shards that
       wait behind a delta waited 100 cycles with none of their top-five
       records out, every book was republished once and no second resync
       followed (seeds 1 to 3). The run takes 6.7 s of Verilator wall time,
       against 6.0 s for ``+test=resync`` alone on the same build, and the
       sign-off's bench check gave 9.9 s for it and 16.3 s for all twelve
       runs. ``+stall_phase=late`` and
       ``+stall_phase=backlog``, which set the phase of both tiers, pass by
       hand (seed 1), but the late phase still reaches only seven records
       per shard plus one (same probe). Run by hand, not in make, the sign-off
       run fails in its first top-five resync, stalled from idle, on a merge
       that keeps a third place while stalled
       (merge_arrival_three_places.sed, 98 records out early), and in the
       backlog resync on a merge whose second entry fills whenever it is
       free (merge_output_fill_when_free.sed, with the merge's assertion of
       that rule changed to match), because the stage is not empty at the
       second ready edge.
   * - M5
     - As M4 with nothing else held on the tier and no floor, the tags then
       jump 2^14 + 16 ahead. No resync follows, and both records leave in
       order when the ready rises. The interface says that a held record
       more than 2^14 behind makes the top drop every held record not on the
       port. The age check sees only the fronts, so the second entry is
       exempt like the port. Order is not at risk, because that record has
       passed every comparison. Before cdb20af it would have waited in its
       input register as a front and forced the resync. The same holds at
       899c064. A probe run by hand, not in make, jumped the tags by
       3 x 2^14 + 16 past two such records and then sent one new record.
       When the new record entered the stage, the merge's assertion that
       the feed leaves in tag order fired, because it compares the tag with
       that of the last record loaded modulo 2^16. The order itself was
       right. A record alone on the port has the same exposure, which was
       found by reading the RTL and not run.
     - defect in interface.rst, RTL as intended
     - Fixed in 3dea081: the interface's Tier resync section exempts both
       records of the output stage from the age limit, the one on the port
       and the one behind it, because both have passed every comparison.
       The merge's order assertion (``feed_order`` in rtl/merge.sv, code for
       simulation only and the one change to the frozen RTL) now measures
       both tags behind ``newest_tag``, as the merge orders its fronts, and
       waits for the next load once the last record loaded is half the tag
       range behind.
     - ``check-merge-output``, ``age of the second entry``, which now fails
       if a resync follows (passes at 3dea081, seeds 1 to 3), and ``long
       age jump``, which jumps the tags 3 x 2^14 + 16 past two records in
       the stage and past one alone on the port, then sends one new record.
       All leave in order with no resync (seeds 1 to 3, 0.2 s a seed). The
       case stops on the assertion of the earlier merge at the jump.
       ``check-merge-order-reject`` shows ``feed_order`` as the first check
       to fire on a merge that orders its fronts as plain unsigned tags
       (tests/cases/merge_output_order_unsigned.sed), where records cross
       the wrap of the tag. Run by hand, not in make, ``age of the second
       entry`` fails on a merge whose age check includes the second entry.
   * - M6
     - A resync while both entries are held, with the port's ready low or
       high on the resync edge. Over 40 rounds per seed, seeds 1 to 3 found
       8, 12 and 10 resyncs with two held and the ready low, 10, 8 and 9
       with the port taking one, and 22, 20 and 21 with one held. The port's
       record was kept and left first, the second entry and the input
       registers were dropped, and valid never fell.
     - no defect
     - None.
     - ``check-merge-output``, and ``resync_keeps_both`` and
       ``resync_drops_port`` in ``check-merge-output-rejects``
   * - M7
     - Valid and ready at the port under random ready, ready toggling every
       cycle, long stalls, resyncs and reset. Valid never fell and data never
       changed while valid was high and ready low, and every record matched
       the model's entry with its shard index filled in and its zero field
       cleared.
     - no defect
     - None.
     - ``check-merge-output``, and ``write_on_port`` and
       ``read_slot_stuck`` in the rejects
   * - M8
     - Back-to-back records with the ready high moved 1000 records in 1000
       edges and never held two. With the ready toggling every cycle and a
       backlog, 500 of 500 ready edges moved a record. A stall while records
       stream fills both entries, and the backlog then leaves on every edge.
     - no defect
     - None.
     - ``check-merge-output``, ``stream``, ``toggle`` and ``stall while
       streaming``
   * - M9
     - Reset rises while the stage holds two records with the ready low.
       Port valid is low from the first reset edge, and traffic after the
       reset is clean.
     - no defect
     - None.
     - ``check-merge-output``, and ``count_kept_in_reset`` in the rejects
   * - M10
     - Floors hold records back (records due 6 to 30 edges after their
       tags), and after each marker up to eight shards send records with the
       marker's stamp (137 to 155 per seed). Every record left in tag order,
       the kept port record ahead of the marker-stamped ones.
     - no defect
     - None.
     - ``check-merge-output``, ``random`` and ``resync``
   * - M11
     - The merge's assertions on ``output_count``, ``port_valid`` and
       ``output_open`` were enabled in every run and never fired on the RTL.
       They fired on ``fill_when_free`` (merge.sv line 451) and on
       ``count_kept_in_reset`` (line 446), and the port model also fails both
       copies with the assertions off.
     - no defect
     - None.
     - ``check-merge-output-rejects``
   * - M12
     - The ready cones of ``top_ready``, ``t5_ready`` and ``fd_ready`` reach
       none of the 122 gate enables at 481567c. The same search reaches 28
       at cdb20af's parent, only ``g_core_gate[71]`` at cdb20af, and 6 in a
       merge whose output gates take the ready. Note that ``fd_ready`` now
       selects the load of the 44 flops that hold the rejected record, whose
       timing was not checked.
     - no defect
     - None.
     - ``check-ready-gates`` and ``check-ready-gates-rejects``
   * - M13
     - The port data now leaves through the 2:1 multiplexer, whose select
       ``read_slot`` passes three BUFx2 levels. OpenSTA on run merge-1's
       synthesized top netlists, with ideal clocks at SS and no wires, gives
       a worst slack of 213.3 ps to ``t5_data`` (309.3 ps without the
       change), 224.7 ps to ``top_data`` (337.0 ps) and 336.7 ps to
       ``fd_data`` (512.9 ps). The east-side wires were not included.
     - no defect
     - None. In the sign-off of release 1.1 (run rel4) the worst feed
       output path at SS is ``u_merge_fd.read_slot_reg`` to
       ``fd_data[8]``, with 36.6 ps of slack against the output budget
       (release 1.0: ``top_data[24]``, 41.7 ps).
     - Sign-off timing of the feed outputs, release 1.1

Review of the merge arrival registers
-------------------------------------

This review covers commit 899c064, which puts an arrival register between
each shard's tier port and the merge's spare and front registers, registers
the floors twice and gives the shards a ready that counts three registers.
It was read against the interface and the plan's record buffers, and every
case below was run on the RTL of 899c064.

The unit bench tests/merge_arrival_tb.sv drives the top-of-book merge alone
from a shard model whose records reach the port three edges after their floor
shows, the least that the merge's check of four edges after the tag allows.
The merge output bench waits six edges and shows each floor one edge early,
so it never reached that timing. The shard model also owes stamps that follow
its last started delta and republishes with them, as the interface describes.
You run the bench with ``make check-merge-arrival`` (seeds 1 to 3), and
``make check-merge-arrival-rejects`` shows it failing on broken copies of the
merge made from tests/cases/merge_arrival_*.sed. ``make check-merge-output``
and its rejects, ``make check-xreset`` and the top bench (15 of 15) also
passed on this RTL. Figures are given for seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - M14
     - One shard streams to the top feed with the ready high, and the ready
       falls just after the first record or while records stream. The shard
       then holds three records in the merge (front, spare and arrival) and
       the output stage two, so with five in its tier buffer it holds eight
       finished records ahead of the merge. The interface still says that
       each shard holds up to seven per tier, two of them in the merge input
       registers, and the plan's record buffers open with the same figure
       before they add the third record. Which records a stalled shallow
       tier conflates follows from that count, so a model written from the
       interface marks one record dirty that the RTL still sends.
     - defect in interface.rst and plan.rst, RTL as intended
     - Fixed in a5a5a64: the interface and the plan give three places at
       the merge while the feed takes records and two while it is stalled.
     - ``check-merge-arrival``, ``depth, stall at the first record`` and
       ``depth, stall while streaming`` (print 3 in the merge)
   * - M15
     - The feed stalls from idle while one shard streams. Each shard keeps
       two records in the merge and the stage one, so the full-depth path
       keeps seven records per shard plus the one on the port, as the plan
       says. A merge that keeps three places in every case
       (``three_places``) fails the case.
     - no defect
     - None.
     - ``check-merge-arrival``, ``depth, stall from idle``, and
       ``three_places`` in the rejects
   * - M16
     - Shard 2 is idle while shard 6 streams. One delta goes to shard 2 and
       six newer ones to shard 6, all at the least delay, and shard 2's
       record is held back by 0 to 11 further edges. Every record of shard
       6 left after shard 2's, so the floor's two-edge lag was covered. In 8,000 edges of random traffic per seed, with owed
       stamps, republishes and random ready, the feed stayed in tag order,
       and no record waited in an arrival register without a valid front or
       floor on its shard. A merge that ignores floors (``no_floor_front``)
       fails.
     - no defect
     - None.
     - ``check-merge-arrival``, ``floor appears`` and ``random``, and
       ``no_floor_front`` in the rejects
   * - M17
     - A record reaches a ready shard's port while the arrival gate is
       closed. No run found one: the shard model, like the interface, keeps
       a floor valid while a record is held, so the floor on the previous
       edge always opened the gate. A record that appears with no floor on
       the edge before is outside the interface and was not run. A gate
       that ignores the ready (``gate_without_ready``) overwrites a held
       record and fails.
     - no defect
     - None.
     - ``check-merge-arrival`` (counts 0 closed loads), and
       ``gate_without_ready`` in the rejects
   * - M18
     - In each of 40 rounds one shard fills front, spare and arrival with
       the feed ready, the feed stalls, and the tags jump 2^14 + 16 ahead. A
       resync followed in every round. Records were in an arrival register
       at 40, 38 and 40 resyncs, and a record was loaded on the resync edge
       at 9, 7 and 4. None of those records left, and the marker's
       republishes left in order after the kept port record.
     - no defect
     - None.
     - ``check-merge-arrival``, ``age``
   * - M19
     - Reset rises 20 times in mid-traffic, and 18, 18 and 20 times a record
       is in an arrival register. Port valid is low during reset and no
       record from before it leaves. The four-state reset simulation of the
       top passes, with every control output known from cycle 5.
     - no defect
     - None.
     - ``check-merge-arrival``, ``reset``, and ``check-xreset``
   * - M20
     - With the feed ready, one delta per edge on random shards at the least
       delay moves 1000 records in 1000 edges, and eight records buffered on
       one shard leave on eight consecutive edges. The top bench gives
       1,000 per 1,000 cycles in ``+test=rotation`` and its mixed case, and
       a latency of 8 cycles.
     - no defect
     - None.
     - ``check-merge-arrival``, ``stream`` and ``run on one shard``, top
       bench
   * - M21
     - The commit says that a shard port reaches only the arrival registers,
       the first floor registers, the valid bits and the ready. A Yosys
       search of merge.sv from ``shard_valid``, ``shard_data``,
       ``shard_tag``, ``floor`` and ``floor_valid`` through logic alone
       reaches only ``arrival_data``, ``arrival_tag``, ``arrival_floor``,
       ``arrival_floor_held``, ``arrival_valid`` and ``shard_ready``, and no
       output, so no gate enable. Timing of the new paths was not run.
     - no defect
     - None.
     - not in make; top placement and sign-off timing of the tier ports
   * - M22
     - The commit says that the Murphi run of models/merge_conflate.m with
       the arrival registers was still in progress. Run alone with two
       threads, its verifier explored about 13.1 million states in 215 s
       with no invariant or assertion failing, then proved liveness at
       7,000 to 25,000 constraints per second and was stopped at 420 s with
       11.2 million left. ``make model`` stops a model after 300 s with four
       threads, so the model as committed is unlikely to finish there, and
       no verdict on deadlock was reached.
     - defect in the model's size
     - Fixed in a5a5a64: the engine sends four deltas (983,498 states, 26 s,
       no error), the one-shard run and the owed-marker variant keep five,
       and doc/models.rst says what the cut leaves out.
     - ``make model`` (passes at a5a5a64 in 3 min 48 s)

Surviving mutants of release 1.1
--------------------------------

Release 1.1's mutation check (run rel4, with ``--release``, so by each
level's own bench alone) left four survivors in the top's draw and four in
the shard's. Each was run on the sign-off's own mutated design with the top
bench, the shard's also with the shard floor bench, and beside an unmutated
copy with every port compared at every edge over the twelve runs of the top
bench at 3922e4a (a probe run by hand, not committed). The mutation checks were then run again with
``signoff run --only mutants`` on this bench, where the shard floor bench
counts for the shard. The top's draw keeps 28 of 30 and 18 of 20, as at
rel4. The shard's now catches 30 of 30 (one more proved equivalent) and 19
of 20, against 27 and 19 at rel4, which its own bench alone still gives.
No proof of equivalence was completed for any survivor.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - V1
     - Top, rtl/clock_gate.sv line 10: the test enable of shard 4's root
       gate stuck at 1, so the gate never closes. The top's ports are equal
       at every edge in all twelve runs.
     - power only, survives at the top
     - The root gate bench tests/shard_gate_tb.sv holds one shard's gate
       open through reset, at every transfer and resync pulse and while
       work is held, and closed from the first edge at which the ports show
       the shard idle.
     - ``check-shard-gate`` (passes, 0 of 300 idle edges let through after
       each case), and ``test_enable_high``, ``late_high``,
       ``without_delta`` and ``without_reset`` in its rejects
   * - V2
     - Top, rtl/enable_join.sv line 20: the late input of shard 6's enable
       join stuck at 1, with the same effect as V1.
     - power only, survives at the top
     - As V1.
     - ``late_high`` in ``check-shard-gate-rejects``
   * - V3
     - Top, rtl/tier_out.sv line 366: shard 2's floors always valid. With
       nothing held a floor shows the bus tag, which ingress drives with the
       next tag, so it is never below a competing record. The top's ports
       are equal at every edge in all twelve runs.
     - survives at the top
     - None at the top. The shard floor bench fails on the same change in a
       shard (floors valid with nothing left in it).
     - shard floor bench, by hand on a copy of rtl/tier_out.sv
   * - V4
     - Top, rtl/issue.sv line 155: a reread starts while the top-five tier
       waits for its marker and the top tier has no room. It serves
       nothing, but the scan moves past its book, so shard 6's top
       republishes in the second resync of ``+test=resync`` come one book
       out of step. The top bench has no model of each tier's room at every
       read slot, and the clean design also passes over books there.
     - survives at the top
     - New case ``drop after room`` in the shard floor bench: after a reset,
       with both shallow feeds stalled and books 0 to 7 dirty, one
       top-five place frees and the tier is dropped on the next edge. The
       top rereads must then start at book 0.
     - shard floor bench (passes), which by hand fails on the same change
       in a shard (book 1 first)
   * - V5
     - Shard, rtl/tier_fifo.sv line 184: the full-depth floor shows an
       older tag for one edge. The top's ports are equal at every edge.
     - caught
     - None needed. The shard floor bench holds the full-depth floor to the
       oldest delta in the shard.
     - shard's mutation check, by ``shard_floor_tb``
   * - V6
     - Shard, rtl/tier_out.sv line 359: the top-five floor valid with
       nothing held while the tier's ready is low.
     - caught
     - None needed.
     - shard's mutation check, by ``shard_floor_tb``
   * - V7
     - Shard, rtl/tier_out.sv line 371: the top-five floor valid during
       reset and for two edges after ``rst`` falls.
     - caught
     - None needed.
     - shard's mutation check, by ``shard_floor_tb``
   * - V8
     - Shard, rtl/issue.sv line 142: a read slot counts as free in reset.
       A start on the first reset edge loads only the start stamp and the
       memories' read registers, each of which is loaded again before it is
       read. The shard's ports were compared with an unmutated copy under
       random traffic and readies, with a reset every 300 cycles or so and
       a delta on the first edge that the shard takes after each: no port
       differed in 6 seeds of 200,000 edges, with 333 and 349 starts in
       reset in the two seeds counted.
     - survives, proven equal at the ports
     - A miter of the shard against the mutated shard (tests/formal). Every
       valid, ``dlt_credit`` and ``scan_out`` is equal in every cycle, and
       data, tags and floors are equal whenever their valid is high or the
       shard is out of reset, from an equal all-zero start, with the
       memories taken as equal and the clock gates as enables. ``fd_data``
       can differ while ``fd_valid`` is low in reset.
     - ``check-v8-proof`` (passes by 1-induction in 4,895 s), which fails
       in ``check-v8-proof-rejects`` on a mutant that reads on a write-back
       edge

Review of the AXI port clear
----------------------------

This review read the plan to clear the AXI slave's five handshake outputs
when ``s_axi_aresetn`` falls, against the requirements and the interface. It
did not read the RTL or the tests. The plan's cycle claims were checked with
a cycle model of the three synchronizers, the slave's synchronous reset,
idle readies and the clear, for the AXI reset alone in both phases and for
power-up with ``axi_clk`` stopped in each release order. That model is not
committed, and it found those claims sound. Edges are counted as in the
interface. The first ``axi_clk`` edge after the fall of the pin is A1, and
R1 is the first edge after its rise at which the synchronizer takes the 1.
The results of the tests named below are recorded in runs/reset_record.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - AW and W are both accepted at one edge and the pin falls before A1.
       The slave's first reset edge is A2, so ``bvalid`` rises and the write
       takes effect at A1, and a ``COUNTER_CLEAR`` in it clears the core's
       counters with no response. The interface said that the reset aborts
       every transaction and leaves the counters alone.
     - defect of the specification
     - The interface (Requests that meet) states that such a write takes
       effect without a response unless a response was pending. The RTL is
       unchanged, because a flop that sampled the asynchronous clear could
       go metastable.
     - ``+test=reset``, a ``COUNTER_CLEAR`` write with the pin dropped in
       the next cycle, then a read of the counters
   * - P2
     - ``bvalid`` and ``rvalid`` now fall with the pin and without a
       transfer, which the handshake rule forbade. The interface gave no
       earliest edge for a ready after the release, so a bench written from
       it could not check the release.
     - defect of the specification
     - The handshake rule names the AXI reset as its exception. Resets names
       the five outputs and gives the readies low at the first five
       ``axi_clk`` edges after the rise, or six when the rise meets the
       first edge, and a request accepted within 8.
     - ``check-xreset``, outputs low from one ``clk`` cycle after the fall
       to R5, and the mid-transfer cases
   * - P3
     - From power-up the divider stops before the slave's first reset edge,
       with the ``axi_clk`` synchronizer's two retiming flops at 1, and
       ``s_axi_aresetn`` rises first or with ``rst_n``. The slave is not
       reset at R1 and R2 while the clear keeps its outputs low. A write
       that the slave's power-up state holds, or one from a master that
       keeps its valids high through the reset, takes effect there, and its
       clear acts on a core that may already be out of reset.
     - hazard
     - The interface now requires the AMBA reset rule of the master, which
       removes the master's part. The tests then found the rest in 4 of
       8,388,608 power-up states, in which the core also leaves its reset
       before the slave's first reset edge and reads the slave's power-up
       ``CONTROL`` and clears. ``clock_reset`` now holds the slave's
       controls to the core at their reset values (``axi_settling``) from
       the second ``clk`` edge at which the ``clk`` copy of the AXI reset is
       asserted until eight ``clk`` edges after it releases, by which the
       slave has been reset. The mask is a plain shift register on
       ``clk``, so no asynchronous term reaches the core.
     - power_up.py release orders (``--order axi``, ``core``, ``both``),
       which count the states in which the core sees an unreset slave, and
       the runs xreset_frozen_core_first, xreset_frozen_together and
       xreset_state_stopped of ``check-xreset``, and the bench's
       ``axi_reset_write`` (after ``+test=registers``), which fails when the
       mask starts before a running slave's first reset edge
   * - P4
     - The plan said that ``clear = !active_n`` fails only the stopped-clock
       runs. That variant shows the registers on the ports until A2, so any
       run that drops the pin while a ready or valid is high must fail. The
       claim that the ports fall at once in mid-traffic, and the main
       bench's judging from the first edge, had no failing input.
     - defect of the plan
     - AXI reset alone in both phases, with ``awready`` high, with
       ``bvalid`` pending and ``bready`` low, and with ``rvalid`` pending.
       The output check runs to R5.
     - ``check-xreset`` mid-transfer cases, ``xreset_no_clear`` and
       ``xreset_clear_late`` in ``check-xreset-rejects``, ``+test=reset``
   * - P5
     - The planned check that no ready falls without a handshake is not a
       rule of the interface. A master that drives AW, W and AR through the
       restart sees every open ready fall with a handshake and both
       requests lost, without the check failing. A slave that lowers
       ``arready`` while a write is open would fail it.
     - defect of the plan
     - A response scoreboard replaces it. Every AW and W pair and every AR
       accepted at the port after a release gets its B or R before the next
       fall.
     - ``check-xreset`` response scoreboard
   * - P6
     - The pin-to-port path had only a typical-corner figure and a 250 ps
       budget that nothing derived, and the plan committed to a
       ``set_max_delay`` before any miss.
     - defect of the plan
     - The function constraints turn on the timer's clear arcs, so the
       reset ports' bound of one ``clk`` period covers the path. With the
       1000 ps output delay it leaves 250 ps from pin to port, as the plan
       derives. No exception was added. The synthesized netlist reads
       232.4 ps at SS with derates and no wires (run reset-3).
     - sign-off slack in function at SS on the placed top, not yet run
   * - P7
     - A timing view written with clear arcs off has no arc from
       ``s_axi_aresetn`` to the five outputs, so chip integration never sees
       that the pin drives them.
     - hazard
     - flow/abstract.tcl reads the function constraints, which turn the
       arcs on. A view written from the synthesized netlist at SS and TT
       has a combinational arc from the pin to each of the five outputs,
       and none with the arcs off (run reset-3).
     - views of the placed top, not yet written
   * - P8
     - ``+freeze_axi_clock`` opened the gate at the first pin rise, so in
       the AXI-first case ``axi_clk`` ran on the divider's unknown records
       before the core reset released, and the run was not the stopped
       state of P3.
     - hazard in the test
     - The divider restarts when the ``clk`` copy of the AXI reset
       releases, four ``clk`` edges after the first pin rise, not when the
       core reset ends, so the bench holds the gate closed until then and
       prints the first ``axi_clk`` edge. The orders that reach P3 are
       ``rst_n`` first and both together.
     - ``check-xreset`` with tests/cases/xreset_frozen_core_first.args,
       xreset_frozen_together.args and xreset_frozen_axi_first.args
   * - P9
     - The five outputs now change at the fall, out of step with
       ``axi_clk``. A master outside reset that sees the fall within the
       output window samples a changing ready or valid and can go
       metastable.
     - defect of the specification
     - The interface requires the master to be reset by ``s_axi_aresetn``,
       as the AMBA AXI and ACE Protocol Specification does (section
       A3.1.2), and to
       ignore the outputs while the pin is low.
     - none, a rule for the integrator
   * - P10
     - ``second_n`` is not a scan flop and the pin is held high in shift and
       capture, so scan cannot test stuck-at faults on the path from the
       pin to the outputs or on the ``second_n`` input of the clear gates.
     - hazard
     - The plan (Clocks, resets and modes) says that these faults count as
       untestable. No capture procedure pulses the pin.
     - none, the project makes no fault coverage figure
   * - P11
     - The gate-level check was seen to fail only on release 1.1's
       netlists, which are not committed, so the failure cannot be
       repeated from the repository.
     - defect of the plan
     - The gate-level rejects apply ``xreset_no_clear`` and
       ``xreset_no_settle`` to the RTL, synthesize the copy and run its
       netlist.
     - ``check-xreset-gates-rejects``
   * - P12
     - The crossing check judges structure only. The pin still reaches only
       the first two stages, and the last stage may feed any logic, so a
       two-flop fallback would pass as well and the run cannot confirm the
       clear.
     - hazard
     - The plan and the crossing entry's reason in signoff/dragontail.toml
       say that the clear rests on the four-state reset bench and on
       power_up.py, not on the crossing run.
     - ``check-xreset``, power_up.py release orders, ``crossings`` for the
       structure only

Faults that passed CI at 848e032
--------------------------------

Each row is a one-line fault in the RTL that was found to pass every CI
step of commit 848e032 on a clean checkout. That CI run was not repeated
here; with F1 applied, the top's bench passed all twelve runs again
(``signoff run --only bench``). The table gives what the fault shows at the
ports, why no test saw it, and the test that now fails on it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - F1
     - rtl/shard.sv line 488: ``assign scan_out = '0`` becomes ``'1``. In
       the RTL, bits 31:0 of the top's ``scan_out`` are high in every
       cycle, against the interface specification, which drives
       ``scan_out`` low in the RTL. The top bench does not judge
       ``scan_out``: its gate runs at both levels see the stitched chains
       there. The stitch step cuts each scan output free of the RTL's
       driver, so the stitched netlists, which the scan flush and the
       gate runs judge, do not carry the fault. Run on the shard's global
       placement with and without the fault: the synthesized netlist has
       four ``TIEHIx1`` cells on ``scan_out`` in place of four
       ``TIELOx1``, both at 36,795 cells, and the stitched one has neither
       tie, with ``scan_out_buffer_0`` to ``_3`` driving the four bits and
       the same 6,551 scan flops.
     - survives CI
     - New scan port bench tests/scan_ports_tb.sv on the RTL top: all 40
       scan outputs low at every rising and falling edge, through power-up
       and reset, in function with random deltas and feed readies, and in
       test mode while ``scan_en`` shifts and captures with ``scan_in``
       changing. It is also an extra bench of signoff/dragontail.toml,
       where the top's coverage and mutation checks run it.
     - ``check-scan-ports`` (passes), whose rejects fail on this fault
       (``shard_high``) and on the top's own bits 39:32 driven high
       (``top_high``); with the fault, the top's ``coverage`` and
       ``mutants`` fail on its unmutated run
