Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases (C1 to C4) came from a later reading of the plan, R9 from the
channel count of the first placed top, C5 and C6 from directed tests of
the first full pass, and C7 and C8 from two cases of the replay rules that
had no directed test of their own. C9 came from a case of the update order
that was run after the RTL freeze. Every finding below changed the plan or the specification,
or stays open with its failing test, and none eased a requirement.
The last column names the testbench run (``+test=NAME``), model or layout run
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Insert K1 at bank 2, row 9, way 0, then K2 at bank 6, row 9, way 0 one
       cycle later. Both read the same parity entry before either writes, so
       the later parity write loses K1's term. A rebuild of bank 2 at row 9
       then returns the old empty entry, which is even, so the miss is
       silent.
     - high
     - Row interlock: an update's read waits while an earlier update to the
       same row, in any bank, is between its read and its write.
     - ``+test=conflicts`` (two updates to one row in two banks, with
       rebuilds of every bank of that row while the writes drain and after),
       pipeline model
   * - R2
     - A hot flow on pipe 0 hits bank 3 every cycle. After 16 cycles pipe 1
       is held, but pipe 0 still reads bank 3, so the update is never
       granted and pipe 1 waits without bound.
     - high
     - The waiting update takes the next slot on its bank and the parity
       bank. Pipe 1 is held, and pipe 0 too if it needs either bank.
     - ``+test=starvation`` (a hot key on each pipe and on both, with
       updates to the hot bank)
   * - R3
     - Both pipes fail parity in one cycle on different banks. The two
       replays need two slots, and the second result arrives a cycle late,
       on top of the next result. Three failures in a row push a lookup to
       15 cycles.
     - high
     - In-order result buffer per pipe, a stall budget of two slots per
       accepted lookup, and one replay for every in-flight lookup of the
       same bank and row (joins). More than two errors within 12 cycles is
       the listed exception to the bound.
     - ``+test=parity`` (two errors in one cycle, in consecutive cycles,
       three in a row), ``+test=replay`` (shared replays), pipeline model
   * - R4
     - A bit flips in the empty entry at bank 3, row 40, way 1. An insert
       there computes the new parity from the corrupted old entry, so every
       later rebuild at that row and way carries the error.
     - high
     - An update read whose old entry fails parity is replayed as a rebuild,
       and the rebuilt entry is used as the old data. Data-only and
       parity-only writes are in the command set from the base revision on.
     - ``+test=parity`` (a flip in the old data and in the old parity of every
       kind of update, then rebuilds of every bank at that row and way)
   * - R5
     - ``rst_n`` falls just before an edge. The registered ready is still
       high and a transfer is accepted while the accept register clears. The
       reset reaches the parity partition one edge before a pair, so a data
       slot is written without its parity.
     - high
     - Both resets are synchronized on both edges, and the core reset
       reaches every partition through the same number of stages. In-flight
       requests are dropped whole, and the core copies seed and enables from
       the ring again before ready rises.
     - ``+test=reset`` (core reset in mid-traffic with updates in flight,
       ring reset alone, first access after each)
   * - R6
     - One command copy per partition, with both keys and the write entry,
       is about 370 wires, and the north channel's west end would carry
       about 990 against about 560 usable tracks.
     - high
     - Keys and the write entry travel once per partition row as shared
       buses. The top may also route over each pair row on M6 in one band of
       its own. The channel table in the plan gives each channel's wires and
       tracks.
     - global route of the top, floorplan check
   * - R7
     - The parity flag leaves an east pair at c+3 and must reach the top's
       command registers at c+4, over up to 470 um and the grant logic.
     - medium
     - Timed first at placement. If it cannot close, the flag is registered
       in the top and the replay moves one slot later.
     - placed timing of the top at SS
   * - R8
     - At WAYS = 5 or 6, three stacked macros are 252 um tall and one macro
       row per pair makes the die 2.6:1.
     - medium
     - WAYS = 4 is kept unless the first cell count calls for another value.
     - cell-count table in the plan
   * - C1
     - Nothing initializes the SRAMs. A row and way whose nine power-up
       words are all even has a nonzero syndrome that every update keeps,
       so a later rebuild there returns a wrong, even entry.
     - high
     - After every core reset the scheduler writes zeros to every row of all
       nine banks before any ready rises. A core reset empties the table.
     - ``+test=power_up`` (random power-up contents, then forced rebuilds)
   * - C2
     - An update has read entry O and waits with its new entry N. O then
       flips a bit, a lookup replays, N is written, and the repair then
       overwrites N with the rebuilt O. The insert is lost and the row's
       syndrome is wrong.
     - high
     - A repair is cancelled if any update write to its bank, row and way
       was issued since the replay's read.
     - ``+test=replay`` (a replay racing an update to the same bank and row at
       offsets from -2 to +5 cycles), ``+test=cases`` (CE-2), pipeline model
   * - C3
     - One flipped bit in bank 3, row 9, way 1. Pipe 1 is rebuilt for a key
       of bank 0 in row 9, and the bad contributor makes the rebuilt entry
       fail parity, so a healthy entry is answered with an error.
     - medium
     - A rebuilt lookup whose contributing bank or parity row is flagged is
       replayed as a direct read of its own bank.
     - ``+test=parity`` (a flip in an entry or parity entry used by a
       rebuild)
   * - C4
     - Four pending writes reach 16 cycles in consecutive cycles, and each
       holds pipe 1 for a slot. A pipe 1 lookup waits four slots and leaves
       after 16 cycles.
     - high
     - Forced slots are at least five slots apart, so an accepted lookup
       meets at most one.
     - ``+test=starvation`` (a burst of queued updates while both pipes hold
       one bank, so that writes get only forced slots); the bench checks in
       every run that two stalls are at least five cycles apart
   * - R9
     - Counting the placed top's nets per channel: the north channel is
       6.48 um wide and offers 344 usable tracks, band included, against
       936 signals at its west end, so R6's fix alone does not fit. 1,709
       signals cross the column's east edge against 1,140 usable tracks.
     - high
     - The parity partition taps the north key and entry copy (336 fewer
       north wires). North, middle and south channels at 10.8 um (the
       largest step under 12 um), the top's M6 band over each pair row
       widened from 6.4 to 33.12 um, and the partitions' abstracts opened
       over that band, which they had covered whole. Repeaters of the top's
       own wide nets (scan_en, resets) join the column's fence, and global
       route counts the channels' horizontal tracks at half, so that wires
       take the band. The parity commands enter from the north.
     - global route of the top, runs F1 to F17: global route passes from
       F5 on. Detailed route leaves markers, which stay open (see the run
       record)
   * - C5
     - Two flagged rows in different banks are looked up in turn on both
       pipes. A lookup of the held row cannot ride the replay while the
       other pipe has a replay queued, so it queues a replay of its own, and
       the two rows are replayed in turn five times. Lookups take 17 cycles.
     - high
     - fixed: a need that waits in the replay queue is judged when it
       leaves, and joins the held or the previous row. The two rows cost two
       replays, and the run's longest lookup takes 14 cycles.
     - ``+test=starvation``, its last phase, and the two-flip run of the
       pipeline model, which checks the queue's exit choice and every join
       of the held and previous rows (model/README.rst, Results). That run
       also found CE-5 (``+test=cases``)
   * - C6
     - Six flagged words, two rows in each of three banks, are looked up in
       rotation on both pipes. The parity partition keeps only two rows, so
       a row looked up again after two other flagged rows is replayed
       again. A lookup took 21 cycles where the testbench, counting one
       error per bank and row, allowed 20.
     - medium
     - specification: the interface says which lookups share a replay, and
       that every other flagged lookup is an error of its own in the
       allowance for more than two errors within 12 cycles. The bound of 14
       cycles for two errors or fewer stands.
     - ``+test=replay``, its last phase
   * - C7
     - The four keys of one bucket are looked up on pipe 0 at edges 0 to 3
       while way 0 of their row fails parity. Every lookup compares way 0,
       so all four are flagged, and the last three arrive while the first
       one's replay is still in flight.
     - medium
     - none needed: the design already handles it. All four results match
       the table, the word is repaired, and the longest lookup takes 12
       cycles, with the key of way 0 in each of the four positions.
     - ``+test=cases``, case C7
   * - CE-5
     - Two lookups of two flagged rows of one bank are issued in consecutive
       slots, and an update of that bank takes its forced slot just before
       the first replay. The lookup after them waits through the forced
       slot and both replays and takes 15 cycles with two parity errors.
     - high
     - fixed: the forced slot counts against the stall budget. While a
       waiting lookup has been held for two slots, the forced slot and an
       update replay wait and a new replay need is queued for one slot. The
       case takes 14 cycles at most. Open: with a lookup offered in every
       cycle after the flagged ones, the lookup behind the first one takes
       15 cycles, and no slot rule can prevent it (plan, Stall budget).
     - ``+test=cases``, case CE-5. The open part fails in the directed
       test ``ce5_full_rate`` (``make known-misses``, 15 cycles). The
       two-flip run of the pipeline model, held to two slots, fails on a
       related case that is open: a need already in the replay queue
       leaves while a lookup has used its budget (Scheduler models,
       Results). The directed test ``two_flips`` shows it on the design,
       with three held slots and 15 cycles
   * - C8
     - Two keys of one bucket arrive in one cycle, one on each pipe, and
       share the bucket's direct read, in which one way fails parity. One
       read flags both lookups, and one replay must serve both pipes.
     - medium
     - none needed: the design already handles it, whether the flagged way
       holds the key of pipe 0, of pipe 1 or neither. The longest lookup
       takes 12 cycles.
     - ``+test=cases``, case C8
   * - C9
     - A move of bucket A from way 0 to way 2 is accepted, and an insert
       into bucket B of another bank one cycle later. Lookups of both
       buckets follow in alternate cycles. The insert is forwarded from its
       read slot and the move only from its read-back, so a lookup sees the
       insert while a lookup of A accepted after it still sees the key that
       the move overwrote.
     - high
     - fixed: a pending-buffer entry forwards only once every entry granted
       before it forwards, so updates become visible in grant order, which
       is their acceptance order. The same holds when the move's read is
       replayed.
     - directed test ``update_order`` (``make update-order``, both
       revisions): no lookup pair out of order, with or without the move's
       read replayed (tests/known_misses/README.rst)

