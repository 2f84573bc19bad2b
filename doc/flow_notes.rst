Constraints and flow notes
==========================

Owner: constraints-and-flow.  Files: ``Makefile``, ``tools/``, ``constraints/``, ``flow/``,
``scripts/check_floorplan.py``, ``tests/cases/`` and this note.

Targets
-------

============================  ============================================================================
``make synth-LEVEL``          gate netlist ``build/LEVEL/synth.v`` (LEVEL: ``bank_pair``,
                              ``parity_bank``, ``bank_group``); the top reads the partitions' slow views
``make place-LEVEL``          floorplan, scan swap, global placement, scan stitch, detailed placement;
                              ``build/LEVEL/5_dplace.{odb,def,v,rpt,json}`` (timed in mode ``flow``),
                              ``5_dplace_func.rpt`` (timed in ``func``) and ``placed.png``
``make route-LEVEL``          clock tree, global and detailed route, fill and GDS:
                              ``build/LEVEL/{6_cts,7_groute,8_route}.{odb,def,v,rpt}``,
                              ``8_route.spef``, ``8_route.gds`` and ``routed.png``
``make views-LEVEL``          a partition's ``build/views/LEVEL.lef`` and ``LEVEL_{SS,TT,FF}.lib``,
                              from the routed partition
``make signoff-LEVEL``        the whole sign-off run on the routed level, in ``build/signoff/LEVEL``
``make signoff``              every level to GDS, then the sign-off of each in turn
``make equiv-LEVEL``          the placed, stitched netlist against the RTL
``make check-LEVEL``          ``scripts/check_floorplan.py`` on the placed level
``make ci-place``             bank_pair through global placement, then the gates (below)
``make check-selftest``       the check run on ``tests/cases/bad_pair``: it must fail there
``make ci-gates-selftest``    the CI gates run with four planted faults: each must stop them
``make all``                  every level placed and checked
============================  ============================================================================

The stages are in ``flow/stages/`` and share the procedures of ``flow/lib/``:
``common.tcl`` reads the design and the settings and saves each stage, ``floorplan.tcl``
places macros, partitions and pins and builds the bands, blockages, taps and grids,
``scan.tcl`` swaps and stitches the scan flops on the database, ``clock.tcl`` handles the
SRAM clock buffers and the early flag registers, and ``report.tcl`` writes the reports. Each
level adds its own part in ``flow/LEVEL/floorplan.tcl`` and ``flow/LEVEL/pdn.tcl``, and may add
``scan``, ``gplace``, ``stitch``, ``dplace``, ``cts``, ``groute`` and ``route`` hooks. Every
number is in ``flow/plan.json``.

