Dragontail-MDP plan
===================

Dragontail-MDP is built in ASAP7 for an 800 MHz core clock as eight identical
hardened partitions ``shard`` (``u_shard0`` to ``u_shard7``) around the top
logic of ``dragontail``, in all about 353,000 cells after synthesis (eight
shards of about 37,000 and a top of about 57,000, against a first estimate of
about 215,000 for the whole) and 32 ``fakeram7_64x256`` SRAMs. Release 1.1
had 410,446 cells after its routed repairs. A delta enters on the west edge, is routed by
instrument bits 2:0 to one shard, updates that shard's book in SRAM, and
leaves as up to three records that the top merges into the three feeds on the
east edge. Together with the Dragontail-MDP interface (doc/interface.rst),
which gives the ports, records and behaviour, this plan is the specification.

Figures that rest on the cell estimate, on a hand estimate of wire delay or
on the typical-only SRAM view are marked as estimates. The first synthesis
and placement replace them.

Data flow
---------

A delta passes eight register edges from the ingress register to a feed
output register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - E0
     - top, west end of the spine
     - The ingress register takes the delta on the transfer.
   * - E1
     - spine to shard
     - The router selects the shard from instrument bits 2:0, takes one of
       its credits and drives the broadcast bus. The shard's delta queue
       captures the delta.
   * - E2
     - shard
     - Issue reads the two words of the delta's side and the ``lo`` word of
       the other side.
   * - E3
     - shard
     - The SRAM data passes the forwarding mux into the sorted add, change
       or delete, which also gives the other side's best level and the
       change class. The result register captures.
   * - E4
     - shard
     - The top, top-five and full-depth records are built into the tier
       buffers.
   * - E5
     - shard, shard to top
     - The two words of the delta's side are written back. The records
       reach the merge arrival registers at the centre of the spine.
   * - E6
     - top
     - Each record moves to its shard's front register, whose tag joins the
       comparison.
   * - E7
     - top
     - Each merge sends its oldest record to its feed output register at the
       east end.

A shard starts at most every second edge, counted from its last start, and
never at the edge of a write-back, so no SRAM sees a read and a write on the
same edge. The write-back at E5 lands one edge after the next delta's read at
E4. That delta therefore takes the previous result through
the forwarding mux whenever both are on the same instrument, on either side,
with the ever-written bits as well as the levels. The sorted update with its
forwarding mux must complete in the one cycle from E2 to E3.

Latency
~~~~~~~

A delta that finds its shard idle starts at the edge after it reaches its
queue, whatever the phase of its arrival, and reaches the feed output
registers at E7, seven edges after it was accepted. A delta that reaches its
queue at an edge at which its shard starts, or at the edge before a
write-back, waits one edge for its read slot and takes eight, which is the
bench's ``bench_latency_cycles``. The limit is ten cycles, so two cycles
remain. Of the three that the first plan left, the merge's arrival register took one
(see Record buffers). No register station is added on the trips between the top and
the shards, because the longest of them fits one cycle (see Budgets).

Throughput
~~~~~~~~~~

The ingress register takes one delta per cycle. Eight shards that each start
one delta every two cycles could take four per cycle, so ingress sets the
rate while consecutive deltas spread over the shards. Deltas that all go to
one shard or to one instrument run at the shard's cadence of one every two
cycles. A shard with dirty marks whose queue never empties gives one read
slot in nine to rereads, so it keeps 8/9 of its rate, which is 4/9 of a delta
per cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - shard
     - ``level_update``
     - forwarding mux, sorted update of eight levels, other side's best,
       change class
   * - shard
     - ``delta_queue``
     - ``QUEUE_DEPTH`` entries and the credit return to the top
   * - shard
     - ``issue``
     - read slots for deltas and rereads, write-back slots, hazard detection
   * - shard
     - ``book_sram``
     - wrapper around ``fakeram7_64x256``, four instances
   * - shard
     - ``conflate``
     - dirty marks per instrument (top) and per instrument and side (top
       five), reread scanner
   * - shard
     - ``tier_out``
     - tier buffers (``tier_fifo``), order floors, tier drop
   * - top
     - ``clock_reset``
     - clock divider, root clock gates, reset synchronizers
   * - top
     - ``ingress``
     - ingress register, order tag, shard select, eight credit counters,
       broadcast bus, resync markers
   * - top
     - ``merge``
     - one instance per feed with arrival and input registers, tag
       comparison, 8:1 select, age check and a feed output stage of two
       entries
   * - top
     - ``axi_regs``
     - AXI4-Lite slave on ``axi_clk``, identity, control, counters and error
       capture

