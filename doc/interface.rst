Dragontail-MDP interface
========================

Dragontail-MDP takes price-level deltas from the matching engine on one
128-bit valid/ready port, keeps eight price levels per side for 512
instruments, and publishes every change on three valid/ready feeds: top of
book, top five levels of one side, and full depth. This page gives what you
see at the ports and registers of the subsystem ``dragontail`` and of its
hardened partition ``shard``, fully enough to build a reference model and a
testbench from it.

Clocks and handshakes
---------------------

Every port but the AXI4-Lite slave is synchronous to the rising edge of
``clk`` (800 MHz). The AXI4-Lite slave is synchronous to ``axi_clk``, which is
``clk`` divided by two inside the subsystem. Every rising edge of ``axi_clk``
coincides with a rising edge of ``clk``. The output ``axi_phase`` is high in
the ``clk`` cycle that ends on a rising edge of ``axi_clk``, so a master that
runs on ``clk`` can align to it.

A transfer takes place on a rising edge at which both valid and ready are
high. Once an output valid is high it stays high, with its data unchanged,
until the transfer. The one exception is the AXI reset, which drops
``s_axi_bvalid`` and ``s_axi_rvalid`` without a transfer (see Resets). An
output ready may rise and fall at any time. Inputs follow the same rule as
seen from the other side, but the subsystem does not rely on it.

Ports of ``dragontail``
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycle that ends on an ``axi_clk`` rising edge
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``clk``
     - ingress handshake
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - delta record
   * - ``top_valid``, ``top_ready``
     - out, in
     - 1
     - ``clk``
     - top-of-book feed handshake
   * - ``top_data``
     - out
     - 192
     - ``clk``
     - top record
   * - ``t5_valid``, ``t5_ready``
     - out, in
     - 1
     - ``clk``
     - top-five feed handshake
   * - ``t5_data``
     - out
     - 384
     - ``clk``
     - top-five record
   * - ``fd_valid``, ``fd_ready``
     - out, in
     - 1
     - ``clk``
     - full-depth feed handshake
   * - ``fd_data``
     - out
     - 128
     - ``clk``
     - full-depth record
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in test
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - ``clk``
     - scan chains; bits 31:0 pass through the shards (four per shard,
       shard n on bits 4n+3 to 4n), bits 39:32 are the top's own chains

In the RTL, ``scan_out`` is driven low. Chains are stitched after placement.
Hold ``scan_mode`` and ``scan_en`` low in function.

