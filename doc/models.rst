Protocol models
===============

The merge and conflation rules of Dragontail-MDP and the issue pipeline of a
shard are checked as two small Murphi models before their RTL is relied on.
The first model follows messages between the shards and the merge. The second
follows one shard edge by edge. Rumur explores every reachable state of each
model at the sizes given below, so a rule that breaks in any interleaving of
deltas, stalls and resyncs is reported with a trace.

Running the models
------------------

You run the models with ``make model``, or with ``models/run.sh`` from the
repository root. The script needs Rumur and a C compiler. On Debian, install
Rumur with ``apt-get install rumur``.

For each model the script generates the verifier, compiles it with
``cc -O2 -mcx16``, runs it on four threads and prints one line with the verdict
and the number of states explored. The merge model runs twice, once with one
instrument per shard and once with both instruments on shard 0. The script then
builds six broken variants of the models with ``sed`` and expects each to stop
with a named error, which shows that the checks can fail. It fails when a model
reports an error, when a broken variant passes, when a variant no longer
applies to the model, when a verifier runs past five minutes, or when a tool is
missing. Logs and generated C are written to ``build/models``.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Verdict
   * - ``merge_conflate``
     - 983,498
     - about 28 s
     - no error
   * - ``merge_conflate_same_shard``, five deltas
     - 5,213,504
     - about 143 s
     - no error
   * - ``shard_pipeline``
     - 4,664,579
     - about 35 s
     - no error

Times are for three or four threads on a shared machine and vary with its load. The merge figures are from the arrival registers of commit 899c064 with four engine deltas.

Merge and conflation model
--------------------------

``models/merge_conflate.m`` holds the ingress tag counter, two shards with
their delta queues, their top and full-depth tier buffers, dirty marks and last
started delta, and the merge with its arrival and input registers and the two-entry
output stage of each feed, of which a resync keeps only the record on the port. The engine sends a bounded number of deltas and decides for each
whether it changes level 0 of its book. Each feed takes a record whenever the
model chooses, which covers every pattern of ready. The book of an instrument
is reduced to a version that counts the deltas that changed its level 0.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Shards
     - 2
     - 8
   * - Instruments
     - 2, one per shard or both on shard 0
     - 512
   * - Shallow tiers
     - top
     - top and top five
   * - Shard queue
     - 2
     - ``QUEUE_DEPTH`` = 8
   * - Tier buffer in the shard, per tier
     - 2
     - 4
   * - Tag width W
     - 3
     - 16
   * - Age limit, 2^(W-2)
     - 2
     - 2^14
   * - Engine deltas
     - 4
     - unbounded

The tag counter starts two below its wrap, so tags cross zero early in every
run. A 3-bit tag is used because the age limit must be reachable within the
delta budget. With W = 4, an age limit of 4 and six deltas the model also
holds (9,099,347 states), but the run takes about four minutes, too close to
the five-minute limit for ``make model``. The merge's arrival registers took
the run with five deltas to 13,114,079 states and 485 s, so the engine now
sends four. The run with every instrument on one shard and the broken variant
that resyncs while a marker is owed keep five, which they need to reach the
wait for a lower floor and the owed marker. Other patterns that need a fifth delta in flight, such as a full queue
on both shards with a record in every merge register, are no longer reached.
The model checks the following properties.

* The full-depth feed carries every accepted delta exactly once, in order of
  acceptance.
* The top feed leaves in tag order, and the stamps of one instrument rise
  strictly, so no record is repeated.
* Every top record shows the book after exactly the deltas of its instrument
  up to its stamp.
* Every tag that the merge still compares lies within one tag period of the
  newest tag.
* When nothing is in flight, the last top record of each instrument shows its
  current book.
* From every reachable state the traffic can end with nothing in flight (a
  Rumur liveness property), and no state is stuck before that.
* A shard never receives a marker while it is not dropping, and never a
  resync pulse while it still waits for a marker.

The model leaves out the top-five tier, the engine's sequence numbers and the
shard pipeline. A delta starts and builds its records in one step, and a
reread may take place whenever an instrument is marked and its tier buffer has
room, which includes every slot that the ``REREAD_WAIT`` and round-robin rules
allow. A delta enters its shard queue in the step in which it is accepted.

Shard pipeline model
--------------------

``models/shard_pipeline.m`` holds one shard with two instruments. It keeps
both sides of each book in four SRAM macros, the ever-written bits, the queue,
the dirty marks of both shallow tiers, the round-robin pointer, the
``REREAD_WAIT`` counter and the drop state of each tier. One rule is one
``clk`` edge. Before each even edge the model chooses whether the top and
top-five tier buffers have room and whether the full-depth tier can take a
delta. Deltas and resync markers arrive between edges. A book side is reduced
to a version, and the SRAM starts with a value that no delta produces, so a
read of a side never written is caught unless its ever-written bit is right.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work in the model
   * - even
     - E4
     - records of the previous start, dirty marks, marker effects
   * - even
     - E2
     - next read slot: a reread, the queue head or nothing
   * - odd
     - E5
     - write-back of the two words of the previous delta's side
   * - odd
     - E3
     - forwarding from the previous start and update

A delta reads the two words of its side and the ``lo`` word of the other side.
A reread reads all four words. The next start takes the previous delta's words
and ever-written bit through the forwarding path when both are on the same
instrument. The only stall is the full-depth stall of the queue head.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Instruments
     - 2
     - 64
   * - Shard queue
     - 2
     - ``QUEUE_DEPTH`` = 8
   * - ``REREAD_WAIT``
     - 2
     - 8
   * - Deltas, markers
     - 3, 1
     - unbounded

