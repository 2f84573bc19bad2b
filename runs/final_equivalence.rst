Final revision against the base with the scrubber off
=====================================================

The interface document (Background scrubber) says that the final revision
behaves as the base revision at every port as long as bit 3 of ``ENABLE`` has
not been set, except that ``ENABLE`` reads back ``SCRUB_GAP``. We checked
this at RTL, the final sources of ``make final-src`` against ``rtl/``, one
unit at a time with ``make final-equiv-off``. Four units are proved. The
configuration ring, the parity partition and the whole top stayed undecided,
so the claim is still open. No difference between the revisions was found.
The equivalence tool's own lines for every verdict are kept in
``tools/equiv_revisions_log.rst``.

What "off" means here
---------------------

Both revisions start from the reset of both domains. From then on, no write
frame to ``ENABLE`` (0x01) carries bit 3 in its first data byte or any bit in
its second (``SCRUB_GAP``). The gap is left out because the documented
exception would otherwise fail the check. Every other port is free, including
``test_mode``, ``scan_en`` and resets at any later time.

The restriction is put on the ring input by a filter that both revisions get
(``tests/equiv_off/environment.sv``). It follows the frame position that the
``ENABLE`` node will see, from copies of the pin register and the SEED node,
and clears those bits only in write frames to 0x01. The filter leaves traffic
unchanged when it already keeps the scrubber off, so equality behind the
filter is equality for exactly that traffic. At the top the filter takes the
ring reset from its own copy of ``reset_control``, so that it tracks frames
the way the ring logic does.

Units and assumptions
---------------------

