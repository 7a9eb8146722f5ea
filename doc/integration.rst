Dragontail-MDP integration notes
================================

Dragontail-MDP is delivered as one hard block in ASAP7 of about 436 x 535 um
(estimate), with its eight hardened shards inside. Signals and clocks use M1
to M7, and the supply enters on an M8 and M9 mesh from flip-chip bumps over
the block. The ports, records, registers and behaviour are specified in the
Dragontail-MDP interface (doc/interface.rst), and the floorplan and clocking
in the Dragontail-MDP plan (doc/plan.rst).

The subsystem is not signed off. The RTL is frozen at commit 54d18c7.
``make views`` builds the hand-off views of both levels under
``build/views``: GDS, abstract LEF, Liberty per corner, netlist, SPEF per
corner and constraints.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``
     - ``clk``
     - 0.5 ns in and out
   * - east
     - ``top_valid``, ``top_ready``, ``top_data[191:0]``
     - ``clk``
     - 0.68 ns in and out
   * - east
     - ``t5_valid``, ``t5_ready``, ``t5_data[383:0]``
     - ``clk``
     - 0.68 ns in and out
   * - east
     - ``fd_valid``, ``fd_ready``, ``fd_data[127:0]``
     - ``clk``
     - 0.56 ns in and out
   * - south
     - ``clk``
     -
     - driven by ``BUFx8_ASAP7_75t_R``
   * - south
     - ``rst_n``, ``s_axi_aresetn``
     - asynchronous
     -
   * - south
     - ``axi_phase``
     - ``clk``
     - 0.5 ns out
   * - south
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*`` (12-bit address, 32-bit data)
     - ``axi_clk``
     - 1.0 ns in and out
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``
     - 3.0 ns in and out in ``shift``

A budget is the part of the cycle that your logic outside the block takes,
before an input pin or after an output pin. Budgets count from the mean
clock arrival at the block's registers, so its insertion delay does not use
them up. They hold with inputs driven by ``BUFx2_ASAP7_75t_R`` and 4 fF on
every output. The ready inputs of the feeds have the same budget as their
data because they come from the same far packetizer. The south-edge pins sit
below the middle channel of the south row.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Where
     - Period
     - Notes
   * - ``clk``
     - port
     - 1.25 ns in function, 10 ns in scan shift
     - one tree inside the block reaches every flop and SRAM clock pin
   * - ``axi_clk``
     - inside the block only
     - 2.5 ns
     - ``clk`` divided by two at the root, every rising edge on a rising
       edge of ``clk``
   * - ``axi_phase``
     - port
     -
     - high in the ``clk`` cycle that ends on a rising edge of ``axi_clk``

The AXI4-Lite ports are timed on ``axi_clk``. A master that runs on ``clk``
must change its outputs and sample the slave's only at the ``clk`` edges
that end the cycles in which ``axi_phase`` is high.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``in_ready`` rises within 8 ``clk`` cycles
   * - ``s_axi_aresetn``
     - 8 ``axi_clk`` cycles
     - the slave accepts a request within 8 ``axi_clk`` cycles

Both resets are asserted asynchronously and released synchronously inside
the block. Each can be used alone, as the interface describes under Resets.
Assert both together at power-up, because only then is the divider's phase
cleared, and ``axi_clk`` starts again with a known phase when they are
released.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
   * - function
     - 0
     - 0
     - 1.25 ns
   * - scan shift
     - 1
     - 1
     - 10 ns

The block has 40 scan chains. Bits 31:0 of ``scan_in`` and ``scan_out`` pass
through the shards, four per shard (shard n on bits 4n+3 to 4n), and bits
39:32 are the top's own chains. In shift every clock gate is forced open, so
every flop shifts on ``clk``. Capture (``scan_mode`` 1, ``scan_en`` 0) is not
timed as a mode of its own, so run it at the shift clock. The chains are
stitched after placement, and until then ``scan_out`` is driven low.

Supply
------

VDD and VSS bumps must lie over the block on a 50 um pitch each, where they
meet its M8 and M9 mesh. Static IR drop inside the block is held to 3%
(2.0% at the top and 1.0% in each shard), counted from the bumps, so any drop
above the bumps comes on top of it. Each of the 32 SRAMs is taken at 3 mW.

What you must hold
------------------

* ``scan_mode`` and ``scan_en`` stay low in function.
* The matching engine follows the rule of the interface (Books) for levels
  beyond the eighth. Whenever a level of its book newly enters the best
  eight, as the ninth level does after a delete, it sends an add for that
  level. The block keeps only the best eight levels and gives status 5 to
  deltas beyond them.
* Both resets are held for at least their minimum lengths, and asserted
  together at power-up.
* The AXI4-Lite master keeps to ``axi_clk`` as described under Clocks.

Hand-off views
--------------

The views below are planned for both levels. The SDC files are written by
hand, and so far only the shard's exist. The other views are to be written
by the planned ``make views`` target, and none of them is built yet.

.. list-table::
   :header-rows: 1

   * - View
     - ``shard``
     - ``dragontail``
   * - GDS
     - build/shard/final.gds
     - build/dragontail/final.gds
   * - LEF abstract
     - build/shard/shard.lef
     - build/dragontail/dragontail.lef
   * - Liberty at SS, TT and FF
     - build/shard/shard_SS.lib, shard_TT.lib, shard_FF.lib
     - build/dragontail/dragontail_SS.lib, dragontail_TT.lib,
       dragontail_FF.lib
   * - netlist
     - build/shard/final.v
     - build/dragontail/final.v, with the shards as instances
   * - SPEF
     - build/shard/final.spef
     - build/dragontail/final.spef
   * - SDC, function and scan shift
     - constraints/shard_func.sdc, constraints/shard_shift.sdc
     - constraints/dragontail_func.sdc, constraints/dragontail_shift.sdc

The Liberty views are timing models of the routed block, so they leave out
paths inside it. Flat timing of the two levels together, with extracted
parasitics and a per-shard insertion and skew report, is a separate run of
the project and is not part of these views.
