Closure of the base revision: supply drop, macro clocks and headroom
====================================================================

Run G (commit ``1d4a41a``) ended in SIGNOFF OPEN with the static drop at the
SRAM macros and maximum transition open. This record covers the drop, the
macro clock gates, the headroom for the production revision, and run H, the
first full build with them. The timing of the flow against sign-off is in
``runs/flow_timing.rst``, and the repair after routing in
``runs/route_repair.rst``.

The drop, taken apart
---------------------

``scripts/ir_path.py`` reads sign-off's ``ir/NET.current.csv`` and
``NET.voltage.csv``, walks from a macro's pin node up the layers to a feed
point along the segments that carry the most current, and sums current times
resistance on each part. Wires take the kit's sheet resistance and the grid's
widths, and each via level one cut, as the macros' stacks have. On run G's
worst pin the parts add up to the reported drop (rest 0.0 mV)::

    u_gradient.u_store.u_macro VDD: drop 47.8 mV (6.83% of 0.7 V)
    part                mV   share
    M4 wire            4.0    8.3%
    M9 wire           32.8   68.5%
    V4-V4 stack        2.7    5.6%
    V5-V5 stack        2.7    5.6%
    V6-V6 stack        1.9    3.9%
    V7-V7 stack        1.9    3.9%
    V8-V8 stack        2.0    4.1%
    rest              -0.0   -0.0%
    path: M4 M5 M6 M7 M8 M9

Two thirds of it lay on the two M9 straps over the gradient store, which
carried its whole current (about 11 mA) from a VDD bump whose pad ended
12 um south of the macro and 40 um from its far end. The stacks, one cut a
level, took a quarter. Its bump column alternates VDD and VSS every 40 um,
and flush with the north edge the store stood on a VSS bump.

Changes
-------

- The gradient store stands halfway between two bump rows of its column
  (centred at y = 101.6 um), so that each net's bump pad reaches 2 um into
  its footprint. ``scripts/check_floorplan.tcl`` checks the place.
- Bump columns moved from x = 25.3 to 25.1 + 40i um: at 25.3 the VSS bump by
  the fifth row's east bank left out the M9 strap over that bank by 0.1 um.
- Every macro port's clock is gated by its enable (commit ``011035c``; the
  review is in ``doc/design_review.rst``, Gated macro clocks). The macro
  branch of the clock tree lost its leaf buffers, so that the gates' delay
  keeps the lead in its window.

Tried and dropped: stacks of four cuts (``add_pdn_connect -max_columns 4``)
between the M4 pin bars and M9. pdngen built them where an M9 strap lies
wholly over a bar, but ripped up 653 stacks where a strap overhangs a
macro's edge (``Ripup - macros - ... M4 -> M9`` in
``pdn_failed_macro_vias.rpt``), which left the gradient store's VDD bars
with one stack each. Two columns gave the same 653 ripups. The M5 to M6 cut
stayed single in every stack. The change was not carried into a build.

Run H
-----

