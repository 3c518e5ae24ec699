Power recovery
==============

Release 1.0 (run L, commit ``ea94325``) takes 115.6 mW on the sustained
workload at TT in sign-off's power check, 68.4 mW of it in the macros (their
Liberty power and the specification's 2 mW for each of the 13). This record
follows the other 47.2 mW, the logic, from where it goes to what we changed,
and ends with the release 1.1 build.

Where the logic's power goes
----------------------------

``scripts/power_breakdown.tcl`` (``make power-breakdown`` after ``make
signoff``) reads sign-off's per-instance table (``power/instances.tsv``) and
activity (``activity/activity.tcl``) with the final database, and groups the
power by cell class and by unit. A clock cell is one that the walk from
``clk`` and ``ring_clk`` reaches, a flop is gated when a clock gate stands
between it and the port, and a cell without a unit in its name takes the
unit of the first register or macro in its fanout. The sums equal sign-off's
figures (89.6 mW of instance power, plus the macros' fixed 26 mW).

Run L, by class (mW)::

    group                                          cells  internal switching   leakage     total
    macro                                             13    40.561     0.145     1.676    42.382
    repair buffer                                  13776     4.960     7.867     0.041    12.868
    clock buffer                                    1922     4.945     4.763     0.011     9.720
    other logic                                    36999     3.670     5.573     0.134     9.377
    flop, free-running                              3809     6.309     0.723     0.010     7.042
    flop, gated                                     7125     6.043     0.575     0.020     6.638
    hold buffer                                     5551     0.773     0.422     0.001     1.195
    clock gate                                       161     0.156     0.230     0.001     0.387

Run L, the largest unit and class pairs (mW)::

    u_pass_through / repair buffer                  4428     2.165     3.198     0.010     5.374
    u_desc_pipe / clock buffer                       256     1.648     1.614     0.001     3.263
    u_desc_pipe / flop, gated                       1496     2.897     0.324     0.004     3.225
    u_sketch / other logic                         13813     1.159     1.821     0.058     3.038
    u_sketch / clock buffer                          389     1.608     1.240     0.002     2.850
    u_hash / other logic                            3918     1.291     1.470     0.022     2.783
    u_sketch / flop, gated                          2760     2.462     0.234     0.008     2.703
    u_pass_through / flop, free-running             1152     2.295     0.369     0.003     2.667
    ports / repair buffer                           2184     0.741     1.313     0.005     2.059
    shared / clock buffer                            155     0.798     1.174     0.001     1.972

The macros are clocked only on an access, and almost all their energy is
clock-pin energy, so the power splits between the ports as the accesses do.
The gradient store reads and writes every cycle, because the workload sends
a depth update every cycle. Each sketch bank sees about half the
descriptors, and each table macro is accessed every cycle.

.. list-table:: Macros in run L
   :header-rows: 1

   * - macros
     - accesses a cycle
     - mW
   * - gradient store (read and write ports)
     - 1.000 and 0.999
     - 5.86 (2.93 a port)
   * - 10 sketch banks (read and write ports each)
     - 0.39 to 0.62
     - 2.39 to 3.73 each, 30.56 together
   * - 2 table macros (one port)
     - 0.995 and 0.999
     - 2.99 and 2.97

What the figures show, and what was done about each:

- The repair buffers are the largest class, and a third of them sit on the
  pass-through: 4,428 cells, 7.7 for each bit. Global placement had spread
  the stage flops over the strips' height regardless of their pins (bit 5's
  pins at y 2.3 um, its flops at 55 um), and the placement-stage repair cut
  each 170 um flight into about ten segments with the signal wire model of
  ``set_flow_parasitics`` (35 ohm/um, three times M6). The plan had one
  repeater a bit. Each bit's cells are now placed by script at its pins'
  height, with one repeater in the free part of the row nearest the middle
  (``flow/pass_through.tcl``, Pass-through in the plan).
