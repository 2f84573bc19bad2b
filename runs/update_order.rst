Updates in acceptance order: the pending-buffer fix laid out again, runs F37 to F40 and R18 to R19
==================================================================================================

A move was overtaken by a later update of another bucket. An insert or clear
forwarded its data from its read grant, while a move forwarded only once its
read-back returned, or after the replay of a failed source read. An insert
granted just after a move was then seen about six cycles before the move, so
a lookup accepted after one that had seen the insert could still see the
bucket before the move (Bank group interface, Updates).

Fix
---

Each pending-buffer entry now records at its grant which entries are not yet
visible, and becomes visible once its own data is in and all of those are
visible (``rtl/pending_buffer.sv``). Grants, reads and writes are unchanged,
so the update rate is the old one.

Holding every update's read while a move lacked its data was tried first.
It removed the reordering as well, but the bench's ``reset`` run, which
offers an update every 4 cycles with random moves, then ran into its
16,000-cycle watchdog: the port took one update in 4.0 cycles and the
testbench's queue of 64 drained 3,000 cycles later than with the old RTL.
With the entry order the same run ends within 400 cycles of the old RTL's.

The directed test ``update_order`` (tests/known_misses/README.rst) drives a
move followed 1, 3 or 5 cycles later by an insert or clear of another bucket,
once without faults and once each with the move's source entry and its
parity entry flipped, so that the move's read is replayed.

.. list-table::
   :header-rows: 1

   * - ``make update-order``
     - RTL before the fix (91f71a4)
     - RTL with the fix (b577e0a)
   * - clean runs, reordered lookup pairs
     - 32 of 3,080, in 16 of 24 runs
     - 0 of 2,352
   * - source entry flipped
     - 292 of 2,792, in 24 of 24 runs
     - 0 of 1,200
   * - parity entry flipped
     - 32 of 2,780, in 16 of 24 runs
     - 0 of 2,052
   * - controls (second update 20 to 24 cycles later)
     - 0 of 512 and 0 of 952, pass
     - 0 of 512 and 0 of 952, pass

Both revisions give the same figures. On the fixed RTL the base bench
(coverage and mutants included) and the final bench pass, ``make
reset-counters`` passes, and ``make final-equiv-off`` proves all 23 units.

Two weaknesses were seen in scratch runs beside the test and are not
covered by any test of the project. With the flip placed a few cycles
before the move's read, lookups of the flagged row took every slot with a
replay or join, and the move waited 47 cycles at the head of the update
queue, on both RTLs. In a 400-cycle stream of that kind a lookup accepted
128 cycles after the move still saw the old entry, against the interface's
128-cycle rule.
Both are mended since, and the directed test ``update_starvation`` covers
them (run record, Updates behind joined lookups).

Layout
------

The change is in the top's column. The partitions' synthesis ran again and
gave the same netlists, and their routed DEFs are those of F36 and R17
(``bank_pair`` 484b0065..., base ``parity_bank`` e19c29e9..., final
``parity_bank`` 0f4510fc...). Every run here was made by make in a build
folder that started empty on this machine, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route WNS
     - Routed WNS, hold (flow)
     - Sign-off
   * - F37
     - the fix, flow unchanged
     - -307.6 ps: the sizing reached -65.8 ps and was taken back, because it
       cost hold at the lookup key inputs, which missed hold by 20.8 ps
     - -197.4 ps after detailed route, stopped
     - not run
   * - F38
     - hold repair before the top's global-route sizing as well
     - -112.3 ps, hold +12.0 ps
     - -16.6 ps, +4.8 ps, seven endpoints (command rows from the update
       head, ``u_pair1/rst_n``, merge line data)
     - not run
   * - F39
     - threshold swaps after the routed repair, timed on a fresh extraction
     - as F38
     - +10.6 ps, +4.8 ps, 35 cells swapped
     - S55: setup -2.9 ps at ``scan_in[2]`` into ``u_pair0``, hold +6.9 ps
   * - R18
     - final revision, same flow as F39
     - -73.7 ps, hold +13.3 ps
     - -11.7 ps at ``u_pair0/scan_in[1]``, -3.2 ps at ``scan_out[8]``,
       hold +2.7 ps
     - slack alone: -23.4 ps at ``scan_in[1]``
   * - F40, R19
     - the scan port step in both revisions, its scan-output list mended,
       and the buffer in front of each scan input removed
     - as F38, as R18
     - F40 +6.9 ps, hold +4.8 ps; R19 +2.7 ps, hold +2.7 ps
     - F40 (S59, a whole run stopped after its slack item): -4.8 ps at
       ``scan_in[2]``;
       R19 slack alone: +4.6 ps, hold +5.8 ps
   * - F41, R20
     - a buffer in front of a scan input removed only within 20 um of its
       repeater
     - as F38, as R18
     - F41 -2.9 ps at ``u_pair0/scan_in[3]``, hold +4.8 ps; R20 the same DEF
       as R19 (0637ce24...)
     - F41 (S60, slack alone): -17.7 ps at ``scan_in[3]``; R20 (S58):
       slack passes
   * - F42, R21
     - the scan port step in the final revision only
     - as F38, as R18
     - the same DEFs as F39 (243776b9...) and R20 (0637ce24...)
     - S55 and S58 stand for them

