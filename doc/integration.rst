Bank group integration
======================

The bank group is delivered as a hard block, ``bank_group``, 560.304 um by
278.640 um, with two hardened partitions inside it: ``bank_pair`` (placed
four times as ``u_pair0`` to ``u_pair3``) and ``parity_bank`` (``u_parity``).
The switch places sixteen copies of the top. The partitions are handed over
too, because the top's views are built from theirs and a chip flow that times
or checks the block flat needs them. What the ports do is specified in the
interface page (doc/interface.rst), and the floorplan and clocking in the plan
(doc/plan.rst). This page gathers what chip integration needs to place, feed,
clock and time the block.

Hand-off views
--------------

``make handoff`` writes every view of every level into
``build/handoff/REVISION/LEVEL/``, with a ``manifest.txt`` of sizes and MD5
sums per revision, for the base revision from the build folder itself and
for the final revision from ``build/final``. Both are laid out on demand, the
final one by ``make final-route-LEVEL``. Another build folder with the same
level names can be handed off with ``HANDOFF_REVISIONS`` and
``HANDOFF_FROM_<revision>``, and is taken as it stands. A missing file stops
the target with its name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``LEVEL.gds``
     - layout, SRAMs as black boxes (``fakeram_256x128`` has no layout)
     - the routed level, partitions merged into the top
   * - ``LEVEL.lef``
     - abstract: pins, supply pins, obstructions
     - partitions: their views for the top. Top: its own, see below
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model, one corner per file
     - the routed level with its parasitics, in the ``func`` mode
   * - ``LEVEL.v``
     - final netlist, partitions as cells in the top's netlist
     - the last layout stage (ECO)
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - the extraction of the last layout stage
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - effective constraints of each mode
     - the level's SDC read on the routed layout with the mode set
   * - ``LEVEL_pins.csv`` (partitions)
     - every pin's edge, layer, order and position
     - the floorplan's pin rules, as in the pin order page (doc/pin_order.rst)

Some things are worth knowing before these files are used:

- The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same parasitics. Only the cells change between corners.
- The timing models are written one corner per session, because a session with
  several corners loaded gives every view the slow clock-to-output. They are
  written without ``set_driving_cell``, so the chip's own drivers apply.
- The SDC files are written with propagated clocks. Their port delays refer to
  the register whose clock arrival is nearest the level's mean arrival
  (``-reference_pin``), as the constraints compute them on the routed tree.
- The top's timing model leaves out the exceptions that name ``-to`` (the
  clock crossings bounded by ``set_max_delay``). The layout tool warns about
  this when it writes the model, and such paths come out tighter than the SDC
  has them.
- The SRAM has a typical-only timing model, derated by 10%, so every slack
  through an SRAM is an estimate, in the partitions' models too.

Abstracts
~~~~~~~~~

The partition abstracts cover M1 to M5 whole and M6 everywhere except the
top's own band over the partition, 0.3 um inside the edge, so that the top
reaches the pins from outside and routes nothing else over a partition. The
top's abstract is written the same way for the switch: M1 to M5, M7 and M8
are covered, and M6 is covered except in the reserved bands described below.
Its supply pins are its M9 straps. The top's abstract also carries the
partitions' covers, which close M6 over each partition, so the reserved bands
are cut out of its M6 obstructions after it is written. That is safe because
neither the top nor the partitions hold M6 metal in those bands, which
``make targets`` checks at every level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift and capture
     - Relation
   * - core
     - ``clk``
     - 1.0 GHz at SS (0.63 V, 100 C)
     - 100 MHz
     - none to ``ring_clk``
   * - ring
     - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``

``clk`` enters on the north edge at x 296.784 um (M5), above ``u_parity``.
The top builds a trunk from there to the five partition clock pins and its
own registers, and the partitions build their own trees. On run F23 the
clock report gives 308.7 to 512.2 ps of insertion delay at SS in the ``func``
mode, from the pin to the top's sinks (``make clock-bank_group``). The port
budgets below count from the clock's mean arrival at the block's registers,
not from the ``clk`` pin, so the switch's share of each budget starts at that
arrival.

