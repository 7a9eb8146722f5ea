Scan shift timing in the flow and in flat timing
================================================

In scan shift, ``scan_mode`` holds every clock gate open through its SE pin,
and ``clk`` reaches the AXI registers through the divider's gate. The shift
constraints hold ``scan_mode`` and ``scan_en`` at 1 and count the ports from
the register nearest the mean clock arrival (``at_mean_arrival clk``). This
record compares the flow's timer with the top's sign-off in that mode, on
run rel4's final layout (release 1.1), and describes the change that makes
the top's shift repair round and flat timing read sign-off's figures.

Cause
-----

Each ASAP7 clock gate (``ICGx*_ASAP7_75t_[RL]``, type
``latch_posedge_precontrol``) has three timing groups from CLK to GCLK in
the kit's SEQ Liberty:

.. list-table::
   :header-rows: 1

   * - Timing type
     - Condition
     - Edges
   * - ``combinational_fall``
     - ``(ENA) + (!ENA * SE)``
     - fall
   * - ``combinational_fall``
     - ``(!ENA * !SE)``
     - fall
   * - combinational
     - none
     - rise and fall

OpenSTA drops an unconditional arc once the condition of another arc
between the same pins is a constant 1. With SE or ENA held at 1, the only
arc that carries a rise is dropped, so GCLK falls but never rises and every
register behind the gate is unclocked. ``check_setup -no_clock`` does not
report these registers, because their clock pins still see a falling
clock. A netlist of one ``ICGx1_ASAP7_75t_R`` and one
``DFFHQNx1_ASAP7_75t_R`` at TT, in ``sta``, shows it:

.. list-table::
   :header-rows: 1

   * - Case analysis
     - Rise at the flop, kit's view
     - Rise at the flop, open-gate view
   * - SE at 1
     - none (a fall at 509.9 ps only)
     - 10.46 ps
   * - ENA at 1
     - none
     - 10.46 ps
   * - ENA at 1, SE at 0
     - none
     - 10.46 ps
   * - both free
     - 10.46 ps
     - 10.46 ps
   * - both at 0
     - none, the clock pin is constant
     - none, the clock pin is constant

The top's sign-off reads each SEQ Liberty through a copy in which that
first fall arc has no condition. Its timing sessions list
``signoff/dragontail/liberty/.../asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``,
which differs from the kit's file only in the ``when`` line of this arc,
once for each of the ten clock gates in the file.

