The top's routes at the column's corners (run E1)
==================================================

In F17 the top's global route left 80 gcell edges short of tracks, with the
worst spot at 159% on the column's north-east corner, and detailed route
stopped after five passes with 8,204 markers. E1 finds why the channels
beside the column fill up while the M6 band over each pair row stays nearly
empty, and changes where the column's outgoing wires start.

Cause
-----

Every long wire from the column is repeated about every 100 um, and its
first repeater is a free cell. The column is an exclusive fence, so
legalization puts that repeater into the channel right at the column's
corner. In F17 the north channel holds 429 such first repeaters within 60 um
of the column (x 36 to 96) and the south channel 345. Their drivers sit at
y 230 to 278 in the north and y 10 to 100 in the south, and the next
repeater lies at x 100 to 160. The partitions' command, key, entry and result
pins are on the pairs' north edges, which face the die edges, so the next
hop also ends in a channel.

A first hop from the column to the corner of the channel is therefore 10 to
60 um long, and both of its ends are in or next to the channel. Through the
band it would run down the column, east in the band and back up on M7 over
the partition, which adds twice the height between the driver and the band.
Global route keeps such wires in the channel, so the band stays nearly
empty. With the channels' M2, M4 and M6 counted at half (F17), it took that
detour for 291 wires in the north, and the detours met on the column's last
vertical tracks and on the first M7 tracks over ``u_pair0``. That is the 159%
spot at (36.5, 265.6). The wires that cross the column's east edge in F17's
guides show the split (long horizontal guides, one net counted once per
region):

.. list-table::
   :header-rows: 1

   * - Region at x 36.288
     - F17
     - E1
   * - north channel
     - 407
     - 258
   * - band over the north row
     - 291
     - 397
   * - middle channel
     - 340
     - 368
   * - band over the south row
     - 261
     - 377
   * - south channel
     - 364
     - 174

Fix
---

In ``7_groute``, before global route, each repeater in the north or south
channel within ``band_exit_reach`` (60 um) of the column's east edge whose
input comes from a cell of the fence and whose loads all lie outside it
joins the fence. It is placed at the column's east edge, at the height of
the nearer band, and the repeaters of one band are spread over its 33 um.
In F17's database that moves 761 repeaters. From the band's height the band
and the channel are equally short ways to the next repeater, so global route
shares the wires between them by itself and the channel adjustment is
dropped. Both bands are now used over their whole height.

The route then ended with 5,978 cut spacing faults on V6, and F17 had 5,956.
They are supply vias in the bands. Where the top's M6 straps cross the band,
pdngen places two one-row M6 to M7 vias on the strap's edges next to the
strap's own 3 x 2 via, 0.008 um from its cuts. The top's grid now drops every
supply via that lies inside a larger one of its net on the same layers
(``drop_nested_supply_vias``), which removes 2,976 vias and keeps the 3 x 2
ones.

Results
-------

E1 is global and detailed route from F17's ``6_cts`` database at 4 threads,
with the flow's own report after ``8_route``:

.. list-table::
   :header-rows: 1

   * - Figure
     - F17
     - E1
   * - gcell edges short of tracks
     - 80
     - 0
   * - tracks over 115%
     - 16,543
     - 6,612
   * - worst spot
     - 159% at (36.5, 265.6)
     - 154% at (44.5, 55.9)
   * - largest overflow of one gcell (tracks)
     - 44
     - 7
   * - router passes
     - 5
     - 4
   * - router markers
     - 8,204
     - 657
   * - shorts
     - 765
     - 141
   * - setup WNS / TNS (ps)
     - -430.8 / -162,608
     - -392.2 / -151,702
   * - hold (ps)
     - -31.5
     - -40.7

.. code-block:: text

   [INFO GRT-9011] Tightest area (44.5, 55.9) (46.7, 58.1) um: 154% of what detailed routing can fill; 6.4% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 657.
   [WARNING DRT-9910] 657 violations are left after 4 rounds; this call does not close the route.

The 657 markers are 201 end-of-line keep-out, 84 end-of-line spacing, 141
metal spacing, 141 shorts, 59 cut spacing, 14 corner spacing, 14 opens and 3
cut shorts. They lie in four places:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Kind
   * - column, x 18 to 36, y 228 to 240
     - about 270
     - M2 to M4 end of line and shorts among the column's own nets
   * - column's north-east corner, x 30 to 36, y 264 to 280
     - about 90
     - as above
   * - partitions' M5 pins, y 267.8 and 10.8
     - 101
     - M5 spacing to the abstract's obstruction beside the pin
   * - entries of the bands, x 36 to 42
     - about 120
     - M6 shorts and end of line

The first place lies under the reserved M6 band at y 225.4 to 236.4, where
the column has no M6, and the wires from the drivers down to their exit
repeaters pass its densest rows. The pin markers were in F17 too (107). The
router reaches the pin with an M4 via at the edge, and the via's M5 pad comes
too close to the obstruction that the abstract draws around the pin. The
router stops because these markers sit at fixed shapes (DRT-9984).

The whole top flow with this change, from ``1_floorplan`` at 4 threads, gave
a different placement (the flow is pinned at 8). It reached 0 edges short of
tracks, 643 markers after five passes and setup -352.7 ps, hold -51.8 ps.

Not kept
--------

.. list-table::
   :header-rows: 1

   * - Try
     - Global route
     - Detailed route
   * - channels at 0.3 with the exit repeaters
     - 0 short, 160%
     - not run
   * - exit repeaters at their driver's x
     - 0 short, 152%
     - 862 markers, 639 in the column
   * - only exit repeaters with the driver within 30, 40 or 50 um of the band
     - 244, 20 and 0 edges short
     - not run
   * - column M2 and M3 at 0.3 under the north reserved band
     - 0 short, 160%
     - 892 markers
   * - M3 and M4 closed along the partitions' M5 pin edges
     - 0 short, 160%
     - 944 markers, new M6 shorts at the pins

Open
----

The routed design was not repaired (``9_eco``) and had no sign-off run, so
static drop after the via removal is unchecked. The change was not combined
with the hand-built clock trunk that now runs along the north channel. The
pin markers need the partitions' abstracts to leave room round their M5 pins.
