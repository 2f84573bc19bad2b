Final revision against the base with the scrubber off
=====================================================

The interface document (Background scrubber) says that the final revision
behaves as the base revision at every port as long as bit 3 of ``ENABLE`` has
not been set, except that ``ENABLE`` reads back ``SCRUB_GAP``. We checked
this at RTL, the final sources of ``make final-src`` against ``rtl/``, one
unit at a time with ``make final-equiv-off``. Every unit is now decided, each
equivalent or holding, so the claim is proved at RTL for the parity partition,
the configuration ring and the whole top. No difference between the revisions
was found. The equivalence tool's own lines for every verdict are kept in the
record "Equivalence tool lines of the revision check".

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

How the check is split
----------------------

The patch changes ``bank_group``, ``config_ring``, ``ring_node``,
``scheduler`` and ``parity_bank`` and adds ``scrubber``. ``bank_pair`` and the
other modules are the same files in both revisions. Each unit wraps the
final module with its scrubber inputs tied to their idle values, and the
base module with the same ports (``tests/equiv_off/base.sv`` and
``final.sv``).

Most units are equivalence proofs. Where the equivalence tool can't find a
fact on its own, we state the fact as a property of one revision and prove it
with the open model checker, and the equivalence proof then gets a stand-in
that has the fact built in. There are seven kinds of stand-in, all in
``tests/equiv_off`` or made by the script from the revisions' files:

.. list-table::
   :header-rows: 1

   * - Stand-in
     - Side
     - Replaces
     - With
   * - ``node_shell.sv``
     - both
     - the ``ENABLE`` node
     - a box with the base node's ports, and value bits 15 to 3 at zero
   * - ``node_shell.sv``
     - final
     - the scrubber's node at 0x04 to 0x07
     - the base revision's reserved node
   * - ``crossing_kept.sv``
     - final
     - ``ring_crossing``
     - the same crossing with the bits above the base width (37 and 64) at
       zero
   * - ``scrubber_idle.sv``
     - final
     - ``scrubber``
     - zero requests, data and counters
   * - reduced ``parity_bank``
     - both
     - the served key's read of the key line
     - the same read with ages 5 to 7 taken as 0
   * - reduced ``parity_bank``
     - final
     - three terms of the partition
     - the constants they hold behind the guards
   * - reduced ``scheduler``
     - both
     - the early repair's ready term
     - the same term, which also needs ``early_index`` below 6

The ring node shell boxes the ``ENABLE`` node only with the two parameter
sets that unit enable_node proves, so a changed parameter leaves the real
node in the proof. The reduced partitions are made from the revisions' files
by text substitution when the unit runs, and a line that is not found
refuses the unit. Both read ``served_key`` at ``REPLAY_TAP + replay_age_c3``
for ages 0 to 4 and at ``REPLAY_TAP`` for the others, which the key line's
eleven entries would not reach. The final one also has three terms written
as constants: ``entry_write_c1`` (0), ``!include_c1`` in ``pending_write``
(1), and ``PARITY_SCRUB_READ`` in ``readback_active`` (never held by
``op_c4``). The reduced scheduler is made the same way for units scheduler,
scheduler_guard and bank_group, on both sides. Its ``early_ready`` also
needs ``early_index < REPAIRS``, so that the repair record is read only
inside the six records.

Units and assumptions
---------------------

A property holds in one revision and is proved by the model checker. Every
other unit is an equivalence of the base side (first) and the final side.

