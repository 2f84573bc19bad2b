Bank group plan
===============

The bank group is one of the sixteen exact-match hash tables of the switch.
It holds 2,048 buckets of ``WAYS`` entries in eight data banks and one parity
bank, answers two lookups every cycle at 1.0 GHz and takes table updates from
the learning engine in the gaps. Every bank is 256 rows deep and ``WAYS``
macros wide (one ``fakeram_256x128`` per way), so with ``WAYS`` = 4 the design
has 36 macros. The parity bank holds, row by row and way by way, the XOR of
the eight data banks. When both lookups of a cycle want the same bank, the
second one is rebuilt from the other seven banks and the parity bank, as in
the XOR-parity scheme of the thesis on single-port SRAM dual-port memories
(Section 3.1 and Appendix C), here extended from two data banks to eight.

What the ports and registers do is specified in the interface page
(doc/interface.rst). This page is the internal specification: levels,
pipeline, partition interfaces, scheduler rules, clocks, floorplan and
budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``bank_group``
     - one
     - lookup front end and hashers, scheduler, pending-write buffer,
       update engine, result merge, configuration ring, reset and test
       control
   * - partition
     - ``bank_pair``
     - ``u_pair0`` to ``u_pair3`` (banks 0-1, 2-3, 4-5, 6-7)
     - two data banks (2 x ``WAYS`` macros), command registers, direct compare
       and entry parity check for both pipes, the pair's XOR of its row reads
   * - partition
     - ``parity_bank``
     - ``u_parity``
     - parity bank (``WAYS`` macros), rebuild XOR over the four pair buses and
       the parity row, rebuild and replay compare, parity read-modify-write
       with its pending buffer, read-back

``WAYS`` is set in ``bank_group_pkg``. SRAMs sit behind ``sram_256x128``,
clock gates behind ``clock_gate`` (ICGx1 with its SE pin on ``test_mode``)
and synchronizers behind ``sync_cell``.

Entry and parity
----------------

An entry is 128 bits: key, action, valid, two spare bits and a parity bit
that makes the whole entry even. An empty entry is all zeros. Parity of an
XOR is the XOR of the parities, so every parity-bank entry and every rebuilt
entry is even too, and one check covers direct reads, rebuilds and the parity
bank itself.

Lookup pipeline
---------------

Both pipes run in lockstep. Edge 0 is the edge at which ``valid`` and
``ready`` are both high, and a slot is one cycle of the scheduler. We call
the top's command edge of a slot *c*; for an unstalled lookup c is edge 2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Register
     - Work in the cycle before
   * - 0
     - top
     - accept (skid buffer behind it)
     - port input delay
   * - 1
     - top
     - bucket
     - seeded CRC of both keys
   * - c = 2
     - top
     - command, one copy per partition
     - bank conflict, update grant, pending-write match and forwarded compare
   * - c+1
     - partitions
     - command input registers
     - wire from the west column, up to 500 um
   * - c+2
     - SRAM
     - address sampled
     -
   * - c+3
     - pair, parity
     - read data, parity flags, pair bus
     - SRAM access, entry parity, pair XOR
   * - c+4
     - pair
     - direct result
     - key compare over the ways, first hit, action
   * - c+4
     - parity
     - rebuilt row
     - four pair buses and the parity row XORed
   * - c+5
     - parity
     - rebuilt result
     - compare and entry parity

Every result leaves at the fixed edge c+10 (edge 12 for an unstalled
lookup), through a two-entry output queue per pipe, so direct, rebuilt and
replayed results need no reorder buffer. A direct read that fails parity
raises its flag at c+3, and the scheduler issues the replay at c+4 as a
rebuild of that bank and row. The replay's result is registered in the
parity partition at c+9 and goes straight into the output stage at c+10. A
second replay needed in the same cycle goes out one slot later (age 1), and
its result joins the output queue one cycle late. Every result leaves within
14 cycles of its acceptance edge.

Partition interfaces
--------------------

Every partition input is registered at its pin (edge c+1) and every output
comes from a register, so the partitions can be timed and hardened alone.
Bank *b* of pair *k* is data bank 2k+b.

.. list-table:: bank_pair inputs (sampled at c+1)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cmd_op``
     - 2 per bank
     - idle, read the row of every way, or write
   * - ``cmd_row``
     - 8 per bank
     - row
   * - ``cmd_bus_enable``
     - 1 per bank
     - the bank's row read is XORed onto ``pair_bus``
   * - ``cmd_write_ways``, ``cmd_zero_ways``
     - ``WAYS`` per bank
     - ways written, and those of them written with zeros
   * - ``cmd_lookup_valid``, ``cmd_lookup_bank``
     - 1 per pipe
     - a direct lookup of the pipe reads this local bank
   * - ``cmd_lookup_skip_ways``
     - ``WAYS`` per pipe
     - ways forwarded by the top, left out of compare and flag
   * - ``lookup_key``
     - 2 x 104
     - both pipes' keys, sampled by every partition
   * - ``write_entry``
     - 128
     - data of a write

.. list-table:: bank_pair outputs
   :header-rows: 1

   * - Port
     - Edge
     - Meaning
   * - ``direct_flag``
     - c+3
     - per pipe: a compared way of the direct read fails parity
   * - ``bank_flags``
     - c+3
     - per bank and way: the read entry fails parity
   * - ``pair_bus``
     - c+3
     - XOR of the enabled banks' row reads, ``WAYS`` x 128 bits
   * - ``result_valid``, ``result_hit``, ``result_way``, ``result_action``
     - c+4
     - per pipe: lowest compared, valid, even way whose key matches

The parity partition takes one command per slot (``cmd_op``): idle, lookup
rebuild, replay, join, update read, write, clear or scrub read. Its rebuilt
row is ``(cmd_include_parity ? parity row : 0) ^ bus0 ^ bus1 ^ bus2 ^ bus3``,
registered at c+4. A lookup rebuild compares it against the key of
``cmd_pipe``. A replay compares it against the keys of the slot that it
serves (4 to 8 slots earlier, by ``cmd_replay_age``, three bits per pipe) and
holds it in the replay-row register, and a join compares the held row without
any SRAM access. The row that a replay replaces stays in the partition as the
previous row until the next replay. A join that compares it sets
``cmd_replay_previous`` (one bit per pipe), either beside a new replay on the
other pipe or from the replay queue. An update read takes the rebuilt row as the old row, forms the new
entries (insert, clear, move, or move with the source given on
``write_entry``), computes the new parity of the changed ways and stores it
in pending parity entry ``cmd_buffer_index``. A write stores that entry into
the parity macros, and a clear writes zeros to every way of the row. The
read-back port returns one entry of the rebuilt row at c+5 (the repaired
entry of a replay, or the old source entry of a move).

Macro enables
~~~~~~~~~~~~~

Each partition asserts a macro's ``ce`` and ``we`` at edge c+2 only for the
access that the command sampled at c+1 asks of that macro. The power and
static-drop figures count active macros alone, so an idle macro must stay
disabled, even where its read data would be ignored. The table gives the
ways enabled for each command. Every other command (idle, or a join in the
parity partition), and every command sampled while ``rst_n`` is low, enables
no macro.

.. list-table:: Macro enables at c+2
   :header-rows: 1

   * - Partition
     - Command at c+1
     - ``ce``
     - ``we``
   * - ``bank_pair``
     - read
     - every way of the bank
     - none
   * - ``bank_pair``
     - write
     - the bank's ways in ``cmd_write_ways``
     - the same ways
   * - ``parity_bank``
     - update read, or lookup rebuild, replay or scrub read with
       ``cmd_include_parity``
     - every way
     - none
   * - ``parity_bank``
     - clear
     - every way
     - every way
   * - ``parity_bank``
     - write
     - the ways that the update read into pending entry
       ``cmd_buffer_index`` changed
     - the same ways

At the bank group's ports this means that no macro is enabled while the
core is in reset, nor once every accepted lookup and update, every repair of
a flagged word and the table clear after reset have made their accesses.

Scheduler rules
---------------

The scheduler decides, every slot, what each of the nine banks does. Its rules
were checked by the protocol models (model/) before the RTL was written.

Lookups
  Both pipes want bank X at different rows: pipe 0 reads X directly and
  pipe 1 is rebuilt at its row from the seven other banks and the parity
  bank. The pair that holds X puts only its other bank on its bus. Both pipes
  in one bucket share the direct read.

Update read
  Granted on bank X and the parity bank in a slot in which no lookup uses
  either. Rows are interlocked: the read is not granted while an earlier
  update to the same row, in any bank, is between its read and its write,
  because one parity slot covers that row and way in all eight banks (review
  finding R1).

Old data that fails parity
  The update read is replayed as a rebuild and the rebuilt entry is used as
  the old data, so the error does not move into the parity bank (R4). When
  the parity bank's own entry fails, the new parity is formed from the other
  banks in the same way.

Pending write
  The new data waits in the top's four-entry pending-write buffer and the
  new parity in the matching buffer of the parity partition. Both are written
  in one later slot in which X and the parity bank are free. Lookups that
  match a pending entry's bank, row and way take its data instead of the
  array's.

Forced slot
  An update or pending write that has waited 16 cycles takes the next slot
  on its bank and the parity bank. A pipe whose lookup reads that bank is
  held for the slot, and so is pipe 1 when it would be rebuilt, because the
  parity partition serves the update (R2). Pipe 1 on another bank reads it
  directly, as in a normal slot with an update read, provided it passes no
  waiting lookup of its bucket (see Replay below). Forced slots are at least
  five slots apart, so an accepted lookup meets at most one. An update
  replay that has waited 16 cycles takes its slot in the same way, and since
  it goes first in any slot that lookups leave, one issued while a forced
  slot is due counts as that forced slot. A repair that has waited 16 cycles
  is forced in the same way too (see Repair write).

  A due slot is put off while a waiting lookup has already been held for two
  slots (see Stall budget below), within four slots after a lookup replay of
  the rebuild kind, and while blind lookups (see Stall budget) of a row whose
  repair has been written are still in flight, unless the slot carries a
  repair alone. The joins of the lookups in flight can still hold each pipe
  once, and a forced slot just before them would hold the same lookups a
  third time. The scheduler counts the slots that a due request has waited.
  From the third, the waits after a replay and after blind lookups end, so
  two replays four slots apart cannot put it off four slots each. From the
  fourth, it goes even while a budget is spent: every new need in that slot
  is queued behind it, and while a queued replay or join still leaves, those
  slots issue no lookups, since each lookup could make another need. The
  forced slot therefore goes at most four slots after it became due when no
  more than two parity errors fall within 12 cycles, and within a few slots
  more whatever the lookups do. For example, with three rows whose
  parity-bank words are flipped looked up in turn, each lookup is replayed
  as a direct read that repairs nothing and a budget stays spent, and an
  insert still reads 25 cycles after its acceptance (directed test
  ``unrepaired_rows``).

  Lookups of one flagged row that join its replay can come in every slot,
  and a join slot has no room for an update read or pending write, because
  it uses the parity partition. A forced slot therefore goes ahead of a
  single new need at the held row: the need is queued and leaves in the
  next slot, with an age of one. For example, with the row of a move's
  source entry flagged and looked up in every cycle, the move's read and
  its replay each get their forced slot within a few slots of becoming due.
  Until the third slot of its wait, the need is not queued while the queue
  is in use or while a pipe held lookups in two of the last seven cycles
  (see Stall budget below). A repair needs only its bank and the write bus,
  so an overdue repair takes a join slot as it would a normal one: pipe 1
  waits, pipe 0 waits if it reads the repair's bank, and the repair write
  goes with the join. A queued join can then not keep the repair out, even
  when one leaves in every slot.