- The clock network: the tree builder added 571 dummy loads (1.0 pF on the
  clock nets), and it gives the root buffer (BUFx16f) to every subtree root,
  top-of-level buffer and latency buffer, 812 of the 1,922 clock buffers,
  though most drive a few buffers nearby. Dummy loads are now off, and each
  of those buffers steps down to BUFx12f or BUFx8 while the slew at its
  output and at every pin that it drives stays under 80 ps at SS
  (``flow/cts.tcl``). The descriptor pipe's eight gated stages each span the
  die (about 100 um of sink wire on average), so their gates' places are not
  the cause there.
- The flops are 13.7 mW, almost all clock-pin energy. The descriptor stages
  are enabled 98% of the time and the pass-through every cycle, so gating
  cannot save much there. The costliest free-running register that holds
  its value is the gradient monitor's drained-flag counters (``hold``, 256
  bits, 0.37 mW, 0.05 toggles a cycle). No RTL enable was added: an enable
  there saves at most 0.3 mW, and the change would not pay for an RTL
  change after the freeze.
- Leakage is 0.2 mW of the logic at TT, so threshold voltage counts through
  internal power. The timing ECO now takes logic cells with more than 150 ps
  of setup slack at SS, on nets whose slew stays under 50 ps, one flavour
  slower (``flow/eco.tcl``). On run L's routed database it took 23,986
  cells, left setup and hold as they were (+11.2 and +7.3 ps), and cut the
  logic from 47.23 to 46.26 mW with sign-off's activity. Without the slew
  bound it took 26,231 cells and left 2,492 pins over the production
  revision's 90 ps at SS, against 9.
- Hold buffers are 1.2 mW, and 987 of them stand in the west strip on the
  pass-through inputs, whose minimum input delay is 0. Moving the stage-1
  clock earlier would do their work, at the cost of the stage-2 hold, and
  was not tried.

First release 1.1 build (run M)
-------------------------------

