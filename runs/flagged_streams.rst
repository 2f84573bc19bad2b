Streams of flagged lookups beside rebuilt lookups: blind lookups and repairs beside replays, runs F48 and R26
============================================================================================================

Three streams of lookups held the other pipe, the repair of the flipped word
and the updates for as long as the lookups went on, on both revisions. With
one flipped word looked up on pipe 0 in every cycle and pipe 1 looking up
another row of the same bank, every lookup of the word after the first
joined its replay. A join slot has no rebuild, so pipe 1's lookup waited in
every join slot, and from one slot later its front end flagged its budget
spent. The queued join then left in every slot, the next need of pipe 0 was
queued behind it, and no forced slot was taken while the budget was spent.
Pipe 1's lookups took up to 207 cycles and the word was repaired only when
the stream ended. With three flipped rows looked up in turn, every lookup was
a replay of its own, the budget stayed spent, and the repairs that would have
ended the errors and an insert of another bank waited behind the replays.
The plan's argument that the deferral ends on its own counted neither the
join's cost to a rebuilt lookup nor needs that keep coming.

Fix
---

The scheduler (``rtl/scheduler.sv``, both revisions) now works the streams
off instead of waiting for them to end:

- Blind lookups. With both lookups in one bank at different rows, a lookup
  at the held row while a word of that row waits for repair issues without
  reading, and the other pipe reads the bank. The blind lookup is flagged at
  its check stage on every way it did not take from the pending-write buffer
  and joins the held row four slots later. It needs a clean held row (no
  word that the replay read failed parity), which the replay's flags show
  three slots after the replay. Lookups stay blind four cycles after the
  repair write, and a blind join records no repair.
- In a join slot without a blind lookup and with both lookups in one bank,
  pipe 0 waits unless its budget is spent or its skid buffer holds a lookup.
  Pipe 0's flagged reads are what make the joins. Each front end's ready now
  drops for the slots that hold its own pipe (``slot_taken`` per pipe).
- A single new join need takes its slot while a budget is spent.
- A ready repair goes with a lookup replay or join that leaves its bank
  idle, when the write bus is free, and a due forced repair takes a join
  slot. Replays of rows looked up in turn now repair their words.