Replay
  A flagged direct read is replayed at c+4 as a rebuild of its bank and row,
  which reads every other bank. A rebuilt lookup whose contributing bank or
  parity row is flagged is replayed as a direct read of its own bank. A
  replay takes the slot from the pipes it serves, because their next
  lookups are likely of the same flagged rows and would make a replay in
  every slot. The other pipe's lookup reads its bank beside the replay if
  the replay leaves that bank idle (the replayed bank of a rebuild, any
  other bank of a direct read), but only where it cannot pass a lookup of
  the same bucket accepted before it: the served pipe's waiting lookup and
  every key in its skid buffer must be at another bucket. Each front end
  hashes the key in its pin register as well, and keeps the bucket with
  every key that goes into its skid buffer, so the scheduler compares
  registered buckets. A lookup in the served pipe's pin register was
  accepted after it, so it does not count. The same rule holds wherever one
  pipe issues while the other waits (a join slot, an early repair below and
  a forced slot). Flagged
  lookups of the same bank and row as the replay held in the
  parity partition join it and cost no slot, provided the held row is of the
  kind they would replay with. A replayed or joined lookup takes only its
  flagged ways from the replay row and the other ways from its own read
  (model rule CE-2), and an update write removes only the ways it writes
  from the held row (CE-3). Replays that find no free slot wait in a
  four-entry queue, so two replays needed in one cycle take two consecutive
  slots.

  A need that goes into the queue is judged against the rows that will be
  in the partition when it leaves, after every replay queued ahead of it.
  It becomes a join of the held row if that row is its own, or a join of
  the previous row if that one is and the word's repair is already
  recorded. Only otherwise is it queued as a replay. For example, two
  flagged rows A and B looked up in turn on both pipes cost two replays (A,
  then B), and every later lookup of either row joins. Queued as replays,
  they would alternate A, B, A, B, A, and lookups would take 17 cycles
  (review case C5).

Repair write
  A replay of a flagged direct read writes the rebuilt entry back to the
  data bank (data only, parity unchanged), so a soft error is replayed once.
  The repair record is written one cycle after the replay's slot, from
  registers, so that the far pairs' flags reach only the slot's command
  and not the record compare. An update write issued in that cycle to the
  same word records the repair as cancelled.
  A lookup that joins a held rebuilt row queues the same repair from the held
  row. The repair is cancelled if any update write to that bank, row and way
  was issued since the replay's read, because the rebuilt entry is then
  stale. A write to another way of the row leaves the repaired entry valid.
  A ready repair also goes with any lookup replay or join that leaves its
  bank idle, when no update replay, pending write or update read holds the
  write bus. Replays of flagged rows looked up in turn then repair their
  words within a few slots, where the lookups would otherwise keep the
  banks busy. A repair that has waited 16 cycles for its bank takes a
  forced slot, under the same spacing as forced update slots.

  With both lookups in one bank at different rows, pipe 0's lookup at the
  held row and the held row's repair ready, pipe 0 waits one slot and the
  repair writes the bank beside pipe 1's rebuild, which leaves that bank
  idle (early repair). Pipe 0's read would fail parity again, and its join
  would hold one of the pipes four slots later. This is done only while pipe
  0 has budget left, no update replay waits for the write bus, the slot is
  not forced and pipe 1 passes no waiting lookup of its bucket. The match of the ready repair with
  the held row is registered, and a replay in the slot before voids it. For
  example, with A's word flipped and a second word of A's row flipped in
  another bank, A's replay is never clean, so lookups of A never go blind,
  and without this the joins of A would hold a pipe in every other slot
  until the repair's forced slot (directed test ``flagged_replay_hold``).

Stall budget
  Every slot taken from lookups (a lookup replay, an update replay or a
  forced slot) costs one cycle to each lookup waiting at the scheduler that
  it does not issue. An unstalled lookup leaves at edge 12, so each lookup
  may be held for two slots at most, and the forced slot counts against
  those two like a replay. A lookup accepted at edge e that is still waiting
  in the cycle before slot e + 4 has used both. Each front end flags this
  (``budget_spent``) when more lookups wait in it than it accepted at the
  last three edges, since the pipe is in order. While either pipe flags it,
  the scheduler takes no new slot from lookups:

  - a forced slot is not taken until it has waited four slots (see Forced
    slot above),
  - an update replay waits, and the normal slot then carries lookups alone,
    because the write bus still holds the replay's buffer entry,
  - a new lookup replay need, or two needs in one slot, go into the replay
    queue and leave in the next slot, with an age of one.

  A single new join need still takes its slot, because a join slot issues
  the slot's lookups. The need counts as a join here only when it is at the
  held row and the held row has kept all its ways, which keeps the flags
  out of this choice. A join slot has no rebuild, though, so with both
  lookups in one bank at different rows one pipe waits. Pipe 0 waits and
  pipe 1 reads the bank directly, unless pipe 0 has used its budget. Pipe
  0's flagged direct reads are what make the joins, and a slot in which it
  waits makes none four slots later. The waiting pipe's ready drops for one
  cycle, as for a slot taken from both.

  Pipe 0 waits only if no key in its skid buffer is at pipe 1's bucket,
  since pipe 1's lookup must not pass a pipe 0 lookup of the same bucket
  accepted before it (see Replay above).

  That wait would come back with every lookup of a flagged row offered
  beside lookups of its bank, so such a lookup issues blind once the row is
  known. When both lookups are in one bank at different rows and one of
  them is at the held row while a word of that row waits for repair, that
  lookup does not read, the other pipe reads the bank, and the blind lookup
  is treated at the check stage as flagged on every way that it did not take
  from the pending-write buffer, with the repair record's way as its
  read-back way. It joins the held row four slots later, or is replayed if
  the held row has changed or lost a way to an update write by then. Pipe 0
  issues blind in a normal or join slot, pipe 1 only in a join slot, since a
  normal slot rebuilds it.

  A blind lookup takes every way from the held row, so the held row must be
  clean: none of the words that its replay read may have failed parity, or
  a way that the lookup's own read would have found good would come back as
  an error. The scheduler learns this from the replay's flags at its check
  stage, three slots after the replay, and only then lets lookups go blind.
  A blind lookup's join records no repair, since its word was recorded
  before it issued, and it is not counted as a direct read error. Lookups
  stay blind for four cycles after the row's repair record is gone (its
  repair written or cancelled), so that the joins still in flight then are
  spread out rather than meeting four lookups that read the bank, one pipe
  held in each. The scheduler keeps a registered flag for a live repair of
  the held row, so that only the held row's compare lies on the path from
  the bucket registers.

  For example, with key A of a flipped word looked up on pipe 0 in every
  cycle and key C of the same bank on pipe 1, A's first flagged read is
  replayed, and pipe 1 reads C beside the replay. The three lookups of A
  issued before the flag join in the next three slots, each holding one
  pipe (two on pipe 0, then pipe 1 once pipe 0 has used its budget). From
  the fourth slot after the replay the lookups of A issue blind and both
  pipes issue in every slot. The repair takes its forced slot about 20
  cycles later, and the lookups of A read the bank again at most six cycles
  after it.

  A need queued so that a forced slot can go first makes its lookup, and
  those behind it on the pipe, leave one cycle late until the pipe next has
  an empty slot. That is one slot of the budget, so until the forced slot
  has waited three slots it is done only when no pipe held lookups in two of
  the last seven cycles. Seven cycles cover the
  whole wait of every lookup that the delay can reach: the queued lookup
  issued three slots before, and the lookups behind it issued since. The
  flagged lookup of a new row is not queued for a forced slot, because its
  own replay follows and would hold the lookups a third time (review case
  CE-5).

  The flag is formed from registers only, so it selects among the candidate
  commands before the partition flags pick one (see the late flags below).

  For example, in review case CE-5 lookups A and B of two flagged rows of
  bank 3 are issued in slots s and s+1, and an update of bank 3 takes its
  forced slot at s+3, before either flag is known. The filler lookup F of
  bank 3, accepted at s+1, is held at s+3 and by A's replay at s+4. When B's
  flag arrives F has used its budget, so B's need is queued. F issues at
  s+5 and leaves after 14 cycles, and B's replay goes out at s+6, one slot
  late, so B leaves after 13.

  With replays alone the deferral ends on its own. A lookup can only have
  used its budget if it was accepted by the edge of the second slot taken,
  and a pipe holds at most three such lookups. In every slot that is not
  taken the oldest of them issues, and while the flag is up the only slots
  taken are those of needs already queued. With no more than two parity
  errors within 12 cycles that is at most one. The count of the slots that
  the forced slot has waited then bounds its wait at four slots whatever
  the replays and the budget do (see Forced slot above), and with more
  errors it still goes once the queue has drained.

  Joins hold a pipe only where both lookups are in one bank, and with blind
  lookups only in the first slots after a row's replay and as the blind
  lookups end, which bounds them in the same way. This is checked by
  simulation and not proved. The directed tests ``join_hold``,
  ``starvation_rebuild`` and ``three_rows`` drive streams of flagged
  lookups beside rebuilt lookups, a move and an insert (Known misses).

  A case of one parity error close to review case CE-5 needs the pass rule
  of the Replay above. A forced slot is decided just before the first
  flagged read of a row is known, the row's replay follows, and the lookups
  issued before the flag join while the other pipe's lookups are in the same
  bank at another row. The held row is not yet known to be clean, so each
  join holds one pipe. The hold falls on pipe 0 while it has budget and no
  key in its skid buffer is at pipe 1's bucket, and a forced slot lets pipe
  1 read another bank, so the pipe that met the forced slot and the replay
  is not held a third time. The directed test ``starvation_rebuild`` drives
  this, with the word flipped just before the move reads it.

  The budget can't be kept in one case. A forced slot is decided before the
  flags of the three lookups issued ahead of it are known. If two of them
  fail parity in different rows and the pipe offers a lookup in every
  cycle, three lookups wait through the forced slot (those accepted up to
  its slot), and each can only be held once more. They need three free
  slots, while the two replays must go out within two slots of their own
  slots, or the flagged lookups exceed the bound themselves. One lookup
  then takes 15 cycles (the queued replay of B holds the lookup after F).
  This is open, see the design review, and the directed test
  ``ce5_full_rate`` shows it (Known misses). The directed test
  ``forced_behind_errors`` meets the same case where its two errors fall
  one to three cycles apart, just before or just after the insert becomes
  due: either the forced slot waits more than four slots, or a lookup of
  the pipe that reads the insert's bank is held by it and both replays. The
  scheduler keeps the four slots, and in 6 of its 297 runs a lookup takes
  15 cycles. More than two parity errors
  within 12 cycles can also exceed the bound, and that case is listed in the
  interface page.

  The rule as built also misses the budget in a second case, which the
  pipeline model's two-flip run found. An update that read a flipped word
  is replayed, and in a later slot both pipes are flagged together, one on
  that word and one rebuilt over another flipped word. The first replay
  takes its slot, and the second need, already queued, still leaves in the
  next slot while a lookup has used its budget, because only new needs are
  deferred. Lookups are then held for three slots and some take 15 cycles
  (directed test ``two_flips``). Deferring queued needs as well could hold
  the flagged lookups themselves longer, and is not built.

  The pipeline model has seven other rules (Scheduler models, Other stall
  rules), among them deferring queued needs, holding the forced slot until
  the flags of the lookups ahead of it are known, and letting more lookups
  join a replay. None keeps the budget in the two-flip run, and the rules
  that never decide a forced slot ahead of the flags starve updates when a
  lookup issues in every slot.

Table clear
  After every core reset the scheduler writes zeros to every row of all nine
  banks, one row per cycle, before any ready rises. Without it, a row whose
  nine power-up words happen to be even would keep a nonzero syndrome
  through every update and rebuild wrongly without an error.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Domain
   * - core
     - ``clk``
     - 1.0 GHz at SS (0.63 V, 100 C), hold also at FF
     - everything but the ring
   * - ring
     - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - ring nodes in the top only

