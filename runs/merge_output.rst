Merge output stage
==================

Run top-10's sign-off missed setup at SS by 49.5 ps at the root clock gates'
enables behind ``t5_ready`` and ``top_ready``. The feed's ready comes in at
the east pins, crosses half the die to the root, and meets a gate that is
clocked about 200 ps ahead of the registers. Each merge now ends in an output
stage of two entries, and the ready only moves the stage's read slot and
count. Run merge-1 is the bench, synthesis and model check of that change,
made on a clean copy of the sources at 6291d6d with this change, with every
output in ``build/h_merge``. The bench was run again on 3fee45c with this
change and gave the same figures.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Holds
   * - ``output_data[0]``, ``output_data[1]``
     - own root gate each
     - one sent record each, the shard index filled in
   * - ``read_slot``
     - ``clk``
     - the entry shown on the port; toggles on a transfer
   * - ``output_count``
     - ``clk``
     - records held, 0 to 2
   * - ``output_open``
     - ``clk``
     - a record may enter on the next edge
   * - ``port_valid``
     - ``clk``
     - ``output_count`` is not zero

A record enters the stage when the count is zero, or when it is one and the
feed was ready at the previous edge. That decision
is registered in ``output_open``, so the front, spare and output gates depend
on registers and shard inputs alone. The port data is the entry under the
read slot, through a 2:1 multiplexer. A resync keeps the record on the port
and drops the entry behind it. The spare gates keep their enable from before
(a record arrives behind a held front), which leaves the head logic off them.

The cases that matter are these:

* With the feed ready on every edge, one record enters and one leaves on each
  edge, and the count stays at one.
* A feed that falls while records stream holds two. When it rises again, the
  port takes one and the next enters on the same edge, so a backlog still
  leaves on every ready cycle, ready toggling each cycle included.
* A feed that stalls from idle holds one, as the single output register did.
  The second record then waits in its front register, and it enters one edge
  after the first leaves.
* A resync with two held keeps the port's record, or none if the port takes
  it on that edge, and ``output_open`` then follows the new count.
* The floors and the order of the fronts are untouched, and the stage adds no
  cycle between the select and the port.

Cause of the resync failure
---------------------------

The earlier trial of this change filled the second entry whenever it was
free. In ``test=resync`` it reported::

    BENCH FAIL edge 35907: top-five book 0 republished 2 times after the resync
    [35907] resync: 1024 books republished, 1 held record, 0 follower records, 0 others

The bench fills each shard's full-depth path with seven records and one more
for the feed's output register, so that shard 0's top-level change, its
marker and the follower behind it wait in its queue until the full-depth
feed lets exactly those records out. A trace of the trial (shard 0's starts,
rereads and top-five writes, from a monitor in a scratch copy) showed what
the second entry did:

.. code-block:: text

    34375  shard 0 starts the waiting change on instrument 72, top-five record missed
    34383  top-five resync
    34388  shard 0 starts its marker at once, stamp 34280
    34390  reread of instrument 0, bid and ask, stamp 34280, leaves at 34711
    34699  shard 0 starts the follower on instrument 0 bid, sequence 34282, record missed
    35735  reread of instrument 0 bid, stamp 34282, leaves at 35740

The stalled full-depth feed held two records, so shard 0 had a free place,
and its change started before the resync instead of waiting for it. The
marker reached the head and started, and the follower waited for full-depth
room while rereads took the free slots under the marker's stamp. The
follower's top-five record then found the tier buffer full, marked
instrument 0 dirty again, and was republished with its own stamp. Each step
follows the conflation rules of the interface, and no rule of the Murphi
model forbids it. The reference model (``tb/book_model.sv``) has no buffer
depth in it and was not the cause, and it is unchanged. The fault was in the
trial. A feed that stalls from idle must hold one record, as the interface
and the bench take it, so the second entry now fills only behind an edge at
which the feed was ready. With that rule the bench reports one follower
record and every book republished once, as before the change.

The Murphi model now has a two-entry stage on each feed that fills whenever
an entry is free, which covers the RTL's rule, and a resync that keeps the
port's record and drops the one behind it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench at e454272)
     - After (merge-1)
   * - ``bench_ingress_per_kcycle``
     - 1000
     - 1000
   * - ``bench_instrument_per_kcycle``
     - 500
     - 500
   * - ``bench_shard_per_kcycle``
     - 500
     - 500
   * - ``bench_rotation_per_kcycle``, mixed
     - 1000, 1000
     - 1000, 1000
   * - ``bench_latency_cycles``
     - 7
     - 7
   * - top cells after synthesis
     - 44,692
     - 45,654
   * - top flops, clock gates
     - 12,908, 71
     - 13,573, 74
   * - top cell area
     - 6,790.2 um²
     - 7,005.7 um²
   * - merge cells (top, top five, full depth)
     - 12,078, 19,976, 8,642
     - 12,267, 20,775, 8,675

