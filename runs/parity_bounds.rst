Parity errors past the stated bounds: forced-slot wait count, early repair and skid buckets
===========================================================================================

Three cases of the scheduler held a due update, a repair or a lookup past
its bound, on both revisions, with the RTL of 5feb141.

- Two parity errors four cycles apart held a due forced slot ten slots. The
  first replay took the slot in which the forced read was chosen, the rule
  that no forced slot follows within four slots of a lookup replay kept it
  back four slots, and the second replay did the same once more. The plan
  let the two four-slot windows overlap, but they added up.
- Rows whose parity-bank word (or a word of a bank that only rebuilt
  lookups read) is flipped, looked up in turn, are replayed as direct reads
  that repair nothing. Each lookup was a new error, a budget stayed spent,
  and no forced slot is taken while a budget is spent, so an insert waited
  until the lookups stopped (955 cycles) and 127 of 127 late lookups of its
  key missed it.
- One flagged row whose replay is never clean (a second flipped word in
  another bank of the row) keeps its lookups out of the blind path, so each
  join slot with both lookups in one bank held one pipe until the word's
  forced repair, and two lookups took 15 cycles. The directed test
  ``starvation_rebuild`` missed latency in the same way after a forced slot
  decided just before a row's first flagged read (11 of 19,200 lookups at
  15 or 16 cycles).

Tests
-----

Three directed tests went into ``tests/known_misses`` first (d3a7255), run
by ``make parity-bounds`` on both revisions. On the RTL of 5feb141 all three
failed on both revisions with the same figures:

.. list-table::
   :header-rows: 1

   * - Test
     - Bound
     - RTL of 5feb141
     - RTL of 0587330
   * - ``forced_behind_errors``
     - read at most 4 slots after due, in 297 placements
     - read 10 slots after due, 29 placements over
     - at most 4 slots, 0 over
   * - ``unrepaired_rows``
     - read by +39, no late lookup of U stale
     - read at +953, 127 of 127 stale
     - read at +25, 0 stale
   * - ``flagged_replay_hold``
     - 14 cycles
     - 15 cycles, 2 of 400 over
     - 14 cycles, 0 over
   * - ``starvation_rebuild``
     - 14 cycles (and its read, repair and order bounds)
     - 16 cycles, 11 of 19,200 over
     - 14 cycles, 0 over

Fix
---

The scheduler (``rtl/scheduler.sv``) and the front ends
(``rtl/lookup_front.sv``), both revisions:

- A due request (update read or write, repair, overdue update replay)
  counts the slots it waits. From the third, the waits after a lookup
  replay or blind lookups end, and it goes ahead of a single join need even
  where lookups were held twice. From the fourth it goes while a budget is
  spent, every new need is queued behind it, and queued replay or join
  slots issue no lookups until the queue is empty.
- Early repair: with both lookups in one bank at different rows and pipe 0
  at the held row whose repair is ready, pipe 0 waits one slot and the
  repair writes the bank beside pipe 1's rebuild.
- Each front end hashes the key in its pin register and keeps the bucket
  with every key in its skid buffer. A pipe passes the other only where no
  waiting lookup of the other pipe is at its bucket. This replaces the rule
  that the other pipe's skid buffer be empty, which moved every join hold
  onto pipe 1 whenever pipe 0 alternated keys.
- A forced slot issues pipe 1 on another bank when it needs no rebuild.

Directed test results, with ``make parity-bounds flagged-streams
update-order reset-counters known-misses final-known-misses`` on 0587330
(both revisions give the same figures):

.. code-block:: text

   forced_behind_errors PASS: insert read at most +24 cycles after acceptance, at most 4 slots after it was due, bound 4, 0 of 297 runs over
   unrepaired_rows PASS: insert read at +25 with the parity bank's words flipped and at +25 with bank 3's, bound +39 (control + 19); 0 of 124 and 0 of 124 lookups of U ... stale
   flagged_replay_hold PASS: longest lookup 14 cycles, bound 14 (0 of 400 lookups over)
   starvation_rebuild PASS: move read at most +24 cycles after acceptance ... longest lookup 14 cycles, bound 14 (0 of 19200 over)
   ce5_full_rate FAIL: longest lookup 15 cycles, bound 14 (8 of 522 lookups over)
   two_flips FAIL: longest lookup 15 cycles, bound 14 (9 of 414 lookups over)

``forced_behind_errors`` checks the forced read, not latency. In 6 of its
297 placements, with the two errors one to three cycles apart around the
moment the insert becomes due, one lookup of pipe 1 (7 in all) takes 15
cycles. That is review case CE-5: the forced slot and both replays all hold
pipe 1, which reads the insert's bank, and keeping the four-slot bound
leaves no slot free for it. ``ce5_full_rate`` rose from 6 to 8 lookups over
and ``two_flips`` fell from 18 to 9. All three are listed.

Versions that did not go in
---------------------------

