Updates behind joined lookups: the forced slot ahead of a join, runs F44 and R23
================================================================================

A move whose source row was flagged, with that row looked up in every cycle,
was held back for as long as the lookups went on. The first flagged lookup of
the row was replayed and every later one joined that replay. A join slot
carries the slot's lookups but no update read, pending write or repair,
because the join uses the parity partition's command and a pending write or
repair needs the write bus. The scheduler formed the forced slot only as the
command of a slot without a replay or join, and an update replay had no wait
limit at all. So the move's read at the head of the update queue, the replay
of a read that met the flipped word, and the repair that would have ended
the flags all waited until the stream of lookups ended. In a 400-cycle
stream the move was never seen, against the 128-cycle rule and the
forced-slot bound (Bank group interface, Updates and Where requests meet).

Fix
---

An entry of the pending-write buffer that waits for its update replay now
counts its cycles, and after 16 it is overdue (``replay_overdue``). While a
forced slot or an overdue update replay is due, a single new need at the
held row (a join, as the flags will show) is queued for one slot with an age
of one, and the slot takes the forced command or the update replay
(``rtl/scheduler.sv``). An update replay issued while a forced slot is due
counts as that forced slot for the spacing of five slots.

The queued lookup, and those behind it on its pipe, leave one cycle late
until the pipe has an empty slot. To keep every lookup within its two-slot
budget the need is not queued while the replay queue is in use or while a
pipe held lookups in two of the last seven cycles. A first version with a
five-cycle window let four lookups of the 400-cycle stream take 15 cycles:
a lookup held by an update replay and by a forced slot two cycles later was
then queued for the next forced slot, six cycles after the first hold. A
version that queued needs of any row for the forced slot made ``ce5_full_rate``
worse (18 of 522 lookups over instead of 6), because the forced slot then
went just ahead of the flagged lookup's own replay. Needs of a row other than
the held one keep their slot, as before.

Test
----

The directed test ``update_starvation`` (tests/known_misses/README.rst) runs
the traffic of ``update_order`` for 400 cycles with the move's source word
flipped 1 to 10 cycles before the control's move read. It was written from
the interface and failed on the RTL before the fix in both revisions.

.. list-table::
   :header-rows: 1

   * - ``make update-order``
     - RTL before the fix (1143e9d)
     - RTL with the fix (d892604)
   * - move read, bound the control's delay + 20 cycles
     - up to +406 cycles, 4 of 24 runs over
     - up to +20 cycles (bounds +25 and +26)
   * - late lookups seeing the bucket before its update, bound 0
     - 1,614 of 3,230 of A and 1,608 of 3,224 of B, in 12 of 24 runs
     - 0 of 3,238 and 0 of 3,238
   * - first lookup seeing the move
     - none within 128 cycles in 12 runs
     - +34 at the latest
   * - control, word intact
     - read at +5 or +6, 0 of 6,432 stale
     - the same

Both revisions give the same figures. On the fixed RTL ``update_order``
passes as before, ``ce5_full_rate`` and ``two_flips`` keep their listed
figures (6 of 522 and 18 of 414 lookups over 14 cycles), and the main
benches of both revisions pass with coverage and mutants (scratch runs on
a copy of the tree, before the layout). Scratch streams of 400 cycles with
the flip at the move's acceptance or 0 to 6 cycles before it showed the
move seen about 30 cycles after acceptance and no lookup over 14 cycles.

The pipeline model (model/) was not given the new rule, and no test
drives a stream of unshared parity errors long enough to hold an update
for 128 cycles. The interface lets more than two parity errors within 12
cycles delay an update, and the 128-cycle rule names no such exception.

Layout
------

The change is in the top's column. The partitions' synthesis ran again and
gave the same netlists, and their routed DEFs are those of F36 and R17. Every
run here was made by make at 8 threads in the build folder of the earlier
runs, in which each stage is redone when its inputs' content changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed WNS, hold (flow)
     - Sign-off
   * - F44
     - the fix, flow unchanged
     - +10.4 ps, +5.9 ps
     - S68 (slack alone): hold -3.5 ps at ``lookup0_key[8]`` into
       ``u_front0.accept_key[8]``, 3 endpoints; setup +5.2 ps
   * - R23
     - the fix, flow unchanged
     - +10.9 ps, +10.7 ps
     - S67 (slack alone): setup +14.4 ps, hold +6.6 ps
   * - F45
     - the routed stage puts HB2xp67 in place of an input's first BUFx2
       where hold has less than 15 ps and setup more than 100 ps (14
       inputs of ``lookup0_key``, 32 nets routed again)
     - +8.9 ps, +7.9 ps
     - S69 (slack alone): setup +2.3 ps at ``scan_in[1]`` into
       ``u_pair0``, hold +4.4 ps
   * - R23 again
     - the same step, no input qualifies
     - the same DEF (d06e4b6b...)
     - S67 stands

