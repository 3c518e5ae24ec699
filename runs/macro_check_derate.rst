The macros' check derate and scan_en timing: runs T and V
==========================================================

Two constraint items were weaker than the constraints' own comments said.
The 10% derate on the SRAM macros, which have a typical view only, reached
their delay arcs but not their setup and hold checks, and ``scan_en`` was
held by case analysis in both modes, so its 4,000 ps shift budget timed
nothing. Both are mended in the constraints that all three configurations
read, and the layouts are rebuilt with them.

The check derate
----------------

OpenSTA applies ``set_timing_derate -cell_delay`` to delay arcs only. A
one-flop case (DFFHQNx1 into ``fakeram_256x64/ce_in``, ``clk`` at 941 ps,
ideal clocks, SS views) gave:

.. code-block:: text

   derate on the macro                     setup slack   hold slack
   none                                      788.2 ps      52.5 ps
   -cell_delay -early 0.90 / -late 1.10      788.2 ps      52.5 ps
   + -cell_check -late 1.10                  783.2 ps      52.5 ps
   + -cell_check -early 1.10                 783.2 ps      47.5 ps
   -cell_check -early 0.90 instead           783.2 ps      57.5 ps

   -55.00  886.00   library setup time

So a check's late factor acts on setup and its early factor on hold, and
both are 1.10 in the pessimistic direction. The constraints now carry both
beside the delay derate; every macro input is checked against 55 ps of setup
and 55 ps of hold. Release 1.2's worst setup path at SS ended on a macro
pin (the table's address register into its macro, +2.9 ps in the base), so
with the derate that build would have missed setup by about 2 ps.

scan_en
-------

The functional mode keeps ``scan_en`` at 0. The shift mode leaves it free,
so that its paths to every SE pin and clock-gate test enable are timed at
10 ns. Its input delay is given against ``clk`` and, with ``-add_delay``,
against ``ring_clk``: against ``clk`` alone, the paths into the ring
domain's scan flops fell under the crossings' ``set_max_delay`` and
``set_false_path -hold``, so their hold was never checked. The flow reads
the functional constraints with the case analysis lifted, as before, and
now drops only the setup check from ``scan_en`` (``set_false_path -setup``)
instead of every check, so its hold is repaired with the rest.

On run T's placement (ideal clocks, placement estimates) the shift mode
timed 11,106 setup and 10,907 hold endpoints from ``scan_en``, worst
+3,881.8 ps of setup at SS and +14.3 ps of hold at FF. Repair had built its
tree as chains of up to about thirty BUFx16f, about 1.3 ns from the port to
the ring station and 1.6 ns to the east pass-through stages at SS. After
the tree stage the flow had put one hold buffer (``hold10960``) at the port,
and the shift mode read +11.4 ps of hold at FF from ``scan_en`` (at
``u_msg_queue.head_valid``). With the input delay against ``ring_clk`` too,
run T's repaired route read +358.8 ps of hold at FF and +4,225.2 ps of
setup at SS into the ring domain, so that side needs no repair.

The CI gate on the placed database now checks for unconstrained endpoints
in both modes, since the clock gates pass the clock in the shift mode too
(it passed on run T's placement). Sign-off's early checks passed on run T's
placement with the constraints of run V (exceptions, constrained and sdc);
the excepted endpoints rose from 750 to 22,564, the ``scan_en`` paths into
the other domain under the crossings' bounds.

Runs
----

Run T was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``0793669`` (both items, without the ``ring_clk`` input delay). It was
stopped at the base's repaired route and the derivative's first detailed
route, once the derivative's lead floor (below) and the ``ring_clk`` input
delay had changed the code. Run U, the same at ``3afae17``, was stopped
after three minutes. Run V is the same command in a fresh clone of
``1062293``, started at 04:57 UTC. It built all three configurations to
GDS and ran their three sign-offs and the base's first three own checks
(scan shift on the final netlist, the four-state check and the gated macro
clocks, all passing); the session ended during the base's clock-tree check,
so the later own checks and the views were not run.

Base, flow lines (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage line
     - run S (release 1.2)
     - run T
     - run V
   * - tree: setup, hold, hold buffers
     - +3.0, +5.0, 6,349
     - +2.0, +5.0, 6,351
     - +2.0, +5.0, 6,351
   * - global route after repair
     - +1.2, -0.4, 6,536
     - +1.4, -0.2
     - +1.1, -0.2, 6,536
   * - first detailed route
     - +5.0, -2.1
     - +3.8, -0.3
     - +9.7, -0.6
   * - after repair on extracted parasitics
     - +2.6, +8.0
     - +4.0, +8.0
     - +9.7, +8.0

Runs T and V are the same through the tree stage's lines and part at
global routing, as runs P and R did (the placement's mirroring step, README,
Open). In run V the changed nets of the base's repair left 6 router markers,
and the second route one (an M6 spacing to VSS), so the clean-up step
cleared every signal wire and routed again on the stored guides, which
takes about as long as the first detailed route.

Derivative, flow lines of run V: tree -15.4 / -6.8 ps, 8,413 hold buffers;
global route +0.2 / -6.4 ps; first detailed route -6.6 / -7.5 ps; after
repair +4.3 / +4.0 ps; final +3.0 / +5.0 ps, 9,326 hold buffers (6.62%).
The macro lead at the tree stage was 81.7 to 132.4 ps at SS and 51.4 to
88.7 ps at FF. With the derate a macro pin fed by a bare scan flop needs
55 + 10 + 8 - 26.6 = 46.4 ps of lead at FF in the derivative, so the clock
check's floor there is now 47 ps (42 before).

Run V's sign-off
----------------

Sign-off, with the derate and the ``scan_en`` paths (SS setup, hold at FF
and SS, ps; figures on a path that starts or ends at an SRAM macro rest on
its typical view and are estimates, marked *e*):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - production
     - derivative
   * - setup, func, SS
     - +8.8 *e* (``u_table.head[0]`` to ``u_table.g_macro[1]``'s ``addr_in[5]``)
     - +9.2 *e* (the same path)
     - +3.0 *e* (``u_table.head[0]`` to ``addr_in[3]`` of the same macro)
   * - setup, func, TT / FF
     - +210.0 / +241.9 (``cim_ready`` into the message queue)
     - +209.5 / +242.5
     - +203.8 / +238.3
   * - hold, func, FF
     - +5.5 (``u_maint.init_index[5]`` to a scan input)
     - +2.5
     - +5.0
   * - hold, func, SS
     - +5.9 *e* (a sketch macro's ``rdata_out[52]`` to its read register)
     - +1.8 *e* (the same macro, ``rdata_out[29]``)
     - +4.1 *e* (a sketch macro's ``rdata_out[41]``)
   * - setup, shift, SS: ``scan_en``
     - +3,689.8 to ``u_pass_through.east_stage[573]/SE``
     - +3,689.5
     - +3,030.4 to ``u_ring_station.access_address[6]/SE``
   * - worst slew at SS (limit)
     - 102.7 (120)
     - 94.4 (90): six pins over
     - 80.0 (90)
   * - port skew of ``clk`` at SS (47.05)
     - 39.9
     - 40.0
     - 39.1
   * - power of the workload at TT
     - 109.3 mW
     - 109.6 mW
     - 108.3 mW
   * - static drop, VDD / VSS
     - 1.29% / 1.94%
     - 1.29% / 1.94%
     - 2.38% / 2.37%
   * - routing and DRC
     - 5 router markers, 10 DRC markers (M6.S.1)
     - clean
     - clean
   * - verdict
     - FAIL: gatesim, routing, drc
     - FAIL: gatesim, electrical
     - FAIL: gatesim

The SS setup path of the base, from sign-off's timing report, shows the
check derate at the macro pin (55.0 ps for the view's 50):

.. code-block:: text

   Endpoint: u_table.g_macro[1].u_sram.u_macro
    ...
                       0.0191    0.0029    1.0199 v u_table.g_macro[1].u_sram.u_macro/addr_in[5] (fakeram_256x64)
                                           1.0199   data arrival time
    ...
                       0.0534    0.0039    1.1050 ^ u_table.g_macro[1].u_sram.u_macro/clk (fakeram_256x64)
                                -0.0280    1.0770   clock uncertainty
                                 0.0067    1.0838   clock reconvergence pessimism
                                -0.0550    1.0288   library setup time
                                           1.0288   data required time
                                           0.0088   slack (MET)

And the shift mode times ``scan_en`` (base, SS, against ``ring_clk`` into a
``clk`` register, under the crossings' 10 ns bound):

.. code-block:: text

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_pass_through.east_stage[573]$_DFF_P_
                                 4.0000    4.1300 v input external delay
        1    1.0280    0.0128    0.0036    4.1336 v scan_en (in)
        1    1.6478    0.0160    0.0325    4.1661 v hold10960/Y (BUFx2_ASAP7_75t_R)
        9   12.3161    0.0245    0.0461    4.2122 v input943/Y (BUFx12_ASAP7_75t_R)
    ... 42 more BUFx16f in one chain ...
                       0.0386    0.0064    6.2635 v u_pass_through.east_stage[573]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                10.0000   10.0000   max_delay
                                -0.0467    9.9533   library setup time
                                           3.6898   slack (MET)

From the port to the farthest SE pin ``scan_en`` takes 2.13 ns at SS
through a chain of 45 buffers, which repair built for slew; a balanced tree
would be shorter, and the budget leaves 3.7 ns.

The table test on the final netlists
------------------------------------

Gate-level simulation of all three final netlists fails one item, the
bench's table test from every random start: "directed case not reached:
two messages dropped on a full queue, one as ready met the push", at
4,124.9 ns. No descriptor or message differed from the reference model.
The synthesized netlist and the RTL pass the same test.

The bench seeds its random stream with ``$urandom(seed)``, and Verilator
serves every process's ``$urandom`` from one generator per thread. The
order in which the bench's processes draw at one time step follows the
compiled model's event order, and that differs between netlists. A probe
that prints the ports at every edge shows the final netlist's run apart
from the synthesized one's from the first ring edge (4 ns), at the idle
``ring_in_data`` that the bench draws, before the design could act on
anything. Re-running the compiled benches with other seeds (``+seed=N``,
same build):

.. code-block:: text

   final netlist (run V, base)   +seed=1 fails (as in sign-off); +seed=2 to 7 pass
   RTL                           +seed=1, 3 to 21 pass; +seed=2 fails:
                                 "directed case not reached: ninth insert refused on a full buffer"

So the test's directed cases are reached by some random streams and not by
others, on the RTL as on the netlist; the item is listed in ``tb/pending``,
which narrows the open list to it. It cannot be closed by a change of the
design, and no change was made for it.

The base's M6 markers
---------------------

The base's first detailed route was clean. The repair stage's route of the
changed nets left six markers, all on M6 over the sketch's row-3 macro
(``u_sketch.g_row[3]...g_bank[1]``, 165.84 to 174.20 um): signal wires on
the track beside the M6 pads of the supply stacks that
``flow/macro_stacks.tcl`` sets along the macro's bars. The pads are 70 by
32 nm and sit 16 nm off the M6 track grid (tracks at 16 + 64k nm, pads at
72.080 to 72.112 um and every 0.768 um above), so a wire on the track
above a pad stands 16 nm from it, under the 32 nm spacing. The clean-up
step's second route took the six to three, two and one in its rounds 5, 7
and 9, about four minutes each, and stopped at one, the last round
allowed; the full reroute that followed came back with six in the same
place, and sign-off found five router markers and ten DRC markers
(M6.S.1) there.

The pads belong to pdngen's own stacks, one at each M9 strap that crosses
a supply bar (two or three to a bar over that macro); that macro takes no
copies from ``flow/macro_stacks.tcl``.

Tried on run V's routed database (``7_route.odb``, six markers), and not
taken:

- a third route of the routed database: five markers after four rounds,
  stopped in the fifth;
- the six marker nets' wires cleared and routed again: seven after four
  rounds, stopped in the fifth;
- routing obstructions on the tracks beside every off-grid pad: the router
  counts an obstruction's spacing to the pad it flanks, 5,314 markers in
  the first round;
- each off-grid pad grown over the track beside it: a pad of 70 by 80 nm
  breaks M6's width table (32, 160, 288 nm ...) and takes 72 nm of
  spacing, 21,420 markers in the first round;
- on run V's ``7_2_routed.odb``, the clean-up's second route with 20
  rounds in place of 9 (run W's first attempt, at 8 threads; a first try at
  growing the pads was stopped before it routed): the markers
  went 6, 3, 2 and 1 in rounds 5, 7 and 9 exactly as in run V, and the one
  left (VSS at 174.106, 73.248 um) stayed through round 21.

Taken: the stack whose M6 pad a marker names is cut back to its V8 cut
(its V4 to V7 cuts and its M5, M6 and M7 pads go; its bar keeps its other
stacks, and the M8 and M9 straps meet in arrays of V8 cuts), ahead of the
clean-up's second route. On ``7_route.odb`` in a new session this cut back
five stacks (the two markers at one VSS pad share it) and the router's
first round left no marker. Run W's second attempt cut the stacks back
after the second route, in the same session: the router still drew the
marker at the removed pad and found one more beside the next pad, two in
all, so the flow cuts the stacks back before the router's first call in
the session (run W's third attempt, below).

Production slew
---------------

The production ECO's one pass at a wire scale of 2 left six pins over
90 ps at SS after its own route (94.4 ps at ``_50821_/B``, on nets of two
drivers, ``_48842_`` BUFx3 and ``_49131_`` BUFx4f, both already SLVT), so
the slew session after it, which only swaps a driver's threshold in place,
could mend none. A second pass at a scale of 3, run on that result at 5
threads (flow lines, not sign-off), buffered them:
95 instances touched, 121 nets routed again, none over 90 ps at SS on the
flow's extraction, setup +9.2 ps at SS and hold +3.0 ps at FF. The flow now
runs two passes, at 2 and 3 (``PROD_WIRE_SCALES``).

Own checks
----------

Run V's ``make signoff`` ran the base's scan shift on the final netlist,
the four-state check (ready at core edge 271) and the gated macro clocks,
all passing, and ended with the session during the base's clock-tree
check. The same targets were then run by hand on run V's build
(``CLOCK_CHECK_EXTRACTED=1``, as ``scripts/signoff.sh`` sets it): the
base's clock tree (macro lead 129.3 to 149.5 ps at SS, 77.4 to 90.7 ps at
FF; tree slew 80.3 ps at SS) and final floorplan (12 of 12) pass; the
derivative's clock tree (macro lead 84.2 to 125.7 ps at SS, 52.8 to 81.7 ps
at FF against the floor of 47; tree slew 80.0 ps at SS), final floorplan
and scan shift on the final netlist pass. The production revision's own
checks and the views were not run on run V's build, since its production
database is replaced (below).

Slack at the macros' pins
-------------------------

``scripts/macro_slack.tcl`` on run V's final databases with sign-off's
extraction (``build/signoff/NAME/parasitics/CORNER.spef``), one corner a
session; every figure here rests on the macros' typical view and is an
estimate (ps):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - derivative
   * - setup into a macro, SS
     - +8.8 (``u_table.head[0]`` to ``addr_in[5]``), the corner's worst
     - +3.0 (to ``addr_in[3]``), the corner's worst
   * - setup out of a macro, SS
     - +299.5 (the gradient store's read data)
     - +259.3
   * - hold into a macro, FF / SS
     - +39.6 / +126.5 (a sketch macro's write data)
     - +17.9 / +86.7 (the table macro's write data)
   * - hold out of a macro, FF / SS
     - +84.5 / +5.9, the SS worst
     - +72.6 / +4.1, the SS worst

The worst hold at FF starts and ends at flops in both (+5.5 and +5.0 ps).
The production revision's database is replaced by run W, so it was not
read here.

Run W: the head's flow on run V's build
---------------------------------------

Run W runs the flow of ``f2e0db2`` from the changed stages on, on copies of
run V's databases, to check the two flow changes through sign-off before a
clean build. It is not a clean ``make signoff`` and makes no release.

Production revision: the second production pass (wire scale 3) on run V's
production database, at 5 threads where the flow uses 8, then the slew
session (0 pins over the routed target), the GDS, sign-off
(``signoff run signoff/cic_eco.toml``) and the production revision's own
checks. The pass touched 95 instances and routed 121 nets again.

.. list-table::
   :header-rows: 1

   * - item
     - run V production
     - run W production
   * - slew at SS (limit 90, asked 88.0)
     - six pins over, 94.4 ps
     - 81.9 ps at ``_59490_/A``, none over
   * - setup at SS
     - +9.2 *e*
     - +9.2 *e* (the table's address into its macro)
   * - hold at FF / SS
     - +2.5 / +1.8 *e*
     - +3.0 / +4.2 *e*
   * - ``scan_en`` setup in shift at SS
     - +3,689.5
     - +3,689.5
   * - port skew of ``clk`` at SS; clock pin slew at TT
     - 40.0; 38.9
     - 39.8; 38.9
   * - power at TT; drop VDD / VSS
     - 109.6 mW; 1.29% / 1.94%
     - 109.6 mW; 1.29% / 1.94%
   * - verdict
     - FAIL: gatesim, electrical
     - FAIL: record; open: gatesim (``tb/pending``); 27 checks pass

The record check compares with ``runs/signoff.csv``, which release 1.2's
run S wrote: the shift mode now times ``scan_en`` (60,470 endpoints
against 49,364) and its paths into the other clock domain fall under the
crossings' bounds (22,564 excepted endpoints against 352). The record is
written again by the next clean ``make signoff SIGNOFF_ARGS=--record``.
The production revision's own checks on this build pass: changed cells
1,300 of 67,193 (1,000 added, 300 resized, 1.93% against 3%), fixed cells
0 of 12,469, hold buffers 6.23% of cell area (8,031 cells), floorplan
(utilization 53.4%, SLVT 4.1%) and scan shift on the final netlist.

Base: the clean-up route of ``0933ab9`` on run V's repaired database
(``7_2_routed.odb``, six markers), at 8 threads, then the timing ECO, the
final stage, the GDS and sign-off (``signoff run signoff/cic.toml``). Six
stacks were cut back (four VSS, two VDD, over the sketch's row-3 macro) and
the second route ended in its first round with no marker, so no full
reroute ran. Flow lines: clean-up +10.2 / +7.0 ps, final +11.2 / +5.8 ps,
7,031 hold buffers (5.30%).

.. list-table::
   :header-rows: 1

   * - item
     - run V base
     - run W base
   * - setup at SS
     - +8.8 *e*
     - +11.2 *e* (the table's address into its macro)
   * - hold at FF / SS
     - +5.5 / +5.9 *e*
     - +5.8 / +5.2 *e* (a sketch macro's read data)
   * - hold into a macro at FF (``scripts/macro_slack.tcl``)
     - +39.6 *e*
     - +39.1 *e*
   * - ``scan_en`` setup in shift at SS
     - +3,689.8
     - +3,681.8
   * - worst slew at SS (120)
     - 102.7
     - 95.3
   * - port skew of ``clk`` at SS; clock pin slew at TT
     - 39.9; 39.6
     - 39.9; 40.6
   * - power at TT; drop VDD / VSS
     - 109.3 mW; 1.29% / 1.94%
     - 109.3 mW; 1.29% / 1.94%
   * - routing, DRC, LVS
     - 5 router and 10 DRC markers; LVS pass
     - clean; DRC pass; LVS pass
   * - verdict
     - FAIL: gatesim, routing, drc
     - FAIL: record; open: gatesim (``tb/pending``); 26 checks pass

The six stacks cut back leave the static drop where it was to the
hundredth of a percent. Run W's production revision was built on run V's
base, not on run W's, and the derivative was not rebuilt (its clean-up
found no marker in run V, so the head's flow leaves it as it was).

The clean build that followed, with the specification's new bench version, is
run X, release 1.3 (``runs/release_1_3.rst``).
