Scan shift on the placed netlist
================================

We shifted all 16 chains of the placed netlist (4_place.v with its scan_chains.txt) in Icarus and compared every scan output with the bits sent in. The netlist is simulated as written, with zero-delay cell models generated from the kit's TT Liberty, macros as empty shells, and the functional inputs left open. scan_en is held at 1 and clk and ring_clk run together at 10 ns. Each scan input gets a walking one, a walking zero and random bits (3,358 cycles in all, against 662 flops in the longest chain), and each scan output must give them back exactly one chain length later, inverted where the chain has an odd number of inverting stages.

All chains passed. No chain has an inverter between its flops yet, so the inverting stages equal the QN count, and only chain 7 (662 flops) comes out true. 6,573 of the 10,115 flops sit behind the 129 clock gates, so the gates' test enable is exercised as well. Because the functional inputs are Z and the flops start at X, a pass also shows that no flop is left out of a chain and that nothing outside the chains reaches the shift path.

::

   scan shift: build/scan-dev/4_place.v, 16 chains, 10115 flops, 3358 cycles at 10 ns, icarus
   chain clock     length inverting scan_out checked mismatch  first
       0 clk          661       661 inverted    2697        0
       7 clk          662       662 true        2696        0
      15 ring_clk     199       199 inverted    3159        0
   (chains 1 to 6 and 8 to 14 read as chain 0)
   time: 1.0 s netlist, 127.9 s simulation
   SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
     - wall time
   * - make scan-shift, Icarus
     - placed netlist, first copy
     - pass, 0 of 43,613 bits wrong
     - 110 s alone, 129 s beside another run
   * - make scan-shift, Icarus
     - placed netlist, rewritten by a later flow run
     - pass
     - 134 s
   * - scan_shift.py --simulator verilator, 2 jobs
     - placed netlist, first copy
     - pass
     - 77 s, mostly the build
   * - make scan-shift-selftest
     - SI of two flops in chain 3 swapped
     - fails, 1,124 mismatches in chain 3 only
     - 127 s, both cases in parallel
   * - make scan-shift-selftest
     - chain 5 listed one flop short
     - fails, 2,026 mismatches in chain 5 only
     - same run
   * - make scan-models-check
     - 600 generated models against the kit's RVT Verilog
     - 0 mismatches
     - 2 s


The self-test swaps the SI nets of two flops a quarter and three quarters down chain 3, which shortens the chain and closes the flops between them into a loop. Its second case drops the last flop of chain 5 from a copy of the list. Both runs also report the break in the structural trace, but the self-test requires the simulated mismatches on the broken chain and none on the other 15.

The simulation has no delays, so it says nothing about shift timing. Hold on the shift paths, the clock gates' latency and the 10 ns shift period are left to the shift-mode timing run. The final netlist (8_final.v) has not been simulated yet, since it does not exist. The L and SL models are checked against the kit's RVT Verilog, because the kit ships Verilog for RVT only.
