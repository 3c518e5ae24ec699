The release build of release 1.2
================================

Release 1.2 asks for one ``make signoff`` from a clean checkout at a single
commit that builds the base, the production revision and the derivative to
GDS, runs their three sign-offs, every own check and the views of all
three, with every sign-off passing. Releases before it were assembled from
runs P, Q and a rebuilt production ECO (``runs/tall.rst``). This record
covers the two clean builds that followed: run R, whose first pass failed
and found a fault in the timing ECO, and run S, the release build. Both ran
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty
``build/``, at 8 threads for the base and the production ECO and 6 for the
derivative, side by side on this 15-core machine.

Run R, first pass: commit ``ca8100d``
-------------------------------------

Started at 06:58 UTC; the three final databases were written by 09:00 (base
08:20, derivative 08:37, production revision 09:00), with no router marker
and no DRT-1231 retry. The derivative gave SIGNOFF PASS (27 checks). The
base and the production revision each failed one check, ``clocks``:

.. code-block:: text

   cic      fail port_skew/func/SS/clk: 0.047677 ns (at most 0.04705),
            u_desc_pipe.g_stage[1].data[132]$_DFF_P_/CLK at 0.2798, mean 0.3275;
            1 of 1743 port registers over
   cic_eco  fail port_skew/func/SS/clk: 0.049445 ns (at most 0.04705),
            u_desc_pipe.g_stage[1].data[132]$_DFF_P_/CLK at 0.2779, mean 0.3273;
            1 of 1743 port registers over

``u_desc_pipe.g_stage[1].data[132]`` is the head of scan chain 1: its scan
input comes from the port ``scan_in[1]``, and its D input from another
register. Sign-off's port skew counts every register with a path from or
to a port, and the shift mode makes the scan input such a path. The timing
ECO's list of port registers (``flow/eco.tcl``), whose clock buffers it
steps towards the mean arrival, followed only the D inputs and the outputs,
so this register was not on it and its clock buffer took no step. Runs N
and P passed with the same list: no port register, this one included,
stood more than 45.8 ps from the mean there. Run R's placement differed
(below), and this register stood 47.7 ps from the mean in the base.

The own checks that ``make signoff`` ran before the run was stopped all
passed: scan shift on the final netlists of the base and the production
revision, the four-state check, the gated macro clocks, the clock tree on
sign-off's extraction (macro lead 130.0 to 151.6 ps at SS, tree slew
80.9 ps), the final floorplan, and the production ECO's changes, hold
buffers, floorplan and scan shift. The run was stopped during the views.

The fix, commit ``6dc8144``: the ECO's port registers also take every
register whose scan input is driven by a ``scan_in`` port (``FLW-0177``
now logs their count: 1,782 in the base, 1,783 in the derivative).

Run R, second pass: the same clone at ``6dc8144``
-------------------------------------------------

The clone pulled ``6dc8144`` and ``make signoff SIGNOFF_ARGS=--record`` ran
again at 09:37. Make re-made the timing ECO stage onward of the base and
the derivative and the whole production ECO; the stages before it ran the
same code at ``ca8100d``. All three configurations gave SIGNOFF PASS (27,
28 and 27 checks), and every own check and the views of all three passed
(``signoff: 0 of 3 runs failed; own checks: 0 failed outside
signoff/pending``). Since it is two
passes of make rather than one, it is not the release build; its figures
stand beside run S's below.

Run S: one uninterrupted make signoff at ``6dc8144``
----------------------------------------------------

A fresh clone of ``6dc8144`` with an empty ``build/``, started at 14:29
UTC. The base reached GDS at 15:35, the production revision at 15:54 and
the derivative at 15:55; the derivative's repair route stopped once
on DRT-1231 (a pin without an access point) and routed clean on its retry,
as in run R. Every stage line of all three flows, the production ECO's
included, equals run R's second pass to the digit, and the final DEFs of
all three configurations are byte for byte equal to run R's (the header
comments aside). At placement the base's ``4_place.def`` of both runs is
equal too; the derivative's differs in the orientation of five slew
buffers (``load_slew9014`` to ``load_slew9016`` and two more, S against
FS), which the later detailed placements set alike.

All three sign-offs gave SIGNOFF PASS (27, 28 and 27 checks; the lock and
record checks have nothing to compare in a clone outside the project
folder). The own checks that ``make signoff`` ran on the three builds
passed: scan shift on the final netlists of all three, the four-state
check, the gated macro clocks, the clock tree of the base and of the
derivative on sign-off's extraction, the final floorplan of all three, the
production ECO's changed and fixed cells and its buffer share, and the
views of all three, written and read back. The run ended at 17:24 UTC,
2 hours 55 minutes after its start, with ``signoff: 0 of 3 runs failed;
own checks: 0 failed outside signoff/pending`` and exit status 0; there is
no ``signoff/pending``.

From the project folder, on run S's build, ``signoff run
signoff/NAME.toml --release`` gave:

.. code-block:: text

   SIGNOFF PASS cic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cic_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock check (3 of 3) and the record check against the
``runs/signoff.csv`` that run S wrote among the passes.

Where the builds differ
-----------------------

