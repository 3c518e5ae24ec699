The release build of release 1.4: run Y
=======================================

Release 1.4 adds mending passes to the production ECO (``flow/prod.mk``).
The slew session after the ECO's last pass swaps a driver's threshold in
place and nothing more. Where it leaves pins over the routed target
(87.75 ps at SS, the limit of 90 ps less ``ECO_SLEW_ROUTED_MARGIN``), it now
writes their count (``build/cic_eco/reports/eco_routed_slew_left.txt``),
and make runs a mending pass while the count is not zero, two at most. A
mending pass starts from the result, which it keeps in
``build/cic_eco/mendN``, takes only the nets over the routed target,
repairs them against a limit 30% under the real one on a wire estimate
scaled by 3 (the second pass: 45% and 4), routes and extracts them, and the
slew session runs again. A missing or unreadable count stops the stage;
pins still over the target after the second pass are printed and left to
sign-off. The base and the derivative are built as in release 1.3.

Run Y is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``f332e5f`` with an empty ``build/``, at 8 threads for the base and the
production ECO and 6 for the derivative, side by side on this 15-core
machine. It started at 04:20 UTC. The base reached GDS at 05:49, the
derivative at 05:53 and the production revision at 06:56; the three
sign-offs ran side by side and each gave SIGNOFF PASS; the own checks and
the views followed (``signoff: 0 of 3 runs failed; own checks: 0 failed
outside signoff/pending``), at 08:31.

Production ECO
--------------

The two passes did what they did in run X, step for step: the first pass
(wire scale 2) found 34 pins over 90 ps at SS (worst 99.1 ps on the flow's
extraction), swapped 263 drivers to the fastest threshold, repaired the 259
nets over its target, stopped three times on DRT-1231 (166, 186 and 174
nets cleared) and routed on its fourth attempt; the second (wire scale 3)
found 8 nets over its target, touched 58 instances and routed 59 nets on
its first attempt. The slew session then found no pin over the routed
target (count 0), so no mending pass ran: run Y did not exercise them.
Flow lines after the ECO: setup +4.8 ps at SS, hold +3.0 ps at FF, 7,215
hold buffers (5.38%).

The worst pins of net ``_12895_`` (driver ``_48842_``, BUFx3 SLVT, eight
pins), ``_50821_/B`` and ``_49025_/A``, read 78.3 and 78.1 ps at SS on the
flow's extraction of run Y's production database; its worst pin overall is
``_59713_/B`` at 81.9 ps, as at sign-off.

Against run X
-------------

The base's and the production revision's sign-off figures and record rows
equal run X's: ``runs/signoff.csv`` of run Y differs from run X's in the
derivative's rows alone. The derivative parted from run X by the clock
tree stage (8,413 hold buffers there against 8,416; the stages before were
not compared), and ends at setup +3.0 ps at SS (run X +1.5), hold +5.0 ps
at FF (+4.9) and +4.1 ps at SS (+4.7), 74,070 placed cells (74,100) and
9,326 hold buffers, 6.62% (9,356, 6.64%). Why two builds of the same code
on machines of the same kind part is not traced.

Sign-off figures
----------------

