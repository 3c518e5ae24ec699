Runs
====

One line per run that decided something. Timing is setup at SS with 5% OCV,
10% on the SRAM macros' delays (from run T on, on their setup and hold
checks too) and 28 ps of uncertainty; before the clock tree the
clocks are ideal and parasitics come from placement. Overflow is the global
router's count of overflowing edges. Figures at the SRAM pins rest on the
macros' typical view and are estimates. Each run's record is the file named in
the first column. ``runs/signoff.csv`` holds the main figures of the run of
record, written by ``signoff run signoff/cic.toml --record``; sign-off's
record check compares every later run with it.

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
   * - five rows, square M6 stack pads, to detailed route (route_five_rows, A)
     - detailed route
     - -12.7
     - -25
     - -1.0 at FF
     - 0
     - 98 on M6
     - as below
   * - five rows, M6 stack bars, clock tree (route_five_rows, B)
     - clock tree
     - +7.3
     - 0
     - +4.4 at FF; 5,102 hold buffers (3.81%)
     - not run
     - not run
     - macro lead 118.0 to 146.4 ps at SS, 75.5 to 93.7 at FF
   * - five rows, global route, repair and full route (route_five_rows, B)
     - global route
     - -6.6
     - -14
     - +4.4 at FF; 5,321 hold buffers (3.91%)
     - 0
     - not run
     - as above
   * - five rows, detailed route (route_five_rows, B)
     - detailed route
     - -0.8
     - -1
     - +1.0 at FF
     - 0
     - 0
     - as above
   * - five rows, repair on extracted parasitics and full reroute (route_five_rows, B)
     - detailed route
     - -30.7
     - -55
     - -1.4 at FF; 5,645 hold buffers (4.13%)
     - 0
     - 0
     - as above
   * - five rows, final, GDS and the whole sign-off, SIGNOFF OPEN (route_five_rows, D)
     - sign-off
     - -33.1 (sign-off)
     - -63.6 (final stage)
     - -1.4 at FF (sign-off)
     - 0
     - router 0; deck 5,478 (M8.S.1)
     - core 207.36 x 129.60 um, 54.2%; IR drop 30.4%
   * - five rows, one uninterrupted make signoff at 0f28b95, SIGNOFF FAIL on two stale pending rows (grid_eco, E)
     - sign-off
     - +12.1 (sign-off)
     - 0
     - -5.7 at FF (sign-off)
     - 0
     - router 0; deck 5,478 (M8.S.1)
     - as D; IR drop 30.4%
   * - new grid and timing ECO at c8b08ca, SIGNOFF FAIL (grid_eco, F)
     - sign-off
     - -10.1 at cim_data[60] (sign-off); registers met
     - 0 (ECO)
     - +1.2 at FF (sign-off)
     - 0
     - router 0; deck 22 (M8.L.1)
     - 69,650 cells, 54.2%; IR drop 6.8%
   * - run of record at 1d4a41a, SIGNOFF OPEN (grid_eco, G)
     - sign-off
     - +7.8 (sign-off)
     - 0
     - +2.1 at FF (sign-off)
     - 0
     - router 0; deck 0 outside stock rules
     - 69,711 cells, 54.2%; IR drop 6.8%
   * - gated macro clocks, gradient store between bump rows, at f9fec19, in a copy (closure, H)
     - sign-off
     - +9.8 (sign-off)
     - 0
     - +0.8 at FF (sign-off)
     - 0
     - router 0; deck 0 outside stock rules
     - 69,803 cells, 54.3%; IR drop 3.36%; 115.2 mW
   * - repair stage on run H's routed database, routing only the changed nets (route_repair)
     - detailed route
     - +26.9 (flow)
     - 0
     - +5.9 at FF (flow)
     - 0
     - router 37 after 9 rounds
     - 5,807 hold buffers (4.23%)
   * - production ECO on run G's final database, second round (route_repair)
     - detailed route
     - +6.3 (flow)
     - 0
     - +1.1 at FF, 10 ps uncertainty (flow)
     - 0
     - router 0
     - 1.76% of instances touched; 185 pins over 90 ps at SS
   * - run of record at 42532fd, both revisions, base SIGNOFF OPEN, production SIGNOFF FAIL (closure, I)
     - sign-off
     - +12.9 base, +13.8 production (sign-off)
     - 0
     - +5.7 at FF base, +0.8 production at 10 ps (sign-off)
     - 0
     - router 0; deck 0 outside stock rules
     - 70,696 cells, 54.8%; IR drop 3.36%; 115.8 mW; ECO 1.33% touched
   * - macro stacks and V8 arrays on run I's routed database, shapes added by script (closure)
     - sign-off ir, drc
     - -
     - -
     - -
     - -
     - deck 0 outside stock rules (three window draws)
     - IR drop 1.29% VDD, 1.96% VSS (was 3.00%, 3.36%)
   * - production ECO trial A on run I's databases, one pass (closure)
     - sign-off frozen, electrical, timing, clocks
     - +13.4 (sign-off)
     - 0
     - +2.0 at FF, 10 ps uncertainty (sign-off)
     - 0
     - router 0
     - 1.22% touched, 0 base cells moved; 82/30/17 pins over 90 ps at SS/TT/FF
   * - production ECO trial C, second pass on trial A (closure)
     - detailed route
     - -29.4 (flow)
     - -29.4
     - +1.9 at FF (flow)
     - 0
     - router 93
     - 8/2 pins over 90 ps at SS/FF
   * - full build at 03c7f7e, clean-up by full reroute from 2c69455 (closure, J)
     - GDS, sign-off
     - +10.6 (flow)
     - 0
     - +5.3 at FF (flow)
     - 0
     - router 332 at the south edge
     - 5,680 hold buffers (4.08%); IR drop 1.29%/1.96% (sign-off)
   * - queue regions with the read multiplexer, QUEUE_DENSITY 0.42, on run J's grid database (closure)
     - global route
     - -11.5 (flow)
     - -17.4
     - +1.0 at FF (flow)
     - 0
     - not run
     - 735,260 um of global routes; 5,430 hold buffers (3.94%)
   * - queue regions with the read multiplexer, QUEUE_DENSITY 0.5, on run J's grid database, through the production ECO (closure)
     - production ECO
     - +3.1 base, +21.2 production (flow)
     - 0
     - +7.4 / +2.3 at FF (flow)
     - 0
     - router 0, 0
     - 726,107 um of global routes; 5,716 hold buffers (4.14%); ECO 810 touched (1.09%), 1 pin over 90 ps at SS
   * - full build from 3e5e00b, brought forward to 9776a93 from the clock tree (closure, K)
     - GDS, both sign-offs
     - +10.9 base, +24.7 production (sign-off)
     - 0
     - +7.3 / +2.3 at FF (sign-off)
     - 0
     - router 0, drc and lvs clean
     - base SIGNOFF PASS; production OPEN (6 pins at 91.3 ps); 5,532 hold buffers (4.01%); ECO 1.14%
   * - run K brought forward to 4586c5f from the production ECO, wire scale 2 (closure, K)
     - GDS, both sign-offs, own checks, views
     - +10.9 base, +12.3 production (sign-off)
     - 0
     - +7.3 / +2.1 at FF (sign-off)
     - 0
     - router 0, drc and lvs clean
     - SIGNOFF PASS for both; ECO 1.79% touched, buffers 4.90%; production worst slew 85.0 ps
   * - signoff --release on run K's build at 4586c5f, superseded by run L (closure, K)
     - release bars
     - +10.9 base, +12.3 production (sign-off)
     - 0
     - +7.3 / +2.1 at FF (sign-off)
     - 0
     - router 0
     - SIGNOFF PASS for both with --release
   * - one uninterrupted make signoff in a fresh clone at ea94325 (closure, L)
     - GDS, both sign-offs, own checks, views
     - +11.2 base, +11.4 production (sign-off)
     - 0
     - +7.4 / +0.9 at FF (sign-off)
     - 0
     - router 0, drc and lvs clean
     - SIGNOFF PASS for both; 5,551 hold buffers (4.03%); ECO 1.72% touched, buffers 4.88%; production worst slew 84.7 ps
   * - release 1.0: signoff --release on run L's build at ea94325 (closure, L)
     - release bars
     - +11.2 base, +11.4 production (sign-off)
     - 0
     - +7.4 / +0.9 at FF (sign-off)
     - 0
     - router 0
     - SIGNOFF PASS for both with --release
   * - flavour recovery in the timing ECO, on run L's routed database (power)
     - timing ECO
     - +11.2 (flow)
     - 0
     - +7.3 at FF (flow)
     - 0
     - not run
     - 23,986 cells one flavour slower; logic 47.23 to 46.26 mW with sign-off's activity; 8 pins over 90 ps at SS
   * - trial pt: pass-through at its pins' height, no dummy loads, on run L's netlist (power)
     - global route
     - +0.7 (flow)
     - 0
     - +0.5 at FF (flow)
     - 0
     - not run
     - 60,902 cells placed (run L 64,656), 3,722 wire buffers (7,892); 6,410 hold buffers (4.70%)
   * - trial t2: RTL with the reset copies, clock pins' transition, pass-through, no dummy loads (power)
     - global route
     - +0.5 (flow)
     - 0
     - +3.0 at FF (flow)
     - 0
     - not run
     - placement +32.7 ps, no reset path among the worst; 5,979 hold buffers (4.53%)
   * - trial t3: t2's placement with the clock buffers stepped down (power)
     - detailed route
     - +1.7 at global route (flow)
     - 0
     - -0.2 at FF at global route (flow)
     - 0
     - router 0 after the first route
     - 6,516 hold buffers (4.97%); routing demand 26.7% of the resources (run L 29.0%)
   * - run M: one uninterrupted make signoff in a fresh clone at 6429aa0 (power)
     - GDS, both sign-offs, own checks, views
     - +7.9 base, +14.3 production (sign-off)
     - 0
     - +6.5 / +3.2 at FF (sign-off)
     - 0
     - router 0, drc and lvs clean
     - SIGNOFF FAIL for both (clocks: port skew 51.9 ps; sdc: no driver on the clock ports); 109.8 / 110.2 mW, logic 41.4 / 41.8 mW; 7,035 hold buffers (5.30%); ECO 3.21% touched (own check, over 3%), buffers 6.81%
   * - port registers' clock buffers one flavour step toward the mean, on run M's routed database (power)
     - GDS database, sign-off clocks only
     - not read
     - not read
     - not read
     - 0
     - not run
     - 22 steps; port skew 47.10 ps against 47.05 ps, 1 of 1,743 port registers over (run M: 51.9 ps, 47)
   * - the same step, walking up the tree past RVT leaves, on run M's routed database (power)
     - GDS database, sign-off clocks only
     - not read
     - not read
     - not read
     - 0
     - not run
     - 28 steps; port skew 44.7 ps at SS, none of 1,743 port registers over; clock pin slew 40.2 ps at TT
   * - production ECO at a 3 ps hold target and slew nets within 4% of the limit, on run M's base (power)
     - production GDS database, sign-off timing only
     - +7.8 (sign-off)
     - 0
     - +2.6 (sign-off, worst corner)
     - 0
     - router 0
     - 444 instances touched (run M: 2,159); worst slew 87.2 ps at SS; logic 41.48 mW (own estimate with sign-off's activity, run M 41.79); port skew fails as in run M
   * - non-port flops with 100 ps of setup room to RVT in the timing ECO, on run M's routed database (power)
     - final database, flow timing
     - +8.4 (flow)
     - 0
     - +5.1 at FF (flow)
     - 0
     - not run
     - 9,069 flops stepped; logic 40.93 mW against 41.43 (own estimate with sign-off's activity); endpoints under 10 ps of hold at FF 177 against 848
   * - the flop recovery with its 60 ps output bound and both ECO settings, on run M's routed database (power)
     - production GDS database, sign-off timing on the production revision
     - +8.3 (sign-off, production)
     - 0
     - +2.8 (sign-off, production, worst corner)
     - 0
     - router 0
     - 8,171 flops stepped; 419 instances touched; logic 40.98 / 41.04 mW (own estimate); every timing check passes, port skew included
   * - run N, release 1.1: one uninterrupted make signoff in a fresh clone at d105c0a (power)
     - GDS, both sign-offs, own checks, views
     - +13.9 base, +13.9 production (sign-off)
     - 0
     - +4.1 / +3.0 at FF (sign-off)
     - 0
     - router 0, drc and lvs clean
     - SIGNOFF PASS for both; 109.4 / 109.5 mW, logic 41.0 / 41.1 mW; 7,276 hold buffers (5.48%); ECO 336 touched (0.50%), buffers 5.69%; port skew 45.8 ps; worst production slew 89.4 ps
   * - tall trials 1 and 2, the derivative to the tree stage at hold margins of 8 and 4 ps (tall)
     - clock tree
     - -6.1 at 4 ps (flow)
     - -6.1
     - -0.2 at FF (flow, placement estimate)
     - 0 at global route (577,701 um)
     - not run
     - 10,194 hold buffers (7.21%) at 8 ps, 7,567 (5.45%) at 4 ps; the logs went with the machine that built them
   * - run O, the base to GDS, the production ECO with its new slew bound and the derivative to GDS, at db01bd8 to fd2cbc2 (tall)
     - GDS; sign-off of the derivative only
     - base +13.9 (flow), production +13.8 (flow), derivative +2.3 (sign-off)
     - 0
     - base +4.0, production +3.0 at FF (flow); derivative -1.7 at SS (sign-off)
     - 0
     - derivative: router 0, drc clean, one VDD to VSS short (lvs, routing)
     - base as run N to the digit (7,276 hold buffers); production ECO 241 nets, 1,101 touched (1.46%), no pin over 87.75 ps after its route; derivative failed lvs, routing, ir (3.23% VDD), electrical (101.5 ps), slack (hold at SS); 108.1 mW, port skew met
   * - run P, make signoff in a fresh clone at 62327a6: all three configurations, their sign-offs with --record (tall)
     - GDS of all three; sign-off; stopped before its own checks
     - base +13.9, production +13.8 (flow), derivative +18.8 (sign-off)
     - 0
     - base +4.1, derivative +5.1 at FF (sign-off)
     - 0
     - base and derivative: router 0, drc clean, lvs pass; production: 13 wires missing from its GDS (lvs)
     - base SIGNOFF PASS, as run N to the digit; derivative failed only ir (7.0% VSS at the fifth row's east bank), 108.2 mW, 9,567 hold buffers (6.78%), worst slew 80.8 ps, port skew 38.8 ps
   * - the production ECO rebuilt on run P's base at ed57a07, its final views ahead of extraction again (tall)
     - production GDS, sign-off --release
     - +13.8 (sign-off)
     - 0
     - +3.0 at FF, +3.5 at SS (sign-off)
     - 0
     - router 0, drc clean, lvs pass
     - 1,101 instances touched (1.63%), 241 nets, hold buffers and ECO buffers 6.23%; no pin over 87.75 ps after its route, so no driver swapped; SIGNOFF PASS with --release (30 checks); 109.6 mW; worst slew 85.9 ps at SS; port skew 45.5 ps
   * - run Q, make tall in a fresh clone at 251dcc5, the fifth row on run O's strap phase (tall)
     - derivative GDS, sign-off --release
     - +7.1 (sign-off)
     - 0
     - +3.7 at FF, +4.9 at SS (sign-off)
     - 0
     - router 0, drc clean, lvs pass
     - SIGNOFF PASS with --release (29 checks); drop 2.36%; 108.3 mW; 74,062 cells, 9,323 hold buffers (6.62%); worst slew 80.0 ps; port skew 41.0 ps; own clock check fails its tree slew by 0.4 ps on the flow's extraction
   * - run R, make signoff in a fresh clone at ca8100d (release_1_2)
     - GDS of all three, sign-offs; stopped during the views
     - base +2.9, production +1.1, derivative +2.1 (sign-off)
     - 0
     - base +4.0, production +3.0, derivative +4.2 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (all three)
     - derivative SIGNOFF PASS; base and production failed clocks only, port skew 47.7 and 49.4 ps at u_desc_pipe.g_stage[1].data[132], the head of scan chain 1, which the timing ECO's port-register list left out; placement mirrored one cell differently from run P, and the base's setup fell from +13.9 to +2.9 ps
   * - run R, second pass: the same clone at 6dc8144, make from the timing ECO on (release_1_2)
     - GDS of all three, sign-offs, own checks, views
     - base +2.9, production +1.1, derivative +2.1 (sign-off)
     - 0
     - +4.3 / +3.0 / +4.2 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (all three)
     - SIGNOFF PASS on all three (27, 28, 27 checks); every own check passes; port skew 39.9 / 40.2 / 38.5 ps; 34 clock steps in the base; production worst slew 87.3 ps
   * - run S, release 1.2: one uninterrupted make signoff in a fresh clone at 6dc8144 (release_1_2)
     - GDS of all three, sign-offs, own checks, views; --release from the project folder
     - base +2.9, production +1.1, derivative +2.1 (sign-off)
     - 0
     - +4.3 / +3.0 / +4.2 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (all three)
     - SIGNOFF PASS on all three (27, 28, 27 checks; with --release 29, 30, 29); every own check passes; stage lines and final DEFs equal to run R's second pass; 109.4 / 109.6 / 108.3 mW; 7,173 and 9,345 hold buffers; ECO 1,240 touched (1.84%)
   * - run T: make signoff in a fresh clone at 0793669, the check derate and scan_en timed (macro_check_derate)
     - base repaired route, derivative first detailed route; stopped
     - base +4.0 after repair (flow)
     - 0
     - base +8.0 at FF (flow)
     - 0
     - not reached
     - stopped when the derivative's clock-check floor and the ring_clk input delay of scan_en changed the code; tree +2.0 / +5.0 ps, 6,351 hold buffers
   * - run U: the same at 3afae17 (macro_check_derate)
     - stopped after three minutes
     - 
     - 
     - 
     - 
     - 
     - replaced by run V
   * - run V: make signoff SIGNOFF_ARGS=--record in a fresh clone at 1062293 (macro_check_derate)
     - GDS of all three, sign-offs, three own checks (the rest by hand on its build)
     - base +8.8, production +9.2, derivative +3.0 (sign-off; macro pins, estimates)
     - 0
     - +5.5 / +2.5 / +5.0 at FF (sign-off)
     - 0
     - base: 5 router markers, 10 DRC markers (M6.S.1); production and derivative clean; lvs pass (all three)
     - SIGNOFF FAIL on all three: gatesim (the bench's table test on the final netlists), base routing and drc, production electrical (6 pins up to 94.4 ps at SS); 109.3 / 109.6 / 108.3 mW; scan_en +3,689.8 ps in shift
   * - run W: the head's flow on copies of run V's databases: the base from the clean-up route (0933ab9), the production revision's second pass on run V's production database (macro_check_derate)
     - base and production to GDS, their sign-offs, the production revision's own checks
     - base +11.2, production +9.2 (sign-off; macro pins, estimates)
     - 0
     - +5.8 / +3.0 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (both)
     - base and production: every check passes but record (release 1.2's record, before scan_en was timed) and gatesim (open in tb/pending); six supply stacks cut back; production worst slew 81.9 ps, ECO 1.93% of instances
   * - run X: make signoff SIGNOFF_ARGS=--record in a fresh clone at f6fdc14, release 1.3 (release_1_3)
     - GDS of all three, sign-offs, every own check, views
     - base +7.4, production +4.8, derivative +1.5 (sign-off; the derivative's at a macro pin, an estimate)
     - 0
     - +6.0 / +3.0 / +4.9 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (all three)
     - SIGNOFF PASS on all three (27, 28, 27 checks; with --release 29, 30, 29); gatesim 24 of 24 each with the new bench; every own check passes; 109.5 / 109.7 / 108.4 mW; scan_en +3,683.6 ps in shift; production worst slew 81.9 ps, ECO 1.82% of instances
   * - run Y: make signoff SIGNOFF_ARGS=--record in a fresh clone at f332e5f, release 1.4 (release_1_4)
     - GDS of all three, sign-offs, every own check, views
     - base +7.4, production +4.8, derivative +3.0 (sign-off; the derivative's at a macro pin, an estimate)
     - 0
     - +6.0 / +3.0 / +5.0 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (all three)
     - SIGNOFF PASS on all three (27, 28, 27 checks); base and production equal run X to the digit, the derivative parts by the tree stage; no mending pass ran (0 pins over the routed target); production worst slew 81.9 ps, ECO 1.82% of instances
   * - run Z: make signoff SIGNOFF_ARGS=--record in a fresh clone at 4fce2b5 on another machine, release 1.5 (release_1_5)
     - GDS of all three, sign-offs, every own check, views
     - base +11.2, production +10.3, derivative +1.5 (sign-off; at macro pins, estimates)
     - 0
     - +5.8 / +3.0 / +4.9 at FF (sign-off)
     - 0
     - router 0, drc clean, lvs pass (all three)
     - SIGNOFF PASS on all three (27, 28, 27 checks); base parts from runs X and Y at global routing, the derivative equals run X's; the ECO's second pass left three pins of one net over the routed target (90.30, 90.12, 89.98 ps), the first mending pass buffered it (6 cells) and left none; production worst slew 84.5 ps
