bank_pair from clock tree to sign-off (runs B1 to B7)
====================================================

The pair was the first level taken through the clock tree, routing and a
whole sign-off run. Seven layout runs and three sign-off runs decided the
flow's settings. All figures are setup at SS and hold at FF, from the flow's
reports and from ``build/signoff/bank_pair/report.json``.

B1: SRAM channels filled with logic
-----------------------------------

Global placement at a density of 0.55 put 5,952 cells into the four 11.88 um
channels between facing SRAMs, where the 790 SRAM pins of each channel must
also escape. Global route stopped with GRT-0116 (8,982 tracks over after 20
passes). We put soft placement blockages over the four channels, so that only
repair buffers may go there. The clock tree also hung the SRAM clock pins
after the tree on the nearest ungated leaf, up to 102 um away, which left
-49.5 ps after the tree.

B2: first routed pair
---------------------

Each SRAM clock pin now sits behind one buffer before the tree and is
balanced as a register sink (arrivals 250 to 286 ps against 256 to 292 ps at
the registers). Global route left no edge short of real tracks, and detailed
route finished with no violation. The whole sign-off run of this layout
failed on hold in the test modes (-14.9 ps at FF, ``lookup_key[104]`` to
``key_c1[104]``, 386 endpoints) and on seven inputs without a port buffer.
The flow had repaired hold in its own mode only, with an input ``-min`` of
20 ps, where the test modes have 0. Also tried and not kept:
routability-driven global placement (the same result), a full reroute after
repair (315 over, -61 ps) and an M6 adjustment of 0.15 (794 over).

B3 to B6: hold in the test modes, port buffers, flag registers
--------------------------------------------------------------

Every hold repair now has shift-mode scenes at SS and FF beside the flow's
own, and ``buffer_ports -inputs`` puts a BUFx2 on every input, because a
BUFx4 takes 40 ps of the inputs' 170 ps window at SS. The new tree made the
flags miss by 36 ps, since their registers were clocked 23 ps after the mean
arrival and the flags keep only 120 ps from it. The ten flag launch registers
now take their clock one buffer earlier. The hold margin went from 10 to
5 ps, because each picosecond of margin at FF cost about 2.3 ps at SS in the
inputs' window. The second sign-off run then failed only on static drop:
1.439% on VSS against 1%, peaking at 10.1 mV under the north M5 pin groups,
where the north edge's VSS rail had no via to the M5 straps.

B7: edge rows under the pin groups
----------------------------------

The outermost row under the M5 pin groups now has no cells (hard blockages
between its taps, removed before fill), so the rail reaches the straps. The
third whole sign-off run of this layout passed every layout and timing
check.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after route (ps)
     - Hold (ps)
     - IR drop
     - Sign-off
   * - B2
     - +5.2
     - -14.9 (shift, FF)
     - 0.72%
     - 24 passed, failed slack, electrical, mutants, record
   * - B6
     - +1.7
     - +6.2
     - 1.439% (VSS)
     - 25 passed, failed ir, mutants, record
   * - B7
     - +15.6
     - +0.07 (shift, FF)
     - 0.42%
     - 26 passed, failed mutants, record

Lines from the B7 run: setup +15.6 ps (func, SS), hold +0.07 ps (shift, FF)
and +7.4 ps (func, FF), 0 router violations, DRC clean apart from the kit's
stock markers, LVS clean, 14,917 placed cells, utilization 52.0%, power
58.4 mW, clock latency
233 ps, skew 52 ps, port skew 31 ps.

Still failing there: mutants (a bench matter, not the layout) and record
(no row in ``runs/signoff.csv`` yet). The hold margin in shift mode is
0.07 ps, which leaves nothing for the 4 to 6 ps that hold inside a block lost
in flat timing elsewhere.