The patch changes ``bank_group``, ``config_ring``, ``ring_node``,
``scheduler`` and ``parity_bank`` and adds ``scrubber``. ``bank_pair`` and the
other modules are the same files in both revisions. Each unit wraps the
final module with its scrubber inputs tied to their idle values, and the
base module with the same ports (``tests/equiv_off/base.sv`` and
``final.sv``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Final side
     - Assumes
     - Discharged by
   * - ring_node
     - default parameters (``WRITE_MASK`` all ones)
     - nothing
     -
   * - scrubber
     - ``enable`` tied low, compared with zero requests and counters
     - ``enable`` low
     - config_ring_enable
   * - scheduler
     - ``scrub_read`` and ``scrub_write`` low, the request's data inputs
       free, ``scrub_write_issue`` against 0
     - no scrub request
     - scrubber
   * - scheduler_guard
     - the base scheduler against itself with its parity command through the
       guard below
     - nothing
     -
   * - config_ring_enable
     - core side only (``seed``, ``enable``, ``config_update``,
       ``scrub_enable``, ``scrub_gap``), scrubber counters free
     - ring filter
     - definition of off
   * - config_ring
     - every port, scrubber counters tied to 0
     - ring filter, counters 0
     - definition of off, scrubber
   * - parity_bank
     - both revisions behind the guard
     - no ``PARITY_SCRUB_READ`` and no ``PARITY_WRITE`` with
       ``cmd_include_parity``
     - scheduler_guard and scheduler
   * - bank_group
     - whole top, partitions as boxes, behind the ring filter
     - ring filter
     - definition of off

The guard maps a scrub read to idle and clears ``cmd_include_parity`` on a
write. Only the scrubber issues those two commands, so the base scheduler
must match its own guarded copy. The command registers in ``command_fanout``
pass the scheduler's outputs on unchanged, and ``parity_op`` resets to idle.
config_ring_enable leaves the counters free so that the chain from ring to
scrubber to counters does not rest on itself.

Method
------

The equivalence tool takes a gate netlist as its second design only, so each
unit gets a bridge netlist, a synthesis of its final side with every register
kept by name. Leg a proves the base RTL equal to the bridge, and leg b the
final RTL. Both legs start from the reset, and registers without a reset
power up alike in both designs. A unit passes only if both legs end
equivalent. Leg a also gets the hints of the same synthesis of the base side.
Without them the scheduler's leg a ran out of its 600 s budget, and with them
it took 5 s. The units with both clocks get one reset tick of each clock,
and crossings are left unchecked there. Every proof has a wall-clock budget
of 600 s and 4 threads. The settings are in ``tools/README.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Verdict
     - Leg a (s)
     - Leg b (s)
   * - ring_node
     - equivalent
     - 1
     - 0
   * - scrubber
     - equivalent
     - 2
     - 1
   * - scheduler
     - equivalent
     - 3
     - 2
   * - scheduler_guard
     - equivalent
     - 47
     - 3
   * - config_ring_enable
     - undecided
     - 128
     - not run
   * - config_ring
     - undecided
     - 202
     - not run
   * - parity_bank
     - undecided
     - 573 (budget)
     - not run
   * - bank_group
     - undecided
     - 553 (budget)
     - not run

The whole ``make final-equiv-off`` took 27 minutes, most of it in the two
units that used up their budget, and failed with exit 2 (undecided). It
prints one line per unit:

::

   UNIT ring_node: EQUIVALENT, leg a 1 s, leg b 0 s
   UNIT scrubber: EQUIVALENT, leg a 2 s, leg b 1 s
   UNIT scheduler: EQUIVALENT, leg a 3 s, leg b 2 s
   UNIT scheduler_guard: EQUIVALENT, leg a 47 s, leg b 3 s
   UNIT config_ring_enable: UNDECIDED (leg a), leg a 128 s, leg b 0 s
   UNIT config_ring: UNDECIDED (leg a), leg a 202 s, leg b 0 s
   UNIT parity_bank: UNDECIDED (leg a), leg a 573 s, leg b 0 s
   UNIT bank_group: UNDECIDED (leg a), leg a 553 s, leg b 0 s

A leg b runs only after its leg a passes. In this run a leg b that did not run
shows as 0 s, and the script now prints "not run" there.

The four proved units hold under their assumptions, but the chain does not
reach the ports. The scrubber's enable staying low was to come from
config_ring_enable, and the guard's assumption is used only by the undecided
parity unit. What is proved outright is that the base scheduler never issues
a scrub read or a parity write with ``cmd_include_parity``, that the final
scheduler with no scrub request matches the base one at every output and
ignores the request's data, and that a scrubber whose enable stays low makes
no request and keeps its counters at zero.

Each proved leg ended with a checked certificate. Each undecided unit ended
with no relation found between the registers, parity_bank and bank_group at
their budget, and with these points still open:

::

   config_ring_enable: u_ring.u_enable.value[0], u_ring.u_enable.g_wide.shift[8] (3 points)
   config_ring:        scrub_enable, scrub_gap[0], scrub_gap[1], scrub_gap[2] and 26 more
   parity_bank:        u_parity.g_way[0].u_sram.u_macro.we_in, ce_in, wd_in[127], wd_in[126] and 727 more
   bank_group:         u_top.u_ring.counters[116], u_top.u_ring.u_enable.out_data[0], g_wide.shift[0] (217 points)

For the first three the tool found no run on which the designs part. At the
top it found runs in which paired registers differ, but no port showed it.
None of these is a counterexample at the ports.

Self-test
---------

``make final-equiv-off-selftest`` inverts ``next_include_parity`` while
``scrub_read`` is low in a copy of the final RTL
(``tests/equiv_off/broken_scheduler.patch``). The scheduler unit then fails
on ``next_include_parity``, and the whole self-test takes 21 s:

::

   UNIT scheduler: NOT-EQUIVALENT (leg a), leg a 14 s, leg b not run

What stayed undecided
---------------------

Configuration ring. Every run names the ``ENABLE`` node's shift register and
value bits above bit 2, or the ``scrub_enable`` and ``scrub_gap`` copies fed
from them, as the points that differ. Those bits stay zero only because the
filter cleared the bytes two registers earlier, and the tool did not find
that relation. An earlier form of the filter in front of the node alone, with one
pin register between them, was proved in 5 s, so the distance of two
registers is what it misses. The filter was tried in three forms (one
register stage, copies of the valid bits and command flags, and the present
copy of the pin register and SEED node), with reset counts of 1 and 4,
registers without a reset left free, coupled or unseen, and budgets of 300 to
840 s. The
counter crossing adds a second gap. Its held word is 187 bits wide in the
final revision against 64 and has no reset, and the tool left the extra bits
without partner. With ``SCRUB_GAP`` let through the filter, where the
revisions do differ (``ENABLE`` reads the gap back), config_ring also ended
undecided with no trace found. On this unit the tool therefore finds neither
a proof nor a known difference.

As an open stand-in we built a miter of the two ``config_ring_off`` wrappers
in Yosys and gave it to SymbiYosys with ``abc pdr`` and ``multiclock on``. It
had reached frame 25 with no decision after 9 minutes and was stopped.

Parity partition. With the guard at its pins, the final partition equals the
base only through two invariants of its command registers: ``op_c1`` is a
write only when ``include_c1`` is clear, and no stage of the op pipeline holds
``PARITY_SCRUB_READ``. The tool did not find them and left the macros' write
enables and write data open.

Top. The top holds the configuration ring, and its proof ended as above.

Not covered: a revision whose scrubber ran before the last core reset, and
``SCRUB_GAP`` writes, which read back by design.