``rst_n`` and ``ring_rst_n`` are each synchronized in their own domain, for
assertion and release alike. The core reset reaches the top's own flops and
every partition through the same number of register stages, so every core
flop, ready included, enters and leaves reset on the same edge (R5). Flops
outside the synchronizers use synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 1.0 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both at 10 ns
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - both at 10 ns

Scan chains never mix clocks. Each partition declares its own scan ports
(four chains), and the top concatenates them with its own three core chains
and one ring chain into ``scan_in[23:0]`` and ``scan_out[23:0]``.

Floorplan
---------

The die is 560.304 um by 278.640 um (156,123 um2, 2.01:1). The parity
partition stands in the middle and the four pairs sit in two rows on either
side of it, so each pair bus crosses one channel only, straight into the
parity partition. The top level logic is fenced into a 36.288 um column on
the west edge.

::

   north: update and ring pins above the top column; clk above u_parity
   +-----+--------------------+--------+--------------------+
   |     | u_pair0  (R0)      |        | u_pair1  (MY)      |
   | top |                    |u_parity|                    |
   | col.|--------------------|        |--------------------|
   |     | u_pair2  (MX)      |        | u_pair3  (R180)    |
   +-----+--------------------+--------+--------------------+
   west: lookup pins                   south: scan and test pins

The pair has its bus pins on its east edge and its command, key and result
pins on its north edge, so every copy faces the parity partition with its bus
and the nearer die edge with its controls. Macros keep orientations R0 and
MY and are never rotated, because their pins are on M4. The partitions route
M1 to M6 and the top M1 to M7. A third of the M6 tracks over every partition
is kept free for the switch's packet buses, in horizontal bands at fixed die
coordinates, symmetric about each partition's horizontal center line so that
the mirrored copies line up.

.. list-table::
   :header-rows: 1

   * - Part
     - Size or place (um)
   * - ``bank_pair``
     - 209.952 x 123.120, at x 36.288 (``u_pair0``, ``u_pair2``) and 347.328
       (``u_pair1``, ``u_pair3``), y 10.800 and 144.720
   * - ``parity_bank``
     - 80.352 x 257.040, at x 256.608, y 10.800
   * - top column
     - 36.288 x 278.640, at x 0
   * - north, middle and south channels
     - 10.800 each
   * - vertical channels beside ``u_parity``
     - 10.368 each
   * - strip along the east edge
     - 3.024
   * - top M6 band over each pair row
     - 33.12, pair y 45.000 to 78.120 (die y 55.800 to 88.920 and 189.720
       to 222.840); the parity partition leaves the same die rows open

Channels are 10.8 um, the largest multiple of the 2.16 um floorplan step
under the 12 um limit. The top reaches the partitions through the three
channels and through its M6 band over each pair row, and the band is what
lets the top route at all (review finding R9): between the column and the
partitions, 1,744 signals cross the column's east edge, against about 1,300
usable horizontal tracks in the channels alone.

Power
-----

Each partition has M1 and M2 rails, M5 straps down to the macros' M4 pins and
M6 straps outside the reserved bands as its supply pins. The top adds M7 to
M9 and joins the partitions from M7. The 3% static drop limit is shared out
as 1% in each partition and 2% at the top, with 4 mW for each active macro.
The top is fed at points on M9 on a regular pitch, which stands for the
switch grid above it. That pitch is our assumption, not a figure from the
switch.

Clock tree
----------

The core clock enters in the middle of the north edge, above the parity
partition. A top-level trunk runs down the parity column and branches to the
five partition clock pins and the top logic. The partitions build their own
trees, with the SRAM clock pins on the register tree, and the top balances
its branches against the insertion delay that each partition's timing view
reports. The ring clock gets its own small tree in the top logic.

The top's trunk is placed by the layout flow at fixed points in the channels,
about 60 um apart, before the tree builder runs. A root buffer stands below
the clock pin. One chain runs west along the north channel to the top of the
column, and the tree builder builds only the column's tree below it. The
trees behind the column's clock gates are built first, so that the tree above
them balances the gates against the plain registers. The north partition
pins get short chains along the same channel. The south pins of ``u_pair2``
and ``u_pair3`` get chains down the channels on either side of ``u_parity``
and along the south channel.

Once the column's tree stands, each partition pin is delayed with small
buffers until its arrival plus the partition's own insertion delay (the
``max_clock_tree_path`` of its SS view, at the pin's slew) reaches the mean
arrival at the top's registers. The south pins lie about 430 um of wire from
the clock pin and need no delay. They set the floor for the whole tree. The
column could be reached sooner, but ``u_pair2`` and ``u_pair3`` would then run
behind the top's registers. The figures below are late arrivals at SS after
global route, from a trial of the trunk on run F17's placement. On the routed
layout of run F18 the clock report gives 289 to 499 ps of insertion delay at
SS, where the tree builder alone gives 594 to 818 ps (F17).

.. list-table::
   :header-rows: 1

   * - Sink
     - Arrival (ps)
     - Own insertion delay (ps)
   * - top registers
     - 454 to 482
     -
   * - ``u_pair0``
     - 207
     - 243
   * - ``u_pair1``
     - 196
     - 243
   * - ``u_pair2``
     - 273
     - 244
   * - ``u_pair3``
     - 250
     - 244
   * - ``u_parity``
     - 238
     - 223

Sizes and margins
-----------------

The bank group is built from four copies of ``bank_pair``, one
``parity_bank`` and the top level logic in the west column. This section
derives the sizes that follow from that split and the margins that each part
keeps. Its figures are those of the first floorplan (530.064 x 270 um,
6.48 um north and south channels, a 62.208 um parity partition and a 6.4 um
top M6 band), whose channel count sets the present floorplan. The present
sizes are given under Floorplan above and in the run record of runs F1 to
F8. Every figure comes from the placement run P1 (``make place-LEVEL``,
the run that doc/flow_notes.rst reports). The tables of cells, registers,
WAYS, areas, channels, pins, IR drop, SLVT and M6 bands are printed by
``scripts/plan_figures.py`` from that run's ``build/`` directory, and the
stage and port budget tables are taken from the reports and constraints
named with them.

Placement figures use ideal clocks and placement parasitics, and nothing is
routed yet. Paths through an SRAM use its typical-only timing model with a
10% derate. Timing, the area after routing and the power figures below are
therefore estimates.

Cell counts
~~~~~~~~~~~

We count standard cells at synthesis (``build/LEVEL/synth_cells.txt``, the
netlists that P1 placed) and after detailed placement
(``build/LEVEL/5_dplace.json``, taps left out). Synthesis lists the SRAMs,
and at the top the five partitions, as cells too, so the standard-cell column
leaves them out. The plan column is half the ``cells`` limit in each
``signoff/LEVEL.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis, as reported
     - Standard cells
     - Registers
     - Placed cells
     - Plan
     - Synthesis / plan
   * - ``bank_pair`` (x4)
     - 9,592
     - 9,584
     - 2,393
     - 11,626
     - 18,000
     - 53%
   * - ``parity_bank``
     - 20,792
     - 20,788
     - 6,824
     - 23,517
     - 18,000
     - 115%
   * - ``bank_group``
     - 15,788
     - 15,783
     - 4,999
     - 26,678
     - 13,000
     - 121%
   * - all, four pairs
     -
     - 74,907
     - 21,395
     - 96,699
     - 103,000
     - 73%

Placement adds repeaters and resizes cells. A pair grows by 21%, the parity
partition by 13% and the top by 69%, where placement added 10,598 buffers,
most of them on the broadcast wires through the channels.

The pair comes to about half of its estimate because it holds little beyond
its SRAMs. Its registers are the command, key and entry registers at the
pins, two more key stages for the compare, the rows that both pipes compare
(992 bits) and the pair bus (512 bits). Its logic is the entry parity of
eight ways, the 512-bit pair XOR and two compares of four 104-bit keys. The
parity partition is 15% above its estimate because it has to remember more.
Its key line keeps both pipes' keys for eight cycles (1,664 registers), so
that a replay four or five slots later can compare against the keys of the
slot it serves. It also holds the rebuilt, held and base rows (1,536), the
four pending parity entries (2,048) and two more stages of the write entry.
Its logic adds the XOR of four pair buses and the parity row, three compares
and the new parity of an update. The top is 21% above its estimate, mostly in
its 4,999 registers, which doc/top_notes.rst breaks down by module.

.. list-table::
   :header-rows: 1

   * - Level
     - Register
     - Bits
     - Bits that follow WAYS
   * - ``bank_pair``
     - ``g_pipe.row_c3``
     - 992
     - 992
   * - ``bank_pair``
     - ``pair_bus``
     - 512
     - 512
   * - ``bank_pair``
     - ``g_pipe.key_c2``
     - 208
     - 0
   * - ``bank_pair``
     - ``g_pipe.key_c3``
     - 208
     - 0
   * - ``bank_pair``
     - ``key_c1``
     - 208
     - 0
   * - ``bank_pair``
     - ``write_entry_c1``
     - 128
     - 0
   * - ``bank_pair``
     - all others
     - 137
     - 48
   * - ``bank_pair``
     - all
     - 2,393
     - 1,552
   * - ``parity_bank``
     - ``g_buffer.entry_parity``
     - 2,048
     - 2,048
   * - ``parity_bank``
     - ``key_line``
     - 1,664
     - 0
   * - ``parity_bank``
     - ``base``
     - 512
     - 512
   * - ``parity_bank``
     - ``held_row``
     - 512
     - 512
   * - ``parity_bank``
     - ``parity_row``
     - 512
     - 512
   * - ``parity_bank``
     - ``rebuilt``
     - 512
     - 512
   * - ``parity_bank``
     - ``served_key``
     - 208
     - 0
   * - ``parity_bank``
     - ``readback_entry``
     - 128
     - 0
   * - ``parity_bank``
     - ``write_entry_c1``
     - 128
     - 0
   * - ``parity_bank``
     - ``write_entry_c2``
     - 128
     - 0
   * - ``parity_bank``
     - ``write_entry_c3``
     - 128
     - 0
   * - ``parity_bank``
     - ``rebuild_key``
     - 104
     - 0
   * - ``parity_bank``
     - all others
     - 240
     - 20
   * - ``parity_bank``
     - all
     - 6,824
     - 4,116

Choice of WAYS
~~~~~~~~~~~~~~

WAYS sets the bucket size and the macro count, which is nine times WAYS. The
specification requires 36 macros, so WAYS stays 4. By cell count alone a
larger WAYS would come nearer the plan's 103,000, as the estimate below shows,
but we add nothing to reach a size. The design therefore has 74,907 cells
at synthesis (73% of the plan) and 96,699 after placement.

For the estimate we split each partition into a fixed part and a per-way
part. The fixed part is two cells for every register whose width does not
follow WAYS (the flop and the inverter on its only output, QN). Every other
cell counts as per-way logic, because nearly all of the logic in both
partitions works on whole rows of WAYS entries. The top holds only way masks
and is kept fixed. For example, the pair has 841 registers outside the
per-way groups, so 1,682 fixed cells and (9,584 - 1,682) / 4 = 1,976 cells
per way. The parity partition has 5,416 fixed cells and 3,843 per way.

.. list-table::
   :header-rows: 1

   * - Level
     - Fixed cells
     - Cells per way
   * - ``bank_pair``
     - 1,682
     - 1,976
   * - ``parity_bank``
     - 5,416
     - 3,843
   * - ``bank_group``
     - 15,783
     - 0

