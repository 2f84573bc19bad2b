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
serves (4 or 5 slots earlier, by ``cmd_replay_age``) and holds it in the
replay-row register, and a join compares the held row without any SRAM
access. An update read takes the rebuilt row as the old row, forms the new
entries (insert, clear, move, or move with the source given on
``write_entry``), computes the new parity of the changed ways and stores it
in pending parity entry ``cmd_buffer_index``. A write stores that entry into
the parity macros, and a clear writes zeros to every way of the row. The
read-back port returns one entry of the rebuilt row at c+5 (the repaired
entry of a replay, or the old source entry of a move).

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
  on its bank and the parity bank. Pipe 1 is held for that slot, and pipe 0
  too if it needs either bank (R2). Forced slots are at least five slots
  apart, so an accepted lookup meets at most one.

Replay
  A flagged direct read is replayed at c+4 as a rebuild of its bank and row.
  A replay takes every bank for one slot. A rebuilt lookup whose contributing
  bank or parity row is flagged is replayed as a direct read of its own
  bank. Flagged lookups of the same bank and row as the replay held in the
  parity partition join it and cost no slot. Two replays needed in one cycle
  take two consecutive slots.

Repair write
  A replay of a flagged direct read writes the rebuilt entry back to the
  data bank (data only, parity unchanged), so a soft error is replayed once.
  The repair is cancelled if any update write to that bank, row and way was
  issued since the replay's read, because the rebuilt entry is then stale.
  A write to another way of the row leaves the repaired entry valid.

Stall budget
  Every slot taken from lookups, a replay or a forced slot, costs the
  lookups waiting at the scheduler one cycle. With at most one forced slot
  and one replay in front of it, a lookup leaves within 14 cycles. More than
  two parity errors within 12 cycles can exceed the bound. That case is
  listed in the interface page.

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

The die is about 530 um by 270 um. The parity partition stands in the middle
and the four pairs sit in two rows on either side of it, so each pair bus
crosses one channel only, straight into the parity partition.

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
