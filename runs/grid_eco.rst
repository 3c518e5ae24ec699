Clean runs, the power grid rework and the timing ECO
====================================================

This record covers three pieces of work after run D (``runs/route_five_rows.rst``):
one uninterrupted ``make signoff`` from a clean clone at a single commit (run
E), the rebuilt power grid and the timing ECO that joined the flow, and the
clean run of the design with both (run F). Every flow stage ran at 8
threads. Timing is at SS for setup and FF for hold with the functional SDC,
as in run D.

Run E: one uninterrupted ``make signoff`` at commit ``0f28b95``
---------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``0f28b95`` with an empty ``build/``, from synthesis through GDS, the whole
sign-off and the project's own checks, without a restart or a pulled commit,
in 100 minutes (22:20 to 00:00). The grid and flow are those of run D, so
this run repeats D at one commit.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid, placement
     - 46 + 14 + 99 + 84
   * - clock trees, global route, repair at global route
     - 256 + 278 + 530
   * - detailed route, repair and full reroute
     - 1,384 + 1,382
   * - final, GDS
     - 125 + 13

Detailed routing does not repeat exactly between runs, so the figures moved
from D's. The full reroute after the repair left setup met this time and hold
missed on another scan path::

  [INFO FLW-0063] 7_route setup SS  WNS     12.1 ps  TNS        0.0 ps
  [INFO FLW-0063] 7_route hold FF   WNS     -5.7 ps  TNS       -5.7 ps
  [INFO FLW-0063] 7_route max slew violations 65, max capacitance violations 0
  [INFO FLW-0065] 7_route 5612 hold buffers, 4.10% of standard-cell area

Sign-off ended in SIGNOFF FAIL, and the own checks (scan shift, four-state,
clock tree, final floorplan) all passed::

  SIGNOFF FAIL cic (not signed off): 23 passed; failed: slack; open: ir, drc,
  electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
  record
  own checks: 0 failed outside signoff/pending

