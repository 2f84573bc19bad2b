Slew at the far ends of the exit wires: runs F54 and R35 to R37
===============================================================

The layouts of the RTL of 0587330, F53 (base top) and R34 (final top), met
setup and hold at sign-off and in flat timing, but two listed classes were
worse than the bar of the layouts before the flagged-stream rules (F45 and
R23): F53's slew, 97 pins over the 320 ps limit up to 620 ps (S98; F45: 36
pins, 563 ps), and R34's failing routing rule items, 15 (S90; R23: 12).

Cause of F53's slew misses
--------------------------

S98's slew report lists 98 pins. Most are inputs of repair buffers at the
far ends of exit wires, which run from the column's east edge down or up
the column and then along the south or north channel: 220 to 350 um of
route from one BUFx12f. The rest are loads of weak drivers in the column
(INVx1 cells and scan flops on 30 to 110 um of route). The routed repair
that closed F53's setup leaves out repair_design (``tools/pnr_extras.tcl``),
so nothing after routing resized those drivers or split those wires.

Trials on F53's routed database
-------------------------------

Each trial loaded F53's routed database and its extracted parasitics into
the place and route tool, changed the netlist, routed the changed nets
again and read the flow's slew report and the router's count of markers.
None of them is a run of its own; the step that went in is the last row.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins over 288 ps in the flow
     - Setup in the flow (ps)
     - Router markers (F53: 161)
   * - repair_design on the nets over the limit alone, small buffers allowed
     - not kept
     - -187
     - not kept
   * - the same with BUFx12f and larger only
     - not kept
     - not kept
     - 749
   * - drivers of the pins over the limit to the SLVT cell of their footprint only
     - 60
     - +10.2
     - 161 (no wire moved)
   * - SLVT drivers, then BUFx12f repeaters at most 100 um apart along the column and the channel on nets of 150 um or more
     - 3 of 120
     - +10.2
     - 164
   * - the same, and the last INVx1 drivers sized up
     - 0
     - not kept
     - 784

repair_design inserted 153 to 167 buffers at the wires' Steiner points, many
of them over the partitions, which legalization moved far away. The
repeaters of the fourth row stand where the wire goes anyway, in the column
and then in the channel, so only their nets route again. The column has no
room for larger cells in place of its INVx1 drivers: legalization moved
their neighbours and the router ended with 784 markers. The fourth row went
into the routed stage as its last step (``flow/bank_group/eco.tcl``; doc/plan.rst,
Long wires). It sets a slew limit of 288 ps (10% of the limit in hand, since
the flow reads these pins 10 to 25 ps better than sign-off) for itself and
puts back 320 ps at its end.

Layouts
-------

The machine's build folder started empty, so make laid out every level
again from the committed scripts. The partitions' layouts are the same as
before (the partitions' runs below repeat the figures of S94 to S97). Both
tops re-ran to GDS; for the tops only the routed stage differs from F53
and R34.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed stage
     - Setup in the flow (ps)
     - Hold in the flow (ps)
     - Router markers at the end
     - Routed DEF
   * - F54 (base)
     - 177 pins over 288 ps, 66 drivers to SLVT, 63 pins left; 36 nets of 150 um or more among them, 45 repeaters, 2 nets left with a repeater point in a partition
     - +10.4
     - +14.8
     - 147 (F53: 161)
     - 8aad4859...
   * - R35 (final)
     - 135 pins over 288 ps, 37 drivers to SLVT, 52 pins left; 44 nets of 150 um or more among them, 43 repeaters
     - +10.1
     - +14.9
     - 153
     - 3f204c11...
   * - R36 (final, not kept)
     - R35's step after a placement that holds the column's cells round the registers' clock tap to half the area
     - -16.6 (TNS -463)
     - +11.9
     - 176
     - not kept
   * - R37 (final, not kept)
     - R35's step after a clock tree stage whose last legalization keeps one free site on each side of the 2,611 cells round the registers' clock tap
     - -14.6 (TNS -37)
     - +9.0
     - 175
     - not kept

R36 tried the final's densest spot. In R34 the repair after the clock tree
took the cell area round the registers' clock tap at (22, 235) um from 55
to 75% after placement to 92 to 100% in 6 um windows between x 18 and
30 um and y 222 and 234 um, and 6 of R34's 15 failing routing items lay
there. R36 put a blockage of 50% density on x 12 to 32 um, y 214 to 242 um
during global placement. The window's cells spread (about 30% of its
area after placement), but setup missed by 16.6 ps in the flow and the
router ended with more markers, so R36 is not kept; its worst paths were
not read. R37 left placement as R35's and
spread only the window's cells, by one free site on each side of each cell
in the legalization after the repair that follows the clock tree (x 16 to
32 um, y 218 to 238 um). Setup at that stage read -26.9 ps against R35's
-23.2 ps, the routed stage ended at -14.6 ps, and the router again ended
with more markers (175), so R37 is not kept either. Routing alone on R37
(S107) read 17 failing items, with 40 of its 83 marker lines in the same
spot (R35: 23 of 58), so spreading the spot's cells did not clear it: the
items there follow the wires through the spot more than its cells. R36 was
not signed off. R35's global route (the congestion report of the
global route stage) marks 414 of its 3,782 congested gcell edges in the
column between y 222 and 240 um, 327 of them vertical, that is, wires that
run along the column through the spot. The trials' settings files are
``runs/trials/r36_column_density.tcl`` and
``runs/trials/r37_column_padding.tcl``, which make does not read.