.. list-table::
   :header-rows: 1

   * - Unit
     - Compares or states
     - Assumes
     - Discharged by
   * - ring_node
     - the node with default parameters (``WRITE_MASK`` all ones)
     - nothing
     -
   * - scrubber
     - ``enable`` tied low against zero requests and counters
     - ``enable`` low
     - scrub_enable_low
   * - scheduler
     - ``scrub_read`` and ``scrub_write`` low, the request's data free,
       ``scrub_write_issue`` against 0, both reduced
     - no scrub request, the reduced early repair
     - scrubber, early_repair_base, early_repair_final
   * - scheduler_guard
     - the base scheduler against itself with its parity command through the
       command guard, both reduced
     - the reduced early repair
     - early_repair_base
   * - early_repair_base, early_repair_final
     - property of the scheduler: ``early_index`` is below 6 whenever
       ``early_valid`` is set
     - nothing
     -
   * - replay_age
     - property of the base scheduler: ``next_replay_age`` below 5 for both
       pipes
     - nothing
     -
   * - parity_command
     - property of the final partition behind the guards: no ``op_c1`` write
       with ``include_c1``, and no ``PARITY_SCRUB_READ`` in ``op_c1`` to
       ``op_c4``
     - the guards
     - scheduler_guard, replay_age and scheduler
   * - replay_key_base, replay_key_final
     - property of the partition behind the guards: a replay or join on a
       pipe compares only a served key that was read at an age below 5
     - the guards
     - scheduler_guard, replay_age and scheduler
   * - parity_bank
     - both partitions behind the guards, both reduced
     - the guards, the reduced key read and terms
     - scheduler_guard, replay_age and scheduler, replay_key_base,
       replay_key_final, parity_command
   * - enable_node
     - the ``ENABLE`` node of each revision behind a filter at its own
       input, final value bits 15 to 3 against 0
     - that filter
     - enable_stream and top_stream
   * - enable_stream_base, enable_stream_final
     - property of the ring wrapper: the node's own filter changes no byte
       at the ``ENABLE`` node's input
     - the ring filter
     - definition of off
   * - config_crossing_zero, counter_crossing_zero
     - property of the crossing (46 and 187 bits): upper source bits at zero
       arrive as zero on ``dest_update``
     - upper source bits zero
     - enable_node with enable_stream or top_stream (value bits), scrubber
       (counters)
   * - config_crossing_mask, config_ring_mask
     - final ring against itself with the crossings' word shown only on
       ``dest_update``
     - nothing
     -
   * - scrub_node
     - property of the final ring, counters at 0: the node at 0x04 to 0x07
       passes the ring as a reserved node does
     - the ring filter, counters 0
     - definition of off, scrubber
   * - config_ring_enable
     - core side only (``seed``, ``enable``, ``config_update``,
       ``scrub_enable``, ``scrub_gap``), scrubber counters free, with the
       ring node shell and the crossing stand-in
     - the ring filter, the stand-ins
     - definition of off, enable_node, config_crossing_mask,
       config_crossing_zero
   * - config_ring
     - every port, scrubber counters at 0, with the same stand-ins
     - the ring filter, counters 0, the stand-ins
     - definition of off, scrubber, enable_node, config_ring_mask,
       config_crossing_zero, counter_crossing_zero, scrub_node
   * - top_stream_base, top_stream_final
     - as enable_stream, in the whole top
     - the ring filter
     - definition of off
   * - scrub_enable_low
     - property of the final top: ``scrub_enable`` stays low, with the
       scheduler's ``config_request`` left free
     - the ring filter
     - definition of off
   * - bank_group
     - whole top, partitions as boxes, with the ring node shell, the
       crossing stand-in, the idle scrubber and the reduced scheduler
     - the ring filter, the stand-ins, the partition boxes
     - definition of off, enable_node, top_stream, config_crossing_mask,
       config_crossing_zero, counter_crossing_zero, scrub_node, scrubber,
       scheduler, early_repair_base, early_repair_final, scrub_enable_low,
       parity_bank (``bank_pair`` is the same file in both)

In its units the parity partition sits behind two guards. The command guard
maps a scrub read to idle and clears ``cmd_include_parity`` on a write.
Only the scrubber issues those two commands, so the base scheduler must match
its own guarded copy. The age guard maps replay ages 5 to 7 to 0. The
scheduler queues a replay in one of four places and gives it the age 1 to 4
of its place, and a new replay has age 0. replay_age proves that the base
scheduler never issues a higher age, and unit scheduler that the final one
issues the same. The command registers in ``command_fanout`` pass the
scheduler's outputs on unchanged, and ``parity_op`` resets to idle.