- The other pipe's lookup reads its bank beside a replay that leaves it
  idle, when it passes no earlier-accepted lookup of its bucket (the served
  pipe's waiting lookup at another bucket and its skid buffer empty).
- No forced slot within four slots after a lookup replay, nor while blind
  lookups of a repaired row are in flight (a repair alone excepted).
- For timing, the join and the replay of each pipe are built apart from
  registers so that the flags only pick between them, the live repair of
  the held row is a register, and a single join goes ahead of a spent
  budget only at a held row that kept all its ways.

The front end exports ``skid_empty`` (``rtl/lookup_front.sv``), and the final
revision's patch (``eco/scrubber_rtl.patch``) keeps the scrubber's write off
the write bus that a riding repair uses.

Versions that did not go in
---------------------------

The first version had the join-slot choice, the repair riders, lookups
beside any replay, a forced repair in a join slot only after a cycle without
holds, and forced normal slots only after two cycles without holds. It kept
every lookup of ``join_hold`` within 14 cycles but left the word unrepaired
in 3 of 6 runs until the stream ended, read the move at up to +45 in
``starvation_rebuild`` and held 10 lookups to 15 cycles. Laid out, it missed
the top's setup by 49.9 ps in the flow, on the path from the far pairs'
flags to the command registers (``u_pair1/direct_flag[1]`` to
``u_commands.pair_row[8]``, -47.7 ps in flat timing). The version that went
in reached +37 ps (base) and +37 ps (final) at the placement stage, against
+6.4 ps for F45, but placement did not tell the routed result (below). A version with blind
lookups but without the clean-row condition passed the directed tests and
failed the main bench's ``replay`` test: a blind lookup took every way from a
held row in which another way was bad, and returned error = 1 without a
double fault. Without the grace after the repair, the blind joins still in
flight met four lookups reading the bank and held one pipe three or four
times. Without the single-join rule, queued joins left in every slot and a
forced slot never found an empty queue (271 stale late lookups in
``starvation_rebuild``). The pipeline model, given the first version's rules,
showed that a lookup of pipe 1 issued beside a replay could pass an
earlier-accepted lookup of the same bucket on pipe 0 and see the bucket go
back, which the skid-buffer and bucket conditions now rule out.

Tests
-----

The three directed tests (tests/known_misses/README.rst) were written from
the interface by a helper that did not write the RTL, and failed on the RTL of
3fae459 in both revisions with the figures below. Both revisions give the
same figures after the fix.

.. list-table::
   :header-rows: 1

   * - Test and bound
     - RTL of 3fae459
     - RTL with the fix
   * - ``join_hold``, 14 cycles
     - 207 cycles, 21 of 1,875 over
     - 14 cycles, 0 over
   * - ``join_hold``, repair within 41 cycles
     - 6 of 6 words at 206 cycles
     - every word within 27 cycles
   * - ``starvation_rebuild``, move read by control + 20
     - up to +409, 2 of 24 runs over
     - up to +26, 0 over
   * - ``starvation_rebuild``, stale late lookups
     - 3,256 of 6,588 of A, 60 of 3,887 of B
     - 0 of 6,641 and 0 of 3,287
   * - ``starvation_rebuild``, 14 cycles
     - 394 cycles, 66 of 19,200 over
     - 16 cycles, 11 of 19,200 over, in 5 of 24 runs (listed)
   * - ``three_rows``, insert read by control + 19
     - +785 in 4 of 4 runs
     - up to +35, 0 over
   * - ``three_rows``, stale late lookups of U
     - 1,288 of 1,288
     - 0 of 1,056
   * - ``three_rows``, repair within 41 cycles
     - 12 of 12 words at 799 or 800 cycles
     - every word within 13 cycles, no replay after a repair

``starvation_rebuild`` still fails on latency in the runs where the word is
flipped one to four cycles before the control's read. The move's forced read
is decided just before the first flagged read is known, the replay follows,
and the lookups of A issued before the flag join while the other pipe reads
A's bank at another row, three slots before the held row is known clean. It
runs with the known misses (``make known-misses``), and ``join_hold`` and
``three_rows`` run in CI (``make flagged-streams``).

``ce5_full_rate`` and ``two_flips`` keep their figures (6 of 522 and 18 of 414
lookups at 15 cycles), and ``update_order``, ``update_starvation`` and the
counter tests pass. Sixteen variants of ``join_hold``'s first run, made
from a scratch copy of the testbench, kept every lookup within 14 cycles and
every result correct: pipe 0 offering A in one cycle of two, two of three,
three of four or three of five, pipe 1 offering C in one cycle of two, one or
two of three, four of five or one of eight, and an insert to another way of
A's row 6 to 30 cycles into the stream, alone or followed by a clear of A.
These variants are not in the project, and a scratch copy of ``three_rows``
with one run gave lookups up to 17 cycles, as the interface allows with
three unshared errors.

Layouts
-------

Every layout of the new scheduler missed setup after routing on the paths
from the partitions' flags to the command registers (``u_commands.pair_row``,
``pair_op``, ``pair_bus_enable``) and to the front ends' ready registers,
though the flow closed them at placement. The flow's figures are from the
routed stage after its repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Flow WNS after routing (ps)
   * - F46 (base)
     - first version
     - -49.9 (flat timing -47.7 at ``u_pair1/direct_flag[1]`` to ``pair_row[8]``)
   * - R24 (final)
     - with blind lookups, before the timing changes
     - -14.6
   * - F47, R25
     - with the registered live flag and the riders' idle test from the
       bucket registers
     - -79.3, -43.8
   * - F48, R26
     - as committed, with the synthesis bound of 400 ps on every flag path
     - -3.6 (one endpoint, ``u_pair1/lookup_key[12]``), -61.7

The bound took the flag paths from about 750 ps to 440 ps in a trial
synthesis, which the routed final top did not keep. F48 closes its flag
paths (+7.5 ps at ``u_front0.lookup_ready``, +8.5 ps at ``pair_row[21]``)
and misses on one port path, while R26 misses on the flag paths (TNS -11,600 ps).
Sign-off was run with slack alone on both (below), and the partitions'
sign-off, the whole sign-off of the tops and flat timing were not run on
this RTL.

Sign-off with slack alone:

.. code-block:: text

   S78 (F48)  FAIL slack  fail setup/func/SS: -0.022811 ns, u_commands.row_key[12]$_DFF_P_/QN to
              u_pair1/lookup_key[12]; 1 of 15059 endpoints miss       hold +3.3 ps
   S79 (R26)  FAIL slack  fail setup/func/SS: -0.047127 ns, u_commands.pair_row[27]$_DFF_P_/QN to
              u_scrubber.syndrome[70]$_DFFE_PP_/D; 388 of 16437 endpoints miss   hold +1.9 ps

F48 misses on a port path into ``u_pair1`` that the flow read 19 ps better,
as the record of the port rows describes for such paths. R26's flag paths
are far from closing.
