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
     - not run
     - not run
     - core 189.22 x 118.26 um
   * - four rows, regions, packed pins, repair, 30% allowance (place_first_real)
     - placement
     - +10.7
     - 0
     - not timed
     - 738 (10 rounds, other settings)
     - not run
     - core 196.99 x 123.12 um, 49.9%
   * - four rows, clock tree with the macro branch, repair (cts_four_rows)
     - clock tree
     - -67.3
     - -788
     - FF after repair at 6 ps margin; 3,832 hold buffers (3.14%)
     - not run
     - not run
     - macro lead 112 to 144 ps at SS, tree slew 79 ps
   * - four rows, resistance-aware global route (route_four_rows)
     - global route
     - -60.2
     - -643
     - -8.4 at FF
     - 0
     - not run
     - as above
   * - four rows, repair and full reroute (route_four_rows)
     - global route
     - -368.0
     - -91,046
     - -1.4 at FF; 4,525 hold buffers (3.57%)
     - 0
     - 31,441 after the first detailed round, stopped
     - as above
   * - five rows, reworked queue and its regions (place_five_rows)
     - placement
     - +92.8
     - 0
     - not timed
     - 0 (8 after 10 rounds)
     - not run
     - core 207.36 x 129.60 um, 49.8%
   * - scan shift on the placed netlist (scan_shift_place)
     - placement
     -
     -
     -
     -
     -
     - 16 chains, 10,115 flops pass