The reduced key read changes ``served_key`` only when it loads at an age of 5
to 7, where the base reads an x. Its compare (``parity_match``) gives zeros
unless its replay is active, and replay_key_base and replay_key_final show
that an active replay never meets such a key. The properties follow every
load of ``served_key``, test mode included, because its clock gate is then
open in every cycle.

The reduced ready term differs from the scheduler's own only while
``early_valid`` is set and ``early_index`` is 6 or 7. Both registers load at
the same edge, ``early_valid`` only when some ready record matches the held
row and ``early_index`` with the lowest such record, so early_repair_base
and early_repair_final hold.

The crossing stand-in rests on two facts. config_crossing_mask shows that the
ring reads a crossing's word only on ``dest_update``, and the crossing
properties show that the upper bits are zero whenever it does, given zero
upper source bits. In the ring those are ``ENABLE`` bits 15 to 8 and 3, which
enable_node holds at zero behind the node's own filter, and the scrubber's
counters, which are tied to zero in config_ring and come from the idle
scrubber at the top. In config_ring_enable the scrubber's node is not at a
port, so its stand-in changes nothing there.

Method
------

The equivalence tool takes a gate netlist as its second design only, so each
equivalence unit gets a bridge netlist, a synthesis of its final side (with
its stand-ins) with every register kept by name. Leg a proves the base RTL
equal to the bridge, and leg b the final RTL. Both legs start from the reset,
and registers without a reset power up alike in both designs. A unit passes
only if both legs end equivalent. Leg a also gets the hints of the same
synthesis of the base side. The units with both clocks get one reset tick of
each clock (six at the top), and crossings are left unchecked there. Every
proof has a wall-clock budget of 600 s and 4 threads.

The properties run on SymbiYosys with ABC's PDR engine, which proves them for
every depth, with each clock as a free input. The checks are SystemVerilog
modules bound into the RTL (``*_check.sv``). Both resets are held for the
first tick of each clock in the ring's wrappers and for six at the top, as in
the equivalence units. Clock gates and macros lie outside every property's
cone and are stubbed, and the two reset cells of ``reset_bypass`` are
modelled (``property_cells.sv``). Each property has the same 600 s budget.
The settings are in "Tools of the bank_group flow" (Files).

Why units stayed undecided
--------------------------

Configuration ring. The equivalence tool left open the data of the ``ENABLE``
node's three value bits and found no partner for 45 registers of the final
ring (``scrub_enable``, ``scrub_gap``, the upper bits of the config
crossing's held word, ``ENABLE`` value bits 15 to 8 and 3, and most of its
shift register). The base ``ENABLE`` node is three bits wide and takes its
value from the first data byte into a narrow register, while the final one is
16 bits wide and shifts every data byte through a 32-bit register. Their
values match only through a relation that holds within a write frame. The
tool finds it for the node alone in 3 s, but not inside the ring with its two
clocks. The other registers without partner sit in the crossings. Their held
words have no reset and are 46 and 187 bits wide against 37 and 64, so the
extra bits hold anything until the first word is loaded. A crossing of 46
against 37 bits with the upper source bits tied to zero ended the same way
after 81 s. In config_ring the scrubber's node adds a 32-bit shift register
without reset where the base has a reserved node without one. The searches
ended at 128 s and 202 s, well inside the budget, so a longer budget would
not have helped.

Parity partition. The open points were the macros' write enables and data
(731 points). The tool's counterexample state holds ``op_c1`` at
``PARITY_WRITE`` and ``include_c1`` at 1, which the command guard rules out,
but the invariant joins two registers in a large partition and the search
used up its budget at 573 s. With the three ``parity_match`` instances as boxes, and with
a budget of 1800 s, the search gave up at 537 s and 652 s. After the split
the invariant is property parity_command, and the reduced partition no
longer needs it. That unit ran out of its 600 s without an answer, and with
1800 s it ended at 1754 s on a second cause. The base partition reads the
key line at ``REPLAY_TAP + replay_age_c3``, which for ages 5 to 7 lies beyond
its eleven entries. The golden reads an x there, which the bridge netlist
replaces by a value of its own, so ``served_key`` and everything after it
can't be shown equal while the tool takes that x as a free value.