Run M is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``6429aa0`` with an empty ``build/``, at 8 threads, started at 10:20 UTC:
synthesis to both GDS files, both sign-offs, every own check and the views
of both revisions. Both sign-offs ended in SIGNOFF FAIL on the same two
checks, and everything else passed (25 of the base's checks, 26 of the
production revision's)::

    cic: SIGNOFF FAIL cic (not signed off): 25 passed; failed: clocks, sdc
    cic_eco: SIGNOFF FAIL cic_eco (not signed off): 26 passed; failed: clocks, sdc
    fail port_skew/func/SS/clk: 0.051863 ns (at most 0.04705), u_desc_pipe.desc_out_data[136]$_DFF_P_/CLK at 0.2689, mean 0.3208; 47 of 1743 port registers over
    fail driver/func: clk, ring_clk: no set_driving_cell for both edges, min and max

The port skew comes from the clock tree's step-down. The builder balanced
the tree with BUFx16f at every subtree root and top-of-level buffer, and
the smaller buffers slowed some subtrees more than others, so the registers'
skew at SS grew from 75 to 101 ps. The descriptor output registers (269 to
317 ps, mean 286 ps) and the message output registers (273 to 277 ps) now
stand up to 52 ps before the mean of 321 ps, against 47 ps allowed. The
driver failure is the constraints' change for the clock ports: the
specification's limits give every port, the clock ports among them, a
BUFx2_ASAP7_75t_R driver, and sign-off's sdc check requires it.

.. list-table:: Power on the sustained workload at TT, sign-off's power check (mW)
   :header-rows: 1

   * - group
     - release 1.0 (run L)
     - release 1.1 (run M), base
     - release 1.1 (run M), production
   * - macros (Liberty and 2 mW each)
     - 68.38
     - 68.38
     - 68.38
   * - clock network
     - 10.11
     - 7.85
     - 7.85
   * - sequential
     - 13.68
     - 13.69
     - 13.68
   * - combinational
     - 23.44
     - 19.89
     - 20.27
   * - logic (clock, sequential, combinational)
     - 47.23 (production 47.37)
     - 41.43 (-12.3%)
     - 41.79 (-11.8% on 47.37)
   * - total
     - 115.61 (production 115.75)
     - 109.81
     - 110.20
   * - leakage at TT / at SS, standard cells (own script at SS)
     - 0.22 / 1.39
     - 0.08 / 0.64
     - 0.09 / 0.68

By cell class in run M's base (``make power-breakdown``), against run L::

    group                                          cells  internal switching   leakage     total   run L
    macro                                             13    40.561     0.144     1.676    42.380  42.382
    other logic                                    38189     3.814     7.383     0.041    11.238   9.377
    clock buffer                                    1350     3.203     4.284     0.005     7.492   9.720
    flop, free-running                              3820     6.327     0.712     0.010     7.049   7.042
    repair buffer                                   9425     2.526     4.448     0.005     6.979  12.868
    flop, gated                                     7125     6.048     0.571     0.020     6.639   6.638
    hold buffer                                     7035     1.152     0.519     0.001     1.672   1.195
    clock gate                                       161     0.156     0.205     0.001     0.361   0.387

The repair buffers fell by 5.9 mW, 4.6 of it on the pass-through (5.37 to
0.73 mW). The flights' wire is still switched, now by the INVx4 drivers and
BUFx6f repeaters, which count as other logic (pass-through other logic 0.36
to 2.84 mW). The clock network fell by 2.2 mW (1,922 to 1,350 buffers). The
hold buffers rose by 0.48 mW: the pass-through inputs lost the wire buffers
that had delayed them (2,303 hold buffers on the pass-through against
1,080), and the larger skew of the stepped-down tree added more.

The base meets both power targets, with little to spare: logic 41.43 mW
against 41.5 mW, total 109.81 mW against 110.0 mW. The production revision
misses both, at 41.79 and 110.20 mW. Its ECO added 1,863 cells and resized
296, 2,159 of the base's 67,249 instances without fill, taps and decaps,
3.21% against the 3% budget (run L: 1,193, 1.72%), so our own
``eco_changes`` check failed: 854 more hold buffers, at the hold target that now keeps 5 ps
through its own routing, and about 1,000 slew buffers, since the base's
flavour recovery left more nets near the production limit of 90 ps.

.. list-table:: Run M against run L (sign-off unless named)
   :header-rows: 1

   * - figure
     - run L
     - run M
   * - base setup at SS / TT / FF
     - +11.2 / +212.0 / +245.7 ps
     - +7.9 / +180.1 / +231.6 ps
   * - base hold at FF, both modes
     - +7.4 ps
     - +6.5 ps
   * - production setup at SS / hold at FF
     - +11.4 / +0.9 ps
     - +14.3 / +3.2 ps
   * - static drop, worst rail
     - 1.96%
     - 1.95%
   * - clock pin slew at TT
     - 35.4 ps
     - 40.2 ps
   * - cells placed (base), cell area
     - 69,416, 10,051 um²
     - 67,236, 9,670 um², of which 638 spares and no decaps (decaps are not counted)
   * - hold buffers (base, flow)
     - 5,551 (4.03%)
     - 7,035 (5.30%)
   * - production ECO: instances touched (own check)
     - 1,193 of 69,429 (1.72%)
     - 2,159 of 67,249 (3.21%, over 3%)
   * - decaps (flow)
     -
     - 2,979, 12.8 pF estimated, 634 um²
   * - router markers, drc, lvs
     - 0, clean, pass
     - 0, clean, pass

Routing was not the problem: the first detailed route ended with no marker
and +7.9 ps of setup, and the global routes' demand fell from 29.0% to
26.7% of the resources with the pass-through's flights in one piece.

Our own checks on run M: scan shift on both final netlists, the four-state
check, the gated macro clocks, the clock tree (macro lead 129.2 to 151.2 ps
at SS and 76.9 to 91.9 ps at FF, tree slew 81.1 ps at SS, clock pin slew
40.2 ps at TT), the floorplan on both revisions, the ECO's fixed cells (0 of
12,469 changed) and its buffer share (6.81%, under 8%) pass. The ECO's
changed cells fail, at 3.21% against 3% (the ECO's own summary, which counts
the 2,979 decaps among the base's instances, read 2.87%). Both revisions' hand-off views were written and read back (the views check passes). The run ended at 13:42 UTC.

What was done after run M, on its databases only:

- The constraints give the clock ports the BUFx2 driver again. This is the
  whole of the sdc failure and needs no trial.
- The base's timing ECO now steps the clock buffer above each port register
  that stands more than 40 ps from the mean arrival at SS one flavour toward
  it. On run M's routed database, stepping only the register's own leaf
  buffer took 22 steps and left sign-off's port skew at 47.10 ps against
  47.05 ps, with one register over (``u_desc_pipe.desc_out_data[136]``,
  whose leaf was already RVT). The step now goes to the first buffer up the
  tree that can still take one. On run M's routed database it took 28
  steps, and sign-off's clocks check (run alone on that trial's final
  database) passed every item: port skew 44.7 ps at SS (at most 47.05),
  30.4 ps at TT and 24.5 ps at FF, none of the 1,743 port registers over,
  clock pin slew 40.2 ps at TT. Its only failure was the pending row, which
  nothing failed under::

      port_skew/func/SS/clk: 0.044705 ns (at most 0.04705), u_desc_pipe.g_stage[1].data[132]$_DFF_P_/CLK at 0.2819, mean 0.3266; 0 of 1743 port registers over

