The tall derivative beside the base
===================================

``cic_tall`` is the same netlist as the base in a core of 129.60 x 207.36 um
instead of 207.36 x 129.60 um, built from RTL on the production values
(10 ps of hold uncertainty, 90 ps of maximum transition). Every figure
below comes from run P: one ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``62327a6``, which built the base, the production
revision and the derivative side by side (8 threads for the base and the
ECO, 6 for the derivative). The base's stage lines equal run N's to the
digit, so the base's column is also release 1.1's. Run P's derivative
passed every sign-off check but the drop at one macro, and run Q built it
again with the fifth sketch row 1.026 um further west. The release build
of release 1.2 (run S, ``runs/release_1_2.rst``) built the derivative once
more from RTL; the README gives its sign-off figures.

What the outline changed
------------------------

Turning the outline puts the descriptor path, north to south, on the long
axis and shortens the pass-through's flight from 168 to 113.6 um. The
derivative's section of the design plan derives the floorplan. In short:

- The pass-through strips are 8 um wide instead of 20 um, since the 576
  bits now spread over 207 um of height.
- The eight banks of rows 0 to 3 stand in two tiers of two pairs, the fifth
  row flush north beside the gradient store, and the table pair under the
  tiers at the east end of the field, above the output registers and the
  message queue.
- The bumps fall on x = 25.88 + 40i and y = 4.76 + 40j um, and the feed
  points of the drop analysis are drawn from the tall grid.
- The flow repairs hold to 4 ps over the uncertainty before the timing ECO,
  not 8 ps, since the derivative carries the production uncertainty from
  its first placement (design plan, Hold repair and its margin).
- The macro clock's lower quarter drivers stand over 100 um from its root
  and take a repeater.

The first build of the derivative (run O) failed four sign-off checks. Its
fixes, each in the flow and none in the base's database, are listed in the
design plan (What the first build changed) and in the design review (T11
to T14).

Figures
-------

.. list-table:: Base and derivative in run P (flow reports; sign-off where named)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base ``cic``
     - derivative ``cic_tall``
   * - cells placed, cell area, utilization (sign-off ``placement``)
     - 67,449, 9,684 um², 53.1%
     - 74,459, 10,294 um², 55.5%
   * - routed wire, all layers, and vias (sign-off ``routing``)
     - 573,599 um, 721,292
     - 512,167 um, 688,887
   * - M2, M3 (vertical), M4 (horizontal)
     - 110,946, 148,374, 133,686 um
     - 84,977, 191,577, 92,182 um
   * - M5 (vertical), M6 (horizontal), M7
     - 36,893, 128,459, 15,241 um
     - 60,052, 63,469, 19,910 um
   * - slew repair at the tree stage: cells resized, buffers added
     - 736, 1
     - 954, 12
   * - macro clock delay stages, lead at SS after the tree
     - 1, 123.2 to 145.5 ps
     - 4, 92.4 to 143.3 ps
   * - hold buffers after the tree, global route, route repair
     - 6,349, 6,538, 7,276
     - 8,749, 9,190, 9,567
   * - hold buffers at the end: scan input, logic, flop data
     - 4,470, 1,901, 905
     - 6,073, 2,363, 1,131
   * - hold buffers, share of the standard-cell area
     - 5.48%
     - 6.78% (limit 8%)
   * - timing ECO: logic cells and flops one flavour slower
     - 20,270 and 8,175
     - 25,700 and 8,783
   * - decaps before detailed routing
     - 2,997, 12.8 pF
     - 3,197, 16.5 pF
   * - spare-cell groups of 11 cells
     - 58
     - 62
   * - register clock at SS: mean insertion, spread (clock check)
     - 328.7 ps, 238.1 to 405.4 ps
     - 374.7 ps, 328.3 to 442.0 ps
   * - macro lead at SS and at FF (clock check)
     - 132.0 to 152.9 ps, 78.7 to 92.8 ps
     - 92.3 to 138.3 ps, 58.3 to 89.5 ps
   * - tree slew at SS (clock check, against 90 ps)
     - 81.2 ps
     - 80.8 ps
   * - port skew at SS, against 47.05 ps (sign-off ``clocks``)
     - 45.8 ps
     - 38.8 ps
   * - setup at SS, hold at FF and at SS (sign-off ``slack``)
     - +13.9, +4.1, +6.2 ps
     - +18.8, +5.1, +7.9 ps
   * - worst slew at SS (sign-off ``electrical``)
     - 95.8 ps (limit 120 ps)
     - 80.8 ps (limit 90 ps)
   * - static drop, worst rail (sign-off ``ir``)
     - 1.95%
     - 7.00% on VSS at ``u_sketch.g_row[4].u_row.g_bank[1]``, 2.77% on VDD at the same bank; run Q is in the README

