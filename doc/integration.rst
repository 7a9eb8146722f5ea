Dragontail-MDP integration notes
================================

Dragontail-MDP is delivered as one hard block in ASAP7 of 450.396 x 551.34 um,
with its eight hardened shards of 99.036 x 198.18 um inside. Signals and clocks use M1 to M7, and the supply enters on an
M8 and M9 mesh from flip-chip bumps over the block. The ports, records,
registers and behaviour are specified in the Dragontail-MDP interface
(doc/interface.rst), and the floorplan and clocking in the Dragontail-MDP plan
(doc/plan.rst). Every figure below comes from release 1.1, the
``make signoff`` run at commit b77b508 (run rel4, on the stages of runs
rel2 and rel3 in the same build folder, runs/release.rst), unless another
run is named.

Release 1.1 gives SIGNOFF PASS from ``signoff run --release`` for the
shard and for the top, and flat timing over both levels passes at every
corner and mode. The RTL is frozen at commit 54d18c7. The open items are
listed under What was not checked.

Placing the block
-----------------

The block has pins on three edges. Ingress faces the matching engine on the
west, the feeds face the packetizers on the east, and the AXI4-Lite, clock,
reset and test pins are on the south edge. The table gives the pins as the
abstract LEF places them in R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Place on the edge (um from the south-west corner)
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``
     - M4, M6
     - y from 210.7 to 340.7
   * - east
     - ``fd_valid``, ``fd_ready``, ``fd_data[127:0]``
     - M4, M6
     - y from 210.2 to 234.0
   * - east
     - ``top_valid``, ``top_ready``, ``top_data[191:0]``
     - M4, M6
     - y from 234.2 to 269.8
   * - east
     - ``t5_valid``, ``t5_ready``, ``t5_data[383:0]``
     - M4, M6
     - y from 270.0 to 341.1
   * - south
     - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``axi_phase``, the AXI4-Lite
       ports, ``scan_mode``, ``scan_en``, ``scan_in[39:0]``,
       ``scan_out[39:0]``
     - M3, M5, M7
     - x from 219.9 to 230.4, below the middle channel of the south row

The west and east pins sit in front of the spine, between the two rows of
shards. Route to them on M4 and M6, and keep M8 and M9 over the block free
for the supply.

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

Drive ``clk`` with ``BUFx8_ASAP7_75t_R`` or stronger, as the constraints
assume. The AXI4-Lite ports are timed on ``axi_clk``. A master that runs on
``clk`` must change its outputs and sample the slave's only at the ``clk``
edges that end the cycles in which ``axi_phase`` is high.

The port budgets below count from the mean clock arrival at the block's
registers, so balance your registers that talk to the block to the clock at
its ``clk`` pin plus that arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers, ``clk`` (ps)
     - Insertion over all flops and SRAM pins, ``clk`` (ps)
     - Skew (ps)
     - Insertion, ``axi_clk`` (ps)
   * - SS
     - 533.9
     - 459.1 to 544.7
     - 85.6
     - 489.8 to 513.5
   * - TT
     - 404.2
     - 346.9 to 420.9
     - 74.0
     - 356.0 to 378.9
   * - FF
     - 332.5
     - 284.1 to 352.7
     - 68.6
     - 279.5 to 302.8

The mean arrivals are those of the top's registers in the flow's final
report of release 1.1. Insertion and skew are flat figures in function from
``make clock-report`` on the same run (runs/clock_report.rst). The limits
are 595 ps of insertion (714 ps on ``axi_clk``) and 100 ps of skew. In scan
shift, where the AXI registers join ``clk``, the skew is the same at SS and
TT and 73.2 ps at FF.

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
     - 16 ``clk`` cycles (8 ``axi_clk`` cycles)
     - the slave accepts a request within 8 ``axi_clk`` cycles

Both resets are asserted asynchronously and released synchronously inside
the block. Each can be used alone, as the interface describes under Resets.
Assert both together at power-up, because only then is the divider's phase
cleared, and ``axi_clk`` starts again with a known phase when they are
released. Inside the block the wire from each reset pin to its first
synchronizer stage is bounded to one ``clk`` period.

