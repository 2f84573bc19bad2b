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
fields must be stable while ``valid`` is high and ``ready`` is low. The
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
accepts one lookup per cycle. With one update every 16 cycles the two pipes
together accept at least 1.9 lookups per cycle, averaged over 1,000 cycles.
``lookupP_ready`` is low while the pipe is disabled, while the core is in
reset or clearing the table, and for the cycles that the scheduler takes for
a replay or a forced update slot.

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
``update_ready`` falls when the update queue and the four-entry pending-write
buffer are full, while updates are disabled, and while the core is in reset
or clearing the table.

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
     - The lookup sees the new entry, taken from the buffer, from the cycle
       the update's read completed.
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
     - Each is replayed in a slot of its own, and later lookups stall one
       cycle for each. The parity partition keeps the rows of the last two
       replays. A flagged lookup of the row last replayed shares that replay
       and costs no slot. One that waits in the replay queue also shares the
       replay before it, once the word's repair is recorded.
   * - An update that has waited 16 cycles
     - It takes the next slot on its bank and the parity bank. Pipe 1 is
       held for that slot, and pipe 0 too if it needs either bank. Forced
       slots are at least five slots apart.
   * - Seed or enable change with lookups in flight
     - The core changes the value between two slots. A lookup or update uses
       the seed in force when it is hashed. Lookups accepted within 100
       ``clk`` cycles of the change may use either seed.
   * - More than two parity errors within 12 cycles
     - Each error costs one stalled slot. A lookup that meets more than two
       stolen slots can exceed the 14-cycle latency bound, by one cycle for
       each. This is the one case in which the bound does not hold. An error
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
     - bit 0 lookup pipe 0, bit 1 lookup pipe 1, bit 2 updates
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
   * - 0x04 to 0x07
     - reserved
     - read
     - 0
     - read as zero

The core takes a new ``SEED`` or ``ENABLE`` value within 100 ``clk`` cycles
of the frame's last byte leaving ``ring_out``. A counter read returns a value
no more than 100 ``clk`` cycles old. The counters are kept by the core and
cleared only by a core reset.

Resets
------

The two resets are independent. Each is synchronized in its own domain, so
its assertion and its release act a few cycles after the pin changes.

Core reset (``rst_n`` low)
  Within 6 ``clk`` cycles of ``rst_n`` falling, ``lookupP_ready`` and
  ``update_ready`` are low and every lookup and update in flight is dropped
  whole. Results of lookups accepted before ``rst_n`` fell may still appear
  in those 6 cycles, and are correct if they do. A request accepted after
  ``rst_n`` fell is dropped without a result. After ``rst_n`` rises, the core
  writes zeros to every row of all nine banks, which empties the table, then
  copies ``SEED`` and ``ENABLE`` from the ring, and only then raises
  ``ready``. Ready rises within 300 cycles of ``rst_n`` rising. The first
  request accepted then is served normally. The counters restart at zero.

Ring reset (``ring_rst_n`` low)
  The ring registers return to their reset values and bytes arriving while
  the ring is in reset are dropped. The core keeps its last seed and
  enables, so lookups and updates go on unchanged, and the counters keep
  counting. A frame whose first byte arrives at the third rising edge of
  ``ring_clk`` after ``ring_rst_n`` rises, or later, is served normally.
  Note that after a ring reset alone, ``SEED`` and ``ENABLE`` read back as
  their reset values while the core still uses the old ones, until they are
  written again or the core is reset.

Test
----

With ``test_mode`` high the clock gates are open and every flip-flop is on
a scan chain. ``scan_in[i]`` to ``scan_out[i]`` is one chain, shifted while
``scan_en`` is high, at most 100 MHz on both clocks. Chains never mix the two
clock domains. The chain order and lengths are written by the layout flow.