The base's builds of runs P, R and S, and the derivative's of runs Q, R and
S, are byte for byte the same through the placement netlist
(``1_synth.v``, ``2_floorplan.v``, ``4_place.v``). They part at the end of
placement, where ``optimize_mirroring`` flipped cells differently (run R
against run P: one cell in the base, ``_54514_``, N against FN; run R
against run Q: six in the derivative). The base's tree-stage lines are
still equal (the derivative's differ by three hold buffers); global
routing parts (+1.2 against +2.5 ps of setup in the base),
and so does detailed routing. The base's first detailed route read +5.0 ps
of setup at SS in run R against +12.0 ps in run P, and the stages after it
carried the difference to sign-off: +2.9 ps against +13.9 ps. The worst
setup path of run R's base is the table's address register into its macro
(``u_table.head[2]`` to ``u_table.g_macro[1].u_sram.u_macro``), the same
class as run N's. The mirroring step is not repeatable from one build to
the next on this machine, even at a fixed thread count (runs P and R on
the base, runs R and S on the derivative's placement); its cause was not
traced, and that stays open (README, Open).

Base, stage lines of the flow (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage line
     - run N (release 1.1) and run P
     - runs R and S
   * - tree (``5_cts``): setup, hold, hold buffers
     - +3.0, +5.0, 6,349
     - +3.0, +5.0, 6,349
   * - global route after repair (``6_grt``)
     - +2.5, -0.4, 6,538
     - +1.2, -0.4, 6,536
   * - first detailed route (``7_1_route``)
     - +12.0, 0.0
     - +5.0, -2.1
   * - after repair on extracted parasitics (``7_2_repaired``)
     - +12.7, +8.0
     - +2.6, +8.0
   * - timing ECO: logic cells and flops one flavour slower
     - 20,270 and 8,175
     - 20,250 and 8,161
   * - timing ECO: clock steps at port registers
     - 30 (D inputs and outputs)
     - 34 (1,782 port registers, scan inputs included)
   * - final (``8_final``): setup, hold, hold buffers
     - +13.9, +4.0, 7,276 (5.48%)
     - +2.9, +4.5, 7,173 (5.40%)

Production ECO (flow lines of ``flow/prod_eco.tcl`` and sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - run N (release 1.1)
     - rebuilt at ``ed57a07`` on run P's base
     - run R second pass and run S
   * - drivers swapped in place, nets repaired
     - 84, 60
     - 237, 241
     - 260, 264
   * - instances touched, resized
     - 336, 90
     - 1,101, 251
     - 1,240, 275
   * - after the ECO: setup at SS, hold at FF (sign-off)
     - +13.9, +3.0
     - +13.8, +3.0
     - +1.1, +3.0
   * - drivers swapped by the slew re-read after its route
     - not in that flow
     - 0
     - 0
   * - worst slew at SS in sign-off
     - 89.4 ps
     - 85.9 ps
     - 87.3 ps at ``u_pass_through.east_stage[299]/D``

Derivative against run Q (``make tall`` in a fresh clone of ``251dcc5``):

.. list-table::
   :header-rows: 1

   * - stage line
     - run Q (``251dcc5``)
     - runs R and S
   * - tree: setup, hold, hold buffers
     - -13.5, -6.8, 8,410
     - -13.5, -6.8, 8,413
   * - global route after repair
     - +1.1, -6.4, 8,714
     - +2.1, -6.4, 8,707
   * - first detailed route
     - -4.9, -7.6
     - +2.8, -7.6
   * - after repair on extracted parasitics
     - +0.7, +4.0
     - +2.8, +4.0
   * - timing ECO: logic cells and flops one flavour slower, clock steps
     - 25,503, 8,725, 19
     - 25,516, 8,716, 20
   * - final: setup, hold, hold buffers
     - +7.1, +3.7, 9,323 (6.62%)
     - +2.1, +4.2, 9,345 (6.64%)

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off of run S; run R's second pass the same)
     - base ``cic``
     - production ``cic_eco``
     - derivative ``cic_tall``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks
   * - setup at SS / TT / FF, ps
     - +2.9 / +178.9 / +231.4
     - +1.1 / +178.6 / +231.6
     - +2.1 / +140.3 / +204.2
   * - hold at FF / SS, ps
     - +4.3 / +5.1
     - +3.0 / +4.4
     - +4.2 / +5.0
   * - worst slew at SS, ps (limit)
     - 97.4 at ``pass_repeater_468/A`` (120)
     - 87.3 at ``u_pass_through.east_stage[299]/D`` (90; 88.0 asked)
     - 80.0 at ``clkbuf_4_0_0_u_table.engine_word_clk/A`` (90)
   * - port skew at SS, ps (47.05)
     - 39.9
     - 40.2
     - 38.5
   * - clock pin slew at TT, ps (60)
     - 39.7
     - 39.7
     - 35.7
   * - static IR drop
     - 1.95%
     - 1.95%
     - 2.36%
   * - power at TT, mW (logic)
     - 109.37 (40.99)
     - 109.63 (41.25)
     - 108.31 (39.93)
   * - cells placed, utilization
     - 67,335, 53.1%
     - 68,300, 53.4%
     - 74,079, 55.4%
   * - wire length
     - 572,417 um
     - 573,504 um
     - 509,608 um

``runs/signoff.csv`` was recorded by run S's sign-offs (``--record``); run
R's second pass wrote the same file byte for byte.
