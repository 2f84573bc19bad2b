Repeater chains that turn back, and the final top's repair priced for period: runs F49, R27 to R31, S80 to S87
===============================================================================================================

``make signoff`` from a clean checkout of 47cdff0 failed on items that no
pending row covers: setup of both tops (F48 at -22.8 ps on one endpoint, R26
at -47.1 ps on 388, as S78 and S79 read them) and the record of both tops,
whose cell area, cell count and setup slack in ``runs/signoff.csv`` were
still those of F45 and R23, laid out from the RTL before the flagged-stream
mend.

Base top: a chain that turns back
---------------------------------

F48's one failing endpoint is the north copy of key bit 12
(``u_commands.row_key[12]``) into ``u_pair1/lookup_key[12]``. Its repeaters,
by location on the routed database:

.. code-block:: text

   register      (27, 213)   rebuffer48 (31, 218)   inverter (33, 256)   load_slew9539 (28, 202)
   load_slew10496 (146, 272) -> u_pair0 pin
   load_slew10497 (192, 270) -> u_parity pin
   load_slew10498 (246, 273)  load_slew13068 (197, 273)  load_slew13069 (124, 273)
   rebuffer2634   (34, 273)   load_slew13074 (109, 272)  load_slew13075 (193, 272)
   load_slew13076 (289, 272)  load_slew13077 (406, 272) -> u_pair1 pin (447, 268)

