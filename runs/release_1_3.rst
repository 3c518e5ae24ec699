The release build of release 1.3: run X
=======================================

Release 1.3 is the first clean build with the constraints that derate the
SRAM macros' setup and hold checks and time ``scan_en`` in the shift mode
(``runs/macro_check_derate.rst``), the clean-up route that cuts marked
supply stacks back, the production ECO's second pass, and the
specification's new testbench version, which draws its stimulus from
generators of its own and whose table test takes directed keys only in sets
with a free way.

Run X is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``f6fdc14`` with an empty ``build/``, at 8 threads for the base and the
production ECO and 6 for the derivative, side by side on this 15-core
machine. It started at 01:25 UTC. The derivative reached GDS at 02:37, the
base at 02:45 and the production revision at 03:53; the three sign-offs
ran side by side from 03:53 and each gave SIGNOFF PASS; the own checks and
the views followed (``signoff: 0 of 3 runs failed; own checks: 0 failed outside
signoff/pending``), at 05:20.

Flow lines
----------

Setup at SS and hold at FF, ps, from the flow's own timing (not sign-off):

.. list-table::
   :header-rows: 1

   * - stage line
     - base
     - derivative
   * - tree: setup, hold, hold buffers
     - +2.0, +5.0, 6,351
     - -15.4, -6.8, 8,416
   * - global route after repair
     - +1.4, -0.2, 6,540
     - -0.2, -6.4, 8,707
   * - first detailed route
     - +3.8, -0.3
     - -4.5, -7.5
   * - after repair and the clean-up route
     - +6.8, +4.7, 7,175
     - +0.8, +3.4, 9,356
   * - final: setup, hold, hold buffers
     - +7.4, +6.0, 7,175 (5.40%)
     - +1.5, +4.9, 9,356 (6.64%)

The base's lines equal run T's through the repair on extracted parasitics
(+3.8 / -0.3 and +4.0 / +8.0), and part from run V's at global routing
(+1.4 against +1.1), where runs P and R parted too. Run V's build is gone,
so the two placements were not compared; where that was done (runs K and
L, P and R), the placement's mirroring step had flipped cells differently
(README, Open).

Retries and markers. The base's repair route stopped once on DRT-1231 (a
pin without an access point, ``u_gradient.g_queue[53].queue_share[14]/D``),
cleared the wires of 175 nets and routed clean on its second attempt. The
clean-up route found no marker in either configuration (``FLW-0095``: 0
routing violations after routing the changed nets), so it cut no supply
stack back and ran no full reroute.

Production ECO. The first pass (wire scale 2) on the base's final
database: 34 pins over 90 ps at SS before it (worst 99.1 ps on the flow's
extraction), 263 drivers swapped to the fastest threshold in place, then
slew repair on the 259 nets over its target; its detailed route stopped
three times on DRT-1231 (166, 186 and 174 nets cleared) and routed on the
fourth attempt, the last that the flow allows. The second pass (wire scale 3) on that result found 8
nets over the target, swapped 11 drivers and routed 59 nets again on its
first attempt; the slew session after it found no pin over the routed
target. Flow lines after the two passes: setup +4.8 ps at SS, hold +3.0 ps
at FF, 7,215 hold buffers (5.38%).

Sign-off figures
----------------

From ``build/signoff/NAME/report.json`` of run X (ps unless named; *e*
marks a figure on a path that starts or ends at an SRAM macro pin, whose
view is typical only, so an estimate):

