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

The base's final database of run W (run V's build with the head's
clean-up route, 207.36 x 129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`
on run W's build:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows; the message
queue stands under its pins at the south edge. The pass-through's flops
stand in two columns at the strips' inner edges, each bit at its pins'
height.

## Targets and results

The head's constraints are stricter than release 1.2's. Since `0793669`
and `1062293` the SRAM macros' setup and hold checks carry the same 10%
derate as their delays (their views are typical only), and the shift mode
times `scan_en` at 10 ns, against both clocks, to every scan-enable and
clock-gate test-enable pin. Release 1.2 (run S, commit `6dc8144`) was built
and signed off without either. Its base's worst setup path at SS ends on a
macro pin (+2.9 ps), so with the check derate, 5 ps on that pin, that build
misses setup by about 2 ps. Release 1.3 is not made: no clean `make
signoff` of the head has passed yet.

Run V is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone of
`1062293`, the first build with both constraint items
(`runs/macro_check_derate.rst`). It met setup and hold at every corner in
all three configurations and failed sign-off on three items: gate-level
simulation of the final netlists in all three (the bench's table test
misses a directed case, listed in `tb/pending`, see Status), the base's
routing and DRC (five router markers, M6 wires beside the off-grid pads of
the supply stacks over a sketch macro), and the production revision's slew
(six pins at up to 94.4 ps at SS against 90). The flow changes for the last
two are in the head (`f2e0db2`, see Status). Run W checks them on copies of
run V's databases: the production revision's second pass, signed off,
passes every check but the record (written by release 1.2's run, before
`scan_en` was timed) and the listed gate-level item, with its worst slew
at 81.9 ps; the base from the clean-up route on (`0933ab9`), signed off,
routes clean after six supply stacks over one sketch macro are cut back,
with setup +11.2 ps *est.* at SS and hold +5.8 ps at FF, and passes every
check but the same two (`runs/macro_check_derate.rst`, Run W). Run W is
not a clean build and makes no release.

Figures marked *est.* rest on the macros' typical-only view: the path
starts or ends at an SRAM macro. Release 1.2's records name the worst setup
path of the base only (the table's address register into its macro); the
endpoints of the other slacks in its columns were not recorded, so whether
they rest on the macro view is not known.

| target (specification, and the power targets for this block) | release 1.2 base (run S) | release 1.2 production (run S) | release 1.2 `cic_tall` (run S) | run V base | run V production | run V `cic_tall` | where |
| --- | --- | --- | --- | --- | --- | --- | --- |
| check derate on the SRAM macros, `scan_en` timed in shift | no | no | no | yes | yes | yes | constraints |
| power of the sustained workload at TT: total at most 110.0 mW, logic at most 41.5 mW | 109.4 mW, logic 41.0 mW | 109.6 mW, logic 41.2 mW | 108.3 mW, logic 39.9 mW | 109.3 mW (logic not split) | 109.6 mW (logic not split) | 108.3 mW (logic not split) | sign-off `power`; `make power-breakdown` |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +2.9 ps *est.* (macro pin, without the check derate) | +1.1 ps (endpoint not recorded) | +2.1 ps (endpoint not recorded) | +8.8 ps *est.* (table address into its macro) | +9.2 ps *est.* (the same path) | +3.0 ps *est.* (the same macro) | sign-off `slack` |
| setup at TT and FF | +178.9 / +231.4 ps | | | +210.0 / +241.9 ps | +209.5 / +242.5 ps | +203.8 / +238.3 ps | sign-off `slack` |
| hold at FF and SS (uncertainty 5 ps base, 10 ps production and derivative) | +4.3 ps at FF, +5.1 at SS (paths not recorded) | +3.0 ps at FF, +4.4 at SS | +4.2 ps at FF, +5.0 at SS | +5.5 ps at FF; +5.9 *est.* at SS (sketch macro's read data) | +2.5 ps at FF; +1.8 *est.* at SS | +5.0 ps at FF; +4.1 *est.* at SS | sign-off `slack` |
| slack at the SRAM macros' pins (all *est.*): setup into a macro at SS; hold into a macro at FF | not recorded | not recorded | not recorded | +8.8 ps; +39.6 ps | not read | +3.0 ps; +17.9 ps | `scripts/macro_slack.tcl` on sign-off's extraction |
| `scan_en` in shift: 4,000 ps input budget at 10 ns | not timed | not timed | not timed | +3,689.8 ps at SS (2.13 ns to the farthest SE pin) | +3,689.5 ps | +3,030.4 ps | sign-off `slack` (shift) |
| maximum transition (120 ps base, 90 ps production and derivative; production at most 88.0 ps) | worst 97.4 ps at SS | worst 87.3 ps at SS | worst 80.0 ps at SS | worst 102.7 ps at SS | **six pins over 90 ps, worst 94.4 ps at SS** | worst 80.0 ps at SS | sign-off `electrical` |
| registers at ports within 5% of the period (47.05 ps) of the mean clock arrival | 39.9 ps at SS | 40.2 ps | 38.5 ps | 39.9 ps | 40.0 ps | 39.1 ps | sign-off `clocks` |
| static IR drop 3% per rail | 1.95% | 1.95% | 2.36% | 1.94% | 1.94% | 2.38% | sign-off `ir` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | the same RTL | 984, 8 | 984, 8 | the same RTL | 984, 8 | sign-off `bench` |
| about 50,000 cells | 45,981 logic cells at synthesis; 67,335 placed | 68,300 placed | 74,079 placed | 45,981 logic cells at synthesis | | | sign-off `size`, `placement` |
| die area at most 27,607 um² (derivative) | 27,606 um² | 27,606 um² | 27,606 um² | 27,606 um² | 27,606 um² | 27,606 um² | sign-off `goals` |
| clean layout, M1 to M7 signal | no router marker; DRC clean outside the stock rules; LVS pass | the same | the same | **5 router markers and 10 DRC markers (M6.S.1)**; LVS pass | no router marker; DRC clean; LVS pass | no router marker; DRC clean; LVS pass | sign-off `routing`, `drc`, `lvs` |
| clock pin slew at TT 60 ps | 39.7 ps | 39.7 ps | 35.7 ps | 39.6 ps | 38.9 ps | 39.4 ps | sign-off `clocks` |
| hold buffers under 8% of cell area (derivative) | 7,173, 5.40% | | 9,345, 6.64% | 7,031, 5.30% | 7,087, 5.30% (flow) | 9,326, 6.62% | flow report |
| ECO: cells added or resized on at most 3% of instances | | 1,240 of 67,348, 1.84% | no ECO revision | | 1,205, 1.61% (flow report; own check not run) | no ECO revision | own `eco_changes`, sign-off `frozen` |
| ECO: clock tree, macros and flops unmoved; logic equivalent | | 0 of 12,469 changed | | | sign-off `frozen` and `equiv` pass | | own `eco_changes`, sign-off `frozen`, `equiv` |
| coverage, mutants | 100% lines and branches; 28 of 30, 20 of 20 in control | the same RTL | the same | the same | the same RTL | the same | sign-off `coverage`, `mutants` |
| gate-level simulation | synthesized and final netlists pass | final netlist passes | both pass | **final netlist misses a directed case of the table test** (open, `tb/pending`) | **the same** | **the same** | sign-off `gatesim` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | FAIL: gatesim, routing, drc | FAIL: gatesim, electrical | FAIL: gatesim | `signoff run` |

Release 1.2 is run S: one uninterrupted `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of commit `6dc8144` with an empty `build/`, at 8 threads
for the base and the production ECO and 6 for the derivative, which built
all three configurations to GDS, ran their three sign-offs (SIGNOFF PASS,
27, 28 and 27 checks pass), every own check and the views of all three
(`runs/release_1_2.rst`). Its further figures: outline 207.36 x 129.60 um
(derivative 129.60 x 207.36 um) at 53.1% (production 53.4%, derivative
55.4%), SLVT 3.5% / 4.1% / 2.3% of cells against 35%, the production ECO's
hold buffers 6.27% of cell area. Run V's own checks: the base's scan shift
on the final netlist, four-state check and gated macro clocks passed; the
session ended during the base's clock-tree check. The base's clock tree and
floorplan and the derivative's clock tree (macro lead at FF 52.8 to
81.7 ps against the floor of 47), floorplan and scan shift were then run on
run V's build and pass; the production revision's own checks and the views
were not run on it (`runs/macro_check_derate.rst`, Own checks).

