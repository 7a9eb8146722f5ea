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

The rerun of the top through global placement is in CI's flow step. Its
figures are not recorded here yet.
