Top closure after RTL freeze, runs F24 to F32
=============================================

The frozen top of run F23 missed setup at SS by 22.1 ps on 105 endpoints in
sign-off run S12, with 37 pins over the slew limit and 42 routing items
(17 shorts), almost all within 1 um of the column's east edge. These runs
worked on those classes in turn. Every run starts from the partitions of
S11 (bank_pair and parity_bank unchanged), at 8 threads. Runs F24 to F30 and
F32 were made in scratch build folders from the commit's scripts, and the
sign-off runs S14 to S18 and S22 are partial runs (``--only timing`` or
``--only routing``) on those layouts. F31 is the committed flow rebuilt from
an empty build folder, partitions included, and S19 is its whole sign-off.

Setup
-----

Two changes work at the cause. Run C1 (top_timing_gap.rst) showed that the
flow's extraction split long wires into 50 ohm pieces and read the worst
path 13.7 ps better than sign-off. The top now keeps each straight wire as one
resistor, and the routed repair aims 10 ps above zero for setup and 5 ps for
hold. The scheduler's flag-dependent replay choices are formed from registers
ahead of the flags (doc/plan.rst, Scheduler rules), which took the flag paths
from 16 to 15 cells and from +103.5 to +155.3 ps at synthesis.

The partitions' abstracts now cover M6 out to the partition's edge outside the
top's bands (F25). Before, a 0.3 um rim was open on M6 as on M1 to M5, and
the top ran wires along it.

A later RTL change for the latency case CE-5 (the forced slot counts against
the stall budget) added a term to the update head's paths, and F28 with it
missed by 3.7 ps. Run F29 adds a slew margin of 20% to the placement repair of
the top. Its drivers came out larger, and sign-off run S17 reads +8.8 ps of
setup at SS and +7.6 ps of hold at FF.

Slew
----

S12's slew misses were of two kinds. Exit repeaters at the column's edge drive
150 to 270 um across a pair, where no repeater can stand, and the router takes
the wires in the column on M2 to M5, where sign-off's extraction gives 27 to
60 ohm/um. Small drivers (INVx1, BUFx2, scan flops with only QN) drive 50 to
80 um nets. Three attempts:

1. F23 and F25: the routed repair alone. Its limit rounds are taken back
   whenever their route brings markers (RCX-0912), and 37 and 58 pins stay
   over at SS.
2. F29: the exit repeaters get BUFx16f, and placement repair keeps 20% of the
   limit in hand. 47 pins stay over (S17), worst 562 ps.
3. F30: a slew ECO before the routed repair sizes each slow net's driver up
   two steps or buffers it. On F28 it took the flow's count from 103 pins to
   18 and on F29 to 4, but the detailed route of the resized and buffered
   nets left 641 to 688 router markers, and the routed repair then read
   -3.7 ps. Run before the routed repair instead, it sent that repair's
   reroutes to thousands of markers. The ECO was taken out again, so F29's
   flow stands.
4. F32: run S19 showed two causes (doc/plan.rst, Long wires). Exit
   repeaters drive 260 to 370 um of route over a partition to the next
   repeater in a channel, and the moved exits leave INVx1 drivers in the
   column with 80 to 123 um of route. F32 gave the 282 exit wires with a
   load beyond 150 um a rule of twice the width on M4 to M7 and sized 572
   weak drivers of exits to x4. The wide wires went down to M2 and M3 at
   normal width, read 30 to 34 ohm/um against 13 to 20 before, and the slow
   pins rose to 63. F31's flow stands.
5. F33: F32 with the widened wires held to M4 to M7. The weak drivers left
   the list, but 79 pins were over at SS, up to 634 ps (S46). F31's flow
   stands (runs/closure_attempts_4.rst).

Routing
-------

Two attempts on the markers at the column's edge, where 300 of F23's 494
first-route markers lie: the M6 cover of F25 took the sign-off routing items
from 42 to 134 on F25, and exit repeaters placed in four columns (F26) took
the first route's markers at the edge from 300 to 522, so F26 was not kept.
F29 ends with 35 routing items and 11 shorts (S18). The 19 top M6 shapes of
F25 over the partitions' rims are the router's via pads on the M5 pins at the
partitions' north edges.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route WNS (flow)
     - Routed WNS (flow)
     - Sign-off setup SS / hold FF
     - Pins over slew limit
     - Routing items (shorts)
   * - F23
     - as frozen
     - -71.2
     - -8.9
     - -22.1 / meets (S12)
     - 37
     - 42 (17)
   * - F24
     - exit repeaters kept for their span
     - -149.8, 101 edges short
     - stopped
     - not run
     - not run
     - not run
   * - F25
     - scheduler, M6 cover, extraction, margins
     - -30.5
     - +10.9
     - +2.9 / +4.7 (S14)
     - 58
     - 134 (S15)
   * - F26
     - F25 with exits in four columns, old cover
     - -75.2
     - stopped after route (728 markers)
     - not run
     - not run
     - not run
   * - F28
     - CE-5 scheduler, output port buffers, BUFx16f exits
     - -121.9
     - +3.2
     - -3.7 / +5.3 (S16)
     - 73
     - not run
   * - F29
     - F28 with a 20% slew margin at placement
     - -83.7
     - +2.9
     - +8.8 / +7.6 (S17)
     - 47
     - 35 (11) (S18)
   * - F30
     - slew ECO on F29's routed top, then the routed repair
     - as F29
     - -3.7
     - not run
     - 4 in the flow's view, before routing
     - 641 to 688 router markers
   * - F31
     - F29's flow from an empty build folder
     - -83.7
     - +2.8
     - +8.8 / +7.6 (S19)
     - 47 (worst 562 ps)
     - 35 (11) (S19)
   * - F32
     - F31 with wide exit wires and x4 drivers of the exits
     - -94.3
     - +11.8
     - +11.8 / +5.0 (S22)
     - 63 (worst 668 ps)
     - 52 router markers (S22)

S19 is the whole sign-off of F31. Its setup and hold pass in every mode and
corner, and it stays open on slew, routing, DRC (three markers at the
column's edge in the windows drawn) and LVS (12 shorts). Its power and static
drop figures are low, because the partitions' own sign-off runs had not yet
been made in that build folder, so their power was not counted (see the run
record). F24 to F30 and F32 had no DRC, LVS, static drop or whole sign-off.
