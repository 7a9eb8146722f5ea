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

Release from power-up
---------------------

The 4 states above are counted at the stop. A model of the release, which
carries the same flops on through the rise of the pins after 20 low edges,
found more. With ``s_axi_aresetn`` released first or both pins together, 42
of the 8,388,608 states open the slave's readies at the first ``axi_clk``
edge after the restart and reset the slave only at the second or third, so
a transfer taken in between is lost. The 4 are among the 42. With ``rst_n`` released
first there are none, because the ``clk`` copy then resets the slave at every
edge after the restart.

Cause
~~~~~

While ``axi_clk`` is stopped, the two retiming flops of the slave's
``axi_clk`` synchronizer keep their power-up values. If ``active_n`` holds
1, the ``axi_clk`` copy of the reset is released at the first edge after the
restart, and at the second too if ``settle_n`` also holds 1. The ``clk`` copy
has released already, since its own release restarted the divider. The
slave's registers then reach the ports. A
four-state run of the committed RTL with power-up state 2072464 deposited
shows it, one line per ``clk`` edge. ``areset`` is the slave's reset,
``sec`` and ``act`` are the synchronizer's ``second_n`` and ``active_n``,
``aw`` is the port ``s_axi_awready`` and ``awq`` its register::

    trace c=25 rst_n=0 aresetn=1 phase=1 clear=z areset=0 sec=0 act=1 aw=0 w=0 b=0 ar=0 r=0 awq=0 in_ready=0
    trace c=26 rst_n=0 aresetn=1 phase=0 clear=z areset=1 sec=0 act=0 aw=1 w=1 b=0 ar=1 r=0 awq=1 in_ready=0
    trace c=27 rst_n=0 aresetn=1 phase=1 clear=z areset=1 sec=0 act=0 aw=1 w=1 b=0 ar=1 r=0 awq=1 in_ready=0
    trace c=28 rst_n=0 aresetn=1 phase=0 clear=z areset=1 sec=1 act=0 aw=0 w=0 b=0 ar=0 r=0 awq=0 in_ready=0
    xreset: s_axi_awready fell at cycle 28 after the release with no request, FAIL

This state had reset the slave before the stop, and still showed the
readies high for one ``axi_clk`` cycle while the slave was in reset.

Fix
~~~

The five handshake outputs of the slave are now gated by a clear from the
``axi_clk`` synchronizer, the inverse of ``second_n`` AND ``active_n``. It
asserts with the pin, since the pin clears ``second_n`` without a clock, and
it releases with the slave's reset. While ``s_axi_aresetn`` is low the
outputs are therefore 0 whatever the other flops hold. The divider and its
records are unchanged, so the 4 states still stop ``axi_clk`` early, but the
slave can no longer show a ready there. The same run with the clear keeps
``aw`` at 0 until cycle 34, after the reset, while ``awq`` still rises at
cycle 26::

    trace c=26 rst_n=0 aresetn=1 phase=0 clear=1 areset=1 sec=0 act=0 aw=0 w=0 b=0 ar=0 r=0 awq=1 in_ready=0
    trace c=34 rst_n=1 aresetn=1 phase=0 clear=0 areset=0 sec=1 act=1 aw=1 w=1 b=0 ar=1 r=0 awq=1 in_ready=1

The tests of the change then found the core's side of the same states.
With the divider stopped from power-up and ``rst_n`` released first or with
``s_axi_aresetn``, the core left its reset up to six ``clk`` edges before
the slave's first reset edge, and read the slave's power-up ``CONTROL`` and
clears. In four-state simulation ``ACCEPTED`` then read 2 or 6 in RTL and
unknown at gate level, even in the default run::

    xreset: read of 0x010 returned 0x00000006 00 at cycle 101, expected 0x00000000 OKAY, FAIL
    xreset: in_ready      unknown as late as cycle 28, known from cycle 26 required, FAIL

``clock_reset`` now gives the core the slave's controls through a mask on
``clk`` (``axi_settling``), which holds them at their reset values while the
``clk`` copy of the AXI reset is asserted and for eight ``clk`` edges after it
releases. In the release model, masks of four and five edges still leave one
state in the together order, and six or more leave none. In the bench six
edges pass the stopped-clock runs, so the eight edges leave two to spare.

doc/plan.rst (Clocks, resets and modes) gives the timing of the new path
and the limits that remain.

Results
~~~~~~~

Run reset-3 is commit 3a3779f with the port clear, synthesized with the
flow's synthesis in its own build folder. Its ``before`` column is the same
commit unchanged, whose synthesized netlist matches release 1.1's. Run
reset-4 adds the settle mask and the tests of tests/xreset, with both levels
synthesized in their own build folder. The release model's figures in the
first row come from its first version, run on the RTL before and after the
port clear.

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - reset-3
     - reset-4
   * - release model, states that open a port before the slave's first
       reset edge or reset it after, ``s_axi_aresetn`` first, both, ``rst_n``
       first
     - 42, 42, 0 of 8,388,608
     - 0, 0, 0
     - 0, 0, 0 (``power_up.py``)
   * - ``power_up.py``, states in which the core sees an unreset slave,
       ``rst_n`` first and both
     - not counted
     - 4 and 4
     - 0 and 0 (``--no-settle`` gives 4 and 4)
   * - ``synth_cells``, flops
     - 57,346, 19,599
     - 57,353, 19,599
     - not counted
   * - ``make check-xreset`` (nine runs and the model)
     - fails every new run
     - three runs fail (stopped clock, ``rst_n`` first or both)
     - pass, 55 s
   * - ``make check-xreset-rejects`` (eight cases and two model options)
     - not run
     - not run
     - every case fails for its own reason, 87 s
   * - ``make check-xreset-gates`` on the synthesized netlists (four runs)
     - fails every run
     - three runs fail on ``ACCEPTED`` unknown
     - pass, 143 s
   * - ``make check-xreset-gates-rejects`` (no clear, no mask)
     - not run
     - not run
     - both fail for their own reason, 160 s
   * - ``signoff --only lock,design,bench``
     - not run here
     - 2 of 2, 14 of 14, 15 of 15 (122 s)
     - 2 of 2, 14 of 14, 15 of 15 (67 s for the bench)
   * - ``signoff --early`` on the synthesized netlist (sdc, constrained,
       exceptions)
     - not run here
     - 22 of 22, 19 of 19, 3 of 3
     - not run
   * - pin to port, ``s_axi_aresetn`` to the five outputs, synthesized, SS
       and TT, no wires
     - not timed
     - 232.4 ps and 154.8 ps against 250 ps
     - not timed
   * - arc from ``s_axi_aresetn`` to the five outputs in the timing view
       written from the synthesized netlist
     - none
     - present at SS and TT
     - not written

