The top at RTL freeze (runs F18 to F20, sign-off run S8)
=========================================================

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

Not run: the own checks on F20 (they run in ``make signoff``), and any
repair of the open net.