Memories
--------

Each shard holds the 64 instruments whose bits 2:0 equal its index, in four
``fakeram7_64x256`` macros (33.25 x 46.8 um, single port, 64 words of 256
bits) addressed by instrument bits 8:3.

.. list-table::
   :header-rows: 1

   * - Instance
     - Word holds
   * - ``u_bid_lo``
     - bid levels 0 to 3
   * - ``u_bid_hi``
     - bid levels 4 to 7
   * - ``u_ask_lo``
     - ask levels 0 to 3
   * - ``u_ask_hi``
     - ask levels 4 to 7

Level k of a word (k = 0 to 3) holds its price in bits 64k+31 to 64k and its
quantity in bits 64k+63 to 64k+32. An empty level has quantity zero. A delta
reads the two words of its side and the ``lo`` word of the other side, which
gives the best level of both sides for the top record. A reread reads the
words that its dirty tiers need, up to all four. The write-back writes the
two words of the delta's side. Each shard keeps one ever-written bit per
instrument and side (128 flip-flops, cleared by reset), so the SRAM contents
never need clearing. The macro has a typical-only timing view, so every SRAM
timing figure is an estimate.

Sizes
-----

The sizes that the interface names are set in rtl/dragontail_pkg.sv. If you change one there, derive its margin below
again.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Set by
   * - ``QUEUE_DEPTH``
     - 5
     - shard area within 4 to 16, and the throughput goal
   * - ``TIER_DEPTH``
     - 5
     - runs of eight deltas on one shard, with two more places at the merge
       input
   * - ``REREAD_WAIT``
     - 8
     - one read slot in nine for rereads
   * - ``TAG_WIDTH``
     - 16
     - age limit and spine wires
   * - age limit
     - 2^14 accepted deltas
     - 2^(``TAG_WIDTH`` - 2)
   * - ``SHARD_CHAINS``, ``TOP_CHAINS``
     - 4, 8
     - 40 scan chains

Delta queue
~~~~~~~~~~~

``QUEUE_DEPTH`` is 5. The rule is the depth within 4 to 16 that brings the
shard nearest its cell estimate, but a depth of 4 misses the throughput goal:
with runs of eight deltas per shard the bench's ``+test=rotation`` reached 800
deltas per 1,000 cycles at depth 4 and 1,000 at depths 5 to 8. Because a
delta waits in the ingress register when its shard has no credit, a short
queue blocks deltas for every other shard too. Depth 5 is therefore the
smallest depth, and the one nearest the estimate, that meets the goal. The
cell counts before and after are recorded in runs/.

Record buffers
~~~~~~~~~~~~~~

Each tier of each shard holds up to seven finished records ahead of the
merge while its feed is stalled: five in the shard's tier buffer
(``TIER_DEPTH``), whose head drives the port, and two in the merge. While the
feed takes records the merge holds a third record of the shard, eight in
all, which covers the cycle that the arrival register adds. A third record
taken just before a stall is kept through it, and the output stage below
gives the exact condition. The number comes from runs of eight deltas on one
shard, each run on another shard, while the merge keeps tag order.

The offered load of one delta per cycle equals the feeds' capacity, so any
early delay leaves a backlog that never drains, and every shard's run is
queued before its turn at the merge comes. A shard finishes one record every
two cycles, and a delta whose record has no place cannot start, because the
full-depth tier never drops. With P places filled before its turn, the shard
must finish record P + i by turn start + P + i, while the record needs about
2i + 6 cycles: the freed place is seen one cycle late, the read slot, two
pipeline stages, the buffer and the merge's input register. That asks for P
of at least 7. The bench measured 727 deltas per 1,000 cycles with five
places, 900 with six and 1,000 with seven (``+test=rotation``). The arrival
register adds one cycle to every record, and the third place at the merge
makes up for it (``+test=rotation`` still gives 1,000 per 1,000 cycles). The shallow
tiers get the same depth, since they must not conflate while their feeds are
ready.

The merge holds three registers per shard, which form a queue:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads from
     - Job
   * - arrival
     - the shard's tier port
     - takes every record at the shard's pins, with nothing but the load
   * - spare
     - arrival
     - holds a record while the front is held
   * - front
     - spare, else arrival
     - is compared and sent