Both revisions have the same key line, and the scheduler never issues those
ages, so we first put the age guard in front of both partitions. The x note
went away, but leg a still ran out at 1630 s with ``served_key`` as the
suspect. Behind the guard the ages in ``replay_age_c1`` to ``replay_age_c3``
are in range from the third cycle on, yet ``served_key`` has no reset and its
clock gate is open in every cycle in test mode. Just after the reset it can
therefore load a key from past the end, which no replay compares. Equality of
the two keys holds only where they are compared, and the tool found no such
relation. We then read the key in range in both partitions and let the two
replay_key properties show that the change is never seen. With that, the
unit is equivalent in 14 s and 15 s and fits the usual 600 s budget again.

The age guard was first placed in scheduler_guard as well, but its leg a
gave no answer after 511 s (on one thread). The queued ages are fixed by the
queue place, an invariant over four registers, so the age became property
replay_age, which the model checker proves in 9 s.

Top. The first run stopped at its budget on the ring's registers as above.
With the ring's stand-ins in place, the top still ended at its budget (542 s),
now on 161 registers of the scrubber (``request_banks``, ``syndrome`` and
more), which have no partner in the base. In unit scrubber its enable is a
constant and synthesis removes that logic, while at the top it is a register
whose value stays low only by induction.

Scheduler. After the scheduler's recent changes (blind lookups, riding
repairs, the forced-slot wait, early repair and the skid buckets, all in
both revisions), scheduler, scheduler_guard and bank_group ran out of their
budgets. In unit scheduler the tool listed 251 outputs as different
(``issue``, ``next_bank_op`` and more) but found no run in which they part,
and open nets of the golden were among the inputs of several of them. Such
nets come from reads past the end of the six repair records. The early
repair's ready term (``early_ready``) reads ``repair_state[early_index]``,
and ``early_index`` is a 3-bit register without a reset. At 6 or 7 the base
reference reads an x, which the tool takes as a free value, and the bridge
netlist a value of its own. Through ``ready_index`` and ``ride_index`` the
same index also selects the bank, row, way and data of the repair that is
written. The term counts only while ``early_valid`` is set, and then
``early_index`` is always in range, but that is an invariant of one design
rather than a relation between the two, and the tool did not find it.

We handled it as the parity partition's key read. The three units take the
reduced scheduler on both sides. early_repair_base and early_repair_final
show that the added condition holds whenever ``early_valid`` is set, so the
reduced ``early_ready`` always equals the scheduler's own. All three units
are then decided well inside the budget.

Results
-------

``make final-equiv-off``, with every unit, gave these verdicts in one run of
212 s and ended with exit 0.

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
     - 1
     - 1
   * - scheduler
     - equivalent
     - 4
     - 2
   * - scheduler_guard
     - equivalent
     - 40
     - 3
   * - parity_bank
     - equivalent
     - 9
     - 8
   * - enable_node
     - equivalent
     - 1
     - 1
   * - config_crossing_mask
     - equivalent
     - 1
     - 0
   * - config_ring_enable
     - equivalent
     - 1
     - 1
   * - config_ring_mask
     - equivalent
     - 1
     - 1
   * - config_ring
     - equivalent
     - 3
     - 1
   * - bank_group
     - equivalent
     - 20
     - 5

.. list-table::
   :header-rows: 1

   * - Property
     - Result
     - Time (s)
   * - early_repair_base
     - holds
     - 3
   * - early_repair_final
     - holds
     - 4
   * - replay_age
     - holds
     - 4
   * - parity_command
     - holds
     - 1
   * - replay_key_base
     - holds
     - 2
   * - replay_key_final
     - holds
     - 2
   * - enable_stream_base
     - holds
     - 1
   * - enable_stream_final
     - holds
     - 2
   * - config_crossing_zero
     - holds
     - 1
   * - counter_crossing_zero
     - holds
     - 3
   * - scrub_node
     - holds
     - 22
   * - top_stream_base
     - holds
     - 11
   * - top_stream_final
     - holds
     - 10
   * - scrub_enable_low
     - holds
     - 17

