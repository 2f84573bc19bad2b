Final revision layouts, runs R1 to R10
======================================

The final revision adds the scrubber (eco/scrubber_rtl.patch) to the frozen
RTL and is laid out in ``build/final`` from the base revision's floorplan,
pin, macro and grid files, by the same stage scripts. Its only own setting
is ``eco/final_flow.tcl``. Every run here was made from an empty
``build/final`` at 8 threads, beside the base revision's F31.

bank_pair (R1)
--------------

The patch leaves ``bank_pair`` unchanged, and the final revision rebuilds it
with the same scripts. Its netlist and routed DEF have the same MD5 as the
base's, and ``strmcmp`` finds the two GDS files equal (they differ only in
the GDS time stamps).

parity_bank (R2)
----------------

The scrubber's parity repair writes ``write_entry`` into one way of the
parity macros, so each way's write data gets a third input (510 cells in the
plan). The first layout with the base's settings went wrong at one place.
Global placement put 1,061 cells into the mouth of the strip east of way 1
(x 62 to 80 um, y 150 to 172 um, below the macro and beside the east pins),
where the base has 573. Global route left 16 gcell edges short of tracks
there (the base none), and the detailed route ended with 9 shorts on M6 at
the macro's east edge, so the extraction refused the layout:

::

   [INFO GRT-9038] Overflow: 145 tracks on 137 gcell edges, 16 edges short of tracks.
   Violations left: 9 Short on M6.
   [ERROR RCX-0577] 17 faults of the layout; no parasitics are kept.

A lower placement density everywhere (0.45 against 0.55) spread the wires
and made it worse, with 68 edges short. ``eco/final_flow.tcl`` instead holds
the mouth to a cell density of 35% during global placement, about what the
base has there, and takes the blockage away before legalization. Global route
then leaves 5 edges short, and the detailed route ends clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Router markers
     - Routed WNS / hold (flow)
   * - base (F31)
     - density 0.55
     - 0 edges short
     - 0
     - +9.3 / +6.6
   * - R2a
     - density 0.55
     - 16 edges short
     - 9 shorts, no extraction
     - not run
   * - R2b
     - density 0.45
     - 68 edges short
     - stopped
     - not run
   * - R2
     - 0.55, mouth held to 35%
     - 5 edges short
     - 0
     - +8.6 / +8.7

bank_group (R3)
---------------

The final top adds 3,341 synthesized cells to the column (22,085 against
18,744, 17.8%; the plan estimated 3,130). From placement on, the top reads
worse than the base at every stage, and the repair on the routed design did
not recover it:

.. list-table::
   :header-rows: 1

   * - Stage, flow's WNS at SS (ps)
     - Base (F31)
     - Final (R3)
   * - detailed placement
     - +9.5
     - -10.7
   * - clock tree
     - -11.3
     - -93.4
   * - global route, after sizing
     - -83.7
     - -279.9
   * - detailed route
     - -44.1
     - -82.4
   * - repair on the routed design
     - +2.8
     - -148.6

After the tree, the worst paths run from ``u_pair2`` and ``u_pair3`` into
the column's front-end skid registers and to the scan outputs. After the
routed repair they are the key and entry buses from ``u_commands`` to the far
pairs, with 15 repeaters, and the launch clock reaches ``u_commands`` 244 ps
after the clock reaches the pair's pin. One round of the routed repair's
route had 6,400 markers, the repair ended with 176, and its slack was worse
than the one it started from. No further run of the
final top was made, so its setup miss is open (see the sign-off record and
the pending list).

Closure attempts, runs R4 to R7
-------------------------------

Parity partition, static drop (R4, R5). The drop of S25 was read against
the base's layout by instance. The strip between the upper macros, under
the top's M6 band (x 21.6 to 59.3 um, y 195 to 229.3 um), has the same cell
density in both (0.39 final, 0.44 base) and the partition's power is the
same (36.4 mW against 36.3), but the cells there drew 2.19 mW against
1.04 mW: 902 of the busiest registers (``key_line``, 1.43 mW) sat in the
strip, against 262 in the base. Two layouts held the strip's density during
global placement beside the mouth, so that its cells and their current move
to rows under the straps:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip held to
     - Strip density after placement
     - Global route
     - Detailed route
   * - R2
     - not held
     - 0.39
     - 0 edges short, -56.2 ps after sizing
     - 0 markers
   * - R4
     - 15%
     - 0.06
     - 0 edges short, +2.4 ps after sizing
     - 58 markers, 31 M6 shorts at the macros' outer edges; no extraction
   * - R5
     - 25%
     - 0.06
     - -75.6 ps after sizing
     - 27 markers, 23 M6 shorts at the lower macros' outer edges; no extraction