Sign-off
--------

S99 to S102 signed off the partitions' layouts again on this machine,
since the top's levels check reads their runs: S99 ``bank_pair`` PASS
(+33.8 ps setup, +7.7 ps hold), S100 ``parity_bank`` PASS (+18.0, +5.9),
S101 final ``bank_pair`` PASS (+33.8, +7.7), S102 final ``parity_bank``
OPEN on the listed VSS drop, 1.71% (+22.2, +8.1); the record check of each
passes against ``runs/signoff.csv``. S103 and S104 ran routing and
electrical alone on F54 and R35, and S105 and S106 are the whole runs, with
``--record``: both OPEN on routing, DRC, LVS and slew, all listed, and the
final also on levels (the parity partition's listed drop). Mutants pass on
both (28 and 27 of 30), and power reads 291.8 and 293.2 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - F45
     - F53 (S98)
     - F54 (S105)
     - R23
     - R34 (S90)
     - R35 (S106)
   * - Pins over the slew limit at SS, worst slew
     - 36, 563 ps
     - 97, 620 ps
     - 2, 338 ps
     - 51, 519 ps
     - 37, 437 ps
     - 2, 347 ps
   * - Failing routing rule items
     - 20
     - 19
     - 14
     - 12
     - 15
     - 18 (over)
   * - DRC markers in the GDS
     - 9
     - 8
     - 6
     - 14
     - 2
     - 4
   * - LVS shorts
     - 33
     - 15
     - 13
     - 18
     - 10
     - 14
   * - Top M6 shapes over the partitions' rims
     - 22
     - 18
     - 15, and 3 in a reserved band
     - 16
     - 8
     - 12

The pins still over the slew limit are on nets that the step leaves. In
F54: ``load_slew8599/A`` (338 ps), a repair buffer at the end of 199 um of
route from ``u_pair0/bank_flags[1]`` on the pair's north edge, whose
repeater point falls inside the pair, and ``rebuffer4391/A`` (334 ps) at
the end of 112 um from an INVx1 (already SLVT), a net shorter than the
step's 150 um. In R35: ``load_slew9196/A`` (347 ps) and the pair's pin
``u_pair0/result_action[3]`` (332 ps) that drives it, 87 um apart
(Manhattan) and 182 um of route, which the step does not split since its
far load lies within 100 um.

The final's routing items: 24 of the 58 marker lines of S106 lie in the
column between x 12 and 34 um and y 228 and 237 um, the spot that R36 and
R37 tried (V3 cut spacing, M2 to M4 end-of-line rules), 20 at the column's
east edge near y 133 to 145 um, and the other 14 at the south channel's
edge along ``u_pair3`` and ``u_pair2`` (y 10.8 to 10.9 um) and at
``u_pair2``'s west rim (x 36.3 um, y 33.7 um). R34's items lay near y 144 to 146 and 228 to 237 um
and at ``u_pair3``'s south edge; R35 adds markers near y 133 to 134 um at
the column's east edge. None of the 58 lines names a net of the step's
repeaters (their input and output nets, 86 in R35); in F54 one of 47 does
(an M6 short at the column's east edge, y 222 um).

Timing: S105 reads F54 at +26.6 ps setup and +13.4 ps hold, S106
reads R35 at +19.9 ps and +13.7 ps. Flat timing (``make flat-timing``,
``make final-flat-timing``): F54 setup +10.4 ps at SS, hold +6.6 ps at FF;
R35 setup +10.1 ps, hold +7.5 ps, in every mode. Scan shift passes all 24
chains of both tops.