Not checked
~~~~~~~~~~~

The change has no layout, so sign-off timing on the placed top, the final
netlist's ``gatesim``, ``crossings``, ``equiv`` and ``rtl``, and the views of
the placed top were not run. At SS the pin-to-port path has 17.6 ps of slack
before any wire, so the placed top may miss it. ``mutants`` and ``coverage``
were not run. The final netlist of the new RTL does not exist, so the
gate-level runs on it (``XRESET_NETLISTS=final``) were not made.

Final netlist of run rel6
~~~~~~~~~~~~~~~~~~~~~~~~~

Run rel6 built the change to a routed top at 0f57ad3 (runs/release.rst).
On its final netlists ``make check-xreset-gates XRESET_NETLISTS=final``
passes all four runs (default, both frozen-clock orders and both frozen
together) in 387 s. The top's sign-off of rel6 passes ``gatesim``,
``crossings``, ``equiv`` and ``rtl`` on the same netlist. With extracted
wires the path from ``s_axi_aresetn`` to the five handshake outputs has
45.4 ps of slack at SS (``s_axi_bvalid``) and 109.0 ps at TT against its
250 ps, where the synthesized netlist had 17.6 ps at SS before any wire.

A CONTROL write met by an AXI reset
===================================

The interface lets a ``CONTROL`` write whose address and data were both
accepted take effect before an AXI reset that falls after them, with its
clear acting at the two ``clk`` edges after the write's edge. The design lost
that clear when ``s_axi_aresetn`` fell in the first two ``clk`` cycles after
the axi_clk edge H that took the write's last beat.

Cause
-----

The write takes effect at H+2, since the slave's reset reaches it only from
its next ``axi_clk`` edge, so ``counter_clear`` and ``error_clear`` of
``axi_regs`` are high from H+2 to H+4. The core reads them through the
settle mask, which followed the ``clk`` copy of the AXI reset at once. That
copy asserts two ``clk`` edges after the pin falls: after H+2 for a fall
before H+1, which masked both clear edges and held ``INGRESS_ENABLE`` set,
and after H+3 for a fall between H+1 and H+2, which masked the second. The
mask serves the power-up case of review row P3, where the slave has not been
reset, and a running slave is reset at one of the two ``clk`` edges after
the ``clk`` copy asserts.

Fix
---

5e0bb4c loads the mask at a ``clk`` edge only when the ``clk`` copy has been
asserted for two edges, and drops the copy's own term from it, so the mask
starts after the running slave's first reset edge and still ends eight
``clk`` edges after the copy releases. ``power_up.py`` models the new flop,
with a power-up value of 0, which masks least. The bench test
``axi_reset_write`` (6e794d6, run after ``+test=registers``) drops the pin
at eight phases around H+1 with a delta on every ``clk`` edge.

Results
-------

The ``before`` column is ``rtl/clock_reset.sv`` of 3d133ad with the new
bench, built by Verilator outside the repository. The ``after`` column is
5e0bb4c and later, on this machine.

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after
   * - ``+test=axi_reset_write``
     - BENCH FAIL, 36 failures. Fall before H+1: ``ACCEPTED`` 48 against
       32 (clear lost, 4 of 4 falls), ``in_ready`` high at H+4 after a write
       of ``INGRESS_ENABLE`` 0, ``ERROR_SEQ`` 1000 against 1488. Fall after
       H+1: ``ACCEPTED`` 33 against 32 (clear at H+3 only, 4 of 4)
     - BENCH PASS, 0.15 s
   * - ``power_up.py``, states in which the core sees an unreset slave, in
       each release order
     - 0 of 8,388,608
     - 0 of 8,388,608 (``--no-settle`` still gives 4 and 4)
   * - ``make check-xreset``
     - pass (CI at f982869)
     - pass
   * - ``make check-xreset-rejects``
     - every case fails for its own reason (CI at f982869)
     - every case fails for its own reason
   * - ``make check-xreset-gates XRESET_NETLISTS=synth`` (four runs)
     - pass (run reset-4)
     - pass, 313 s, on run rel7's synthesized netlists
   * - ``make check-xreset-gates XRESET_NETLISTS=final`` (four runs)
     - pass on rel6's final netlists, 387 s
     - pass, 471 s, on run rel7's final netlists
   * - ``signoff --only lock,design,bench`` (twelve runs)
     - not run
     - 2 of 2, 14 of 14, 15 of 15
