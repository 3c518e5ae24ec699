# Koszalin-CIC: congestion isolation classifier

`cic` is the IEEE 802.1Qcz congestion isolation classifier for one 800 Gb/s
egress pipe of a 12.8 Tb/s bridge; the chip holds sixteen. It takes one
descriptor a cycle from the egress traffic manager, estimates each flow's bytes
in a count-min sketch, follows the depth and gradient of the 64 lossless
queues, and moves flows that build congestion into their port's isolation
queue, with a marker on the first isolated descriptor and a congestion
isolation message to the frame generator. It also drives XOFF/XON for the
isolation priority of 16 ports, carries a neighbour's 576-bit bus through two
register stages, and is configured over a daisy-chained register ring. It is
one flat hardened block in ASAP7 at 1.0625 GHz (941 ps), built with our own
Yosys and OpenROAD Tcl flow, in three configurations: the base; the
production revision, an ECO on the routed base for 10 ps of hold
uncertainty and 90 ps of maximum transition; and the tall derivative
`cic_tall`, the same netlist in a 1:1.6 core, built from RTL on the
production values for chip floorplans that stack the pipes in columns.

![routed layout](runs/closure.png)

The base's final database of run Z, the build of release 1.5 (207.36 x
129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`
on run Z's build:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows; the message
queue stands under its pins at the south edge. The pass-through's flops
stand in two columns at the strips' inner edges, each bit at its pins'
height.

## Targets and results

Every figure in this section comes from run Z, the build of release 1.5:
one `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
`4fce2b5` with an empty `build/`, at 8 threads for the base and the
production ECO and 6 for the derivative, which built all three
configurations to GDS, ran their three sign-offs (SIGNOFF PASS, 27, 28 and
27 checks), every own check and the views of all three
(`runs/release_1_5.rst`). Its base and production revision part from
those of runs X and Y (release 1.3 and 1.4) at global routing; its
derivative repeats run X's to the digit in every flow line and record
row (`runs/release_1_5.rst`, Flow lines). The constraints that all three read derate the
SRAM macros' setup and hold checks by 10% beside their delays, since their
views are typical only, and the shift mode times `scan_en` at 10 ns,
against both clocks, to every scan-enable and clock-gate test-enable pin.

Figures marked *est.* rest on the macros' typical-only view: the path
starts or ends at an SRAM macro pin.