The production revision's power and its instance budget
-------------------------------------------------------

Both misses came from the production ECO's added cells. We sorted run M's
ECO by the name that the resizer gives each new cell and traced each one
back to the base cell that drives it::

    854 hold buffers    758 behind flops, 93 behind input ports
    687 wire buffers    210 behind BUFx2, 174 on the pass-through flights, 157 behind flops
    320 load buffers    167 behind BUFx2, 100 behind flops
      2 rebuffers

Neither figure came from the base's flavour recovery: none of the 527 nets
within 10% of 90 ps in run M's base has a driver that the recovery had
stepped. Two settings of the ECO itself decided them.

- Hold. The base's own hold repair leaves its endpoints just above its
  8 ps target, so at FF 710 endpoints stand between 8 and 10 ps
  (``7_3_eco_hold.txt``). Every endpoint under 10 ps fails at 10 ps of
  uncertainty plus the ECO's 5 ps target, and so the ECO took 848
  endpoints. The target only has to cover what the ECO's own route loses,
  which was 1.8 ps in run M (5.0 ps in its reading before the route, 3.2 ps
  after it and in sign-off). The target is now 3 ps.
- Slew. The ECO chose the nets within its repair margin of 10% (81 ps) and
  repaired them with the wire estimate doubled, which put 3.3 buffers on
  each of 304 nets. On a net that the ECO does not touch, the flow's
  extraction equals sign-off's (98.5 and 98.45 ps at the base's worst pin,
  ``wire15831/A``), and the worst move seen on such a net was 2.0 ps (the
  flight ``pass_flight_west_438``, 86.2 to 88.2 ps, from new wires beside
  it). So the ECO now chooses only the nets within 4% of the limit
  (86.4 ps), and still repairs them to 10%.

On run M's base, the ECO with both changes touched 444 instances (84
resized, 360 added, against 2,159), read +7.8 ps of setup and +2.6 ps of
hold in sign-off's timing checks (everything but the base's port skew
passed), with the worst slew 87.2 ps at SS, and took 41.48 mW of logic by
our estimate (``report_power`` with sign-off's activity on the final
database and its SPEF, which gave 41.79 mW for run M's production revision,
as sign-off did).

