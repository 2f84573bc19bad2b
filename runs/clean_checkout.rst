Both revisions from clean checkouts, runs C1 to C3
=================================================

The base revision was rebuilt from a fresh clone of commit f3350ba, with an
empty build folder and an empty HOME, by the base revision's part of
``make signoff``. The steps ran in this order, the partitions' sign-off
beside the top's layout (8 threads for every layout, ``SIGNOFF_JOBS=4``):

.. list-table::
   :header-rows: 1

   * - Step
     - Make target
     - Wall time
   * - partitions to GDS (C1)
     - ``make -j2 route-bank_pair route-parity_bank``
     - 11 min
   * - top to GDS (C1)
     - ``make route-bank_group``
     - 44 min
   * - sign-off of ``bank_pair`` (S36)
     - ``make signoff-bank_pair``
     - 28 min
   * - sign-off of ``parity_bank`` (S37)
     - ``make signoff-parity_bank``
     - 76 min
   * - sign-off of the top (S38)
     - ``make signoff-bank_group``
     - 95 min
   * - own checks
     - ``scan-LEVEL``, ``reset-xcheck``, ``flat-timing``, ``targets``, ``clock-LEVEL``
     - 3 min

The clone lies outside the project's usual place, so the sign-off command
found no locked limits beside it and reported ``lock`` and ``frozen`` as not
applicable. Every other check ran as in the working build folder.

Results
-------

The routed DEF of every level has the same MD5 as F31's in the working build
folder, so C1 is F31 again. The sign-off runs repeat S20, S21 and S19, and
the record check of each passes against ``runs/signoff.csv``:

::

   SIGNOFF PASS bank_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parity_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bank_group (not signed off): 25 passed; open: routing, drc, lvs, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The top's open items are the listed ones, with S19's figures: 11 router
shorts and 12 LVS shorts at the column's east edge, two M5 and one V6 DRC
markers, and 47 pins over the slew limit. Setup, hold, static drop, levels,
goals and record pass.

The own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 4, 4 and 24 chains pass
   * - reset check
     - pass on the RTL and the gates (462 samples of 18 control outputs)
   * - flat timing
     - setup +2.8 ps at SS, hold +3.0 ps at FF, every mode
   * - targets
     - 14 pass, ``m6_top`` fails (13 top M6 shapes over a partition, listed)
   * - clock reports
     - written for every level

Final revision and the base again, runs C2, C3 and S40 to S44
-------------------------------------------------------------

The final revision's part of ``make signoff`` was then run from a fresh clone
of commit df61957, again with an empty build folder and an empty HOME, at
8 threads for every layout. This clone lay beside the locked limits, so the
``lock`` and ``frozen`` items ran in every sign-off run this time and passed.
The base revision's layouts were rebuilt in the same clone (C3). The steps
were these:

.. list-table::
   :header-rows: 1

   * - Step
     - Make target or command
     - Wall time
   * - final partitions to GDS (C2)
     - ``make -j2 final-route-bank_pair final-route-parity_bank``
     - 19 min
   * - final top to GDS (C2)
     - ``make final-route-bank_group``
     - 40 min
   * - sign-off of the final ``bank_pair`` (S40)
     - ``make final-signoff-bank_pair SIGNOFF_JOBS=4``
     - 31 min
   * - sign-off of the final ``parity_bank`` (S41)
     - ``make final-signoff-parity_bank SIGNOFF_JOBS=4``
     - 75 min
   * - base partitions and top to GDS (C3)
     - ``make -j2 route-bank_pair route-parity_bank``, ``make route-bank_group``
     - 10 and 48 min
   * - sign-off of the final top (S42)
     - ``make final-signoff-bank_group SIGNOFF_JOBS=8``
     - 76 min
   * - own checks
     - ``final-scan-LEVEL``, ``final-reset-xcheck``, ``final-flat-timing``,
       ``final-targets``, and the base's ``scan-LEVEL``, ``reset-xcheck``,
       ``flat-timing``
     - 3 min
   * - the final top's mutants alone (S44)
     - ``signoff run signoff/final/bank_group.toml --only mutants -j 4``
     - 12 min
   * - the final parity partition with ``--release`` (S43)
     - ``signoff run signoff/final/parity_bank.toml --release -j 4``
     - 79 min

The final top's sign-off waited for the parity partition's run, since it
reads that run's power and levels. Part of S41 and all of S42 ran beside
the base layouts of C3 and the revision check's proofs, about 15 busy
threads on the machine's 15 cores.