The ready to the shard comes from a flop rather than from the merge's select,
to keep the select off the trip to the shard. It is high while the three
registers will hold at most one record after the edge, or two when the feed
was ready at the previous edge. The arrival register is never full while the
shard is ready, and one shard can send on consecutive cycles. With one
register a shard could send only every second cycle, and random traffic, in
which one delta in eight follows another on the same shard, would lose about
one cycle in nine.

The order of the fronts is registered. Each pair's order for the next edge
is computed from two keys per shard, one for a front that stays and one for
a front that is popped, and the head selects between them. The sending cycle
then holds only the head pick and the 8:1 select. Comparing the registered
fronts in the same cycle missed setup by 251.5 ps at placement (run top-3),
and the registered order costs about 4,400 cells over the three merges.

Every key comes from the merge's own registers: the front, the spare, the
arrival register and a floor registered beside the pins. A record therefore
reaches the comparison one edge after it arrives and can be sent one edge
later, which adds one cycle of latency. When the keys took the arriving tag
and floor straight from the ports, the top's part of every tier output path
was 834 to 961 ps against its budget of 720 ps, and flat timing missed setup
by 61.3 ps (doc/budgets.rst). Now a port reaches only the arrival
registers, the first floor registers and, through a few gates, the valid
bits and the ready. While a record waits in the arrival register the shard's
front is its floor, which is at or before the record.

The floors are registered twice, so the front's floor lags the shard by two
edges. That is safe because a floor only moves to a newer tag, or appears
with the newest tag, or leaves with its record, and a record with a newer
tag needs at least five edges to reach a front. The first floor registers
run on the free clock, since a gate for them would take its enable from the
port. The arrival register's gate opens while the shard is ready and had a
valid floor on the previous edge, both from flops. A shard holds or makes a
record on a tier only while its floor there is valid, and an assertion in
the merge checks that every record finds that gate open.

The merge ends in an output stage of two entries with a read slot and a
count. The feed's ready arrives late from the east pins, and the root gates
of the merge's registers are clocked about 200 ps ahead of those registers.
Where the ready reached the gates' enables, run top-10 missed setup at SS by
49.5 ps. The port shows the entry under the read slot, and a transfer only
moves the read slot and the count. A record enters the stage when the count
is zero, or when it is one and the feed was ready at the previous edge. That
decision is held in a flop, so neither a gate's enable nor the load of a wide
register depends on the ready. The stage adds no cycle of latency. With a
backlog the feed takes a record in every cycle in which it is ready, except
once after a stall that leaves one record in the stage. That record leaves
at the first edge with the ready high, but nothing can enter at that edge,
because the ready was low at the edge before. The next edge therefore finds
the port empty, so with the ready high from then on N records leave in N + 1
edges, or in N + 2 edges when all of them come from one shard and number four
or more. The merge then holds that shard's front and spare, its ready to the
shard is still low at that first edge, and the shard's next record reaches
the front only after the front has emptied. A stall that leaves two records
in the stage loses no cycle. A resync keeps the record on the port and drops
the entry behind it.

The stage and the shards' ready both see the feed's ready through a flop, so
a stall reaches them late. Take s as the first edge at which the feed's
ready is low. The stage takes a second record only at edge s, when it holds
one record and another reaches the head. A shard takes a third place at the
merge only at edge s or s + 1, when a record reaches it while it already
holds two. A feed that stalls while the merge holds no record of the tier
therefore keeps one record in the stage and two places per shard, and the
full-depth path ahead of it keeps its depth of seven records per shard plus
the one on the port. Records that reach the merge before edge s can add a
third place, a second record in the stage, or both. The table gives the
depth for one shard whose records reach the merge on consecutive cycles from
idle with the feed ready, as the merge output bench drives them, where f is
the edge that loads its first record into the stage. A shard that streams
from idle finishes one record every two cycles, and it keeps eight records
(five in its tier buffer, two at the merge and one in the stage) whatever the
stall's phase.

.. list-table::
   :header-rows: 1

   * - Edge s
     - Records of the shard at the merge
     - Records in the stage
   * - f - 1 or earlier
     - 2
     - 1
   * - f
     - 3
     - 1
   * - f + 1 or later
     - 3
     - 2

In the last row the shard holds ten finished records on the full-depth
path: five in its tier buffer, three at the merge and two in the stage. The
figures come from the merge output bench (``make check-merge-output``, case
``depth by stall phase``, s from f - 3 to f + 2, seeds 1 to 3), which runs
the top-of-book and full-depth merges side by side on the same shard ports.