The pass-through now crosses 113.6 um instead of 168 um, so M6, which
carries it over the macros, falls to half. The descriptor path runs along
the long axis, and M3 and M5, the vertical layers, take what M6 gave up.
The derivative's total wire is 11% shorter.

The derivative takes 2,291 more hold buffers, nearly all at the tree stage
and on scan inputs. Its register tree is longer (the clock pin stands at
the north edge, 207 um from the south port registers), and the macro
branch takes four delay stages to keep its lead, against one in the base.
Run O, with the gradient store and the table pair in their first places and
no repeater on the macro clock, took 7,570 at the tree stage against run
P's 8,749 (4,783 against 5,561 on scan inputs, 1,915 against 2,057 on
logic, 872 against 1,131 on flop data). Run O's database no longer exists, so
that rise was not traced by endpoint.

Run P and run Q, whose flows differ only in the fifth row's strap phase,
were read side by side at the tree stage with ``scripts/hold_cause.tcl``
(placement parasitics, the derivative's constraints and its hold margin of
4 ps, endpoints matched by name; one single-threaded session each on the
two builds' ``5_cts.odb``). Run P took 8,749 and run Q 8,410 there. The
fifth row's new strap phase moved the placement, and with it the tree:

- SRAM read data: 427 hold buffers in run P against 223 in run Q. Run P's
  macro clock lead at SS is 92.5 to 143.5 ps (mean 124.3 ps), run Q's
  81.6 to 132.1 ps (mean 113.5 ps); the skew from the macro to the
  capturing flop grew by 10.2 ps on average at SS and 5.8 ps at FF, and
  each of those paths needs one buffer more.
- Paths between registers: 6,080 against 5,683, nearly all on scan inputs
  (5,535 against 5,322). Only 1,451 of the buffered scan inputs are
  buffered in both builds, since the chains are stitched again on each
  placement, so the count moves with the chain order as much as with the
  tree (skew change at FF of 0.7 ps on average, with a spread of 14.2 ps).
- Paths from input ports: 2,242 against 2,504, the other way, as run P's
  registers see the clock 11 ps later at SS (mean arrival 386.9 against
  375.5 ps).

The largest single lever is the macro lead at SS, which the plan sets
inside a window of 80 to 160 ps; its lower end costs fewer buffers on SRAM
read data. Run O's 872 buffers on flop data against run P's 1,131 point
the same way, since run O had no repeater on the macro clock, but without
run O's database that is an inference. The share stays under the 8% limit,
but with the least margin of the derivative's targets after the setup
slack.

Power of the sustained workload at TT by cell class, from sign-off's
per-instance table of run P (``scripts/power_breakdown.tcl``; the macros'
fixed 26 mW of the specification come on top of these sums, for 109.4 and
108.2 mW in all):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class, mW (cells)
     - base
     - derivative
   * - macros
     - 42.38 (13)
     - 42.38 (13)
   * - other logic
     - 11.26 (38,187)
     - 9.68 (38,222)
   * - clock buffers
     - 7.46 (1,350)
     - 7.56 (1,369)
   * - repair buffers
     - 6.92 (9,399)
     - 7.18 (14,060)
   * - flops, free-running and gated
     - 6.91 and 6.39
     - 6.80 and 6.33
   * - hold buffers
     - 1.71 (7,276)
     - 1.90 (9,567)
   * - clock gates
     - 0.36
     - 0.36
   * - all instances
     - 83.40
     - 82.19

The derivative switches 1.8 mW less in all, since its wires are shorter,
and spends 0.5 mW more in its 4,661 more repair buffers and 2,291 more hold
buffers.

Worst paths
-----------

From sign-off's timing reports of run P (``timing/func/*/setup.rpt`` and
``hold.rpt``), the five worst paths of each kind, in functional mode:

