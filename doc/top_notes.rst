Top level microarchitecture
===========================

The top level turns two lookup streams and one update stream into one
command per cycle for the nine banks, and puts the results back in order.
Its own logic sits in the west column: the lookup front ends and hashers, the
update engine, the pending-write buffer, the scheduler with the command
registers, the result merge, the configuration ring and the reset and test
control. This page records the choices we made inside the top that the
interface page and the plan leave open. Edges are counted from the command
edge *c* of a slot, as in the plan.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``lookup_front``
     - pin register, two-entry skid buffer, hasher and bucket register of one
       pipe, and its ready register
   * - ``crc_hash``
     - the seeded CRC-32, written as one XOR per hash bit
   * - ``update_engine``
     - update pin register, hasher and queue head, ignored updates, ready
   * - ``pending_buffer``
     - four pending updates, forwarding compare, write and replay candidates
   * - ``scheduler``
     - table clear, replays and joins, slot decision, repair queue
   * - ``command_fanout``
     - command registers per partition, keys and write entry per row
   * - ``result_merge``
     - the result line and output queue of one pipe
   * - ``config_ring``, ``ring_node``, ``ring_crossing``
     - ring nodes and the two clock-domain crossings
   * - ``reset_control``, ``error_counter``
     - reset synchronizers and distribution, the two saturating counters

Lookup front end
----------------

Each pipe has a pin register, a two-entry skid buffer and the bucket
register. The hasher reads the pin register, and every key that enters the
skid buffer keeps its bucket beside it. The bucket register takes the skid
head with its bucket, or the pin register's key with the hasher's bucket when
the skid buffer is empty, so it always takes the oldest waiting key. The
scheduler compares the skid buffer's registered buckets with the other
pipe's bucket before one pipe passes the other.
The ready register is computed from the state after the coming edge: ready
stays high while the skid buffer and the pin register hold at most one key
between them, so the skid buffer cannot overflow however many slots in a row
are taken. Ready is also low for exactly one cycle for every update replay
or forced slot, on both pipes whether or not a key is waiting, and for every
lookup replay or join slot on each pipe whose waiting lookup that slot does
not issue. An early repair lowers ready on pipe 0. For example, a rebuild
replay does not lower ready on a pipe whose lookup goes out beside it, nor
on a pipe with no lookup waiting.
With a request every cycle both rules give the same single cycle.

The CRC is written as one XOR per hash bit over the key and seed bits that
reach it. The bit masks are worked out by a constant function at
elaboration. Synthesis builds a balanced tree from this form, where the
serial definition would give a chain of 33 XOR gates.

Slots
-----

Every cycle the scheduler forms the next command. The kinds of slot are, in
order of priority:

