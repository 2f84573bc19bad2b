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
   * - B2
     - bank_pair
     - sign-off
     - +5.2
     - 0
     - -14.9 (shift, FF)
     - 1,219 over derated
     - 0
     - not kept
     - bank_pair_route.rst
   * - B6
     - bank_pair
     - sign-off
     - +1.7
     - 0
     - +6.2
     - 1,396 over derated
     - 0
     - not kept
     - bank_pair_route.rst
   * - B7
     - bank_pair
     - sign-off
     - +15.6
     - 0
     - +0.07 (shift, FF)
     - 2,687 over derated
     - 0
     - 2,082
     - bank_pair_route.rst
   * - Q1
     - parity_bank
     - detailed route
     - +2.0
     - 0
     - +10.1
     - 226 over derated
     - 0
     - not kept
     - parity_and_top_route.rst
   * - Q3
     - parity_bank
     - detailed route
     - +8.6
     - 0
     - +5.8 (flow mode)
     - 680 over derated, 2 edges short
     - 0
     - not kept
     - parity_and_top_route.rst
   * - Q4
     - parity_bank
     - sign-off
     - -3.5
     - -9.4
     - -7.0 (shift, FF)
     - not kept
     - 0
     - 5,544
     - parity_and_top_route.rst
   * - Q5
     - parity_bank
     - sign-off
     - +1.1
     - 0
     - -7.1 (shift, FF)
     - 607 over derated, 4 edges short
     - 0
     - 5,612
     - parity_and_top_route.rst
   * - T1
     - bank_group
     - clock tree, global route failed
     - +0.2
     - 0
     - +6.1
     - GRT-0116, 23% of the die
     - not run
     - not kept
     - parity_and_top_route.rst