.. list-table::
   :header-rows: 1

   * - item
     - base ``cic``
     - production ``cic_eco``
     - derivative ``cic_tall``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks
   * - setup, func, SS
     - +7.4 (``u_table.head[2]`` to ``u_table.g_macro[1]``'s clock-gate ``ENA``)
     - +4.8 (the same path)
     - +1.5 *e* (``u_table.head[2]`` to ``u_table.g_macro[1]``'s ``addr_in[3]``)
   * - setup, func, TT / FF (every path and output)
     - +186.4 / +237.3
     - +184.7 / +236.3
     - +139.2 / +201.3
   * - hold, func, FF
     - +6.0 (``u_pass_through.east_stage[264]`` to a scan input)
     - +3.0 (``u_desc_pipe.g_stage[5]`` to a scan input)
     - +4.9 (``u_desc_pipe.g_stage[6]`` to a scan input)
   * - hold, func, SS
     - +6.6 *e* (a sketch macro's ``rdata_out[30]`` to its read register)
     - +4.4 *e* (a sketch macro's ``rdata_out[31]``)
     - +4.7 *e* (a sketch macro's ``rdata_out[49]``)
   * - setup, shift, SS: ``scan_en``
     - +3,683.6 to ``u_pass_through.east_stage[560]/SE``
     - +3,684.6 (the same pin)
     - +3,041.3 to ``u_ring_station.access_address[6]/SE``
   * - worst slew at SS (limit)
     - 99.1 at ``pass_repeater_439/A`` (120)
     - 81.9 at ``_59713_/B`` (90; 88.0 asked)
     - 80.3 at ``leaf_split_7/A`` (90)
   * - port skew of ``clk`` at SS (47.05)
     - 40.1
     - 40.9
     - 39.2
   * - clock pin slew at TT (60)
     - 40.3
     - 40.1
     - 39.6
   * - static drop, VDD / VSS (3%)
     - 1.35% / 1.90%
     - 1.35% / 1.90%
     - 1.95% / 2.30%
   * - power of the workload at TT (logic: clock, sequential and combinational)
     - 109.5 mW (41.1)
     - 109.7 mW (41.4)
     - 108.4 mW (40.0)
   * - leakage at SS (``make power-breakdown``): standard cells, macros
     - 0.46, 1.68 mW
     - 0.50, 1.68 mW
     - 0.43, 1.68 mW
   * - cells placed, utilization
     - 67,395, 53.1%
     - 68,337, 53.4%
     - 74,100, 55.4%
   * - wire length
     - 574,581 um
     - 575,344 um
     - 509,698 um
   * - routing, DRC, LVS
     - no router marker, DRC clean outside the stock rules, LVS pass
     - the same
     - the same
   * - gate-level simulation
     - 24 of 24 (twelve runs on the synthesized and on the final netlist)
     - 24 of 24
     - 24 of 24

The timed and excepted endpoints (60,470 and 22,564 in each
configuration) are the shift mode's ``scan_en`` paths, which release 1.2's
record did not have (49,364 and 352); ``runs/signoff.csv`` now holds run
X's figures, written by these three sign-offs (``--record``).

Sign-off's SS setup report of the base shows the check derate at a macro
pin (55.0 ps for the view's 50), on the worst path into a macro:

.. code-block:: text

   Endpoint: u_table.g_macro[1].u_sram.u_macro
    ...
                    0.0214    0.0026    1.0168 ^ u_table.g_macro[1].u_sram.u_macro/addr_in[7] (fakeram_256x64)
                                        1.0168   data arrival time
    ...
                    0.0535    0.0039    1.1029 ^ u_table.g_macro[1].u_sram.u_macro/clk (fakeram_256x64)
                             -0.0280    1.0749   clock uncertainty
                              0.0067    1.0816   clock reconvergence pessimism
                             -0.0550    1.0266   library setup time
                                        1.0266   data required time
                                        0.0098   slack (MET)

and the shift mode's worst path is ``scan_en``, against ``ring_clk`` into a
``clk`` register under the crossings' 10 ns bound, 2.14 ns from the port
through 40 buffers that repair strung for slew:

.. code-block:: text

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_pass_through.east_stage[560]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
    ...
                              4.0000    4.1295 v input external delay
        1    1.0013    0.0126    0.0035    4.1330 v scan_en (in)
        1    1.5606    0.0156    0.0321    4.1651 v hold10960/Y (BUFx2_ASAP7_75t_R)
        9   12.0782    0.0243    0.0458    4.2109 v input943/Y (BUFx12_ASAP7_75t_R)
    ...
       28   30.9391    0.0348    0.0563    6.2636 v wire6701/Y (BUFx16f_ASAP7_75t_R)
                       0.0377    0.0056    6.2692 v u_pass_through.east_stage[560]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                           6.2692   data arrival time
                                10.0000   10.0000   max_delay
                                -0.0473    9.9527   library setup time
                                           3.6836   slack (MET)

In the derivative the same path reaches ``u_ring_station.access_address[6]/SE``
in 2.51 ns through 53 cells.

Gate-level simulation
---------------------

Sign-off's ``gatesim`` ran the twelve runs of ``design.json`` on the
synthesized and on the final netlist of each configuration, with the
specification's new bench version, and all 24 passed in each, the table
test on the final netlists included. The bench item that run V failed
(``runs/macro_check_derate.rst``, The table test on the final netlists) has
no failure left, so ``tb/pending`` is gone.

Own checks
----------

``scripts/signoff.sh`` ran every own check on run X's build, each passing:

- base: scan shift on the final netlist (16 chains, 10,945 flops, 3,633
  cycles at 10 ns), the four-state check (ready at core edge 271), the
  gated macro clocks (24 macro clock pins every core cycle), the clock tree
  on sign-off's extraction (macro lead 132.1 to 152.4 ps at SS against 80
  to 160, 78.9 to 92.4 ps at FF against at least 40; tree slew 80.9 ps at
  SS) and the final floorplan (12 of 12; SLVT 3.5% of 67,395 cells);
- production revision: changed cells 1,230 of 67,408 base instances (942
  added, 288 resized, 1.82% against 3%), fixed cells 0 of 12,469 changed,
  hold buffers 8,117 cells, 6.26% of the standard-cell area (under 8%),
  the floorplan (12 of 12; utilization 53.4%, SLVT 4.1%) and scan shift on
  the final netlist;
- derivative: scan shift on the final netlist, the clock tree (macro lead
  82.9 to 124.4 ps at SS, 51.7 to 80.6 ps at FF against the floor of 47;
  tree slew 80.3 ps at SS against 90) and the floorplan (12 of 12;
  utilization 55.4%, SLVT 2.4%);
- the views of all three, written one corner a session and read back
  (base: the netlist and abstract with 1,846 signal pins, and the
  Liberty of each corner linked in a top; the production revision and the
  derivative the same).

Slack at the macros' pins
-------------------------

``scripts/macro_slack.tcl`` on run X's final databases with sign-off's
extraction (``build/signoff/NAME/parasitics/CORNER.spef``), one corner a
session; every figure here rests on the macros' typical view and is an
estimate (ps):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - production
     - derivative
   * - setup into a macro, SS
     - +9.8 (``u_table.head[2]`` to the table macro's ``addr_in[7]``)
     - +7.7 (the same path)
     - +1.5 (to ``addr_in[3]``), the corner's worst
   * - setup out of a macro, SS
     - +306.1 (the gradient store's read data)
     - +307.4
     - +261.5
   * - hold into a macro, FF / SS
     - +43.5 / +131.5 (a sketch macro's write data)
     - +37.5 / +124.8 (the same)
     - +17.6 / +87.7 (the table macro's write data)
   * - hold out of a macro, FF / SS
     - +81.6 / +6.6, the SS worst
     - +78.2 / +4.4, the SS worst
     - +72.3 / +4.7, the SS worst

The worst setup at SS of the base and the production revision (+7.4 and
+4.8 ps) ends at the table macro's clock-gate enable, and the worst hold at
FF starts and ends at flops in all three (+6.0, +3.0, +4.9 ps); no macro
is on those paths.

Release check
-------------

``signoff run signoff/NAME.toml --release`` was run from the project folder
on run X's build, with run X's record in ``runs/signoff.csv``, one
configuration a run beside the others (``-j 4``, each into a folder of its
own):

.. code-block:: text

   SIGNOFF PASS cic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks are among the passes. ``signoff lock`` passes
with no pending row.