The slave's five handshake outputs (``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``) fall with
``s_axi_aresetn`` without an ``axi_clk`` edge, and stay low until the slave
has been reset and released, whatever state the block powered up in. The
path from the pin to these outputs is bounded inside the block to 250 ps,
the reset ports' bound of 1250 ps less the 1000 ps AXI output budget, so
your side sees them low within one ``clk`` period of the fall. Reset the AXI
master from the same pin, as the AMBA AXI and ACE Protocol Specification
requires (section A3.1.2, Reset): it must hold its valids low while the pin
is low, raise them no earlier than the first ``axi_clk`` edge after the pin
rises, and ignore the slave's outputs while the pin is low. A pending
``s_axi_bvalid`` or ``s_axi_rvalid`` falls without a transfer, and a write
whose address and data were both accepted before the fall may still take
effect (doc/interface.rst, Requests that meet).

Port budgets
------------

A budget is the part of the cycle that your logic outside the block takes,
before an input pin or after an output pin, counted from the block's mean
clock arrival. The budgets hold with inputs driven by ``BUFx2_ASAP7_75t_R``
and 4 fF on every output, as constraints/dragontail_func.sdc sets them. Every
minimum budget is 0 ns, so your side must hold its outputs until the block's
mean arrival and may change its inputs from then on.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in function
   * - ``in_valid``, ``in_data`` in, ``in_ready`` out
     - ``clk``
     - 0.5 ns
   * - ``top_valid``, ``top_data``, ``t5_valid``, ``t5_data`` out,
       ``top_ready``, ``t5_ready`` in
     - ``clk``
     - 0.68 ns
   * - ``fd_valid``, ``fd_data`` out, ``fd_ready`` in
     - ``clk``
     - 0.56 ns
   * - ``axi_phase`` out
     - ``clk``
     - 0.5 ns
   * - ``s_axi_*`` in and out
     - ``axi_clk``
     - 1.0 ns
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 0.5 ns over eight periods, since scan data does not move in function
   * - ``rst_n``, ``s_axi_aresetn``
     - asynchronous
     - 1.25 ns of wire to the first synchronizer stage, no hold check

In scan shift every port but the resets has 3.0 ns in and out against the
10 ns shift clock. The ready inputs of the feeds have the same budget as
their data because they come from the same far packetizer.

Supply
------

VDD and VSS are pins on M9 straps across the whole block, each net on a
50 um pitch and the two nets 25 um apart (VSS at x = 12.24 + 50n um, VDD at
x = 37.24 + 50n um). Place the bumps where each net's M8 and M9 straps
cross, 99 for each net at (13.04 + 50i, 13.04 + 50j) um for VSS and
(38.04 + 50i, 38.04 + 50j) um for VDD, with i from 0 to 8 and j from 0 to
10. The block's own grid was checked with bumps of 10 um at these places.

Static IR drop inside the block is held to 3.0% of the 0.63 V supply at SS
(2.0% at the top and 1.0% in each shard), counted from the bumps with every
SRAM at 3 mW. Any drop above the bumps, in the bumps and the package, comes
on top of it and is your chip's share. The sign-off of release 1.1 measured
1.65% on VDD and 1.60% on VSS over the whole block from the bumps, within
the 2.0% that it allows the top, and 0.18% on VDD and 0.27% on VSS in the
shard.

Hand-off views
--------------

``make views`` takes both levels to GDS and writes the views of each under
``build/views/LEVEL``. The top's own views are part of the hand-off, since
the chip carries four of these subsystems and is built from the block's
abstract. Each Liberty view is written in an OpenROAD session of its own, so
that every corner keeps its own delays. Each output arc of a Liberty view
is its slowest path from the clock pin. The ``_min`` views move each output
arc to its fastest path, so read them with ``read_liberty -min`` beside the
others, or hold at your registers that the block drives is optimistic. Written
from release 1.0's shard, the fastest paths are up to 99 ps faster than the
arcs at FF (65 ps at the median) and up to 188 ps at SS. The ``_min`` views come from commit 6ad9c10, and release 1.1 is
the first release whose top was built with them. Since commit b97fd45 no
arc of a ``_min`` view is later than the hold requirement that the block's
own constraints set at that output, its mean clock arrival plus the
minimum output budget and the 10 ps of hold uncertainty, so the view gives
what the block's sign-off guarantees rather than one layout's margin over
it. No release has been made with these views yet.

