The top at RTL freeze (runs F18 to F23, sign-off runs S8 to S12)
=================================================================

F17 ended the first pass with setup -432.5 ps, hold -51.8 ps and 8,204
router markers at the top. These runs take the three RTL changes that F17
called for, a planned clock trunk, the column's exit repeaters and a new
supply grid through detailed route. Every run here builds the top from
synthesis to GDS at eight threads on the partitions of S5 and S3.

F18: new RTL and the clock trunk
--------------------------------

The scheduler's new join rule (review case C5) first judged a queued need
when it entered the queue, against the rows that would be held when it left.
That forecast put the far pairs' flags through about 750 ps of logic into the
queue's kind registers:

.. code-block:: text

   u_pair3/direct_flag[1] -> u_scheduler.queue_kind[3][1]   -200.9 ps (F18, after the tree)

The queue now stores the raw need and the oldest entry chooses between
joining the held row, joining the previous row and replaying, from
registers alone. The clock trunk (doc/plan.rst, clock tree) took the top's
insertion delay from 594 to 818 ps down to 289 to 499 ps at SS and the hold
buffers at the tree from 2,268 to 404. Setup after routing went from -432.5
to -280.4 ps. The route ended with 6,971 markers, 5,952 of them cut-spacing
faults between supply vias of the grid in the top's M6 bands.

Trial E1 (runs/top_route_exits.rst) had meanwhile found why the channels
crowded at the column's corners: the first repeater of each long wire was
legalized into the channel at the corner.

F19: exit repeaters, nested vias, sizing on the global routes
-------------------------------------------------------------

The global routes of F18 showed every long bus driven by weak repeaters
placed from placement estimates:

.. code-block:: text

   u_commands.row_entry[80] -> u_pair1/write_entry[80]    -469.7 ps (F18, global route)
     _22402_/Y (INVx1)   43.7 fF  slew 706 ps  248.8 ps
     load_slew8892/Y (BUFx2)  25.6 fF  slew 219 ps  216.1 ps

Repair on the global routes had been off at the top since F8, because
buffering there filled the channels. F19 repairs setup there by sizing
alone (``groute_sizing``), which adds no cell, and repairs hold. In a
trial on F19's first global route the sizing took setup from -422.3 to
-66.5 ps in 11 seconds. F19 also takes E1's exit repeaters and drops the
nested supply vias.

F20: the new grid
-----------------

F20 is F19 with the top grid of trial I12 (runs/top_ir_drop.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - F17
     - F18
     - F19
     - F20
   * - setup after the tree (ps)
     - -98.1
     - -200.9
     - -76.1
     - -78.5
   * - setup after global route and its repair (ps)
     - -654.9
     - -469.7
     - -126.2
     - -232.7
   * - setup after routing (ps)
     - -430.8
     - -280.4
     - -46.4
     - -55.3
   * - TNS after routing (ps)
     - -162,608
     - -104,409
     - -3,313
     - -1,487
   * - hold after routing (ps)
     - -31.5
     - -12.2
     - +4.9
     - +3.4
   * - router markers
     - 8,204
     - 6,971
     - 593
     - 672

Slacks are the flow's own reports on its extraction (SS setup, FF hold).
The whole top flow takes about six minutes.

S8: sign-off on F20
-------------------

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   OPEN  slack        53 of 54 items passed
         fail setup/func/SS: -0.030889 ns, u_update.head_row[1] to u_commands.pair_write_ways[7];
              127 of 14881 endpoints miss, by 1.055 ns in all
   OPEN  electrical   slew/func/SS: 69 pins over; worst load_slew9226/A 0.6013 ns (at most 0.32)
   FAIL  parasitics   1 of 32451 loaded nets have no or partial parasitics: net7087
   OPEN  routing      opens: 1 of 32714 signal nets open: net7087
   OPEN  lvs          gds/cells: u_pair1 (bank_pair) is not at its place in the GDS ...

Hold meets in every mode and corner, port skew passes, and the reset
crossing is gone. The worst setup path is logic in the column, about 830 ps
from the update head through the grant into the command registers. The
next are the far pairs' flags into the same registers (-32.6 ps from
``u_pair1/bank_flags[5]``). The paths from the command registers out to the
partitions have 119 to 227 ps to spare.

The LVS failure was a fault of the GDS merge, not of the layout: with the
build folder given as a relative path, the DEF reader looked for the
partitions' LEFs in the DEF's own folder, placed each partition as an empty
box, and so put the mirrored copies at the wrong origin. F17 had been built
with an absolute build folder. The merge now makes every LEF path absolute
and stops on a missing one. S8 was stopped during its DRC, which read that
GDS, and the whole sign-off of the frozen design is the clean-checkout run
of ``make signoff``.

Trials that were not kept
-------------------------

- Repair on the routed design (``repair_routed_timing``) on F19: -46.4 to
  -46.2 ps in five and a half minutes. On F18's route it refused to run,
  since that route was far from closing.
- A late clock on the command registers (one buffer on each of their 37
  leaf nets, 920 registers): setup after the tree went from -78.5 to
  -123.2 ps, because the buffers delayed the launch of the key buses to
  ``u_pair1`` more than they gave the flags. Not kept.
- ``repair_design`` on the global routes, for the slews: it inserted 21,540
  buffers (the router's repair also buffers against crosstalk near the
  partitions) and setup fell to -579.3 ps. Not kept, so the 69 slews stay
  open.

F21: high effort at the top
---------------------------