.. list-table::
   :header-rows: 1

   * - WAYS
     - Macros
     - Pair cells
     - Parity cells
     - All, four pairs
     - Of 103,000
   * - 3
     - 27
     - 7,608
     - 16,945
     - 63,162
     - 61%
   * - 4
     - 36
     - 9,584
     - 20,788
     - 74,907
     - 73%
   * - 5
     - 45
     - 11,560
     - 24,631
     - 86,652
     - 84%
   * - 6
     - 54
     - 13,535
     - 28,474
     - 98,397
     - 96%

WAYS = 5 would add about 11,700 cells (four pairs and the parity partition)
and nine macros. At WAYS = 5 or 6 the die would also grow to about 2.6 times
as long as it is high (review finding R8).

Areas
~~~~~

The SRAM (``fakeram_256x128``) is 16.72 by 84 um, 1,404.48 um2. The
partitions have no core margin, so the core is the outline. Cell area is that
of the placed standard cells without the taps (0.108 by 0.27 um each).
Utilization counts cells, taps and macros over the core, as signoff does. At
the top the five partitions count as macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um2)
     - Macros (um2)
     - Cells (um2)
     - Taps (um2)
     - Utilization
     - Cells and taps over the free core
   * - ``bank_pair``
     - 209.952 x 123.12
     - 25,849
     - 11,236
     - 1,772
     - 136
     - 50.9%
     - 13.1%
   * - ``parity_bank``
     - 62.208 x 257.04
     - 15,990
     - 5,618
     - 4,147
     - 139
     - 61.9%
     - 41.3%
   * - ``bank_group``
     - 530.064 x 270.00
     - 143,117
     - 119,387
     - 3,798
     - 244
     - 86.2%
     - 17.0%

The column is 24.192 by 270 um. The top level cells fill 37.8% of it after
synthesis and 46.4% after placement, while the repeaters that placement put
in the channels take another 766.7 um2.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Of the die
     - Of the column
   * - die
     - 143,117.3
     - 100%
     -
   * - partitions
     - 119,387.1
     - 83.4%
     -
   * - column
     - 6,531.8
     - 4.6%
     - 100%
   * - channels
     - 17,198.4
     - 12.0%
     -
   * - top cells at synthesis
     - 2,467.9
     -
     - 37.8%
   * - placed top cells in the column
     - 3,031.3
     -
     - 46.4%
   * - placed top cells in the channels
     - 766.7
     -
     -

The partition outlines were set for 55% utilization of the final netlist.
Routing and its repair usually add 8 to 24% to the placed cell area, so we
grow today's cells by that much and keep the taps and macros. For the pair,
1,772 x 1.08 + 136 + 11,236 = 13,286 um2, and 13,286 / 0.55 = 24,157 um2.

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um2)
     - Final cells, taps and macros (um2)
     - Outline for 55% (um2)
     - Utilization in today's outline
     - Width for 55% at today's height (um)
   * - ``bank_pair``
     - 25,849
     - 13,286 to 13,570
     - 24,157 to 24,673
     - 51.4% to 52.5%
     - 196.2 to 200.4
   * - ``parity_bank``
     - 15,990
     - 10,236 to 10,900
     - 18,611 to 19,817
     - 64.0% to 68.2%
     - 72.4 to 77.1

The pair's outline is 5 to 7% larger than 55% needs. Its width is set by the
eight macros in one row (the last ends at x 189.92 um) and the pair-bus
registers east of them, so we keep it. The parity partition will end at 64 to
68%, above the target but below the 70% limit of ``flow/plan.json``. At 55%
it would be 72 to 77 um wide instead of 62.208 um, and the die would widen by
the same 10 to 15 um.

The channels are all within the 12 um limit:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Place
   * - column
     - 24.192
     - top logic, west edge
   * - north
     - 6.480
     - y 263.520 to 270.000
   * - middle
     - 10.800
     - y 129.600 to 140.400
   * - south
     - 6.480
     - y 0.000 to 6.480
   * - vertical, west of u_parity
     - 10.368
     - x 234.144 to 244.512
   * - vertical, east of u_parity
     - 10.368
     - x 306.720 to 317.088
   * - east edge
     - 3.024
     - x 527.040 to 530.064

