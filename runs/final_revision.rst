Final revision layouts, runs R1 to R3
=====================================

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
