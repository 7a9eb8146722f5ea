Flat timing and port budget table
=================================

Flat timing ran on the final netlists and SPEF of runs r3 (shard) and t2
(top, commit 53a7245), at SS, TT and FF in function and shift, three sessions
side by side on two threads each (1,757 s in all):

.. code-block:: sh

    scripts/flat_timing.sh --reports timing --budget-table --jobs 3 --threads 2 \
      --source "r3 and t2" --out build/flat/timing

Five of the six sessions pass. SS in function fails on one path, from the
top's shard reset register into u_shard0's reset input (-14.1 ps):

.. code-block:: text

    flat: SS shift   294 s  setup wns 1237.8 ps, tns 0.0 ps
    flat: SS shift   301 s  hold wns 39.3 ps, tns 0.0 ps
    flat: SS func   378 s  setup wns -14.1 ps, tns -14.1 ps
    flat: TT func   385 s  setup wns 178.9 ps, tns 0.0 ps
    flat: SS func   388 s  hold wns 39.3 ps, tns 0.0 ps
    flat: TT func   398 s  hold wns 22.3 ps, tns 0.0 ps
    flat: TT shift   312 s  setup wns 1242.2 ps, tns 0.0 ps
    flat: TT shift   320 s  hold wns 22.3 ps, tns 0.0 ps
    flat: FF shift   327 s  setup wns 1243.7 ps, tns 0.0 ps
    flat: FF shift   333 s  hold wns 10.4 ps, tns 0.0 ps
    flat: FF func   407 s  setup wns 249.7 ps, tns 0.0 ps
    flat: FF func   417 s  hold wns 10.4 ps, tns 0.0 ps
    flat: SS func   421 s  u_shard0 setup rst input: wns -14.1 ps, tns -14.1 ps, u_shard0/reset_reg

One BUFx5 of the top drives the reset pins of four shards (82.7 fF, 276.7 ps
of transition at SS), and the wire into ``u_shard0`` arrives with 681.9 ps
of transition at the shard's first cell. The shard's timing view gives its
``rst`` pin 1.0 fF and a scalar setup arc (-77.4 ps), so the top's sign-off
sees neither the shard's own wire from the pin to that cell nor the effect
of the slow edge, and passes the path that flat timing misses. The reset
distribution is to get a buffer per shard pin, and the view a load and arcs
that follow the input transition, so that the top's sign-off is never kinder
than flat.

The budget table (doc/budgets.rst) splits each worst path at the copy's
pins. Its worst entry for each port group and direction:

.. code-block:: text

    flat:   dlt_*  input  worst setup   257.3 ps at u_shard3: shard  341.4 of  460 ps, top  651.3 of 790 ps; worst hold   49.0 ps
    flat:   dlt_*  output worst setup   345.2 ps at u_shard7: shard  282.3 of  380 ps, top  622.5 of 870 ps; worst hold  110.6 ps
    flat:   fd_*   input  worst setup   466.7 ps at u_shard2: shard  409.4 of  530 ps, top  373.9 of 720 ps; worst hold   87.0 ps
    flat:   fd_*   output worst setup   364.5 ps at u_shard3: shard  424.7 of  530 ps, top  460.8 of 720 ps; worst hold   35.5 ps
    flat:   top_*  input  worst setup   415.8 ps at u_shard7: shard  458.0 of  530 ps, top  376.2 of 720 ps; worst hold   94.1 ps
    flat:   top_*  output worst setup   434.3 ps at u_shard0: shard  417.3 of  530 ps, top  398.4 of 720 ps; worst hold   13.5 ps
    flat:   t5_*   input  worst setup   343.7 ps at u_shard3: shard  488.7 of  530 ps, top  417.5 of 720 ps; worst hold   95.0 ps
    flat:   t5_*   output worst setup   390.7 ps at u_shard3: shard  411.0 of  530 ps, top  448.3 of 720 ps; worst hold   12.1 ps
    flat:   ord_*  input  worst setup   156.8 ps at u_shard4: shard  493.7 of  590 ps, top  599.6 of 660 ps; worst hold  186.7 ps
    flat:   ord_*  output worst setup   537.5 ps at u_shard7: shard  344.4 of  530 ps, top  368.2 of 720 ps; worst hold   27.9 ps
    flat:   rst    input  worst setup   -14.1 ps at u_shard0: shard  319.7 of  650 ps, top  944.4 of 600 ps; worst hold  309.4 ps

Every group but ``rst`` keeps each side within its budget on every copy.
Ten top-side hold shares are below zero (``t5_*``, ``top_*``, ``fd_*`` and
``ord_*`` outputs, -25.5 ps at worst on ``u_shard6``), and each of those
paths still meets hold with the shard's share.
