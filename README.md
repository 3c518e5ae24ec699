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
Yosys and OpenROAD Tcl flow, in two revisions: the base, and the production
revision, an ECO on the routed base for 10 ps of hold uncertainty and 90 ps
of maximum transition.

![routed layout](runs/closure.png)

The base's final database of run N (207.36 x 129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`
on run N's build:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows; the message
queue stands under its pins at the south edge. The pass-through's flops
stand in two columns at the strips' inner edges, each bit at its pins'
height.

## Targets and results

Release 1.1 is run N (`runs/power.rst`): one uninterrupted `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit `d105c0a` with an empty
`build/`, which built both revisions from RTL to GDS, ran both sign-offs,
every own check and the views. Both sign-offs ended in **SIGNOFF PASS**
(27 checks pass in the base, 28 in the production revision; the lock check
has nothing to compare in a clone outside the project's folder), and every
own check passed. Release 1.0's figures are run L's.

| target (specification, and the power targets for this block) | release 1.0 (run L, `ea94325`) | release 1.1 (run N, `d105c0a`), base | release 1.1, production | where |
| --- | --- | --- | --- | --- |
| power of the sustained workload at TT: total at most 110.0 mW, logic at most 41.5 mW | 115.6 mW, logic 47.2 mW (production 115.8, 47.4) | 109.4 mW, logic 41.0 mW (-13.2%) | 109.5 mW, logic 41.1 mW (-13.3%) | sign-off `power` |
| leakage at SS, standard cells | 1.39 mW (production 1.42) | 0.46 mW | 0.47 mW | own `leakage_ss.tcl` |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +11.2 ps | +13.9 ps at SS, +178.3 at TT, +230.3 at FF | +13.9 ps at SS | sign-off `slack` |
| hold at FF (uncertainty 5 ps base, 10 ps production) | +7.4 / +0.9 ps | +4.1 ps, both modes | +3.0 ps, both modes | sign-off `slack` |
| maximum transition (120 ps base, 90 ps production) | worst 92.1 / 84.7 ps at SS | worst 95.8 ps at SS | worst 89.4 ps at SS | sign-off `electrical` |
| registers at ports within 5% of the period (47.05 ps) of the mean clock arrival | met | 45.8 ps at SS, none of 1,743 over | 45.8 ps, none over | sign-off `clocks` |
| static IR drop 3% per rail | 1.96% | 1.95% | 1.95% | sign-off `ir` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | 984, 8 | the same RTL | sign-off `bench` |
| about 50,000 cells | 69,416 placed | 45,981 logic cells at synthesis; 67,449 placed, 638 of them spares | 67,695 placed | sign-off `size`, `placement` |
| rectangle 1.6:1, 53% utilization | 207.36 x 129.60 um, 54.5% | the same core, 53.1% | 53.2% | sign-off `placement` |
| clean layout, M1 to M7 signal | clean, LVS pass | no router marker; DRC clean outside the stock rules; LVS pass | the same | sign-off `routing`, `drc`, `lvs` |
| clock pin slew at TT 60 ps | 35.4 ps | 41.3 ps | 41.3 ps | sign-off `clocks` |
| ECO: cells added or resized on at most 3% of instances | 1.72% | | 336 of 67,462 (246 added, 90 resized), 0.50% | own `eco_changes`, sign-off `frozen` |
| ECO: hold buffers under 8% of cell area | 4.88% | 7,276 hold buffers, 5.48% (flow) | 5.69%: 7,312 hold buffers and 210 other buffers that the ECO added | own `eco_hold` |
| ECO: clock tree, macros and flops unmoved; logic equivalent | met | | 0 of 12,469 changed; equivalent | own `eco_changes`, sign-off `frozen`, `equiv` |
| coverage, mutants | 100%, 28 of 30 and 20 of 20 | 100% lines and branches; 28 of 30, 20 of 20 in control | the same RTL | sign-off `coverage`, `mutants` |
| gate-level simulation | pass | synthesized and final netlists pass | final netlist passes | sign-off `gatesim` |

Run N's own checks: scan shift on both final netlists, the four-state
check, the gated macro clocks, the clock tree (macro lead 132.0 to 152.9 ps
at SS and 78.7 to 92.8 ps at FF, tree slew 81.2 ps at SS), the floorplan on
both revisions, the ECO's changed and fixed cells and its buffer share
pass. Both revisions' hand-off views were written and read back (the views
check passes). The thinnest margins of release 1.1 are the production
revision's worst slew (89.4 ps against 90 ps), the port skew (45.8 ps
against 47.05 ps) and the production hold (+3.0 ps at FF). The slew is a
weakness of the production ECO: that flight read 84.1 ps in the base, under
the ECO's selection bound of 86.4 ps, and the new wires of the flight beside
it, which the ECO buffered, raised it by 5.3 ps. A bound of 7% would have
taken it; that change has not been built (`runs/power.rst`).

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
self-checking bench, constraints for both modes and both revisions, the flow
from RTL to GDS (synthesis, floorplan with the outline frozen at 207.36 x
129.60 um, power grid, placement with the pass-through placed by script,
spare-cell groups and scan stitching, clock trees with a gated early macro
branch, global routing with two slew repairs, decaps, detailed routing,
repair on extracted parasitics, a timing ECO by flavour swaps with power
recovery, fill, GDS), the production ECO stage with its own sign-off
configuration, `[frozen]` table and limit checks, the hand-off views of both
revisions with a read-back check, `make signoff` for both revisions, CI
(`make ci`), and the power recovery of release 1.1. Nothing is open:
`signoff/pending` is gone, since nothing fails.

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
8,175 flops with 100 ps of room from LVT to RVT. The production ECO repairs
only the nets within 4% of its slew limit and aims for 3 ps of hold, which
brought its cells from 2,159 (run M, over the 3% budget) to 336. The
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
sign-off's power figure.

Rebuilds: a clean rebuild of release 1.0's commit `ea94325` gave run K's
figures in one try and run L's in another (base setup +10.9 against +11.2 ps,
hold +7.3 against +7.4 ps, 69,369 against 69,416 cells placed; production
hold +2.1 against +0.9 ps, 1,240 against 1,193 instances touched). Both
builds are the same through the placement netlist (`1_synth.v`,
`2_floorplan.v` and `4_place.v` are byte for byte equal); they part at the
end of placement, where `optimize_mirroring` flipped two cells differently
(`load_slew5612` and `u_pass_through.east_stage[361]`, 24,506 against 24,507
mirrored cells), and routing and the ECO followed from there. Release 1.1
has been built once (run N).

Weakness of the bench: two of sign-off's 30 drawn mutants survive (a
register bank's clock-gate test enable, and a pipeline flag's reset value
in the flow table). Read from the RTL, neither changes an output; both
stay listed, with the reasoning, in `doc/plan.rst` (Mutants that no bench
catches).

CI dry runs with an empty `HOME` passed 8 of 8 at `42532fd`, `1102b27`,
`ff60f6f`, `9776a93`, `ea94325`, `a81cf3b`, `e6c163d` and `d105c0a`.

## Releases

Only the branch `main` is kept, so a release is named by its commit.

| release | commit | build | what `signoff run ... --release` gave |
| --- | --- | --- | --- |
| 1.1 | `d105c0a` | run N | SIGNOFF PASS on both configurations (29 and 30 checks pass, the lock and record checks among them), run from the project folder on run N's build |
| 1.0 | `ea94325` | run L | SIGNOFF PASS on both configurations (28 and 29 checks pass) |

Every run N figure above comes from run N's build at `d105c0a`. Later
commits change only the records and documents. Release 1.0 stays buildable
from its commit.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking top-level testbench and its reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, for the base (`cic_*`) and the production revision (`cic_eco_*`) |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk`, `flow/backend.mk`, `flow/prod.mk` (production ECO) and `flow/views.mk` |
| `signoff/` | sign-off configurations of both revisions, their shared project file, the specification's locked limits, and open items in `signoff/pending` while there are any |
| `scripts/`, `tests/` | our own checks (floorplan, four-state, gated macro clocks, scan shift, clock tree, ECO limits, views) and their bad-input cases; analysis scripts (`power_breakdown.tcl`, `leakage_ss.tcl`, `ir_path.py`, `headroom.tcl`) |
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed EDA tools (Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout) with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the machine's sign-off command `signoff`,
which judges the design. Only `SIGNOFF PASS` from `signoff run
signoff/cic.toml` and `signoff run signoff/cic_eco.toml` is a sign-off.
`make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants on the RTL, the four-state check, the flow through placement, sign-off's early checks and the floorplan check with its self-test |
| `make bench` | lock, design and bench checks (`signoff run --only`) |
| `make place` | synthesis, floorplan, power grid and placement into `build/cic/` |
| `make signoff` | both revisions from a clean checkout to GDS, both sign-offs, our own checks and the views |
| `make prod` | the production ECO on the base's final database, to GDS (`build/cic_eco/`) |
| `make views`, `make views-check` | hand-off views of both revisions, and their read-back check |
| `make power-breakdown` | power by unit and cell class, and leakage at SS, of both revisions after `make signoff` |
| `make gating`, `make prod-limits` | the gated-clock check, and the production ECO's limits against the base (each has a `-selftest`) |
| `make model` | the Murphi models (outside CI, about 11 minutes) |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
