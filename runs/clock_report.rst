Clock report over both levels
=============================

The clock report ran on the final netlists and SPEF of runs route-5 (shard)
and top-10 (top) with the scripts of commit 0ca7ec4, one session per corner
and mode, one at a time on one thread. A session took 5 to 6.5 minutes on
the shared machine. SS in function ran a second time after the latch row was
relabelled, with the same figures.

.. code-block:: sh

    make clock-report FLAT_THREADS=1 FLAT_SOURCE="runs route-5 (shard) and top-10 (top)"

Four sessions pass and two fail. In scan shift at TT and FF the skew over
all flops and SRAM clock pins is over the 100 ps limit:

.. code-block:: text

    flat: TT shift   300 s  all              clk      62772 sinks, insertion  331.1 to  431.9 ps, skew 100.8 ps
    flat: FAIL clk skew 100.8 ps between u_axi_regs.counter_clear_reg/CLK and u_shard2/u_bid_hi.u_ram/clk is over the limit of 100 ps
    flat: FF shift   335 s  all              clk      62772 sinks, insertion  263.1 to  370.8 ps, skew 107.6 ps
    flat: FAIL clk skew 107.6 ps between u_axi_regs.counter_clear_reg/CLK and u_shard2/u_bid_hi.u_ram/clk is over the limit of 100 ps

In function the AXI registers are clocked by ``axi_clk`` and form a skew group
of their own. In shift the divider's gate is held open and they join ``clk``.
Their branch is balanced to the core flops at SS (451.8 against 456.0 ps) but
arrives 12 and 18 ps ahead of them at TT and FF, which is enough to push the
whole spread past the limit at the two faster corners.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - ``clk``, all flops and SRAM pins (ps)
     - Skew (ps)
     - ``axi_clk`` (ps)
     - Latches (ps)
   * - SS func
     - 454.1 to 543.0
     - 88.9
     - 451.8 to 520.3
     - 450.9 to 542.2
   * - SS shift
     - 451.8 to 543.0
     - 91.2
     -
     - 450.9 to 542.2
   * - TT func
     - 343.4 to 431.9
     - 88.5
     - 331.1 to 397.0
     - 329.4 to 422.7
   * - TT shift
     - 331.1 to 431.9
     - 100.8
     -
     - 329.4 to 422.7
   * - FF func
     - 280.6 to 370.8
     - 90.2
     - 263.1 to 327.4
     - 261.0 to 355.3
   * - FF shift
     - 263.1 to 370.8
     - 107.6
     -
     - 261.0 to 355.3

Each shard's pin is reached at 240.0 to 255.0 ps at SS, and the skew within
a copy is at most 67.7 ps. The skew of a copy together with the top's flops
is at most 90.2 ps in function (``u_shard2`` at FF). The full table per copy is
``clock_report.rst`` in the run's output folder.

A first run counted the 119 scan lockup latches with the flops. The
earliest of them, ``scan_lockup_33_6`` in the top, then set the skew in
shift to 92.1, 102.4 and 109.7 ps at SS, TT and FF. The latches are now
listed apart and held to no limit, since each is meant to pass its data half
a period after the flop that feeds it. Without them TT and FF in shift still
fail, on the AXI registers.

What was not checked:

- The constraints set no clock transition limit, so the report gives the
  worst clock-tree transition only: 234.5 ps at SS, 228.8 ps at TT and
  226.0 ps at FF, all at ``u_axi_regs.read_index[0]_reg/CLK`` behind the
  AXI read gate.
- In that first run the SS shift session printed its figures and then
  stopped on an edit of the script made while it ran.
