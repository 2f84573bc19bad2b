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
