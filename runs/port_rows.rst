Buffer rows at the top's input ports (F43 and R22)
===================================================

F39 (and F42, the same DEF) missed setup at sign-off by 2.9 ps at
``scan_in[2]`` into ``u_pair0`` (S55), on a path that the flow read at
+26.9 ps. The sign-off path of S63, a slack run alone on F42, shows where the
time goes:

.. code-block:: text

                              0.4500    0.9119 ^ input external delay
     1    4.6820    0.0280    0.0111    0.9230 ^ scan_in[2] (in)
     1    0.7807    0.0101    0.0200    0.9429 ^ max_length7769/Y (BUFx2_ASAP7_75t_SL)
     1    0.9761    0.0111    0.0203    0.9632 ^ load_slew15586/Y (BUFx2_ASAP7_75t_L)
     1    0.6877    0.0096    0.0198    0.9830 ^ load_slew22022/Y (BUFx2_ASAP7_75t_L)
     1    2.4679    0.0171    0.0207    1.0036 ^ load_slew22207/Y (BUFx2_ASAP7_75t_SL)
     1   36.0019    0.0228    0.0215    1.0251 ^ load_slew22220/Y (BUFx16f_ASAP7_75t_SL)
                    0.1198    0.0391    1.0642 ^ u_pair0/scan_in[2] (bank_pair)
   ...
                                       -0.0029   slack (VIOLATED)

Four BUFx2 stand within a few um of each other at the port, in front of the
BUFx16f that drives the 145 um wire to the pair. Successive repairs left
them there, and they cost about 80 ps. The same rows stand at
``scan_in[3]`` (+1.7 ps at sign-off) and ``scan_in[9]`` (+21.0 ps).

The record of the update-order fix (Updates in acceptance order) put the gap
between the flow and sign-off on this path down to the clock arrival that
each counts the input delay from. Timed in the router's timer in sign-off's
way (func, SS alone), the flow's parasitics give the path 19.8 ps. Its
reference register's clock arrives at 447.0 ps there and sign-off's, a
register of ``u_merge0``, at 461.9 ps. That same register reads 449.1 ps
with the flow's parasitics, so 12.8 ps of the 14.9 ps come from the
extraction, 10.4 ps of them on one trunk net (driven by
``clktrunk_registers_315976``). This is the difference that the plan
describes (Bank group plan, Flow timing against sign-off): sign-off's
extraction spreads a long wire's capacitance along the wire, and the
router's puts it at the pins. The wire into the pair adds another 8.2 ps
and its slower slew 6.1 ps of setup time, against 6.6 ps more latency at
the pair's clock pin. Port paths into a partition therefore read up to 30 ps
worse at sign-off than in the flow, three times the routed margin.

The top's routed stage (``flow/bank_group/eco.tcl``) now removes such a row
at every input port with less than 50 ps of setup slack in the flow, after
the routed repair. A row is a run of single-fanout buffers from the port,
each driving less than 10 um of net, and its last buffer (the one that drives
the long wire) then takes the port net. A row stays where hold would keep
less than 20 ps for each buffer removed. Only the port nets are routed again.

Results
-------

The stage was first run on F42's routed database in a scratch folder, and
make then gave the same DEFs from the committed scripts: F43 (base,
989afd67...) and R22 (final, 18514fc4...).

.. list-table::
   :header-rows: 1

   * - Port (base)
     - Buffers removed
     - Flow, F42 (ps)
     - Flow, F43 (ps)
     - Sign-off, S63 on F42 (ps)
   * - ``scan_in[2]``
     - 4
     - +26.9
     - +101.0
     - -2.9
   * - ``scan_in[3]``
     - 3
     - +15.8
     - +70.2
     - +1.7
   * - ``scan_in[9]``
     - 4
     - +47.1
     - +115.1
     - +21.0

Hold at these ports stays above 120 ps in the flow. The flow reads the base
top at +10.2 ps setup and +4.8 ps hold, as F42 did. S64, sign-off's slack
item alone on F43's DEF, passes at +18.0 ps setup, with the worst path now a
flag path from ``u_pair1`` into the scheduler, and +6.7 ps hold.

In the final revision the step removes rows at ``scan_in[0]`` to
``scan_in[3]`` (3, 1, 3 and 3 buffers) ahead of its scan port step, and the
flow reads +2.7 ps setup and +2.7 ps hold, as R21 did.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level, layout
     - Verdict and figures
   * - S63
     - ``bank_group``, F42 (the DEF of F39), slack alone
     - setup -2.9 ps at ``scan_in[2]``, as S55; the paths above
   * - S64
     - ``bank_group``, the stage's trial on F42's routed database (the
       DEF that make later gave as F43), slack alone
     - PASS, setup +18.0 ps, hold +6.7 ps
   * - S65
     - ``bank_group``, F43, ``--record``
     - SIGNOFF OPEN: setup +18.0 ps, hold +6.7 ps, power 288.7 mW; routing
       (24 failing items), DRC (22 markers), LVS (63 shorts) and slew (76
       pins up to 658 ps) open as listed
   * - S66
     - final ``bank_group``, R22, ``--record``
     - SIGNOFF OPEN: setup +20.0 ps, hold +5.8 ps, power 290.0 mW; routing
       (18 failing items), DRC (16 markers), LVS (22 shorts), slew (57 pins
       up to 557 ps) and levels (S57's drop) open as listed

S65 was started once before, with the pending row of the old setup miss
still in place. Its slack item failed because nothing failed under that row
any more, so the run was stopped, the row removed and the run started
again. The port nets were routed again in the routed stage, and the
router's second pass moved markers at the column's east edge: F43 has 22
DRC markers and 63 shorts there against F39's 12 and 51.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 506 s
   OPEN  lvs          6 of 7 items passed, 748 s
   OPEN  routing      3 of 27 items passed, 1367 s
   OPEN  drc          3 of 6 items passed, 2295 s
   SIGNOFF OPEN bank_group (not signed off): 25 passed; open: routing, drc, lvs, electrical

Own checks. On F43 scan shift passes on all 24 chains, flat timing passes
with setup +10.2 ps at SS and hold +1.0 ps at FF in every mode, and ``make
targets`` passes except for 16 top M6 shapes outside the band (F42: 8), with
IR sums of 1.98% (VDD) and 2.39% (VSS). On R22 scan shift passes on all 24
chains, flat timing passes setup (+2.7 ps) and fails hold by 3.5 ps at FF at
``lookup1_key[98]`` into ``u_front1.accept_key[98]`` (R21: 3.4 ps), and
``make final-targets`` fails on the listed VSS sum (3.43%) and 8 top M6
shapes outside the band (R21: 4). The flat check counts the port's input
delay from the mean over every register, the partitions' included, whose
clocks arrive earlier than the top's, where sign-off, with the partitions
as views, counts only the top's registers and reads this input at +5.8 ps
or more. The reset check was not run again, because the
RTL did not change.

Not run on these layouts: a clean checkout, ``--release`` runs and the
hand-off views.