Run H is a full build of commit ``f9fec19`` (floorplan, grid and clock
tree as above, with run G's repair after routing), made by ``make signoff``
in a copy of the repository, not a fresh clone. Sign-off gave SIGNOFF FAIL:
25 checks passed, ir and electrical were open, and ``record`` failed only
because the power differed from the recorded figure.

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run H
   * - power of the sustained workload (TT)
     - 143.4 mW
     - 115.2 mW
   * - of it, SRAM macros
     - 96.6 mW
     - 68.4 mW
   * - drop, VDD (worst pin)
     - 6.83% (gradient store)
     - 3.00% (gradient store)
   * - drop, VSS (worst pin)
     - 3.73% (sketch bank)
     - 3.36% (gradient store)
   * - next worst macro
     - 3.7% (sketch bank, VSS)
     - 2.40% (sketch bank, VSS)
   * - worst standard cell, VDD / VSS
     - 1.68% / 1.44%
     - 1.33% / 1.09%
   * - setup at SS / hold at FF
     - +7.8 / +2.1 ps
     - +9.8 / +0.8 ps
   * - pins over 120 ps, SS / TT / FF
     - 63 / 31 / 22
     - 75 / 32 / 24
   * - hold buffers
     - 5,693 (4.16%)
     - 5,843 (4.26%)
   * - placed cells, utilization
     - 69,711, 54.2%
     - 69,803, 54.3%

On run H the gradient store's VSS drop is 23.5 mV: 2.1 mV on its M4 bars,
8.4 mV on M9 and 12.9 mV (55%) in the single-cut stacks.

Our clock check failed on run H: the macro lead stayed in its window
(116.3 to 135.7 ps at SS, 78.5 to 91.2 ps at FF), but the tree's slew at SS
reached 112.2 ps at the table gate's output, and all 24 macro gates were
over 90 ps::

    func   SS   tree slew   112.2 at u_table.g_macro[1].u_sram.u_gate.u_icg/GCLK, 14463 pins, 24 over 90 (tree)   FAIL

Each macro gate drives one macro clock pin of 25 fF, which the x3 gate
took too slowly. The macro gates are x5 now (``MACRO_CLOCK_GATE_CELL``); on
run H's placement their estimated output slew at SS was 70.4 to 72.5 ps,
and the lead came to 105.7 to 127.9 ps at SS with one delay stage.

Headroom for the production revision
------------------------------------

``scripts/headroom.tcl`` reads a routed database in one corner and mode at a
time, as sign-off does, and counts the endpoints with hold slack under 5 ps
(which the production's 10 ps of hold uncertainty turns into misses), the
pins over 90 ps, and the hold buffers that ``repair_timing -hold
-hold_margin 5`` adds in that session. On run G's final database:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - endpoints with hold under 5 ps
     - hold buffers to mend them
     - pins over 120 ps
     - pins over 90 ps
   * - FF, func
     - 15
     - 12
     - 22
     - 55
   * - FF, shift
     - 0
     - 0
     - 22
     - 55
   * - TT, func
     - 0
     -
     - 31
     - 72
   * - SS, func
     - 0
     -
     - 63
     - 437

Run I's base (the closure run, below), read the same way:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - endpoints with hold under 5 ps
     - pins over 120 ps
     - pins over 90 ps
   * - FF, func
     - 0
     - 0
     - 8
   * - FF, shift
     - 0
     - 0
     - 8
   * - TT, func
     - 0
     - 0
     - 10
   * - SS, func
     - 0
     - 7
     - 199

The base's own timing ECO now takes hold paths under 5 ps as well as
failing ones, and the second slew repair at global route left far fewer
pins for the production revision.

Against the production budget (at most 3% of the base's 69,711 instances,
2,091 cells, and hold buffers under 8% of the cell area, the base being at
4.16%) the hold side is small. The slew side at SS is the larger part, and
the repair at global route now takes most of it (``runs/route_repair.rst``).

Run I, the run of record
------------------------

Run I is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``42532fd`` with an empty ``build/``, uninterrupted: the base to GDS, the
production ECO on its final database to GDS, both sign-offs side by side,
then our own checks and the views. While it ran, the clone's
``signoff/pending`` and run records were brought up to later commits
(``e2f60e8`` before the sign-offs began, more rows after); no input of the
flow changed. It used the full reroute after the repair, the stage as it
stood at ``42532fd``. Stage times at 8 threads: synthesis 67 s, floorplan
20 s, grid 174 s, placement 96 s, clock tree 314 s, global route 344 s,
repair at global route 881 s, detailed route 2,323 s, repair and reroute
1,926 s, timing ECO 155 s, final 123 s, GDS 14 s, production ECO 450 s and
992 s (one DRT-1231 retry).

::

    cic: SIGNOFF OPEN cic (not signed off): 25 passed; open: ir, electrical
    cic_eco: SIGNOFF FAIL cic_eco (not signed off): 24 passed; failed: frozen, clocks; open: ir, electrical
        fail drop/VSS: 3.3567 % (at most 3), 23.5 mV at u_gradient.u_store.u_macro (25.26, 101.52)
        fail slew/func/SS: 7 pins over; worst wire20406/A 0.1333 ns (at most 0.12)
        fail placement: 55 changes: _44222_ (was 92.178 82.62 R0, is 91.476 82.89 MX), ...
        fail slew/func/TT: 60.434 ps (at most 60), u_desc_pipe.g_stage[6].data[146]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run I, base
     - run I, production
   * - setup at SS
     - +7.8 ps
     - +12.9 ps
     - +13.8 ps
   * - hold at FF
     - +2.1 ps
     - +5.7 ps
     - +0.8 ps (10 ps uncertainty)
   * - pins over the limit at SS / TT / FF
     - 63 / 31 / 22 (120 ps)
     - 7 / 0 / 0 (120 ps)
     - 157 / 52 / 29 (90 ps)
   * - drop, VDD / VSS
     - 6.83% / 3.73%
     - 3.00% / 3.36%
     - 3.00% / 3.36%
   * - power (TT), of it macros
     - 143.4 mW, 96.6 mW
     - 115.8 mW, 68.4 mW
     - 115.9 mW, 68.4 mW
   * - placed cells, utilization
     - 69,711, 54.2%
     - 70,696, 54.8%
     - 71,600, 55.1%
   * - hold buffers
     - 5,693 (4.16%)
     - 5,644 (4.06%)
     - 5,659 (4.04%)
   * - clock pin slew at TT
     - 38.5 ps
     - 58.2 ps
     - 60.4 ps

The base's second slew repair at global route left 13 flow violations after
the first detailed route (run H had 202), and the repair, the full reroute
and the timing ECO brought the base to +12.9 ps of setup, +5.7 ps of hold and
7 pins over 120 ps at SS. The gradient store's VDD drop is now within the
limit, its VSS drop 0.36 points over.

The production ECO touched 1,006 of the base's 70,709 instances (1.42%, fill
and taps aside: 904 added, 102 resized), changed none of the 12,997
clock-tree cells, macros, flops and clock gates, kept hold buffers and
every other cell it added to 4.80% of the cell area (our ECO checks), and
met setup and hold at 10 ps of uncertainty. Our clock check passed on the
base: lead 110.3 to 130.8 ps at SS and 75.1 to 88.8 ps at FF, tree slew
71.5 ps at SS. It failed ``frozen`` because
55 of the resized cells were legalized away from their base sites, and its
slew at 90 ps stays open: the scan_en pins of the message queue's clock
gates read 196 ps at TT and FF, and long rerouted wires lead at SS. One
register clock pin read 60.4 ps at TT, 0.4 ps over sign-off's bar.

The production revision's sign-off was run again on run I's databases, in
the same clone, with the ``frozen`` and ``clocks`` rows added to
``signoff/pending`` (``signoff run signoff/cic_eco.toml`` alone, not
``make signoff``)::

    SIGNOFF OPEN cic_eco (not signed off): 25 passed; open: frozen, ir, clocks, electrical

Every own check passed in run I: scan shift on both final netlists, the
four-state check, the gated macro clocks, the clock tree, the floorplan on
both revisions, the ECO's changed and fixed cells and its buffer share, and
the read-back of both revisions' views.

More cuts at the macros
-----------------------

After run I, 55% of the gradient store's VSS drop lay in its stacks. Each
pdngen stack from a macro's M4 bar to an M9 strap has one cut on every
level, V8 included, since the via is sized on the bar's crossing with the
strap and the bar's M8 strap is drawn after pdngen. The store is 8.36 um
wide, so each of its bars met M9 in two places for each net.

Two changes now follow the macro straps in ``flow/pdn.tcl``
(``flow/macro_stacks.tcl``):

- every crossing of a macro's M8 strap with an M9 strap of its net gets an
  array of V8 cuts at the 0.114 um pitch that the deck allows (up to three
  rows across the 0.288 um strap), on every macro;
- along each bar of the gradient store, copies of the bar's own stack
  without its V8 stand every 1.08 um and at least 0.5 um from the stacks
  that pdngen built, and the bar's M8 strap gathers them.

Both were judged by sign-off on run I's routed database with the shapes
added by script (``--only ir`` and ``--only drc``), so the stacks over the
store overlapped some of run I's signal wires there, which the drop does not
see. The first try copied pdngen's V8 via, whose M9 patch spans the strap;
moved along the strap it stuck out, and drc failed::

    fail rule/M9.L.1: 1511 of 'Minimum feature length of M9 : 40nm'
    fail rule/M9.S.1: 1678 of 'Min. spacing between two M9' edges ...'
    fail rule/M9.S.5: 67 of 'Min. spacing between two M9' edges ...'

The cuts now take a via of their own with a 40 nm M9 patch inside the strap,
and drc passed on the default windows and on those of seeds 2 and 3 (59 of
the die's 294 windows each).

.. list-table:: Static drop on run I's database
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run I as built
     - 3.00% (gradient store)
     - 3.36% (gradient store)
   * - V8 arrays (pdngen's via) and stacks every 1.08 um
     - 1.26% (sketch bank)
     - 1.60% (sketch bank)
   * - the same with stacks every 0.54 um
     - 1.26%
     - 1.60%
   * - V8 arrays with their own via, stacks every 1.08 um (built)
     - 1.29% (gradient store)
     - 1.96% (sketch bank)

The grid adds 162 stacks and 108,650 V8 cuts. Run J (below) is the first
full build with it, and its sign-off measured the same drop: 1.29% on VDD
at the gradient store and 1.96% on VSS at a sketch bank.

Production ECO: frozen placement, detours and the clock pin
-----------------------------------------------------------

Run I's production ECO failed ``frozen`` (55 resized base cells legalized
away from their sites) and ``clocks`` (one register clock pin at 60.4 ps at
TT), and left 157 pins over 90 ps at SS. The ECO stage was reworked on run
I's databases at 4 threads, each trial judged by the flow's reports and,
for trial A, by sign-off (``--only frozen,electrical,timing,clocks``).

Three causes were found:

- Legalization let resized cells move. A resized base cell now keeps its
  origin where the new master fits in its row; elsewhere it takes the
  widest master of its family that fits there (the fastest threshold
  first, often the base's size in SLVT) or its base master, and stays out
  of the next repair round, whose buffers serve instead. Every base cell is
  then locked, only added cells are legalized, and the stage stops if a
  base cell moved.
- The nets routed again took detours. The incremental global route ran
  against the base's stored guides, which claim whole gcells on several
  layers, so 278 of 972 rerouted nets got guides over twice their pins'
  spread (2.9% of the base's nets), most along the south edge's output
  ports and in the message queue; ``cim_data[118]`` went from 17 to 97 um
  (4.2 to 19.4 fF of wire, 94 to 187 ps). A plain ``global_route`` in the
  ECO's session, which counts the wires that stay, detoured 46 nets.
- The repair buffered nets that met the limit. On placement estimates it
  read 643 slew misses where extraction had 198 pins, and put a buffer on
  the scan_en net to the message queue's clock gates (79 ps in the base),
  whose reroute then read 199 ps. Slew repair now takes only the nets over
  the target on the extracted parasitics, and it leaves port nets alone.
  The clock pin at 60.4 ps had the same cause: its leaf net's wires were
  unchanged, but detoured ECO nets beside it added 2.4 fF of coupling.

.. list-table:: Production ECO on run I's databases
   :header-rows: 1

   * - figure
     - run I
     - trial A (one pass)
     - trial C (two passes)
   * - instances touched
     - 1,006 (1.33%)
     - 923 (1.22%): 608 added, 315 resized
     - about 1,080 (1.43%)
   * - base cells moved
     - 55
     - 0 (sign-off)
     - 0 (flow)
   * - pins over 90 / 120 ps at SS
     - 157 / 57 (worst 218 ps)
     - 82 / 13 (worst 165 ps)
     - 8 / 1 (worst 162 ps)
   * - pins over 90 ps at TT / FF
     - 52 / 29
     - 30 / 17 (sign-off)
     - not run / 2
   * - setup at SS / hold at FF
     - +13.8 / +0.8 ps
     - +13.4 / +2.0 ps
     - -29.4 / +1.9 ps
   * - worst clock pin slew
     - 60.4 ps at TT
     - clean in sign-off (64.9 ps at SS, base 65.0)
     - 64.2 ps at SS
   * - router markers
     - 0
     - 0
     - 93

Of trial A's 315 resized cells, 295 changed only their threshold, which
keeps their pins and wires. Trial A hit DRT-1231 once, on the pin that run
I's ECO had met (``u_msg_queue.cim_data[5]$_DFF_P_/SE``), and the retry
routed clean. Trial C, a second pass on trial A's extracted database with
the wire estimate scaled by 3, missed setup on one output path by 29.4 ps
and left 93 markers, so one pass is the default (``PROD_WIRE_SCALES``). Trial
A's remaining misses are mostly new buffer nets in the crowded message
queue, routed 3 to 6 times their pins' spread, base scan nets between flops
there, and ``cim_data[110]``. Trial A's figures are from the working scripts
before the port-net guard was added, which changed no port net in it.

Run J
-----

Run J is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``03c7f7e`` with an empty ``build/``, at 8 threads: the first full build
with the macro stacks and V8 arrays and with the repair stage that routes
only the changed nets. Two earlier starts, at ``465753c`` and ``ec18a55``,
were stopped before detailed routing, the first to take the new grid and
the second when drc on run I's database found the M9 markers above.

Up to the first detailed route it went as run I: setup at the clock tree
+3.0 ps and hold +3.9 ps (the same), 0 router markers after the first
route. The second slew repair at global route left one endpoint at
-31.6 ps (run I +4.8 ps), which the repair on extracted parasitics took back
to +8.8 ps. That repair found 231 slew violations, added 256 buffers and
295 hold buffers and left 1,103 nets to route. The router stopped on
DRT-1231, the retry cleared 208 nets around the pin, and its ninth round
ended with 539 markers (6,932 after its first), every one of them in two
10 um windows on the south edge: x = 90 to 100 um and 140 to 150 um, y = 0
to 10 um, in the message queue by the output ports::

    213 Short   186 Lef58EolKeepOut   57 Metal Spacing   42 Lef58SpacingEndOfLine
     34 Lef58CutSpacingTable   7 Cut Short

The second route in its own session took them to 465 in five rounds and was
stopped as not converging. The clean-up then became a full reroute past 100
markers (commits ``36578b6`` and ``2c69455``); the clone was brought to
``2c69455`` and make went on from the clean-up, since no input of an earlier
stage changed in content (the one file whose date had moved,
``flow/backend_common.tcl``, was set back after its content was checked
equal). The full reroute went from 19,925 markers after its first round to
332 after its ninth, in 45 minutes (run I's was clean after 23), all in the
same two windows. A third route in a new session on a copy went to 305 in
three rounds and was stopped.

Those windows hold 626 and 610 cells in run I and 638 and 615 in run J, at
72% of their area, half of them buffers (output buffers and hold buffers),
against 55% over the core. At x = 90 to 100 um run J has 198 wire buffers
of repair_design, 61 output buffers, 32 hold buffers, 18 slew buffers, 51
flops and 278 logic cells (run I: 195, 62, 22, 17, 51 and 279), and the
other window is alike. Run I's full reroute finished them and run J's
did not, so the region stands at the limit of what the router can finish,
and small differences in the repair decide it. The fix belongs in placement and
repair (less cell area in the message queue's output region by the south
edge, where wire buffers crowd; their loads there are mostly the message
queue's flops and logic, few output buffers),
not in another routing mode; it was not tried in this run.

.. list-table:: Run J against run I (flow's reports unless named)
   :header-rows: 1

   * - figure
     - run I
     - run J
   * - setup at SS / hold at FF, final
     - +12.9 / +5.7 ps (sign-off)
     - +10.6 / +5.3 ps
   * - flow slew violations at 120 ps, final
     - 0 (7 pins in sign-off)
     - 0
   * - router markers, final
     - 0
     - 332
   * - static drop, VDD / VSS (sign-off)
     - 3.00% / 3.36%
     - 1.29% / 1.96%
   * - hold buffers
     - 5,644 (4.06%)
     - 5,680 (4.08%)
   * - stage times: route, repair, clean-up
     - 2,323 s, 1,926 s (full reroute), -
     - 1,828 s, 552 + 2,359 s, 2,857 s (full reroute)

Run J's production ECO touched 882 of the base's instances (1.17%: 573
added, 309 resized, none removed), and 8 resized cells took a master that
fits in place in the first round. Its router stopped once on DRT-1231 and
the retry ended with 102 markers, all in the base's crowded windows. The
flow read setup +9.9 ps at SS and hold +1.9 ps at FF, and the worst clock
pin at 67.7 ps at SS against the base's 67.8 ps.

Both sign-offs ran with the pending list of run I, so rows that run J met
(the drop, the base's slew, frozen placement) counted as failures::

    SIGNOFF FAIL cic (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks, electrical
    SIGNOFF FAIL cic_eco (not signed off): 21 passed; failed: frozen, routing, ir, drc, lvs; open: clocks, electrical

.. list-table:: Run J's sign-off items that did not pass
   :header-rows: 1

   * - item
     - base
     - production
   * - ir drop/VDD, drop/VSS
     - 1.29%, 1.96% (met; pending row left over)
     - the same (met; row left over)
   * - electrical slew
     - none over 120 ps (met; row left over)
     - 73 / 41 / 24 pins over 90 ps at SS / TT / FF (worst 252 ps)
   * - frozen placement
     - -
     - met (row left over)
   * - routing shorts and rules
     - 93 shorts, markers on M2 to M6 and V2 to V4
     - 19 shorts
   * - lvs shorts
     - 41
     - 17
   * - drc rules
     - M4.S.1, M4.S.2, M5.S.2, M6.AUX.3, M6.S.1, M6.S.2, V4.S.1-2-3
     - the same rules
   * - clocks slew at TT
     - 61.2 ps at u_desc_pipe.g_stage[6].data[146] (3 pins over 60 ps)
     - 61.1 ps at the same pin

Every routing, drc and lvs marker lies in the two windows by the south
edge. ``signoff/pending`` now lists what run J left open and drops the rows
that it met.

Our own checks in run J passed except the clock check: scan shift on both
final netlists, the four-state check, the gated macro clocks, the floorplan
on both revisions, the ECO's changed cells (882 of 70,800, 1.25%) and fixed
cells (0 of 12,997 changed), its buffer share (4.53%, under 8%), and the
read-back of both revisions' views. The clock check passed the macro lead
(111.2 to 131.2 ps at SS, 75.8 to 89.1 ps at FF) and the tree slew (71.5 ps
at SS), and failed the clock pin slew at TT (61.2 ps at
``u_desc_pipe.g_stage[6].data[146]``), the pin of sign-off's ``clocks``
item. The make ended with::

    signoff: 2 of 2 runs failed; own checks: 1 failed outside signoff/pending

The message queue's regions and a far clock leaf
------------------------------------------------

Both open classes of run J were read back to their cause on run J's own
databases before anything was changed.

Router markers. Cell area over 5 x 2.16 um windows along the south edge
(``8_final.odb``) showed the output strip of the message queue (x = 97 to
145 um, y = 1 to 15 um) at 87 to 99% of its area, and the markers at its two
sides. At placement the strip was already at 77 to 81% in 10 um windows. The
regions then held only ``cim_ready``'s fanout (754 cells, the output strip)
and the queue's flops (1,010, the region behind it). A trace of one output
bit shows what was missing::

    u_msg_queue.cim_data[84]  SDFHx1  (130.6, 1.4)
      wire20196 (132.5, 11.3) > wire20195 (136.5, 19.4) > wire20194 (145.0, 14.0)
      > wire12653 (147.3, 1.1) > wire12652 (145.6, 1.6)
        > _52727_ INVx2 (150.9, 1.4)            the output inverter (the flop has only QN)
          > wire20050 (150.9, 16.5) > wire20049 (131.1, 23.5)
            > output1086 (125.3, 3.8) > port cim_data[84] (123.5, 0.0)

Global placement keeps every other cell out of a region, so the 145
inverters to the ``cim_*`` outputs and the read multiplexer between the
entries and the output register (the fanin of the strip's registers: 3,823
cells, 2,496 of them combinational) had to stand outside both regions, at
their sides and above them. Repair then strung wire buffers across the
regions (1,387 of them in x = 88 to 152 um, y < 17 um: 403 on entry flops'
nets, 222 on output registers' nets, 558 on logic), and the legalizer packed
them into the nearest free sites.

Clock pin slew. The pin at 61.2 ps at TT hung on
``clknet_4_3__leaf_u_desc_pipe.g_stage[6].gated_clk``, whose BUFx16f at
(66.9, 15.7) drove nine registers from y = 2.7 to 92.9 um. The tree builder
had put a register of the sixth descriptor stage that stands in the north
on a leaf of the south. 50 clock nets spanned more than 60 um.

Changes (commits ``ee14069`` and ``51e970e``):

- ``flow/place.tcl``: the output strip takes the fanin of the ``cim_*``
  outputs as well as the fanout of ``cim_ready`` (899 cells), and the region
  behind it the fanin of the strip's registers' D pins with the queue's own
  flops and clock gates (2,933 cells). Each is as deep as its cells need at
  ``QUEUE_DENSITY`` = 0.5, below the placement density of 0.62, for the
  repeaters, tree and hold buffers that come after.
- ``flow/cts.tcl``: a register more than ``LEAF_REACH`` = 30 um from its
  clock buffer moves to the nearest buffer of the same tree and level within
  that reach, and else gets a BUFx6f of its own, hung on the net above its
  old buffer so that the long wire loads neither that buffer's other
  registers nor their slew.

Trials on run J's power-grid database (``3_pdn.odb``), placement to global
route at 7 threads, before the full build:

.. list-table:: Message queue regions at global route (flow's reports)
   :header-rows: 1

   * - figure
     - run J
     - QUEUE_DENSITY 0.5
     - QUEUE_DENSITY 0.42
   * - regions' depth from the core's edge
     - 4.32 / 16.74 um
     - 5.67 / 29.16 um
     - 6.75 / 34.83 um
   * - most crowded 10 um window at placement
     - 81%
     - 77% (5 um windows)
     - 78% (5 um windows)
   * - setup at SS after placement / the tree
     - +110.9 / +3.0 ps
     - +28.0 / +7.7 ps
     - +36.6 / +7.1 ps
   * - global route wirelength
     - 771,681 um
     - 726,107 um
     - 735,260 um
   * - slew violations before repair at global route
     - 596
     - 10
     - 6
   * - setup / hold at FF after repair at global route
     - -31.6 / +3.4 ps
     - -4.8 / +1.0 ps
     - -11.5 / +1.0 ps
   * - hold buffers after global route
     - 5,344 (3.86%)
     - 5,348 (3.89%)
     - 5,430 (3.94%)
   * - global route and its repair
     - 521 s, 723 s
     - 228 s, 541 s
     - 254 s, 548 s

The lower setup slack after placement comes from a net of the fifth
descriptor stage with loads in the queue and in the table, which now goes
around the deeper region; the clock tree stage's repair took both trials to
within a few picoseconds of run J. 0.5 was taken: shorter wires and better
setup than 0.42 at global route.

The clock change was judged on the 0.5 placement, after the tree, on
placement parasitics at SS: 30 registers moved, 43 buffers added, and the
worst register clock pin went from 118.0 ps (run J's tree on its own
placement; 105.9 ps with buffers on the leaf net itself, a first version)
to 46.6 ps, with setup +6.7 ps, hold +4.0 ps at FF and 4,933 hold buffers
(3.61%) after the tree.

A probe of the whole base flow and the production ECO on the trial's
databases (the 0.5 placement with that first version of the clock change,
7 threads) routed clean: the first detailed route reached 0 markers in five
rounds (run J: seven), the repair on extracted parasitics added its buffers
and the router finished the 981 changed nets with 0 markers and no DRT-1231
stop, and the flow ended at setup +3.1 ps and hold +7.4 ps (5,716 hold
buffers, 4.14%). The production ECO on it touched 810 instances (1.09%) and
routed clean, and left one pin over 90 ps at SS on its own extraction: the
input of a far register group's buffer on a clock leaf, at 91.5 ps, which
the ECO may not mend on the tree.

Run K
-----

Run K is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an
empty ``build/``, at 8 threads. It started at ``3e5e00b`` and was brought
forward twice; each time make went on from the first stage whose script had
changed in content:

- The repair after the first detailed route stopped on GRT-0703 (no segment
  was found in the routing that connects to the pin position). Its one
  failing endpoint (-22.7 ps at ``u_table.g_macro[1]`` ``addr_in[7]``) drew
  a buffer removal as its first move, and a routed database's global routes
  are incomplete. The endpoint came from the second slew round at global
  route, which had no setup repair after it (-27.0 ps in run K, -31.6 ps in
  run J). Commit ``9f3cd26`` ends that round with a setup repair (the
  endpoint went to -0.7 ps) and takes buffer removal out of the repair on
  extracted parasitics, as the production ECO already did. Make went on from
  the global-route repair.
- The far groups' own buffers hung straight on the net above: on run K's
  tree the farthest, 111 um from that net's driver, read 88.9 ps at its
  input at SS on placement parasitics, which would leave the production
  revision a clock pin that its ECO may not mend. Commit ``9776a93`` puts a
  repeater every 60 um at most on that way (8 repeaters; worst input
  51.7 ps). Make went on from the clock tree, at 19:44 UTC.

From the clock tree on (flow's reports at SS and FF with extracted
parasitics after routing):

.. list-table:: Run K against run J
   :header-rows: 1

   * - figure
     - run J
     - run K
   * - setup / hold at FF after the tree
     - +3.0 / +3.9 ps
     - +6.7 / +4.0 ps
   * - slew violations before repair at global route
     - 596
     - 8
   * - setup after the global-route repair
     - -31.6 ps
     - +1.2 ps
   * - first detailed route
     - 0 markers (7 rounds)
     - 0 markers (7 rounds), setup +7.8 ps, hold +0.2 ps
   * - repair on extracted parasitics
     - 231 slew violations, 256 buffers; 539 markers after DRT-1231
     - 97 slew violations, 165 buffers; 999 nets routed again, DRT-1231
       once, 197 nets cleared, 0 markers on the second attempt
   * - clean-up
     - full reroute, 332 markers
     - nothing to clean
   * - final setup / hold at FF (flow)
     - +10.6 / +5.3 ps
     - +10.9 / +7.3 ps
   * - hold buffers
     - 5,680 (4.08%)
     - 5,532 (4.01%)
   * - stage times: tree, global route, its repair, route, repair
     - 254, 521, 723, 1,828, 552 + 2,359 s
     - 350, 295, 586, 1,439, 573 + 737 s

Sign-off (``signoff run ... --record``)::

    SIGNOFF PASS cic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cic_eco (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The base: setup +10.9 ps at SS, hold +7.3 ps at FF, both modes; no pin over
120 ps; drop 1.29% on VDD (gradient store) and 1.96% on VSS (sketch bank
of row 0); clock pin slew 37.4 ps at TT; no router marker, drc clean
outside the stock rules, lvs pass; 115.6 mW on the sustained workload.

The production ECO touched 793 of 69,382 base instances (621 added, 172
resized, none removed, 1.14%), moved no base cell, and routed clean. Its
sign-off reads setup +24.7 ps at SS and hold +2.3 ps at FF with 10 ps of
uncertainty, and six pins over 90 ps at SS and at FF (none at TT)::

    u_gradient.g_queue[44].u_gate.u_icg/SE    0.090000    0.091339   -0.001339 (VIOLATED)
    u_gradient.g_queue[46].u_gate.u_icg/SE    0.090000    0.090705   -0.000704 (VIOLATED)
    u_gradient.g_queue[13].u_gate.u_icg/SE    0.090000    0.090561   -0.000561 (VIOLATED)
    u_gradient.g_queue[27].u_gate.u_icg/SE    0.090000    0.090451   -0.000451 (VIOLATED)

All six are loads of one scan_en branch (``net18280``: a BUFx16f in SLVT,
which the ECO's swap had already given the fastest flavour, driving 26
clock-gate test enables over 25 x 15 um; 15.5 fF). The ECO selects nets
over its target on extracted parasitics, but repairs them on the placement
estimate, which reads these pins at 39 ps against 91.6 ps extracted, so
repair_design found nothing to do there. With the wire estimate doubled the
same pins read 87 ps (161 ps at three times). One ECO pass at a wire scale
of 2 (``PROD_WIRE_SCALES=2``), run on run K's base databases at 4 threads
outside the build, left no pin over 90 ps at SS or FF on the flow's
extraction, with setup +12.3 ps, hold +2.3 ps at FF, 0 router markers and
1,240 instances touched (1.67%); it was not signed off there.

Our own checks all passed: scan shift on both final netlists, the
four-state check, the gated macro clocks, the clock tree (macro lead 104.6
to 124.4 ps at SS and 71.0 to 84.2 ps at FF, tree slew 71.9 ps at SS, clock
pin slew 37.4 ps at TT), the floorplan on both revisions, the ECO's changed
cells (1.14%) and fixed cells (0 of 13,030), its buffer share (4.53%), and
the read-back of both revisions' views.

The production revision at a wire scale of 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``4586c5f`` sets ``PROD_WIRE_SCALES = 2``, makes ``flow/prod.mk`` a
prerequisite of the ECO's database, and removes ``signoff/pending``. The
clone was brought to it, and ``make signoff SIGNOFF_ARGS=--record`` went on
from the production ECO (no base input changed), then ran both sign-offs,
every own check and the views again. The ECO read as the trial outside the
build had: 318 nets over its target, 1,240 instances touched (1,065 added,
175 resized, none removed), 0 router markers, and on its own extraction no
pin over 90 ps, setup +12.3 ps and hold +2.3 ps at FF.

Sign-off::

    SIGNOFF PASS cic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cic_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table:: The production revision in run K, before and after the scale
   :header-rows: 1

   * - figure (sign-off unless named)
     - scale 1 (at ``9776a93``)
     - scale 2 (at ``4586c5f``)
   * - setup at SS, hold at FF with 10 ps of uncertainty
     - +24.7 ps, +2.3 ps
     - +12.3 ps, +2.1 ps
   * - pins over 90 ps at SS / TT / FF
     - 6 / 0 / 6 (worst 91.3 ps)
     - 0 / 0 / 0 (worst 85.0, 77.0, 79.1 ps)
   * - pins over 90 ps in the base, ECO's reading at SS / FF
     - 27 / 7
     - 27 / 7
   * - hold violations at FF
     - none
     - none
   * - instances added / resized / removed (own check)
     - 621 / 172 / 0, 1.14%
     - 1,065 / 175 / 0, 1.79%
   * - hold buffers and the ECO's other buffers (own check)
     - 4.53%
     - 4.90%
   * - base cells moved, clock tree, macros and flops changed
     - 0, 0 of 13,030
     - 0, 0 of 13,030
   * - router markers after the ECO's route
     - 0
     - 0

Release bars on run K's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was first named on this build. Run L (below) replaces it, as the
single uninterrupted build that the release asks for.

On run K's build at ``4586c5f``, ``signoff run signoff/NAME.toml --release``
for each configuration, each into a folder of its own::

    SIGNOFF PASS cic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cic_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared 20 figures with ``runs/signoff.csv``. The lock
check had nothing to compare in the clone's folder. The build was brought
forward three times from ``3e5e00b`` (above); no single uninterrupted
``make signoff`` at ``4586c5f`` was run.

Run L
-----

Run L is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``ea94325`` with an empty ``build/``, at 8 threads, from 00:58 to 04:01 UTC
without a stop: synthesis to both GDS files, both sign-offs, every own check
and the views of both revisions. ``ea94325`` differs from ``4586c5f`` only
in records and documents, so run L is run K's flow built once, from the
start.

It did not repeat run K to the last digit. Placement already differed in
the last place (HPWL after legalisation 538,713.8 against 538,713.7 um,
24,506 against 24,507 mirrored cells); the first detailed route then read
setup +8.1 ps and hold +1.5 ps at FF (run K +7.8 and +0.2), and the repair
on extracted parasitics routed its 1,076 changed nets clean at the first
attempt, where run K's first attempt had stopped on DRT-1231.

.. list-table:: Run L against run K (flow's reports with extracted parasitics after routing)
   :header-rows: 1

   * - figure
     - run K
     - run L
   * - setup / hold at FF after the tree
     - +6.7 / +4.0 ps
     - +6.7 / +4.0 ps
   * - setup after the global-route repair
     - +1.2 ps
     - +1.2 ps
   * - first detailed route
     - 0 markers, setup +7.8 ps, hold +0.2 ps
     - 0 markers, setup +8.1 ps, hold +1.5 ps
   * - repair on extracted parasitics
     - 97 slew violations; DRT-1231 once, 0 markers on the second attempt
     - 110 slew violations, 193 buffers, 386 hold buffers; 1,076 nets
       routed again, 0 markers at the first attempt
   * - final setup / hold at FF (flow)
     - +10.9 / +7.3 ps
     - +11.2 / +7.4 ps
   * - hold buffers
     - 5,532 (4.01%)
     - 5,551 (4.03%)
   * - stage times: tree, global route, its repair, route, repair
     - 350, 295, 586, 1,439, 573 + 737 s
     - 397, 329, 626, 1,858, 1,047 s
   * - production ECO: nets over target, touched (added / resized / removed)
     - 318; 1,240 (1,065 / 175 / 0)
     - 307; 1,193 (1,026 / 167 / 0)
   * - production ECO's own reading after its route: setup at SS, hold at FF
     - +12.3 / +2.3 ps
     - +11.4 / +0.9 ps

Sign-off (``signoff run ... --record``, from ``make signoff``)::

    SIGNOFF PASS cic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cic_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The base: setup +11.2 ps at SS (+212.0 ps at TT, +245.7 ps at FF), hold
+7.4 ps at FF, both modes; output budgets met (+110.9 ps at SS); worst slew
92.1, 89.5 and 91.0 ps at SS, TT and FF, none over 120 ps; drop 1.29% on
VDD (gradient store) and 1.96% on VSS (sketch bank of row 0); clock pin
slew 35.4 ps at TT; no router marker, drc clean outside the stock rules,
lvs pass; 115.6 mW on the sustained workload (68.4 mW in the macros);
69,416 cells placed, 54.5%.

The production revision: setup +11.4 ps at SS, hold +0.9 ps at FF with
10 ps of uncertainty, both modes; worst slew 84.7, 76.0 and 76.7 ps at SS,
TT and FF, none over 90 ps; drop as the base; 115.8 mW; 70,442 cells
placed, 54.8%; equivalent to the base.

.. list-table:: The production revision in run L, before and after the ECO
   :header-rows: 1

   * - figure
     - base (ECO's reading)
     - production (sign-off unless named)
   * - pins over 90 ps at SS / FF
     - 7 / 2 (worst 92.1 ps)
     - 0 / 0 at SS, TT and FF (worst 84.7 ps)
   * - hold at FF with 10 ps of uncertainty
     - +2.4 ps, no violation
     - +0.9 ps, no violation, both modes
   * - setup at SS
     - +11.2 ps
     - +11.4 ps
   * - instances added / resized / removed (own check)
     -
     - 1,026 / 167 / 0 of 69,429, 1.72% (limit 3%)
   * - hold buffers and the ECO's other buffers (own check)
     - 5,551 hold buffers, 4.03%
     - 5,555 and 1,022, 4.88% (limit 8%)
   * - clock tree, macros and flops changed (own check)
     -
     - 0 of 13,030

Production hold is the thinnest margin of the release: +0.9 ps at FF on
the path ``u_desc_pipe.g_stage[6].data[31]`` to ``g_stage[4].data[70]``
(scan input), against +2.1 ps in run K.

Our own checks all passed: scan shift on both final netlists, the
four-state check, the gated macro clocks, the clock tree (macro lead 106.7
to 126.4 ps at SS and 72.7 to 85.8 ps at FF, tree slew 72.4 ps at SS, clock
pin slew 37.6 ps at TT at a macro write clock), the floorplan on both
revisions, the ECO's changed cells (1.72%) and fixed cells (0 of 13,030),
its buffer share (4.88%), and the read-back of both revisions' views
(LEF and netlist in OpenROAD, each corner's Liberty with the functional
SDC in OpenSTA; the output of least setup slack at 651.5, 476.4 and
379.5 ps after the clock edge at SS, TT and FF in the base).

Release 1.0
~~~~~~~~~~~

On run L's build at ``ea94325``, ``signoff run signoff/NAME.toml --release``
for each configuration, each into a folder of its own, run while the own
checks went on::

    SIGNOFF PASS cic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cic_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared the figures with the ``runs/signoff.csv`` that run
L had written. The lock check has nothing to compare in a clone's folder;
``signoff lock`` in the working checkout passed (0 of 2 locked files missing
or changed).
