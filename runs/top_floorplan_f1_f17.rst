New floorplan and the top's routes (runs F1 to F17)
====================================================

T1 had shown that the top could not leave its west column: 3,537 nets against
1,414 tracks at the column's east edge (review finding R9). These runs build
the floorplan that the plan had proposed and take the top through global
route.

F1: wider channels, a wider band, a wider parity partition
----------------------------------------------------------

The die went from 530.064 x 270 to 560.304 x 278.64 um. The north, middle and
south channels are 10.8 um each, the column 36.288 um, the parity partition
80.352 um wide (71.1% utilization in Q5, 54.7% now), and the top's M6 band
over each pair row 33.12 um instead of 6.4 um. The partitions' test-mode input
hold budget now equals the functional one (20 ps), since the same registers
drive those pins on the same tree in every mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - Hold (ps)
     - Note
   * - bank_pair
     - 8_route
     - -20.2
     - +7.1
     - one flag path from an SRAM; -103.8 at global route
   * - parity_bank
     - 8_route
     - +4.0
     - +5.1
     - first global route 63 tracks over on 58 edges, none short
   * - bank_group
     - 7_groute
     - failed
     -
     - GRT-1285: 3,551 nets across the partitions' area, 2,138 tracks

The pair lost 60% of its free M6 over the SRAM row to the band, and its bus
and flag wires now take longer ways round (-104 ps at global route against
-40 ps before). The top still failed.

F2: the band was closed in the partitions' abstracts
----------------------------------------------------

The pair's LEF covered M6 whole. The partition floorplan puts an obstruction
on every M6 band, the top's own included, so that the partition routes
nothing there, and the abstract kept it. The top had therefore never seen its
band, in T1 either. ``flow/stages/views.tcl`` now removes the partition's
keep-out over the top band before it writes the abstract, and fails if it
finds a different number of them than the plan has bands. With the band open
the limit moved to the column's own edge: 2,615 nets against 1,840 tracks.

F3 to F5: repeaters of the column's own nets
--------------------------------------------

Of the nets that crossed the column's east edge in F2, 1,660 signals crossed
once and one crossed 387 times: the repeater tree of ``scan_en``, whose
buffers the placer had spread over the channels, because repair buffers join
no fence. A first fix (F4) put every repeater into the fence whose loads all
lay in it. That also pulled whole repeater chains of the flags into the
column, and setup fell to -522 ps after the tree. F5 fences a repeater only
when the signal it repeats starts in the column and every end it reaches lies
there too. Its first global route passed (139% at the worst spot, no edge
short of tracks), but the route after setup repair stopped with GRT-0232.

F5 also brought in a stage ``9_eco``: repair on the routed design, timed on
its own extraction, that moves only new and resized cells. It took the pair
from -20.2 to +4.9 ps (one buffer, seven resized cells) with no DRC marker.

F6: flags on the pair's south edge (not kept)
---------------------------------------------

Moving the pair's flag pins to its south edge, to bring every flag into the
middle channel, cost the pair 57 ps on its flag outputs after the tree. The
pins went back to the north edge.

F7: the top's clock off M2 and M3
---------------------------------

After F5's global route, hold at the top was -152 ps: two neighbouring
registers in the column had clock arrivals of 622 and 851 ps, because the
clock wires took M2 and M3 round the crowded column. Clock nets at the top
now route on M4 to M7 only. Hold at global route went to -26.6 ps, and the
first route passed again (179% at the worst spot, 3 edges short). Setup repair
on the global routes then added enough repeaters to overflow the channels
again (8,329 edges short after it), and detailed route stopped with DRT-0073:
603 pins of the mirrored pairs had no access point.

F8: mirrored copies on the top's tracks
---------------------------------------