Each stage writes an ``.odb`` (the P&R tool's), a ``.def`` (for OpenROAD, signoff and the check) and a
``.v``.  A stage reruns only when the *content* of its inputs changes: every input is seen
through ``build/.hash/PATH.md5``, which is rewritten only when the file's MD5 differs, so a
touched file or a rerun that writes the same bytes starts nothing.  Threads are pinned to 8.

``RTL_DIR`` (or ``RTL_DIR_<level>``) points a level at other RTL, e.g. a stand-in in
``build/``; by default all levels read ``rtl/``.

Modes
-----

Every SDC picks its mode from ``SDC_MODE`` (a Tcl or environment variable), else from
``SIGNOFF_MODE``, else ``func``; signoff's ``[[mode]]`` can set either, e.g.
``vars = { SDC_MODE = "shift" }``.

===========  ================================  =================================================
mode         case analysis                     clocks
===========  ================================  =================================================
``func``     test_mode=0, scan_en=0            clk 1000 ps, ring_clk 10000 ps
``shift``    test_mode=1, scan_en=1            both 10000 ps
``capture``  test_mode=1, scan_en=0            both 10000 ps
``flow``     test_mode=0, scan_en free         as func: the layout flow's own mode, so that the
                                               stitched shift paths are timed (and can get hold
                                               repair) in the same run; scan_en's paths get a
                                               10-cycle setup multicycle there (it switches only
                                               between shift and capture, at 10 ns)
===========  ================================  =================================================

``SDC_VIEWS=1`` leaves out ``set_driving_cell`` (the partitions' timing views are written so).
All SDCs are in ps and fF, set 30 ps setup and 8 ps hold uncertainty, 5% early/late derates on
cells and nets, 10% on the SRAM (its Liberty is a single typical view), a BUFx4 driver on
every input and 4 fF on every output, then take the port budgets from
``at_mean_arrival`` after ``source /opt/signoff/sdc.tcl``.

Exceptions (all at the top, each commented in the SDC):

* ring_clk <-> clk: ``set_max_delay -ignore_clock_latency`` of one core period each way and
  ``set_false_path -hold`` (ring_crossing's request/acknowledge synchronisers and held word).
* rst_n, ring_rst_n in func/flow: asynchronous inputs read only by their synchronisers
  (``reset_control``; test_mode=0 holds the bypass off): ``set_max_delay
  -ignore_clock_latency`` of one period of the reading clock and ``set_false_path -hold``.
  In shift/capture the bypass makes them synchronous resets, timed by their budgets.

No other false path, multicycle path or clock group.

Port budgets
------------

Top (from the locked limits): lookup* 400 ps in and out, update* 500 ps, ring_in*/ring_out*
4.5 ns against ring_clk; scan, test and reset ports 45% of their clock's period; every port in
shift/capture 45% of 10 ns.  Scan chains 0..22 are clk's (0..19 pass through the partitions),
chain 23 is ring_clk's.

Partitions (derived).  All against the partition's mean clock arrival, 1000 ps period, 30 ps
setup uncertainty; *external* is the delay set on the port, the partition keeps the rest.

=======================  =======  =====================================================================
ports                    delay    why
=======================  =======  =====================================================================
cmd_*, lookup_key,       in 800   From the top's command registers in the west column, up to ~500 um
write_entry                       away (the east pairs).  The key and entry buses go to all five
                                  partitions: at the slow corner, on placement wires, the repeated
                                  broadcast takes 500-700 ps, and a budget of 650 leaves the top
                                  short at u_pair3.  The partition registers them at the pin (c+1):
                                  170 ps less uncertainty holds one input buffer and the setup,
                                  which take 5-45 ps.  -min 20 ps: the top's fastest clock-to-output.
rst_n                    in 600   The top's reset distribution register (one copy per partition),
                                  used as a synchronous reset: 200 ps less than the commands for the
                                  reset's buffer tree inside.
direct_flag, bank_flags  out 850  Registered at c+3 next to their pins, they feed the top's scheduler
(pairs), parity_flags             *combinationally* into its command registers: the tightest path
                                  of the chip.  The partition gets only clock-to-output and one
                                  driver (120 ps less uncertainty); the top keeps 850 ps for up to
                                  500 um of wire and the scheduler's logic.
pair_bus (pair out)      out 650  Registered at c+3; the register may sit up to ~150 um from the east
                                  edge (the data come from SRAMs along the whole row): the pair keeps
                                  350 ps.
pair_bus (parity in)     in 380   The pair's 350 ps plus ~30 ps across the 10 um vertical channel;
                                  the parity keeps 590 ps for its 4-bus XOR tree before the register.
result_* (pairs),        out 800  Registered at c+4/c+5 at the pins, to the top's result merge and its
rebuild_*, replay_*,              output registers in the west column.
readback_*
scan_*, test_mode        45%      As the top's scan ports.
=======================  =======  =====================================================================

The flags budget is the one to watch: at the top the path is pair flag register -> pin ->
wire -> scheduler -> command register, and ``report::level_paths`` reports it through the
pairs' ``direct_flag``/``bank_flags`` pins (``build/bank_group/5_dplace*.rpt``).  The pairs'
flag pins sit at the east end of their north edge: in every orientation that is within ~300 um
of the top column (at the west end the MY/R180 copies would put them 500 um away, where the
path misses by about 280 ps).

Floorplan (``flow/plan.json``)
------------------------------

All numbers live in ``flow/plan.json``, read by the Tcl flow and by the check.  Origins and
heights are multiples of 2.16 um (rows 0.27 and M4 tracks 0.048 meet there), x origins of
0.432 um (sites 0.054 and M5 tracks 0.048), so pins of the partitions and the top line up.

* Die 560.304 x 278.64 um.  Top column x 0..36.288.  u_pair0/u_pair2 at x 36.288, u_parity at
  256.608, u_pair1/u_pair3 at 347.352; rows at y 10.824 (MX/R180, u_parity at 10.8) and 144.72
  (R0/MY).  The copies mirrored about a vertical axis stand 0.024 um east, and those mirrored
  about a horizontal axis 0.024 um north, of the 0.432 and 2.16 um steps: the mirror moves the
  partitions' M4 and M5 pins by half a track pitch, and the shift puts them back on the top's
  tracks (run F8).  Channels: north, middle and south 10.8, vertical 10.368 um; all <= 12 um.
* bank_pair 209.952 x 123.12 um: eight SRAMs in one row at y 4.32, as four face-to-face way
  pairs (bank A = bank 0 MY, bank B = bank 1 R0, pins facing a 11.88 um logic channel), 2.16 um
  between way pairs, 20 um at the east edge for the pair bus registers, 34.8 um of logic to the
  north.  Pins: pair_bus on the east edge (M4, 0.192 um steps from y 12); direct_flag and
  bank_flags at the east end of the north edge (x 196-205, M5); scan_*, test_mode at the
  south-west corner of the west edge (y 2-20, M4: in every orientation at an end of the middle
  channel, near the die's south scan pins); everything else on the east half of the north
  edge (x 96-194, M5), so that in every orientation the commands, keys and write entries
  gather round the parity column, where u_parity's own north pins meet the same broadcast
  buses.
* parity_bank 80.352 x 257.04 um: four SRAMs in two columns (west MY, east R0, pins facing a
  38 um channel), one at each end of each column, so the middle 80 um are free for the pair
  buses' horizontal traffic.  Pins: pair_bus slices on the west (u_pair0, u_pair2) and east
  (u_pair1, u_pair3) edges, each pin at the die height of its pair's pin (computed from the
  pairs' orientations); command, key and write-entry inputs, clk and rst_n on the north edge
  (M5), next to the broadcast key/entry buses in the north channel; results and parity flags
  on the west edge at the middle channel (y 128.5), the shortest way back to the top column;
  scan and test pins on the south edge.
* Top pins: update*, ring*, rst_n on the north edge above the column; clk on the north edge
  at x 275.6 (above u_parity); lookup* on the west edge; scan and test on the south edge:
  scan_en, test_mode and chains 20-23 (the top's), 0-3 and 8-11 (u_pair0, u_pair2) under the
  column, 16-19 under u_parity, 4-7 and 12-15 (u_pair1, u_pair3) at the south-east corner.
* The top's own cells, as synthesized, are fenced into the column (an exclusive region,
  ``top_column``); repair and repeater buffers stay free, so the long wires get their repeaters
  in the channels.
* Keep-outs: 1.08 um around each SRAM (rows cut by tapcell's halo).
* Macros keep R0 and MY; they are found by query (instances whose master is a block), sorted
  by name (bank outer, way inner) and given the plan's slots.  The top's partitions are found
  the same way and must each have an entry in the plan.

M6 bands
~~~~~~~~

Reserved bands (the switch's packet buses), in pair coordinates: 6.808-17.816, 31.432-42.44,
80.68-91.688, 105.304-116.312 (11.008 um = 172 M6 tracks each): 35.8% of the pair's M6 tracks,
symmetric about the centre line (61.56), so the MX/R180 copies line up with R0/MY.  The top's
own band in each pair row is the centre one, 58.36-64.76.  At the die they lie at the row
origin plus these, over the full die width (8 reserved bands, 2 top bands); the parity
partition has all ten at the same die heights (34.3% of its M6 tracks reserved).  Each
partition obstructs M6 over the reserved bands and the top band; the top obstructs M6 over the
reserved bands across the die and over each partition outside its own band.  The partitions'
M6 supply straps are kept out of the bands by the obstructions (pdngen honours them).

Power
~~~~~

Partitions: M1/M2 rails, M5 straps (0.12 um, 5.4 um pitch) that reach the SRAMs' M4 supply
pins through the macro grid, M6 straps (0.288 um, 4.32 um pitch) outside the bands as the
partition's supply pins.  Top: the same in its column, then over the die the straps of the
``grid`` entry of its block in ``flow/plan.json``:

=====  =========  ==========  ======  ======================================
layer  width      spacing     pitch   share of the layer's signal tracks
=====  =========  ==========  ======  ======================================
M7     0.544      0.544       5.4     26.7%
M8     2.0        1.2         10.8    67.2%
M9     2.0        1.6         7.2     55.6%
=====  =========  ==========  ======  ======================================

M7 joins the partitions' M6 pins (cut pitch 0.34/0.08 for V6, six cuts at each crossing). M7
can be no wider than 0.544 um (the kit's width table), so a lower drop through M7 takes more
straps, not wider ones.  M8 and M9 carry no signals (the top routes to M7), and both are at
their widest (2.0 um; the DRC deck's rule M9.W.5 flags wider M9 straps, such as the 6.4 um ones
of runs F20 to F22).  Three M9 straps of each net stand in each 21.6 um, and the feed points
keep the 21.6 um pitch of the switch grid above, on every third strap.
``scripts/power_sources.py`` reads the M9 straps and the feed pitch from the same entry and
writes the feed points for signoff's ``power.sources`` into signoff/bank_group.toml, every 50
um in y; rerun it with ``--write`` after any change to M9.

Signoff's drop solver sees a partition through its abstract and draws the partition's whole
current from one point on each of its pin shapes, the point nearest the partition's centre
(and the 0.032 um end pieces of each M6 strap).  The drop it reports for a partition is
therefore set by the top's M7 straps near the partition's vertical centre line and edges,
and by the M6 of the pin between the nearest V6 and that point, not by the current spread
along the straps.  The run record "The top's static drop (runs I0 to I13)" has the runs
that led to this grid.

Where the top's M6 straps cross the bands over the partitions, pdngen adds two one-row vias
to M7 on the strap's edges beside the strap's own via, and their cuts break the cut spacing
rule (about 6,000 markers in every route of the top). The top's grid therefore removes every
supply via that lies inside a larger one of its net (``drop_nested_supply_vias``).

Clock
~~~~~

clk enters at x 275.6 on the north edge above u_parity. Each partition builds its own tree in
SLVT buffers (BUFx4 to BUFx12), with ``set_wire_rc -clock`` on M5 and a skew bound of 20 ps.
The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
registers, so each SRAM clock pin is first taken off the clock net and given a buffer of its
own beside the pin. The tree builder then balances that buffer's input with the register
clock pins. Hanging the pins on the finished register tree would not work, because most
register leaves are behind clock gates and the nearest free leaf can be 100 um away.

The pairs' ten flag registers take their clock from the net above their leaf buffer, about
one buffer (20 ps) earlier than the other registers. The flags keep only 120 ps after the
mean clock arrival, and with 5% OCV on a 230 ps tree a flag register clocked late misses by
about 36 ps.

At the top a planned trunk (``clock_trunk`` in ``flow/plan.json``) places buffers about 60 um
apart from a root below the clk pin to the top of the column and to each partition's clock pin,
along the north channel and down the channels beside u_parity, and the tree builder builds only
the column's trees below it. Each partition pin is then delayed until its arrival plus the
partition's own insertion delay reaches the mean arrival at the top's registers (doc/plan.rst,
Clock tree). ring_clk gets its own tree in the column (180 ps).

Scan
~~~~

After the floorplan every ``DFFHQNx1..3`` (the only flops synthesis maps to, besides the
synchronisers) becomes the ``SDFHx1..3`` of the same Vt; SE is scan_en, and until stitching SI
reads the flop's own QN, so no input is open.  After global placement the flops of each clock
domain are ordered in 10 um serpentine bands and cut into the domain's chains (partitions 4 on
clk; top 3 on clk, ports 20..22, and 1 on ring_clk, port 23); scan_out leaves the RTL's tie.
Flops of ``sync_cell`` (listed by synthesis) stay out of the chains, so no chain ends on a
synchroniser's first stage.  Chains invert at every stage (QN only).
``build/LEVEL/scan_chains.txt`` lists them; the check traces them in the DEF.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the settings to the plan: utilization,
keep-outs, pin sides and layers (and, for u_parity, that each pair-bus pin faces its pair's
pin), macro slots and orientations, routing layers, the M6 bands, channel widths, the SLVT
share (at most 28%), scan chains (traced from scan_in to scan_out) and the pinned thread count.
``tests/cases/bad_pair`` is a small bad floorplan (rotated macro, macro off its slot, a cell in a
keep-out, a pair-bus pin on the wrong edge, an open band with a supply strap in it);
``make check-selftest`` shows the check failing on it.

``make ci-place`` runs bank_pair through global placement and then ``flow/stages/gates.tcl``
once per mode; it fails on an unconstrained endpoint (``check_setup``), a constraint that
matches nothing (any STA warning while the SDC is read), an illegal macro (outside the die,
not fixed, overlapping, not R0/MY, not the planned count) or an unconnected supply pin (and
``check_power_grid``), then on the floorplan check.

Placement stage
---------------

Global placement is timing driven at the plan's density.  Detailed placement runs two rounds of
``repair_design`` (repeaters at most 100 um apart, in LVT/RVT, and a fan-out bound of 32 set in
the session only, not in the SDC) and ``repair_timing``, each followed by legalisation: at the
top, the first legalisation moves the repeaters that repair puts over the partitions into the
channels, which costs the broadcast wires about 900 ps, and the second round mends them.  SLVT
is left to ``repair_timing``; ``tools/synth.tcl``'s ``leak_price`` keeps it rare in synthesis.

Routing stages
--------------

The stages after placement load SS and FF as corners, so that every repair sees both. The
flow's own SDC mode times function with scan_en free. For the pairs, shift-mode scenes at
both corners are added to hold repair, because in the test modes the inputs may change right
at the clock where the functional mode allows 20 ps. The parity partition leaves them out
(see the figures below).

``6_cts``
    Every input gets a BUFx2 at its pin (``buffer_ports -inputs``), because sign-off wants a
    buffer between each port and its logic, and at SS a BUFx4 alone takes a quarter of the
    inputs' 170 ps. The tree is built as described under Clock, and the SDC is read again
    with ``::clock_tree_built`` set, so that the port budgets count from the tree's mean
    arrival. Setup is repaired with a 10 ps margin, hold with 5 ps, then setup to 0.
``7_groute``
    Global route with the capacity derated by 25% (parity_bank 10%), then repair of slew,
    setup and hold on the global routes, and an incremental route. ``repair_antennas`` finds
    nothing, because the kit's LEF has no antenna rules. At the top, the first repeater of
    every wire that leaves the column into the north or south channel is moved into the
    column first, at the height of the nearer M6 band, so that global route can send the
    wire through the band as well as the channel (run E1).
``8_route``
    Detailed route, fill, the database and DEF, then extraction with the platform's rules and
    the final timing report.

Where the derated capacity overflows, the router reports how many gcell edges are short of
real tracks. On bank_pair that count was 0, and the detailed router cleared every run without
a violation. The parity partition's first global route needs ``-allow_congestion``. There
1,644 nets must cross the lower edge of the upper SRAM row, where the router counts 1,642
tracks, and 2 edges were short of real tracks. The detailed router still ended with no
violation. A wider parity partition is the real remedy.

Soft placement blockages keep global placement out of bank_pair's four SRAM channels, which
carry the escape routes of 790 SRAM pins each. With logic there, global route of bank_pair
overflows by about 9,000 tracks.

The supply straps stop short of the die edge, so under a group of M5 pins the outermost rail
has no via and feeds its cells from far along the row. At bank_pair's north pins a hold
buffer there saw 1.44% of drop. Hard blockages between the row's taps keep cells out of that
row, and they are removed before fill.

Stream-out merges the routed DEF with the platform's cell GDS in KLayout (``flow/gds.py``).
The LEF files are given to the reader in full, because a technology file's own LEF paths
count from the DEF's folder. The SRAM has no layout and stays a black box. At the top the
partitions' GDS files come in whole, and the cells that they share with the library are
taken from the library once.

The partitions' views are written from the routed database and its extracted parasitics,
with the tree's latency in them.

Figures
-------

Every figure comes from ``build/LEVEL/5_dplace.rpt`` (mode ``flow``) and
``5_dplace_func.rpt`` (mode ``func``), written by ``make place-LEVEL``: SS corner, placement
parasitics, ideal clocks (no tree yet), 5% derates (SRAM 10%), 30 ps setup uncertainty.  As
run on 2026-12-21 at 15:35 on the RTL of that time (a clean ``make all`` with ``-j2`` took
68 s; the flow is deterministic: a second run gave the same figures):

===========  ===========  =============  ======  ============  ==============  =================
level        synth cells  placed cells   SLVT    cells/core*   WNS func/flow   TNS func/flow
===========  ===========  =============  ======  ============  ==============  =================
bank_pair    9,592        11,626         6.4%    13.1%         +29.2 / +29.2   0 / 0
parity_bank  20,792       23,517         2.2%    41.3%         +33.8 / +33.8   0 / 0
bank_group   15,788       26,678         6.3%    17.0%         +11.7 / +11.7   0 / 0
===========  ===========  =============  ======  ============  ==============  =================

\* standard cells over the core less the macros (with the macros: 50.9%, 61.9%, 86.2%).

The flags into the top's command registers (func): u_pair1 +127.8 ps (worst endpoint), u_pair3 +97 ps,
u_pair0 +182 ps, u_pair2 +187 ps, u_parity +167 ps.  The equivalence checker proved all three placed,
stitched netlists equal to the RTL (scan_en held 0; at the top after both resets).

Routed figures
--------------

The routed figures were taken on 2026-12-21 between 17:10 and 18:50, bank_pair on the RTL of
16:49 and parity_bank on that of 18:04.
Setup is at SS and hold the worst of every mode at FF, as sign-off read them. The global-route
overflow is counted against the derated capacity (25%, parity_bank 10%). Utilization counts
cells, taps and macros over the core, without fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Utilization
     - Setup WNS / TNS
     - Hold
     - Overflow
     - DRC
     - IR drop
   * - bank_pair
     - 14,917
     - 52.0%
     - +15.6 ps / 0
     - +0.1 ps
     - 2,687 tracks, none short of real tracks
     - 0
     - 0.42%
   * - parity_bank
     - 35,570
     - 71.1%
     - +1.1 ps / 0
     - -7.1 ps (test modes), +0.4 ps (func)
     - first route 607 tracks, 4 edges short of real tracks
     - 0
     - 0.79%
   * - bank_group
     - 29,875 (placed)
     - 86.6% with the partitions
     - +0.2 ps after the tree (flow's figure)
     - +6.1 ps (flow's figure)
     - global route fails
     - not routed
     - not run

The whole sign-off runs ended as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed checks
   * - bank_pair
     - FAIL
     - mutants (70% caught, bench), record (no row in ``runs/signoff.csv``)
   * - parity_bank
     - FAIL
     - slack (test-mode input hold, 139 endpoints, worst -7.1 ps at FF), clocks (clock pin
       slew 73 ps at TT on 7 pins, limit 60), electrical (one pin at 329 ps of slew, limit
       320), mutants (66.7%), record
   * - bank_group
     - not run
     - the top was not routed

In parity_bank the inputs' window was what failed. They keep 170 ps at SS after the mean clock
arrival, OCV on its 250 ps tree takes about 33 ps at each end, and a test-mode -min 0 needed
about 40 ps of delay at FF (90 ps at SS). The functional inputs keep their functional
earliest arrival (20 ps) in the test modes too, since the same registers drive them on the
same tree, and the partition passes hold in every mode without test-mode hold repair (S3).

On the first floorplan 3,537 nets had to cross the column's east edge, where the global router
counted 1,414 tracks (GRT-1285), so the top was not routed.  The present floorplan (runs F1 to
F13) widens the channels and the top's M6 band and opens the band in the partitions' abstracts.
The top routes globally on it, and detailed route ends with DRC markers (see the run record).

Port budgets for signoff
------------------------

``constraints/bank_pair.ports.toml`` and ``constraints/parity_bank.ports.toml`` hold the
partitions' budgets as ``[[timing.port]]`` entries, for the partitions' signoff configurations
to include beside their locked limits (which have none).  With them, ``signoff run ...
--early build/LEVEL/5_dplace.def`` passed lock, placement, exceptions, constrained and sdc
for both partitions.