That left the production revision 0.05 mW under its target, with the base
at 41.43 mW, so the base needed more. The flops were the largest class
untouched by the recovery (13.7 mW, 11,000 SDFHx1 in LVT). An SDFHx1 in
RVT takes 1.276 uW at 1.0625 GHz and TT against 1.302 uW in LVT, and a
tenth of its leakage. At SS it is 25 ps slower from clock to output and
needs 10 ps more setup time (``report_checks`` on one flop of each flavour
with 4 fF of load). The timing ECO now steps every flop outside the ports
with 100 ps or more at D, SI and QN to RVT, after the logic's recovery. On
run M's routed database that took 9,069 flops, cut the logic from 41.43 to
40.93 mW, and setup went from +7.8 to +8.4 ps. Because the flops
launch later, the endpoints under 10 ps of hold at FF fell from 848 to 177.

The first production ECO on that base touched 1,980 instances, since the
RVT flop drives its output net with 24% more slew (median, 28% at most),
which put 424 flop outputs over 86.4 ps, against 11, and a flop may not be
resized in the production revision. The recovery now takes only flops
whose output stays under 60 ps (81 / 1.28). On run M's routed database:

.. list-table:: Trials on run M's databases (flow timing unless named, power by our estimate)
   :header-rows: 1

   * - figure
     - run M
     - ECO changes on run M's base
     - flop recovery, then the ECO
   * - flops stepped to RVT
     - 0
     - 0
     - 8,171
   * - base setup at SS / hold at FF
     - +7.9 / +6.5 ps
     - the same
     - +8.4 / +5.1 ps
   * - base logic power
     - 41.43 mW
     - the same
     - 40.98 mW
   * - production ECO: instances touched, flow's count
     - 2,159 (1,863 added)
     - 444 (360 added)
     - 419 (331 added)
   * - production setup / hold after its route
     - +14.3 / +3.2 ps
     - +7.8 / +2.6 ps (sign-off)
     - +8.3 / +2.8 ps
   * - production logic power
     - 41.79 mW
     - 41.48 mW
     - 41.04 mW

The estimates use run M's activity, which the later builds share, since
the RTL and the bench are the same.

Release 1.1 build (run N)
-------------------------

Run N is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``d105c0a`` with an empty ``build/``, at 8 threads, from 15:26 to 17:34 UTC:
synthesis to both GDS files, both sign-offs, every own check and the views
of both revisions. It carries everything above: the clock ports' driver,
the port registers' clock step, the flop recovery and the production ECO's
two settings. Both sign-offs passed, and so did every own check::

    cic: SIGNOFF PASS cic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    cic_eco: SIGNOFF PASS cic_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record (exit 0)
    signoff: 0 of 2 runs failed; own checks: 0 failed outside signoff/pending