.. code-block:: text

   setup at SS, base
     13.9 ps  u_table.head[1] -> u_table.g_macro[1].u_sram.u_macro (address)
     22.8 ps  u_sketch.s5_estimate[5] -> u_table.entry_cleared[5]
     23.6 ps  u_sketch.s5_estimate[5] -> u_table.entry_cleared[2]
     27.2 ps  u_table.head[2] -> u_table.g_macro[1].u_sram.u_gate.u_icg
     27.7 ps  u_sketch.g_row[2].u_row.s3_halve -> ...g_bank[1].u_bank.s3_early_counter[6]
   setup at SS, derivative
     18.8 ps  u_sketch.g_row[3].u_row.s4_lane_mask[2] -> ...g_bank[0].u_bank.u_memory.u_macro (write mask)
     19.0 ps  the same start, another write-mask bit of that bank
     22.2 ps  u_sketch.g_row[1].u_row.s2_address[0] -> ...g_bank[0].u_bank.s3_early_counter[5]
     26.3 ps  u_desc_pipe.in_data[144] -> u_gradient.s1_share[3]
     28.2 ps  u_sketch.g_row[2].u_row.s4_lane_mask[1] -> ...g_bank[0].u_bank.u_memory.u_macro
   hold at FF, base
      4.1 ps  scan_in[10] -> u_msg_queue.cim_data[112] (scan input)
      5.0 ps  u_sketch.g_row[3].u_row.s3_halve -> ...g_bank[1].u_bank.s3_read_word[39]
      6.0 ps  u_table.last_way[0] -> u_table.g_entry[1].way_q[1]
      6.1 ps  u_maint.depth_ready -> u_gradient.g_queue[10].queue_share[1]
      6.4 ps  u_pass_through.east_stage[255] -> ...g_bank[1].u_bank.s5_word[58] (scan input)
   hold at FF, derivative
      5.1 ps  u_desc_pipe.in_data[65] -> u_desc_pipe.g_stage[1].data[79] (scan input)
      5.1 ps  ...g_bank[1].u_bank.s3_early_counter[14] -> ...g_bank[1].u_bank.s4_chained[14]
      5.1 ps  u_desc_pipe.in_data[81] -> u_desc_pipe.g_stage[1].data[81]
      5.1 ps  u_pass_through.west_stage[188] -> u_pass_through.west_stage[189] (scan input)
      5.1 ps  u_pass_through.east_stage[398] -> u_pass_through.east_stage[397] (scan input)
   hold at SS, base (all SRAM read data, row 3)
      6.2 ps  ...g_row[3]...g_bank[1].u_bank.u_memory.u_macro -> ...s3_read_word[15]
      6.3, 6.6, 6.7, 6.8 ps  the same banks, other read-word bits
   hold at SS, derivative (all SRAM read data)
      7.9 ps  ...g_row[0]...g_bank[1] -> s3_read_word[27]
      7.9 ps  ...g_row[4]...g_bank[0] -> s3_read_word[63]
      8.3, 8.5, 8.5 ps  rows 4, 2 and 0, other read-word bits

Setup at FF is set by the output budgets (``pause_xoff``, +230.3 ps in the
base and +214.8 ps in the derivative). The derivative's worst setup paths
are the sketch rows' write masks into their banks, where the base's are the
table's address and the sketch estimate into the table, which the tall
floorplan put beside each other. Its hold at FF ends at the timing ECO's
5 ps margin on the scan inputs of the port and pass-through registers. At
SS the SRAM read captures keep 7.9 ps, against -1.7 ps in run O, and run
P's timing ECO took no hold swap at SS (``0 hold swaps at SS``), so the
new guard did not act there. Why these paths gained 9.6 ps against run O
(the macro branch has its repeater and four delay stages, where run O had
three) was not traced.

Layout
------

.. image:: tall_final.png

The derivative's final database (``make layout-picture
PICTURE_DB=build/cic_tall/8_final.odb PICTURE_PNG=runs/tall_final.png`` on
run P's build), coloured as the base's picture in the README: macros dark
grey, flops by unit (sketch blue, gradient monitor green, table red,
message queue orange, descriptor pipe purple, pass-through brown, registers
pink). The base's picture is ``runs/closure.png``, now made on run S's
build (release 1.2), not on run P's.

Not checked
-----------

- Run P's 1,179 more hold buffers at the tree stage against run O were not
  traced by endpoint, as run O's database was gone; only run P against run
  Q was read so.
- Run Q's derivative was built once at its commit. At ``6dc8144`` runs R
  and S built the derivative twice from RTL, with equal stage lines and
  final DEFs (``runs/release_1_2.rst``); its figures there differ from run
  Q's from global routing on (setup +2.1 against +7.1 ps at SS).