Rereads
~~~~~~~

A dirty mark that has waited through ``REREAD_WAIT`` = 8 delta slots takes
the next read slot, so a saturated shard with marks gives one slot in nine to
rereads. With all 64 instruments of a shard dirty, the rereads span
64 x 9 = 576 read slots, or 1,152 cycles (1.44 us). The records that the shard
holds on the tier leave first and each republish then passes the pipeline, so
the last one reaches the port later, within the bound that the interface
gives (Order of the feeds). A larger value would keep more of the shard's
rate but leave books stale for longer.

Order tag and age limit
~~~~~~~~~~~~~~~~~~~~~~~

Tags are compared by their distance behind the newest tag, which is exact
for every live tag less than 2^16 deltas old. The age limit of 2^14 = 16,384
accepted deltas keeps every live tag within a quarter of that range, so the
comparison stays exact while a tier drop takes effect. At one delta per
cycle a shallow feed must stall for 20.5 us (16,384 x 1.25 ns) before it is
resynchronized. The full-depth tier never comes near the limit, because its
stall stops ingress once the queues are full. Each further tag bit would
cost six wires per shard (three tags and three floors) on the spine.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - port on the south edge
     - 1.25 ns in ``func``, 10 ns in ``shift``
     - top flops, shard clock pins, SRAM clock pins
   * - ``axi_clk``
     - phase register and clock gate on ``clk`` at the root, divide by two
     - 2.5 ns in ``func``
     - ``axi_regs``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.25 ns, ``axi_clk`` at 2.5 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 10 ns, every clock gate forced open, so ``axi_regs`` also
       shifts on ``clk``

Clock gates are ``ICGx1_ASAP7_75t_R`` behind rtl/clock_gate.sv, with
``scan_mode`` on the test enable. Reset forces every clock gate open, at the
top and in the shards, so a gated branch sees the reset.

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each
passes a two-flop synchronizer with asynchronous assertion and then two plain
flops on its own clock (rtl/reset_sync.sv), so both edges reach the rest of
the logic synchronously. Every other flop has a synchronous reset or none,
since ASAP7 has no scan flop with an asynchronous reset. The top registers
the core reset once more and sends it to the shards as ``rst``. The core
reset therefore asserts at the second edge after ``rst_n`` falls and
releases at the fourth edge after it rises, and ``rst`` follows one edge
later. A shard's ``rst`` therefore lasts two cycles longer than the
``rst_n`` pulse, so the minimum ``rst_n`` length of 8 cycles gives the shard
more than its 4. The shard registers ``rst`` once more before any of its
logic, since the port's budget left the issue stage too little of the cycle
(run route-2), so it acts one edge after its pin. Ingress sends a shard its
first delta no earlier than the third edge after the core reset releases,
which that register still meets. The minimum lengths and what each reset
does alone are given in the interface (Resets).

The divider's phase register is cleared only while both resets are asserted,
and only after the AXI domain's reset has acted. The divider keeps an 8-bit
shift record on ``clk`` of each reset's ``clk`` copy and clears the phase
once both records are full, which holds at least four ``axi_clk`` edges of
the AXI reset, one more than the slave's synchronous reset needs. A clock
stopped any earlier would freeze the slave outside reset. The slave's reset
is the OR of the ``clk`` and ``axi_clk`` copies of ``s_axi_aresetn``, so every
``axi_clk`` edge from the second ``clk`` edge of the reset on resets it,
whatever its own synchronizer held at power-up, and its release comes from
the ``axi_clk`` copy alone. The records run on ``clk``, so an unknown
``axi_clk`` in a four-state run cannot hold the phase unknown. Since the
records have no asynchronous reset, 4 of the 8,388,608 power-up states of
these registers (those of a divider that has already stopped) still stop
``axi_clk`` before the slave's reset (tests/xreset/power_up.py, against 306
of 4,096 with a single 5-bit record). The phase
leaves the subsystem on ``axi_phase``. Counters and error capture run on
``clk``, and ``axi_regs`` reads them over the synchronous path between the
two clocks.

