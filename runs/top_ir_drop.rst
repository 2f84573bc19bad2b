The top's static drop (runs I0 to I13)
======================================

Sign-off run S7 failed the top's static drop on both rails, against the
top's share of 2%:

.. code-block:: text

   fail drop/VDD: 3.7301 % (at most 2), 26.1 mV at u_pair2 (141.264, 72.487)
   fail drop/VSS: 3.8676 % (at most 2), 27.1 mV at u_pair0 (141.264, 206.244)

Where the drop is
-----------------

We ran signoff's own drop script (its instance powers, resistances and feed
points from S7) in OpenROAD on the placed top, with the grid rebuilt by the
layout tool for each change. On F17's grid it gives S7's figures exactly
(I0, I1), so the quick runs below can be compared with sign-off.

The worst point is the node on which the solver puts a partition's whole
current. The partition is seen through its abstract, and the solver draws
the current from one point on each pin shape, the one nearest the
partition's centre, and from the 0.032 um end pieces of each M6 strap. In a
pair that is x = 141.264 (452.328 in the east pairs) on each of the 14 M6
straps of a rail. The strap pair in the middle of the band is simply the one
that holds the reported node. It takes the most current (8.3 mA of the
pair's 83 mA on VDD in u_pair2) because an M8 VDD strap runs right over it.

Two parts add up to the 26 mV:

* About 16 mV below M8. The nearest M7 VDD strap to x = 141.264 is at
  143.488, so 3.5 mA runs 2.2 um along the pin's 0.288 um M6 (2.9 Ohm) and
  through a six-cut V6 (1.4 Ohm). M7 straps are 10.8 um apart and can be no
  wider than 0.544 um, which is the kit's width limit for M7.
* About 10 mV in M8 and M9. Each feed point carries about 3 mA along a
  1.6 um M9 strap (0.25 Ohm/um) to the first M8 crossing of its rail, up to
  19 um away. Above the feed at (136.8, 10) that stretch alone takes 13 mV.

I1b split the two. It was solved, by mistake, in the session that had run
the flow's ``set_layer_rc`` on M8 and M9. The solver then takes those
values, which make M8 and M9 far less resistive than the kit's, and VDD
read 2.27%.

Changes tried
-------------

Quick runs on F17's placed top (worst drop in % of 0.7 V):

.. list-table::
   :header-rows: 1

   * - Run
     - Grid against F17's
     - VDD
     - VSS
   * - I1
     - none
     - 3.72
     - 3.85
   * - I2
     - M7 pitch 5.4
     - 2.58
     - 2.73
   * - I3
     - M8 2.0 um wide, M9 6.4 um wide
     - 2.75
     - 2.98
   * - I4
     - I2 and I3
     - 1.72
     - 1.90
   * - I5
     - I3, M8 pitch 10.8
     - 2.27
     - 2.41
   * - I6
     - I3, M8 pitch 10.8, M7 pitch 5.4
     - 1.33
     - 1.48
   * - I7
     - I6 with M7 pitch 7.2
     - 1.65
     - 1.93
   * - I8
     - I6 with the M7 straps moved by half a pitch
     - 1.35
     - 1.52
   * - I9
     - I6 with M8 1.2 um apart (kept)
     - 1.34
     - 1.48

Each layer takes a part: M9 and M8 shorten the way from the feeds to M7, and
M7 at 5.4 um halves the way along the pins' M6 and doubles the V6 cuts.
M7 at 7.2 um leaves VSS with too little margin. I8 moved every M7 strap by
2.7 um and changed the result by 0.04%, so it does not hang on where the
straps happen to fall against the partitions' centres.

The kept grid
-------------

.. list-table::
   :header-rows: 1

   * - Layer
     - F17 (width / spacing / pitch, um)
     - Kept
     - Share of the layer's tracks, F17
     - Kept
   * - M7
     - 0.544 / 0.544 / 10.8
     - 0.544 / 0.544 / 5.4
     - 13.3%
     - 26.7%
   * - M8
     - 1.6 / 1.6 / 21.6
     - 2.0 / 1.2 / 10.8
     - 32.1%
     - 67.2%
   * - M9
     - 1.6 / 1.6 / 21.6
     - 6.4 / 1.6 / 21.6
     - 30.0%
     - 74.7%

The share counts a track as taken where a signal wire on it would be closer
to a strap than the spacing rule allows. M8 and M9 carry no signals. The
extra M7 straps are vertical, and F17's global route used 7.2% of M7 while
its overflow is horizontal, in the north and south channels. The feed
points keep their pitch (21.6 um in x, 50 um in y) and stay at the centres
of the M9 straps, which moved (VDD from x = 7.2 to 12.0).

G1 ran the top's stages 1_floorplan to 9_eco with this grid, on four
threads. Sign-off's drop check cannot run on the placed DEF, because its
extraction needs routed nets. I11 took F17's routed DEF with its supply
wiring replaced by G1's grid. The partitions' own sign-off runs are not in
the build folder of these runs, so the sign-off configuration of I11 and I12
set ``macro_mw`` to S7's figures (58.11 mW for each pair, 36.30 mW for the
parity partition). Without them the partitions count 0 mW. Sign-off draws
each feed as a square of the M9 strap's width, so it reads a little lower
than the quick runs, which used 1.6 um squares. Both sign-off checks failed
only on the pending row of the drop, which has now been removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - How measured
     - VDD
     - VSS
   * - S7
     - F17, routed
     - sign-off
     - 3.73% (26.1 mV, u_pair2)
     - 3.87% (27.1 mV, u_pair0)
   * - I10
     - F17's routes with G1's grid
     - signoff's script in OpenROAD
     - 1.34% (9.4 mV, u_pair3)
     - 1.48% (10.4 mV, u_pair2)
   * - I11
     - F17's routes with G1's grid
     - sign-off, drop check only
     - 1.27% (8.9 mV, u_pair3)
     - 1.40% (9.8 mV, u_pair0)
   * - I12
     - G1, routed
     - sign-off, drop check only
     - 1.27% (8.9 mV, u_pair3)
     - 1.40% (9.8 mV, u_pair0)

Route markers
-------------

G1's detailed route ends with 14,359 markers against F17's 8,204. Of
these, 11,912 are V6 cut spacing (5,956 in F17), and 11,904 of them lie in
the top's two M6 bands. They sit at the M7 crossings of the top's own M6
straps in the band over the partitions, where the grid puts two 1 x 2 cut
vias (0.048 um tall) at the strap's edges instead of one 3 x 2 array. The
count follows the number of M7 straps, so it doubled. The other markers are
about as in F17. The flow of G1 predates ``drop_nested_supply_vias``, which
removes those vias. I13 rebuilt the grid on F17's placed top with that flow
and this grid: 5,952 nested vias were removed, one such via is left, and
the drop is unchanged (1.34% on VDD, 1.48% on VSS in the quick recipe).
No route was run on that combination.

Global route gives M7 15% less capacity (2,422,750 against 2,856,510) and
uses 7.3% of it. The worst spot, at the column's north-east corner, went
from 159% to 186% (horizontal), with 111 edges short of tracks (80 in F17).
Placement changed too, because G1 ran on four threads, so the grid's part
in that was not separated.

Not checked
-----------

The partitions' own drop and the sum over both levels (the project's
``ir_sum`` check) were not rerun. With the pair's 0.42% and the parity
partition's 0.67% from S5, S3 and S6, the sums come to about 1.8% on VDD and
2.2% on VSS against 3%. G1's timing and the rest of its sign-off were not
judged here.
