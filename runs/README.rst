Runs
====

One line per run that decided something. Slack figures are setup at SS in
the ``func`` mode unless noted. Placement runs use ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P0
     - bank_group
     - detailed placement
     - -545
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - placement_p0_p1.rst
   * - P1
     - bank_pair
     - detailed placement
     - +29.2
     - 0
     - not run
     - not run
     - not run
     - 1,909
     - placement_p0_p1.rst
   * - P1
     - parity_bank
     - detailed placement
     - +33.8
     - 0
     - not run
     - not run
     - not run
     - 4,286
     - placement_p0_p1.rst
   * - P1
     - bank_group
     - detailed placement
     - +11.7
     - 0
     - not run
     - not run
     - not run
     - 4,043
     - placement_p0_p1.rst
   * - B2
     - bank_pair
     - sign-off
     - +5.2
     - 0
     - -14.9 (shift, FF)
     - 1,219 over derated
     - 0
     - not kept
     - bank_pair_route.rst
   * - B6
     - bank_pair
     - sign-off
     - +1.7
     - 0
     - +6.2
     - 1,396 over derated
     - 0
     - not kept
     - bank_pair_route.rst
   * - B7
     - bank_pair
     - sign-off
     - +15.6
     - 0
     - +0.07 (shift, FF)
     - 2,687 over derated
     - 0
     - 2,082
     - bank_pair_route.rst
   * - Q1
     - parity_bank
     - detailed route
     - +2.0
     - 0
     - +10.1
     - 226 over derated
     - 0
     - not kept
     - parity_and_top_route.rst
   * - Q3
     - parity_bank
     - detailed route
     - +8.6
     - 0
     - +5.8 (flow mode)
     - 680 over derated, 2 edges short
     - 0
     - not kept
     - parity_and_top_route.rst
   * - Q4
     - parity_bank
     - sign-off
     - -3.5
     - -9.4
     - -7.0 (shift, FF)
     - not kept
     - 0
     - 5,544
     - parity_and_top_route.rst
   * - Q5
     - parity_bank
     - sign-off
     - +1.1
     - 0
     - -7.1 (shift, FF)
     - 607 over derated, 4 edges short
     - 0
     - 5,612
     - parity_and_top_route.rst
   * - T1
     - bank_group
     - clock tree, global route failed
     - +0.2
     - 0
     - +6.1
     - GRT-0116, 23% of the die
     - not run
     - not kept
     - parity_and_top_route.rst
   * - F1
     - bank_pair
     - repair on the routed design
     - -20.2 (+4.9 after it)
     - -20.2 (0 after it)
     - +7.1
     - not kept
     - 0
     - not kept
     - top_floorplan_f1_f17.rst

   * - F1
     - parity_bank
     - repair on the routed design
     - +4.0
     - 0
     - +5.1
     - 63 over derated, none short
     - 0
     - not kept
     - top_floorplan_f1_f17.rst

   * - F1
     - bank_group
     - global route failed
     - -547.7 (tree)
     - -343,371
     - +5.0
     - GRT-1285: 3,551 nets, 2,138 tracks
     - not run
     - not kept
     - top_floorplan_f1_f17.rst

   * - F2
     - bank_group
     - global route failed
     - -246.1 (tree)
     - -39,701
     - +5.0
     - GRT-1285: 2,615 nets, 1,840 tracks
     - not run
     - 4,392
     - top_floorplan_f1_f17.rst

   * - F5
     - bank_group
     - global route after repair failed
     - -338.1 (tree)
     - -152,500
     - +2.2
     - first route 139%, none short; GRT-0232 after repair
     - not run
     - not kept
     - top_floorplan_f1_f17.rst

   * - F7
     - bank_group
     - detailed route failed
     - -660.2 (global route)
     - -692,906
     - +6.8
     - 8,329 edges short after repair
     - DRT-0073, 603 pins
     - not kept
     - top_floorplan_f1_f17.rst

   * - F9
     - bank_pair
     - repair on the routed design
     - +39.5
     - 0
     - +4.3
     - not kept
     - 0
     - 1,957
     - top_floorplan_f1_f17.rst

   * - F9
     - parity_bank
     - repair on the routed design
     - +9.3
     - 0
     - +6.6
     - not kept
     - 0
     - 5,522
     - top_floorplan_f1_f17.rst

   * - F10
     - bank_group
     - detailed route stopped
     - -987.6 (global route)
     - -1,185,443
     - -180.7
     - 3,483 edges short after slew repair
     - about 98,000 when stopped
     - not kept
     - top_floorplan_f1_f17.rst

   * - S2
     - bank_pair
     - sign-off, OPEN (mutants)
     - +33.8
     - 0
     - +7.7
     - 0 router violations
     - 0
     - 1,957
     - signoff.csv

   * - S3
     - parity_bank
     - sign-off, PASS
     - +18.0
     - 0
     - +5.9
     - 0 router violations
     - 0
     - 5,522
     - signoff.csv
   * - F13
     - bank_group
     - detailed route, extraction stopped
     - -417.8 (global route)
     - -218,799
     - -17.2
     - first route 403%, 1,097 edges short
     - 20,061 (ten passes)
     - not kept
     - top_floorplan_f1_f17.rst

   * - F15
     - bank_group
     - detailed route and GDS
     - -268.0
     - -144,180
     - -25.1
     - first route 403%, 1,097 edges short
     - 20,061, 7 open nets
     - 4,331
     - top_floorplan_f1_f17.rst

   * - S4
     - bank_group
     - sign-off, FAIL
     - -269.8 (flat timing)
     - -146,773 (flat timing)
     - -48.1 (flat timing, FF)
     - as F15
     - as F15
     - 4,331
     - top_floorplan_f1_f17.rst
   * - S5
     - bank_pair
     - sign-off, OPEN (mutants)
     - +33.8
     - 0
     - +7.7
     - 0 router violations
     - 0
     - 1,957
     - signoff.csv; S2's layout, with the record's pending row gone

   * - F17
     - bank_group
     - detailed route and GDS
     - -430.8
     - -162,608
     - -31.5
     - first route 159%, 80 edges short
     - 8,204 (765 shorts)
     - not kept
     - top_floorplan_f1_f17.rst

   * - S6
     - bank_group
     - sign-off, FAIL
     - -432.6
     - -151,400
     - -63.3 (FF)
     - as F17
     - as F17
     - not kept
     - top_floorplan_f1_f17.rst
   * - S7
     - bank_group
     - sign-off, OPEN (every failure listed)
     - -432.6
     - -151,400
     - -63.3 (FF)
     - as F17
     - as F17
     - not kept
     - top_floorplan_f1_f17.rst
   * - E1
     - bank_group
     - detailed route, from F17's clock tree
     - -392.2
     - -151,702
     - -40.7
     - first route 154%, 0 edges short
     - 657 (141 shorts)
     - not kept
     - top_route_exits.rst
   * - I11
     - bank_group
     - sign-off, drop check only, on F17's routes with G1's grid
     - not run
     - not run
     - not run
     - as F17
     - as F17
     - not kept
     - top_ir_drop.rst
   * - G1
     - bank_group
     - detailed route and GDS
     - -405.8
     - -196,535
     - -15.6
     - first route 186%, 111 edges short
     - 14,359 (11,912 V6 cut spacing in the bands)
     - not kept
     - top_ir_drop.rst
   * - I12
     - bank_group
     - sign-off, drop check only, on G1
     - as G1
     - as G1
     - as G1
     - as G1
     - as G1
     - not kept
     - top_ir_drop.rst
   * - F18
     - bank_group
     - detailed route and GDS (RTL with the new join rule, clock trunk)
     - -280.4
     - -104,409
     - -12.2
     - first route 154%
     - 6,971 (5,952 V6 cut spacing in the grid)
     - not kept
     - top_freeze.rst
   * - F19
     - bank_group
     - detailed route and GDS (frozen RTL, exit repeaters, sizing on the global routes)
     - -46.4
     - -3,313
     - +4.9
     - 0 edges short
     - 593
     - not kept
     - top_freeze.rst
   * - F20
     - bank_group
     - detailed route and GDS (F19 with the new grid)
     - -55.3
     - -1,487
     - +3.4
     - first route 161%, 0 edges short
     - 672
     - 5,454 (before fill)
     - top_freeze.rst
   * - S8
     - bank_group
     - sign-off on F20 (stopped during DRC; the GDS of that run had misplaced partitions)
     - -30.9
     - -1,055
     - meets
     - as F20
     - as F20
     - as F20
     - top_freeze.rst
   * - F21
     - bank_group
     - detailed route and GDS (high effort)
     - -5.7
     - -25
     - +3.8
     - 0 edges short
     - 494
     - not kept
     - top_freeze.rst
   * - S9
     - bank_group
     - sign-off on F21 (stopped during DRC)
     - -19.8
     - -644
     - meets
     - as F21
     - 51 shorts in LVS
     - as F21
     - top_freeze.rst
   * - F22
     - bank_group
     - detailed route, repair on the routed design, GDS
     - +2.8
     - 0
     - +2.8
     - 0 edges short
     - 139 (24 shorts)
     - see S10
     - top_freeze.rst
   * - S10
     - bank_group
     - whole sign-off on F22
     - -5.4
     - -50.8
     - meets
     - as F22
     - as F22
     - see the sign-off record
     - top_freeze.rst
   * - F23
     - bank_group
     - detailed route, repair on the routed design, GDS (2.0 um M9 straps)
     - -8.9
     - -94
     - +2.6
     - 0 edges short
     - 144 (21 shorts)
     - see S12
     - top_freeze.rst
   * - S11
     - all
     - make signoff from a clean checkout (partitions as S5 and S3, top as F23 and S12)
     - as S5, S3, S12
     - as S5, S3, S12
     - as S5, S3, S12
     - as S5, S3, F23
     - as S5, S3, F23
     - as S5, S3, S12
     - top_freeze.rst
   * - S12
     - bank_group
     - whole sign-off on F23, recorded
     - -22.1
     - -873
     - meets
     - as F23
     - as F23
     - see runs/signoff.csv
     - top_freeze.rst
   * - C1
     - bank_group
     - timing of F23 in sign-off's and the flow's settings
     - -22.6 (sign-off's), -8.9 (flow's), -15.4 (new extraction)
     - -907.7, -94.4, -339.0
     - +3.3 (FF), +2.6, +2.6
     - as F23
     - as F23
     - as F23
     - top_timing_gap.rst
   * - S13
     - bank_pair
     - sign-off, bench and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bank_pair_mutants.rst
   * - F24
     - bank_group
     - global route, exit repeaters kept for their span
     - -149.8 (global route)
     - not kept
     - not run
     - 101 edges short
     - not run
     - not kept
     - top_closure.rst
   * - F25
     - bank_group
     - GDS: new scheduler, M6 cover, extraction, margins
     - +10.9
     - 0
     - not kept
     - not kept
     - see S15
     - not kept
     - top_closure.rst
   * - S14
     - bank_group
     - sign-off timing and electrical on F25
     - +2.9
     - 0
     - +4.7 (FF)
     - as F25
     - as F25
     - as F25
     - top_closure.rst
   * - S15
     - bank_group
     - sign-off routing on F25
     - as S14
     - as S14
     - as S14
     - as F25
     - 134 items
     - as F25
     - top_closure.rst
   * - F26
     - bank_group
     - detailed route, exits in four columns
     - -75.2 (global route)
     - not kept
     - not kept
     - not kept
     - 728 markers
     - not kept
     - top_closure.rst
   * - F28
     - bank_group
     - GDS: CE-5 scheduler, output port buffers, BUFx16f exits
     - +3.2
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - top_closure.rst
   * - S16
     - bank_group
     - sign-off timing and electrical on F28
     - -3.7
     - not kept
     - +5.3 (FF)
     - as F28
     - as F28
     - as F28
     - top_closure.rst
   * - F29
     - bank_group
     - GDS: F28 with a 20% slew margin at placement
     - +2.9
     - 0
     - not kept
     - not kept
     - see S18
     - not kept
     - top_closure.rst
   * - S17
     - bank_group
     - sign-off timing and electrical on F29
     - +8.8
     - 0
     - +7.6 (FF)
     - as F29
     - as F29
     - as F29
     - top_closure.rst
   * - S18
     - bank_group
     - sign-off routing on F29
     - as S17
     - as S17
     - as S17
     - as F29
     - 35 items (11 shorts)
     - as F29
     - top_closure.rst
   * - F30
     - bank_group
     - slew ECO on F29, routed repair
     - -3.7
     - not kept
     - not kept
     - not kept
     - 641 to 688 markers
     - not kept
     - top_closure.rst
   * - F31
     - all
     - make from an empty build folder, committed flow (partitions as S11)
     - +2.8 (top)
     - 0
     - +5.6 (top)
     - as F29
     - 35 items at sign-off
     - 5,301 (top)
     - top_closure.rst
   * - S19
     - bank_group
     - whole sign-off on F31, recorded (before the partitions' runs)
     - +8.8
     - 0
     - +7.6 (FF)
     - as F31
     - 35 items (11 shorts), 3 DRC, 12 LVS shorts
     - 5,301
     - top_closure.rst
   * - S20
     - bank_pair
     - whole sign-off on F31, recorded: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as F31
     - clean
     - 1,957
     - signoff.csv
   * - S21
     - parity_bank
     - whole sign-off on F31, recorded
     - +18.0
     - 0
     - +5.9 (FF)
     - as F31
     - clean
     - 5,523
     - signoff.csv
   * - F32
     - bank_group
     - GDS: wide exit wires and x4 exit drivers
     - +11.8
     - 0
     - +5.4
     - not kept
     - 52 router markers (S22)
     - not kept
     - top_closure.rst
   * - S22
     - bank_group
     - sign-off timing, electrical and routing on F32
     - +11.8
     - 0
     - +5.0 (FF)
     - as F32
     - 52 items
     - as F32
     - top_closure.rst
   * - S23
     - bank_group
     - whole sign-off on F31, recorded (started while S21 ran, so levels and power miss its run)
     - +8.8
     - 0
     - +7.6 (FF)
     - as F31
     - 35 items, 3 DRC, 12 LVS shorts
     - 5,301
     - top_closure.rst
   * - S27
     - bank_group
     - levels, power and static drop on F31 after S20 and S21, recorded
     - not run
     - not run
     - not run
     - as F31
     - as S23
     - as F31
     - signoff.csv
   * - R1
     - bank_pair (final)
     - GDS, same scripts: identical to the base
     - +39.5 (flow)
     - 0
     - +4.3 (flow)
     - as F31
     - 0
     - 1,957
     - final_revision.rst
   * - R2
     - parity_bank (final)
     - GDS, strip mouth held at placement
     - +8.6 (flow)
     - 0
     - +8.7 (flow)
     - 5 edges short
     - 0
     - not kept
     - final_revision.rst
   * - R3
     - bank_group (final)
     - GDS, same scripts
     - -148.6 (flow)
     - -19,497
     - +8.6 (flow)
     - as F31
     - 176 markers before sign-off
     - 5,875
     - final_revision.rst
   * - S24
     - bank_pair (final)
     - whole sign-off on R1, recorded: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as R1
     - clean
     - 1,957
     - signoff.csv
   * - S25
     - parity_bank (final)
     - whole sign-off on R2, recorded: FAIL on the static drop alone
     - +22.2
     - 0
     - +8.1 (FF)
     - as R2
     - clean; static drop 1.71% on VSS
     - as R2
     - final_revision.rst
   * - S26
     - bank_group (final)
     - whole sign-off on R3 (static drop, mutants, routing and DRC had not ended at this record)
     - -150.8
     - -12,710 (499 endpoints)
     - -1.1 (FF, 2 endpoints)
     - as R3
     - 23 LVS shorts
     - as R3
     - final_revision.rst
   * - R4
     - parity_bank (final)
     - detailed route: strip under the top band held to 15% in placement
     - +2.4 (global route, after sizing)
     - not kept
     - not kept
     - 0 edges short
     - 58 markers, 31 M6 shorts; no extraction
     - not kept
     - final_revision.rst
   * - R5
     - parity_bank (final)
     - detailed route: strip held to 25%
     - -75.6 (global route, after sizing)
     - not kept
     - not kept
     - not kept
     - 27 markers, 23 M6 shorts; no extraction
     - not kept
     - final_revision.rst
   * - R2 again
     - parity_bank (final)
     - GDS, committed files
     - +8.6 (flow)
     - 0
     - +8.7 (flow)
     - 0 edges short
     - clean; database and views identical to R2's
     - as R2
     - final_revision.rst
   * - R6
     - bank_group (final)
     - clock tree, scrubber outside the column's fence; stopped
     - -91.8 (detailed placement)
     - -9,009
     - not kept
     - not run
     - not run
     - not kept
     - final_revision.rst
   * - R7
     - bank_group (final)
     - GDS, R3's route, routed repair without its slew rounds
     - -83.9 (flow)
     - -18,758
     - +8.6 (flow)
     - as R3
     - 176 markers before sign-off
     - 5,862
     - final_revision.rst
   * - S28
     - bank_group (final)
     - whole sign-off on R7, recorded
     - -68.7
     - -12,050 (492 endpoints)
     - -0.02 (FF, 1 endpoint)
     - as R3
     - 23 LVS shorts
     - as R7
     - final_revision.rst
   * - S29
     - bank_pair
     - whole sign-off with --release on F31: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as F31
     - clean
     - 1,957
     - signoff.csv
   * - S30
     - parity_bank
     - whole sign-off with --release on F31: SIGNOFF PASS
     - +18.0
     - 0
     - +5.9 (FF)
     - as F31
     - clean
     - as F31
     - signoff.csv
   * - S31
     - bank_group
     - whole sign-off with --release on F31: SIGNOFF FAIL on routing, DRC, LVS and electrical (listed in the pending list, which --release does not excuse)
     - +8.8
     - 0
     - +7.6 (FF)
     - as F31
     - 35 router markers, 12 LVS shorts
     - as F31
     - top_closure.rst
   * - S32
     - bank_pair (final)
     - whole sign-off with --release on R1: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as R1
     - clean
     - 1,957
     - signoff.csv
   * - S33
     - bank_group (final)
     - the frozen item alone on R7, with the start's groups section left out: passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - final_revision.rst
   * - R8
     - bank_group (final)
     - GDS, synthesis bound on the far pairs' flags, routed repair with a 15 ps hold margin
     - +5.3 (flow)
     - 0
     - +10.8 (flow)
     - 0 edges short
     - 220 markers before sign-off
     - 5,893
     - final_revision.rst
   * - R9
     - parity_bank (final)
     - detailed route: key line registers in the strip swapped with gated registers outside; stopped
     - not kept
     - not kept
     - not kept
     - 21,925 edges short
     - 126,498 markers, no extraction
     - not kept
     - final_revision.rst
   * - S34
     - bank_group (final)
     - whole sign-off on R8
     - -16.4
     - -26.8 (3 endpoints)
     - +10.3 (FF)
     - as R8
     - 135 routing markers, 27 LVS shorts
     - as R8
     - final_revision.rst
   * - R10
     - bank_group (final)
     - GDS, R8's route with repeaters on two scan inputs of u_pair0 after the routed repair
     - +12.6 (flow)
     - 0
     - +10.8 (flow)
     - as R8
     - 228 markers before sign-off
     - as R8, 2 cells more
     - final_revision.rst
   * - S35
     - bank_group (final)
     - sign-off on R10, stopped after timing, electrical and LVS
     - -2.1
     - -2.1 (1 endpoint)
     - passes (FF)
     - as R8
     - 31 LVS shorts
     - not read
     - final_revision.rst
   * - R11
     - bank_group (final)
     - GDS, R8's route with repeaters on three scan inputs of u_pair0 after the routed repair
     - +12.6 (flow)
     - 0
     - +10.8 (flow)
     - as R8
     - 205 markers before sign-off
     - as R8, 3 cells more
     - final_revision.rst
   * - C1
     - every base level
     - GDS from a clean clone of f3350ba, empty build folder and HOME
     - as F31
     - as F31
     - as F31
     - as F31
     - routed DEFs identical to F31's
     - as F31
     - clean_checkout.rst
   * - S36
     - bank_pair
     - whole sign-off on C1: SIGNOFF PASS, record passes
     - +33.8
     - 0
     - +7.7 (FF)
     - as F31
     - clean
     - 1,957
     - clean_checkout.rst
   * - S37
     - parity_bank
     - whole sign-off on C1: SIGNOFF PASS, record passes
     - +18.0
     - 0
     - +5.9 (FF)
     - as F31
     - clean
     - as F31
     - clean_checkout.rst
   * - S38
     - bank_group
     - whole sign-off on C1: SIGNOFF OPEN on the listed routing, DRC, LVS and slew; record passes
     - +8.8
     - 0
     - +7.6 (FF)
     - as F31
     - 11 router shorts, 12 LVS shorts
     - as F31
     - clean_checkout.rst
   * - S39
     - bank_group (final)
     - whole sign-off on R11: timing passes; routing, DRC, LVS, slew and levels open
     - +3.9
     - 0
     - +10.3 (FF)
     - as R8
     - 118 routing markers, 33 LVS shorts
     - 5,894
     - final_revision.rst
   * - C2
     - every final level
     - GDS from a clean clone of df61957, empty build folder and HOME
     - as R11 (top)
     - as R11
     - as R11
     - as R8
     - routed DEFs identical to R1, R2 and R11
     - as R11
     - clean_checkout.rst
   * - S40
     - bank_pair (final)
     - whole sign-off on C2: SIGNOFF PASS, lock and frozen included, record passes
     - +33.8
     - 0
     - +7.7 (FF)
     - as R1
     - clean
     - 1,957
     - clean_checkout.rst
   * - S41
     - parity_bank (final)
     - whole sign-off on C2: SIGNOFF OPEN on the listed static drop; record passes
     - +22.2
     - 0
     - +8.1 (FF)
     - as R2
     - clean; static drop 1.71% on VSS
     - as R2
     - clean_checkout.rst
   * - C3
     - every base level
     - GDS again from the clone of df61957
     - as F31
     - as F31
     - as F31
     - as F31
     - routed DEFs identical to F31's
     - as F31
     - clean_checkout.rst
   * - S42
     - bank_group (final)
     - whole sign-off on C2: SIGNOFF FAIL on mutants (one equivalent mutant counted a survivor on a loaded machine); routing, DRC, LVS, slew and levels open as listed; record passes
     - +3.9
     - 0
     - +10.3 (FF)
     - as R8
     - 118 routing markers, 33 LVS shorts
     - 5,894
     - clean_checkout.rst
   * - S43
     - parity_bank (final)
     - whole sign-off with --release on C2: SIGNOFF FAIL on the static drop alone (listed; --release excuses nothing)
     - +22.2
     - 0
     - +8.1 (FF)
     - as R2
     - clean; static drop 1.71% on VSS
     - as R2
     - clean_checkout.rst
   * - S44
     - bank_group (final)
     - mutants alone on C2: pass, 26 of 30 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - clean_checkout.rst
   * - F33
     - bank_group
     - GDS: F32 with the widened exit wires held to M4 to M7, x4 exit drivers; not kept
     - +15.5
     - 0
     - +7.5
     - 0 edges short
     - 147 router markers
     - not kept
     - closure_attempts_4.rst
   * - S46
     - bank_group
     - sign-off electrical alone on F33: 79 pins over the slew limit at SS, worst 634 ps (F31: 47, 562 ps)
     - not run
     - not run
     - not run
     - as F33
     - not run
     - as F33
     - closure_attempts_4.rst
   * - F34
     - bank_group
     - the router's marker mending step on F31's routed database: 136 markers before and after; not kept
     - +2.8
     - 0
     - +5.6
     - as F31
     - 136 router markers
     - as F31
     - closure_attempts_4.rst
   * - R15
     - bank_group (final)
     - the same step on R11's routed database: 217 markers after it; not kept
     - +12.6
     - 0
     - +10.8
     - as R11
     - 217 router markers
     - as R11
     - closure_attempts_4.rst
   * - R12
     - parity_bank (final)
     - global route: key line registers kept out of the strip under the top's band; not kept
     - -158.8 (global route)
     - -1,419
     - +5.1
     - 221 edges short
     - route refused by extraction (967 faults)
     - not kept
     - closure_attempts_4.rst
   * - R13
     - parity_bank (final)
     - global route: key line registers at the strip's edges, other cells in its middle; not kept
     - -73.0 (global route)
     - -1,356
     - +1.8
     - 64 edges short
     - 1,141 router markers, extraction refused
     - not kept
     - closure_attempts_4.rst
   * - R14
     - parity_bank (final)
     - R13 with the second placement going on from the first; not kept
     - -199.7 (global route)
     - -2,815
     - +6.3
     - 131 edges short
     - 1,120 router markers, extraction refused
     - not kept
     - closure_attempts_4.rst
   * - S45
     - bank_group (final)
     - whole sign-off with --release on R11 (the DEF of C2), machine otherwise idle: SIGNOFF FAIL on routing, DRC, LVS, slew and levels, all listed; mutants 26 of 30; record passes
     - +3.9
     - 0
     - +10.3 (FF)
     - as R11
     - 118 routing items, 33 LVS shorts
     - 5,894
     - clean_checkout.rst
   * - F35
     - bank_group
     - the 27 nets of S19's routing items on F31 routed again from new global routes: 178 router markers (F31: 136); not kept
     - not run
     - not run
     - not run
     - as F31
     - 178 router markers
     - as F31
     - closure_attempts_4.rst
   * - F36
     - bank_group
     - the counter fix laid out again from synthesis, flow unchanged
     - +11.0 (flow)
     - 0
     - +5.4
     - 0 edges short
     - 179 router markers
     - 5,205
     - counter_fix.rst
   * - S47
     - bank_group
     - whole sign-off with --record on F36: routing, DRC, LVS and slew open as listed; levels failed on partition runs older than the RTL change
     - +16.8
     - 0
     - +3.4 (FF)
     - as F36
     - 86 router violations, 13 DRC markers, 19 LVS shorts, slew 85 pins up to 441 ps
     - 5,205
     - counter_fix.rst
   * - S49
     - bank_pair
     - whole sign-off again on the same layout, after the RTL change: SIGNOFF PASS
     - as S36
     - 0
     - as S36
     - as S36
     - clean
     - as S36
     - counter_fix.rst
   * - S50
     - parity_bank
     - whole sign-off again on the same layout, after the RTL change: SIGNOFF PASS
     - as S37
     - 0
     - as S37
     - as S37
     - clean
     - as S37
     - counter_fix.rst
   * - S51
     - bank_pair (final)
     - whole sign-off again on the same layout (R1), after the RTL change: SIGNOFF PASS
     - as S40
     - 0
     - as S40
     - as S40
     - clean
     - as S40
     - counter_fix.rst
   * - S52
     - bank_group
     - levels alone on F36, after S49 and S50: pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - counter_fix.rst
   * - R16
     - bank_group (final)
     - the counter fix laid out again, flow unchanged: scan_out[11] misses in the flow; not signed off
     - -10.1 (flow)
     - -10.1
     - +5.7
     - 0 edges short
     - 183 router markers
     - not kept
     - counter_fix.rst
   * - R17
     - bank_group (final)
     - R16 with a scripted step after the routed repair that drives late scan outputs from the repeater at the partition's pin
     - +0.04 (flow)
     - 0
     - +5.7
     - 0 edges short
     - 183 router markers
     - 5,751
     - counter_fix.rst
   * - S48
     - bank_group (final)
     - whole sign-off with --record on R17: SIGNOFF OPEN on routing, DRC, LVS, slew and levels, all listed
     - +20.1
     - 0
     - +1.9 (FF)
     - as R17
     - 89 router violations, 11 DRC markers, 16 LVS shorts, slew 34 pins up to 540 ps
     - 5,751
     - counter_fix.rst
   * - F37
     - bank_group
     - the pending-buffer fix, flow unchanged: the global-route sizing was taken back; stopped in the routed repair
     - -197.4 (flow, routed)
     - not kept
     - -1.7
     - 0 edges short
     - not kept
     - not kept
     - update_order.rst
   * - F38
     - bank_group
     - hold repair before the top's global-route sizing too
     - -16.6 (flow)
     - -60.0
     - +4.8
     - 0 edges short
     - 226 router markers
     - not kept
     - update_order.rst
   * - F39
     - bank_group
     - threshold swaps after the routed repair
     - +10.6 (flow)
     - 0
     - +4.8
     - 0 edges short
     - 226 router markers
     - 5,227
     - update_order.rst
   * - S53
     - bank_pair
     - whole sign-off on the DEF of F36: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as F36
     - none
     - 1,957
     - update_order.rst
   * - S54
     - parity_bank
     - whole sign-off on the DEF of F36: SIGNOFF PASS
     - +18.0
     - 0
     - +5.9 (FF)
     - as F36
     - none
     - 5,523
     - update_order.rst
   * - S55
     - bank_group
     - whole sign-off with --record on F39: SIGNOFF FAIL on setup at scan_in[2]; routing, DRC, LVS and slew open as listed; levels passes
     - -2.9
     - -2.9
     - +6.9 (FF)
     - as F39
     - 23 routing items, 12 DRC markers, 51 LVS shorts, slew 76 pins up to 658 ps
     - 5,227
     - update_order.rst
   * - S56
     - bank_pair (final)
     - whole sign-off on the same DEF: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as F36
     - none
     - 1,957
     - update_order.rst
   * - S57
     - parity_bank (final)
     - whole sign-off on the DEF of R2: SIGNOFF OPEN on the listed VSS drop
     - +22.2
     - 0
     - +8.1 (FF)
     - as R2
     - VSS drop 1.71%
     - 5,553
     - update_order.rst
   * - R18
     - bank_group (final)
     - the pending-buffer fix with F39's flow
     - -11.7 (flow); -23.4 at sign-off, slack alone
     - -16.7
     - +2.7
     - 0 edges short
     - not counted
     - not kept
     - update_order.rst
   * - F40
     - bank_group
     - the scan port step in both revisions, mended
     - +6.9 (flow); -4.8 at sign-off (S59, stopped after its slack item)
     - 0
     - +4.8
     - 0 edges short
     - not counted
     - not kept
     - update_order.rst
   * - R19
     - bank_group (final)
     - as F40
     - +2.7 (flow); +4.6 at sign-off, slack alone
     - 0
     - +2.7
     - 0 edges short
     - not counted
     - 5,878
     - update_order.rst
   * - F41
     - bank_group
     - a buffer before a scan input removed only within 20 um of its repeater
     - -2.9 (flow); -17.7 at sign-off (S60, slack alone)
     - -2.9
     - +4.8
     - 0 edges short
     - not counted
     - not kept
     - update_order.rst
   * - R20
     - bank_group (final)
     - as F41: the same DEF as R19
     - +2.7 (flow)
     - 0
     - +2.7
     - 0 edges short
     - 28 router violations (S58)
     - 5,878
     - update_order.rst
   * - S58
     - bank_group (final)
     - whole sign-off with --record on R20: SIGNOFF OPEN on routing, DRC, LVS, slew and levels; its DRC stopped in one window and was run again alone
     - +4.6
     - 0
     - +5.8 (FF)
     - as R20
     - 28 routing violations, 18 LVS shorts, slew 57 pins up to 556 ps
     - 5,878
     - update_order.rst
   * - F42
     - bank_group
     - the scan port step in the final revision only: the same DEF as F39
     - +10.6 (flow)
     - 0
     - +4.8
     - 0 edges short
     - as F39
     - 5,227
     - update_order.rst
   * - R21
     - bank_group (final)
     - the same flow: the same DEF as R20
     - +2.7 (flow)
     - 0
     - +2.7
     - 0 edges short
     - as R20
     - 5,878
     - update_order.rst
   * - S61
     - bank_group
     - ir alone on F42, for make targets: pass
     - not run
     - not run
     - not run
     - as F42
     - VDD and VSS drop pass
     - 5,227
     - update_order.rst
   * - S62
     - bank_group (final)
     - drc alone on R20, after S58's stopped in one window: open as listed
     - not run
     - not run
     - not run
     - as R20
     - 2 V6 spacing markers
     - 5,878
     - update_order.rst
   * - S63
     - bank_group
     - slack alone on F42, for the port paths: setup -2.9 ps at scan_in[2], as S55
     - -2.9
     - -2.9
     - +6.9 (FF)
     - as F42
     - not run
     - 5,227
     - port_rows.rst
   * - S64
     - bank_group
     - slack alone on the routed stage's trial with buffer rows removed at three scan input ports (the DEF of F43): pass
     - +18.0
     - 0
     - +6.7 (FF)
     - as F43
     - not run
     - 5,226
     - port_rows.rst
   * - F43
     - bank_group
     - buffer rows removed at input ports under 50 ps of setup slack, in the routed stage
     - +10.2 (flow)
     - 0
     - +4.8
     - 0 edges short
     - 24 routing items (S65)
     - 5,226
     - port_rows.rst
   * - R22
     - bank_group (final)
     - the same flow: rows removed at scan_in[0] to [3] before the scan port step
     - +2.7 (flow)
     - 0
     - +2.7
     - 0 edges short
     - 18 routing items (S66)
     - 5,877
     - port_rows.rst
   * - S65
     - bank_group
     - whole sign-off with --record on F43: SIGNOFF OPEN on routing, DRC, LVS and slew
     - +18.0
     - 0
     - +6.7 (FF)
     - as F43
     - 24 routing items, 22 DRC markers, 63 LVS shorts, slew 76 pins up to 658 ps
     - 5,226
     - port_rows.rst
   * - S66
     - bank_group (final)
     - whole sign-off with --record on R22: SIGNOFF OPEN on routing, DRC, LVS, slew and levels
     - +20.0
     - 0
     - +5.8 (FF)
     - as R22
     - 18 routing items, 16 DRC markers, 22 LVS shorts, slew 57 pins up to 557 ps
     - 5,877
     - port_rows.rst
   * - F44
     - bank_group
     - the scheduler fix for updates behind joined lookups, flow unchanged
     - +10.4 (flow)
     - 0
     - +5.9
     - 0 edges short
     - not run
     - not kept
     - update_starvation.rst
   * - R23
     - bank_group (final)
     - the same RTL fix, flow unchanged; make gave the same DEF again with the hold step of c08961b (no input qualifies)
     - +10.9 (flow)
     - 0
     - +10.7
     - 0 edges short
     - 12 routing items (S70)
     - 5,948
     - update_starvation.rst
   * - S67
     - bank_group (final)
     - slack alone on R23: pass
     - +14.4
     - 0
     - +6.6 (FF)
     - as R23
     - not run
     - 5,948
     - update_starvation.rst
   * - S68
     - bank_group
     - slack alone on F44: hold -3.5 ps at lookup0_key[8] into u_front0.accept_key[8], 3 endpoints
     - +5.2
     - 0
     - -3.5 (FF)
     - as F44
     - not run
     - not kept
     - update_starvation.rst
   * - F45
     - bank_group
     - hold step in the routed stage: HB2xp67 in place of the first BUFx2 at 14 inputs under 15 ps of hold
     - +8.9 (flow)
     - 0
     - +7.9
     - 0 edges short
     - 20 routing items (S71)
     - 5,272
     - update_starvation.rst
   * - S69
     - bank_group
     - slack alone on F45: pass, setup at scan_in[1] into u_pair0
     - +2.3
     - 0
     - +4.4 (FF)
     - as F45
     - not run
     - 5,272
     - update_starvation.rst
   * - S70
     - bank_group (final)
     - whole sign-off with --record on R23: SIGNOFF OPEN on routing, DRC, LVS, slew and levels (partitions' runs older than the RTL)
     - +14.4
     - 0
     - +6.6 (FF)
     - as R23
     - 12 routing items, 14 DRC markers, 18 LVS shorts, slew 51 pins up to 519 ps
     - 5,948
     - update_starvation.rst
   * - S71
     - bank_group
     - whole sign-off with --record on F45: SIGNOFF FAIL on levels (partitions' runs older than the RTL), OPEN on routing, DRC, LVS and slew
     - +2.3
     - 0
     - +4.4 (FF)
     - as F45
     - 20 routing items, 9 DRC markers, 33 LVS shorts, slew 36 pins up to 563 ps
     - 5,272
     - update_starvation.rst
   * - S72
     - bank_pair
     - whole sign-off with --record on the DEF of F36, on the RTL with the scheduler fix: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as F36
     - none
     - as F36
     - update_starvation.rst
   * - S73
     - parity_bank
     - whole sign-off with --record on the DEF of F36, same RTL: SIGNOFF PASS
     - +18.0
     - 0
     - +5.9 (FF)
     - as F36
     - none
     - as F36
     - update_starvation.rst
   * - S74
     - bank_pair (final)
     - whole sign-off with --record, same DEF: SIGNOFF PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as F36
     - none
     - as F36
     - update_starvation.rst
   * - S75
     - parity_bank (final)
     - whole sign-off with --record on the DEF of R2: SIGNOFF OPEN on the listed VSS drop of 1.71%
     - +22.2
     - 0
     - +8.1 (FF)
     - as R2
     - none
     - 5,553
     - update_starvation.rst
   * - S76
     - bank_group
     - levels alone after S72 and S73, for F45: pass
     - not run
     - not run
     - not run
     - as F45
     - not run
     - as F45
     - update_starvation.rst
   * - S77
     - bank_group (final)
     - levels alone after S74 and S75, for R23: open on the final parity partition's listed drop
     - not run
     - not run
     - not run
     - as R23
     - not run
     - as R23
     - update_starvation.rst
   * - F46
     - bank_group
     - first version of the scheduler for flagged streams, hold step at 30 ps
     - -49.9 (flow)
     - -4,597
     - +5.5
     - not kept
     - not run
     - not kept
     - flagged_streams.rst
   * - R24
     - bank_group (final)
     - blind lookups, before the timing changes
     - -14.6 (flow)
     - -227
     - +5.1
     - not kept
     - not run
     - not kept
     - flagged_streams.rst
   * - F47
     - bank_group
     - registered live flag, riders' idle test from the bucket registers
     - -79.3 (flow)
     - -11,196
     - +9.3
     - not kept
     - not run
     - not kept
     - flagged_streams.rst
   * - R25
     - bank_group (final)
     - as F47
     - -43.8 (flow)
     - -1,394
     - +5.7
     - not kept
     - not run
     - not kept
     - flagged_streams.rst
   * - F48
     - bank_group
     - as committed (6e28dbf): split join and replay candidates, synthesis bound of 400 ps on every flag path
     - -3.6 (flow), one port path
     - -3.6
     - +9.5
     - not kept
     - not run
     - not kept
     - flagged_streams.rst
   * - R26
     - bank_group (final)
     - as F48
     - -61.7 (flow)
     - -11,600
     - +5.0
     - not kept
     - not run
     - not kept
     - flagged_streams.rst
   * - S78
     - bank_group
     - slack alone on F48: setup at u_commands.row_key[12] into u_pair1/lookup_key[12], 1 endpoint
     - -22.8
     - -22.8
     - +3.3 (FF)
     - as F48
     - not run
     - not kept
     - flagged_streams.rst
   * - S79
     - bank_group (final)
     - slack alone on R26: 388 endpoints behind the flags
     - -47.1
     - -3,398
     - +1.9 (FF)
     - as R26
     - not run
     - not kept
     - flagged_streams.rst
   * - F49
     - bank_group
     - routed, scripts of d1e70cf: F48 with the detour step in the routed stage (make, DEF 1172dcd5...)
     - +9.8 (flow)
     - 0
     - +9.5
     - not kept
     - 117 markers (S85)
     - not kept
     - detour_chains.rst
   * - S80
     - bank_group
     - slack alone on F49
     - +8.6
     - 0
     - +3.4 (FF)
     - as F49
     - not run
     - not kept
     - detour_chains.rst
   * - S81
     - bank_pair
     - sign-off again on this machine's build: PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as S72
     - pass
     - 1,957
     - detour_chains.rst
   * - S82
     - parity_bank
     - sign-off again on this machine's build: PASS
     - +18.0
     - 0
     - +5.9 (FF)
     - as S73
     - pass
     - 5,523
     - detour_chains.rst
   * - S83
     - bank_pair (final)
     - sign-off again: PASS (a first start stopped on the frozen check, its start DEF not made)
     - +33.8
     - 0
     - +7.7 (FF)
     - as S74
     - pass
     - 1,957
     - detour_chains.rst
   * - S84
     - parity_bank (final)
     - sign-off again: OPEN on the listed VSS drop 1.71%
     - +22.2
     - 0
     - +8.1 (FF)
     - as S75
     - pass
     - 5,553
     - detour_chains.rst
   * - S85
     - bank_group
     - whole, --record, on F49: OPEN (routing 31 items, DRC 117 markers, LVS 82 shorts, slew 135 pins up to 540 ps, all listed); levels PASS; 291.8 mW
     - +8.6
     - 0
     - +3.4 (FF)
     - as F49
     - 117 markers
     - 5,501
     - detour_chains.rst
   * - R27
     - bank_group (final)
     - trial from R26's 8_route: repair price 10 in the routed stage alone, with the detour step
     - -31.6 (flow)
     - -2,676
     - +15.0
     - not kept
     - not run
     - not kept
     - detour_chains.rst
   * - R28
     - bank_group (final)
     - as R27 with price 30
     - -27.9 (flow)
     - -1,691
     - +15.0
     - not kept
     - not run
     - not kept
     - detour_chains.rst
   * - R29
     - bank_group (final)
     - price 10 from detailed placement on, with the detour step; make gave the same DEF with the scripts of 1288b59 (5221169...)
     - -27.2 (flow)
     - -762
     - +13.4
     - not kept
     - 2 markers (S87)
     - not kept
     - detour_chains.rst
   * - R30
     - bank_group (final)
     - trial: price 10 from global placement on
     - -46.5 (flow)
     - -2,760
     - +8.8
     - not kept
     - not run
     - not kept
     - detour_chains.rst
   * - R31
     - bank_group (final)
     - trial: price 30 from detailed placement on
     - -41.7 (flow)
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - detour_chains.rst
   * - S86
     - bank_group (final)
     - slack alone on R29: setup at u_front1.bucket_row[4] into u_commands.pair_op[11], 55 endpoints
     - -17.6
     - -361
     - +12.3 (FF)
     - as R29
     - not run
     - not kept
     - detour_chains.rst
   * - S87
     - bank_group (final)
     - whole, --record, on R29: OPEN (setup -17.6 ps listed, routing 14 items, DRC 2 markers, LVS 6 shorts, slew 71 pins up to 703 ps, levels on S84); 293.7 mW
     - -17.6
     - -361
     - +12.3 (FF)
     - as R29
     - 2 markers
     - 6,389
     - detour_chains.rst
   * - F50
     - bank_group
     - routed, make of 34a848c (second hasher, overdue choice in every candidate's select)
     - -142.6 (flow)
     - -24,419
     - +4.8
     - not kept
     - not run
     - not kept
     - parity_bounds.rst
   * - R32
     - bank_group (final)
     - routed, make of 34a848c
     - -28.9 (flow)
     - -4,641
     - +6.8
     - not kept
     - not run
     - not kept
     - parity_bounds.rst
   * - F51
     - bank_group
     - routed, make of 0587330 with the base's repair settings (DEF c8012f65...)
     - -54.6 (flow)
     - -618
     - +11.4
     - not kept
     - not run
     - not kept
     - parity_bounds.rst
   * - R33
     - bank_group (final)
     - routed, make of 0587330 (DEF 86ea3a70...)
     - +10.0 (flow)
     - 0
     - +14.9
     - not kept
     - 2 markers (S90)
     - 6,270
     - parity_bounds.rst
   * - S88
     - bank_group (final)
     - slack alone on R33: PASS apart from the pending row of R29's miss, then removed
     - +19.3
     - 0
     - +13.7 (FF)
     - as R33
     - not run
     - not kept
     - parity_bounds.rst
   * - S89
     - bank_group
     - slack alone on F51: 15 endpoints from u_front0.bucket_bank[1] into u_commands.pair_row, and scan_out[8] at -2.7 ps
     - -25.9
     - -205
     - +11.3 (FF)
     - as F51
     - not run
     - not kept
     - parity_bounds.rst
   * - F52
     - bank_group
     - scratch from F51's stitched placement with the final's repair settings (price 10 from detailed placement on, routed repair without repair_design, scan port steps)
     - +10.2 (flow)
     - 0
     - +14.8
     - not kept
     - not run
     - not kept
     - parity_bounds.rst
   * - F53
     - bank_group
     - routed, make of e8ccd1a (DEF 1195b141..., the same as F52)
     - +10.2 (flow)
     - 0
     - +14.8
     - not kept
     - see S92
     - not kept
     - parity_bounds.rst
   * - S90
     - bank_group (final)
     - whole, --record, on R33: OPEN (routing 15 items, DRC 2 markers, LVS 10 shorts, slew 37 pins up to 437 ps, all listed; mutants 25 of 30 with the bench before repair_ways and pass_order; levels: the partitions' reports predate the RTL change); 293.2 mW
     - +19.3
     - 0
     - +13.7 (FF)
     - as R33
     - 2 markers
     - 6,270
     - parity_bounds.rst
   * - S91
     - bank_group
     - slack alone on F53: PASS
     - +26.6
     - 0
     - +13.4 (FF)
     - as F53
     - not run
     - not kept
     - parity_bounds.rst
   * - S92
     - bank_group
     - whole, --record, on F53: OPEN (routing 19 items, DRC 8 markers, LVS 15 shorts, slew 97 pins up to 620 ps); levels failed and power read 21.8 mW because the partitions' own runs S94 and S95 emptied their folders while it ran; replaced by S98
     - +26.6
     - 0
     - +13.4 (FF)
     - as F53
     - 8 markers
     - 5,597
     - parity_bounds.rst
   * - S93
     - bank_group (final)
     - lock, design, bench and mutants (make final-bench) with the runs repair_ways and pass_order: PASS, 27 of 30 caught, 17 of 20 in control
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - parity_bounds.rst
   * - S94
     - bank_pair
     - sign-off again for the RTL of 0587330 (the same layout): PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as S81
     - pass
     - 1,957
     - parity_bounds.rst
   * - S95
     - parity_bank
     - sign-off again for the RTL of 0587330 (the same layout): PASS
     - +18.0
     - 0
     - +5.9 (FF)
     - as S82
     - pass
     - 5,523
     - parity_bounds.rst
   * - S96
     - parity_bank (final)
     - sign-off again for the RTL of 0587330 (the same layout): OPEN on the listed VSS drop 1.71%
     - +22.2
     - 0
     - +8.1 (FF)
     - as S84
     - pass
     - 5,553
     - parity_bounds.rst
   * - S97
     - bank_pair (final)
     - sign-off again for the RTL of 0587330 (the same layout): PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as S83
     - pass
     - 1,957
     - parity_bounds.rst
   * - S98
     - bank_group
     - whole, --record, on F53 again after the partitions' runs: OPEN (routing 19 items, DRC 8 markers, LVS 15 shorts, slew 97 pins up to 620 ps, all listed); levels and mutants PASS; 291.8 mW
     - +26.6
     - 0
     - +13.4 (FF)
     - as F53
     - 8 markers
     - 5,597
     - parity_bounds.rst
   * - F54
     - bank_group
     - routed, make of 2254a10 from an empty build folder (DEF 8aad4859...): the routed stage's slew step, 45 repeaters
     - +10.4 (flow)
     - 0
     - +14.8
     - not kept
     - see S105
     - not kept
     - exit_slew.rst
   * - R35
     - bank_group (final)
     - routed, make of 2254a10 from an empty build folder (DEF 3f204c11...): the routed stage's slew step, 43 repeaters
     - +10.1 (flow)
     - 0
     - +14.9
     - not kept
     - see S106
     - not kept
     - exit_slew.rst
   * - R36
     - bank_group (final)
     - routed, R35's scripts with a 50% density blockage on the column round the registers' clock tap in global placement; not kept
     - -16.6 (flow)
     - -463
     - +11.9
     - not kept
     - 176 router markers (R35: 153)
     - not kept
     - exit_slew.rst
   * - R37
     - bank_group (final)
     - routed, R35's scripts with one free site on each side of the 2,611 cells round the registers' clock tap in the legalization after the clock tree's repair; not kept
     - -14.6 (flow)
     - -37
     - +9.0
     - not kept
     - 175 router markers
     - not kept
     - exit_slew.rst
   * - S99
     - bank_pair
     - sign-off again on this machine (the same layout): PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as S81
     - pass
     - 1,957
     - exit_slew.rst
   * - S100
     - parity_bank
     - sign-off again on this machine (the same layout): PASS
     - +18.0
     - 0
     - +5.9 (FF)
     - as S82
     - pass
     - 5,523
     - exit_slew.rst
   * - S101
     - bank_pair (final)
     - sign-off again on this machine (the same layout): PASS
     - +33.8
     - 0
     - +7.7 (FF)
     - as S83
     - pass
     - 1,957
     - exit_slew.rst
   * - S102
     - parity_bank (final)
     - sign-off again on this machine (the same layout): OPEN on the listed VSS drop 1.71%
     - +22.2
     - 0
     - +8.1 (FF)
     - as S84
     - pass
     - 5,553
     - exit_slew.rst
   * - S103
     - bank_group
     - routing and electrical alone on F54: routing 14 items, slew 2 pins up to 338 ps
     - not run
     - not run
     - not run
     - as F54
     - not run
     - not kept
     - exit_slew.rst
   * - S104
     - bank_group (final)
     - routing and electrical alone on R35: routing 18 items, slew 2 pins up to 347 ps
     - not run
     - not run
     - not run
     - as R35
     - not run
     - not kept
     - exit_slew.rst
   * - S105
     - bank_group
     - whole, --record, on F54: OPEN (routing 14 items, DRC 6 markers, LVS 13 shorts, slew 2 pins up to 338 ps, all listed); levels and mutants (28 of 30) PASS; 291.8 mW
     - +26.6
     - 0
     - +13.4 (FF)
     - as F54
     - 6 markers
     - 5,609
     - exit_slew.rst
   * - S106
     - bank_group (final)
     - whole, --record, on R35: OPEN (routing 18 items, DRC 4 markers, LVS 14 shorts, slew 2 pins up to 347 ps, levels on the parity partition, all listed); mutants 27 of 30 PASS; 293.2 mW
     - +19.9
     - 0
     - +13.7 (FF)
     - as R35
     - 4 markers
     - 6,281
     - exit_slew.rst
   * - S107
     - bank_group (final)
     - routing alone on R37 (not kept): 17 items, 40 of 83 marker lines in the column's dense spot
     - not run
     - not run
     - not run
     - as R37
     - not run
     - not kept
     - exit_slew.rst
