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

The base's final database of run S, release 1.2's build (207.36 x 129.60 um
core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`
on run S's build:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows; the message
queue stands under its pins at the south edge. The pass-through's flops
stand in two columns at the strips' inner edges, each bit at its pins'
height.

## Targets and results

Release 1.2 is run S: one uninterrupted `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of commit `6dc8144` with an empty `build/`, at 8 threads
for the base and the production ECO and 6 for the derivative, which built
all three configurations to GDS, ran their three sign-offs (SIGNOFF PASS,
27, 28 and 27 checks pass), every own check and the views of all three
(`runs/release_1_2.rst`). Before it, run R, the same command at `ca8100d`,
failed `clocks` on the base and the production revision: the port skew of
the head of scan chain 1 (47.7 and 49.4 ps against 47.05), a register that
the timing ECO's list of port registers left out, since its port path
enters at the scan input. Commit `6dc8144` mends the list.

| target (specification, and the power targets for this block) | release 1.0 (run L, `ea94325`) | release 1.2 base (run S; release 1.1's run N in brackets) | release 1.2 production (run S; release 1.1 in brackets) | release 1.2 `cic_tall` (run S) | where |
| --- | --- | --- | --- | --- | --- |
| power of the sustained workload at TT: total at most 110.0 mW, logic at most 41.5 mW | 115.6 mW, logic 47.2 mW | 109.4 mW, logic 41.0 mW (the same) | 109.6 mW, logic 41.2 mW (109.5) | 108.3 mW, logic 39.9 mW | sign-off `power` |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +11.2 ps | +2.9 ps at SS, +178.9 at TT, +231.4 at FF (+13.9 at SS) | +1.1 ps at SS (+13.9) | +2.1 ps at SS | sign-off `slack` |
| hold at FF and SS (uncertainty 5 ps base, 10 ps production and derivative) | +7.4 / +0.9 ps | +4.3 ps at FF, +5.1 at SS (+4.1 at FF) | +3.0 ps at FF, +4.4 at SS (+3.0) | +4.2 ps at FF, +5.0 at SS | sign-off `slack` |
| maximum transition (120 ps base, 90 ps production and derivative; production at most 88.0 ps) | worst 92.1 / 84.7 ps at SS | worst 97.4 ps at SS (95.8) | worst 87.3 ps at SS (89.4) | worst 80.0 ps at SS | sign-off `electrical` |
| registers at ports within 5% of the period (47.05 ps) of the mean clock arrival | met | 39.9 ps at SS, none of 1,743 over (45.8) | 40.2 ps, none over (45.8) | 38.5 ps, none of 1,744 over | sign-off `clocks` |
| static IR drop 3% per rail | 1.96% | 1.95% (1.95%) | 1.95% (1.95%) | 2.36% | sign-off `ir` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | 984, 8 | the same RTL | 984, 8 | sign-off `bench` |
| about 50,000 cells | 69,416 placed | 45,981 logic cells at synthesis; 67,335 placed, 638 of them spares (67,449) | 68,300 placed (67,695) | 74,079 placed | sign-off `size`, `placement` |
| outline and utilization: base 1.6:1, derivative 1:1.6 (129.60 x 207.36 um), 53% | 207.36 x 129.60 um, 54.5% | the same core, 53.1% | 53.4% (floorplan check) (53.2%) | 129.60 x 207.36 um (0.625), 55.4% | sign-off `placement`, own floorplan check |
| die area at most 27,607 um² (derivative) | | 27,606 um² | 27,606 um² | 27,606 um² | sign-off `goals` |
| SLVT at most 35% of cells | | 3.5% | 4.1% | 2.3% | own floorplan check |
| clean layout, M1 to M7 signal | clean, LVS pass | no router marker; DRC clean outside the stock rules; LVS pass | the same, LVS pass | no router marker; DRC clean outside the stock rules; LVS pass | sign-off `routing`, `drc`, `lvs` |
| clock pin slew at TT 60 ps | 35.4 ps | 39.7 ps (41.3) | 39.7 ps (41.2) | 35.7 ps | sign-off `clocks` |
| hold buffers under 8% of cell area (derivative) | | 7,173, 5.40% (7,276, 5.48%) | | 9,345, 6.64% | flow report |
| ECO: cells added or resized on at most 3% of instances | 1.72% | | 1,240 of 67,348 (965 added, 275 resized), 1.84% (336, 0.50%) | no ECO revision | own `eco_changes`, sign-off `frozen` |
| ECO: hold buffers under 8% of cell area | 4.88% | | 6.27%: 7,257 hold buffers and 881 other buffers that the ECO added (5.69%) | | own `eco_hold` |
| ECO: clock tree, macros and flops unmoved; logic equivalent | met | | 0 of 12,469 changed | | own `eco_changes`, sign-off `frozen`, `equiv` |
| coverage, mutants | 100%, 28 of 30 and 20 of 20 | 100% lines and branches; 28 of 30, 20 of 20 in control | the same RTL | 100% lines and branches; 28 of 30, 20 of 20 in control | sign-off `coverage`, `mutants` |
| gate-level simulation | pass | synthesized and final netlists pass | final netlist passes | synthesized and final netlists pass | sign-off `gatesim` |

Own checks at release 1.2, each run by run S's `make signoff` on its own
build: on the base, scan shift on the final netlist, the four-state check,
the gated macro clocks, the clock tree on sign-off's extraction (macro lead
130.0 to 151.6 ps at SS and 76.9 to 91.8 ps at FF, tree slew 80.9 ps at SS)
and the floorplan pass; on the production revision, the ECO's changed and
fixed cells, its buffer share, the floorplan and scan shift pass; on the
derivative, scan shift on the final netlist, the clock tree (macro lead
82.8 to 124.4 ps at SS, 51.7 to 81.2 ps at FF, window 80 to 160 and at
least 42; tree slew 80.0 ps at SS against 90) and the floorplan (outline,
feed points, gradient store in its bump column) pass; and the views of all
three were written and read back.

The thinnest margins of release 1.2 are the setup slack at SS (production
+1.1 ps, derivative +2.1 ps, base +2.9 ps), the production revision's worst
slew (87.3 ps at `u_pass_through.east_stage[299]/D` against the 88.0 ps
asked, 90 allowed), the production hold (+3.0 ps at FF) and the
derivative's hold buffers (6.64% against 8%). The base's setup fell from
run N's +13.9 ps, from the first detailed route on (+5.0 against +12.0 ps),
after placement's mirroring step flipped one cell differently
(`runs/release_1_2.rst`, Where the builds differ); the worst path is the
table's address register into its macro, as in run N. The production ECO
takes every net within 9% of the limit (81.9 ps), chosen from the coupling
moves of runs M and N (2.0 and 5.3 ps), and reads slew again after its own
route (none over 87.75 ps in run S, so it swapped no driver).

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
routing, repair on extracted parasitics, a timing ECO by flavour swaps with
power recovery, fill, GDS), the production ECO stage with its own sign-off
configuration, `[frozen]` table and limit checks, the tall derivative
(`runs/tall.rst`; plan, integration notes and review rows T1 to T15), the
hand-off views of all three with a read-back check, and CI (`make ci`).