The AXI synchronizer also gives the slave a clear, the inverse of
``second_n`` AND ``active_n``, which holds its five handshake outputs low.
It asserts as the pin falls, through the asynchronous clear of
``second_n``, and releases with the slave's reset, because ``active_n`` rises
two ``axi_clk`` edges after ``second_n``. The registers behind the outputs
are therefore reset before the clear lets them through, and the readies
rise at the fifth ``axi_clk`` edge after the release. The clear gates the
outputs only. ``aw_accept``, ``busy`` and every other term read the
registers, so no flop samples the asynchronous clear and no flop gains an
asynchronous pin. The ``clk`` copy of the reset is kept out of the clear,
so the output paths stay on ``axi_clk``. The cost is 7 cells in synthesis
(57,346 to 57,353 standard cells, run reset-3).

The path from ``s_axi_aresetn`` through the clear arc of ``second_n`` to the
five outputs is timed in function. The timer leaves clear arcs out by
default, so constraints/dragontail_func.sdc turns them on. The path then
falls under the reset ports' bound of one ``clk`` period (1250 ps), from
which the 1000 ps AXI output delay is taken, leaving 250 ps from pin to
port. The outputs are then low at the master's flops within one ``clk``
period of the fall. Only the fall is timed, since the release reaches the
outputs through the synchronizer as an ``axi_clk`` path. The same setting
gives the top's timing view its arc from ``s_axi_aresetn`` to these outputs.
In shift the arcs stay off, because the pin is held high there. On the
synthesized netlist the path takes 232.4 ps at SS and 154.8 ps at TT, with
the constraints' derates and no wires (run reset-3). Most of it is the
115 ps from the pin through the clear of ``second_n``, so the placed top has
only 17.6 ps at SS for wires to the five ports.

Because ``s_axi_aresetn`` is held high in shift and capture, scan cannot test
stuck-at faults on the path from the pin to the outputs or on the
``second_n`` input of the clear gates. Any fault coverage figure must count
them as untestable. The crossing check of sign-off judges structure only.
The pin still reaches only ``first_n`` and ``second_n``, and ``second_n``, the
last stage, may feed any logic, so the check cannot show that the clear is
safe. That rests on the four-state reset bench in tests/xreset, with its
stopped-clock and mid-transfer cases, and on the release orders of
tests/xreset/power_up.py.

From power-up, in the states in which the divider stops before the slave's
first reset edge, the slave may not be reset at the first one or two
``axi_clk`` edges after the restart when ``s_axi_aresetn`` is released first
or together with ``rst_n``. The clear keeps the outputs low there, but a
write that the slave's power-up state holds can still take effect, and the
core may leave its own reset before the slave's first reset edge. The core
therefore reads the slave's ``CONTROL`` and clears through a mask on
``clk``, ``axi_settling`` in ``clock_reset``, which holds them at their
reset values (``INGRESS_ENABLE`` set, no clear) from the second ``clk`` edge
at which the ``clk`` copy of the AXI reset is asserted until eight ``clk``
edges after it releases. The slave takes its first reset edge no later than
six ``clk`` edges after that release, so it has been reset before the mask
lets its controls through. A running slave takes its first reset edge at one
of the two ``clk`` edges after the copy asserts, so a ``CONTROL`` write that
takes effect before that edge still acts on the core as usual. The mask is an
8-bit shift register without reset, loaded at every ``clk`` edge at which the
copy has been asserted for two edges, and it changes nothing after a reset of
``rst_n`` alone.

Floorplan
---------

Shard
~~~~~

The shard is a 2:1 rectangle standing upright, with every signal pin and its
clock pin on the short bottom edge, which faces the spine. Its size follows
from the cell estimate at 54% starting utilization, counting the standard
cells and the four SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area
   * - standard cells (estimate)
     - 25,000 cells x 10 sites x 0.054 x 0.270 um
     - 3,645 um²
   * - SRAMs
     - 4 x 33.25 x 46.8 um
     - 6,224 um²
   * - core at 54%
     - 9,869 um² / 0.54
     - 18,276 um²
   * - outline
     - 1,770 sites x 708 rows, 95.58 x 191.16 um
     - 18,271 um² (54.0%)

The typical cell of ten sites (0.1458 um²) is taken from the estimate of
25,000 cells per shard, for a mix with about one flop in four (a
``DFFHQNx1`` is 20 sites) and logic cells of four to nine sites. It is an
estimate until the first synthesis replaces it, and the outline is derived
again from that area. Outside the SRAMs the standard cells fill about 30% of
the area (3,645 of 12,047 um²), which leaves room for the SRAM pin escapes
and the 972 pins on the bottom edge.

