Flat timing and port budget table
=================================

Flat timing ran on the final netlists and SPEF of runs r3 (shard) and t4
(top, commit 5d6add5), at SS, TT and FF in function and shift, three sessions
side by side on two threads each (1,666 s in all):

.. code-block:: sh

    scripts/flat_timing.sh --reports timing --budget-table --jobs 3 --threads 2 \
      --source "r3 and t4" --out build/flat/timing

Four of the six sessions pass. Setup is met everywhere. FF in function and
in shift fail on hold at three endpoints, two from ``u_shard5``'s ``top_*``
outputs into the merge's arrival registers for that shard and one inside the
top:

.. code-block:: text

    flat: SS shift   307 s  setup wns 1237.4 ps, tns 0.0 ps
    flat: SS shift   312 s  hold wns 25.7 ps, tns 0.0 ps
    flat: SS func   370 s  setup wns 3.4 ps, tns 0.0 ps
    flat: TT func   377 s  setup wns 177.7 ps, tns 0.0 ps
    flat: SS func   379 s  hold wns 25.7 ps, tns 0.0 ps
    flat: TT func   386 s  hold wns 6.5 ps, tns 0.0 ps
    flat: TT shift   280 s  setup wns 1244.9 ps, tns 0.0 ps
    flat: TT shift   286 s  hold wns 6.5 ps, tns 0.0 ps
    flat: FF shift   278 s  setup wns 1246.3 ps, tns 0.0 ps
    flat: FF shift   284 s  hold wns -6.8 ps, tns -13.0 ps
    flat: FF func   358 s  setup wns 256.6 ps, tns 0.0 ps
    flat: FF func   369 s  hold wns -6.8 ps, tns -13.0 ps
    u_merge_top.g_input[5].arrival_data[1]_reg/D   -6.83 (VIOLATED)   from u_shard5/u_tier_out.u_top_fifo.entry[186]_reg
    u_merge_top.g_input[5].arrival_data[9]_reg/D   -5.02 (VIOLATED)   from u_shard5/u_tier_out.u_top_fifo.entry[194]_reg
    u_merge_t5.g_input[3].data[234]_reg/SI         -1.19 (VIOLATED)   from u_merge_t5.g_input[3].data[266]_reg

The top's sign-off reads the same paths through the shard's fast view and
passes them. The routed repair of t4 aimed at 8 ps of hold at the top, and
routing every signal net again after the router's DRT-1231 stop took up to
9.2 ps of it (runs/closure.rst). Run t2, repaired to 15 ps, kept 10.4 ps of
flat hold. The third miss is the one that the top's own sign-off shows.

The reset input that missed setup by 14.1 ps on t2 keeps 145.4 ps at worst
(``u_shard3``). With the library's transition limit set on the shard pins,
``u_shard0``'s reset pin sees 58.2 ps at SS, where t2 gave it 681.9 ps
behind one BUFx5 that drove four shards.

The budget table (doc/budgets.rst) splits each worst path at the copy's
pins. Its worst entry for each port group and direction:

.. code-block:: text

    flat:   dlt_*  input  worst setup   183.9 ps at u_shard3: shard  414.1 of  460 ps, top  652.0 of 790 ps; worst hold   65.5 ps
    flat:   dlt_*  output worst setup   379.5 ps at u_shard7: shard  306.6 of  380 ps, top  563.9 of 870 ps; worst hold   82.4 ps
    flat:   fd_*   input  worst setup   419.0 ps at u_shard3: shard  407.2 of  530 ps, top  423.8 of 720 ps; worst hold   85.9 ps
    flat:   fd_*   output worst setup   364.7 ps at u_shard3: shard  420.6 of  530 ps, top  464.7 of 720 ps; worst hold   15.2 ps
    flat:   top_*  input  worst setup   372.4 ps at u_shard0: shard  432.5 of  530 ps, top  445.2 of 720 ps; worst hold   99.0 ps
    flat:   top_*  output worst setup   392.1 ps at u_shard0: shard  436.4 of  530 ps, top  421.5 of 720 ps; worst hold   -6.8 ps
    flat:   t5_*   input  worst setup   358.9 ps at u_shard7: shard  485.8 of  530 ps, top  405.3 of 720 ps; worst hold   92.4 ps
    flat:   t5_*   output worst setup   306.3 ps at u_shard3: shard  411.7 of  530 ps, top  532.0 of 720 ps; worst hold    1.8 ps
    flat:   ord_*  input  worst setup   104.7 ps at u_shard0: shard  484.6 of  590 ps, top  660.8 of 660 ps; worst hold  148.3 ps
    flat:   ord_*  output worst setup   510.8 ps at u_shard7: shard  338.6 of  530 ps, top  400.6 of 720 ps; worst hold   16.3 ps
    flat:   rst    input  worst setup   145.4 ps at u_shard3: shard  259.7 of  650 ps, top  844.9 of 600 ps; worst hold  234.2 ps

The top's part of the reset (up to 844.9 ps of 600 ps) and of ``u_shard0``'s
``ord_*`` inputs (660.8 ps of 660 ps) exceed their budgets, and the shard's
parts leave the slack shown. Eighteen top-side hold parts are below zero.