The hold miss of F44 is the one the final revision met on R7: sign-off
clocks the reference register of an input's delay later than the flow, so
the pin registers of the front ends read about 9 ps worse for hold. The
final revision's routed repair keeps 15 ps of hold margin for that reason,
and the new step gives the base the same at its inputs. The step's rerun of
32 nets took 2.9 ps of setup at ``scan_in[1]``, which the step does not
touch.

Flat timing across the hierarchy counts the inputs' delay from an earlier
reference clock than sign-off and fails hold on F45 by 5.6 ps at 22 pin
registers of ``u_front0`` (``make flat-timing``). On R23 it passes with
+3.4 ps, where R22 failed by 3.5 ps. A scratch trial on F45's route, run
outside make, with the step at 25 ps and on BUFx2 to BUFx4 swapped 43 inputs
and read -0.6 ps at ``lookup1_key[88]`` in flat timing, and went no further.

Sign-off
--------

A whole run on R23 was started before the hold step and stopped when the
step changed the top's scripts; make then gave R23's DEF again and S70 was
run on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, layout
     - Verdict and figures
   * - S70
     - final ``bank_group``, R23, ``--record``
     - SIGNOFF OPEN: setup +14.4 ps, hold +6.6 ps, power 290.2 mW; routing
       (12 items), DRC (14 markers), LVS (18 shorts) and slew (51 pins up to
       519 ps) open as listed; levels open, because the partitions' runs
       predate the RTL change
   * - S71
     - ``bank_group``, F45, ``--record``
     - SIGNOFF FAIL on levels, for the same reason: setup +2.3 ps, hold
       +4.4 ps, power 288.7 mW; routing (20 items), DRC (9 markers), LVS
       (33 shorts) and slew (36 pins up to 563 ps) open as listed

S71's console, shortened:

::

   PASS  slack        54 of 54 items passed, 682 s
   OPEN  electrical   10 of 19 items passed, 679 s
   OPEN  lvs          6 of 7 items passed, 870 s
   OPEN  routing      3 of 23 items passed, 1598 s
   OPEN  drc          3 of 6 items passed, 2661 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail bank_pair: build/signoff/bank_pair/report.json says PASS, but changed since: rtl/bank_group.sv, rtl/pending_buffer.sv, rtl/scheduler.sv
   SIGNOFF FAIL bank_group (not signed off): 24 passed; failed: levels; open: routing, drc, lvs, electrical

The partitions' runs had to be made again on the new RTL, since the levels
item compares their inputs, which include every RTL file. Their layouts are
unchanged and so are their figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict and figures
   * - S72
     - ``bank_pair``
     - SIGNOFF PASS, setup +33.8 ps, hold +7.7 ps
   * - S73
     - ``parity_bank``
     - SIGNOFF PASS, setup +18.0 ps, hold +5.9 ps
   * - S74
     - final ``bank_pair``
     - SIGNOFF PASS, setup +33.8 ps, hold +7.7 ps
   * - S75
     - final ``parity_bank``
     - SIGNOFF OPEN on the listed VSS drop of 1.71%, setup +22.2 ps, hold
       +8.1 ps
   * - S76
     - ``bank_group``, levels alone
     - PASS
   * - S77
     - final ``bank_group``, levels alone
     - OPEN on S75's listed drop

So the base top's S71 stands as FAIL on levels, and S76 shows the item
passing after S72 and S73. Neither top is signed off, on the physical items
listed in the README.

Own checks: scan shift passes on all 24 chains of F45 and R23, and the reset
check passes on both revisions' RTL and gates. ``make targets`` on F45 fails
on 22 top M6 shapes over the partitions (F43: 16), and ``make
final-targets`` on R23 fails on the listed VSS sum of 3.43% and on 16 shapes
(R22: 8). Flat timing is given above. Not run on these layouts: a clean
checkout, ``--release`` runs and the hand-off views.
