Divider stop and the AXI reset at power-up
==========================================

The divider in ``rtl/clock_reset.sv`` holds its phase at 0 while both resets
are asserted, which stops ``axi_clk``. The stop must come only after the AXI
slave has taken its synchronous reset, since a stopped clock freezes the slave
in whatever state it holds. Run top-10's gate-level simulation found slaves
frozen outside reset after power-up, and the four-state gate-level reset test
(``make check-xreset-gates``) was a listed miss. Both are answered by one
change to ``rtl/clock_reset.sv``, measured in runs reset-1 and reset-2 below.

Cause
-----

The divider decided that the slave's reset had acted from a 5-bit shift
register on ``clk``, cleared while the ``clk`` copy of the AXI reset was low.
Its last bit cleared the phase. The register has no reset of its own, and with
both pins low from power-up nothing clears it, so any power-up state with a
high bit in it stops the clock early. The slave's ``axi_clk`` synchronizer
can also power up with released values in its two retiming flops, and the
first ``axi_clk`` edges shift those into the slave.

Run top-10 read, on the synthesized netlist::

    fail synth/test=workload: fails from seed1: BENCH FAIL edge 21: AXI ready high during the AXI reset

Every one of the 12 runs failed from seed1 on that netlist, and all 12 passed
on the final netlist, whose random start happened to miss. A build of the same
netlist that prints the clock and reset flops (``build/h_reset/dbg``, idle
test, seed 23) shows the stop, one line per ``clk`` edge with the values
before the edge. Each synchronizer is given as its four flops from the pin
side, ``seen`` from bit 3 to bit 0, and ``acted`` is bit 4::

    e=1 phase=1 acted=1 seen=1001 core_sync=0001 clkcopy=0000 axisync=0010 awready=1
    e=2 phase=0 acted=1 seen=0011 core_sync=0000 clkcopy=0000 axisync=0001 awready=0
    e=3 phase=0 acted=0 seen=0111 core_sync=0000 clkcopy=0000 axisync=0001 awready=0
    e=4 phase=1 acted=1 seen=1111 core_sync=0000 clkcopy=0000 axisync=0001 awready=0
    e=5 phase=0 acted=1 seen=1111 core_sync=0000 clkcopy=0000 axisync=0000 awready=1

The slave was reset at edge 1, the released value in its synchronizer took it
out again at edge 4, and the phase stayed at 0 from edge 5 until the core
reset ended. The bench then failed at its edges 21 and 22, after the reset.

In the four-state test the phase is unknown until the divider stops, so the
slave takes no known edge before the stop in any scheme. It was reset only
after the core reset restarted the divider, and the ``axi_clk`` synchronizer
needed two known edges before the reset reached it::

    xreset: s_axi_awready is x at the end of the AXI reset, expected 0, FAIL
    xreset: in_ready      unknown as late as cycle 20, known from cycle 18 required, FAIL

Fix
---

The slave's reset is now the OR of the ``clk`` copy and the ``axi_clk`` copy
of ``s_axi_aresetn``. The ``clk`` copy asserts two ``clk`` edges after the pin
falls, whatever the ``axi_clk`` copy holds, so every ``axi_clk`` edge from
then on resets the slave. The ``axi_clk`` copy is the later to release, so
the release is unchanged.

The divider keeps an 8-bit record of each reset on ``clk`` and clears the
phase only when both records are full. After a pin falls, both copies have
then been high for eight edges, which hold at least four ``axi_clk`` edges in
reset. From power-up, all 16 bits have to start high to stop the clock early.

``tests/xreset/power_up.py`` enumerates the power-up states of the flops
without asynchronous reset that decide the stop, in a cycle model of
``rtl/clock_reset.sv`` written by hand. With both pins low for 20 edges, 306
of 4,096 states left the slave outside reset with the old scheme, and 4 of
8,388,608 do with the new one. Those four have both records full, the phase
low and both ``clk`` synchronizers in reset, which is exactly the state of a
divider that has already stopped. No flop without an asynchronous reset can
tell them apart, so a stop that is safe from every power-up state would have
to read the slave's own state, which ``clock_reset`` does not see.

Results
-------

Run reset-1 is the committed RTL at e454272, whose synthesized netlist is
identical to run top-10's, in ``build/h_reset``. Run reset-2 is the same
commit with the new ``rtl/clock_reset.sv``, exported into
``build/h_reset/tree`` because the working checkout held other files'
unfinished changes. Both used the shard views of ``build/shard``. The sweep
runs the gate-level bench of the ``gatesim`` check, idle test, with
Verilator's random start for seeds 1 to 500.

.. list-table::
   :header-rows: 1

   * - Check
     - reset-1
     - reset-2
   * - ``gatesim``, synthesized netlist, seeds 1 to 3 and all ones
     - 0 of 12 runs pass
     - 12 of 12 pass
   * - ``gatesim``, final netlist
     - not run (12 of 12 in top-10)
     - not run, no layout
   * - Sweep of 500 random starts
     - 29 fail
     - 0 fail
   * - ``power_up.py`` states that stop too early
     - 306 of 4,096
     - 4 of 8,388,608
   * - ``make check-xreset-gates``
     - fail, 6 errors
     - pass
   * - ``axi_phase``, AXI outputs, ``in_ready`` known from cycle
     - 10, 20, 21
     - 13, 16, 17
   * - ``make check-xreset``, ``make check-xreset-rejects``
     - pass, rejects all three
     - pass, rejects all three
   * - ``design``, ``bench``
     - not run here
     - 14 of 14, 15 of 15
   * - ``synth_cells``
     - 44,692
     - 44,724

Not checked
-----------

The ``gatesim`` check on the final netlist, ``rtl`` and ``crossings`` need
the top's layout and were not run. The new path from the ``clk`` copy to the
slave's flops and to the read clock gate's enable is a ``clk`` to ``axi_clk``
path of one ``clk`` period, and its timing was not run either. ``mutants`` and
``coverage`` were not run. The core record and the ``clk`` term of the
slave's reset change nothing from a reset state, so the RTL testbench would
pass with either removed. The four-state gate run catches the loss of the
``clk`` term, and only random starts catch the loss of the core record.

``doc/plan.rst`` (Clocks, resets and modes) still describes one record on the
AXI reset and the slave reset from its ``axi_clk`` copy alone. In the
four-state gate run, resets too short to fill the records leave the phase
unknown for good (16 errors with the one-cycle case), which on silicon means
only that the divider does not stop.