The four SRAMs fill the far half as two columns against the side edges, each
two macros high (93.6 of 95.58 um). The columns are mirrored so that the M4
pins of all four face the datapath column of 95.58 - 2 x 33.25 = 29.08 um
between them, which holds ``level_update``. In each column the lower macro
keeps its clock and control pins at its top, and the upper macro is flipped
to keep them at its bottom, so all four clock pins meet about 144 um above
the pin edge. The orientations are R0 (lower) and MX (upper) in the east
column, and MY and R180 in the west column. The queue, issue, conflation and
tier outputs sit in the near half beside the pins.

Subsystem
~~~~~~~~~

The shards stand in two rows of four with a horizontal spine between them.
Shards 0 to 3 form the north row (R0, pins down) and shards 4 to 7 the south
row (MX, pins up), west to east, so shard n and shard n+4 share a column and
face each other across the spine. The channels between shards in a row are
12 um wide and hold no logic, except the clock repeaters in the middle
channel of the south row. The spine holds the top logic: ``ingress`` at its
west end, ``merge``, ``axi_regs`` and the clock root at its centre, and the
feed output registers at its east end. A border of 8.8 um keeps the shards
off the die edge.

.. list-table::
   :header-rows: 1

   * - Direction
     - Arithmetic
     - Size
   * - width
     - 4 x 95.58 + 3 x 12 + 2 x 8.8 um
     - 435.9 um
   * - height
     - 2 x 191.16 + 135 + 2 x 8.8 um
     - 534.9 um

The die is therefore about 436 x 535 um (estimate, from the shard outline).
The spine height of 135 um comes from the wire count below. The global-route
congestion of the first top-level placement sets its final value.

Spine wiring
~~~~~~~~~~~~

The busiest cut crosses the spine just east of the merge. There the returns
of the four eastern shards (2, 3, 6 and 7) run west to the merge, and the
feed bundle and the broadcast bus run east. A shard returns 704 record bits
(192 + 384 + 128), three 16-bit tags, three valids and three readies, and
three 16-bit floors with their valid bits, 809 bits in all. The merge does
not use the 51 bits of the records' zero fields, so those pins stay
unconnected and 758 wires, about 760, run from each shard.

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - returns of shards 2, 3, 6 and 7
     - 4 x 758 = 3,032
   * - feed bundle to the east end (704 data, three valids, three readies)
     - 710
   * - broadcast bus (128 data, 16 tag, sequence error, two marker bits)
     - 147
   * - valid and credit of each eastern shard
     - 8
   * - tier resync, ``rst``, ``scan_mode``, ``scan_en`` and 32 chain wires
     - 37
   * - total
     - 3,934

The spine's wires run east to west on the horizontal layers. The track
pitches are those of the platform's ``make_tracks``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track pitch
     - Tracks in 135 um
   * - M2
     - seven tracks per 0.270 um row
     - 3,500
   * - M4
     - 0.048 um
     - 2,812
   * - M6
     - 0.064 um
     - 2,109
   * - total
     -
     - 8,421

The global router keeps 25% of every layer free (the platform's layer
adjustment), which leaves 6,316 tracks. The cut takes 62% of them, and about
2,400 remain for the merge's own wiring and the local wiring of the spine's
cells. A 100 um spine would give 4,678 usable tracks and leave the cut at
84% before the merge's own wiring. The vertical layers M3, M5 and M7 carry
the taps from the spine into each column.

Pins
~~~~

A shard has 161 inputs and 811 outputs, 972 pins on its 95.58 um bottom edge.
Spread over M3 and M5, 486 on each, they fall about every fifth M3 track and
every fourth M5 track. The delta bus and ``dlt_credit`` pins lie within 24 um
of the shard's west side, because ingress lies west of every shard and the
shard port budgets depend on it. The clock pin sits at the middle of the
edge.

The subsystem has ingress (130 pins) on its west edge and the feeds (710
pins) on its east edge, both within the spine's 135 um on M4 and M6. The
AXI4-Lite, clock, reset, ``axi_phase`` and test pins, 192 in all, are on the
south edge below the middle channel of the south row. They are spread over
M3, M5 and M7 and climb that channel to the spine. Its 12 um give them about
580 usable vertical tracks. The ports and their budgets are listed in
the integration notes (doc/integration.rst).

Clock tree
----------

One core tree starts at ``clk`` on the south edge and climbs the middle
south channel to the root at the spine centre. The root drives the divider's
gate, the root gates of the top's register groups, and a trunk along the
spine centre that taps once per column between the two facing shard clock
pins. Each shard has its own tree from its pin, with a root gate for
everything but its queue control, so an idle shard stops its clock. Clock
buffers and gates are LVT, so the ICG behind the wrapper is taken in its LVT
variant when the tree is built. The top's clock runs on M6 and M7 and the
shard's on M5 and M6, at double width and spacing.

