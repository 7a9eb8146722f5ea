Flat timing and port budget table
=================================

Flat timing of release 1.1 ran on the final netlists and SPEF of run rel4
(both levels at b77b508), at SS, TT and FF in function and shift, as a step
of ``make signoff`` beside the top's sign-off, one session at a time on two
threads (5,183 s in all):

.. code-block:: sh

    make flat-timing

Every session passes. Setup is met by 7.2 ps at SS, the top's own sign-off
figure, and hold by 10.3 ps at FF:

.. code-block:: text

    flat: SS func   393 s  setup wns 7.2 ps, tns 0.0 ps
    flat: SS func   405 s  hold wns 37.3 ps, tns 0.0 ps
    flat: SS shift   342 s  setup wns 1230.3 ps, tns 0.0 ps
    flat: SS shift   349 s  hold wns 31.1 ps, tns 0.0 ps
    flat: TT func   361 s  setup wns 191.5 ps, tns 0.0 ps
    flat: TT func   371 s  hold wns 21.6 ps, tns 0.0 ps
    flat: TT shift   341 s  setup wns 1235.4 ps, tns 0.0 ps
    flat: TT shift   347 s  hold wns 21.6 ps, tns 0.0 ps
    flat: FF func   424 s  setup wns 251.7 ps, tns 0.0 ps
    flat: FF func   436 s  hold wns 10.3 ps, tns 0.0 ps
    flat: FF shift   303 s  setup wns 1239.9 ps, tns 0.0 ps
    flat: FF shift   310 s  hold wns 10.3 ps, tns 0.0 ps
    flat: PASS

Release 1.0 missed hold by 5.0 ps at FF on
``u_merge_top.g_input[5].arrival_data[1]_reg`` and ``arrival_data[11]_reg``,
fed by ``u_shard5``'s ``top_*`` outputs, because the shard's timing view
gave each output its slowest path (runs/release.rst). With the fastest-path
views of 6ad9c10 the top's repair sees those paths, and the ``top_*``
outputs now hold by 18.0 ps at worst.

The budget table (doc/budgets.rst) splits each worst path at the copy's
pins. Its worst entry for each port group and direction:

.. code-block:: text

    flat:   dlt_*  input  worst setup   109.6 ps at u_shard3: shard  387.4 of  460 ps, top  753.0 of 790 ps; worst hold   46.6 ps
    flat:   dlt_*  output worst setup   407.2 ps at u_shard7: shard  298.6 of  380 ps, top  544.3 of 870 ps; worst hold  101.2 ps
    flat:   fd_*   input  worst setup   415.1 ps at u_shard3: shard  400.9 of  530 ps, top  434.0 of 720 ps; worst hold   93.1 ps
    flat:   fd_*   output worst setup   373.2 ps at u_shard3: shard  426.0 of  530 ps, top  450.8 of 720 ps; worst hold   34.4 ps
    flat:   top_*  input  worst setup   389.1 ps at u_shard0: shard  444.9 of  530 ps, top  416.0 of 720 ps; worst hold  104.6 ps
    flat:   top_*  output worst setup   405.8 ps at u_shard0: shard  418.4 of  530 ps, top  425.9 of 720 ps; worst hold   18.0 ps
    flat:   t5_*   input  worst setup   363.2 ps at u_shard7: shard  490.0 of  530 ps, top  396.8 of 720 ps; worst hold   87.9 ps
    flat:   t5_*   output worst setup   331.4 ps at u_shard3: shard  414.8 of  530 ps, top  503.8 of 720 ps; worst hold   12.8 ps
    flat:   ord_*  input  worst setup    51.9 ps at u_shard0: shard  480.7 of  590 ps, top  717.4 of 660 ps; worst hold  192.4 ps
    flat:   ord_*  output worst setup   533.6 ps at u_shard7: shard  324.5 of  530 ps, top  392.0 of 720 ps; worst hold   23.7 ps
    flat:   rst    input  worst setup   228.0 ps at u_shard0: shard  249.1 of  650 ps, top  772.9 of 600 ps; worst hold  214.3 ps

The top's part of the reset (440.0 to 772.9 ps of 600 ps, over it on
``u_shard0`` to ``u_shard3``) and of ``u_shard0``'s ``ord_*`` inputs
(717.4 ps of 660 ps) exceeds its budget, and the shard's parts leave the
slack shown. The top's part of an output's hold is below zero on
several copies (down to -27.3 ps on ``u_shard3``'s ``t5_*`` outputs), and
the shard's part covers it everywhere (12.8 ps of hold left there).