.. list-table::
   :header-rows: 1

   * - Slot
     - Banks
     - Lookups
   * - table clear
     - every bank writes zeros at the clear row
     - none
   * - lookup replay
     - every bank but the replayed one (rebuild), or only that bank (direct),
       and a ready repair on an idle bank
     - the other pipe's lookup on an idle bank, if it passes no earlier
       lookup of its bucket; none while an overdue forced slot waits for the
       queue to drain
   * - join
     - the slot's direct lookups, parity bank joins the held row, and a
       ready or forced repair on an idle bank
     - with both in one bank at different rows, a lookup at the held row
       goes blind, or else pipe 0 waits (pipe 1 if pipe 0's budget is spent
       or its skid buffer holds a lookup at pipe 1's bucket); none while an
       overdue forced slot waits for the queue to drain
   * - update replay
     - every bank but the update's bank, parity with the buses
     - none
   * - forced
     - the forced bank, and the parity bank unless it is a repair
     - a pipe that reads the forced bank waits, and pipe 1 waits if it would
       be rebuilt or would pass an earlier lookup of its bucket
   * - normal
     - both lookups, then one of repair, pending write or update read
     - both, but pipe 0 waits for an early repair of the held row

In a normal slot a repair goes before a pending write, and a pending write
before an update read, because they share the write bus and at most one of
them fits. A forced slot serves an overdue pending write first, then an
overdue repair, then an overdue update read. Forced slots are at least five
slots apart. An update replay goes before all three in any slot the lookups
leave, and it counts as the forced slot when one is due. While a forced slot
or an overdue update replay is due, a single new need at the held row is
queued for one slot, so that joins of a flagged row offered in every cycle
cannot keep it out. Until the request has waited three slots this waits
while the replay queue is in use or a pipe held lookups in two of the last
seven cycles, to keep the stall budget. No forced slot is taken within four
slots after a lookup replay, nor while the blind lookups of a repaired row
are in flight, unless it carries a repair alone, because the joins that
follow could hold the same lookups a third time. A register counts the
slots that a due request has waited. From the third these two waits end,
and from the fourth the slot goes even while a budget is spent: new needs
are queued behind it, and queued replays and joins issue no lookups until
the queue is empty. A ready repair also goes with a lookup replay or join
that leaves its bank idle, when the normal slot would not use the write
bus. With both lookups in one bank at different rows and pipe 0 at the held
row, a ready repair of that row goes in a normal slot in place of pipe 0's
lookup (early repair), while pipe 0 has budget left.

Everything the scheduler needs is in registers except the partition flags of
the slot issued three edges earlier. We therefore build every candidate
command from registers (the oldest queued replay, the replay or join of each
pipe, the update replay and the normal slot) and let the flags pick one of them.
In block synthesis at the slow corner the flag logic took about 570 ps from
the flag pins to the command registers, which leaves roughly 370 ps for the
pairs' clock-to-output time and the wire from the east column. If that does
not close, ``FLAG_STAGES`` = 1 in ``bank_group`` registers the flags in the top
first. Every replay then goes out one slot later, results leave at c+11, a
second replay in the same cycle has no slot left in the parity partition's
key history, and the stall budget drops to one slot. The testbench passes in
that setting apart from the latency bound of its two-stall cases.

Replays
-------

A flagged lookup is served by one of three commands.

.. list-table::
   :header-rows: 1

   * - Flag
     - Command
     - Read
   * - direct read of a pipe fails (``direct_flag``)
     - rebuild replay, ``include_parity`` = 1
     - the other seven banks and the parity bank at the lookup's row
   * - a rebuilt lookup's source bank or parity entry fails, at a compared way
     - direct replay, ``include_parity`` = 0
     - the lookup's own bank alone
   * - same bank and row as the row held in the parity partition
     - join
     - none

A replay or join compares only the ways that the lookup flagged. The other
ways come from the lookup's own read, whose compare already leaves out the
ways that failed parity, and the lowest hit of the two wins. This matters
when two ways of one row hold faults in different banks. The rebuilt row is
then bad at the way of the other bank's fault, which the lookup's own read
has right.

The top keeps the held row's bank, row and kind, and the ways that are still
current. A replay sets them. An update write to the held bank and row leaves
the row in place and only takes its written ways out of the current set, so a
lookup that read the bucket before the write can still join. A lookup joins
only a row of the kind it would replay with. With faults at two ways of a
row, a rebuilt row is bad where another bank failed, and a direct row is bad
where its own bank failed, so the other kind would give a false error.

When two pipes need a replay in one cycle, one goes out at c+4 with age 0.
If the other pipe can join the held row and its word is already queued for
repair, it rides in the same slot and compares the previous row, which the
parity partition keeps for one more replay. A pipe that could join but has no
repair queued takes the slot as a plain join instead, and the other pipe's
replay waits in the replay queue. The queue has four entries
and sends its oldest entry with every slot, so an entry's age (the slots it
waited) is fixed when it is queued and is at most 4. The parity partition's
key history reaches back that far, and ``cmd_replay_age`` carries an age per
pipe. The queue keeps only the need itself. The oldest entry is judged when
it leaves, from registers alone: it joins the held row if that is its own,
else the previous row if that is its own and its word's repair is already
recorded (``cmd_replay_previous``), and otherwise it replays. So two flagged
rows looked up in turn cost two replays, and the flags never reach that
choice. A join rides beside the queue's oldest entry only
on a pipe with nothing queued, so that every pipe receives its replay results
in order. A need that finds the queue full, which takes more than five failing
reads of different rows in quick succession, is answered with error = 1.