Both emptied the strip, and the cells that left it crowded the rows between
the macros and the partition's edges, where the route then failed on M6.
Neither layout can be signed off, so the final parity partition stays at R2
and its static drop stays open. R2 was then rebuilt from the committed
files: its routed database and views came out identical to R2's, so S25
still holds for it.

Top, scrubber outside the column's fence (R6). The scrubber's registers
and the gates that feed only them (1,637 cells, 260 um2) were left out of
the column's fence, to bring the column's density back towards the base's.
The placer put them in the middle and north channels, and the scrubber's
128-bit entry to the command registers became the worst path: -91.8 ps at
detailed placement against R3's -10.7 ps. The run was stopped after the
tree, and the fence stays as in the base.

Top, repair on the routed design without repair_design (R7). In R3, every
round of the routed repair began with repair_design, which inserted 1,500 to
2,600 buffers into the routed top; rounds whose routes kept up to 6,400
markers were kept because they lowered the count of pins near the slew
limit, while setup went from -83.9 ps to -148.6 ps. R7 repeats R3 with the
routed repair told to skip repair_design and to take any gain on a narrow
miss (``tools/final_pnr_extras.tcl``).

Both rounds of R7's repair were taken back (the first lost total slack, the
second reached -68.0 ps but left 267 markers against 173), so R7 keeps the
routed design: -83.9 ps in the flow against R3's -148.6 ps, hold +8.6 ps,
the route's 176 markers. Its sign-off run S28 reads -68.7 ps at SS on 492
endpoints (12.05 ns in all) against S26's -150.8 ps on 499, and hold
-0.02 ps at FF on one endpoint (``lookup0_key[45]`` into the front end's
pin register) against -1.1 ps on two:

::

   fail setup/func/SS: -0.06869 ns (at least 0), u_pair1/direct_flag[1] to u_front0.g_skid[0].u_skid_gate.u_icg/ENA; 492 of 16267 endpoints miss, by 12.05 ns in all
   fail hold/func/FF: -2.2e-05 ns (at least 0), lookup0_key[45] to u_front0.accept_key[45]$_DFF_P_/D; 1 of 16258 endpoints miss