| target (specification, and the power targets for this block) | base | production | `cic_tall` | where |
| --- | --- | --- | --- | --- |
| power of the sustained workload at TT: total at most 110.0 mW, logic at most 41.5 mW | 109.4 mW, logic 41.0 mW | 109.6 mW, logic 41.3 mW | 108.4 mW, logic 40.0 mW | sign-off `power`; `make power-breakdown` |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +11.2 ps *est.* (the table's head register into its macro's `addr_in[5]`) | +10.3 ps *est.* (the same path) | +1.5 ps *est.* (the table's head register into its macro's `addr_in[3]`) | sign-off `slack` |
| setup at TT and FF, every path and output | +179.4 / +232.1 ps | +179.7 / +232.3 ps | +139.2 / +201.3 ps | sign-off `slack` |
| hold at FF and SS (uncertainty 5 ps base, 10 ps production and derivative) | +5.8 ps at FF; +5.2 *est.* at SS (a sketch macro's read data) | +3.0 ps at FF; +3.0 *est.* at SS (the same) | +4.9 ps at FF; +4.7 *est.* at SS (the same) | sign-off `slack` |
| slack at the SRAM macros' pins (all *est.*): setup into a macro at SS; hold into a macro at FF | +11.2 ps; +39.1 ps | +10.3 ps; +34.2 ps | +1.5 ps; +17.6 ps | `scripts/macro_slack.tcl` on sign-off's extraction |
| `scan_en` in shift: 4,000 ps input budget at 10 ns | +3,681.8 ps at SS (to `u_pass_through.east_stage[573]/SE`) | +3,681.7 ps (the same pin) | +3,041.3 ps (to `u_ring_station.access_address[6]/SE`) | sign-off `slack` (shift) |
| maximum transition at SS (120 ps base, 90 ps production and derivative; production at most 88.0 ps) | 95.3 ps | 84.5 ps | 80.3 ps | sign-off `electrical` |
| registers at ports within 5% of the period (47.05 ps) of the mean clock arrival | 39.9 ps at SS | 39.9 ps | 39.2 ps | sign-off `clocks` |
| static IR drop 3% per rail, VDD / VSS | 1.37% / 1.90% | 1.37% / 1.90% | 1.95% / 2.30% | sign-off `ir` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | the same RTL | 984, 8 | sign-off `bench` |
| about 50,000 cells | 45,981 logic cells at synthesis; 67,180 placed (53.0%) | 68,165 placed (53.4%) | 74,100 placed (55.4%) | sign-off `size`, `placement` |
| die area at most 27,607 um² (derivative) | 27,606 um² | 27,606 um² | 27,606 um² | sign-off `goals` |
| clean layout, M1 to M7 signal | no router marker; DRC clean outside the stock rules; LVS pass | the same | the same | sign-off `routing`, `drc`, `lvs` |
| clock pin slew at TT 60 ps | 40.6 ps | 40.4 ps | 39.6 ps | sign-off `clocks` |
| hold buffers under 8% of cell area (derivative) | 7,031, 5.30% | 8,016 with the ECO's buffers and delay cells, 6.18% | 9,356, 6.64% | flow report; own `eco_hold` |
| ECO: cells added or resized on at most 3% of instances | | 1,272 of 67,193 (985 added, 287 resized), 1.89% | no ECO revision | own `eco_changes`, sign-off `frozen` |
| ECO: clock tree, macros and flops unmoved; logic equivalent | | 0 of 12,469 changed; sign-off `frozen` and `equiv` pass | | own `eco_changes`, sign-off `frozen`, `equiv` |
| coverage, mutants | 100% lines and branches; 28 of 30, 20 of 20 in control | the same RTL | the same | sign-off `coverage`, `mutants` |
| gate-level simulation | synthesized and final netlists pass | final netlist passes | both pass | sign-off `gatesim` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |

Release 1.2 (run S, commit `6dc8144`) was built and signed off before the
constraints derated the macros' checks and timed `scan_en`; its figures
and its build are in `runs/release_1_2.rst`.

Own checks of run Z, each run by its `make signoff` on its own build, all
pass: on the base, scan shift on the final netlist, the four-state check,
the gated macro clocks, the clock tree on sign-off's extraction (macro lead
129.7 to 150.0 ps at SS and 76.9 to 91.0 ps at FF, tree slew 80.8 ps at SS)
and the floorplan; on the production revision, the ECO's changed and fixed
cells, its buffer share (6.18%), the floorplan and scan shift; on the
derivative, scan shift, the clock tree (macro lead 82.9 to 124.4 ps at SS,
51.7 to 80.6 ps at FF against the floor of 47, tree slew 80.3 ps at SS) and the
floorplan; and the views of all three were written and read back. SLVT is
3.6%, 4.1% and 2.4% of cells, against 35%.

The thinnest margins of run Z are the derivative's setup at SS (+1.5 ps
*est.*, into the table macro's address), the production revision's hold
at FF (+3.0 ps) and at SS (+3.0 ps *est.*), and the derivative's hold
buffers (6.64% against 8%). The production ECO's second pass left three
pins of one net over the routed target of 87.75 ps (90.30, 90.12 and
89.98 ps at SS), and the first mending pass buffered that net; its worst
slew is now 84.5 ps at SS, against the 88.0 ps asked.

## Status

The RTL was frozen at commit `1dda66e`. Two changes came since, each with
its reason from a report and a row in `doc/design_review.rst`: each SRAM
port's clock is gated by its enable (`011035c`), because run G's power
report gave the macros 96.6 of 143.4 mW, all of it clock-pin energy on
free-running clocks; and the core reset's third stage is one register per
unit and sketch row (`0192292`), because release 1.0's five worst setup
paths were that one register's fan-out, 838 ps through about twenty buffers.

Closed: the specification (`doc/interface.rst`), the plan and the design
review, the protocol models, the reference model, the RTL at full size, the
self-checking bench, constraints for both modes and all three
configurations, the flow from RTL to GDS (synthesis, floorplan with the
outline frozen at 207.36 x 129.60 um, or 129.60 x 207.36 um with
`OUTLINE=tall`, power grid, placement with the pass-through placed by
script, spare-cell groups and scan stitching, clock trees with a gated
early macro branch, global routing with two slew repairs, decaps, detailed
routing, repair on extracted parasitics, a clean-up route, a timing ECO by
flavour swaps with power recovery, fill, GDS), the production ECO stage
with its own sign-off configuration, `[frozen]` table and limit checks,
the tall derivative (`runs/tall.rst`; plan, integration notes and review
rows T1 to T15), the hand-off views of all three with a read-back check,
and CI (`make ci`).