The misses of F39 to F41 and R18 are port paths. Sign-off counts an input's
external delay from a clock arrival of 462.1 ps at SS (the clock pin of a
top register in its report), the flow from 439.9 ps, and sign-off
places ``u_pair0``'s clock pin 6.5 ps later, so it reads these paths about 16
ps worse before any wire is counted. F39 read +26.9 ps in the flow and
-2.9 ps at sign-off at scan input 2, behind four BUFx2 in a row at the
port. R18 showed the same at scan input 1, where a BUFx2 that the routed
repair had left in front of the final revision's repeater took 83 ps with
its wire, and its scan-output step kept two repeaters on paths that had
two, because its list left out the last two instead of the last one. The
scan port step was moved into the top's own routed stage
(``flow/bank_group/eco.tcl``) with both mended, for both revisions (F40,
R19). In the final revision it closes the ports. In the base revision its repeaters cost the ports of scan inputs
2 and 3 their direct wire: F40 removed the long wire's own BUFx16f at the
channel's far end, and F41, which keeps it, still reads 125 ps from the
BUFx12f before scan input 3 to its repeater, over 49.5 fF against F39's
43.7 fF to the pin. The step is therefore turned on by the final
revision's flow alone, and the base top stays at F39's layout, short by
2.9 ps at scan input 2.
Removing the row of BUFx2 at the ports, which the flow's own timing does
not ask for because it reads the ports 16 ps better, was not tried.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level, layout
     - Verdict and figures
   * - S53
     - ``bank_pair``, the DEF of F36
     - SIGNOFF PASS, setup +33.8 ps, hold +7.7 ps
   * - S54
     - ``parity_bank``, the DEF of F36
     - SIGNOFF PASS, setup +18.0 ps, hold +5.9 ps
   * - S55
     - ``bank_group``, F39, ``--record``
     - SIGNOFF FAIL: setup -2.9 ps at ``scan_in[2]`` (1 endpoint), hold
       +6.9 ps, power 288.7 mW; routing, DRC, LVS (51 shorts) and slew (76
       pins up to 658 ps) open as listed; levels passes on S53 and S54
   * - S56
     - final ``bank_pair``, the same DEF
     - SIGNOFF PASS
   * - S57
     - final ``parity_bank``, the DEF of R2
     - SIGNOFF OPEN on the listed VSS drop of 1.71%, setup +22.2 ps, hold
       +8.1 ps
   * - S58
     - final ``bank_group``, R20, ``--record``
     - SIGNOFF OPEN: setup +4.6 ps, hold +5.8 ps, power 290.0 mW; routing
       (28 violations), LVS (18 shorts), slew (57 pins up to 556 ps) and
       levels (S57's drop) open as listed. Its DRC stopped in one window,
       killed from outside by a command meant for another run, and the
       deck was run again alone on the same GDS (S62): 2 V6 spacing
       markers at (36.53, 80.85) and (38.26, 59.73) um, where the route has
       its V6 cut spacing violations, open as listed

S55's report folder was emptied by the runs on F40 and F41, so its
figures come from its console output and from ``runs/signoff.csv``, which
S55 wrote with ``--record``:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 540 s
           fail setup/func/SS: -0.002928 ns (at least 0), scan_in[2] to u_pair0/scan_in[2]; 1 of 14929 endpoints miss
   OPEN  lvs          6 of 7 items passed, 904 s
           fail shorts: 51 shorts: _08011_ to lookup1_key[71], _08412_ to lookup1_key[76] to net9255, ...
   OPEN  routing      3 of 26 items passed, 1529 s
   OPEN  drc          3 of 7 items passed, 2841 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL bank_group (not signed off): 24 passed; failed: slack; open: routing, drc, lvs, electrical

Own checks on F42 (the DEF of F39): scan shift passes on all 24 chains,
flat timing passes with setup +10.6 ps at SS and hold +1.1 ps at FF in
every mode, and the reset check passes on the RTL and the gates. ``make
targets`` (with the CI bench's report for the latency, and the top's drop
from S61, an ``ir`` run alone on F42) passes except for 8 top M6 shapes
outside the band (F36: 27): SLVT 18.2% at the top, IR sums 1.98% on VDD and
2.39% on VSS.
On R21 (the DEF of R20) scan shift passes on all 24 chains and the reset
check passes. Flat timing passes setup (+2.7 ps) and fails hold by 3.4 ps at
FF on one endpoint, ``lookup1_key[98]`` into ``u_front1.accept_key[98]``,
which sign-off, with the partitions as views, reads at +5.8 ps or more.
``make final-targets`` fails on the listed VSS sum (3.43%) and on 4 top M6
shapes outside the band (R17: 39).

Not run on these layouts: a clean checkout, ``--release`` runs and the
hand-off views.