The model checks the following properties.

* Every word and ever-written bit that a delta or a reread uses, after
  forwarding, equals the book after all earlier starts, so a reread shows
  every delta started before it.
* No SRAM macro is read and written on one edge.
* No record of a shallow tier repeats the stamp of an earlier record of its
  instrument (and side). The RTL can repeat one (rule 5), which the model
  leaves out.
* A queue head that can start never loses two read slots in a row.
* While every feed is ready, a marked instrument is republished within
  INSTRUMENTS x (``REREAD_WAIT`` + 1) read slots.

The last two checks stand in for deadlock freedom, since the clock rule is
always enabled. The model leaves out the level contents, the sorted update and
the classification (the engine picks each delta's class), the tier buffers
and the merge (replaced by the room inputs), and reset. With three deltas the
queue cannot stay full long enough to reach the worst republish wait. The
longest wait found is five read slots against the bound of six.

Rules the models assume
-----------------------

The interface specification leaves the following points open. The models fix
them as listed, and the RTL follows them except where a rule says otherwise.

#. The resync pulse also clears the dirty marks of its tier in every shard.
   The marker sets them all again with a fresh stamp.
#. The top starts no further resync of a tier while a marker of that tier is
   still in any shard's queue.
#. While a resync is due, ``in_ready`` is low. The marker enters every shard's
   queue on one edge, so it waits until every shard has a credit.
#. The age check compares tags, not accepted deltas, and covers the merge
   input registers and every valid floor of the tier. A floor that is old only
   because of a queued delta can therefore cause a resync. This is harmless,
   and at full size it cannot happen because a queue is never 2^14 tags old.
#. A record that finds room clears its mark in its record stage (E4). The RTL
   decides which tiers and sides a reread republishes at the reread's start
   (E2), from the marks as they stood before that edge. A reread in the read
   slot after a delta of its instrument therefore republishes the book even
   when that delta's record found room, and repeats that record's contents
   and stamp with ``republish`` set, as the interface allows (Order of the
   feeds). The pipeline model decides in the reread's record stage, from the
   marks as they stand then, and so leaves this repeat out.
#. The reread scanner chooses from the marks as they stood before the edge.
   No mark written at an edge reaches the choice made at that edge.
#. A marker clears the drop state and sets its marks in its record stage, so
   records of earlier starts that reach E4 at the same time are still dropped.
#. Ever-written bits are set at write-back and are forwarded with the words.
#. A reread takes a read slot only when the queue is empty or the counter has
   reached ``REREAD_WAIT``. A head that waits for full-depth room holds the
   slot. The specification and the RTL go further and let a reread take a
   slot that such a head leaves free; the model does not have that rule.

What the models found
---------------------

With the resync rules as the interface specification states them, where a
shard keeps its dirty marks through the pulse and the top checks the age on
every cycle, the merge model fails with "resync pulse while the shard still waits for a marker". Shard 0
takes three deltas that change level 0 of instrument 0 while the top feed is
stalled. Two fill its tier buffer and the third marks the instrument dirty,
which owes a stamp at the tag of that delta. Deltas to shard 1 push the oldest
held record past the age limit, and the top sends the pulse and the marker.
Shard 1 starts its marker at once, but shard 0 has not started its marker yet
and still holds the old owed stamp, so its floor stays past the limit and the
top fires a second resync. Rules 1 and 2 each remove this trace, and the
model keeps both.

With the reread republishing the tiers that were marked when it was issued,
the pipeline model fails with "top-five record repeats a stamp of its
instrument and side". A top-five marker marks every side of both instruments.
The next delta, on the bid side of instrument 0, finds room and sends its
top-five record, which clears that mark at its E4. On the same edge the
scanner, still seeing the old marks, issues a reread of instrument 0. No
delta starts between them, so the reread carries the same stamp and sends a
second bid record of instrument 0 with the same content. Rule 5 removes it
from the model. The RTL sends this repeat, which the interface allows.

The pipeline model also shows that marks are not served during a full-depth
stall. A shard with marks and a queued delta keeps its read slots idle while
the full-depth tier has no room, because the queue is not empty and the
counter only advances on delta slots. The shallow feeds then wait for the
full-depth feed. The model accepts this, as the interface specification
states the republish bound only for a shard whose deltas keep moving. The
specification was then changed to let a reread take any slot that a blocked
queue head leaves free, which removes the wait, and the bench's
``+test=republish`` checks it. The model still follows the older rule.

The broken variants that the script runs are listed below. Each is a rule
that the design must not have.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Error
   * - ``merge_floor_without_queue``
     - a floor leaves out queued deltas
     - full-depth feed out of order (design review, finding R4)
   * - ``merge_stamp_newest``
     - a republish takes the newest tag
     - top record misses an older delta (finding R4)
   * - ``merge_resync_refires``
     - resync rules 1 and 2 removed
     - second pulse before the marker
   * - ``pipeline_same_side_forward``
     - forwarding only on the same side
     - stale word (finding R2)
   * - ``pipeline_write_on_read_edge``
     - write-back at E4
     - SRAM read and write on one edge (finding R1)
   * - ``pipeline_reread_ignores_marks``
     - a reread sends a top record whatever the marks
     - repeated stamp