The farthest sinks are the SRAM clock pins of the corner shards.

.. list-table::
   :header-rows: 1

   * - Segment
     - Wire
     - Level
   * - ``clk`` pin up the middle south channel to the root
     - 268 um
     - top
   * - trunk from the root to an outer column tap
     - 161 um
     - top
   * - tap to the shard clock pin
     - 68 um
     - top
   * - shard pin to the far SRAM clock pin
     - 159 um
     - shard
   * - total
     - 655 um
     -

A hand estimate at SS with LVT ``BUFx8`` repeaters (about 25 ps and 0.65 kΩ
each) gives about 0.75 ps per um at the platform's default clock RC. On M6 or
M7 at double width and spacing, with about 0.006 kΩ and 0.2 fF per um assumed,
it gives about 0.38 ps per um. At the default RC the path would take about
720 ps with its gates, over the limit of 595 ps. On the planned layers the
top's 497 um cost about 190 ps of wire and about 120 ps of root driver, gates
and tap buffers, about 310 ps in all. The shard's 159 um on M5 and M6 (about
0.45 ps per um) cost about 70 ps, and its root gate and three levels of
buffers to about 6,000 flops and four SRAM pins about 130 ps. The whole path
is therefore about 510 ps, 85 ps inside the limit. All of these are
estimates, and a trial tree on the first floorplan confirms the split before
routing.

.. list-table::
   :header-rows: 1

   * - Budget
     - Shard
     - Top
     - Limit
   * - insertion at SS
     - about 200 ps, pin to every sink
     - the rest, at most 395 ps to each shard pin
     - 595 ps, 714 ps on ``axi_clk``
   * - skew
     - 50 ps among its flops and SRAM pins
     - 50 ps among the shard sinks and the top's own sinks
     - 100 ps

The shard's insertion from its pin to its sinks is measured at the shard
level and written into its Liberty view as the sink delay of its clock pin.
The top tree reads that delay and balances the eight shard pins early by it,
with the same value for all eight copies. The top's own flops and the
``axi_clk`` sinks are balanced to the same total as the shard sinks, which
keeps ``axi_clk`` far inside its limit. Hold is closed flat between the top
and every shard with 5% OCV, at SS and at FF.

The trees as built split differently. The routed shard takes 303 ps at SS
from its pin to its latest sink (run route-1), with 92 ps to its root gate
and four buffer levels below it, and 51 ps of skew. The top's tree reached its
shard pins at about 304 to 311 ps (run top-4), so the total came to about
610 ps, 15 ps over the limit. The shard's share is now taken as 300 ps and
the top's as at most 295 ps to each shard pin, which the top's tree does not
meet yet.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - shard
     - M1, M2
     - rails along every row
   * - shard
     - M5
     - vertical straps, also over each SRAM down to its M4 supply pins
   * - shard
     - M6
     - horizontal straps, which are the shard's supply pins
   * - top
     - M1, M2, M5
     - rails and straps for the spine's cells, with no M6 straps, so the
       spine keeps its horizontal tracks for signals
   * - top
     - M7
     - vertical straps over the shards and the spine, joined to the shards'
       M6 pins
   * - top
     - M8, M9
     - mesh fed from flip-chip bumps over the subsystem, VDD and VSS each on
       a 50 um pitch

Static IR drop is shared out between the levels, because their drops add.
The shard's sign-off feeds its nets at its M6 pins, and the top's feeds them
at the bumps, with each shard drawing its current at its pins. The power
corner is SS at 0.63 V, and every SRAM is taken at 3 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Current carried (estimate)
   * - shard
     - 1.0%
     - 6.3 mV
     - 24 mA, from 12 mW of SRAMs and about 3 mW of cells
   * - top
     - 2.0%
     - 12.6 mV
     - 192 mA, from 96 mW of SRAMs and up to 25 mW of cells
   * - total
     - 3.0%
     - 18.9 mV
     -

The cell power is the estimate of 15 to 25 mW at full load for the whole
subsystem, shared by cell count. The top takes two thirds of the allowance
because it carries every shard's current and its own through the mesh and
the M7 straps, while a shard's grid carries only its own current over one
strap pitch. An SRAM draws its 4.8 mA in one place, which is why the shard's
M5 straps run over every macro.