.. list-table::
   :header-rows: 1

   * - View
     - ``shard``
     - ``dragontail``
   * - GDS
     - ``shard.gds``
     - ``dragontail.gds``, with the shards merged in
   * - abstract LEF
     - ``shard.lef``
     - ``dragontail.lef``
   * - Liberty at SS, TT and FF
     - ``shard_SS.lib``, ``shard_TT.lib``, ``shard_FF.lib``
     - ``dragontail_SS.lib``, ``dragontail_TT.lib``, ``dragontail_FF.lib``
   * - Liberty of the fastest paths, for hold
     - ``shard_SS_min.lib``, ``shard_TT_min.lib``, ``shard_FF_min.lib``
     - ``dragontail_SS_min.lib``, ``dragontail_TT_min.lib``,
       ``dragontail_FF_min.lib``
   * - netlist
     - ``shard.v``
     - ``dragontail.v``, with the shards as instances
   * - SPEF per corner
     - ``shard_SS.spef``, ``shard_TT.spef``, ``shard_FF.spef``
     - ``dragontail_SS.spef``, ``dragontail_TT.spef``,
       ``dragontail_FF.spef``
   * - constraints
     - ``shard_func.sdc``, ``shard_shift.sdc``, and ``shard.sdc`` as the flow
       resolved it in function
     - ``dragontail_func.sdc``, ``dragontail_shift.sdc``, and
       ``dragontail.sdc`` as the flow resolved it in function

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply
     - Temperature
   * - SS
     - ASAP7 SS Liberty
     - 0.63 V
     - 100 C
   * - TT
     - ASAP7 TT Liberty
     - 0.70 V
     - 25 C
   * - FF
     - ASAP7 FF Liberty
     - 0.77 V
     - 0 C

The SRAM ``fakeram7_64x256`` has a typical-only timing view. Every view
whose arcs pass through an SRAM rests on it at all three corners, with 10%
OCV on the SRAM in place of 5%, so those figures are estimates. The Liberty
views are timing models of the routed blocks. They hold no paths inside a
block and no power, and each arc assumes an ideal clock edge at the block's
clock pin. Flat timing of the two levels together (doc/budgets.rst) found
the top's sign-off on the shard's views 19.3 ps kinder than flat on the worst
path of runs route-5 and top-10, almost all of it for that reason, and on
run t2 it missed the reset input of one shard that the views pass, because
a view's input pin carries only its first cell's capacitance and scalar
arcs. The block's own views are written the
same way, so timing on them leaves out the effect of your clock's transition
at the ``clk`` pin, which drives the block's first clock repeater. Keep
margin for it on paths through the block's pins until views that carry the
clock's transition replace these.

What was not checked
--------------------

- The DRC deck ran only on the windows that the sign-off draws, 516 of
  2,576 at the top and 40 of 200 in the shard.
- The shard views carry no transition limit on their pins. On run t2 the
  top drove 563 shard inputs over the library's 320 ps at SS (940 ps at
  worst), which its sign-off did not see. The constraints now set 320 ps on
  the whole design, and in release 1.1 every pin stays within it (291.8 ps at worst, at SS, on ``u_shard3``'s ``dlt_data[68]``).
- The top's sign-off reads the shard's slowest-path views alone, which in
  release 1.0 hid a flat hold miss of 5.0 ps at FF from ``u_shard5``'s
  ``top_*`` outputs. Release 1.1's flat timing passes, but only flat timing
  judges the boundary's hold. In release 1.1 the top's part of the reset and
  of ``u_shard0``'s ``ord_*`` inputs exceeded its budget. The shard budgets
  have since been derived again from the measured parts, with minimum
  budgets on the shard's outputs, and a release built with them has not
  been run (doc/budgets.rst).
- The top's timing views carry no arcs on the ``s_axi_*`` ports, which are
  clocked by ``axi_clk`` from the block's own divider (release 1.1's
  ``dragontail_SS.lib`` has none on any of them), so your timing of the AXI
  port rests on the budgets of the Port budgets table alone.
- No chip-level run has read the views. The LEF has not been checked for pin
  access from outside, and the Liberty views have not been compared with flat
  timing arc by arc.
- Capture (``scan_mode`` 1, ``scan_en`` 0) is not timed as a mode of its
  own. Run it at the shift clock.
- Signal integrity, crosstalk, electromigration and dynamic IR drop were not
  analysed.
- The SRAM's typical-only view stands in for the SS and FF corners.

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
every flop shifts on ``clk``.

If you time scan shift in OpenSTA or OpenROAD with the kit's SEQ Liberty,
every register behind a clock gate comes out unclocked, and ``check_setup``
does not report it. The gate's fall arc from CLK to GCLK has the condition
ENA or SE, and once case analysis makes that condition 1 the timer drops
the unconditional arc, which carries the only rise. Read the SEQ files
through ``flow/clock_gate_view.tcl``, which writes a copy at run time with
that condition removed, as the flow and flat timing do. With ENA and SE
free, or both low, the copy times exactly as the kit's file
(runs/shift_timing.rst).