Channel wires and tracks
~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between the column and a partition has to cross the column's
east edge. Over the partitions the top may use only one M6 band in each
pair row, and its M7 runs north and south, so these signals share the
horizontal tracks of the north, middle and south channels and of the two top
bands. We count the signals in the placed top
(``build/bank_group/5_dplace.def``) and join nets through buffers and
inverters, so that a repeated wire counts once. Each signal is placed at the
partition pins it serves (``build/views/*.lef``) and runs in the channel that
these pins face.

.. list-table::
   :header-rows: 1

   * - Channel
     - Partitions
     - Commands
     - Keys and write entry
     - Flags
     - Results
     - Reset
     - Scan and test
     - All
   * - north
     - ``u_pair0``
     - 50
     - 0
     - 10
     - 50
     - 1
     - 0
     - 111
   * - north
     - ``u_pair0``, ``u_pair1``
     - 0
     - 336
     - 0
     - 0
     - 0
     - 0
     - 336
   * - north
     - ``u_pair1``
     - 50
     - 0
     - 10
     - 50
     - 1
     - 0
     - 111
   * - north
     - ``u_parity``
     - 41
     - 336
     - 0
     - 0
     - 1
     - 0
     - 378
   * - middle
     - ``u_parity``
     - 0
     - 0
     - 4
     - 209
     - 0
     - 0
     - 213
   * - south
     - ``u_pair2``
     - 50
     - 0
     - 10
     - 50
     - 1
     - 0
     - 111
   * - south
     - ``u_pair2``, ``u_pair3``
     - 0
     - 336
     - 0
     - 0
     - 0
     - 0
     - 336
   * - south
     - ``u_pair3``
     - 50
     - 0
     - 10
     - 50
     - 1
     - 0
     - 111
   * - south
     - ``u_parity``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10
     - 10

The eight scan chain signals of ``u_parity`` go straight down to their ports
under it, so the south channel carries 560 signals at its west end.

The free tracks are the DEF's track grid in each channel less the tracks under
the top's supply wires. M2 has seven tracks in each 0.27 um row, less the
one under the rail, M4 has one every 0.048 um and M6 one every 0.064 um, less
the 24 M6 tracks under the four straps of each 6.48 um channel. The top M6
band over each pair row adds about 100 tracks to the channel beside it. We
derate by 25%, the global router's layer adjustment for this kit
(``route_adjustment`` in ``flow/plan.json``) and the figure the review used.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Free tracks M2 / M4 / M6
     - Top M6 band
     - Usable
     - Signals, one key bus per row
     - Load
     - Signals, one copy per partition
     - Load
   * - north
     - 6.48
     - 147 / 135 / 77
     - 100
     - 344
     - 936
     - 272%
     - 1,272
     - 370%
   * - middle
     - 10.80
     - 246 / 225 / 133
     - 0
     - 453
     - 213
     - 47%
     - 213
     - 47%
   * - south
     - 6.48
     - 147 / 135 / 77
     - 99
     - 343
     - 560
     - 163%
     - 896
     - 261%

Shared key and entry buses (review finding R6) take 336 signals out of each of
the north and south channels, but the top still does not fit. The review
assumed 12 um channels with about 560 usable tracks, and the floorplan gives
the north and south channels 6.48 um. The west end of the north channel would
carry 936 signals against 344 usable tracks, and the review's case of one
copy per partition would carry 1,272 (the review estimated about 990).
Moving signals between channels cannot help either, because 1,709 signals
must cross the column's east edge, while the three channels and both bands
offer 1,140 usable tracks (1,521 before derating). R6 alone therefore does
not fit, and global route of the top overflows on that floorplan.

The north channel gives 55 free tracks per micron. Two changes would go most
of the way. ``u_parity`` could take the north row's key and entry bus, since
its copy holds the same values, which takes 336 signals out of the north
channel. North and south channels at the 12 um limit would offer about 570
usable tracks each, band included. The north channel would then carry 600
signals against about 570 tracks, and 559 (97%) if the parity partition's 41
command signals came through the middle channel. That is too full to route
with confidence, so the present floorplan goes further (review finding R9).
The parity partition takes the north copy of the keys and write entry, so
the north channel's west end carries 600 signals. The north, middle and
south channels are 10.8 um, and the top's own M6 band over each pair row is
33.12 um, open in the partitions' abstracts. The band stays outside the
reserved third. The parity partition's commands enter from the north. The
top routes globally on this floorplan.

The pair buses cross the vertical channels straight, each pin facing its
partner at the same height, on M4 every 0.192 um (one track in four):

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Pair-bus signals across
     - Pin span, die y (um)
   * - vertical, west of u_parity
     - 10.368
     - 1,024
     - 19.5 to 250.5
   * - vertical, east of u_parity
     - 10.368
     - 1,024
     - 19.5 to 250.5

No signal runs along the vertical channels, and the clock trunk is planned on
M7 over ``u_parity``. The 3.024 um strip at the east edge carries the 16 scan
chain signals of ``u_pair1`` and ``u_pair3`` and their ``scan_en`` and
``test_mode`` to the south-east corner, against 194 vertical tracks on M3, M5
and M7 before straps.

Partition pins
~~~~~~~~~~~~~~

The table counts the pins of each partition by edge and layer in the placed
partitions (``build/LEVEL/5_dplace.def``). The step is the distance between
neighbouring pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
     - From, to (um)
     - Step, median / least (um)
     - Edge used
     - Ports
   * - ``bank_pair``
     - E
     - M4
     - 512
     - 12.0 to 110.1
     - 0.192 / 0.192
     - 80%
     - ``pair_bus``
   * - ``bank_pair``
     - N
     - M5
     - 448
     - 96.1 to 204.5
     - 0.240 / 0.192
     - 52%
     - ``bank_flags``, ``clk``, ``cmd_*``, ``direct_flag``, ``lookup_key``, ``result_*``, ``rst_n``, ``write_entry``
   * - ``bank_pair``
     - W
     - M4
     - 10
     - 3.0 to 19.1
     - 1.776 / 1.776
     - 13%
     - ``scan_*``, ``test_mode``
   * - ``parity_bank``
     - E
     - M4
     - 1,024
     - 13.0 to 244.0
     - 0.192 / 0.144
     - 90%
     - ``pair_bus``
   * - ``parity_bank``
     - N
     - M5
     - 379
     - 2.2 to 59.9
     - 0.144 / 0.144
     - 93%
     - ``clk``, ``cmd_*``, ``lookup_key``, ``rst_n``, ``write_entry``
   * - ``parity_bank``
     - S
     - M5
     - 10
     - 12.1 to 49.9
     - 4.176 / 4.176
     - 61%
     - ``scan_*``, ``test_mode``
   * - ``parity_bank``
     - W
     - M4
     - 1,237
     - 13.0 to 244.0
     - 0.192 / 0.096
     - 90%
     - ``pair_bus``, ``parity_flags``, ``readback_*``, ``rebuild_*``, ``replay_*``

The pair bus uses one M4 track in four on both sides of the vertical
channels. The pair's north edge holds its other 448 pins at 0.24 um (five M5
tracks) on half of its length. The parity partition's north edge is
denser, with 379 pins at 0.144 um (three M5 tracks) on 58 um. Its results
and flags sit at 0.096 um (two M4 tracks) around y 128.52, where the middle
channel meets its west edge.

Pipeline stage budgets at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage has one 1,000 ps cycle at SS (0.63 V, 100 C). The constraints
take 30 ps of setup uncertainty and derate cells and nets by 5% (the SRAM by
10%), so a register-to-register stage has 970 ps, and the capture register's
setup and the derate of the path delay come out of that. Where a stage starts
or ends at a port, the port budget (next section) splits the 970 ps between
the two sides, and the table gives the side's share.

The slacks are those of ``build/LEVEL/5_dplace_func.rpt`` (mode ``func``).
That report lists the ten worst endpoints of each level and, at the top, the
worst path through each partition's flag pins. A stage whose endpoints are not
among the ten worst has at least the tenth one's slack (top +45.0 ps, pair
+37.8 ps, parity +67.5 ps), and the table says so.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Time (ps)
     - Worst slack (ps)
   * - 0
     - lookup port to the accept register
     - top
     - 570
     - at least +45.0
   * - 1
     - CRC of both keys into the bucket register
     - top
     - 970
     - at least +45.0
   * - c = 2
     - scheduler into the command registers, from registers in the top
     - top
     - 970
     - at least +45.0
   * - c+1
     - command registers to the partition pins
     - top
     - 800
     - at least +45.0
   * - c+1
     - partition pin to the pin register
     - pair, parity
     - 170
     - at least +37.8, +61.7 (``write_entry_c1[46]``)
   * - c+2
     - pin registers to the SRAM pins
     - pair, parity
     - 970
     - at least +37.8, at least +67.5
   * - c+3
     - SRAM read, entry parity and pair XOR into the flag, bus and row
       registers
     - pair
     - 970
     - at least +37.8
   * - c+3
     - SRAM read into the parity row and its flags
     - parity
     - 970
     - at least +67.5
   * - c+3
     - flag register to the pin
     - pair, parity
     - 120
     - +29.2 (``direct_flag[1]``), +33.8 (``parity_flags[1]``)
   * - c+3
     - flag pins through the scheduler into the command registers
     - top
     - 850
     - +97.0 (``u_pair3``), +127.8 (``u_pair1``), +167.2 (``u_parity``),
       +182.0 (``u_pair0``), +187.0 (``u_pair2``)
   * - c+3
     - pair-bus register to the pin
     - pair
     - 320
     - +126.2 (``pair_bus[430]``)
   * - c+4
     - key compare over the ways into the result registers
     - pair
     - 970
     - at least +37.8
   * - c+4
     - four pair buses and the parity row XORed into the rebuilt row
     - parity
     - 590
     - +63.3 (``rebuilt[389]``)
   * - c+5
     - rebuild, replay and join compares, read-back select
     - parity
     - 970
     - at least +67.5
   * - c+4, c+5
     - result registers to the pins
     - pair, parity
     - 170
     - at least +37.8, +67.0 (``readback_entry[91]``)
   * - c+5 to c+10
     - result line and forwarded compare
     - top
     - 970
     - +44.1 (``u_merge1.line_data[0][4]``)
   * - c+10
     - output register to the lookup port
     - top
     - 570
     - at least +45.0

The path to watch is the flag path of ``u_pair3``, the far corner from the
column, at +97.0 ps (finding R7). It closes, so the flags stay unregistered
in the top. The worst endpoint of the top in ``func`` is not in the lookup
pipeline. It is ``scan_out[3]`` at +11.7 ps, the end of one of ``u_pair0``'s
chains against the 45% budget of the scan ports. An unstalled lookup leaves
at edge 12, and the stall budget of two slots brings the bound to the
required 14 cycles.

In the routed top the flags of ``u_pair1`` and ``u_pair3`` reach the
scheduler about 0.65 ns after the edge (run S12), so the scheduler forms
everything else from registers and lets the flags in as late as it can. The
banks and ways that count for each pipe are chosen from the check-stage
records, so a flag passes one AND-OR to become a flagged way. Each way of
the two check rows is matched against the repair records ahead of time, and
the flags pick the match of the lowest flagged way instead of encoding a way
number and comparing it with every record. The queue's room for zero, one or
two new entries and both insert places are decoded from the queue's own
registers, so a deferred need only gates a one-hot place. Pipe 1's need
takes its kind from the record (``check_rebuilt``), which gives the same
kind wherever the need is set. The grant keeps its form. It is built from
registers and the pending rows' compare (``row_busy``), drives every bank's
select in the normal slot, and the flags then pick between that slot and
the replay commands.

Port and partition budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the top are locked in
``signoff/bank_group.limits.toml`` and set in
``constraints/bank_group.sdc``. Every port is registered at its pin. The
inside share is the period less the outside delay and 30 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Reason
   * - ``lookup*``, in and out
     - ``clk``
     - 400
     - 570
     - the adjacent match stage drives and takes them
   * - ``update*``, in and out
     - ``clk``
     - 500
     - 470
     - the learning engine sits across the die
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4,500
     - 5,470
     - 45% of the 10 ns ring period, as for the scan ports
   * - ``scan_*``, ``test_mode``, and every port in ``shift`` and
       ``capture``
     - ``clk``, ``ring_clk``
     - 45% of the period
     - 55% less 30
     - the usual share for test ports
   * - ``rst_n``, ``ring_rst_n`` in ``func``
     - none
     - none
     - one period
     - read only by their synchronizers, no hold check

The budgets of the partitions are in ``constraints/LEVEL.sdc`` and, for
signoff, in ``constraints/LEVEL.ports.toml``. The command, reset and bus
inputs also have a 20 ps minimum delay, the fastest clock-to-output in the
top. At the top the partitions appear through their timing views, so the top
is timed with their real figures and not with these budgets.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Dir
     - Outside (ps)
     - Inside (ps)
     - Reason
   * - pair, parity
     - ``cmd_*``, ``lookup_key``, ``write_entry``
     - in
     - 800
     - 170
     - from the command registers in the column, up to about 500 um away,
       and registered at the pin
   * - pair, parity
     - ``rst_n``
     - in
     - 600
     - 370
     - the reset distribution register in the top, which then feeds a
       reset tree inside
   * - pair
     - ``direct_flag``, ``bank_flags``
     - out
     - 850
     - 120
     - the scheduler uses them in the same cycle, so the partition
       keeps only clock-to-output and one driver
   * - parity
     - ``parity_flags``
     - out
     - 850
     - 120
     - as the pairs' flags
   * - pair
     - ``pair_bus``
     - out
     - 650
     - 320
     - the bus register may sit up to 150 um from the east edge
   * - parity
     - ``pair_bus``
     - in
     - 380
     - 590
     - the pair's 350 ps and 30 ps across the channel, the rest for the
       four-bus XOR
   * - pair
     - ``result_*``
     - out
     - 800
     - 170
     - to the result merge in the column, registered at the pin
   * - parity
     - ``rebuild_*``, ``replay_*``, ``readback_*``
     - out
     - 800
     - 170
     - as the pairs' results
   * - pair, parity
     - ``scan_*``, ``test_mode``
     - in, out
     - 45% of the period
     - 55% less 30
     - as the scan ports of the top

Static IR drop
~~~~~~~~~~~~~~

The static drop may be 3% of the supply on each rail, 1% inside each
partition (``ir_drop_pct`` = 1.0 in the partitions' limits) and 2% in the
grid of the top (2.0). Each active SRAM draws 4 mW. A rebuild reads all
banks, so all macros of a partition can be active in one cycle, and signoff
counts them so (``macro_mw`` adds 4 mW to each instance).

We estimated cell power with a power report of each placed database at TT
(0.7 V, 25 C), with the default activity of the timing engine (inputs toggle
in 10% of cycles, propagated through the logic) and ideal clocks. Lookup keys
are random, so the key and entry wires toggle more often than that, and the
top's figure, two thirds of which is switching power, is probably low. The
top's current is all of the die's, since the partitions are fed through its
M7 to M9 grid. The resistance column is the drop allowed over the current,
the largest lumped resistance of one rail from the level's supply pins to its
cells. For the pair, 6.3 mV / 58.4 mA = 108 mOhm.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros (mW)
     - Cells (mW)
     - Total (mW)
     - Current at 0.63 V (mA)
     - Drop allowed (mV)
     - Resistance at most (mOhm)
     - Current at 0.70 V (mA)
     - Drop allowed (mV)
     - Resistance at most (mOhm)
   * - ``bank_pair``
     - 32
     - 4.8
     - 36.8
     - 58.4
     - 6.3
     - 108
     - 52.5
     - 7.0
     - 133
   * - ``parity_bank``
     - 16
     - 16.1
     - 32.1
     - 51.0
     - 6.3
     - 124
     - 45.9
     - 7.0
     - 153
   * - ``bank_group``
     - 144
     - 76.0
     - 220.0
     - 349.2
     - 12.6
     - 36
     - 314.3
     - 14.0
     - 45

The specification states the drop at SS (0.63 V). Signoff measures it at its
power corner, which is the typical one (TT, 0.7 V) unless ``[power] corner``
is set, and none of ``signoff/*.toml`` sets it. Signoff also takes its
activity from the workload run, not from this estimate.

SLVT share
~~~~~~~~~~

SLVT may be at most 28% of the cells of each level (``slvt_share_max`` in
``flow/plan.json``). Synthesis prices SLVT high and only timing repair uses
it, so all three levels have ample margin after placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - SLVT
     - LVT
     - RVT
     - SLVT share
     - Limit
   * - ``bank_pair``
     - 11,626
     - 743
     - 1,716
     - 9,167
     - 6.4%
     - 28%
   * - ``parity_bank``
     - 23,517
     - 513
     - 1,686
     - 21,318
     - 2.2%
     - 28%
   * - ``bank_group``
     - 26,678
     - 1,693
     - 3,978
     - 21,007
     - 6.3%
     - 28%

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

A third of the M6 tracks over each partition is kept free for the switch's
packet buses, in bands at fixed die heights (``m6_reserved`` in
``flow/plan.json``). The bands are symmetric about each pair's centre line
(61.56 um), so the mirrored copies line up. For example, the pair's band at
6.808 to 17.816 um mirrors onto the one at 105.304 to 116.312 um. Each band
is 11.008 um, 172 tracks at the 0.064 um pitch. The top level band in each
pair row is the centre one, 58.36 to 64.76 um in pair coordinates, 100
tracks. The parity partition has all ten bands at the same die heights.

.. list-table::
   :header-rows: 1

   * - Partition
     - Height (um)
     - M6 tracks
     - Reserved tracks
     - Reserved share
     - Top band tracks
     - Top share
     - Symmetric
   * - ``bank_pair``
     - 123.12
     - 1,924
     - 688
     - 35.8%
     - 100
     - 5.2%
     - yes
   * - ``parity_bank``
     - 257.04
     - 4,016
     - 1,376
     - 34.3%
     - 200
     - 5.0%
     - yes

The pair keeps 1,136 of its 1,924 M6 tracks (59%) for its straps and
signals. In die coordinates the reserved bands run across the whole die, and
the top level bands across each pair row:

.. list-table::
   :header-rows: 1

   * - Band
     - Die y (um)
     - Height (um)
   * - reserved
     - 13.288 to 24.296
     - 11.008
   * - reserved
     - 37.912 to 48.920
     - 11.008
   * - reserved
     - 87.160 to 98.168
     - 11.008
   * - reserved
     - 111.784 to 122.792
     - 11.008
   * - reserved
     - 147.208 to 158.216
     - 11.008
   * - reserved
     - 171.832 to 182.840
     - 11.008
   * - reserved
     - 221.080 to 232.088
     - 11.008
   * - reserved
     - 245.704 to 256.712
     - 11.008
   * - top
     - 64.840 to 71.240
     - 6.400
   * - top
     - 198.760 to 205.160
     - 6.400

Long wires
~~~~~~~~~~

The slew limit is 320 ps at every corner, and placement repair keeps 20% of
it in hand (256 ps). A wire stage driven by a strong buffer is limited by the
wire itself. For a distributed RC line the far end's slew is close to
1.1 R C, where R and C are the wire's totals, and the driver adds about
50 ps. We measured R and C in sign-off's SS parasitics of run S19 (the
layout of F31) on the eleven slowest long nets. The top's long nets read 13
to 28 ohm/um and 0.15 to 0.24 fF/um with their vias, about
18 ohm/um and 0.2 fF/um on average. A stage of length L then gives

::

   slew = 1.1 r c L^2 + 50 ps,   with r c = 18 ohm/um x 0.2 fF/um = 3.6e-3 ps/um^2

which keeps 256 ps up to about 230 um of route and 320 ps up to about
260 um. Routes in the column and the channels run 1.3 to 1.6 times the
Manhattan distance, so repeaters go at most about 150 um apart (Manhattan)
wherever they can stand, and the x4 inverter or buffer is the weakest that
should drive more than 40 um.

Over a partition no repeater can stand. An exit repeater at the column's
edge that serves a pin or a channel repeater beyond a partition drives 175
to 240 um (Manhattan) and 260 to 370 um of route. Those stages break the
limit whatever their driver. A wire twice as wide on M4 to M7 would halve r
and raise c by about a fifth, so rc would fall to about 0.6 of the above and
320 ps would hold up to about 335 um of route. The router does not give
that. With the wide rule alone it takes the wide wires through M2 and M3,
where the rule keeps the normal width, and those nets read 30 to 34 ohm/um
at sign-off (run F32, with the 282 exit wires that have a load beyond 150 um
made wide and 572 weak drivers of exit repeaters sized to x4). Held to M4 to
M7 by the router's per-net layer range, the wide exits to the north
channel's repeaters read 6.3 to 7.4 kohm at sign-off, and 79 pins are over
the limit, up to 634 ps (run F33, S46, runs/closure_attempts_4.rst). Neither
layout is kept.

The routed stage therefore breaks such a wire into stages whose repeaters
stand in the column and the channels (``flow/bank_group/eco.tcl``, last
step). On the extracted
parasitics of the routed top, with the limit's 10% in hand (288 ps), the
driver of each pin over it first goes to the SLVT cell of its footprint,
which moves no wire. A net of 150 um of route or more that still misses
then gets BUFx12f repeaters at most 100 um (Manhattan) apart on the way to
its farthest load, along the column first and then along the channel when
its driver stands in the column, and along the channel first otherwise.
Each repeater drives the loads beyond it and the next repeater. A net whose
farthest load lies within 100 um, or with a repeater point inside a
partition, is left. Only the new repeaters are
placed, with every other cell held, and only their nets are routed again.
Sign-off then reads 2 pins over the limit on each top, up to 338 ps on
the base and 347 ps on the final, on nets that the step leaves: wires from
a pin on ``u_pair0``'s north edge, whose way west runs along the pair's
edge, and in the base one of 112 um from an INVx1 (runs/exit_slew.rst).

.. list-table:: Slow nets of S19 at SS
   :header-rows: 1

   * - Kind
     - Nets
     - Driver
     - Route (um)
     - Slew (ps)
   * - exit repeater over a partition to a channel repeater
     - 11
     - BUFx6f to BUFx16f
     - 258 to 368
     - 322 to 562
   * - weak driver of an exit repeater moved to the band's height
     - 12
     - INVx1
     - 81 to 123
     - 324 to 472
   * - scan flop with fanout 7 in the column
     - 1
     - SDFHx1 (QN)
     - 79
     - 334
   * - detour to a pin of ``u_pair0``, and a small buffer in the south channel
     - 2
     - BUFx6f, BUFx2
     - 267, 205
     - 326, 340

Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs the top against its own timing, so the margins of its repair
must cover whatever its analysis reads better than sign-off's. On run F23 the
flow's last report read -8.9 ps of setup at SS and sign-off run S12 read
-22.1 ps, both on the same path from ``u_pair1/bank_flags[5]`` into
``u_scheduler.queue_bank[3][0]``. Run C1 took F23's routed top into the
router's timer with sign-off's parasitics, Liberty, SDC mode and corner,
reproduced S12's worst path within 0.5 ps, and then put back one setting at
a time to the flow's. The slacks below are setup at SS in the router's
timer.

.. list-table::
   :header-rows: 1

   * - Setting taken from the flow
     - Worst path (ps)
     - WNS (ps)
     - TNS (ps)
     - Endpoints that miss
   * - none (sign-off's settings)
     - -22.6
     - -22.6
     - -907.7
     - 108
   * - parasitics from the flow's extraction
     - -8.9
     - -8.9
     - -98.2
     - 25
   * - the platform's sequential Liberty, not sign-off's copy
     - -22.6
     - -22.6
     - -907.7
     - 108
   * - SDC mode ``flow`` in place of ``func``
     - -22.6
     - -22.6
     - -907.1
     - 108
   * - SS and FF with the shift scene in one session, SDC read before SPEF
     - -22.6
     - -22.6
     - -904.6
     - 108
   * - every setting of the flow (its 9_eco report)
     - -8.9
     - -8.9
     - -94.4
     - 25

The whole gap is in the parasitics. Both extractions use the platform's
``rcx_patterns.rules`` with its first model, 0.1 fF as the coupling
threshold, and the same cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7, 6.3 on V8). They differ in how a long wire is built.
The router's extraction splits it into resistors of 50 ohm at most, while
sign-off's keeps a straight wire as one resistor and puts most of its
coupling capacitance at one end. The trunk net into ``u_pair1``, for
example, has about 1,110 ohm and 17 fF in both, but sign-off's holds a
single 933 ohm resistor with 14.9 fF at its far node. Such nets are slower at
sign-off, so the launch clock reaches ``u_pair1`` 15.0 ps later and the
flag's wires add 8.2 ps, against 9.7 ps more latency at the capture clock.

Everything else is already the same. Both read the derates, uncertainty and
port budgets from ``constraints/bank_group.sdc``, time with propagated
clocks, on-chip variation and clock reconvergence pessimism removal, and read
the same SS and FF views of the partitions. Sign-off's copy of the sequential
Liberty drops the ``when`` condition of the clock gate's first CLK to GCLK
arc, and this changes no slack at the top in any mode. The timers themselves
differ by 0.5 ps (OpenROAD's timer reads S12's -22.1 ps with the same
settings). On the worst path the derates cost 79.0 ps (25.8 ps of it on the
clock paths and 13.5 ps on the nets), the uncertainty 30 ps, and the
pessimism removal gives back 7.5 ps.

The top's extraction keeps straight wires whole (``extract_max_res`` in
``flow/plan.json``). On F23 it reads -15.4 ps (TNS -339.0 ps, 57 endpoints),
and the rest of the gap is the placement of the coupling, which no option
of the router's extraction reaches. To size the margins, C1 compared every
endpoint within 30 ps (setup) or 20 ps (hold) of failing at sign-off. Hold
is the flow's worst over SS, FF and the shift scene against sign-off's at FF.
The global-route figures compare the estimate on F23's global routes with
sign-off's extraction of its detailed route (``8_route``), the same netlist.

.. list-table::
   :header-rows: 1

   * - Flow analysis
     - Check
     - Endpoints
     - Flow minus sign-off, mean (ps)
     - 95th percentile (ps)
     - Largest (ps)
   * - routed, extraction of F23
     - setup
     - 417
     - 14.2
     - 15.7
     - 16.6
   * - routed, wires kept whole
     - setup
     - 417
     - 7.9
     - 9.4
     - 10.4
   * - routed, extraction of F23
     - hold
     - 1,069
     - 0.5
     - 1.8
     - 5.0
   * - routed, wires kept whole
     - hold
     - 1,069
     - 0.6
     - 1.7
     - 4.5
   * - global routes
     - setup
     - 343
     - -66.1
     - -60.4
     - -17.5
   * - global routes
     - hold
     - 1,059
     - 1.1
     - 5.9
     - 12.3

A positive figure is optimism of the flow. The margins follow from the
largest figure, less the 0.5 ps by which the router's timer reads setup worse
than sign-off's:

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup margin (ps)
     - Hold margin (ps)
   * - on the global routes
     - none needed, the estimate is at least 17.5 ps slower than sign-off (the plan keeps 10)
     - 12 (the plan's 5 leaves up to 7 ps to the routed repair)
   * - on the routed design
     - 10 with wires kept whole (17 with F23's extraction)
     - 5

Note that the estimate was read from the saved ``7_groute.odb``, where the
worst path is -87.8 ps against the -71.2 ps that the stage reported in its
own session, so the global-route setup figures are pessimistic by up to that
much. Every figure here is from one layout, and the repair on the routed
design has landed tens of picoseconds apart between layouts (runs F22 and
F23).

Paths from a top input port into a partition read up to 30 ps worse at
sign-off than in the flow (F39, S55), well past the 10 ps margin, because
two long wires gain there at once. The clock trunk to the register that the
port's input delay counts from arrives about 15 ps later, and the wire from
the port's last buffer into the partition is slower. The routed stage
therefore removes the rows of buffers that repairs stack at an input port
with less than 50 ps of setup slack, as long as hold keeps 20 ps for each
buffer removed (run record, Buffer rows at the top's input ports).

Hold at the front ends' pin registers reads up to about 10 ps worse at
sign-off for the same reason, the port's reference register being clocked
later there than the pin register. Run F44 read +5.9 ps of hold at
``lookup0_key[8]`` in the flow and -3.5 ps at sign-off (S68). The routed
repair keeps 15 ps of hold margin for this, and the routed stage puts HB2xp67 in place of an input's first BUFx2
where hold has less than 30 ps and setup more than 100 ps. HB2xp67 has
BUFx2's footprint and adds about 13 ps at FF.

Legalization moves the repeaters that repair puts beside the fence out of
it, into the nearest channel or band or to the fence's edge, and later
repairs build the long wires' trees around them. A chain can then run out
along a band, back to the fence's edge and out again, or a load in the
fence can hang off a repeater 100 um away in a channel. The routed stage
moves a load with less than 25 ps of setup slack, whose chain runs more
than 100 um longer than the way from an earlier node of the same polarity,
onto that node's net, with a repeater every 90 um on a new way that keeps
clear of the partitions and the fence, and removes the repeaters left
without a load (runs/detour_chains.rst: one load of F49, the key bit
``u_pair1/lookup_key[12]``, and six key-bit loads of ``u_pair1`` and
``u_pair3`` in R29).

The top's repairs, in both revisions, price 1% of the period at 10% of
cell area from detailed placement on, because with the default price the
routed repair stops with endpoints short and about 21,600 um2 of the top
free (runs/detour_chains.rst, runs/parity_bounds.rst). The routed repair
leaves out repair_design and keeps 15 ps of hold margin, and the routed
stage's scan port steps (a repeater in front of three scan inputs of
``u_pair0``, and late scan outputs driven from the repeater at the
partition's pin) run in both revisions.

RTL freeze
----------

The RTL is frozen from the commit that carries this section. It holds the
three RTL changes that the first full pass called for:

- The scheduler's join rule (review case C5). A flagged lookup that waits in
  the replay queue is judged when it leaves and joins the held or the
  previous row, so two flagged rows looked up in turn cost two replays and
  no lookup takes more than 14 cycles (``+test=starvation``).
- The path from the pairs' flags into the scheduler's repair records. The
  record is written one cycle after the slot, from registers, and a queued
  need is judged when it leaves the queue. Judging it on entry would put the
  flags through about 750 ps of logic into the queue (-200.9 ps at SS after
  the tree, run F18). In run F19 the worst flag path read -45.8 ps at SS
  after the tree (u_commands.pair_bus_enable) and -46.4 ps after routing.
- The test-mode bypass of the resets in ``reset_control``, as an inverter
  and an AND-OR cell instantiated in the ``reset_bypass`` wrapper, which
  synthesis keeps. In functional mode the mode select cuts the pin reset
  off by case analysis.

Later RTL changes need a reason from a report, a review or a failing test.
The outlines below are frozen with the RTL, and the final revision keeps
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Utilization of the final netlist
   * - ``bank_pair``
     - 209.952 x 123.120
     - 25,849
     - 51.6% (S5)
   * - ``parity_bank``
     - 80.352 x 257.040
     - 20,654
     - 54.7% (S3)
   * - ``bank_group`` (die)
     - 560.304 x 278.640
     - 156,123
     - (2.01:1, channels 10.8 um)

The pair stays below 55% because its outline is set by the row of eight
macros and the reserved M6 bands, not by its cells. Both partitions lie within
the 50% to 60% that the own targets script accepts around 55%. The top is
about 2:1, and its channels are 10.8 um wide (at most 12 um).


Background scrubber (final revision)
------------------------------------

The final revision is the frozen design plus a background scrubber. The
scrubber walks the table one row at a time and, within a row, one way at a
time. It reads the row in all nine banks in slots that lookups and updates
leave idle, and XORs the nine words of the current way into a syndrome. A way
with a nonzero syndrome either holds a word that fails entry parity, which
the scrubber rebuilds and writes back, or an error that entry parity cannot
see, which it counts. Both revisions are built from the same floorplan, pin,
macro placement and power grid files with the same port budgets, so the
scrubber uses only pins and buses that the partitions already have.
``bank_pair`` does not change at all. ``parity_bank`` gains a read-back of
its rebuilt row for scrub reads and a parity write from ``write_entry``. The
control, the syndrome and the repair record are a new top-level module,
``scrubber``, beside the scheduler.

Walk and passes
~~~~~~~~~~~~~~~

The scrubber visits rows 0 to 255 in order and wraps from 255 to 0. A visit
covers ways 0 to 3 in turn, and each way takes one or more passes. A pass
reads the row once in each of the nine banks (a bank read returns every way,
and the parity partition reads back the pass's way) and XORs the nine words
of that way into the syndrome. The banks can be read in any order and spread
over several slots, because a row whose contents do not change has the same
syndrome whenever its banks are read.

A pass stands only if no write to the row is issued from the slot of its
first read until the scrubber has judged it, including any repair read that
follows (see Repairs). Every write counts here: an update write, a lookup
repair, the scrubber's own repair and the table clear. The scrubber sees the
writes in the command registers, one cycle after their slot, so a write can
be seen only after the scrubber has requested the next read. Any read
requested before a discarding write was seen belongs to the discarded pass,
and its read-back is ignored. The pass starts again with the next request,
which carries the start step. Reads of the row, update reads included, never
discard a pass.

A way is done when a pass leaves nothing that the scrubber may repair. A row
is scrubbed when its four ways are done. The scrubber then counts the row in
``SCRUB_ROWS`` and moves to the next row. With the core otherwise idle every
bank is free, so a pass is a single request. The pass's read-back reaches the
scrubber at c+6, the state moves on at c+7 and the next request is registered
at c+8, so a pass takes 9 cycles, a row 36 and a walk 9,216. Under the
sustained workload a pass needs two or three requests, and we expect about 12
cycles per pass, 48 per row and 12,300 per walk (estimate).

Slots and priority
~~~~~~~~~~~~~~~~~~

The scrubber is the scheduler's lowest-priority requester. Its request is
registered one cycle before its slot, and it makes one in at most every other
slot. The scheduler forms every candidate command as in the base revision,
and adds the request to the normal command only where that command leaves
room. A pass read takes every data bank whose op is idle and that the pass
still needs, sets each one's pair-bus enable, and needs the parity partition
idle, because the partition takes one command per slot. For example, in a
slot in which pipe 0 reads bank 2, pipe 1 reads bank 6 and nothing else is
issued, a new pass reads banks 0, 1, 3, 4, 5 and 7 and the parity bank at its
row. Slots with a rebuild, an update read, a pending write, an update replay
or the table clear keep the parity partition busy and get no scrub read.

The request joins the normal command before the flags pick, so it adds no
logic on the flag path. When the flags pick a lookup replay or join instead,
the whole request is dropped, bank reads and bus enables included. A scrub
read counts only when the parity partition's command register holds
``PARITY_SCRUB_READ`` for it, and the banks read are those whose bus enable is
set in that slot's command registers (bit 8, the parity bank, is
``cmd_include_parity``). The scrubber reads this outcome one cycle after the
slot, before it makes its next request.

The scrubber never holds a lookup, an update read, a pending write or a
lookup repair, never asks for a forced slot and never holds the row
interlock. A lookup or update therefore sees the same ready, latency and
result with the scrubber enabled as without it, except that a word the
scrubber has repaired costs no replay.

Scrub reads in the parity partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scrub read is ``cmd_op`` = ``PARITY_SCRUB_READ``, which the base partition
already decodes as a row read. The rebuilt row at c+4 is then the XOR of the
four pair buses and, with ``cmd_include_parity``, the parity row. The final
partition reads back way ``cmd_readback_way`` of it at c+5, with its entry
parity on ``readback_flag``, as it does for a replay. It keeps no syndrome of
its own: the 128-bit ``syndrome`` register is in the scrubber, which loads the
read-back of a pass's start read and XORs in the read-back of every later read
of the pass. The step of each read stays in the scrubber's read tags, so
``cmd_update_op`` is not used.

Keeping one way per pass holds the parity partition near the 55% for which
its outline was set (see Sizes). A syndrome of the whole row would need a
512-bit register and its accumulate logic in the partition, about 3,400 cells,
and four passes per row are the price of leaving them out.

Ending a pass
~~~~~~~~~~~~~

The scrubber takes no flag from the partitions' flag pins, which carry the
top's worst path (S12), so the scrubber adds no load to them. Its parity
checks come from ``readback_flag``, the registered check that the lookup
repair records already use. When a pass ends with a nonzero syndrome, the
scrubber probes the banks of the row at the pass's way one at a time, data
banks 0 to 7 and then the parity bank. A probe is a scrub read of that bank
alone, and its read-back is the bank's own word with its entry parity.

.. list-table::
   :header-rows: 1

   * - Syndrome at the way
     - Probes
     - Action
   * - zero
     - none
     - the way is done
   * - nonzero
     - none of the nine words fails parity
     - the way is done, and the row counts in ``SCRUB_SYNDROMES``
   * - nonzero
     - the first failing word was not tried in this visit
     - the word is rebuilt as the syndrome XOR the probed word; if that is
       even it is repaired, otherwise the way is done and the row counts as
       unrepaired
   * - nonzero
     - the first failing word was already tried in this visit
     - the way is done, and the row counts as unrepaired

A single failed word makes the syndrome odd, because it is the only odd
contributor, and its rebuilt word is even. With two failed words at the way
the syndrome is even, so the first one's rebuilt word is odd and is never
written. Each word is tried at most once per visit, so a hard fault cannot
keep the scrubber on one row. When the last way is done, the scrubber counts
the row in ``SCRUB_ROWS``, in ``SCRUB_SYNDROMES`` if a way ended on a
syndrome with no failed word, and in the unrepaired count of
``SCRUB_STATUS`` if a way ended with a failed word left. The count is of row
visits, so a hard fault adds one unrepaired row to every walk.

Repairs
~~~~~~~

The probe that finds the failed word is the repair read: the scrubber XORs
its read-back into the syndrome, which then holds the rebuilt word, and
checks its parity one cycle later. This gives the rebuilt entry without
taking a slot from the lookups. The scrubber rebuilds the word itself and
writes it through the update write path (the command, the write bus and,
for a parity word, the parity write), but not through an update: an update
read whose old entry fails is replayed as a rebuild in a stolen slot (R4),
which holds the lookups. This is our reading of the specification's "through
the update path", and it is put to the customer with the scrubber's policy.

The rebuilt word goes into the scrubber's repair record, beside the six
lookup repair records of the scheduler. It takes these of their rules: it is
cancelled by a write to its word issued after the repair read, and it waits
for a slot in which its bank is idle. It does not take the forced slot after
16 cycles, so it never holds a lookup, and it stays out of the replay rules,
so it never makes a lookup join a row that it would otherwise replay. The
record is cancelled by:

- for a data word, any write to its bank, row and way, an update write or a
  lookup repair (a lookup repair writes the same rebuilt entry);
- for a parity word, any data write to its row and way in any of the eight
  banks, and any parity write to its row. An update that changes the way
  forms its new parity from an old parity entry that fails, so it is
  rebuilt from the data banks (R4), and the record's parity is then stale.

The scrubber sees a write in the command registers one cycle after its slot,
while its own write request for the next slot is already registered. The
request is therefore dropped on its way into the normal command when the
previous slot's command registers show a write to the same word (for a
parity word, a data write to the same row and way, or a parity write to the
row). The check uses registers only and stays off the flag path. In the
same cycle the record is cancelled.

A data word is written back like a lookup repair, as a data-only write of one
way. A parity word is written with ``cmd_op`` = ``PARITY_WRITE`` and
``cmd_include_parity`` = 1, which stores ``write_entry`` into way
``cmd_update_way`` of the parity row instead of a pending parity entry. The
base scheduler never sends ``cmd_include_parity`` with a write. The repair
write takes a slot in which its bank is idle and the write bus is unused,
which means no lookup repair, pending write or update read in that slot, and
for a parity word the parity partition must be idle too. It is never forced
and waits as long as it must. ``SCRUB_REPAIRS`` counts the write when the
registered command shows it issued. Once the repair write is issued, or the
record is cancelled, the scrubber starts a new pass of the same way, since
its own write would discard a pass in progress anyway.

The repair read does not wait on the row interlock. An update write to the
row before it discards the pass, and one after it cancels the record if it
writes the word, while any other write to the row leaves the rebuilt word
valid.

For example, bit 17 of bank 5, row 0x40, way 2 flips. The pass of way 2
reads banks 0 to 3, 6 and 7 and the parity bank in a slot in which the
lookups use banks 4 and 5, and banks 4 and 5 two slots later. The syndrome
is nonzero, so the scrubber probes banks 0 to 5 in turn, and the probe of
bank 5 fails parity. The syndrome XOR that word is the entry as it was
written, and the record writes it back in the next slot that leaves bank 5
and the write bus free. The write starts a second pass of way 2, which finds
a zero syndrome. After way 3 ``SCRUB_REPAIRS`` and ``SCRUB_ROWS`` have each
risen by one, and the scrubber moves to row 0x41.

Special cases
~~~~~~~~~~~~~

Two failed words in one row
  At different ways, each way's syndrome is its own word's error, and each
  way's passes repair it. At one way the syndrome is the XOR of two errors
  and neither word can be rebuilt. The scrubber leaves both and counts the
  row as unrepaired. If the two errors are equal (the same bit flipped in
  both words) the syndrome is zero, and the scrubber counts the row as
  clean. Lookups of the two words answer error = 1 in either case, as in the
  base revision.

A failed word in the parity bank
  It is found by the last probe and written through the parity partition's
  write port. Lookups never repair parity words. A rebuilt lookup
  that meets one is served by a direct replay (C3) until the scrubber has
  written it back.

An error that entry parity cannot see
  An even number of flipped bits in one word leaves every word even and the
  syndrome nonzero at its way. The nine probes find no failed word, so the
  scrubber repairs nothing there and counts the row in ``SCRUB_SYNDROMES``,
  once per walk. Note that one failed word and such an error at the same way
  is beyond a single parity code. The rebuilt entry is then even but wrong,
  and the scrubber writes it, as a lookup repair would.

A hard fault
  A bit stuck against the written value fails again after every repair. The
  next pass finds the word already tried, leaves it and counts the row as
  unrepaired, so each walk adds one repair and one unrepaired row.

A seed change
  The seed moves no entry. It only changes the buckets that later keys hash
  to. The scrubber walks physical rows and never uses the seed, so a seed
  change has no effect on it.

A hot flow that leaves no idle slot
  The scrubber has no forced slot, so its progress is not guaranteed. Both
  pipes in one bank at different rows every cycle keep a rebuild in every
  slot and leave no scrub read at all. A hot key on bank 3 leaves every pass
  without bank 3, and updates that rewrite the current row faster than a
  pass can finish discard every pass. ``SCRUB_ROWS`` then stands still, and
  ``SCRUB_STATUS`` shows the row, the way and the banks read so far. The
  scrubber goes on as soon as slots are free again. A repair write held back
  by a hot bank waits too, but a lookup of that word is replayed, and its
  own repair, which can be forced, cancels the scrubber's record.

Enable and rate
~~~~~~~~~~~~~~~

Bit 3 of ``ENABLE`` turns the scrubber on, and bits 15:8 (``SCRUB_GAP``) set
the least time from the start of one visit to the start of the next, 64 x
``SCRUB_GAP`` cycles. Both reset to zero, so the final revision behaves as the
base until the scrubber is enabled, and its rate is the customer's policy.

The gap is a 14-bit down-count, loaded with 64 x ``SCRUB_GAP`` when a visit
starts. Every ``ENABLE`` write that reaches the core clears it, so the next
visit may start as soon as the current one ends, and the new gap applies
from that visit on. For example, with ``SCRUB_GAP`` = 255 a visit starts at
cycle 0 and the count holds 16,320. A write of ``SCRUB_GAP`` = 1 that reaches
the core at cycle 1,000 clears the count, the next visit starts when the
current one ends, and the one after it 64 cycles after that. While it waits,
the scrubber's row is already the next row.

Clearing the enable stops new scrub reads from the next request. Reads
already issued complete, but their read-backs are ignored and the current
pass is dropped. A recorded repair is still written or cancelled, and counted
if written. The row and way are kept, and enabling the scrubber again starts
a new pass of that way at once.

The rate matters for power. Each pass reads 36 macros, and we take the
specification's 4 mW per active macro as the power of a read in every cycle.
At ``SCRUB_GAP`` = 0 that is 36 reads per 9 cycles on an idle core, about
16 mW per bank group, and about 12 mW under the sustained workload
(estimate). ``SCRUB_GAP`` = 1 gives 144 reads per 64 cycles, about 9 mW, and a
walk every 16.4 us. ``SCRUB_GAP`` = 255 gives a walk every 4.2 ms. The static
drop is not affected, because signoff already counts every macro as active
in the same cycle.

Resets
~~~~~~

A core reset clears the scrubber with the rest of the core. Requests in
flight are dropped whole, the record is emptied, the counters and
``SCRUB_STATUS`` return to zero and the next visit is row 0, way 0. A repair
write is one slot in one partition, so the reset cannot leave it half done
(R5). After the release the table clear writes zeros to every row, the core
copies ``ENABLE`` from the ring with the rest of the configuration, and ready
rises. The first scrub request can go in the first slot after that, before
the first lookup is issued. It is a start read of row 0, way 0, and the
first walk finds every syndrome zero unless a word has flipped since the
clear.

A ring reset returns the ring's ``ENABLE`` to 0x00000007, with the scrubber
off. The core keeps its own copy, so the scrubber goes on at the same rate,
and the counters go on counting. The next write to ``ENABLE`` carries every
field to the core, the scrubber's included.

Partition pins used
~~~~~~~~~~~~~~~~~~~

Nothing in the scrubber needs a new pin, because the read-back port carries
the one way of the rebuilt row that a pass needs.

.. list-table::
   :header-rows: 1

   * - Pins
     - Base use
     - Scrubber use
   * - pair ``cmd_op``, ``cmd_row``, ``cmd_bus_enable``
     - lookup, rebuild, replay and update reads
     - pass reads of idle banks, probes of one bank alone
   * - pair ``cmd_write_ways``, ``write_entry``
     - update and repair writes
     - the scrubber's repair write of a data word
   * - ``pair_bus``
     - rebuilds, replays, update reads
     - the rows of a pass or a probe
   * - parity ``cmd_op``, ``cmd_row``, ``cmd_include_parity``
     - one command per slot
     - ``PARITY_SCRUB_READ`` for pass reads and probes, ``PARITY_WRITE`` with
       ``cmd_include_parity`` for a parity word's repair
   * - parity ``cmd_readback_way``, ``cmd_update_way``
     - way read back, way updated
     - way of a pass or probe, way of a parity repair write
   * - parity ``write_entry``
     - new entry of an update read
     - the repaired parity word
   * - ``readback_valid``, ``readback_entry``, ``readback_flag``
     - replay and update read-back
     - the pass's way of the rebuilt row, and its entry parity

The flag pins (``bank_flags``, ``direct_flag``, ``parity_flags``) keep their
base use alone.

Registers and state
~~~~~~~~~~~~~~~~~~~

The ring registers are specified in the interface page. The scrubber's state
in the core is:

.. list-table::
   :header-rows: 1

   * - Level
     - State
     - Bits
     - Content
   * - top
     - row, way
     - 10
     - row of the current visit and way of the current pass
   * - top
     - state, probe bank
     - 7
     - waiting for the gap, pass, probe, parity check or record, and the bank
       being probed
   * - top
     - banks read
     - 9
     - banks read in the current pass, bit 8 for the parity bank
   * - top
     - request and outcome
     - 26
     - the registered request (kind, banks, step, whether it still belongs
       to the current pass) and the same one cycle later, beside the slot's
       command registers
   * - top
     - read tags
     - 15
     - kind and pass of each scrub read, from c+1 to c+5
   * - top
     - ``syndrome``
     - 128
     - XOR of the pass's reads at its way, then the rebuilt word of a repair
   * - top
     - tried words, row results
     - 38
     - words repaired in this visit, per way and bank, and whether the row
       has a syndrome or an unrepaired word
   * - top
     - gap count
     - 14
     - cycles until the next visit may start
   * - top
     - counters
     - 104
     - ``SCRUB_ROWS``, ``SCRUB_REPAIRS``, ``SCRUB_SYNDROMES``, unrepaired rows
   * - ring, both domains
     - configuration and counter crossings
     - about 290
     - the new ``ENABLE`` fields and the wider counter word
   * - ``parity_bank``
     - none
     -
     -

The counter crossing carries 187 bits, against 64 in the base revision
(64 + 3 x 32 + 27 for ``SCRUB_STATUS``), in one word, so a counter read is
at most about 55 ns old. The node at 0x04 keeps its place in the ring and
serves all four addresses, so a byte takes six ring cycles from ``ring_in``
to ``ring_out`` in both revisions.

Timing
~~~~~~

The scrubber adds no logic to the stages with the least margin and no load
to the flag nets. The flags pick among the same candidates as in the base
revision, and the scrubber's request adds one gate to the bank fields of the
normal command, which is built from registers at c = 2, and one input to the
write bus select, which does not depend on the flags. The request's drop
compares the registered request with the command registers. The scrubber
reads the command registers beside the scheduler, and its read-back path
from the parity partition is that of the lookup repair records, plus one
XOR. In the parity partition the read-back of a scrub read uses the existing
c+5 select, and the write data of the parity macros gains one select in the
c+2 stage.

Sizes
~~~~~

The base netlists are those of RTL freeze, from runs S5 (pair, signed off), S3
(parity, signed off) and S12 (top, open), whose synthesis counts are in
``runs/signoff.csv``. The added cells below are estimates, counted as in the
section on sizes and margins, two cells for each register bit.

.. list-table::
   :header-rows: 1

   * - Level
     - Part
     - Registers
     - Cells, estimate
   * - ``parity_bank``
     - parity write data from ``write_entry``
     -
     - 510
   * - ``parity_bank``
     - decode
     -
     - 50
   * - ``bank_group``
     - ``scrubber`` control and read tags
     - 105
     - 650
   * - ``bank_group``
     - ``syndrome``, its accumulate, zero and parity checks
     - 128
     - 690
   * - ``bank_group``
     - write and discard compares on the command registers
     -
     - 210
   * - ``bank_group``
     - counters
     - 104
     - 510
   * - ``bank_group``
     - request into the command, write bus
     -
     - 210
   * - ``bank_group``
     - ring fields, crossings, read node
     - 290
     - 860

.. list-table::
   :header-rows: 1

   * - Level
     - Base, synthesis cells
     - Run
     - Added, estimate
     - Final, estimate
     - Growth
   * - ``bank_pair`` (x4)
     - 9,584
     - S5
     - 0
     - 9,584
     - 0%
   * - ``parity_bank``
     - 25,680
     - S3
     - 560
     - 26,240
     - 2.2%
   * - ``bank_group``
     - 18,886
     - S12
     - 3,130
     - 22,016
     - 16.6%
   * - all, four pairs
     - 82,902
     -
     - 3,690
     - 86,592
     - 4.5%

The scrubber adds about 4.5% to the frozen base, against the 8% that the
specification expects, because the syndrome of one way is a quarter of a
row's. Synthesis of the final revision (runs R2 and R3, runs/final_revision.rst)
measured 26,242 cells in ``parity_bank`` (+558, 2.2%) and 22,085 at the top
(+3,341 on the 18,744 of F31, 17.8%), so the block grows by 3,899 cells
(4.7%), close to the estimate. Every level stays under the ``cells`` limit of its
``signoff/LEVEL.limits.toml`` (36,000 and 26,000).

The outlines stay as frozen. The base figures below are measured on the base
netlist, the final ones are estimates. The pair keeps its netlist and its
51.6%. In the parity partition the base fills 54.7% of 20,654 um2, or 11,298
um2 of cells, taps and macros. At the base's own 0.215 um2 of routed cell
area per synthesized cell (5,522.5 um2 for 25,680 cells in S3), the 560
added cells take about 120 um2.

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Base utilization, measured
     - Added cell area, estimate (um2)
     - Final utilization, estimate
   * - ``bank_pair``
     - 209.952 x 123.120
     - 51.6% (S5)
     - 0
     - 51.6%
   * - ``parity_bank``
     - 80.352 x 257.040
     - 54.7% (S3)
     - 120
     - 55.3%

The top's routed cell area (5,181 um2 in S12) grows by about 860 um2 at the
top's own 0.274 um2 per synthesized cell (5,181 um2 for 18,886 cells), and
we plan the column for that. The column is 36.288 x 278.640 um (10,111 um2).
If every top cell sat in the column, S12's cells would fill 51.2% of it and
the final top's 6,040 um2 would fill 59.7% (estimate). This is an upper
bound, because part of the top's repeaters sit in the channels.

Verification
~~~~~~~~~~~~

The pass, its discard on a write and the scrubber's repair record are
ordering rules of the kind the protocol models check, so ``pipeline.m`` gets
a scrubber. At its smallest size (two data banks and the parity bank, one
row, two ways) it must show that a standing pass's syndrome is the row's,
that a repair never overwrites a newer write, and that the scrubber never
takes a bank or slot that a lookup or update was given. The model must
include the request's one-cycle lag behind the writes (S3), joins picked by
the flags over a pass read (S2), and parity-word records against update
writes at the same way (S1).

The final revision's bench adds five runs. ``+test=scrub_cover`` walks every
row, ``+test=scrub_repair`` repairs injected faults of every kind in the
interface page's table, ``+test=scrub_syndrome`` covers errors that entry
parity cannot see, ``+test=scrub_restart`` covers writes, joins and resets
that meet a pass or a record, and ``+test=scrub_workload`` repeats the
workload with the scrubber enabled at ``SCRUB_GAP`` = 0, where it must still
give 1.9 lookups per cycle and 14 cycles at most. With the scrubber disabled
every base run passes unchanged on the final RTL.