A rebuild replay also reads back its failing way (the lowest one flagged) and
queues a repair write of the rebuilt entry. The repair record is written one
cycle after the slot, from the slot's registered bank, row and way, and its
read-back tag enters the tag line one stage later to match. An update write
issued in that cycle to the same word records the repair as cancelled. A join of a rebuilt row does the
same from the held row, because a word can fail after the replay that loaded
the row (the replay repaired another way of it, for example) and would
otherwise be joined on every later read and never written back. A rider
beside a replay has no read-back port left, which is why it rides only when
its word is already queued. The repair queue has six entries,
because a burst of replays can queue one repair per replay before a slot
frees a bank, and a word already queued is not queued again. A repair takes
a normal slot whose lookups leave its bank free. One that has been ready for
16 cycles gets a forced slot, so that a hot bank cannot hold it back for
good. A repair is cancelled when an update write to the same bank, row and
way is issued before it. When that happens before the read-back has
arrived, the entry stays reserved until the read-back passes, so the late
read-back cannot fill a newer repair that reused the entry. An update write to another way of the row leaves the rebuilt
entry current and does not cancel the repair. This is narrower than the
interface page's wording (same bank and row), and the testbench relies on
it. Faults in the parity bank are never repaired. A rebuilt lookup
that meets one is served by a direct replay.

Results
-------

Every lookup leaves at a fixed edge, c+10, which is edge 12 for a lookup that
was not stalled. Its forwarded compare travels along a result line with it,
the array result joins it at c+5 (the direct results are registered once in
the top), and a replay or join result registered in the parity partition at
c+9 goes straight into the output register. A replay of age k arrives at
c+9+k, so that lookup and the ones behind it wait in a five-entry queue and
leave k cycles late. The replay slots leave gaps that drain the queue again. We
chose the fixed edge over a reorder buffer that releases results as soon as
they are ready, because with a continuous stream every replay would then add
to the latency of all later lookups until the stream paused.

.. list-table:: Result latency from the acceptance edge
   :header-rows: 1

   * - Case
     - Cycles
   * - direct or rebuilt, no stall
     - 12
   * - replayed or joined, age 0
     - 12
   * - replayed or joined, age k, or queued behind such a lookup
     - 12 + k
   * - each slot taken before the lookup's own command
     - +1

An error result has hit = 0 and action = 0. A lookup gets one when its replay
or join flags a compared way, or when no replay slot was left for it.

Updates
-------

An update waits in the pin register until the head register is free. It is
hashed on the way into the head, and an ignored update (reserved op, a way of
four or more, a move with equal ways) is dropped there. The pin register and
the head make a queue of two, and ``update_ready`` is low while both are
full.

The head does not ask for its read slot until every lookup accepted before
the update has been issued. Each front end reports how many accepted lookups
it holds, and the update keeps a count per pipe that falls with each issue.
Without this a lookup stalled in a skid buffer could be issued after the
grant and see the new entry, although it was accepted first.

A granted update takes a pending-buffer entry at the same index as its
parity entry. The entry then goes through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
   * - first read
     - its read-back arrives at c+5; it needs a replay if the old entry or
       the parity entry of a changed way failed
   * - replay wait
     - the scheduler issues the update replay in a stolen slot
   * - replay read
     - the replay's read-back arrives
   * - done
     - the data write is issued, with the new parity in the same slot

An insert or clear has its data from the grant on. A move has it once its
source entry is known, from the first read-back, or from the replay's
read-back when the bank's own entry had failed. An entry forwards its data
once it has the data and every entry granted before it forwards, so updates
become visible in grant order. For example, an insert granted one cycle after
a move stays hidden until the cycle after the move's read-back, about nine
cycles, because a lookup that saw the insert before the move would break the
acceptance order. The entry keeps, from its grant, the set of earlier entries
that were not yet forwarding, and drops each one as it starts. A move whose parity
entry failed is replayed as op 3 with the source entry on the write bus. The
data write waits until the data has been forwarded for five cycles. A lookup
issued before forwarding began is checked four slots later, and its replay
must read the array before the write lands, or it would see the update before
a later lookup of the same bucket does. A replay that waited in the replay
queue is still ahead of the write, because no write is issued while the queue
holds entries. A pending write that
has been ready for 16 cycles, and an update head that has waited 16 cycles
and may be granted, ask for a forced slot.

Forwarding takes the bucket's pending entry (the row interlock leaves at most
one per bucket), skips its changed ways in the array compare and compares its
data entry in the top. The lowest hitting way wins across both.