The partitions' M4 and M5 pins sit on their own tracks, with an offset of
0.012 um on a 0.048 um pitch. A copy mirrored about a vertical axis puts them
0.024 um off the top's tracks, and one mirrored about a horizontal axis does
the same to the M4 pins. ``u_pair1`` and ``u_pair3`` now stand 0.024 um further
east, and ``u_pair2`` and ``u_pair3`` 0.024 um further north, and the top keeps
the south row's reserved M6 bands for both positions. The parity
partition's bus pins were already rounded onto these positions. Setup repair
at global route is turned off at the top, so that the route stays legal and
the repair waits for ``9_eco`` on the routed design.

F9: supply straps through the band
----------------------------------

The first whole sign-off of the new parity partition (S1, not kept) passed
setup, hold and slew in every mode, but failed static drop: 1.02% on VDD and
1.91% on VSS against 1%, at cells under the band, 17 um from the nearest M6
supply pin. Each partition now keeps one VDD and VSS strap pair through the
middle of the top's band (a 1.92 um gap in its keep-out), and the top's
abstract keeps that pair closed. In F9 the partitions routed with setup
+39.5 ps (pair) and +9.3 ps (parity) and hold +4.3 and +6.6 ps, and both
sign-off runs S2 and S3 pass static drop (0.48% in the pair).

F10 to F13: the top through detailed route
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (ps)
     - First global route
     - Result
   * - F9
     - none
     - WNS -160.8, hold -3.4
     - passed
     - hold -196 ps at global route, hold repair overflowed the channels
   * - F10
     - tree buffers every 60 um, useful skew 150 ps, no repair at global
       route but for slew and length
     - WNS -78.2, hold -139.9
     - 146%, 4 edges short
     - slew repair took the column's corner to 364%; detailed route stalled
       near 100,000 markers and was stopped
   * - F11
     - first tree buffer forced into the west channel, trees only on the
       listed nets
     - gated branches got no tree (1,411 ps slew)
     - 355%
     - stopped
   * - F12, F13
     - no repair at global route, no wider rule on clock nets, tree buffers
       every 60 um
     - WNS -98.1, hold +3.8; -417.8 and -17.2 on the first global route
     - 403% at the column's corner, 1,097 edges short
     - detailed route 49,094 markers after its first pass, 19,196 after
       seven; F13 stops after twelve passes

Global route sends the north row's wires along the north channel (10.8 um,
about 550 usable tracks against 600 signals at its west end) and hardly uses
the band over ``u_pair0``: the F12 guides hold 223 M6 pieces in the band over
``u_pair0`` against 10,585 in the north channel beside it. The band is open in
the abstract (checked in the LEF), so the router's choice is not yet
understood.

F14 to F16: extraction, repair and the first routed layout
----------------------------------------------------------

F13's extraction stopped on the route's shorts (RCX-0577). The top's stages
now extract despite shorts and opens, so that its timing can be reported.
F14 repaired the routed design in rounds: after ten rounds in half an hour
setup had gone from -268.0 to -252.1 ps, with every round's route again near
20,000 markers, and it was stopped. F15 is F14's route saved without repair:
setup -268.0 ps (TNS -144,180 ps) and hold -25.1 ps in the flow's report,
20,061 router markers. The first whole sign-off run of the top, S4, was made
on it.

F16 lowered the north and south channels' capacity by 70% on M2 to M6 in
global route, so that wires would take the band. A scratch global route with
this on the north channel alone had put four times as many M6 guides into
the band over ``u_pair0`` (933 against 223), but with both channels the
detailed route rose to 470,870 markers on its second pass, and the run was
stopped. It is not kept.

F17: the channels' horizontal layers at half
--------------------------------------------

A scratch global route on F15's placement with only M2, M4 and M6 of the
north and south channels counted at half their tracks, and the vertical
layers left alone, took the worst spot from 403% to 159% and the edges short
of tracks from 1,097 to 80, and put about four times as many M6 guides into
the band over ``u_pair0`` (841 against 223). F17 routes the top so. Its
detailed route fell from 29,573 markers after the first pass to 2,986 after
the fourth, and then stopped at 8,204 after the fifth (DRT-9910), against
20,061 in F15. Shorts fell from 5,794 to 765; most of what is left is via
spacing (6,086). Setup got worse, because the wires into the band are longer:

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Shorts
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - F15
     - 20,061
     - 5,794
     - -269.8 (1,784 endpoints)
     - -48.1 (273 endpoints)
   * - F17
     - 8,204
     - 765
     - -432.5 (1,856 endpoints)
     - -51.8 (208 endpoints)