From ``build/signoff/NAME/report.json`` of run Y (ps unless named; *e*
marks a figure on a path that starts or ends at an SRAM macro pin, whose
view is typical only, so an estimate). The base and the production
revision are as in ``runs/release_1_3.rst``, to the digit:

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
     - +3.0 *e* (``u_table.head[0]`` to ``u_table.g_macro[1]``'s ``addr_in[3]``)
   * - setup, func, TT / FF (every path and output)
     - +186.4 / +237.3
     - +184.7 / +236.3
     - +139.8 / +201.7
   * - hold, func, FF
     - +6.0 (``u_pass_through.east_stage[264]`` to a scan input)
     - +3.0 (``u_desc_pipe.g_stage[5]`` to a scan input)
     - +5.0 (``u_desc_pipe.g_stage[6]`` to a scan input)
   * - hold, func, SS
     - +6.6 *e* (a sketch macro's ``rdata_out[30]`` to its read register)
     - +4.4 *e* (a sketch macro's ``rdata_out[31]``)
     - +4.1 *e* (a sketch macro's ``rdata_out[41]``)
   * - setup, shift, SS: ``scan_en``
     - +3,683.6 to ``u_pass_through.east_stage[560]/SE``
     - +3,684.6 (the same pin)
     - +3,030.4 to ``u_ring_station.access_address[6]/SE``
   * - worst slew at SS (limit)
     - 99.1 at ``pass_repeater_439/A`` (120)
     - 81.9 at ``_59713_/B`` (90; 88.0 asked)
     - 80.0 at ``clkbuf_4_10_0_u_table.engine_word_clk/A`` (90)
   * - port skew of ``clk`` at SS (47.05)
     - 40.1
     - 40.9
     - 39.1
   * - clock pin slew at TT (60)
     - 40.3
     - 40.1
     - 39.4
   * - static drop, VDD / VSS (3%)
     - 1.35% / 1.90%
     - 1.35% / 1.90%
     - 1.95% / 2.30%
   * - power of the workload at TT (logic: clock, sequential and combinational)
     - 109.5 mW (41.1)
     - 109.7 mW (41.4)
     - 108.4 mW (40.0)
   * - leakage at SS (``scripts/leakage_ss.tcl``): standard cells, macros
     - 0.46, 1.68 mW (run X)
     - 0.50, 1.68 mW (run X)
     - 0.43, 1.68 mW
   * - cells placed, utilization
     - 67,395, 53.1%
     - 68,337, 53.4%
     - 74,070, 55.4%
   * - wire length
     - 574,581 um
     - 575,344 um
     - 509,812 um
   * - routing, DRC, LVS
     - no router marker, DRC clean outside the stock rules, LVS pass
     - the same
     - the same
   * - gate-level simulation
     - 24 of 24 (twelve runs on the synthesized and on the final netlist)
     - 24 of 24
     - 24 of 24

Own checks
----------

``scripts/signoff.sh`` ran every own check on run Y's build, each passing,
with the base's and the production revision's figures as in run X (scan
shift, four-state, gated macro clocks, clock tree, floorplan; changed cells
1,230 of 67,408, 1.82% against 3%; fixed cells 0 of 12,469; hold buffers
8,117 cells, 6.26%), and on the derivative: scan shift on the final
netlist, the clock tree (macro lead 84.2 to 125.7 ps at SS, 52.8 to 81.7 ps
at FF against the floor of 47; tree slew 80.0 ps at SS against 90) and the
floorplan (SLVT 2.3% of 74,070 cells); the views of all three were written
one corner a session and read back.

Slack at the macros' pins of the derivative
-------------------------------------------

``scripts/macro_slack.tcl`` on run Y's derivative with sign-off's
extraction, one corner a session (estimates, ps): setup into a macro at SS
+3.0 (``u_table.head[0]`` to the table macro's ``addr_in[3]``, the
corner's worst), out of a macro +259.3; hold into a macro +17.9 at FF and
+86.7 at SS (the table macro's write data), out of a macro +72.6 at FF and
+4.1 at SS (the SS worst). The base's and the production revision's are
run X's.

A mending pass on run Y's production database
---------------------------------------------

No build here has left a pin over the routed target, so the mending pass
was tried by hand on a copy of run Y's production database with the routed
target made tighter, 14% under the limit (77.4 ps), so that nets stood over
it: ``flow/prod_eco.tcl`` with ``PROD_SELECT_MARGIN=14``,
``PROD_REPAIR_SLEW_MARGIN=30`` and ``PROD_WIRE_SCALE=3`` (the first mending
pass's settings but for the target), then ``flow/prod_slew.tcl`` with
``ECO_SLEW_ROUTED_MARGIN=14``, at 8 threads, in a folder outside the
build. Its first start was killed for memory while the three sign-offs ran
beside it; the figures are from the second.

- It took 340 nets with a pin over 77.4 ps, swapped 188 drivers to the
  fastest threshold, inserted 1,877 buffers in them and resized 122 cells;
  with setup and hold repair, 2,212 instances were touched (2.90% of its
  input, beyond the ECO's own 1.82%, so the two together would break the
  limit of 3%), and 2,364 nets were routed again. The router stopped twice
  on DRT-1231 (168 and 150 nets cleared) and routed on the third attempt.
- After its route and extraction, 181 pins stood over 77.4 ps; the slew
  session swapped 20 drivers and left 113, of which 17 are clock-tree pins
  that the ECO keeps, and 9 are over the routed target of 87.75 ps.
- Seven pins were over the limit of 90 ps (worst ``_72172_/A2``, 92.2 ps),
  all on net ``_34770_`` (driver ``_71616_``, BUFx3 SLVT, ten pins). That
  net read 65.0 ps in the input and was not among the nets taken; it was
  routed again because a cell on it was resized, and its new guides ran
  109.4 um for a spread of 46.0 um.
- Flow lines after it: setup +1.5 ps at SS, hold +1.0 ps at FF.

So one mending pass on many nets mends most of them but can push a net
that it routes again over the limit, and the second mending pass, which
would take that net, was not run. On a result with a few nets over the
target, the case the passes are made for, no pass has been run.

Release check
-------------

``signoff run signoff/NAME.toml --release`` was run from the project folder
on run Y's build, with run Y's record in ``runs/signoff.csv``, one
configuration a run (``-j 4``, each into a folder of its own; the base and
the production revision side by side, the derivative after them):

.. code-block:: text

   SIGNOFF PASS cic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks are among the passes.

A CI dry run of ``f332e5f`` in a fresh clone with an empty ``HOME``
(``THREADS=2 SIGNOFF_CORES=2``, beside the release runs) passed 8 of 8.
