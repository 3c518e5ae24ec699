The release build of release 1.5: run Z
=======================================

Release 1.5 is release 1.4's design and flow, commit ``4fce2b5`` (which
changes only the README and ``runs/`` after ``f332e5f``), built again on
another machine of the same kind. On this machine the base parts from runs
X and Y at global routing, and the production ECO's two passes leave three
pins over the routed target, two of them over the limit of 90 ps at SS:
the result that a clean build of ``90cefbc`` gave on other machines
(``_50821_/B`` 90.3 ps and ``_49025_/A`` 90.12 ps). The first mending pass
ran on them and cleared them.

Run Z is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``4fce2b5`` with an empty ``build/``, at 8 threads for the base and the
production ECO and 6 for the derivative, side by side on this 15-core
machine. It started at 18:46 UTC.
The base reached GDS at 21:01, the production revision at 22:54; the
three sign-offs ran side by side and each gave SIGNOFF PASS; the own checks
and the views followed (``signoff: 0 of 3 runs failed; own checks: 0
failed outside signoff/pending``), at 01:10 on the next day.

Sign-off figures
----------------

From ``build/signoff/NAME/report.json`` of run Z (ps unless named; *e*
marks a figure on a path that starts or ends at an SRAM macro pin, whose
view is typical only, so an estimate). The derivative's figures equal run
X's (``runs/release_1_3.rst``), and its record rows equal run X's.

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
     - +11.2 *e* (``u_table.head[0]`` to ``u_table.g_macro[1]``'s ``addr_in[5]``)
     - +10.3 *e* (the same path)
     - +1.5 *e* (``u_table.head[2]`` to ``u_table.g_macro[1]``'s ``addr_in[3]``)
   * - setup, func, TT / FF (every path and output)
     - +179.4 / +232.1
     - +179.7 / +232.3
     - +139.2 / +201.3
   * - hold, func, FF
     - +5.8 (``u_desc_pipe.desc_out_data[78]`` to a scan input)
     - +3.0 (``u_pass_through.east_stage[223]`` to a scan input)
     - +4.9 (``u_desc_pipe.g_stage[6]`` to a scan input)
   * - hold, func, SS
     - +5.2 *e* (a sketch macro's ``rdata_out[53]`` to its read register)
     - +3.0 *e* (a sketch macro's ``rdata_out[26]``)
     - +4.7 *e* (a sketch macro's ``rdata_out[49]``)
   * - setup, shift, SS: ``scan_en``
     - +3,681.8 to ``u_pass_through.east_stage[573]/SE``
     - +3,681.7 (the same pin)
     - +3,041.3 to ``u_ring_station.access_address[6]/SE``
   * - worst slew at SS (limit)
     - 95.3 at ``pass_repeater_471/A`` (120)
     - 84.5 at ``pass_repeater_475/A`` (90; 88.0 asked)
     - 80.3 at ``leaf_split_7/A`` (90)
   * - port skew of ``clk`` at SS (47.05)
     - 39.9
     - 39.9
     - 39.2
   * - clock pin slew at TT (60)
     - 40.6
     - 40.4
     - 39.6
   * - static drop, VDD / VSS (3%)
     - 1.37% / 1.90%
     - 1.37% / 1.90%
     - 1.95% / 2.30%
   * - power of the workload at TT (logic: clock, sequential and combinational)
     - 109.4 mW (41.0)
     - 109.6 mW (41.3)
     - 108.4 mW (40.0)
   * - leakage at SS (``scripts/leakage_ss.tcl``): standard cells, macros
     - 0.46, 1.68 mW
     - 0.50, 1.68 mW
     - 0.43, 1.68 mW
   * - cells placed, utilization
     - 67,180, 53.0%
     - 68,165, 53.4%
     - 74,100, 55.4%
   * - wire length
     - 571,884 um
     - 573,072 um
     - 509,698 um
   * - ECO against the base (sign-off ``frozen``)
     -
     - 985 cells added, 287 resized, none removed or moved; 1,668 nets routed again
     -
   * - routing, DRC, LVS
     - no router marker, DRC clean outside the stock rules, LVS pass
     - the same
     - the same
   * - gate-level simulation
     - 24 of 24 (twelve runs on the synthesized and on the final netlist)
     - 24 of 24
     - 24 of 24

Slack at the macros' pins
-------------------------

``scripts/macro_slack.tcl`` on run Z's final databases with sign-off's
extraction (``build/signoff/NAME/parasitics/CORNER.spef``), one corner a
session; every figure rests on the macros' typical view and is an
estimate (ps):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - production
     - derivative
   * - setup into a macro, SS
     - +11.2 (``u_table.head[0]`` to the table macro's ``addr_in[5]``), the corner's worst
     - +10.3 (the same path), the corner's worst
     - +1.5 (``u_table.head[2]`` to ``addr_in[3]``), the corner's worst
   * - setup out of a macro, SS
     - +297.8 (the gradient store's read data)
     - +297.4
     - +261.5
   * - hold into a macro, FF / SS
     - +39.1 / +125.5 (a sketch macro's write data)
     - +34.2 / +120.7 (the same)
     - +17.6 / +87.7 (the table macro's write data)
   * - hold out of a macro, FF / SS
     - +83.9 / +5.2, the SS worst
     - +78.8 / +3.0, the SS worst
     - +72.3 / +4.7, the SS worst

The worst hold at FF starts and ends at flops in all three (+5.8, +3.0,
+4.9 ps); no macro is on those paths.

Flow lines
----------

Setup at SS and hold at FF, ps, from the flow's own timing (not sign-off),
against run X (runs X and Y agree in the base):

.. list-table::
   :header-rows: 1

   * - stage line
     - base, run Z
     - base, run X
     - derivative, run Z
   * - tree: setup, hold, hold buffers
     - +2.0, +5.0, 6,351
     - +2.0, +5.0, 6,351
     - -15.4, -6.8, 8,416
   * - global route after repair
     - +1.1, -0.2, 6,536
     - +1.4, -0.2, 6,540
     - -0.2, -6.4, 8,707
   * - first detailed route
     - +9.7, -0.6
     - +3.8, -0.3
     - -4.5, -7.5
   * - after repair and the clean-up route
     - +10.2, +7.0, 7,031
     - +6.8, +4.7, 7,175
     - +0.8, +3.4, 9,356
   * - final: setup, hold, hold buffers
     - +11.2, +5.8, 7,031 (5.30%)
     - +7.4, +6.0, 7,175 (5.40%)
     - +1.5, +4.9, 9,356 (6.64%)

The base parts from runs X and Y at global routing (+1.1 against +1.4),
as run V's did. The derivative's lines equal run X's at every stage (run Y
parted from both by the tree stage). Which step parts first in the base
was not traced.

Production ECO
--------------

- First pass (wire scale 2): 27 pins over 90 ps at SS on the base's
  extraction (worst 95.3 ps); 262 drivers swapped to the fastest threshold;
  235 nets over its target repaired; 1,157 instances touched (273
  resized); the router stopped once on DRT-1231 (200 nets cleared) and
  routed on its second attempt. After it: setup +10.3 ps at SS, hold
  +1.3 ps at FF, no pin over 90 ps. Net ``_12895_`` (driver ``_48842_``,
  BUFx3 SLVT, eight pins) was not taken, and read 75.0 ps at
  ``_50821_/B``.
- Second pass (wire scale 3): 13 drivers swapped, 17 nets taken, 109
  instances touched (95 added, 14 resized), 130 nets routed again on the
  first attempt. One resized cell was ``_49025_``, a load of
  ``_12895_``, from INVx1 SLVT to INVx2 RVT, which raised the net's load
  and sent it through the router again (guides 67.8 um for a spread of
  51.5 um). After it: setup +10.3 ps, hold +3.0 ps, and two pins over
  90 ps, both on ``_12895_``.
- Slew session: three pins over the routed target of 87.75 ps, all on
  ``_12895_``: ``_50821_/B`` 90.30 ps, ``_49025_/A`` 90.12 ps,
  ``_49707_/A`` 89.98 ps. The driver already had the fastest threshold, so
  nothing was swapped and the count was 3.
- Mending pass 1 (the pass-2 result kept in ``build/cic_eco/mend1``;
  repair 30% under the limit, wire scale 3): took that one net, added six
  buffers (``wire17478`` to ``wire17483``), routed seven nets on the first
  attempt. The three pins read 18.9 ps behind ``wire17478`` (BUFx3 SLVT,
  four pins). Setup +10.3 ps at SS, hold +3.0 ps at FF, 7,151 hold
  buffers (5.35%). The slew session then found no pin over the target
  (count 0), so the second mending pass did not run.

Own checks
----------

``scripts/signoff.sh`` ran every own check on run Z's build, each passing:

- base: scan shift on the final netlist (16 chains, 10,945 flops, 3,633
  cycles at 10 ns), the four-state check, the gated macro clocks, the
  clock tree on sign-off's extraction (macro lead 129.7 to 150.0 ps at SS
  against 80 to 160, 76.9 to 91.0 ps at FF against at least 40; tree slew
  80.8 ps at SS against 90) and the final floorplan (12 of 12; SLVT 3.6%
  of 67,180 cells);
- production revision: changed cells 1,272 of 67,193 base instances (985
  added, 287 resized, 1.89% against 3%), fixed cells 0 of 12,469 changed,
  hold buffers 8,016 cells (7,151 named hold cells and 865 more buffers
  and delay cells that the ECO added), 6.18% of the standard-cell area
  (under 8%), the floorplan (12 of 12; utilization 53.4%, SLVT 4.1% of
  68,165 cells) and scan shift on the final netlist;
- derivative: scan shift on the final netlist, the clock tree (macro lead
  82.9 to 124.4 ps at SS, 51.7 to 80.6 ps at FF against the floor of 47;
  tree slew 80.3 ps at SS against 90) and the floorplan (12 of 12;
  utilization 55.4%, SLVT 2.4% of 74,100 cells), as in run X;
- the views of all three, written one corner a session and read back
  (base: the abstract with 1,846 signal pins and the netlist of 67,193
  instances, and the Liberty of each corner linked in a top; the
  production revision and the derivative the same).

Release check
-------------

``signoff run signoff/NAME.toml --release`` was run from the project folder
on run Z's build, with run Z's record in ``runs/signoff.csv``, the three
configurations side by side (``-j 3``, each into a folder of its own),
beside the own checks of run Z:

.. code-block:: text

   SIGNOFF PASS cic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks are among the passes. No CI dry run was made of
``4fce2b5``; its code is ``f332e5f``'s, whose dry run passed 8 of 8.
