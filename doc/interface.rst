Bank group interface
====================

The bank group is one exact-match hash table of the switch. It holds 2,048
buckets of four 128-bit entries, answers two lookups every cycle and takes
table updates from the learning engine. This page specifies what is seen at
its ports and configuration registers. Internal structure and timing budgets
are in the plan (doc/plan.rst).

Ports
-----

Every input is sampled by a register right at its pin and every output comes
from a register. All ports except the ring ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``lookupP_valid``
     - in
     - 1
     - lookup request on pipe P (P = 0, 1)
   * - ``lookupP_ready``
     - out
     - 1
     - pipe P accepts a request in this cycle
   * - ``lookupP_key``
     - in
     - 104
     - five-tuple key
   * - ``lookupP_result_valid``
     - out
     - 1
     - one cycle per accepted lookup, in acceptance order
   * - ``lookupP_result_hit``
     - out
     - 1
     - the key was found
   * - ``lookupP_result_action``
     - out
     - 20
     - action index of the matching entry, zero on a miss or error
   * - ``lookupP_result_error``
     - out
     - 1
     - the bucket could not be read reliably
   * - ``update_valid``
     - in
     - 1
     - update request
   * - ``update_ready``
     - out
     - 1
     - the update port accepts a request in this cycle
   * - ``update_op``
     - in
     - 2
     - 0 insert, 1 clear, 2 move, 3 reserved
   * - ``update_key``
     - in
     - 104
     - key; its hash names the bucket
   * - ``update_action``
     - in
     - 20
     - action index written by an insert
   * - ``update_way``
     - in
     - 3
     - way written (insert, clear) or moved from (move)
   * - ``update_dest_way``
     - in
     - 3
     - way moved to (move only)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring stream in, ``ring_clk`` domain
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring stream out, ``ring_clk`` domain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, resets from ``rst_n`` and ``ring_rst_n`` pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - scan chains, 100 MHz shift

A request is accepted at a rising edge of ``clk`` at which both ``valid`` and
``ready`` are high. ``valid`` may be raised at any time and the request
fields must be stable while ``valid`` is high and ``ready`` is low.
``valid`` may fall before the request is accepted, which withdraws it. The
result ports have no back-pressure.

Entry
-----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - key
   * - 123:104
     - action index
   * - 124
     - valid
   * - 126:125
     - spare, written as zero
   * - 127
     - parity, making the XOR of all 128 bits zero

An empty entry is all zeros. Insert writes
``{parity, 2'b00, 1'b1, update_action, update_key}``.

Hash
----

The bucket of a key is given by a CRC-32 with the generator polynomial
0x04C11DB7, computed most significant bit first over ``key[103]`` down to
``key[0]``, with the 32-bit seed as the initial value, no reflection and no
final XOR. With ``h`` the result, the bucket lives in bank ``h[2:0]`` at row
``h[10:3]``. Lookups and updates use the same function and the same seed.
The seed is the ``SEED`` register of the configuration ring. For example,
with the reset seed 0xFFFFFFFF the all-zero key hashes to 0xBE9DD10F, which
is bank 7, row 0x21, and the key 1 hashes to 0xBA5CCCB8, bank 0, row 0x97.

Lookups
-------