Constraints (`constraints/cic_common.sdc`, read by all three
configurations). The SRAM macros have a typical view only, so their delay
arcs and their setup and hold checks carry a derate of 1.10, late and
early (`set_timing_derate -cell_delay` and `-cell_check`): every macro
input is checked against 55 ps of setup and 55 ps of hold at every corner.
The functional mode holds `scan_en` at 0; the shift mode leaves it free,
with its 4,000 ps input delay against `clk` and `ring_clk`, so that its
paths to every SE pin and clock-gate test enable are timed at 10 ns. The
flow, which works on the functional constraints with the case analysis
lifted, drops only the setup check from `scan_en` and repairs its hold.
The derivative's macro clock lead floor at FF is 47 ps (55 + 10 + 8 -
26.6). Sign-off's timing reports of run X (release 1.3, whose base and
production revision run Y repeats) show the derate at a macro pin
(library setup time 55.0 ps) and the `scan_en` paths in the shift mode
(`runs/release_1_3.rst`); `scripts/macro_slack.tcl` prints the worst slack
into and out of the macros at a corner.

Layout. The clean-up route (`flow/route_clean.tcl`) routes the nets that
repair changed again, and where the router leaves an M6 marker between a
supply stack's off-grid pad and a signal wire it cuts that stack back to
its V8 cut before routing again. The production ECO runs two passes, at
wire scales of 2 and 3 (`flow/prod.mk`), then reads slew again after its
own route and swaps the driver of any net over 87.75 ps to the fastest
threshold in place, under a hold guard. Where pins stay over 87.75 ps, up
to two mending passes follow, each on the nets still over it alone, with
repair aimed 30% (then 45%) under the limit on a wire estimate scaled by 3
(then 4), its own route and extraction, and the slew read again; pins left
after the second are printed and left to sign-off.

Open:

- `scan_en` reaches its farthest SE pin through a chain of buffers that
  repair built for slew (base: 2.14 ns at SS through 40 buffers;
  derivative: 2.51 ns through 53 cells, in run X), not through a balanced
  tree; with its 4,000 ps input budget the path keeps 3.0 ns or more of
  slack at SS, so it stands.
- The setup margins at SS are thin (run Z: base +11.2 ps *est.*, production
  +10.3 ps *est.*, derivative +1.5 ps *est.*), and builds of the same code do not
  always repeat. Run Z, on another machine of the same kind, parts from
  runs X and Y in the base at global routing (+1.1 against +1.4 ps by the
  flow), while its derivative repeats run X's at every stage and run Y's
  derivative parts from both by the tree stage
  (`runs/release_1_5.rst`). Where two such builds were compared (runs K
  and L, P and R), the placement's mirroring step had flipped one or two
  cells differently; why was not traced. Runs R and S, built at a fixed
  thread count, agreed in every stage line and final DEF. So a build can
  leave a result that another build of the same commit does not: run Z's
  production ECO, after its second pass, left three pins of net `_12895_`
  over the routed target at SS (`_50821_/B` 90.30 ps, `_49025_/A`
  90.12 ps, `_49707_/A` 89.98 ps), the figures that a clean build of
  `90cefbc` gave on other machines, where release 1.3's flow stopped there
  and sign-off failed `electrical`. Run Z's first mending pass buffered
  that net and left no pin over the target. A mending pass on many nets
  at once has been tried only by hand (`runs/release_1_4.rst`, A mending
  pass on run Y's production database: 340 nets mended, but 2.90% of the
  instances touched and seven pins left over 90 ps on a net routed again
  with a detour); the second mending pass has not run in any build.
- The base's hold buffers (7,031, 5.30% in run Z; 7,175 in runs X and Y) are not brought back to
  run L's 5,551. About 880 to 990 come from the pass-through's stage-1 flops
  placed at their pins, outside the tree, and about 580 to 700 from the
  tree (`runs/hold_buffers.rst`); a macro lead 35 ps smaller saved 128 hold
  buffers at the tree stage for 5.4 ps of setup, and undoing the roots'
  step-down would undo part of the clock power saving that keeps the base
  under 110 mW. The share is well under 8%.