Slacks are the project's flat timing on the flow's own extraction. F17 is
the top's layout of this pass, because a legal route comes before timing,
and its timing misses have causes of their own (see below).

S4: the top's whole sign-off run on F15
---------------------------------------

The run fails, as expected of this layout. Routing finds 7 open nets and
thousands of spacing and short markers, nearly all in the two channels
beside the column. The sign-off extraction writes a net without connections
for an open net, and the timer stops on that file (STA-1670), so slack,
clocks, electrical, power, IR and the constraint checks cannot run. The
bench, coverage and mutant checks are open on the failing latency case, and
the gate-level runs fail that case exactly as the RTL does. Size, structure,
design, placement, grid, macros and rtl pass. The project's own flat timing
on the flow's extraction reads setup -269.8 ps at SS (1,784 endpoints) and
hold -48.1 ps at FF (273 endpoints), the scan shift simulation passes on all
24 chains, and the clock report gives 605 to 835 ps of insertion delay at SS.

S6: the top's whole sign-off run on F17
---------------------------------------

On F17 the sign-off extraction reads, so every check runs. The run fails
on the route (routing, DRC, 209 shorts in LVS) and on timing:

.. code-block:: text

   fail setup/func/SS: -0.43264 ns (at least 0), u_commands.row_entry[25]$_DFF_P_/QN to
        u_pair1/write_entry[25]; 1568 of 14817 endpoints miss, by 151.4 ns in all
   fail hold/func/FF: -0.06327 ns (at least 0), lookup0_key[57] to u_front0.accept_key[57]$_DFF_P_/D;
        315 of 14807 endpoints miss, by 5.785 ns in all
   fail slew/func/SS: 131 pins over; worst _30742_/B1 0.5825 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.056231 ns (at most 0.05), u_commands.pair_lookup_bank[5]$_DFF_P_/CLK
   fail drop/VDD: 3.7301 % (at most 2), 26.1 mV at u_pair2 (141.264, 72.487)
   fail drop/VSS: 3.8676 % (at most 2), 27.1 mV at u_pair0 (141.264, 206.244)
   fail reset/rst_n: rst_n reaches u_pair0.rst_n, which is no flip-flop, ...

The drop is worst at the partitions' one strap pair in the middle of the
top's band, which the top feeds from its M7 straps alone. The reset crossing
comes from synthesis, which folds the test-mode bypass of the partitions'
reset (``test_mode ? rst_n : the distribution register``) into an OA222, so
that in the netlist the raw reset reaches the partitions' reset pins. Size,
structure, design, equivalence, placement, grid, macros, rtl, the power
estimate and the SDC checks pass, and the bench, coverage, mutant and
gate-level checks are open on the failing latency case. S7 repeated the run
on the same layout with every miss in the pending list, and ended OPEN with
16 checks passed.

Not yet known
-------------

Why global route leaves the band nearly empty while the channels overflow
is not understood. The band is open in the abstracts, and a lower channel
capacity does push wires into it, so the band is reachable. Scratch global
routes on F15's placement, with only the channels' horizontal layers counted
down:

.. list-table::
   :header-rows: 1

   * - Share of tracks counted off
     - Worst spot
     - Edges short of tracks
     - M6 guides in the band over ``u_pair0``
   * - none (F15)
     - 403% at the column's corner
     - 1,097
     - 223
   * - 0.3
     - 178% at the south band's lower edge
     - 76
     - 915
   * - 0.5 (F17)
     - 159% at the column's corner
     - 80
     - 841
   * - 0.7
     - 408% at the column's corner
     - 55,222
     - 26
 The top's setup
misses have two causes. The key and entry buses to the far pairs run about
450 um, and the flags from the far pairs pass about 690 ps of scheduler logic
before the repair records. The second needs an RTL change.