A pending entry is freed at the command edge of its write slot. Lookups issued
in that slot still take the buffer's data, and those of the next slot read the
SRAM at their c+2, after the write has landed at the write slot's c+2.

Configuration ring
------------------

The ring enters through a pin register and passes five nodes. The last
node's output register drives ``ring_out``, so a byte takes six ring cycles
from ``ring_in`` to ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - Value
   * - 1
     - 0x00
     - ``SEED``, written at the frame's last byte
   * - 2
     - 0x01
     - ``ENABLE``, three bits, the others read as zero
   * - 3
     - 0x02
     - ``DIRECT_ERRORS``, from the counter crossing
   * - 4
     - 0x03
     - ``REBUILD_FAILURES``, from the counter crossing
   * - 5
     - 0x04 to 0x07
     - zero, reserved for the scrubber's counters

A read node takes its value when the command byte passes and shifts it out
with the data bytes, so a counter that changes during the frame cannot tear
it. Keeping the reserved node in the base revision keeps the ring delay the
same in both revisions.

Both crossings are request and acknowledge handshakes with ``sync_cell`` on
the two control bits, and the word held stable in the source domain until the
acknowledge returns. The ring sends a register to the core after every write
to it, and sends both when the core asks, which the core does from its reset
until a word with both arrives. Each word marks which of the two registers it
carries, and the core takes only those. After a ring reset alone a write to
``ENABLE`` therefore leaves the core's seed as it was. The configuration uses
a four-phase handshake. The counters use a two-phase one and follow one
another every 30 ns, so a counter value is at most about 55 ns old when a
read frame takes it. Either side can be reset in the middle of a handshake,
because a dropped request or acknowledge only completes or repeats it.

``DIRECT_ERRORS`` counts lookups whose direct read flagged a compared way,
both pipes of a shared read included. Rebuilt lookups whose sources failed do
not count. ``REBUILD_FAILURES`` counts error results as they leave.

Resets and start-up
-------------------

``rst_n`` passes a two-stage ``sync_cell`` and one distribution register per
partition and one for the top, and every core flop uses its copy as a
synchronous reset. Ready is low four edges after ``rst_n`` falls. After the
release the scheduler writes one row of all nine banks per cycle for 256
cycles. The core asks the ring for the seed and enables from reset on, so the
copy normally arrives during the clear, and ready rises one cycle after both
are done, about 265 cycles after ``rst_n`` rises. A ring write that lands
during the clear is sent again when the current handshake completes.

``ring_rst_n`` passes its own two-stage ``sync_cell`` straight to the ring
logic, without a distribution register. A release inside the setup window
of a ring edge is seen one edge later, so a frame whose first byte arrives
on the fourth ring edge after the release is taken. In test mode both resets
come from the pins through a plain multiplexer after the synchronizers.

The top's own scan chains (20 to 22 for the core, 23 for the ring) are tied
low in RTL and stitched by the layout flow. Chains 0 to 19 are the partitions'
chains, four each in the order ``u_pair0`` to ``u_pair3`` and ``u_parity``.

Size
----

Synthesis of the top with the partitions as black boxes gave 15,736 cells,
of which 4,999 are registers, against the plan's estimate of 13,000. Each
register costs an inverter as well, because the scan flop has an inverted
output only. These figures leave out the replay queue, three of the six
repair entries and the longer output queues, which add about 700 registers,
432 of them in the repair entries. The registers are spread as follows:

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Largest part
   * - ``command_fanout``
     - 1,249
     - keys and write entry, three copies (1,008)
   * - ``scheduler``
     - 695
     - repair queue (384)
   * - ``pending_buffer``
     - 644
     - four data entries (512)
   * - ``lookup_front``, both pipes
     - 864
     - pin, skid and bucket keys (832)
   * - ``result_merge``, both pipes
     - 744
     - result lines (520)
   * - ``config_ring``
     - 428
     - crossings and counter copies
   * - ``update_engine``
     - 301
     - pin register and queue head
   * - counters and resets
     - 74
     -

The longest paths in that synthesis are the CRC (seed and key registers to the
bucket register) and the forwarding compare (bucket register to the result
line), both met by the tool's layout estimate with almost no margin.
