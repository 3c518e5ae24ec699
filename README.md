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

The base's final database of run L (207.36 x 129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`
on run L's build:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows; the message
queue stands under its pins at the south edge.

## Targets and results

Figures are from run L (`runs/closure.rst`): one uninterrupted `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit `ea94325` with an
empty `build/`, which built both revisions from RTL to GDS, ran both
sign-offs, every own check and the views. The base ended in **SIGNOFF
PASS** (27 checks pass, the rest have nothing to judge) and the production
revision in **SIGNOFF PASS** (28 pass). `signoff/pending` is gone.

| target (specification) | base revision | production revision | where |
| --- | --- | --- | --- |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +11.2 ps at SS, output budgets included; +212.0 ps at TT, +245.7 ps at FF | +11.4 ps at SS | sign-off `slack` |
| hold at FF (uncertainty 5 ps base, 10 ps production) | +7.4 ps at FF, both modes | +0.9 ps at FF, both modes | sign-off `slack` |
| maximum transition (120 ps base, 90 ps production) | no pin over 120 ps; worst 92.1 ps at SS, 89.5 ps at TT, 91.0 ps at FF | no pin over 90 ps; worst 84.7 ps at SS, 76.0 ps at TT, 76.7 ps at FF | sign-off `electrical` |
| static IR drop 3% per rail | VDD 1.29% at the gradient store, VSS 1.96% at a sketch bank | the base's grid (1.96%) | sign-off `ir` |
| power of the sustained workload | 115.6 mW at TT (68.4 mW in the macros) | 115.8 mW | sign-off `power` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | the same RTL | sign-off `bench` |
| about 50,000 cells | 45,939 logic cells (48,099 with buffers) at synthesis; 69,416 placed | 70,442 placed | sign-off `size`, `placement` |
| rectangle 1.6:1, 53% utilization | core 207.36 x 129.60 um (frozen), 54.5% | 54.8% | sign-off `placement`, own floorplan check |
| clean layout, M1 to M7 signal | no router marker; DRC clean outside the stock rules; LVS pass | the same | sign-off `routing`, `drc`, `lvs` |
| macro clock lead 80 to 160 ps at SS, 40 ps at FF; tree slew 90 ps at SS | 106.7 to 126.4 ps at SS, 72.7 to 85.8 ps at FF; tree slew 72.4 ps at SS | tree unmoved | own clock check |
| clock pin slew at TT 60 ps | 35.4 ps (own check 37.6 ps, at a macro write clock; run J: 61.2 ps) | 35.4 ps | sign-off `clocks`, own clock check |
| ECO: cells added or resized on at most 3% of instances | | 1,193 of 69,429 (1,026 added, 167 resized, none removed), 1.72% | own `eco_changes` |
| ECO: hold buffers under 8% of cell area | 5,551 hold buffers, 4.03% | 4.88%: 5,555 hold buffers and the 1,022 other buffers and delay cells that the ECO added | own `eco_hold` |
| ECO: clock tree, macros and flops unmoved | | 0 of 13,030 changed; no base cell moved | own `eco_changes`, sign-off `frozen` |
| ECO: logic equivalent to the base | | equivalent (scan_en = 0) | sign-off `equiv`, `frozen` |
| coverage, mutants | 100% lines and branches; 28 of 30 mutants, 20 of 20 in control | the same | sign-off `coverage`, `mutants` |
| gate-level simulation | synthesized and final netlists pass | final netlist passes | sign-off `gatesim` |

## Status

The RTL was frozen at commit `1dda66e`. One change came since, with its
reason from a report: each SRAM port's clock is gated by its enable
(`011035c`), because run G's power report gave the macros 96.6 of 143.4 mW,
all of it clock-pin energy on free-running clocks. It was reviewed
(`doc/design_review.rst`, Gated macro clocks) and has its own check
(`make gating`).

Closed: the specification (`doc/interface.rst`), the plan and the design
review, the protocol models, the reference model, the RTL at full size, the
self-checking bench, constraints for both modes and both revisions, the flow
from RTL to GDS (synthesis, floorplan with the outline frozen at 207.36 x
129.60 um, power grid, placement with scan stitching, clock trees with a
gated early macro branch, global routing with two slew repairs, detailed
routing, repair on extracted parasitics, a timing ECO by flavour swaps,
fill, GDS), the production ECO stage with its own sign-off
configuration, `[frozen]` table and limit checks, the hand-off views of both
revisions with a read-back check, `make signoff` for both revisions, and CI
(`make ci`).

Since run I, the grid has more cuts at the macros: an array of V8 cuts at
every crossing of a macro's M8 strap with an M9 strap, and a stack every
1.08 um along the gradient store's supply bars (`flow/macro_stacks.tcl`).
The production ECO keeps every base cell in place, repairs only nets over
the target on extracted parasitics, and routes the cleared nets with a
plain global route. Run J's router markers in the message queue by the
south edge came from the queue's placement regions, which left its read
multiplexer and output inverters outside both regions, at their sides; the
regions now take them (`flow/place.tcl`). Its one clock pin over 60 ps at
TT hung on a leaf 90 um away; a register far from its clock buffer now
moves to a nearer one of the same tree or gets its own (`flow/cts.tcl`).
The global-route repair ends with a setup round, and the repair on
extracted parasitics removes no buffer (run K's first attempt stopped there
on GRT-0703).

The production ECO makes one pass with its wire estimate doubled
(`PROD_WIRE_SCALES = 2` in `flow/prod.mk`): at a scale of 1 it left six
clock-gate test-enable pins on one scan_en branch at up to 91.3 ps, a net
that the placement estimate read at 39 ps against 91.6 ps extracted.

Closed: both revisions are signed off in run L, one uninterrupted `make
signoff` in a fresh clone at `ea94325` (SIGNOFF PASS for `signoff/cic.toml`
and `signoff/cic_eco.toml`), with the drop, maximum transition, routing,
drc, lvs and clock slew met, every own check passing and both revisions'
views written and read back. `signoff/pending` is gone.

Open: none of the specification's targets. The thinnest margin is the
production revision's hold, +0.9 ps at FF with 10 ps of uncertainty. Run L
did not repeat run K to the last digit: placement differed in the last
place, and routing and the ECO followed (`runs/closure.rst`, Run L).

Weakness of the bench: two of sign-off's 30 drawn mutants survive (a
register bank's clock-gate test enable, and a pipeline flag's reset value
in the flow table). Read from the RTL, neither changes an output; both
stay listed, with the reasoning, in `doc/plan.rst` (Mutants that no bench
catches).

CI dry runs with an empty `HOME` passed 8 of 8 at `42532fd`, `1102b27`,
`ff60f6f`, `9776a93`, `ea94325` and `a81cf3b`.

## Release

Release 1.0 is run L's build at commit `ea94325` (tag `v1.0`): `signoff run
signoff/cic.toml --release` and `signoff run signoff/cic_eco.toml --release`
on it both end in **SIGNOFF PASS** (28 and 29 checks pass, the record
check against the `runs/signoff.csv` that run L wrote among them). Every
figure in the table comes from that build and commit; later commits change
only records and documents. It replaces the release first named on run K's
build at `4586c5f`, which was brought forward three times rather than built
once.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking top-level testbench and its reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, for the base (`cic_*`) and the production revision (`cic_eco_*`) |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk`, `flow/backend.mk`, `flow/prod.mk` (production ECO) and `flow/views.mk` |
| `signoff/` | sign-off configurations of both revisions, their shared project file, the specification's locked limits, open items in `signoff/pending` |
| `scripts/`, `tests/` | our own checks (floorplan, four-state, gated macro clocks, scan shift, clock tree, ECO limits, views) and their bad-input cases; analysis scripts (`ir_path.py`, `headroom.tcl`) |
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
| `make gating`, `make prod-limits` | the gated-clock check, and the production ECO's limits against the base (each has a `-selftest`) |
| `make model` | the Murphi models (outside CI, about 11 minutes) |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