A lookup returns hit = 1 when its bucket holds an entry with the valid bit set
and a key equal to the lookup key, and then the action index of that entry.
When several ways match, the lowest way wins. A result has error = 1 only
when the bucket could not be read and could not be rebuilt either, which
needs two faulty entries in the same row and way position (for example the
entry itself and the parity bank's entry). An error result has hit = 0 and
action = 0. Single faults are corrected and invisible at the ports apart
from the counters and a longer latency.

Results of each pipe leave in acceptance order, one ``result_valid`` cycle
per accepted lookup. The latency from the acceptance edge to the result edge
is at most 14 cycles for every lookup, including lookups that were rebuilt,
replayed after a parity error or stalled behind a replay or a forced update.

Throughput
~~~~~~~~~~

With both pipes presenting a request every cycle and no updates, each pipe
accepts one lookup per cycle. With one update every 16 cycles and keys
spread over the banks (random keys, for example), the two pipes together
accept at least 1.9 lookups per cycle, averaged over 1,000 cycles. Each
update needs a read slot and a write slot on its bank and on the parity
bank, and a pipe that wants one of those banks loses the slot. A flow that
keeps an update's bank or the parity bank busy in every slot therefore gets
at least 1.75 lookups per cycle, and the update port then takes about one
update every 17 cycles.
``lookupP_ready`` is low while the pipe is disabled, while the core is in
reset or clearing the table, and for the cycles that the scheduler takes
from that pipe for a replay, a join, a repair write or a forced update
slot.

Updates
-------

An update names its bucket by the hash of ``update_key`` and its slot by
``update_way``:

.. list-table::
   :header-rows: 1

   * - ``update_op``
     - Effect
   * - 0 insert
     - way ``update_way`` gets a new valid entry with ``update_key`` and
       ``update_action``, whatever it held before
   * - 1 clear
     - way ``update_way`` becomes empty
   * - 2 move
     - way ``update_dest_way`` gets the entry of way ``update_way``, whatever
       it held before, and way ``update_way`` becomes empty
   * - 3
     - accepted and ignored

An update whose ``update_way`` (or, for a move, ``update_dest_way``) is 4 or
more is accepted and ignored, as is a move whose two ways are equal. A move
copies the stored entry unchanged, so the entry keeps the key that it was
inserted with. An insert does not look for the key elsewhere in the bucket.

Updates take effect in acceptance order. An accepted update is seen by every
lookup accepted 128 cycles or more after it, and by no lookup accepted
before it. A lookup accepted in between sees the bucket either before or
after the update, and two lookups of the same bucket never see it go back.
``update_ready`` is low while the two-entry update queue is full, which
happens while its head waits for its read slot (its bank or the parity bank
busy, the row interlock, a full pending-write buffer, or lookups accepted
before it not yet issued), while updates are disabled, and while the core is
in reset or clearing the table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both pipes look up keys in the same bank in one cycle
     - Both results are exact. Pipe 0 reads the bank and pipe 1 is rebuilt
       from the other banks and the parity bank. Neither pipe stalls.
   * - Both pipes look up the same bucket in one cycle
     - Both are answered from one read.
   * - Lookup of a bucket with an update waiting in the pending-write buffer
     - The lookup sees the new entry, taken from the buffer, once the update
       and every update accepted before it have their new entries (an insert
       or clear from its read slot, a move from its read-back).
   * - Lookup in the cycle in which that buffer entry is written
     - The scheduler gives the write a slot in which no lookup uses the bank,
       and lookups after it read the array. The lookup sees the new entry.
   * - Two updates to one row, in the same or different banks
     - The second update's read waits until the first update's write has
       been issued. Both take effect, in order.
   * - An update to a row in which a replay is in progress
     - The replay's repair write is cancelled if an update write to the
       same bank, row and way is issued first. The update takes effect.
   * - Two parity errors in one cycle, or in consecutive cycles
     - Each is replayed in a slot of its own, and later lookups stall at
       most one cycle for each. A lookup on the other pipe whose bank the
       replay leaves idle can go in the replay's slot. The parity partition
       keeps the rows of the last two replays. A flagged lookup of the row
       last replayed shares that replay and costs no slot. One that waits in
       the replay queue also shares the replay before it, once the word's
       repair is recorded. A shared lookup that meets a forced slot (below)
       waits one slot for its share, and it and the lookups behind it on its
       pipe leave one cycle later. If the other pipe's lookup is in the same
       bank at another row, the shared lookup's slot cannot rebuild it, and
       one of the two pipes stalls one cycle. From the fourth slot after the
       replay, unless another word that the replay read failed parity, a
       lookup of that row in such a pair is answered from the shared replay
       without reading its bank, neither pipe stalls, and the lookup is not
       counted in ``DIRECT_ERRORS``. This ends at most six cycles after the
       word's repair write, and a later lookup reads the bank again, so a
       new error in the same word is counted and repaired. The word's repair write
       needs its bank free of lookups, and it takes a forced slot (below)
       where lookups keep the bank busy.
   * - An update that has waited 16 cycles at the head of the update queue
     - It takes the next slot on its bank and the parity bank. A pipe whose
       lookup needs that bank is held for that slot, and so is pipe 1 when
       its lookup would be rebuilt. Forced slots are at least five slots
       apart. While a waiting lookup has already been held for two slots,
       within four slots after a lookup replay, and while lookups answered
       from a shared replay without reading are still in flight after the
       word's repair, the update may wait. It gets its slot within four
       slots more when no more than two parity errors fall within 12 cycles.
       Shared lookups of a flagged row are not parity errors in this sense,
       and they wait for the forced slot. With more errors it gets its slot
       once the replays already queued have left, and lookups wait for it.
       An update whose read failed parity waits for the replay of its read
       in the same way, counted from the failed read.
   * - Seed or enable change with lookups in flight
     - The core changes the value between two slots. A lookup or update uses
       the seed in force when it is hashed. Lookups accepted within 100
       ``clk`` cycles of the change may use either seed.
   * - More than two parity errors within 12 cycles
     - Each error costs one stalled slot. A lookup that meets more than two
       stolen slots can exceed the 14-cycle latency bound, by one cycle for
       each. This is the one case in which the bound does not hold, and
       updates still get their forced slots as above. An error
       here is a flagged lookup of a row that is not shared as above, so a
       row looked up again after two other flagged rows were replayed is an
       error of its own.

Configuration ring
------------------

The ring is a chain of byte-wide nodes clocked by ``ring_clk``. Each ring
cycle the stream moves one node on, so ``ring_out`` is ``ring_in`` delayed by
a fixed number of ring cycles, except where a node puts its register value
into a read frame. A frame is five consecutive valid bytes: a command byte
and four data bytes, least significant byte first. At least one cycle with
``ring_in_valid`` low separates two frames.

.. list-table::
   :header-rows: 1

   * - Command bit
     - Meaning
   * - 7
     - 1 write, 0 read
   * - 6:0
     - register address

A write frame loads the addressed register with its data and leaves the ring
unchanged. A read frame leaves the ring with its data bytes replaced by the
addressed register's value. A frame with an unknown address, or a write to a
read-only register, leaves the ring unchanged and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Description
   * - 0x00
     - ``SEED``
     - read, write
     - 0xFFFFFFFF
     - hash seed
   * - 0x01
     - ``ENABLE``
     - read, write
     - 0x00000007
     - bit 0 lookup pipe 0, bit 1 lookup pipe 1, bit 2 updates, bit 3
       scrubber, bits 15:8 ``SCRUB_GAP`` (bits 3 and 15:8 in the final
       revision only)
   * - 0x02
     - ``DIRECT_ERRORS``
     - read
     - 0
     - lookups whose direct read failed parity, saturating at 0xFFFFFFFF
   * - 0x03
     - ``REBUILD_FAILURES``
     - read
     - 0
     - lookups answered with error = 1, saturating
   * - 0x04
     - ``SCRUB_ROWS``
     - read
     - 0
     - rows scrubbed, wrapping from 0xFFFFFFFF to 0 (final revision)
   * - 0x05
     - ``SCRUB_REPAIRS``
     - read
     - 0
     - repair writes of the scrubber, saturating (final revision)
   * - 0x06
     - ``SCRUB_SYNDROMES``
     - read
     - 0
     - scrubbed rows with a nonzero syndrome where no word fails parity,
       saturating (final revision)
   * - 0x07
     - ``SCRUB_STATUS``
     - read
     - 0
     - the scrubber's row, banks read and unrepaired rows (final revision)

In the base revision, bits 31:3 of ``ENABLE`` and the registers at 0x04 to
0x07 read as zero, and writes to them change nothing. All other bits of
``ENABLE`` read as zero in both revisions.

The core takes a new ``SEED`` or ``ENABLE`` value within 100 ``clk`` cycles
of the frame's last byte leaving ``ring_out``. A counter read returns a value
no more than 100 ``clk`` cycles old. The counters are kept by the core and
cleared only by a core reset.

Resets
------

Each reset is synchronized in its own domain, so its assertion and its
release act a few cycles after the pin changes. Each reset must be held low
for at least two cycles of its own clock, with that clock running. When both
are asserted, as at power-up, ``rst_n`` must rise at least four ``ring_clk``
cycles after ``ring_rst_n`` falls.

Core reset (``rst_n`` low)
  Within 6 ``clk`` cycles of ``rst_n`` falling, ``lookupP_ready`` and
  ``update_ready`` are low and every lookup and update in flight is dropped
  whole. Results of lookups accepted before ``rst_n`` fell may still appear
  in those 6 cycles, and are correct if they do. A request accepted after
  ``rst_n`` fell is dropped without a result. After ``rst_n`` rises, the core
  writes zeros to every row of all nine banks, which empties the table, then
  copies ``SEED`` and ``ENABLE`` from the ring, and only then raises
  ``ready``. The ready of each enabled port rises within 300 cycles of
  ``rst_n`` rising. If ``ring_rst_n`` is low when the clear ends, ready
  rises within 100 cycles of ``ring_rst_n`` rising. The first request
  accepted then is served normally. The counters restart at zero. A ring
  read of a counter whose first byte arrives at the fourth ``ring_clk`` edge
  after ``rst_n`` falls, or later, returns zero until the core has copied
  ``SEED`` and ``ENABLE``.

Ring reset (``ring_rst_n`` low)
  The ring registers return to their reset values and bytes arriving while
  the ring is in reset are dropped. Bytes inside the ring when the reset
  acts are dropped too, and ``ring_out_valid`` is low from the fourth
  ``ring_clk`` edge after ``ring_rst_n`` falls until bytes that arrived
  after the release come out. The core keeps its last seed and enables, so
  lookups and updates go on unchanged, and the counters keep counting. A
  frame whose first byte arrives at the fourth rising edge of ``ring_clk``
  after ``ring_rst_n`` rises, or later, is served normally. A frame whose
  first byte arrives at the third edge is served or cut, depending on where
  the release falls in the ``ring_clk`` cycle, and an earlier frame is
  dropped, whole or in part. A dropped or cut frame changes no register.
  Note that after a ring reset alone, ``SEED`` and ``ENABLE`` read back as
  their reset values while the core still uses the old ones, until they are
  written again or the core is reset.

Background scrubber (final revision)
------------------------------------

The final revision reads every row of the table in the background, writes
back words that fail entry parity and counts what it finds. The scrubber has
no ports of its own. A lookup or update sees the same ready, latency and
result with the scrubber enabled as with it disabled, except that a word the
scrubber has repaired costs no replay, so a lookup of it is not counted in
``DIRECT_ERRORS`` and takes no slot. The scrubber's effects are the words
it repairs and the ring registers below. As long as bit 3 of ``ENABLE`` has
not been set since the core reset, the final revision behaves as the base
revision at every port, except that ``ENABLE`` reads back ``SCRUB_GAP`` as
written.

The scrubber visits rows 0 to 255 in order and wraps to 0, and within a row
it takes ways 0 to 3 in turn. For each way it reads the row in all nine
banks, in slots that lookups and updates leave idle, and forms the way's
syndrome, the XOR of its nine words. The nine reads form one pass only if no
write to the row (an update, a repair or the table clear) is issued from the
first read until the pass has been judged. Otherwise the pass starts again.
A word that fails parity and is the only one at its way in the row is
rewritten as it was written, at most once per visit. A way is done when a
pass leaves no such word to rewrite, and a row is scrubbed when its four ways
are done. The scrubber then moves to the next row.

With ``SCRUB_GAP`` = 0 and no lookups or updates, a walk over the 256 rows
takes at most 9,216 cycles, plus at most 160 cycles for each way that has a
nonzero syndrome. Under traffic its progress is not guaranteed. A flow that
leaves no idle bank or parity slot stops it, and its counters then stand
still until slots are free again.

Registers
~~~~~~~~~

.. list-table:: Fields of ``ENABLE`` for the scrubber
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3
     - scrubber
     - 0
     - 1 runs the scrubber
   * - 15:8
     - ``SCRUB_GAP``
     - 0
     - a visit starts no sooner than 64 x ``SCRUB_GAP`` cycles after the
       previous one started

Bits 7:4 and 31:16 of ``ENABLE`` read as zero. Every write to ``ENABLE`` that
reaches the core restarts the gap, so the next visit may start as soon as the
current one ends, and later visits follow the new ``SCRUB_GAP``. Clearing bit
3 stops new scrub reads and drops the pass in progress. A repair already
recorded is still written or cancelled, and counted if written. Setting bit 3
again reads the same row and way afresh.

.. list-table:: Fields of ``SCRUB_STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - row
     - row being scrubbed, or the next row while the scrubber waits for
       ``SCRUB_GAP``
   * - 16:8
     - banks
     - banks read so far in the current pass (bit 8 + b for data bank b,
       bit 16 for the parity bank), all nine while a repair is under way
   * - 18:17
     - way
     - way of the current pass
   * - 23:19
     - zero
     -
   * - 31:24
     - unrepaired
     - row visits that ended with a word that fails parity, saturating at
       0xFF

``SCRUB_ROWS``, ``SCRUB_SYNDROMES`` and the unrepaired count change when a row
is scrubbed, and ``SCRUB_REPAIRS`` when a repair write is issued. A repair
cancelled by a newer write, or whose rebuilt word fails parity, is not
counted. Like the other counters they are kept by the core, read with the
same 100-cycle rule and cleared only by a core reset. The unrepaired count
counts visits, not words: a hard fault adds one in every walk, so at
``SCRUB_GAP`` = 0 on an idle core it saturates after 255 walks (about 2.4 ms)
and then stays at 0xFF until a core reset.

The table gives the counts of one walk over a row that holds the fault when
the scrubber reaches it and gets no lookup, update or new fault during the
visit. ``SCRUB_ROWS`` rises by 256 in every walk, faults or not.

.. list-table::
   :header-rows: 1

   * - Fault in the row
     - ``SCRUB_REPAIRS``
     - ``SCRUB_SYNDROMES``
     - Unrepaired
     - Row after the walk
   * - an odd number of flipped bits in one data word
     - +1
     - 0
     - 0
     - as written
   * - the same in one parity word
     - +1
     - 0
     - 0
     - as written
   * - one flipped bit in each of two words at different ways
     - +2
     - 0
     - 0
     - as written
   * - one flipped bit in each of two words at one way (two data banks, or a
       data bank and the parity bank), at different bit positions
     - 0
     - 0
     - +1
     - unchanged
   * - the same, at the same bit position
     - 0
     - 0
     - 0
     - unchanged
   * - two flipped bits in one word
     - 0
     - +1
     - 0
     - unchanged
   * - a bit stuck against the written value in one word
     - +1
     - 0
     - +1
     - the word still fails

Where the scrubber meets other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a scrub read want the same bank in one slot
     - The lookup reads the bank. The scrubber reads it in a later slot.
   * - A lookup and scrub reads of other banks in one slot, same row or not
     - Both are served. The lookup is unaffected.
   * - Both pipes want one bank at different rows (a rebuild)
     - No scrub read in that slot.
   * - A lookup replay or join takes the slot that the scrubber asked for
     - The replay or join goes, and the scrubber reads no bank in that slot.
       It asks again no sooner than two slots later.
   * - A lookup of a word that fails parity and that the scrubber has not yet
       repaired
     - Served by a replay, as in the base revision. Both repairs write the
       same word, in either order. If the lookup's repair is issued first,
       the scrubber's is cancelled and not counted.
   * - A lookup of a word issued after the scrubber's repair write
     - Reads the repaired word directly, with no replay.
   * - An update read, a pending write or an update replay in the slot
     - No scrub read in that slot.
   * - A write to the row during a pass or its probes (update, lookup repair,
       table clear)
     - The pass starts again. The write takes effect, and no count changes.
   * - An update to the row is between its read and its write when the
       scrubber reads a failed word for its repair
     - Neither waits. If the update's write is issued first, the pass starts
       again. If it is issued later, the rows below apply.
   * - An update write or lookup repair of the data word being repaired,
       issued after the scrubber read it for the repair and before the repair
       write, including the slot just before that write
     - The repair is cancelled and not counted. The update takes effect.
   * - An update write at the way of a parity word being repaired, in any
       data bank, or any parity write to that row, in the same window
     - The repair is cancelled and not counted. The update takes effect.
   * - An update write to another word of that row in the same window
       (another way, or another bank of a data word's way)
     - Both take effect, and their order is free.
   * - An update of a word that fails parity, before or after the scrubber
       repairs it
     - The update takes effect either way. Before the repair its read is
       replayed as in the base revision, after it there is no replay.
   * - A repair write of the scrubber and an update read, pending write or
       lookup repair in one slot
     - They go first, since they share the write bus, and the scrubber's
       write waits. It is never forced.
   * - A forced slot
     - The forced request goes. The scrubber uses only the banks it leaves
       idle.
   * - A lookup rebuild and the repair of a parity word want the parity bank
       in one slot
     - The rebuild goes. A rebuild of that row and way before the repair is
       replayed as a direct read (as in the base revision), and one after it
       is not.
   * - A ``SEED`` change, or a change of bits 2:0 of ``ENABLE``
     - No effect on the scrubber. It walks stored rows and never hashes.

Resets
~~~~~~

A core reset clears the scrubber with the rest of the core. Scrub requests in
flight are dropped whole, so a repair write is either written or not issued.
``SCRUB_ROWS``, ``SCRUB_REPAIRS``, ``SCRUB_SYNDROMES`` and ``SCRUB_STATUS``
return to zero, and the next visit is row 0, way 0. The scrubber's enable and
``SCRUB_GAP`` come with ``ENABLE`` from the ring before ready rises. With bit
3 set, the first scrub read can go in the first slot after ready rises, and
a lookup or update accepted then is served as without the scrubber. Because
the table clear has just emptied every row, the first walk counts no repair,
syndrome or unrepaired row unless a word flips after the clear.

A ring reset returns ``ENABLE`` in the ring to 0x00000007, with the scrubber
bit clear and ``SCRUB_GAP`` zero. The core keeps its copy, so the scrubber
runs on at the same rate and keeps counting. Frames after the release are
served as for a ring reset in the base revision (Resets). A read of the
scrubber's registers returns the core's values under the same rule as
``DIRECT_ERRORS``. A write to ``ENABLE`` sets every field in the core, so it
must carry bit 3 and ``SCRUB_GAP`` for the scrubber to go on as before.

Test
----

With ``test_mode`` high the clock gates are open and every flip-flop is on
a scan chain. ``scan_in[i]`` to ``scan_out[i]`` is one chain, shifted while
``scan_en`` is high, at most 100 MHz on both clocks. Chains never mix the two
clock domains. The chain order and lengths are written by the layout flow.