Every transfer between ``ring_clk`` and ``clk`` goes through a request and
acknowledge handshake with two-flop synchronizers, and the word is held stable
in the source domain. The constraints bound each direction to one core period
without clock latency and drop its hold check. The ring's configuration takes
effect in the core within 100 ``clk`` cycles (the interface page, Configuration
ring).

In the test modes both clocks run at 10 ns, and scan chains never mix the two
clocks.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low and
asynchronous, and each is synchronized in its own domain for assertion and
release alike. Either may be asserted alone. The interface page (Resets)
gives the width of each reset and their order when both are asserted, as at
power-up.

.. list-table::
   :header-rows: 1

   * - Port group
     - Core reset alone (``rst_n`` low)
     - Ring reset alone (``ring_rst_n`` low)
   * - ``lookupP_ready``, ``update_ready``
     - low within 6 ``clk`` cycles. The ready of each enabled port is high
       again within 300 cycles after ``rst_n`` rises, once the table is
       cleared and the ring's ``SEED`` and ``ENABLE`` are copied
     - unchanged, lookups and updates go on
   * - ``lookupP_valid``, ``update_valid``
     - a request accepted after ``rst_n`` fell is dropped without a result
     - unchanged
   * - ``lookupP_result_*``
     - results of lookups accepted before ``rst_n`` fell may still appear in
       the first 6 cycles, and are correct if they do
     - unchanged
   * - ``ring_in_*``
     - unchanged, the ring keeps running
     - bytes arriving in reset are dropped. Which frames after the release
       are served, cut or dropped is given on the interface page (Resets,
       Ring reset)
   * - ``ring_out_*``
     - unchanged
     - the ring registers return to their reset values, bytes inside the
       ring are dropped, and ``ring_out_valid`` stays low until bytes that
       arrived after the release come out
   * - Counters and configuration
     - counters restart at zero, ``SEED`` and ``ENABLE`` are copied from the
       ring before ready rises
     - the core keeps its last ``SEED`` and ``ENABLE``, which read back as
       their reset values until written again

With ``test_mode`` high both resets bypass their synchronizers and act as
synchronous resets from the pins, so the tester controls them directly.

Port budgets
------------

The top registers every port at its pin. The budgets are those of the
specification, set in ``constraints/bank_group.sdc`` against the mean clock
arrival of the block's registers. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Peer
   * - ``lookup*``
     - ``clk``
     - 400
     - 400
     - the adjacent match stage
   * - ``update*``
     - ``clk``
     - 500
     - 500
     - the learning engine across the die
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4,500
     - 4,500
     - the neighbouring ring node
   * - ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 450
     - 450
     - the tester, 45% of the core period
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 4,500
     - 4,500
     - the tester
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - none
     -
     - asynchronous, bounded to one period of their own clock from the pin

In ``shift`` and ``capture`` every port gets 4,500 ps, 45% of the 10 ns test
period, and the resets are timed like the other inputs.

The pins are placed by the floorplan from flow/plan.json:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Span (um)
   * - ``clk``
     - north, M5
     - at x 296.784
   * - ``update_*``, ``ring_*``, ``rst_n``
     - north, M5
     - x 0.864 to 35.424, above the top's logic column
   * - ``lookup*``
     - west, M4
     - y 4.32 to 274.32
   * - scan and test ports
     - south, M5
     - three groups, see Scan

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Each partition has M1 and
M2 rails, M5 straps to the SRAMs' M4 supply pins, and M6 straps outside the
reserved bands as its supply pins. The top joins the partitions' M6 straps
from M7 and adds M8 and M9 over the whole die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M7
     - 0.544
     - 5.4
     - joins the partitions' M6 pins
   * - M8
     - 2.0
     - 10.8
     - spreads the current across the die
   * - M9
     - 2.0
     - 7.2
     - the top's supply pins, where the switch feeds it

The top expects its feeds on the M9 straps. Three straps of each net stand in
every 21.6 um, and the sign-off drop analysis feeds every third one, which
stands for a switch grid at 21.6 um pitch above the block. That pitch is our
assumption and must be checked against the switch's grid. The feed points lie
every 50 um in y from 10 um, VSS from x 4.0 um and VDD from x 7.6 um, on a
21.6 um pitch (``scripts/power_sources.py`` writes them for sign-off).