The flow and flat timing worked round the stopped gates, and both ways
differed from sign-off. Flat timing read the shift constraints with the
gates stopped and then freed ``scan_mode``, so the port budgets counted
from the mean over the ungated flops of both levels. The shift repair round
judged hold with both test ports free, which clocked the gates but also
timed paths from ``scan_en`` that sign-off holds at 1. It also read its
constraints before the extracted SPEF, so its reference register was chosen
on a clock tree without wire delay (``scan_lockup_35_4``, whose extracted
arrival lies 11.7 ps before sign-off's reference at SS).

Fix
---

``flow/clock_gate_view.tcl`` writes a copy of each Liberty file that holds
clock gates, with the condition removed from the enabled fall arc, and
returns every other file as it is. The copy is written at run time, into
``build/LEVEL/clock_gate_views`` for the repair rounds and into each flat
session's folder, and the generator fails on a clock gate without that arc.
With ENA and SE free, or both held low, the copy times exactly as the kit's
file (table above). With the gate held open, the rise comes from the
unconditional arc as before, and the fall is the worse of the two fall
arcs, which differ by 0.1 to 0.5 ps.

flow/eco.tcl reads the copies in every round. The shift round keeps
``scan_mode`` and ``scan_en`` at the values of its constraints, and the
function rounds still free them for hold. Every round reads its constraints
again once the extracted SPEF is loaded.

scripts/flat_timing.tcl reads the copies and no longer frees ``scan_mode``.
While it reads the constraints, timing through each shard copy's ``clk``
pin is disabled, so that the mean clock arrival is taken over the top's
own registers, as sign-off takes it with the shards as hardened blocks.
Two checks were added. A session fails when a register clock pin that is
not held constant gets no rising clock edge, and when a port delay counts
from a pin inside a shard copy.

Results
-------

Every figure below is on run rel4's final layout. The sign-off figures come
from ``signoff run signoff/dragontail.toml --only slack -j 3`` on links to
rel4's build folder (488 s), which gave rel4's own figures to the last
digit. The flat figures come from ``scripts/flat_timing.sh --reports
timing --threads 3``, one session a corner and mode (414 s to 704 s), and
the AXI path from sessions of the same script stopped after the
constraints. The round's figures come from flow/eco.tcl run up to its first
count of misses on ``final.odb`` and ``final_SS.spef``, with SS and FF
loaded as the round loads them.

.. code-block:: text

    slack  min  hold  0  0.026613  u_axi_regs.s_axi_arready_reg/D  s_axi_arvalid      (sign-off, shift, TT)
    slack  min  hold  0  0.019516  u_axi_regs.s_axi_arready_reg/D  s_axi_arvalid      (sign-off, shift, FF)
    flat: port budgets count from u_merge_t5.g_input[3].arrival_data[89]_reg/CLK      (flat, shift, TT)
                                 26.613   slack (MET)                                 (flat, shift, TT)
                                 19.516   slack (MET)                                 (flat, shift, FF)
    flow: setup wns 1230.3 ps, hold wns 9.4 ps, 0 slew, 0 capacitance and 0 fanout violations   (round)

.. list-table:: Reference register of the port budgets in shift
   :header-rows: 1

   * - Timer
     - SS
     - TT
     - FF
   * - sign-off
     - ``u_merge_t5.g_input[1].data[17]_reg``
     - ``u_merge_t5.g_input[3].arrival_data[89]_reg``
     - ``u_merge_t5.g_input[7].arrival_data[25]_reg``
   * - flat timing, before (rel4)
     - ``u_merge_fd.arrival_floor[0]_reg``
     - ``u_merge_fd.arrival_floor[57]_reg``
     - ``u_merge_fd.input_valid[5]_reg``
   * - flat timing, after
     - as sign-off
     - as sign-off
     - as sign-off
   * - shift round, before
     - ``u_merge_top.arrival_floor[109]_reg``
     - not loaded
     - as at SS
   * - shift round, after
     - ``u_merge_t5.g_input[2].spare_data[175]_reg``
     - not loaded
     - as at SS

.. list-table:: Hold in shift (ps): s_axi_arvalid to u_axi_regs.s_axi_arready_reg/D, and the worst endpoint
   :header-rows: 1

   * - Timer
     - Path, SS
     - Path, TT
     - Path, FF
     - Worst, SS
     - Worst, TT
     - Worst, FF
   * - sign-off
     - +38.2
     - +26.6
     - +19.5
     - +13.8
     - +11.3
     - +9.3
   * - flat timing, before
     - not run
     - +36.9
     - +25.5
     - +31.1 (rel4)
     - +21.6 (rel4)
     - +10.3 (rel4)
   * - flat timing, after
     - not run
     - +26.6
     - +19.5
     - +13.8
     - +11.3
     - +9.3
   * - shift round, before
     - +52.0
     - not loaded
     - +18.8
     - +27.6
     - not loaded
     - +8.6
   * - shift round, after
     - +38.1
     - not loaded
     - +19.7
     - +13.7
     - not loaded
     - +9.4

After the change the worst endpoints are those of sign-off, at the same
figures: ``u_axi_regs.read_mapped_reg/D`` at SS and TT (+11.35 ps in flat
timing against 11.345 ps in sign-off at TT) and
``u_axi_regs.s_axi_bvalid_reg/D`` at FF (+9.25 ps against 9.252 ps).
Before it, flat timing read hold in shift up to 10.3 ps kinder than
sign-off. The round's figures before the change are hold with the test
ports free, as the round judged it. With its constraints' values it read
+34.1 ps at SS, because the AXI registers were unclocked.

The round's reference register still differs from sign-off's, because the
round loads SS and FF together and ``at_mean_arrival`` then takes the
register nearest the mean at both corners. Its figures lie within 0.2 ps of
sign-off's at SS and FF. It does not load TT, where hold in shift at the
AXI registers is lowest (+11.3 ps), and ``SHIFT_HOLD_MARGIN`` covers that.

In function, flat timing now also counts the port budgets from sign-off's
registers (``u_merge_t5.output_data[74]_reg`` at TT, where rel4's flat
timing took ``u_shard3/u_issue.update_quantity[31]_reg``). Setup moved
from +191.5 to +194.0 ps at TT and from +251.7 to +258.4 ps at FF, which
are sign-off's figures, and stayed at +7.2 ps at SS. Hold and the port
budget table did not change. The function round's timing on the same
layout, with its constraints read again, read setup +7.2 ps at SS and hold
+11.55 ps at FF, against sign-off's 7.25 and 11.55 ps.

A first SS session in function stopped with a Tcl error because
scripts/flat_timing.tcl was edited while it ran. ``sta`` reads its script
one command at a time, so no script of a running session may change. The
session was run again and passed.

What was not run
----------------

No repair round was run with the change, so the repair itself (buffers and
routing) on the shift constraints was not exercised, and the function
rounds' figures with their constraints read again were not measured. The
clock report was not run with the change. The shift round's path at TT and
the flat AXI path at SS were not reported.