Scrubber of the final revision
------------------------------

The background scrubber was reviewed in the same way, from the requirements,
the plan and the interface page. Slot numbers are command edges. The tests
named are runs of the final revision's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Way 1 of the parity word at row 0x40 has a flipped bit, and its repair
       record holds the old parity P. An insert to bank 2, row 0x40, way 1
       forms its new parity from the data banks (R4) and writes it, and the
       record then writes P over it. The parity fails to match bank 2, and a
       later rebuild of bank 6 there returns an even but wrong entry.
     - high
     - A parity-word record is cancelled by any data write to its row and
       way, in any bank, and by any parity write to its row.
     - ``+test=scrub_restart`` (an update at the way of a parity word under
       repair), pipeline model
   * - S2
     - A pass read joins a slot whose lookups the flags turn into a join.
       The bank reads went but the parity partition did the join, so banks
       2 and 6 are counted without their words, and a repair writes bank 6's
       word into bank 2.
     - high
     - A scrub read counts only when the parity command register holds
       ``PARITY_SCRUB_READ``. The request joins only the normal command, so
       a join or replay drops it whole.
     - ``+test=scrub_restart`` (flagged lookups beside pass reads), pipeline
       model
   * - S3
     - A write to the row issues one slot after a pass read is requested,
       and the scrubber sees it only after that read has gone. Counting that
       read in the new pass leaves a syndrome of two words, and a repair
       writes the wrong one.
     - high
     - A read requested before the discarding write was seen belongs to the
       discarded pass, and its read-back is ignored. The next request carries
       the start step.
     - ``+test=scrub_restart`` (writes to the row at every offset from a
       pass read), pipeline model
   * - S4
     - A repair write waits behind a busy bank, and an update of the same
       word writes in the slot before it. The scrubber's write, requested
       before it saw the update, overwrites the new entry.
     - high
     - The scrubber's write is dropped on its way into the command when the
       previous slot's command registers wrote the same word (for a parity
       word, the same row and way), from registers only.
     - ``+test=scrub_restart`` (an update or lookup repair of the word one
       slot before the repair write)
   * - S5
     - A 512-bit syndrome in the parity partition takes it to 57 to 58% of
       its outline, which was set for 55%.
     - high
     - The syndrome covers one way per pass, in a 128-bit register in the
       top, and the partition only reads back that way. A row takes four
       passes. The partition adds about 560 cells, for about 55.3%
       (estimate).
     - the final parity partition's layout R2: 54.8% of its outline
       (``make final-targets``)
   * - S6
     - The scrubber's flag register adds a gate input to each of the 36
       flag nets, whose path into the replay queue already misses at the top
       (S12, which is open).
     - medium
     - The scrubber takes no flag. Its parity checks come from the read-back
       flag, which the repair records already use, and it probes the banks of
       a failing way one at a time.
     - the final top's sign-off run S39 on layout R11: setup +3.9 ps at SS
   * - S7
     - The walk bound of 2,048 cycles ignores rows with repairs, so a walk
       over 17 repaired rows misses it.
     - medium
     - The bound is 9,216 cycles at ``SCRUB_GAP`` = 0 with no traffic, plus
       at most 160 cycles for each way with a nonzero syndrome.
     - ``+test=scrub_cover``
   * - S8
     - ``SCRUB_GAP`` is lowered while the scrubber waits, and the plan and
       the interface give different next starts. Re-enabling and the row
       field during the wait are not stated.
     - medium
     - Every ``ENABLE`` write clears the gap count, re-enabling starts a
       pass at once, and the row field shows the next row while waiting.
     - ``+test=scrub_cover`` (a gap change during a wait)
   * - S9
     - "Once the record is written" reads as filling the record, after which
       a new pass could count the word unrepaired while the write still
       waits.
     - low
     - The new pass starts once the repair write is issued or the record is
       cancelled.
     - ``+test=scrub_repair`` (a repair write held behind a busy bank)
   * - S10
     - The scrubber's record was said to follow the lookup records' rules,
       which include the forced slot that holds pipe 1.
     - low
     - The rules that the record takes are listed, and the forced slot is
       excluded by name.
     - ``+test=scrub_workload`` (rate and latency with the scrubber on)
   * - S11
     - The 8.0% was taken against P1, not against the frozen base, and the
       top's area used a lower ratio than the parity estimate.
     - low
     - Sizes are quoted against the frozen base (4.5%), and the top is
       planned at its own routed ratio, with the column's fill.
     - not covered
   * - S12
     - The specification asks for repairs through the update path, and the
       plan writes them through a repair record without saying so.
     - low
     - The plan states its reading: the update write path (command, write
       bus, parity write), but not an update, and why. It is put to the
       customer with the scrubber's policy.
     - not covered
   * - S13
     - One hard fault adds an unrepaired row to every walk, so the 8-bit
       field saturates after 255 walks and shows nothing new.
     - low
     - The interface says that the field counts row visits and that it
       saturates until a core reset.
     - not covered
   * - S14
     - The core is reset while a counter word is on its way across to the
       ring side. The ring side keeps its last word while the core is in
       reset, so a ring read of ``SCRUB_ROWS`` returns the count from
       before the reset for the whole reset and about 36 cycles after it.
     - low
     - Found by reading the RTL after the final top was laid out. The base
       revision's ``DIRECT_ERRORS`` and ``REBUILD_FAILURES`` cross the same
       way and read stale too. Fixed in the base RTL, so in both revisions:
       the ring side's copy of every counter reads zero while the core asks
       for its configuration, which it does from its reset until ``SEED``
       and ``ENABLE`` have arrived
     - ``scrub_reset`` (final revision) and ``counter_reset`` (both
       revisions) read zero in all 50 reads (``make reset-counters``)
