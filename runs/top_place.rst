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