The scheduler's units before and after the reduced scheduler. The run before
took the script as it was, with ``UNITS="scheduler scheduler_guard
bank_group"`` put in front of the command that ``make -n final-equiv-off``
prints. Leg b runs only after leg a passes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before, leg a (s)
     - After, leg a (s)
     - After, leg b (s)
   * - scheduler
     - undecided, 473
     - 4
     - 2
   * - scheduler_guard
     - undecided, 570
     - 40
     - 3
   * - bank_group
     - undecided, 485
     - 20
     - 5

The parity partition before and after its change, from the earlier record:

.. list-table::
   :header-rows: 1

   * - Run
     - Budget (s)
     - Verdict
     - Leg a (s)
     - Leg b (s)
   * - final partition reduced, base as it is
     - 1800
     - undecided (golden x)
     - 1757
     - not run
   * - both behind the age guard as well
     - 1800
     - undecided
     - 1633
     - not run
   * - both with the key read in range
     - 600
     - equivalent
     - 14
     - 15

In that record the whole run took 35 minutes before the change, 29 of them
in parity_bank, and before the split config_ring_enable, config_ring,
parity_bank and bank_group were undecided after 128, 202, 573 and 553 s. The
script prints one line per unit, for example:

::

   UNIT early_repair_final: HOLDS, property 4 s
   UNIT scheduler_guard: EQUIVALENT, leg a 40 s, leg b 3 s
   UNIT parity_bank: EQUIVALENT, leg a 9 s, leg b 8 s
   UNIT bank_group: EQUIVALENT, leg a 20 s, leg b 5 s

We checked once that each property can fail. With a false assertion in its
place, enable_stream_base, scrub_node, top_stream_final and scrub_enable_low
each gave a counterexample, and scrub_node also failed on a copy of the final
ring whose scrubber node reads the inverted row counter. replay_age failed on
a copy of the base scheduler that gives a new replay the age 5 in place of 0
(``NEW_AGE``). Its model checker found the failure in 137 s, but could not
write the trace through the scheduler's stubbed clock gates, so the unit ended
as no answer (exit 16). early_repair_base ended the same way, after 4 s, on a
copy of the base scheduler whose reset sets ``early_valid``. On a copy that
loads ``early_index`` with two more than the record's number, the model
checker found no failure within 600 s. There ``early_valid`` is set only once
a parity error has left a ready repair at the held row, many cycles after the
reset. replay_key_final fails in the self-test.

Self-test
---------

``make final-equiv-off-selftest`` patches four copies of the final RTL and
runs the units that must catch each. It passed in 39 s after the full run
above:

.. list-table::
   :header-rows: 1

   * - Patch
     - Broken
     - Unit
     - Result
   * - ``broken_scheduler.patch``
     - ``next_include_parity`` inverted while ``scrub_read`` is low
     - scheduler
     - not equivalent, 11 s
   * - ``broken_parity_bank.patch``
     - ``include_c1`` always set
     - parity_command
     - fails, 3 s
   * - ``broken_parity_key.patch``
     - ``replay_age_c1`` one higher than ``cmd_replay_age``
     - replay_key_final
     - fails, 16 s
   * - ``broken_config_ring.patch``
     - ``scrub_enable`` taken from bit 36 of the configuration word
     - config_ring_enable
     - not equivalent, 1 s

The last three check the new methods. The reduced partition rests on
parity_command and replay_key_final, and the configuration ring's stand-ins
leave such a fault in the glue that config_ring_enable and config_ring
compare.

What is not covered
-------------------

A failing property in the scheduler or at the top ends as no answer rather
than as a difference, because the trace writer of the model checker meets a
loop through the stubbed clock gates in the scheduler. It still fails the
check. The properties are proved by an open tool, not by the equivalence
tool, and the reduced partitions and the reduced scheduler rest on text
substitutions that the script checks line by line. No broken copy in the
self-test checks the reduced scheduler, because a failing early_repair
property ends as no answer. The replay_key properties follow the clock gate
of ``served_key`` through a copy of its enable in the check, not through the
gate itself. Not covered are a revision whose scrubber ran before the last
core reset, and ``SCRUB_GAP`` writes, which read back by design.