The 3% static drop limit is shared out as 1% in each partition and 2% in the
top, because their drops add. Sign-off assumes 4 mW for each active macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``bank_pair``
     - 1%
     - 0.48%
     - S11
   * - ``parity_bank``
     - 1%
     - 0.67%
     - S11
   * - top
     - 2%
     - 1.56% (VDD), 1.72% (VSS)
     - S12
   * - partition and top, worst
     - 3%
     - 1.98% (VDD, pair), 2.39% (VSS, parity)
     - ``make targets`` on S11 and S12

Reserved M6 tracks
------------------

A third of the M6 tracks over every partition is left to the switch's
ingress-to-traffic-manager packet buses. The tracks lie in horizontal bands at
fixed partition coordinates, symmetric about each partition's horizontal
centre line, so the mirrored copies line up in rows across the die. Each band
is 11.008 um high, 172 tracks at the 0.064 um M6 pitch. Neither the top nor
the partitions put M6 metal in a band, and the top's abstract leaves the bands
open over its whole width.

.. list-table::
   :header-rows: 1

   * - Level
     - Bands, own coordinates (um, y)
     - Share of the height
   * - ``bank_pair``
     - 6.808 to 17.816, 31.432 to 42.440, 80.680 to 91.688, 105.304 to 116.312
     - 35.8%
   * - ``parity_bank``
     - the same four, and 140.728 to 151.736, 165.352 to 176.360, 214.600 to
       225.608, 239.224 to 250.232
     - 34.3%
   * - ``bank_group`` (die)
     - 17.608 to 28.640, 42.232 to 53.264, 91.480 to 102.512, 116.104 to
       127.136, 151.528 to 162.536, 176.152 to 187.160, 225.400 to 236.408,
       250.024 to 261.032
     -

The shares are those of ``make targets`` on S11. In the south row the pairs
stand 0.024 um above ``u_parity``, so the die's first four bands are the union
of both, 0.024 um taller than a partition's band. The top's own signals cross
the pair rows on M6 only in its band over each row, die y 55.800 to 88.920 and
189.720 to 222.840. Those rows are not for the switch.

Scan
----

There are 24 chains, each from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en``
and ``test_mode`` go to every level. The chain lengths are those of the
layouts of F23 (top) and S11 (partitions).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length (flip-flops)
     - Pins (south edge, M5, x in um)
   * - 0 to 3
     - ``u_pair0``
     - ``clk``
     - 598 or 599
     - 0.864 to 35.424
   * - 4 to 7
     - ``u_pair1``
     - ``clk``
     - 598 or 599
     - 535.304 to 557.280
   * - 8 to 11
     - ``u_pair2``
     - ``clk``
     - 598 or 599
     - 0.864 to 35.424
   * - 12 to 15
     - ``u_pair3``
     - ``clk``
     - 598 or 599
     - 535.304 to 557.280
   * - 16 to 19
     - ``u_parity``
     - ``clk``
     - 1,995 or 1,996
     - 266.608 to 308.608
   * - 20 to 22
     - top
     - ``clk``
     - 1,702 or 1,703
     - 0.864 to 35.424
   * - 23
     - top (ring)
     - ``ring_clk``
     - 325
     - 0.864 to 35.424

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns

With ``test_mode`` high the clock gates are open and the resets come from the
pins. Shift through every chain is simulated on the routed netlists by
``make scan-LEVEL``.

Revisions
---------

Two revisions are delivered. The base revision is the present design and
goes into early silicon. The final revision adds a background scrubber and
keeps the base revision's outlines, pins, macro placement and power grid, so
the abstracts, pin orders, feeds and reserved bands of this page hold for
both. The base revision already has the scrubber's place at its interfaces:
the parity partition decodes a scrub read command, and ring addresses 0x04 to
0x07 are kept for the scrubber's counters and read as zero, so the ring delay
is the same in both revisions. The timing models, netlists, parasitics and
layouts differ, and each revision's come from its own build folder.
