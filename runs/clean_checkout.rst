Base revision from a clean checkout, runs C1 and S36 to S38
============================================================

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

Not run here
------------

The final revision's part of ``make signoff`` was not run from the clean
clone. Its layouts in the working build folder changed after f3350ba
(runs R8 to R11), and its figures come from there (final_revision.rst).