- The production ECO's first pass needed the fourth and last detailed-route
  attempt that the flow allows in runs X and Y (three DRT-1231 stops, each
  at a flop's scan input), and the second in run Z (one stop); one more
  stop in runs X and Y would have stopped the build.
- The derivative's tree stage took 8,749 hold buffers in run P against
  7,570 in run O; run P against run Q is traced by endpoint in
  `runs/tall.rst`, run O against run P is not, as run O's database is gone.
- CI places only the base (its 20-minute budget); the derivative is placed
  by `make tall` and `make signoff` only.

Power (`runs/power.rst`): `scripts/power_breakdown.tcl` splits sign-off's
per-instance power by unit and cell class. In run L a third of the repair
buffers (4,428, 5.4 mW) sat on the pass-through, whose stage flops global
placement had scattered over the strips' height; the clock tree carried 571
dummy loads and BUFx16f at 812 subtree roots and top-of-level buffers; and
leakage was 0.2 mW at TT, so the flavours counted through internal power.
Each pass-through bit is now placed by script at its pins' height with one
repeater near the middle of its row, the tree has no dummy loads and its
BUFx16f buffers step down where the slew allows, and the timing ECO steps
logic cells with over 150 ps of setup slack one flavour slower and moves
8,175 flops with 100 ps of room from LVT to RVT. In release 1.1 the
production ECO repaired only the nets within 4% of its slew limit and aimed
for 3 ps of hold, which brought its cells from 2,159 (run M, over the 3%
budget) to 336; release 1.2 takes the nets within 9% (1,101 instances). The
logic's power fell from 47.23 to 41.01 mW in the base (41.08 mW in the
production revision), and the total from 115.6 to 109.4 mW (109.5 mW).

Spare cells: 58 groups of 11 cells (two NAND2, two NOR2, an AND2, an OR2,
two inverters and two buffers in RVT, inputs on the group's TIELO), 638
cells and 48 um², counted apart from the logic and left alone by repair and
by the production ECO (pitch derived in the plan, Spare cells and decaps).
Decaps: 2,997 in run N, about 12.8 pF by the kit's netlists, 634.5 um² in
free sites beside the clock buffers of BUFx12 and up, the macro clock gates
and the pass-through flops and repeaters, put in before detailed routing.
The kit has no Liberty view of its decap cells, so their leakage is not in
sign-off's power figure. The derivative has 62 spare groups and 3,197
decaps (16.5 pF) in run P, by the same rules.

Rebuilds: a clean rebuild of release 1.0's commit `ea94325` gave run K's
figures in one try and run L's in another (base setup +10.9 against +11.2 ps,
hold +7.3 against +7.4 ps, 69,369 against 69,416 cells placed; production
hold +2.1 against +0.9 ps, 1,240 against 1,193 instances touched). Both
builds are the same through the placement netlist (`1_synth.v`,
`2_floorplan.v` and `4_place.v` are byte for byte equal); they part at the
end of placement, where `optimize_mirroring` flipped two cells differently
(`load_slew5612` and `u_pass_through.east_stage[361]`, 24,506 against 24,507
mirrored cells), and routing and the ECO followed from there. Release 1.1's
base has been built three times (runs N, O and P), with the same stage
lines each time; runs R and S of release 1.2 agree with each other and
part from those at the same step (`runs/release_1_2.rst`).

Weakness of the bench: two of sign-off's 30 drawn mutants survive (a
register bank's clock-gate test enable, and a pipeline flag's reset value
in the flow table). Read from the RTL, neither changes an output; both
stay listed, with the reasoning, in `doc/plan.rst` (Mutants that no bench
catches).