The release bars, run from the project's folder on run N's build (where
the lock check compares the locked files, and the record check compares
the build with run N's ``runs/signoff.csv``)::

    SIGNOFF PASS cic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The timing ECO's lines in the base::

    [INFO FLW-0112] 20270 logic cells one flavour slower for power
    [INFO FLW-0114] 8175 flops one flavour slower for power
    [INFO FLW-0113] 30 flavour steps on the clock buffers of port registers far from the mean arrival
    [INFO FLW-0063] 7_3_eco setup SS  WNS     13.9 ps  TNS        0.0 ps
    [INFO FLW-0063] 7_3_eco hold FF   WNS      3.9 ps  TNS        0.0 ps

and the production ECO's::

    [INFO FLW-0133] 84 drivers of nets over the slew target took the fastest threshold in place
    [INFO FLW-0134] 60 nets over the slew target, 66943 untouchable in slew repair
    [INFO FLW-0122] 336 instances touched (0.45% of the base), 90 resized, 0 removed

.. list-table:: Power on the sustained workload at TT, sign-off's power check (mW)
   :header-rows: 1

   * - group
     - release 1.0 (run L)
     - run M, base / production
     - release 1.1 (run N), base
     - release 1.1 (run N), production
   * - macros (Liberty and 2 mW each)
     - 68.38
     - 68.38 / 68.38
     - 68.38
     - 68.38
   * - clock network
     - 10.11
     - 7.85 / 7.85
     - 7.82
     - 7.82
   * - sequential
     - 13.68
     - 13.69 / 13.68
     - 13.30
     - 13.30
   * - combinational
     - 23.44
     - 19.89 / 20.27
     - 19.89
     - 19.96
   * - logic (clock, sequential, combinational)
     - 47.23 (production 47.37)
     - 41.43 / 41.79
     - 41.01 (-13.2%)
     - 41.08 (-13.3% on 47.37)
   * - total
     - 115.61 (production 115.75)
     - 109.81 / 110.20
     - 109.39
     - 109.46
   * - leakage at TT / at SS, standard cells (own script at SS)
     - 0.22 / 1.39
     - 0.08 / 0.64, 0.09 / 0.68
     - 0.06 / 0.46
     - 0.06 / 0.47

The flops lost 0.39 mW (13.69 to 13.30 mW): the gated ones from 6.64 to
6.39 mW and the free-running ones from 7.05 to 6.91 mW
(``make power-breakdown``). The production revision now adds 0.07 mW to
the base, against 0.36 mW in run M, with 246 added cells against 1,863.

.. list-table:: Run N against run M and run L (sign-off unless named)
   :header-rows: 1

   * - figure
     - run L
     - run M
     - run N
   * - base setup at SS / TT / FF
     - +11.2 / +212.0 / +245.7 ps
     - +7.9 / +180.1 / +231.6 ps
     - +13.9 / +178.3 / +230.3 ps
   * - base hold at FF, both modes
     - +7.4 ps
     - +6.5 ps
     - +4.1 ps
   * - production setup at SS / hold at FF
     - +11.4 / +0.9 ps
     - +14.3 / +3.2 ps
     - +13.9 / +3.0 ps
   * - port skew at SS (at most 47.05 ps)
     - met
     - 51.9 ps, 47 registers over
     - 45.8 ps, none over
   * - worst slew at SS, base / production
     - 92.1 / 84.7 ps
     - 98.5 / 88.2 ps
     - 95.8 / 89.4 ps
   * - cells placed (base), cell area
     - 69,416, 10,051 um²
     - 67,236, 9,670 um²
     - 67,449, 9,684 um²
   * - hold buffers (base, flow)
     - 5,551 (4.03%)
     - 7,035 (5.30%)
     - 7,276 (5.48%)
   * - production ECO: instances touched (own check)
     - 1,193 of 69,429 (1.72%)
     - 2,159 of 67,249 (3.21%)
     - 336 of 67,462 (0.50%)
   * - production ECO's buffer share (own check)
     - 4.88%
     - 6.81%
     - 5.69%
   * - decaps (flow)
     -
     - 2,979, 12.8 pF
     - 2,997, 12.8 pF
   * - router markers, drc, lvs
     - 0, clean, pass
     - 0, clean, pass
     - 0, clean, pass

The base's hold at FF fell from +6.5 to +4.1 ps, at the SI pin of a
message output register fed from ``scan_in[10]``. That register is at a
port, so the flop recovery leaves it alone, and run N is a different build
from run M's, since the clock ports' driver changed the timing that every
stage reads.

The production revision's worst slew, 89.4 ps at the flight repeater input
``pass_repeater_468/A``, is the thinnest margin of the release, and it
shows that the ECO's slew selection margin is too small. The ECO did not
choose that flight: it read 84.1 ps in the base, under 86.4 ps, and its
driver, repeater and wire stayed as they were. The ECO did buffer the
flight beside it (``pass_repeater_463/A``, 95.8 to 24.0 ps), and the new
wires raised the untouched flight by 5.3 ps, where run M had shown 2.0 ps.
The flow's extraction and sign-off's agree on both pins in both revisions
(84.1 and 89.4 ps, 95.8 and 24.0 ps, read with each SPEF on the same
database), so the move is real and not a difference of extraction. The
release passes with 0.6 ps to spare. A selection margin of 7% (83.7 ps)
would have taken this flight, and is the next change to make there; it was
not built.

Not checked here: the leakage of the decap cells, which have no Liberty
view, and a second build of ``d105c0a``.