The review of release 1.1 gave four findings:

1. Production slew. The ECO's selection bound is now derived from the
   coupling moves of runs M and N, and a session after its route reads
   slew again and swaps the driver of any net over 87.75 ps to the fastest
   threshold in place, under a hold guard. Worst production slew at SS in
   run S's sign-off: 87.3 ps at `u_pass_through.east_stage[299]/D`, under
   the 88.0 ps asked (85.9 ps in the production rebuild at `ed57a07`).
   Closed.
2. Hold buffers from 5,551 (run L) to 7,276 (run N). The cause is in
   `runs/hold_buffers.rst`. About 880 to 990 come from the pass-through's
   stage-1 flops now placed at their pins, outside the tree; about 580 to
   700 from the tree (the macro lead at SS grew by about 22 ps after the
   step-down of the roots, which put 297 buffers on SRAM read data, and the
   registers' arrival spread doubled). Both tree causes were judged on run
   S's placement: a macro lead 35 ps smaller saves 128 hold buffers at the
   tree stage for 5.4 ps of setup, and undoing the step-down would undo
   part of the clock power saving that keeps the base under 110 mW
   (`runs/hold_buffers.rst`, A tree mend tried in release 1.2). Not
   mended; the share is 5.40% in run S, well under 8%.
3. The clock ports' driver stands as it was. Nothing to do.
4. Release 1.2's clean build, run S, is set beside run N in
   `runs/release_1_2.rst`. Both are byte for byte equal through the
   placement netlist; at the end of placement `optimize_mirroring` flipped
   one cell (`_54514_`) differently. The tree stage's lines are still
   equal; from global routing on the builds part (+1.2 against +2.5 ps of
   setup there), first detailed route +5.0 against +12.0 ps,
   sign-off +2.9 against +13.9 ps, 7,173 against 7,276 hold buffers,
   20,250 and 8,161 flavour steps against 20,270 and 8,175, and 34 clock
   steps against 30. The production ECO took 264 nets and 1,240 instances
   against run N's 60 and 336, by design (finding 1). Run S repeats run R's
   stage lines to the digit, and run P repeated run N's.

Open:

- The setup margins of run S are thin (+1.1, +2.1 and +2.9 ps); the
  mirroring difference at placement that took the base from +13.9 to
  +2.9 ps between run P and run R was not traced to its cause. Runs R and
  S, built on this machine at a fixed thread count, agree in every stage
  line and final DEF, as runs N and P did, but even they place five of the
  derivative's buffers in other orientations (set alike later), so the
  step is not repeatable.
- Finding 2 (the base's hold buffers) is not mended, for the reasons
  above; the trial of a smaller macro lead stopped at the tree stage.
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
part from those at the same step (finding 4).

Weakness of the bench: two of sign-off's 30 drawn mutants survive (a
register bank's clock-gate test enable, and a pipeline flag's reset value
in the flow table). Read from the RTL, neither changes an output; both
stay listed, with the reasoning, in `doc/plan.rst` (Mutants that no bench
catches).

CI dry runs with an empty `HOME` passed 8 of 8 at `42532fd`, `1102b27`,
`ff60f6f`, `9776a93`, `ea94325`, `a81cf3b`, `e6c163d`, `d105c0a`,
`62327a6` (with the new lock, which adds the derivative's limits) and
`261d182` (release 1.2's code with run S's record).

## Releases

Only the branch `main` is kept, so a release is named by its commit.

| release | commit | build | what `signoff run ... --release` gave |
| --- | --- | --- | --- |
| 1.2 | `6dc8144` | run S | SIGNOFF PASS on all three configurations (29, 30 and 29 checks pass, the lock and record checks among them), run from the project folder on run S's build |
| 1.1 | `d105c0a` | run N | SIGNOFF PASS on both configurations (29 and 30 checks pass, the lock and record checks among them), run from the project folder on run N's build |
| 1.0 | `ea94325` | run L | SIGNOFF PASS on both configurations (28 and 29 checks pass) |

Release 1.2 was first named at `251dcc5`, on three separate builds (the
base of run P, the production ECO rebuilt at `ed57a07`, the derivative of
run Q), each of which passed `--release`; one `make signoff` of that
commit was not run, and `6dc8144` with run S replaces it. Every release
1.2 figure above comes from run S. Later commits change only the records
and documents. Releases 1.1 and 1.0 stay buildable from their commits. Since `d105c0a` the base's
stages have changed in content only in the tall outline's branches and in
the timing ECO's list of port registers (`6dc8144`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking top-level testbench and its reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, for the base (`cic_*`), the production revision (`cic_eco_*`) and the derivative (`cic_tall_*`) |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk`, `flow/backend.mk`, `flow/prod.mk` (production ECO) and `flow/views.mk`; `OUTLINE=tall` selects the derivative's outline in every stage; the feed points of each outline's drop analysis |
| `signoff/` | sign-off configurations of the three configurations, their shared project file, the specification's locked limits, and open items in `signoff/pending` while there are any |
| `scripts/`, `tests/` | our own checks (floorplan, four-state, gated macro clocks, scan shift, clock tree, ECO limits, views) and their bad-input cases; analysis scripts (`power_breakdown.tcl`, `leakage_ss.tcl`, `ir_path.py`, `headroom.tcl`) |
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
