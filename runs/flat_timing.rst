Flat timing and port budget table
=================================

Flat timing of release 1.0 ran on the final netlists and SPEF of run rel
(both levels at 1c35f05), at SS, TT and FF in function and shift, as a step
of ``make signoff`` beside the top's sign-off, one session at a time on two
threads (4,689 s in all):

.. code-block:: sh

    make flat-timing

Setup is met by 11.0 ps at SS, the top's own sign-off figure, and hold
misses by 5.0 ps at FF in function and shift:

.. code-block:: text

    flat: SS func   373 s  setup wns 11.0 ps, tns 0.0 ps
    flat: SS func   384 s  hold wns 28.6 ps, tns 0.0 ps
    flat: SS shift   302 s  setup wns 1238.1 ps, tns 0.0 ps
    flat: SS shift   307 s  hold wns 28.6 ps, tns 0.0 ps
    flat: TT func   398 s  setup wns 180.4 ps, tns 0.0 ps
    flat: TT func   408 s  hold wns 9.0 ps, tns 0.0 ps
    flat: TT shift   295 s  setup wns 1245.3 ps, tns 0.0 ps
    flat: TT shift   300 s  hold wns 9.0 ps, tns 0.0 ps
    flat: FF func   358 s  setup wns 257.7 ps, tns 0.0 ps
    flat: FF func   366 s  hold wns -5.0 ps, tns -8.0 ps
    flat: FF shift   242 s  setup wns 1246.4 ps, tns 0.0 ps
    flat: FF shift   247 s  hold wns -5.0 ps, tns -8.0 ps
    flat: FF func   720 s  u_shard5 hold top_* output: wns -5.0 ps, tns -8.0 ps, u_merge_top.g_input[5].arrival_data[1]_reg
    flat: FF shift   535 s  u_shard5 hold top_* output: wns -5.0 ps, tns -8.0 ps, u_merge_top.g_input[5].arrival_data[1]_reg
    flat: FAIL in 2 of the sessions and tables

The two endpoints are ``u_merge_top.g_input[5].arrival_data[1]_reg`` and
``arrival_data[11]_reg``, fed by ``u_shard5``'s ``top_*`` outputs. The
cause is the shard's timing view, whose output arcs are the slowest paths
(runs/release.rst). On r3 and t4 the same registers missed by 6.8 ps, and
on t6 they met hold.

The budget table (doc/budgets.rst) splits each worst path at the copy's
pins. Its worst entry for each port group and direction:

.. code-block:: text

    flat:   dlt_*  input  worst setup   110.8 ps at u_shard3: shard  404.8 of  460 ps, top  734.4 of 790 ps; worst hold   50.4 ps
    flat:   dlt_*  output worst setup   399.9 ps at u_shard7: shard  305.5 of  380 ps, top  544.6 of 870 ps; worst hold   73.4 ps
    flat:   fd_*   input  worst setup   431.1 ps at u_shard3: shard  411.4 of  530 ps, top  407.5 of 720 ps; worst hold   85.2 ps
    flat:   fd_*   output worst setup   383.5 ps at u_shard3: shard  424.5 of  530 ps, top  442.0 of 720 ps; worst hold   11.8 ps
    flat:   top_*  input  worst setup   398.0 ps at u_shard0: shard  426.4 of  530 ps, top  425.6 of 720 ps; worst hold  102.3 ps
    flat:   top_*  output worst setup   409.6 ps at u_shard3: shard  458.4 of  530 ps, top  382.0 of 720 ps; worst hold   -5.0 ps
    flat:   t5_*   input  worst setup   355.0 ps at u_shard7: shard  481.4 of  530 ps, top  413.6 of 720 ps; worst hold   92.0 ps
    flat:   t5_*   output worst setup   402.1 ps at u_shard4: shard  399.4 of  530 ps, top  448.5 of 720 ps; worst hold   11.4 ps
    flat:   ord_*  input  worst setup    55.3 ps at u_shard4: shard  486.3 of  590 ps, top  708.4 of 660 ps; worst hold  161.4 ps
    flat:   ord_*  output worst setup   566.6 ps at u_shard7: shard  324.2 of  530 ps, top  359.2 of 720 ps; worst hold   22.7 ps
    flat:   rst    input  worst setup    48.4 ps at u_shard3: shard  252.3 of  650 ps, top  949.3 of 600 ps; worst hold  272.5 ps

The top's part of the reset (up to 949.3 ps of 600 ps) and of
``u_shard4``'s ``ord_*`` inputs (708.4 ps of 660 ps) exceeds its budget,
and the shard's parts leave the slack shown. The top's part of the
``top_*`` output hold is below zero on several copies, and only on
``u_shard5`` is the shard's part too small to cover it.