The worst paths are now the far pairs' flags into the front ends' skid
registers and clock gates, and the pairs' results into the result merge.
On the flag path the final netlist has about 100 ps more logic after the
flag's wire than the base's (430 ps against 332 ps from the first gate to the
skid gate's enable, 6_cts of R3 and F31); at detailed placement, with ideal
clocks, that path reads -10.7 ps in R3 and over +78 ps in F31. In the RTL
the flags still only pick among candidate commands formed from registers;
the scrubber's requests join one candidate (the normal slot) ahead of that
choice. The extra logic after the flag therefore comes from how synthesis
built the larger scheduler, not from a longer chain in the RTL. No run
tried to change it.

Closure attempts, runs R8 and R9
--------------------------------

Top, synthesis told of the flags' wire (R8). Synthesis reads the pairs'
slow views with ideal clocks and estimates wires by fan-out, so it saw the
far pairs' flags 6 to 8 ps after the clock, where the layout has them at the
column about 385 ps after the pair's clock pin. With that much apparent slack
it built the flag's cone for area: 430 ps from the flag to the front end's
skid gate at synthesis, the same path that took 430 ps of logic in R3's
layout. ``eco/final_synth.sdc`` bounds every path through the flags of
``u_pair1`` and ``u_pair3`` to 440 ps, for synthesis alone (the layout flow
and sign-off read only ``constraints/bank_group.sdc``). Trial syntheses at
370, 400, 440 and 600 ps gave:

.. list-table::
   :header-rows: 1

   * - Bound (ps)
     - Flag to skid gate at synthesis (ps)
     - Worst slack at synthesis (ps)
     - TNS at synthesis (ps)
   * - none (R3)
     - 430
     - -138.9
     - -76,275
   * - 600
     - 430
     - -130.4
     - -77,017
   * - 440 (R8)
     - 272
     - -125.3
     - -56,545
   * - 400
     - 269
     - -178.3
     - -125,977
   * - 370
     - 255
     - -213.0
     - -171,037

The routed repair's hold margin was also raised to 15 ps for the final top
(``tools/final_pnr_extras.tcl``), because R7's input-port pin registers read
+8.6 ps in the flow and -5.1 ps in flat timing. Both changes went into one
run, R8, built from R2's and R1's views at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage, flow's worst slack at SS (ps)
     - Base (F31)
     - R3
     - R8
   * - detailed placement
     - +9.5
     - -10.7
     - +15.5
   * - clock tree
     - -11.3
     - -93.4
     - -23.2 (scan ports only)
   * - global route, after sizing
     - -83.7
     - -279.9
     - -50.3
   * - detailed route
     - -44.1
     - -82.4
     - -21.5
   * - repair on the routed design
     - +2.8
     - -148.6 (R7: -83.9)
     - +5.3, hold +10.8

After the tree only scan ports miss in the flow's view, and every functional
endpoint has at least +14 ps. Global route left no gcell edge short of
tracks. The route ended with 220 markers after the routed repair (R7: 176).
Flat timing on R8 (``make final-flat-timing``) reads -9.9 ps of setup at SS
on two scan-in paths into ``u_pair0`` in the functional mode (R7: -81.5 ps
on 618 endpoints) and +8.7 ps of hold at FF (R7: -5.1 ps on 8 endpoints).

Parity partition, busy registers traded out of the strip (R9). A third try
at the static drop of S25 left the strip's density alone and instead swapped
each key line register that global placement put in the strip with the
nearest register of the same cell outside it whose clock comes from a clock
gate. 898 registers were swapped, but the median swap moved a register by
41 um, and every key line and gated register dragged its nets along. Global
route then left 21,925 gcell edges short of tracks (R2: 5), with up to 693%
of capacity beside the upper left macro, and the detailed route stopped with
126,498 markers, so the extraction refused the layout:

::

   [INFO GRT-9038] Overflow: 61957 tracks on 30276 gcell edges, 21925 edges short of tracks.
   [WARNING DRT-9910] 126498 violations are left after 2 rounds; this layout does not close.
   [ERROR RCX-0577] 12552 faults of the layout; no parasitics are kept.

The swap was taken out again, and the final parity partition stays at R2.

Sign-off run S34 on R8 passes timing but for three paths, with hold at FF
(+10.3 ps), the bench with the scrubber on, mutants, equivalence, scan,
power (290.5 mW) and the top's static drop (1.73% on VSS):

::

   fail setup/func/SS: -0.01636 ns (at least 0), scan_in[2] to u_pair0/scan_in[2]; 3 of 16267 endpoints miss, by 0.02677 ns in all
   fail slew/func/SS: 51 pins over; worst load_slew11828/A 0.525 ns (at most 0.32)
   fail shorts: 27 shorts: lookup0_key[73] to net12374, lookup0_key[93] to net8719, ...

The three setup misses are the scan inputs 1 to 3 of ``u_pair0`` in the
functional mode, which carry the 450 ps test budget there too. Inputs 2 and
3 come from repeaters in the south channel over 190 um of route and reach
the pair's west edge with 192 ps of slew. The flow read them at +5.3 ps. The
routing check lists 135 markers (73 shorts), most of them at the column's
east edge beside the middle channel (x 27 to 36 um, y 134 to 145 um), where
the GDS shows the DRC markers and LVS 27 shorts. Slew, routing, DRC, LVS and
levels (the parity partition's own run) stay open as in R7, and the record
check fails because setup moved from R7's recorded -68.7 ps.

Top, repeaters for the scan inputs (R10, R11). A scripted step after the
routed repair (``eco/final_flow.tcl``) inserts a BUFx16f in the middle
channel in front of ``u_pair0``'s scan inputs, legalizes only the new cells
and routes only their nets again. R10 did this for inputs 2 and 3. Sign-off
run S35 on R10 was stopped after its timing, electrical and LVS items: inputs
2 and 3 passed, and input 1, whose last driver is a BUFx2 in the middle
channel with 74 ps of slew at the pin, read -2.1 ps. R11 adds the same
repeater for input 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow after the repair (setup / hold, ps)
     - Router markers
     - Flat timing (setup SS / hold FF, ps)
     - Sign-off setup at SS (ps)
   * - R8
     - +5.3 / +10.8
     - 220
     - -9.9 (2 endpoints) / +8.7
     - -16.4, 3 endpoints (S34)
   * - R10
     - +12.6 / +10.8
     - 228
     - +4.3 / +8.7
     - -2.1, 1 endpoint (S35, stopped)
   * - R11
     - +12.6 / +10.8
     - 205
     - +9.6 / +8.7
     - +3.9, hold +10.3 at FF (S39)

Sign-off run S39 on R11 passes setup and hold in every mode and corner
(+3.9 ps at SS, +10.3 ps at FF), with the bench, mutants, equivalence,
scan, power (290.5 mW) and the top's static drop (1.73% on VSS). Flat
timing reads +9.6 ps of setup at SS and +8.7 ps of hold at FF. The run's
slack item failed only because the pending row for the old setup miss had
nothing left under it, and its record item because setup moved from R7's
recorded -68.7 ps. The row was removed and ``runs/signoff.csv`` takes S39's
figures. What stays open is the same physical classes as in the base top:

::

   fail slew/func/SS: 51 pins over; worst load_slew11828/A 0.5248 ns (at most 0.32)
   fail shorts: 33 shorts: lookup0_key[66] to net12359, lookup0_key[85] to net6164, ...
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (27.13, 137.34) in bank_group, ...

The routing check lists 118 markers (73 shorts), and ``make final-targets``
counts 27 top M6 shapes over the partitions' rims (R7: 15). They cluster at
the column's east edge beside the middle channel (x 27 to 36 um, y 134 to
145 um), as in R8, where the route of R8 already had them before the
repeaters went in. The levels item fails on the final parity partition's own
run (S25).

Sign-off
--------

Run S24 signs ``bank_pair`` of the final revision off (SIGNOFF PASS), with
the base's figures. The ``[frozen]`` start of each final level is the placed
part of the base revision's floorplan (``scripts/frozen_start.py``), since
the floorplan DEF's unplaced cells failed the placement item on every cell
in the first try of S24.

Run S25 on R2 passes timing (+22.2 ps setup at SS, +8.1 ps hold at FF),
routing, DRC, LVS, the bench and mutants, and misses the static drop on VSS:

::

   fail drop/VSS: 1.7056 % (at most 1), 11.9 mV at key_line[1][21]$_DFF_P_ (23.193, 215.46)

The base reads 0.67% with the same grid and nearly the same power (20.4 mW
of cells against 20.3). The worst nodes now lie at y 200 to 220 um between
the upper macros, under the top's M6 band, where the partition has no M6
straps. The placement hold on the strip mouth moved flops into that area.
No second layout of the final parity partition was made.

Run S26 on R3 misses setup at SS by 150.8 ps on 499 endpoints (12.7 ns in
all) and hold at FF by 1.1 ps on 2 endpoints at ``lookup0_key[45]``, with 41
pins over the slew limit (worst 482 ps) and 23 shorts in the GDS. Its static
drop, mutants, routing and DRC had not ended when this record was written,
and it started before the final partitions' own runs had ended, so its
levels check and power cannot count them.

Run S28 on R7 (recorded) passes 23 checks, among them power (290.3 mW with
the partitions' own runs), static drop (1.73% on VSS at the top), the bench
with the scrubber on (lookup rate 2, latency 12), mutants, equivalence and
scan. It fails or stays open on setup (-68.7 ps) and hold (-0.02 ps) as
above, slew (47 pins, worst 482 ps), routing (90 markers in the router's
report), DRC (M4 and M5 spacing at the column's east edge, one M6 bend at
the pair's west edge), LVS (23 shorts), levels (the final parity
partition's run is not PASS) and ``[frozen]``. The frozen item could not
read its start: the base floorplan's groups section names the fence's
members, which the start leaves out with the other unplaced cells. The
start now leaves the groups section out as well (``scripts/frozen_start.py``),
and run S33 repeats the frozen item alone on R7: it passes (4 of 4 items:
outline, pins, pin order and placement of macros and taps as in the base
floorplan). With that, every check of the final top that fails is on the
pending list.