CI dry runs with an empty `HOME` passed 8 of 8 at `42532fd`, `1102b27`,
`ff60f6f`, `9776a93`, `ea94325`, `a81cf3b`, `e6c163d`, `d105c0a`,
`62327a6` (with the new lock, which adds the derivative's limits),
`261d182` (release 1.2's code with run S's record), `f6fdc14` (the new
bench version; mutants 28 of 30, 20 of 20 in control; run with
`THREADS=2 SIGNOFF_CORES=2` beside run X) and `f332e5f` (release 1.4's
code, with `THREADS=2 SIGNOFF_CORES=2`).

## Releases

Only the branch `main` is kept, so a release is named by its commit.

| release | commit | build | what `signoff run ... --release` gave |
| --- | --- | --- | --- |
| 1.5 | `4fce2b5` | run Z | SIGNOFF PASS on all three configurations (29, 30 and 29 checks pass, the lock and record checks among them), run from the project folder on run Z's build |
| 1.4 | `f332e5f` | run Y | SIGNOFF PASS on all three configurations (29, 30 and 29 checks pass, the lock and record checks among them), run from the project folder on run Y's build |
| 1.3 | `f6fdc14` | run X | SIGNOFF PASS on all three configurations (29, 30 and 29 checks pass, the lock and record checks among them), run from the project folder on run X's build |
| 1.2 | `6dc8144` | run S | SIGNOFF PASS on all three configurations (29, 30 and 29 checks pass, the lock and record checks among them), run from the project folder on run S's build |
| 1.1 | `d105c0a` | run N | SIGNOFF PASS on both configurations (29 and 30 checks pass, the lock and record checks among them), run from the project folder on run N's build |
| 1.0 | `ea94325` | run L | SIGNOFF PASS on both configurations (28 and 29 checks pass) |

Release 1.5 is built by one `make signoff` of `4fce2b5` (run Z), on
another machine of the same kind; `4fce2b5` changes only the README and
`runs/` after `f332e5f`, so the design and flow are release 1.4's. Its
record, `runs/signoff.csv`, was written by that build's sign-offs and is
committed after it, with the README and run records that give its
figures. It is the first build in which the production ECO's mending pass
ran (`runs/release_1_5.rst`, Production ECO).

Release 1.4 is built by one `make signoff` of `f332e5f` (run Y); its
record, `runs/signoff.csv`, was written by that build's sign-offs and is
committed after it, with the README and run records that give its figures.
Against release 1.3 it adds the production ECO's mending passes
(`flow/prod.mk`); the base and the derivative are built as before.

Release 1.3 is built by one `make signoff` of `f6fdc14` (run X).
Against release 1.2 it changes the constraints (the macros' check derate,
`scan_en` timed in the shift mode), the derivative's macro clock lead floor
(47 ps at FF), the clean-up route (supply stacks cut back at an M6 marker),
the production ECO (a second pass at a wire scale of 3) and the bench (the
specification's new version). Releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 stay buildable
from their commits.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking top-level testbench and its reference model (the specification's); `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, for the base (`cic_*`), the production revision (`cic_eco_*`) and the derivative (`cic_tall_*`) |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk`, `flow/backend.mk`, `flow/prod.mk` (production ECO) and `flow/views.mk`; `OUTLINE=tall` selects the derivative's outline in every stage; the feed points of each outline's drop analysis |
| `signoff/` | sign-off configurations of the three configurations, their shared project file, the specification's locked limits, and open items in `signoff/pending` while there are any |
| `scripts/`, `tests/` | our own checks (floorplan, four-state, gated macro clocks, scan shift, clock tree, ECO limits, views) and their bad-input cases; analysis scripts (`power_breakdown.tcl`, `leakage_ss.tcl`, `ir_path.py`, `headroom.tcl`, `macro_slack.tcl`) |
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed EDA tools (Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout) with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the machine's sign-off command `signoff`,
which judges the design. Only `SIGNOFF PASS` from `signoff run
signoff/cic.toml`, `signoff/cic_eco.toml` and `signoff/cic_tall.toml` is a
sign-off.
`make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants on the RTL, the four-state check, the flow through placement, sign-off's early checks and the floorplan check with its self-test |
| `make bench` | lock, design and bench checks (`signoff run --only`) |
| `make place` | synthesis, floorplan, power grid and placement into `build/cic/` |
| `make signoff` | all three configurations from a clean checkout to GDS, their sign-offs, our own checks and the views |
| `make tall`, `make tall-TARGET` | the derivative to GDS in `build/cic_tall/` (6 threads), or any stage or check target on it (`make tall-views-check`) |
| `make prod` | the production ECO on the base's final database, to GDS (`build/cic_eco/`) |
| `make views`, `make views-check` | hand-off views of the base and the production revision, and their read-back check (`make tall-views-check` for the derivative) |
| `make power-breakdown` | power by unit and cell class, and leakage at SS, of all three after `make signoff` |
| `make gating`, `make prod-limits` | the gated-clock check, and the production ECO's limits against the base (each has a `-selftest`) |
| `make model` | the Murphi models (outside CI, about 11 minutes) |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