- The wait count alone (59c60e3, thresholds 2 and 4) met the forced-slot
  and unrepaired-row bounds but left ``flagged_replay_hold`` at 15 cycles
  and ``starvation_rebuild`` at 7 of 19,200 lookups over. Thresholds 3
  and 5, and 4 and 5, let the forced read wait five slots in 2 and 3
  placements of ``forced_behind_errors``.
- Letting only a skid buffer that holds the bucket stage's own key count as
  clear fixed ``flagged_replay_hold`` but not ``starvation_rebuild``. Taking
  the skid head's bucket from the hash of the cycle before fixed neither of
  its last five lookups, whose skid buffers held two keys. A trial that
  ignored the skid buffer altogether (not kept, since it breaks the order
  rule) passed ``starvation_rebuild``, which pointed at the hold choice.
- A second hasher on the pin register (34a848c) gave the skid buckets, but
  with the overdue choice in every candidate command's select, synthesis of
  the top grew from 20,054 to 23,424 cells and layout F50 missed setup by
  142.6 ps. The hasher moved to the pin register in place of the bucket
  stage's, and the overdue choice went to the final command select
  (0587330, 20,639 cells).

Layouts
-------

The scheduler sits in the top, so only the tops were laid out again; make
rebuilt the partitions unchanged (same DEFs as the sign-off runs S81 to S84).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and scripts
     - Setup in the flow (ps)
     - Hold in the flow (ps)
     - Sign-off
   * - F50
     - 34a848c, base
     - -142.6 (TNS -24,419)
     - +4.8
     - not run
   * - R32
     - 34a848c, final
     - -28.9 (TNS -4,641)
     - +6.8
     - not run
   * - F51
     - 0587330, base, the base's repair settings
     - -54.6 (TNS -618)
     - +11.4
     - S89: -25.9 on 15 endpoints
   * - R33
     - 0587330, final
     - +10.0
     - +14.9
     - S88: +19.3, hold +13.7; S90 whole
   * - F52
     - F51's stitched placement, the final's repair settings
     - +10.2
     - +14.8
     - not run
   * - F53
     - e8ccd1a, base (same DEF as F52)
     - +10.2
     - +14.8
     - S91: +26.6, hold +13.4; S98 whole

F50's worst paths ran from front end 0's bucket bank through 36 cells into the
command registers, the write entry and the skid buffer. Synthesis showed the
cause before any layout: the top had grown by 3,400 cells, and taking the
overdue choice out of the candidate commands' selects took them back. F51
then missed by 54.6 ps in the flow on 32 endpoints, 25 of them command rows
from the same bucket bank, with the base's own repair settings, which stop
short where the final's (repair price 10 from detailed placement on, routed
repair without repair_design, 15 ps hold margin) go on. With the final's
settings from F51's stitched placement, F52 read +10.2 ps, and the settings
now hold for both tops (7ebd103, e8ccd1a). The routed stage's scan port
steps came with them, and S91 reads every port path met.

Flat timing (``make flat-timing``, ``make final-flat-timing``): F53 setup
+10.2 ps at SS, hold +6.6 ps at FF; R33 setup +10.0 ps, hold +7.8 ps, in
every mode. Scan shift passes all 24 chains of both tops, and the reset
check passes on both revisions' RTL and gates.

Physical classes
~~~~~~~~~~~~~~~~

The bar is the listed classes of F45 (base) and R23 (final),
the layouts of the RTL before the flagged-stream rules. S98 and S90 are the
whole sign-off runs of F53 and R34 (R34 is R33 made again by make from the
scripts of e8ccd1a, with the same DEF).

.. list-table::
   :header-rows: 1

   * - Class
     - F45
     - F53
     - R23
     - R34
   * - Failing routing rule items
     - 20
     - 19
     - 12
     - 15 (over)
   * - DRC markers in the GDS
     - 9
     - 8
     - 14
     - 2
   * - LVS shorts
     - 33
     - 15
     - 18
     - 10
   * - Pins over the slew limit at SS, worst slew
     - 36, 563 ps
     - 97, 620 ps (over)
     - 51, 519 ps
     - 37, 437 ps
   * - Top M6 shapes over the partitions' rims
     - 22
     - 18
     - 16
     - 8

Two classes are worse than the bar. F53's slew misses are mostly inputs of
repair buffers at the far ends of exit wires (32 ``rebuffer`` and 16
``load_slew`` pins among the 98 in the report); the routed repair that closed
F53's setup leaves out repair_design, which in R3 put 2,500 buffers into
the routed top. R34's routing items sit at the column's east part near
y 228 to 237 um and at ``u_pair3``'s south edge. Neither was attempted
further in this change; both are listed in ``signoff/pending``. The next
layouts of this RTL, F54 and R35, and their classes are in
runs/exit_slew.rst.

The partitions were signed off again for the new RTL on the same layouts
(S94, S95, S97 and S96), since their reports name every RTL file. S92, the
first whole run of F53, read its levels and power while S94 and S95 had
emptied their folders, and is replaced by S98.