The branch to ``u_pair1`` runs east along the north band to x 246 um, back
west to the fence's edge and east again: 1,031 um through 13 cells for a
way of 474 um. After timing-driven placement the tree was straight
(``rebuffer2634`` to ``rebuffer2638`` from the fence's edge to x 445 um).
Detailed placement's repair rounds rebuilt it, and the branch came to pass
through ``rebuffer2634``, which stayed at the fence's edge; the routed
repair could then only size the chain: -3.6 ps in the flow, -22.8 ps at
sign-off.

A scan of every load reached through repeaters on F48 (the route through the
chain against the direct way, a scratch script) found this branch the
longest detour of a data path. Others with more than 100 um of detour, such
as the skid-valid flag of front end 0 into logic 6 um from it through
232 um, keep 25 ps of slack or more; the rest are the scan-enable, reset,
test-mode and clock trees and the input ports' first registers, which the
step below does not touch.

The routed stage (``flow/bank_group/eco.tcl``, both revisions) now moves a
load with less than 25 ps of setup slack, whose chain runs more than 100 um
longer than the way from an earlier node of the same polarity, onto that
node's net, with a repeater every 90 um on the new way, which must keep clear
of the partitions and the fence; repeaters left without a load are removed.
On F48's routed database it moved the one load onto ``load_slew10496``'s
net (600 um, three repeaters in, eight out). F49 is the base top that make
lays out with the step (DEF 1172dcd5...): +9.8 ps of setup and +9.5 ps of
hold in the flow, and sign-off with slack alone reads setup +8.6 ps and
hold +3.4 ps (S80).

The ``Makefile`` no longer counts ``eco.tcl`` as an input of the stages
before the routed one, which alone sources it, so that a change to it reruns
``9_eco`` only.

Final top: the routed repair stopped on its price
-------------------------------------------------

R26's worst endpoints were the scrubber's syndrome register, from
``u_commands.pair_row[27]``: the compare of the written row with the
scrubber's row, 5 um from the register, hung off a chain that ran 100 um
south to the middle channel and back (228 um). The step above moves it onto
the row register's inverter. The rest of R26's 711 failing endpoints are
paths of 25 to 30 cells inside the fence, the flags and the bucket compares
into the command registers, the merge lines and the repair state, whose
cells lie up and down the 278 um column. The routed repair reached -19.5 ps
on its estimate and -77.6 ps once routed, and it and the threshold swaps
after it stopped with the message that further steps gained less than they
cost (RSZ-9933: 1% of the period worth 1.6% to 2.7% of area), with about
21,600 um2 free at the top.

The router's repairs take a price of period in area
(``set_opt_config -area_per_period``, default 1.2). Trials from R26's
databases, each with the detour step:

.. list-table::
   :header-rows: 1

   * - Run
     - Price of 1% of period (percent of area)
     - Flow WNS after routing (ps)
     - TNS (ps)
     - Hold (ps)
   * - R26
     - default
     - -61.7
     - -11,600
     - +5.0
   * - R27
     - 10, routed stage alone
     - -31.6
     - -2,676
     - +15.0
   * - R28
     - 30, routed stage alone
     - -27.9
     - -1,691
     - +15.0
   * - R29
     - 10, from detailed placement on
     - -27.2
     - -762
     - +13.4
   * - R30
     - 10, from global placement on
     - -46.5
     - -2,760
     - +8.8
   * - R31
     - 30, from detailed placement on
     - -41.7
     - not kept
     - not kept

R29's setting went in (``tools/final_pnr_extras.tcl``): the price is 10
from detailed placement on, set again after each stage reads its database.
In R29 the detour step moved six loads, key bits into ``u_pair1`` and
``u_pair3`` whose chains ran up to 1,178 um for a way of 517 um.
Make laid out the final top with it and gave R29's DEF again (5221169...).
The rest of R29's misses are the logic paths inside the fence named above;
its worst runs from ``u_front1.bucket_row[4]`` through 27 cells into
``u_commands.pair_op[11]``.

Sign-off
--------

The partitions were signed off again from this machine's build: S81 ``bank_pair`` PASS, S82
``parity_bank`` PASS, S83 final ``bank_pair`` PASS, S84 final
``parity_bank`` OPEN on its listed VSS drop (1.71%). S83 and S84 first
stopped on the frozen check, because the base revision's frozen start
(``make build/LEVEL/1_floorplan_frozen.def``) had not been made; both ran
again after it. The final partitions were then laid out again by make, with
the setting above in their dependencies, and gave the same DEF and GDS as
S83 and S84 read.

.. code-block:: text

   S80 (F49, slack alone)  PASS slack  setup +8.6 ps, hold +3.4 ps
   S85 (F49, --record)     SIGNOFF OPEN bank_group: 25 passed; open: routing, drc, lvs,
                           electrical; levels PASS; setup +8.6 ps, hold +3.4 ps, 291.8 mW
                           routing 31 failing rule items (596 router markers), DRC 117
                           markers (M4 46, M5 42, V4 10, M6 8, V5 8, V6 3), LVS 82 shorts,
                           slew 135 pins over 320 ps at SS, up to 540 ps
   S86 (R29, slack alone)  FAIL slack  setup/func/SS: -0.01757 ns, u_front1.bucket_row[4]$_DFF_P_/QN
                           to u_commands.pair_op[11]$_SDFF_PP0_/D; 55 of 16437 endpoints miss,
                           by 0.3612 ns in all; hold +12.3 ps
   S87 (R29, --record)     SIGNOFF OPEN bank_group_final: 24 passed; open: routing, drc, lvs,
                           slack, electrical, levels; setup -17.6 ps (listed), hold +12.3 ps,
                           293.7 mW; routing 14 failing rule items (37 router markers),
                           DRC 2 markers, LVS 6 shorts, slew 71 pins over 320 ps at SS, up
                           to 703 ps; levels on S84's listed drop

Each DRC run covered 320 of the die's 1,596 windows, as the deck's note says.
S85 and S87 wrote the tops' figures to ``runs/signoff.csv``: cell area
5,501 and 6,389 um2, 20,049 and 23,720 cells after synthesis, setup +8.6
and -17.6 ps, where the file held F45's and R23's (5,272 and 5,948 um2,
18,933 and 22,676 cells, +2.3 and +14.4 ps).

Sign-off reads R29 10 ps better than the flow (-17.6 against -27.2 ps). The
final top's setup miss is listed in ``signoff/pending`` with S86's figure.

Own checks: scan shift passes through every chain of every level in both
revisions (the tops on F49 and R29) and the reset check passes on both
revisions' RTL and gates. On F49: flat timing
passes setup (+10.3 ps) and fails hold by 3.3 ps at two pin registers of
front end 0 (``lookup0_key[63]`` and ``[55]``; F45: -5.6 ps at 22); make
targets passes except 27 top M6 shapes over the partitions (F45: 22), with
SLVT at 21.6% of the top's cells and IR sums of 2.05% (VDD) and 2.40% (VSS).
On R29 flat timing fails setup by 27.2 ps on 81 endpoints (its hold passes
at +4.2 ps), and make final-targets fails on 11 top M6 shapes (R23: 16) and
the listed VSS sum of 3.45%, with SLVT at 24.9% of the top's cells.

Open
----

- The final top's setup (above), listed.
- The base top's physical classes rose against F45 with the flagged-stream
  RTL (routing items 20 to 31, DRC markers 9 to 117, LVS shorts 33 to 82,
  slew pins 36 to 135), and the final's slew and routing items rose against
  R23 (51 to 71 pins, 12 to 14 items) while its DRC markers and shorts fell
  (14 to 2, 18 to 6); all are listed.
- The base flow's setting that asks repair to close reachable ends has had
  no effect in any layout (tools/README.rst); it is left as it is.
- Not run: ``--release``, the hand-off views and a clean checkout of these
  layouts.