Every routed DEF of C2 has the same MD5 as the working build folder's R1, R2
and R11, and every routed DEF of C3 the same as F31's. The GDS files differ
only in their time stamps. The sign-off runs repeat S24, S25 and S39, and the
record check of each passes against ``runs/signoff.csv``:

::

   SIGNOFF PASS bank_pair_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN parity_bank_final (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL bank_group_final (not signed off): 25 passed; failed: mutants; open: routing, drc, lvs, electrical, levels; not applicable: antenna, rebuilt, faults

S42 failed one item that S39 passed. Its mutant 6 (``u_front0.push``
stuck at 1 in the enable of a skid register's clock gate) was proved
equivalent in S39, but counted as a survivor here, so the draw took one more
mutant and caught 25 of 30 (83.3%, at least 85%):

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   note: survivor 6 (all): ...lookup_front.sv:113: u_front0.push stuck at 1 in 'skid_valid[1] && push', in the logic of u_front0.g_skid[0].u_skid_gate.enable

The sign-off command proves each mutant under a CPU-time limit, and S42 ran
on a fully loaded machine. Run alone on the same clone afterwards (S44), the
mutants item proved mutant 6 equivalent again and passed with S39's figure,
26 of 30 (86.7%). We take the loaded machine to be the cause, but did not
show it further. The whole run was not repeated, so S42's verdict stands as
FAIL, and ``make signoff`` should run the final top's sign-off on a machine
with cores to spare.

The other figures of S42 are S39's: setup +3.9 ps at SS, hold +10.3 ps at FF,
power 290.5 mW, and on the listed items 51 pins over the slew limit (worst
525 ps), 33 LVS shorts, the route markers at the column's east edge and the
final parity partition's open run under ``levels``. The parity partition's
S41 has S25's +22.2 ps, +8.1 ps and the VSS drop of 1.71%.

S43, the final parity partition with ``--release``, fails on the static drop
alone (29 passed), as S41:

::

   SIGNOFF FAIL parity_bank_final (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults

``make handoff HANDOFF_REVISIONS="base final"`` then wrote every view of
both revisions from C2 and C3 in 2 minutes (38 files each).

The own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Final revision (C2)
     - Base revision (C3)
   * - scan shift
     - 4, 4 and 24 chains pass
     - 4, 4 and 24 chains pass
   * - reset check
     - pass on the RTL and the gates (462 samples of 18 control outputs)
     - the same
   * - flat timing
     - setup +9.6 ps at SS, hold +8.7 ps at FF, every mode
     - setup +2.8 ps at SS, hold +3.0 ps at FF, every mode
   * - targets
     - 13 pass; ``m6_top`` (27 shapes) and the VSS sum (3.43%) fail, both
       listed
     - not run, since C3 had no sign-off runs to read

C3 had no sign-off runs of its own. Its layouts are those of C1, so S36 to
S38 stand for it.

The clone was then moved to commit 22caa1e, which adds the directed tests of
the known misses, the revision check, the faster CI and these records.
``make route-LEVEL`` and ``make final-route-LEVEL`` for every level then
rebuilt nothing, since every stage's inputs had the same content, so C2 and
C3 are also the layouts of 22caa1e.

Not run here
------------

The final top had no ``--release`` run in the clone. It was run later in the
working folder (S45), on R11, whose routed DEF has the same SHA-256 as C2's
(d41db054...), with the working folder's final parity run beside it and nothing
else running (8 jobs, 63 minutes):

::

   FAIL  routing      3 of 24 items passed, 2333 s
   FAIL  drc          3 of 6 items passed, 3622 s
   FAIL  lvs          6 of 7 items passed, 1521 s
   FAIL  electrical   10 of 19 items passed, 942 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  slack        54 of 54 items passed, 948 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bank_group_final (not signed off): 26 passed; failed: routing, drc, lvs, electrical, levels; not applicable: antenna, rebuilt, faults

Every failed item is a listed miss, which ``--release`` does not excuse:
118 routing items, 33 LVS shorts, slew on 51 pins up to 525 ps at SS, and
the parity partition's run not PASS. Setup is +3.9 ps at SS and hold
+10.3 ps at FF, power 290.5 mW, and mutants 26 of 30 (86.7%), so the
mutants failure of S42 did not recur with cores to spare.