``signoff run signoff/dragontail.toml --only design,bench -j 3`` passed both
checks (15 of 15 bench items). ``--only coverage,mutants -j 3`` passed too,
with 99.695% of lines and 99.606% of branches (only ``tier_out.sv`` lines 345
and 346 missed), 27 of 30 mutants caught over all modules and 19 of 20 in
control logic. Every merge mutant of the draw was caught. The four survivors
are in the shard (``clock_gate`` test enable and ``enable_join`` of a
shard's root gate stuck at 1, ``conflate`` line 80, ``issue`` line 231).

The synthesis figures come from ``make LEVEL=dragontail synth`` on clean
copies at 6291d6d without and with this change (``reports/synth_cells.txt``
and ``synth_units.txt``). The stage adds 665 flops (the second entry, less
the constant zero fields, and four control bits). The next-state logic that
was formed for both values of the ready is gone, which offsets most of the
port multiplexers (inferred from the totals, not itemized).

The paths from the ready ports to the gates were checked with OpenSTA
(``sta -no_init -no_splash -exit icg_paths.tcl``) on the synthesized netlist,
read with the RVT SS Liberty files, the SRAM and shard views and
``constraints/dragontail_func.sdc``. The query is:

.. code-block:: tcl

    set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
    set enables [get_pins -of_objects $gates -filter "direction == input && name == ENA"]
    foreach port {top_ready t5_ready fd_ready} {
      puts "icg: $port to any clock gate enable"
      report_checks -from [get_ports $port] -to $enables -unconstrained \
        -group_path_count 20 -endpoint_path_count 1 -format end
    }

Over the 74 enable pins it prints::

    icg: top_ready to any clock gate enable
    No paths found.
    icg: t5_ready to any clock gate enable
    No paths found.
    icg: fd_ready to any clock gate enable
    u_clock_reset.g_core_gate[71].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1151.51  698.56  452.95 (MET)

On the netlist before the change the same query lists nine gate enables for
each shallow ready (eight front gates and the output gate) and ten for
``fd_ready``, among them ``g_core_gate[21]`` and ``[23]``, the two that
sign-off reported. After it, the same query without ``-to`` (every
endpoint of each port) finds only the stage's control flops
(``output_open``, ``port_valid``, ``output_count``, ``read_slot``), the
transfer counters' event flops and, from ``fd_ready``, gate 71. That gate is
the error capture in ``counters``, whose enable takes ``rejected``, formed
from ``fd_valid && fd_ready`` in ``rtl/dragontail.sv``. The path is outside
the merge and is still there.

``models/run.sh`` (the script behind ``make model``, run on three cores from a
copy in the build folder) passed every run and caught all six broken
variants. ``merge_conflate`` explored 3,165,021 states in 98 s and
``merge_conflate_same_shard`` 1,692,233, against 2,169,375 and 913,730 with
one output register.

What failed or went unchecked
-----------------------------

* ``fd_ready`` still reaches a root gate's enable through the error capture,
  as above. It meets by 453 ps on ideal clocks here and was not among the
  failing endpoints of top-10, but it breaks the rule that a late port never
  reaches a gate.
* No bench run resyncs a tier while its stage holds two records. Every
  resync of ``test=resync`` finds one held record, because each stall there
  starts from an idle feed. The Murphi model cannot reach the case at its
  size either. It needs six deltas, and that run explored 26.5 million
  states and did not finish its liveness check in 15 minutes. The case was
  run only in a directed bench of the merge alone, kept in the build folder
  and not in the repository (three seeds, about 100 resyncs with two held,
  some with the port taking on the resync edge). That bench failed, as it
  should, on copies of the merge that kept both entries through a resync,
  dropped the port's record, or wrote the entry on the port.
* The port data now passes a 2:1 multiplexer whose select fans out to every
  data bit. Its timing against the output budgets (680 ps on the shallow
  feeds, 560 ps on the full-depth feed) was not checked, since no placement
  or sign-off was run on this change. Gate-level simulation, equivalence and
  every layout and timing check were not run either.
* The four surviving mutants lie in shard files outside this change and
  have no better test yet.
* The interface says that a resync drops every held record that has not
  reached the feed's output register. With two entries the dropped one is
  the record not yet on the port. The interface and ``doc/models.rst`` (its
  state counts and the single output register) still need that wording.
