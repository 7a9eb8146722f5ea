Flat timing and port budget table
=================================

Flat timing ran on the final netlists and SPEF of runs route-5 (shard) and
top-10 (top) with the scripts of commit 0ca7ec4, at SS and FF in function
only, two sessions side by side on one thread each. Each took about 15
minutes on the shared machine. TT and scan shift were not run again. They
passed in the earlier flat run recorded in ``top_route.rst``.

.. code-block:: sh

    make flat-timing FLAT_JOBS=2 FLAT_THREADS=1 \
      FLAT_SOURCE="runs route-5 (shard) and top-10 (top)" \
      FLAT_OPTIONS='--corners "SS FF" --modes func'

Both sessions fail as before, SS on setup and FF on hold at one top
register (-0.4 ps). The per-copy figures are those of the earlier run.

.. code-block:: text

    flat: SS func   299 s  setup wns -61.3 ps, tns -10989.5 ps
    flat: SS func   303 s  hold wns 28.5 ps, tns 0.0 ps
    flat: SS func   337 s  u_shard0 setup top_* output: wns -61.3 ps, tns -1407.5 ps, u_merge_top.g_row[2].g_column[6].g_pair.first_reg
    flat: FF func   344 s  hold wns -0.4 ps, tns -0.4 ps
    flat: FF func   603 s  u_shard3 hold t5_* output: wns 11.4 ps, tns 0.0 ps, u_merge_t5.g_input[3].spare_data[291]_reg

The budget table (doc/budgets.rst) splits each worst path at the copy's pins.
Its worst entry for each port group and direction:

.. code-block:: text

    flat:   dlt_*  input  worst setup   210.8 ps at u_shard3: shard  401.7 of  430 ps, top  637.5 of 820 ps; worst hold   39.2 ps
    flat:   dlt_*  output worst setup   392.1 ps at u_shard3: shard  251.2 of  380 ps, top  606.7 of 870 ps; worst hold  115.4 ps
    flat:   fd_*   input  worst setup   299.2 ps at u_shard4: shard  521.2 of  530 ps, top  429.6 of 720 ps; worst hold   94.5 ps
    flat:   fd_*   output worst setup   -34.4 ps at u_shard7: shard  363.2 of  530 ps, top  921.2 of 720 ps; worst hold   31.5 ps
    flat:   top_*  input  worst setup   338.6 ps at u_shard3: shard  526.4 of  530 ps, top  385.1 of 720 ps; worst hold   76.1 ps
    flat:   top_*  output worst setup   -61.3 ps at u_shard0: shard  349.9 of  530 ps, top  961.3 of 720 ps; worst hold   34.1 ps
    flat:   t5_*   input  worst setup   331.2 ps at u_shard7: shard  525.2 of  530 ps, top  393.6 of 720 ps; worst hold   91.2 ps
    flat:   t5_*   output worst setup   -41.9 ps at u_shard4: shard  373.6 of  530 ps, top  918.3 of 720 ps; worst hold   11.4 ps
    flat:   ord_*  input  worst setup   160.6 ps at u_shard4: shard  518.1 of  560 ps, top  571.3 of 690 ps; worst hold  120.2 ps
    flat:   ord_*  output worst setup    25.3 ps at u_shard7: shard  278.2 of  530 ps, top  946.5 of 720 ps; worst hold   33.6 ps
    flat:   rst    input  worst setup   526.2 ps at u_shard0: shard  278.8 of  650 ps, top  445.1 of 600 ps; worst hold  176.2 ps

All 17 setup misses across the pins are on ``fd_*``, ``top_*`` and
``t5_*`` outputs, where the top's part exceeds its 720 ps by 138 to 241 ps
while the shard keeps 137 to 188 ps of its 530 ps. On every tier output the
top takes more than its budget. The cause is the merge, which computes its
front order from the arriving record. The fix belongs to the merge, since
the two parts together exceed the period.

The same path in the top's sign-off of run top-10 is 19.3 ps kinder, because
the shard's timing view assumes an ideal clock edge at its pin:

.. list-table::
   :header-rows: 1

   * - ``u_shard0/top_valid`` to ``u_merge_top.g_row[2].g_column[6].g_pair.first_reg``
     - Slack at SS (ps)
   * - top's sign-off on ``shard_SS.lib`` (top-10)
     - -42.0
   * - flat, both levels (route-5 and top-10)
     - -61.3

What failed or was not checked:

- The first SS session aborted inside OpenSTA (status 134) while it reported
  paths found with ``find_timing_paths``. The script now reads the worst path
  from ``report_checks``, as it did before, and the session ran through.
- A session reads its Tcl script as it runs, so an edit to the script during
  a session breaks it. One FF session was lost that way and ran again.
- The view's parts of the comparison come from the shard alone in OpenSTA
  with and without the clock's driving cell. That query is not part of the
  committed scripts.