The one check outside the pending list was ``slack``, and only through the
list itself: setup and the output budget were met (+12.1 ps at SS), so the
pending rows ``setup/*`` and ``output_setup/*`` had nothing under them and
must go. Hold missed by 5.7 ps at FF (``u_sketch.g_row[4].u_row.s3_increment[4]``
to ``u_gradient.g_queue[44].queue_share[2]/SI``), 65 pins were over the slew
limit at SS (worst 249.5 ps), and IR drop and DRC were D's (30.4% on VDD,
5,478 markers of M8.S.1), since the grid had not changed. Power was
143.2 mW at TT.

The power grid
--------------

Run D's grid dropped 30.4% (VDD) and 13.7% (VSS) at SRAM macros and 5.5% at
the worst standard cell. Sign-off's solver (OpenROAD's ``analyze_power_grid``)
joins each macro's supply pin bars at their centres and draws the macro's
whole current there, about 11 mA for a sketch bank (its Liberty power plus
the specification's 2 mW). That current runs along the 0.096 um M4 bars to
the stacks under the nearest M9 strap of its net, then up the one or two M9
straps over the macro, since M8 stayed off the macros.

Each grid below was built by ``flow/pdn.tcl`` with its parameters on run D's
clock-tree database, with feed points drawn for it by
``flow/power_sources.tcl``, and solved by ``analyze_power_grid`` with the
layer resistances and instance powers of run D's sign-off. Drops are in
percent of 0.70 V; bumps are given by the position of the first column and
row (``BUMP_X0``, ``BUMP_Y0``), run D's being (20, 20).

.. list-table::
   :header-rows: 1

   * - grid
     - macro VDD
     - macro VSS
     - cell VDD
     - cell VSS
   * - run D: M8 0.16 um every 1.08 um, M9 1.2 um every 6.48 um
     - 30.4
     - 13.7
     - 5.4
     - 5.7
   * - M8 0.144 um (clear of the stack patches)
     - 30.7
     - 13.9
     - 5.5
     - 5.8
   * - and M9 every 4.32 um
     - 7.7
     - 14.1
     - 5.5
     - 5.9
   * - M8 0.144 um, macro stacks without a column limit
     - 28.5
     - 11.4
     - 5.5
     - 5.3
   * - M8 in every rail gap (0.54 um), M9 1.2 um every 4.32 um
     - 6.2
     - 12.3
     - 3.9
     - 3.7
   * - M8 every 0.54 um, M9 1.6 um every 4.32 um, bumps centred (24.76, 25.88)
     - 3.0
     - 9.5
     - 2.8
     - 3.1
   * - and M8 along the macro pin bars
     - 2.8
     - 9.5
     - 2.4
     - 3.0
   * - as above, bumps (5.3, 1.6)
     - 7.3
     - 9.3
     - 1.7
     - 2.2
   * - as above, bumps (25.3, 1.6)
     - 7.4
     - 4.0
     - 1.7
     - 1.6
   * - as above, macro stacks of two columns
     - 18.9
     - 10.7
     - 2.1
     - 1.6
   * - M9 1.8 um, bumps (25.3, 1.6), no M8 on the macros
     - 7.4
     - 3.8
     - 2.1
     - 1.6
   * - M9 1.8 um, bumps (25.3, 1.6), M8 along the macro pin bars (built)
     - 6.9
     - 3.8
     - 1.6
     - 1.5

M9 straps of 2.0 um at a 4.32 um pitch (0.16 um apart) were not drawn by
pdngen at all. Two-column stacks on the macros lost more stacks to spacing
than they gained in cuts. The worst macro in the built grid is the gradient
RAM on VDD: it has 20 supply bars of each net, against the sketch banks' 45,
and stands 40 um from the nearest VDD bump under any alignment that serves
the sketch band. Its 6.9% stays over the 3% limit.

KLayout's run of the kit's deck on four 12 x 12 um windows of the new grid
(a standard-cell area, a macro edge, the gradient RAM and a table macro)
found no M8.S.1 or M9.S.1 marker; markers on the windows' edges and in the
rules that stock blocks break were not counted. Global routing of the new
grid (a separate build of the working tree to ``6_grt``) ended with no
overflow and 30.6% of the routing resource used, against 30.2% on run D's
grid; the stacks, now 21,195 against 13,745, took 1% of the resource.

The timing ECO
--------------

The trial ECO of run C swapped flavours through the resizer, which needs the
global router to follow its changes, and the swapped cells' nets came out
without their wires. ``swapMaster`` in a session with neither the resizer nor
the global router keeps every wire (three NAND2 cells swapped on run D's
routed database kept their nets' wire counts). ``flow/eco.tcl`` now works
that way, on the parasitics extracted after routing: the driver of every
pin over the slew limit takes the fastest flavour, then cells along each
failing setup path step to a faster flavour and along each failing hold
path to a slower one (the capturing flop may take either step), each swap
kept only where it raises the endpoint's slack and leaves the other check
no worse. Paths are read before any swap, since a swap leaves them stale
(reading one afterwards crashed OpenSTA).

On run D's routed database, with a fresh extraction after the swaps::

  [INFO FLW-0063] 7_3_eco_before setup SS  WNS    -30.7 ps  TNS      -55.1 ps
  [INFO FLW-0063] 7_3_eco_before hold FF   WNS     -1.4 ps  TNS       -1.4 ps
  [INFO FLW-0063] 7_3_eco_before max slew violations 58, max capacitance violations 0
  [INFO FLW-0105] 37 flavour steps on the drivers of pins over the slew limit
  [INFO FLW-0100] 5 setup swaps
  [INFO FLW-0110] 1 hold swaps
  [INFO FLW-0103] 38 cells changed flavour
  [INFO FLW-0063] 7_3_eco setup SS  WNS      7.0 ps  TNS        0.0 ps
  [INFO FLW-0063] 7_3_eco hold FF   WNS      0.8 ps  TNS        0.0 ps
  [INFO FLW-0063] 7_3_eco max slew violations 33, max capacitance violations 0

Flavour steps leave 33 slew violations: the worst are long wires from the
message queue's flops, which need larger drivers or a buffer, so a change
of placement and wiring.

Run F: the new grid and the timing ECO at commit ``c8b08ca``
------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``c8b08ca``, uninterrupted, 23:51 to 01:38. The new grid routed as the old
one did: detailed routing needed more work in its first rounds (18,805 and
3,815 markers after rounds 0 and 1, against 15,829 and 3,170 in run E) and
ended at 0 markers after round 5 both times.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - slew violations
   * - detailed route
     - -4.3
     - +0.9
     - 260
   * - repair and full reroute
     - -15.2
     - +2.6
     - 98
   * - timing ECO (40 cells swapped, 51 flavour steps for slew)
     - +0.9
     - +1.2
     - 67
   * - sign-off
     - -10.1 (output ``cim_data[60]``); registers met
     - +1.2
     - 67 at SS, 29 at TT, 18 at FF

The final stage's own report read -11.4 ps of setup on the ECO's database;
a fresh OpenSTA session on the same database and parasitics (final or the
ECO's) reads +0.9 ps, and sign-off met setup on every register, so that
figure of the final stage is not trusted. Hold buffers are 4.11% of the
standard-cell area.

Sign-off::

  SIGNOFF FAIL cic (not signed off): 23 passed; failed: drc, slack; open: ir,
  electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
  record
  own checks: 0 failed outside signoff/pending

- DRC: no M8.S.1 marker. A new rule failed, M8.L.1 (22 markers in the
  windows that the deck ran, all at the east end of the macro M8 straps of
  the fifth row's west bank): a strap that ended at its 0.3 um inset inside
  a stack's 0.188 um M8 patch left a 33 nm stub. Commit ``1d4a41a`` makes a
  strap reach the far side of such a patch.
- Slack: registers met setup and hold in both modes; the output budget at
  ``cim_data[60]`` missed by 10.1 ps at SS, where the flow read +0.9 ps.
  Commit ``1d4a41a`` has the ECO raise output paths to 20 ps. The pending
  rows for setup and hold had nothing under them.
- IR drop: 6.8% on VDD at the gradient RAM and 3.7% on VSS at the fifth
  row's east bank (3.5% and 3.2% at two more sketch banks); the worst
  standard cell dropped 1.7% (VDD) and 1.4% (VSS), 1.1% and 1.0% at the 1st
  percentile.
- Slew: 67 pins over at SS (worst 230 ps), 29 at TT, 18 at FF.
- Power 143.3 mW at TT (96.6 mW in the macros), leakage 1.9 mW; 69,650
  placed cells, 54.2% utilization, SLVT 20.7% of cells; macro clock lead
  118.9 to 145.0 ps at SS and 74.0 to 90.8 ps at FF; tree slew 68.4 ps at SS.

Run G: the run of record at commit ``1d4a41a``
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``1d4a41a``, uninterrupted, 01:37 to 03:27, ending with exit status 0.
Detailed routing reached 0 markers after round 6 (18,915 and 3,970 after
rounds 0 and 1).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - slew violations
   * - detailed route
     - -1.5
     - +1.9
     - 275
   * - repair and full reroute
     - -14.4
     - -2.6
     - 100
   * - timing ECO (44 cells swapped, 53 flavour steps for slew)
     - +7.8
     - +3.5
     - 63
   * - sign-off
     - +7.8
     - +2.1
     - 63 at SS, 31 at TT, 22 at FF

The ECO took one setup swap and one hold swap; every output path already
had its 20 ps in the flow's timing. The final stage read +1.6 ps of hold at
FF where the ECO read +3.5 ps and sign-off +2.1 ps. Hold buffers are 4.16%
of the standard-cell area.

Sign-off::

  SIGNOFF OPEN cic (not signed off): 25 passed; open: ir, electrical; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks: 0 failed outside signoff/pending

- Slack: setup +7.8 ps at SS (the output budgets met), hold +2.1 ps at FF,
  in both modes.
- DRC: no marker outside the rules that stock blocks break; LVS and the
  routing check pass.
- IR drop: 6.8% on VDD at the gradient RAM and 3.7% on VSS at the fifth
  row's east bank, both pending; the worst standard cell drops 1.7% (VDD)
  and 1.4% (VSS).
- Slew: 63 pins over at SS (worst 225 ps), 31 at TT, 22 at FF, pending.
- Power 143.4 mW at TT (96.6 mW in the macros), leakage 1.9 mW; 69,711
  placed cells, 54.2% utilization, SLVT 20.7% of cells; macro clock lead
  116.9 to 144.6 ps at SS and 72.8 to 90.5 ps at FF; tree slew 72.1 ps at
  SS; scan shift through all 16 chains on the final netlist.

``runs/signoff.csv`` holds G's main figures, written by its ``--record``.
The layout pictures ``runs/grid_eco.png`` and ``runs/grid_eco_gds.png`` are
drawn from G's final database and GDS by ``make layout-picture`` and
``flow/backend_layout_png.py``.

``make views`` then ran in the same clone on G's final database and wrote
every hand-off view (abstract, a timing model for each of SS, TT and FF,
netlist, SPEF, SDC for both modes, pins, scan chains) without an error. The
views were not read back or checked at a chip level.