Own checks at release 1.2, each run by run S's `make signoff` on its own
build: on the base, scan shift on the final netlist, the four-state check,
the gated macro clocks, the clock tree on sign-off's extraction (macro lead
130.0 to 151.6 ps at SS and 76.9 to 91.8 ps at FF, tree slew 80.9 ps at SS)
and the floorplan pass; on the production revision, the ECO's changed and
fixed cells, its buffer share, the floorplan and scan shift pass; on the
derivative, scan shift on the final netlist, the clock tree (macro lead
82.8 to 124.4 ps at SS, 51.7 to 81.2 ps at FF, window 80 to 160 and at
least 42, a floor that the head raises to 47 with the derated macro hold; tree slew 80.0 ps at SS against 90) and the floorplan (outline,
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

After release 1.2, two constraint items were found weaker than the
constraints' own comments: the SRAM macros' 10% derate reached their delay
arcs but not their setup and hold checks, and `scan_en` was held by case
analysis in both modes, so its shift budget timed nothing. Both are mended
in the constraints that all three configurations read
(`constraints/cic_common.sdc`): `-cell_check` derates of 1.10, late and
early, beside the delay derate, so that every macro input is checked
against 55 ps of setup and hold; and the shift mode leaves `scan_en` free,
with its input delay against `clk` and `ring_clk`. The flow drops only the
setup check from `scan_en` and repairs its hold; the derivative's macro
clock lead floor at FF is 47 ps (55 + 10 + 8 - 26.6). Run V's sign-off
reports show the derate on a macro pin (library setup time 55.0 ps) and
the `scan_en` paths in the shift mode (`runs/macro_check_derate.rst`);
`scripts/macro_slack.tcl` prints the worst slack into and out of the macros
at a corner. Run V met setup and hold in all three configurations with
them. Its three failures have these answers in the head:

1. Gate-level simulation, the table test on all three final netlists: the
   bench seeds one random stream, which Verilator shares among its
   processes, so the netlist's event order moves the stimulus; the stream
   of the final netlists at the default seed never builds the directed
   case "two messages dropped on a full queue, one as ready met the push".
   No output differed from the reference model, sign-off's `equiv` proves
   the final netlists' next states equal to the synthesized one, the same
   final netlist passes the test at seeds 2 to 7, and the RTL misses
   another directed case of the test at seed 2. The item is listed in
   `tb/pending`. Open: it cannot be closed by a change of the design.
2. The base's M6 markers beside the supply stacks' off-grid pads: the
   clean-up route (`flow/route_clean.tcl`) now cuts the stack whose M6 pad
   a marker names back to its V8 cut and routes again before any full
   reroute; on run V's repaired database (run W) the second route then
   ended with no marker, and sign-off's routing, DRC, LVS and drop checks
   pass.
3. Production slew: the production ECO runs a second pass at a wire scale
   of 3 (`flow/prod.mk`); on run V's result (run W) sign-off's electrical
   check passes, worst 81.9 ps at SS.

Open:

- Release 1.3: one clean `make signoff SIGNOFF_ARGS=--record` of the head
  is still to run. Run W's sign-offs also fail the record check, since
  `runs/signoff.csv` is release 1.2's and the shift mode now times
  `scan_en` (60,470 timed endpoints against 49,364, 22,564 excepted
  against 352); the clean run writes the record again. Until then the head
  has no signed-off build, and the gate-level item keeps the verdict at
  SIGNOFF OPEN at best, so `--release` cannot pass while it stands.
- `scan_en` reaches its farthest SE pin through a chain of 45 buffers that
  repair built for slew (2.13 ns at SS in run V), not through a balanced
  tree; its 4,000 ps budget leaves 3.7 ns, so it stands.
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
1.2 figure above comes from run S. Commits after it change the constraints
(the macros' check derate and `scan_en` timing), the derivative's clock
check floor, the clean-up route and the production ECO's passes, so the
head is not release 1.2; releases 1.2, 1.1 and 1.0 stay buildable from
their commits. Between `d105c0a` and `6dc8144` the base's stages changed in
content only in the tall outline's branches and in the timing ECO's list
of port registers.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking top-level testbench and its reference model (the specification's); `tb/pending` lists the bench's items that stay open; `model/murphi/` the protocol models |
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
