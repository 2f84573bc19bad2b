Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases (C1 to C4) came from a later reading of the plan, R9 from the
channel count of the first placed top, C5 and C6 from directed tests of
the first full pass, and C7 and C8 from two cases of the replay rules that
had no directed test of their own. Every finding below changed the plan or the specification,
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
       take the band. The parity commands still enter from the north.
     - global route of the top, runs F1 to F17: the first route passes from
       F5 on; in F17 detailed route still ends with 8,204 markers in the
       channels beside the column (open, see the run record)
   * - C5
     - Two flagged rows in different banks are looked up in turn on both
       pipes. A lookup of the held row cannot ride the replay while the
       other pipe has a replay queued, so it queues a replay of its own, and
       the two rows are replayed in turn five times. Lookups take 17 cycles.
     - high
     - fixed: a need that waits in the replay queue is judged when it
       leaves, and joins the held or the previous row. The two rows now cost
       two replays, and the run's longest lookup takes 14 cycles.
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
     - specification: the interface now says which lookups share a replay,
       and that every other flagged lookup is an error of its own in the
       allowance for more than two errors within 12 cycles. The bound of 14
       cycles for two errors or fewer is unchanged.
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
       case now takes 14 cycles at most. Open: with a lookup offered in
       every cycle after the flagged ones, the lookup behind the first
       one still takes 15 cycles, and no slot rule can prevent it (plan,
       Stall budget).
     - ``+test=cases``, case CE-5. The two-flip run of the pipeline model,
       now held to two slots, fails on a related case that is open: a need
       already in the replay queue still leaves while a lookup has used its
       budget (model/README.rst, Results)
   * - C8
     - Two keys of one bucket arrive in one cycle, one on each pipe, and
       share the bucket's direct read, in which one way fails parity. One
       read flags both lookups, and one replay must serve both pipes.
     - medium
     - none needed: the design already handles it, whether the flagged way
       holds the key of pipe 0, of pipe 1 or neither. The longest lookup
       takes 12 cycles.
     - ``+test=cases``, case C8
