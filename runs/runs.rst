Runs
====

One line per run that decided something. Timing is setup at SS with 5% OCV,
10% on the SRAM macros and 28 ps of uncertainty; before the clock tree the
clocks are ideal and parasitics come from placement. Overflow is the global
router's count of overflowing edges. Figures at the SRAM pins rest on the
macros' typical view and are estimates. Each run's record is the file named in
the first column.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 9 9 10 7 22

   * - run (record)
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area
   * - four rows, first placement (place_first_real)
     - placement
     - -313.9
     - -28,861
     - not timed
     - 738 (estimate)
     - not run
     - core 189.22 x 118.26 um
   * - four rows, regions, packed pins, repair, 30% allowance (place_first_real)
     - placement
     - +10.7
     - 0
     - not timed
     - 738 (estimate)
     - not run
     - core 196.99 x 123.12 um, 49.9%
   * - four rows, clock tree and global route (route_four_rows)
     - global route
     - -577
     - see record
     - see record
     - 0
     - not run
     - as above
   * - five rows, reworked queue and its regions (place_five_rows)
     - placement
     - +78.2
     - 0
     - not timed
     - 0 (17 after 10 rounds)
     - not run
     - core 208.22 x 130.14 um, 49.7%
   * - scan shift on the placed netlist (scan_shift_place)
     - placement
     -
     -
     -
     -
     -
     - 16 chains, 10,115 flops pass