Delta record (``in_data``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - sequence
     - the engine's sequence number
   * - 63:32
     - price
     - price in ticks, unsigned
   * - 95:64
     - quantity
     - quantity, unsigned; zero is not a valid quantity for add or change
   * - 104:96
     - instrument
     - 0 to 511; bits 98:96 select the shard, bits 104:99 the book inside it
   * - 111:105
     - reserved
     - ignored
   * - 112
     - side
     - 0 bid, 1 ask
   * - 114:113
     - action
     - 1 add, 2 change, 3 delete, 0 invalid
   * - 127:115
     - reserved
     - ignored

Books
-----

Each instrument has a bid book and an ask book of eight levels each. Level 0
is the best level. Bids are sorted by falling price and asks by rising price,
prices compared as unsigned numbers. A level holds a price and a quantity. A
quantity of zero marks an empty level, and an empty level also reads price
zero, but only occupied levels are matched against a delta's price. Occupied
levels always sit at the lowest indices, so a book with n levels occupies
levels 0 to n-1. After a core reset every book is empty.

A delta is applied to the book of its instrument and side as follows. A price
is "better" than another when it is higher on the bid side and lower on the
ask side. The level index ``p`` of an add is the number of occupied levels
with a better price. Checks are made in the order of the table, and the first
that matches decides.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
     - Book change
     - Level index
   * - action 0
     - 1, bad action
     - none
     - 0
   * - add or change with quantity 0
     - 2, bad quantity
     - none
     - 0
   * - add, price already in the book at level q
     - 3, duplicate price
     - none
     - q
   * - add, ``p`` = 8 (eight occupied levels, all better)
     - 5, beyond depth
     - none
     - 0
   * - add, ``p`` < 8
     - 0, applied
     - levels p to 6 move down one, level p takes the new price and
       quantity, the old level 7 is lost (``evicted`` = 1 if it was occupied)
     - p
   * - change or delete, price found at level q
     - 0, applied
     - change: level q takes the new quantity; delete: levels q+1 to 7 move up
       one and level 7 becomes empty. The quantity of a delete is ignored
     - q
   * - change or delete, price not found, eight occupied levels, price worse
       than level 7
     - 5, beyond depth
     - none
     - 0
   * - change or delete, price not found, any other case
     - 4, price not found
     - none
     - 0

The subsystem keeps the best eight levels only. A level that falls beyond the
eighth, by an add or by an eviction, is forgotten. When a delete leaves a
level of the engine's book newly inside the best eight, the engine
must send an add for it, and the subsystem publishes that add as an ordinary
change. Deltas for prices beyond the eighth level give status 5 and change
nothing, so they publish only a full-depth record.

Change class
------------

A delta with status 0 has change class 3 (top) when its level index is 0, 2
(top five) when it is 1 to 4, and 1 (full depth only) when it is 5 to 7. Any
other status gives class 0 (none). Every accepted delta gives exactly one
full-depth record. A delta of class 3 also gives one top record and one
top-five record of its side. A delta of class 2 also gives one top-five record
of its side.

Full-depth record (``fd_data``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - sequence
     - as received
   * - 63:32
     - price
     - as received
   * - 95:64
     - quantity
     - as received
   * - 104:96
     - instrument
     - as received
   * - 107:105
     - level
     - level index from the table above
   * - 110:108
     - status
     - 0 applied, 1 bad action, 2 bad quantity, 3 duplicate price, 4 price
       not found, 5 beyond depth
   * - 111
     - sequence error
     - the sequence did not rise (see below)
   * - 112
     - side
     - as received
   * - 114:113
     - action
     - as received
   * - 116:115
     - class
     - 0 none, 1 full depth, 2 top five, 3 top
   * - 117
     - evicted
     - an add pushed an occupied level 7 out of the book
   * - 127:118
     - zero
     -

The sequence of an accepted delta rises when (sequence minus the sequence of
the previous accepted delta) modulo 2^32 lies between 1 and 2^31 - 1. The
first delta after a core reset always rises. A delta whose sequence does not
rise is applied as usual. Its flag is set and ``SEQ_ERRORS`` counts it.

Top record (``top_data``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - sequence
     - the delta's, or the stamp of a republish
   * - 40:32
     - instrument
     -
   * - 41
     - republish
     - 1 for a republished record
   * - 42
     - bid valid
     - bid level 0 is occupied
   * - 43
     - ask valid
     - ask level 0 is occupied
   * - 63:44
     - zero
     -
   * - 95:64
     - bid price
     - bid level 0 (zero when empty)
   * - 127:96
     - bid quantity
     -
   * - 159:128
     - ask price
     - ask level 0 (zero when empty)
   * - 191:160
     - ask quantity
     -

Top-five record (``t5_data``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - sequence
     - the delta's, or the stamp of a republish
   * - 40:32
     - instrument
     -
   * - 41
     - side
     - 0 bid, 1 ask
   * - 42
     - republish
     - 1 for a republished record
   * - 63:43
     - zero
     -
   * - 64k+31 : 64k+0, k = 1 to 5
     - price of level k-1
     - zero when empty
   * - 64k+63 : 64k+32, k = 1 to 5
     - quantity of level k-1
     - zero when empty

Every record shows the book as it stands after its delta, or, for a
republish, after the delta whose sequence it carries.

Order of the feeds
------------------

Every accepted delta takes the next value of a 16-bit order tag, and the
records of one feed leave in the order of their deltas' tags. While the
engine's sequences rise, each feed is therefore in sequence order. A sequence
that does not rise keeps its place in arrival order. The full-depth feed
carries one record for every accepted delta, in exactly the order of
acceptance, and never drops a record.

The top and top-five feeds conflate while they stall. A record that cannot
move towards its feed because the buffers ahead of it are full is not kept.
Its instrument is marked dirty on that tier (top), or its instrument and side
(top five). A later record of the same instrument (and side) that does find
room clears the mark. The shard rereads each marked instrument in one of its
read slots and republishes the book as it then stands: one top record if the
instrument is dirty on the top tier, and one top-five record for each dirty
side. A republish carries ``republish`` = 1 and the stamp of the last delta
that its shard had started before the reread: that delta's sequence in the
record, and its tag for the order of the feed. So a republish never overtakes
a record of an older delta, nor follows one of a newer delta that had started
before it. A reread in the read slot after a delta of its instrument may repeat
that delta's record, with ``republish`` set.

A reread takes a read slot when the shard's queue is empty, when the delta at
the head of the queue cannot start because its full-depth buffer is full, or
when a dirty mark has waited through ``REREAD_WAIT`` = 8 delta slots, so that one slot in
nine goes to rereads while a shard with marks is saturated. The shard serves
dirty instruments in round-robin order. With all 64 instruments of a shard
dirty and its queue never empty, every dirty instrument has been republished
on the port within 1,160 ``clk`` cycles (1,161 on the top-five feed) after the
edge at which its feed's ready rises and stays high. The bound includes the
records of the tier that the shard holds, which leave first, and each
republish's trip from its read slot to the port. It assumes that no other
shard holds records of the tier and that the shard's deltas give no further
records of it.
A reread is started only for a tier whose buffer has room, and it serves only
the marks of the tiers that have room. While one shallow feed stays stalled
and the other becomes ready, the instruments dirty on the ready tier are
served in the same round-robin order within the same bound, and their marks
on the stalled tier stay set.

Each shard holds up to eight finished records per tier ahead of the feed's
output stage: five in the shard and three in the merge at the top. The
output stage holds up to two more, one of them on the port. The merge sees
the feed's ready through flops, so it takes a shard's third record only in
the first two cycles of a stall, and a second record into the output stage
only in the first. A feed that stalls while the merge holds no record of the
tier therefore keeps seven records per shard plus the one on the port. When
a stall begins while a shard's records reach the merge, that shard can keep
three in the merge and two in the output stage. In every case the tier
buffer in the shard decides which records a shallow tier conflates. This
lets the feeds run at one record per cycle when deltas come in runs of up to
eight on one shard, and lets one shard send on consecutive cycles.

Tier resync
~~~~~~~~~~~

A held record, or a republish stamp that a shard still owes, may fall at most
2^14 accepted deltas behind the newest tag. The limit does not apply to the
two records in the feed's output stage, the one on the port and the one
behind it. Both have passed every comparison of the merge, so their order is
settled, and neither starts a drop however far behind it falls. Beyond the
limit the top drops every held record of that tier that is not on the feed's
port, tells every shard to drop its own held records of the tier, and sends one
resync marker through every shard's delta queue. The marker takes one fresh
tag, and carries the sequence of the latest accepted delta. While ingress
sends the marker, ``in_ready`` is low for at least one cycle. When a shard
starts the marker, it marks every one of its instruments dirty on that tier
and takes the marker as its last started delta. Every book is therefore
republished once on the tier, with the marker's stamp or that of a later delta
of its shard, and the feed goes on in order. Records of the tier from deltas
that a shard starts between the drop and its marker are dropped too, and a
shard makes no reread on the tier and owes no stamp on it until its marker
starts. No new resync of a tier begins until every shard has started the last
marker of that tier. Records with equal stamps may leave in any order, and a
republish may repeat the contents of a record with the same stamp. ``TOP_RESYNCS`` and ``T5_RESYNCS`` count the
drops.

The full-depth feed never drops, and a marker gives no full-depth record.
When it stalls, the shards stop starting deltas, their queues fill, and
``in_ready`` falls.

Throughput and latency
----------------------

With every feed ready, the subsystem accepts one delta per cycle while
consecutive deltas spread over the shards, and one delta every two cycles when
they all go to one shard or to one instrument. A delta that finds its shard
idle appears on the full-depth feed seven cycles after the edge at which it
was accepted, and on the other feeds in the same cycle. No delta takes more than
ten cycles without contention.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Deltas on one instrument, same side, in consecutive read slots
     - The second sees the book after the first.
   * - Deltas on one instrument, other side, in consecutive read slots
     - The second sees the first's side as updated; its top record shows both.
   * - A delta and a reread of the same instrument
     - In the order of their read slots; the reread shows the book after
       every delta started before it.
   * - A held record and a newer change of its instrument
     - The held record leaves as it is; the newer change leaves after it, or
       marks the instrument dirty and is republished later.
   * - A stall and a tier resync
     - The record on a feed's port still leaves when ready rises; everything
       behind it on that tier is dropped and republished.
   * - A counter clear and an event
     - The event is lost when it falls on one of the two ``clk`` edges at
       which the clear acts (see ``CONTROL``).
   * - AXI write and read of one register
     - The slave handles one request at a time. A request waits from the
       ``axi_clk`` edge that accepts its last beat until no response is
       waiting on ``s_axi_bvalid`` or ``s_axi_rvalid``. When a write (both
       address and data) and a read are both waiting, the write goes first,
       so the read returns the new value.
   * - AXI write address and write data
     - May arrive in either order or together; the write takes place once
       both have arrived.
   * - AXI reset and a write whose address and data were both accepted
     - If no earlier response was waiting on ``s_axi_bvalid`` or
       ``s_axi_rvalid`` when ``s_axi_aresetn`` fell, the write takes effect
       before the reset acts, without a response. A clear in it acts as
       usual, and ``INGRESS_ENABLE`` holds the written value until the reset
       sets ``CONTROL`` one ``axi_clk`` edge later. Otherwise the write is
       aborted.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2. Bits 1:0 are ignored. Reads of
an unmapped address return zero with ``SLVERR`` (2). Writes to an unmapped
address are ignored and answered with ``SLVERR``. Writes to read-only
registers are ignored and answered with ``OKAY``. ``wstrb`` bit 0 enables
writes to the bits of ``CONTROL``, and the other strobe bits are ignored. The
bits of ``CONTROL`` and ``STATUS`` that the table does not name read as zero,
and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4454_0100
     - identity and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``INGRESS_ENABLE``; bit 1 ``COUNTER_CLEAR`` and bit 2
       ``ERROR_CLEAR`` act when written as 1 and read as 0
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 ``CORE_ACTIVE``, the core is out of reset
   * - 0x010
     - ``ACCEPTED``
     - RO
     - 0
     - deltas accepted on ``in_*``
   * - 0x014
     - ``FD_RECORDS``
     - RO
     - 0
     - transfers on ``fd_*``
   * - 0x018
     - ``TOP_RECORDS``
     - RO
     - 0
     - transfers on ``top_*``
   * - 0x01C
     - ``T5_RECORDS``
     - RO
     - 0
     - transfers on ``t5_*``
   * - 0x020
     - ``SEQ_ERRORS``
     - RO
     - 0
     - accepted deltas whose sequence did not rise, each counted at the edge
       that accepts it
   * - 0x024
     - ``REJECTED``
     - RO
     - 0
     - full-depth transfers with status 1 to 4
   * - 0x028
     - ``TOP_RESYNCS``
     - RO
     - 0
     - top-tier drops, each counted no later than ``in_ready`` falls for its
       marker
   * - 0x02C
     - ``T5_RESYNCS``
     - RO
     - 0
     - top-five-tier drops, each counted no later than ``in_ready`` falls for
       its marker
   * - 0x030
     - ``ERROR_INFO``
     - RO
     - 0
     - the first full-depth transfer with status 1 to 4 since reset or
       ``ERROR_CLEAR``: bit 31 captured, bits 24:16 instrument, bits 2:0
       status. Zero while nothing is captured.
   * - 0x034
     - ``ERROR_SEQ``
     - RO
     - 0
     - that transfer's sequence, zero while nothing is captured

Counters are 32 bits wide and wrap. They count on ``clk`` and are reset by the
core reset. ``CONTROL`` is reset by the AXI reset.

A write takes effect at the ``axi_clk`` edge at which ``bvalid`` rises. A
clear acts at the two ``clk`` edges that follow that edge; an event at one of
those two edges is not counted. With ``INGRESS_ENABLE`` written to 0,
``in_ready`` is low at the second ``clk`` edge after that edge and later. A
read returns the value that the register held just before the ``axi_clk`` edge
at which ``rvalid`` rises.

Resets
------

Both resets are asynchronous at their pins. Each passes through a two-flop
synchronizer and then two plain flops on its own clock, so both edges of the
reset inside the subsystem are synchronous.

A reset has acted from the fifth edge of its own clock after its pin falls
(``clk`` for ``rst_n``, ``axi_clk`` for ``s_axi_aresetn``). From that edge on,
the outputs of its side show the reset as the table gives it. Before that
edge, after power-up or in mid-traffic, those outputs are undefined and must
not be used, except for the AXI handshake outputs below.

The five handshake outputs of the slave (``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``)
are also cleared asynchronously. They fall with ``s_axi_aresetn``, are low
within one ``clk`` period of the fall, and stay low until the slave's reset
releases. This holds from power-up too, whatever the state of the rest of
the subsystem, as long as the pin is low. A pending ``s_axi_bvalid`` or
``s_axi_rvalid`` therefore falls without a transfer. A beat at the first
``axi_clk`` edge after the fall may still be taken inside the slave while
the port shows ready low. It has no effect, because the slave is reset from
the next edge. When the fall meets an ``axi_clk`` edge, a beat at that edge
may count as accepted before the fall.

The AXI master must be reset by ``s_axi_aresetn`` as well, as the AMBA AXI
and ACE Protocol Specification requires (section A3.1.2, Reset). It holds
``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` low while the pin is
low, raises them no earlier than the first ``axi_clk`` edge after the pin
rises, and ignores the slave's outputs while the pin is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n`` low
     - 8 ``clk`` cycles
     - Clears every book, queue, held record, tag, sequence history, counter
       and error capture. ``in_ready`` and every feed valid are low while it
       acts. ``axi_clk`` keeps running, and the AXI slave keeps working; a
       counter read during the reset returns zero.
   * - ``s_axi_aresetn`` low
     - 16 ``clk`` cycles (8 ``axi_clk`` cycles)
     - Aborts any AXI transaction without a response, apart from a write
       already accepted (see Requests that meet), and sets ``CONTROL`` to its
       reset value. The ready and valid outputs of the slave are low from
       the fall of the pin. Books, feeds and counters are not touched.
   * - both low
     - as above, together
     - As both alone. The divider's phase is cleared only while both are
       asserted, and only after the AXI reset has acted, so ``axi_clk``
       keeps running until the AXI slave is in reset, stops then, and starts
       again with a known phase.

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` rises, ``in_ready`` rises within 8 ``clk`` cycles. After
``s_axi_aresetn`` rises, the slave's readies are low at least at the first
five ``axi_clk`` edges, so a request can be accepted from the sixth edge on
(the seventh when the rise meets the first edge), and the slave accepts a
request within 8 ``axi_clk`` cycles. Reset forces every clock gate open, so
gated registers are reset too.

Ports of ``shard``
------------------

A shard is one hardened partition that holds 64 books (the instruments whose
bits 2:0 equal its index). The eight copies ``u_shard0`` to ``u_shard7`` are
identical. Every port is synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, held for at least 4 cycles; the
       shard registers it, so it acts from the second edge after it rises
       and the shard takes transfers from the second edge after it falls
   * - ``dlt_valid``
     - in
     - 1
     - a delta or marker for this shard; the shard must have a credit
   * - ``dlt_data``
     - in
     - 128
     - the delta record; for a marker, bits 31:0 hold its sequence
   * - ``dlt_tag``
     - in
     - 16
     - order tag
   * - ``dlt_seq_error``
     - in
     - 1
     - the sequence did not rise
   * - ``dlt_marker``
     - in
     - 2
     - nonzero for a resync marker; bit 0 top tier, bit 1 top-five tier
   * - ``dlt_credit``
     - out
     - 1
     - one pulse for each queue entry freed; ``QUEUE_DEPTH`` credits after
       reset
   * - ``top_valid``, ``top_ready``, ``top_data``, ``top_tag``
     - out, in, out, out
     - 1, 1, 192, 16
     - top records
   * - ``t5_valid``, ``t5_ready``, ``t5_data``, ``t5_tag``
     - out, in, out, out
     - 1, 1, 384, 16
     - top-five records
   * - ``fd_valid``, ``fd_ready``, ``fd_data``, ``fd_tag``
     - out, in, out, out
     - 1, 1, 128, 16
     - full-depth records
   * - ``ord_top_floor``, ``ord_top_floor_valid``
     - out
     - 16, 1
     - lowest tag that the shard can still send on the top tier
   * - ``ord_t5_floor``, ``ord_t5_floor_valid``
     - out
     - 16, 1
     - the same for the top-five tier
   * - ``ord_fd_floor``, ``ord_fd_floor_valid``
     - out
     - 16, 1
     - the same for the full-depth tier
   * - ``ord_top_resync``, ``ord_t5_resync``
     - in
     - 1, 1
     - one-cycle pulse: drop the tier's held records, and drop its records
       until the marker starts
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Records on the shard's tier ports carry instrument bits 2:0 as zero. The
merge fills them in with the shard index.

A floor is valid while the shard holds or may still produce a record on that
tier: a record in its tier buffer, a delta or marker in its queue or pipeline,
or, on a shallow tier, a dirty mark or a reread in flight. The floor is the
tag of the oldest of these, where a dirty mark counts with the tag of the
shard's last started delta. While a resync of the tier is pending, its dirty
marks do not count, since the shard owes no stamp on the tier until the
marker starts. The merge sends the record with the lowest tag
among the shards' heads once no valid floor is lower, comparing tags by their
distance behind the newest tag.