Scan chains
-----------

Full scan uses 40 chains, each with one bit of ``scan_in`` and ``scan_out``.
Bits 31:0 pass through the shards, four chains per shard (shard n on bits
4n+3 to 4n), and bits 39:32 are the top's own eight chains. The chains are
stitched after placement, each within one shard or one part of the spine.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chains
     - Flops per chain (estimate)
   * - shard
     - about 6,000
     - 4
     - about 1,500
   * - top
     - about 8,000
     - 8
     - about 1,000
   * - subsystem
     - about 56,000
     - 40
     - about 1,400 on average

Most of a shard's flops are its tier buffers (about 2,800), its delta queue
(about 1,200) and its pipeline and write-back registers. Most of the top's
are the merge input registers (about 6,000). At 100 MHz the longest chain
takes about 15 us per load. The first synthesis replaces these counts.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Judged by
   * - cells
     - shard about 37,000 at ``QUEUE_DEPTH`` 5 (limit 50,000), top about
       57,000 (limit 90,000), most of the top being the merges' three held
       records per shard that the throughput goal and the arrival cut need.
       Synthesis of 783f483 and 899c064 gave 36,799 and 57,354, and the
       estimates were corrected from 32,000 and 45,000 (first 25,000 and
       15,000)
     - synthesis
   * - outline
     - shard at most 19,630 um² (99.036 x 198.18 um), top at most 248,400
       um² (450.396 x 551.34 um), the outlines at RTL freeze
     - sign-off
   * - setup and hold uncertainty
     - 40 ps and 10 ps
     - SDC, sign-off
   * - OCV
     - 5% early and late, 10% on the SRAM macros because their view is
       typical only
     - SDC, sign-off
   * - clock
     - insertion and skew as in Clock tree
     - per-shard insertion and skew report
   * - SLVT share
     - at most 28% of cells per level, planned at most 10%, with no SLVT
       flop or clock cell, because SLVT leaks about 45 times RVT at SS and
       idle power must hold
     - own script
   * - hold buffers
     - under 10% of standard-cell area
     - own script
   * - idle power
     - standard cells at most 15% of full load, both at SS
     - own power script, idle and workload activity
   * - static IR drop
     - 1.0% in the shard, 2.0% at the top
     - sign-off
   * - routing
     - M1 to M6 in the shard, M1 to M7 at the top, M8 and M9 for power
     - sign-off
   * - latency
     - at most 10 cycles from ingress to any feed without contention
     - testbench figure
   * - throughput
     - one delta per cycle across shards, one per two cycles on one shard or
       instrument
     - testbench figures

The trips between the top and the shards each fit one cycle with their
logic. They set the shard port budgets, one set that holds at all eight
placements, which doc/budgets.rst derives. Inside the top, the merge's select
at E6 reaches the feed output registers at the east end over about 260 um of
wire, about 260 ps at the 1.0 ps per um used there (estimate), so it also
fits one cycle. The subsystem's port budgets are listed in the integration
notes.

Sign-off levels and status
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Configuration
     - Macros
   * - ``shard``
     - ``shard``
     - signoff/shard.toml
     - four ``fakeram7_64x256``
   * - ``dragontail``
     - ``dragontail``
     - signoff/dragontail.toml
     - eight ``shard`` instances ``u_shard0`` to ``u_shard7``, and the SRAMs
       inside them

The shard is signed off whole first, then the top with the shard as a
hardened block. Flat timing over both levels with extracted parasitics is
the project's own run. Release 1.1, ``make signoff`` at b77b508 on the
stages of two earlier runs at the same flow files, gives SIGNOFF PASS from
``signoff run --release`` at both levels, and flat timing passes at every
corner and mode (runs/release.rst). Release 1.0 at 1c35f05 missed flat hold
by 5.0 ps at FF between ``u_shard5`` and the merge.

RTL freeze
----------

The RTL is frozen at commit 54d18c7. Coverage and mutants pass at both
levels on it, with the shard-level floor bench answering the survivors that
the top-level bench cannot see. From there on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names
that reason. The changes since are listed with their reports in
runs/closure.rst: the shard's update and tier stages (setup of route-5),
the tier buffers' enables (the clock tree of run r1), the merge's arrival
registers (flat timing of route-5 and top-10) and the package constant for
the select copies (the top's netlist in CI). The outlines
at freeze (shard 99.036 x 198.18 um, top 450.396 x 551.34 um) are now
sign-off limits, so closure happens inside them.
