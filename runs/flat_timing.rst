Flat timing and port budget table
=================================

Flat timing ran on the final netlists and SPEF of runs r3 (shard) and t6
(top), at SS, TT and FF in function and shift, three sessions side by side
on two threads each (1,832 s in all, beside t6's sign-off):

.. code-block:: sh

    scripts/flat_timing.sh --reports timing --budget-table --jobs 3 --threads 2 \
      --source "r3 and t6" --out build/flat/timing

All six sessions pass, with setup met by 6.7 ps at SS and hold by 5.0 ps at
FF, the same figures as the top's own sign-off:

.. code-block:: text

    flat: SS shift   300 s  setup wns 1237.6 ps, tns 0.0 ps
    flat: SS shift   308 s  hold wns 41.4 ps, tns 0.0 ps
    flat: SS func   382 s  setup wns 6.7 ps, tns 0.0 ps
    flat: SS func   396 s  hold wns 41.4 ps, tns 0.0 ps
    flat: TT func   398 s  setup wns 192.8 ps, tns 0.0 ps
    flat: TT func   412 s  hold wns 23.2 ps, tns 0.0 ps
    flat: TT shift   296 s  setup wns 1244.5 ps, tns 0.0 ps
    flat: TT shift   303 s  hold wns 23.2 ps, tns 0.0 ps
    flat: FF shift   300 s  setup wns 1245.5 ps, tns 0.0 ps
    flat: FF shift   307 s  hold wns 5.0 ps, tns 0.0 ps
    flat: FF func   393 s  setup wns 252.1 ps, tns 0.0 ps
    flat: FF func   404 s  hold wns 5.0 ps, tns 0.0 ps
    flat: PASS

On r3 and t4, FF had missed hold by 6.8 ps from ``u_shard5``'s ``top_*``
outputs into the merge's arrival registers, after routing every signal net
again had taken up to 9.2 ps of the repair's margin. On t6 the routed repair
ran a second round on the rerouted layout's extraction (runs/closure.rst),
and every boundary path meets hold by 16.5 ps or more.

The budget table (doc/budgets.rst) splits each worst path at the copy's
pins. Its worst entry for each port group and direction:

.. code-block:: text

    flat:   dlt_*  input  worst setup   192.1 ps at u_shard3: shard  406.5 of  460 ps, top  651.4 of 790 ps; worst hold   55.1 ps
    flat:   dlt_*  output worst setup   401.2 ps at u_shard7: shard  299.5 of  380 ps, top  549.2 of 870 ps; worst hold   91.6 ps
    flat:   fd_*   input  worst setup   433.9 ps at u_shard3: shard  397.0 of  530 ps, top  419.1 of 720 ps; worst hold   82.5 ps
    flat:   fd_*   output worst setup   384.4 ps at u_shard3: shard  420.8 of  530 ps, top  444.8 of 720 ps; worst hold   37.5 ps
    flat:   top_*  input  worst setup   418.5 ps at u_shard4: shard  452.4 of  530 ps, top  379.1 of 720 ps; worst hold   93.3 ps
    flat:   top_*  output worst setup   395.0 ps at u_shard0: shard  427.9 of  530 ps, top  427.1 of 720 ps; worst hold   18.5 ps
    flat:   t5_*   input  worst setup   345.0 ps at u_shard7: shard  488.8 of  530 ps, top  416.2 of 720 ps; worst hold   83.7 ps
    flat:   t5_*   output worst setup   368.1 ps at u_shard3: shard  423.6 of  530 ps, top  458.3 of 720 ps; worst hold   16.5 ps
    flat:   ord_*  input  worst setup    14.6 ps at u_shard0: shard  483.4 of  590 ps, top  752.1 of 660 ps; worst hold  189.8 ps
    flat:   ord_*  output worst setup   532.5 ps at u_shard7: shard  337.7 of  530 ps, top  379.8 of 720 ps; worst hold   31.7 ps
    flat:   rst    input  worst setup   219.2 ps at u_shard0: shard  257.2 of  650 ps, top  773.6 of 600 ps; worst hold  212.3 ps

The top's part of the reset (up to 773.6 ps of 600 ps) and of the ``ord_*``
inputs of ``u_shard0`` (752.1 ps of 660 ps) and ``u_shard4`` (716.7 ps)
exceed their budgets, and the shard's parts leave the slack shown. On t4
the ``ord_*`` input of ``u_shard0`` kept 104.7 ps of setup, and on t6,
which shares t5's placement, it keeps 14.6 ps. Ten top-side hold parts are below zero,
and every such path meets hold with the shard's part.