S8's worst paths are logic in the column and the far pairs' flags, which the
repair at normal effort leaves 30 to 55 ps short. At high effort the layout
tool runs more rounds of repair. Setup after the tree went from -78.5 to
-30.5 ps, after the global routes' repair from -232.7 to -71.2 ps, and after
routing from -55.3 to -5.7 ps (TNS -25 ps), with hold +3.8 ps and 494 router
markers. SLVT rose to 25.8% of the top's cells (limit 28%). The same run at
four threads gave the same figures.

The whole sign-off run S9 on F21 (stopped during its DRC) read setup -19.8
ps at SS on 80 endpoints (``u_pair1/bank_flags[1]`` to the replay queue),
slew up to 427 ps on 35 pins, 51 shorts in the GDS (the partitions now in
their places), and no open net. Hold, port skew, static drop, crossings and
the gate-level runs passed. The own checks on F21: scan shift passes on all
24 chains, the four-state reset check passes on the RTL and the gates, the
clock report gives 309 to 512 ps at SS, and flat timing reads setup -17.5
ps at SS (five endpoints, TNS -24.6 ps) and hold +4.4 ps at FF.

F22: repair on the routed design
--------------------------------

On F18's route the router's repair had refused to run (the route was far
from closing), and on F19 it gained 0.2 ps. On F21's route, at high effort,
its rounds of repair, routing and extraction took setup from -5.7 to +2.8 ps
on the flow's extraction (TNS 0), hold +2.8 ps, and cut the router markers
from 494 to 139 (101 metal spacing on M5 beside the partitions' pins, 24
shorts). The stage takes about 13 minutes at eight threads, the same result
at four. The whole top flow now takes about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - F20
     - F21
     - F22
   * - setup after routing, flow (ps)
     - -55.3
     - -5.7
     - +2.8
   * - hold after routing, flow (ps)
     - +3.4
     - +3.8
     - +2.8
   * - router markers
     - 672
     - 494
     - 139
   * - setup at SS, sign-off (ps)
     - -30.9 (S8)
     - -19.8 (S9)
     - -5.4 (S10)
   * - slews over 320 ps at SS, sign-off
     - 69 (S8)
     - 35 (S9)
     - 36 (S10)

The sign-off slack is below the flow's own because sign-off adds the OCV
derates on its own extraction. S10's worst 24 endpoints are the far pairs'
flags into the scheduler's replay queue.

S10 and F23: the M9 straps
--------------------------

S10, the whole sign-off run on F22, read setup -5.4 ps at SS on 24
endpoints (TNS -50.8 ps), slew up to 427 ps on 36 pins and 12 shorts in the
GDS, and passed hold, static drop (1.27% on VDD, 1.40% on VSS), port skew,
crossings, equivalence, the gate-level runs and mutants. Its DRC also
flagged the grid itself:

.. code-block:: text

   fail rule/M9.W.5: 52 of 'Max. width of M9 : 2000nm' at (25.60, 139.00) in bank_group ...

The 6.4 um M9 straps of trial I12 break the kit's width rule. F23 builds M9
from 2.0 um straps, three of each net in every 21.6 um, and keeps the feed
points at the 21.6 um pitch on every third strap. Its flow figures after the
repair on the routed design are setup -8.9 ps (TNS -94 ps), hold +2.6 ps and
144 router markers (101 metal spacing on M5 beside the partitions' pins, 21
shorts).

S12: sign-off on F23
--------------------

.. code-block:: text

   PASS  parasitics, gatesim, crossings, clocks, ir, equiv, rtl, bench, coverage
   OPEN  slack        fail setup/func/SS: -0.022076 ns, u_pair1/bank_flags[5] to
                      u_scheduler.queue_bank[3][0]; 105 of 14881 endpoints miss, by 0.8732 ns in all
   OPEN  electrical   fail slew/func/SS: 37 pins over; worst load_slew30711/A 0.4267 ns (at most 0.32)
   OPEN  lvs          fail shorts: 13 shorts
   OPEN  routing      the router's markers (open)

Setup on F23 is 16.7 ps worse than on F22, on the same endpoints: the
repair on the routed design lands differently once the grid changes, so
its last tens of picoseconds are not yet a stable result. S12 was run with
``--record``, so ``runs/signoff.csv`` holds its figures. The own checks on
F23: scan shift passes on all 24 chains, flat timing reads setup -18.5 ps at
SS (22 endpoints) and hold +2.6 ps at FF, and the clock report gives 309 to
512 ps of insertion delay at SS.

S11: make signoff from a clean checkout
---------------------------------------

``make signoff`` rebuilds every level from a clean clone with an empty
HOME. A first such run stopped at the top's clock-tree stage: the FF view of
``bank_pair`` had never been a prerequisite of the top, and had always been
built before in the working folder. The top now waits for every corner's
views. S11 is the run on the commit with that fix. Its partitions' layouts
are bit for bit those of S5 and S3 (the same DEF), and their sign-off reads
the same: ``bank_pair`` OPEN on mutants alone (25 of 30), ``parity_bank``
PASS. Its top is bit for bit F23 (the same DEF), and its sign-off reads as
S12 but for the record:

.. code-block:: text

   SIGNOFF FAIL bank_group (not signed off): 22 passed; failed: record;
     open: routing, drc, lvs, slack, electrical, levels
   fail synth_cells: 18886, recorded as 18419 (within 368)

The clone's ``runs/signoff.csv`` still held S7's figures. S12 renewed them
with ``--record`` on the same layout, in the commit after S11's.

