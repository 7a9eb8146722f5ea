Top placement
=============

Run top-1 placed the top with the shard's placed abstract at 68.1%
utilization and missed timing by far::

    wns -665.7 ps
    Startpoint: u_merge_fd.shard_ready[3]_reg
    Endpoint: t5_data[63] (output port clocked by clk)
    scan_out_buffer_32/Y (BUFx12f_ASAP7_75t_L)  fanout 11

Two faults showed. The scan stitching connected the end of a chain to a tie
net that the synthesized netlist shared between every constant output, so a
chain drove the zero field of ``t5_data`` and every ``scan_out``. The stitch
script now gives each scan output a net of its own. And the top had grown
from 22,015 to 65,518 cells after synthesis, 31,396 of them in the top-five
merge: its front and spare input registers shared one clock gate per shard,
so every bit took a hold multiplexer. Each register now has its own gate.

Run top-2 is CI's flow step on commit 8fc7d01 (``make ci-flow``, 8 threads,
17 minutes with the shard). The top now synthesizes to 38,578 cells (12,940
flops), and the floorplan holds 66.2% of the core with the shards. Global
placement ends at::

    wns -643.4 ps
    tns -311694.3 ps
    u_merge_fd.input_valid[3]_reg/QN                          92.3
    _39081_/Y (OAI21x1_ASAP7_75t_R)                          370.5
    _39724_/Y (OR4x1_ASAP7_75t_R)                           1243.4
    place21164/Y (BUFx3_ASAP7_75t_R)   fanout 33             1602.0
    u_merge_fd.port_data[28]_reg/D                          1811.0

The merge decides in one cycle from its input registers: each shard's front
(record or floor), eight-way comparison of 16-bit tags, the one-hot head, and
the 8:1 select of the record with a fanout of 144 per head bit. That is about
1.1 ns of logic before the select's fanout, so the merge needs another
pipeline stage: the pairwise comparisons can be made from the next-cycle
fronts and registered, leaving only the head decision and the select in the
sending cycle. This is open. Global placement makes no timing repair, so
the figure is also worse than a detailed placement would give.

Run top-3 took the same netlist through detailed placement with timing repair
(``make place-dragontail``, 8 threads, about 24 minutes for that stage) and
reached -251.5 ps (TNS -88.8 ns) at 67.1% utilization, still in the merge's
select (``u_merge_top``). LVT is 4.0% of the top's cells after repair and SLVT
0%. The repair buffers the select's fanout but cannot shorten the comparison,
so the pipeline stage above remains the fix.

Merge and counter fixes
-----------------------

The merge now registers the order of each pair of fronts one edge ahead
(commit 18e64e1). The order for the next edge is formed from two keys per
shard, one for a front that stays and one for a front that is popped, and the
head picks between them, so the sending cycle holds only the head pick and the
select. Global placement of that netlist (run merge-1, 3 threads, in a build
folder of its own with the shard's placed abstract) moved the worst path out
of the merge::

    wns -233.2 ps
    tns -8875.3 ps
    in_data[25] (input, 500 ps) ... u_clock_reset.g_core_gate[64].u_gate.u_icg/ENA

That path ran through the sequence check in ``ingress`` into the clock-gate
enable of the sequence-error counter. Counter events are now registered
before their gates, and a read adds the registered event, so it returns the
same count as before (336594d; the bench fails when the registered event is
left out). The feeds' ready inputs (680 ps budget) then led, through about ten
gates to the merge's spare flags and gate enables. Each next-state term is now
formed for ready low and for ready high, and the ready selects last (a8fa4b7).
Synthesis folded the two cases back together until they were kept as nets,
and the pair order got the same treatment (266b1c0).

Run merge-4 took 266b1c0 through detailed placement (``make LEVEL=dragontail
place``, 3 threads, 9 minutes for that stage). The logic now misses by at most
52.9 ps (``u_merge_fd`` pair order), but one net of the delta bus did not::

    wns -180.9 ps
    u_ingress.dlt_data[36]_reg ... place22201/Y (BUFx3, 80.1 fF, slew 1394 ps)
      -> u_shard7/dlt_data[36]

Repair had put that buffer over a shard, and legalization moved it to the row
below the south shards at (182, 8.6) um. A second round of ``repair_design``,
``repair_timing`` and ``detailed_placement`` on the placed database fixed it
(18 slew misses, 21 buffers) and met setup::

    worst slack max 2.56
    tns max 0.00
    u_merge_t5.g_row[3].g_column[7].g_pair.first_reg/D   2.56 (MET)
    u_clock_reset.g_core_gate[9].u_gate.u_icg/ENA        3.61 (MET)

That second round ran from a scratch script on run merge-4's database, not from
the committed flow. ``flow/place.tcl`` now runs it after every legalization
in placement (commit bc26683).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Cells after synthesis
   * - top-3
     - 8fc7d01
     - detailed placement
     - -251.5
     - -88.8
     - 38,578
   * - merge-1
     - 18e64e1
     - global placement
     - -233.2
     - -8.9
     - 42,951
   * - merge-2
     - a8fa4b7
     - global placement
     - -91.6
     - -5.1
     - not recorded
   * - merge-3
     - 266b1c0
     - global placement
     - -67.5
     - -1.9
     - 44,508
   * - merge-4
     - 266b1c0
     - detailed placement
     - -180.9
     - -1.1
     - 44,508
   * - merge-4, second repair
     - 266b1c0
     - detailed placement, scratch repair
     - +2.6
     - 0
     - 44,508

The registered order and the kept cases cost about 5,900 cells after
synthesis. Clocks are still ideal in every row, and hold is not checked.

