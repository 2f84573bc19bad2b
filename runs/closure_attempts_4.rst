Further closure attempts, runs F33 to F35 and R12 to R15
=======================================================

Three open items got another attempt each at their cause: the top's slew
(F33), the router markers left on the routed tops (F34, F35, R15), and the final
parity partition's static drop on VSS (R12 to R14). None is kept. Every run
was made in a scratch build folder outside the repository, from the routed
or placed databases of F31 (base top), R11 (final top) and R2 (final parity
partition) that make rebuilds from the committed scripts, with the flow's
stage scripts and the change below, at 8 threads (F33) or 6 (R12 to R14).
The changes were taken out again, so the committed flow still builds F31,
R2 and R11.

Slew over the partitions (F33)
------------------------------

Diagnosis of F32 (runs/top_closure.rst): the exit wires given twice the
width on M4 to M7 were routed by the router through M2 and M3 at normal
width. F33 repeats F32 with one change at that cause: the 282 widened exit
wires (those with a load more than 150 um from the exit repeater) were also
given M4 to M7 as their routing layers, through the router's per-net layer
range, so that they could not drop to M2 and M3. The 572 weak drivers of
moved exit repeaters again got the x4 drive. F33 starts from F31's
``6_cts`` database.

.. list-table::
   :header-rows: 1

   * - Figure
     - F31
     - F33
   * - global route: gcell edges short of tracks, worst spot
     - 0, 152%
     - 0, 147%
   * - global route WNS / TNS after sizing (flow, ps)
     - -83.7 / -14,392
     - -99.4 / -2,458
   * - first detailed route: markers, setup WNS (flow)
     - 647, -44.1 ps
     - 589, -12.7 ps
   * - after the routed repair: markers, setup, hold (flow)
     - 136, +2.8 ps, +5.6 ps
     - 147, +15.5 ps, +7.5 ps
   * - sign-off slew at SS (``--only electrical``)
     - 47 pins, worst 562 ps (S19)
     - 79 pins, worst 634 ps (S46)
   * - sign-off slew at TT / FF
     - 13 / 11 pins
     - 57 / 56 pins

The weak drivers left the list: none of the INVx1 outputs of S19 is over the
limit in S46. The worst pins are now the inputs of channel repeaters in the
north channel fed by widened exit wires from the column's edge at the north
band's height, for example ``rebuffer2577/A`` (634 ps, driver at (30.5,
190.6) um, load at (169.7, 269.2) um) and ``rebuffer3695/A`` (540 ps, load
at (207.4, 273.0) um). Sign-off's SS parasitics give these six nets 6.3 to
7.4 kohm and about 100 fF each, so the wider wire did not lower the
resistance that sign-off reads: the routes run 200 to 300 um from the band's
height up to the north channel and along it. The widening also let more
wires reach the limit than before. F33 was not kept.

Router markers on the routed tops (F34, R15)
---------------------------------------------

The place and route tool has a command that mends the markers left on a
routed design in small windows. It was run as a last step on F31's
``9_eco`` database (F34) and on R11's (R15), with the fillers taken out and
put back:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers before (router's count)
     - Markers after
     - Time
     - Setup / hold after (flow)
   * - F34 on F31
     - 136
     - 136
     - 11 s
     - +2.8 / +5.6 ps
   * - R15 on R11
     - 205 after the routed repair
     - 217
     - 11 s
     - +12.6 / +10.8 ps

On F31 it solved 18 windows and gave up on 23, and the count did not move.
The windows it gave up on are the M5 spacing markers at the pins on the
partitions' north edges (y 10.8 and 267.8 um) against the obstruction that
the abstract draws beside each pin, and the column's M5 end-of-line marker
at (35.05, 134.12) um among 21 nets. No sign-off run was made on F34 or R15.

Run F35 took the 27 nets that sign-off's routing items on F31 name (S19),
removed their wires and routed them again from new global routes, with
every other wire kept. The router's count rose from 136 to 178 markers
after four rounds, so F35 was not kept either and had no sign-off run.

Final parity partition static drop (R12 to R14)
-----------------------------------------------

The drop of S25 (1.71% on VSS, at most 1%) peaks in the strip between the
upper macros where the partition has no M6 straps (x 21.6 to 59.3 um,
y 195.1 to 229.3 um). Summing sign-off's power per instance (S41) over the
cells that each placement puts there gives the strip's current as a guide:
2.20 mW on R2's routed layout, of which 1.44 mW in 904 of the 2,288 key line
registers. Three placements kept the key line registers away from the
strip's middle. Each places twice in global placement: the first as before,
then regions are made from where it put the cells, and the second places
again. The placer closes a region to all cells that are not in it.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Strip current at placement
     - Global route
     - Detailed route
   * - R2
     - none
     - 1.66 mW (1.43 in key lines)
     - 4 edges short, 138%, -56.2 ps
     - 1 marker after the routed repair (the router's count); routing passes at sign-off (S25)
   * - R12
     - the strip's other cells kept in the strip, key lines outside it
     - 0.26 mW
     - 221 edges short, 188% at (73.0, 169.9), -158.8 ps
     - 2,115 markers, extraction refused (967 faults)
   * - R13
     - key lines within 7 um of the straps at the strip's edges, other cells in its middle
     - 0.31 mW in the middle
     - 64 edges short, 163% at (73.0, 168.7), -73.0 ps
     - 1,141 markers, extraction refused (554 faults)
   * - R14
     - R13, with the second placement going on from the first one's places
     - 0.32 mW in the middle
     - 131 edges short, 175% at (73.0, 168.7), -199.7 ps
     - 1,120 markers, extraction refused (555 faults)

Each moved the congestion to the east mouth below the upper right macro
(x 62 to 80 um, y 150 to 180 um), which the final flow already holds to a
lower density. In R14 the second placement moved the median cell by 3.3 um
and one in ten by 11 um or more, enough to undo the mouth's balance. None
reached a routed layout, so no drop was measured, and R2 stands. The
partition's grid is frozen with the floorplan, and its outline leaves no
room elsewhere for the busy registers: the drop stays listed.

Records
-------

S46 is ``signoff run --only electrical`` on F33's routed DEF, with the base
top's configuration and limits pointed at the scratch folder. The run
figures above come from each stage's own log and report.
