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

The base's final database of run I (207.36 x 129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows.

## Targets and results

Figures are from run I (`runs/closure.rst`): `make signoff` in a fresh clone
of commit `42532fd` with an empty `build/`, uninterrupted, from synthesis
through both revisions' GDS, both sign-offs and our own checks. While it ran,
the clone's `signoff/pending` and run records were brought up to later
commits; no flow input changed. Neither revision is signed off. The base
ended in **SIGNOFF OPEN** (25 checks pass; ir and electrical are open and
listed). The production revision ended in **SIGNOFF FAIL**: ir and
electrical open, and `frozen` (placement) and `clocks` (one pin's slew at TT)
failed; both are listed in `signoff/pending` since, and the production
sign-off run again on run I's databases with that list ended in SIGNOFF OPEN
(25 pass; frozen, ir, clocks and electrical open). Every one of our own
checks passed: scan shift and the floorplan on both revisions, the
four-state check, the gated macro clocks, the clock tree, the ECO's limits,
and the read-back of both revisions' views.

| target (specification) | base revision | production revision | where |
| --- | --- | --- | --- |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +12.9 ps at SS, output budgets included; met at TT and FF | +13.8 ps at SS | sign-off `slack` |
| hold at FF (uncertainty 5 ps base, 10 ps production) | +5.7 ps at FF, both modes | +0.8 ps at FF, both modes | sign-off `slack` |
| maximum transition (120 ps base, 90 ps production) | 7 pins over at SS (worst 133 ps), none at TT or FF; run J: none | 157 pins over at SS, 52 at TT, 29 at FF; run J: 73, 41, 24 | sign-off `electrical` |
| static IR drop 3% per rail | VDD 3.00% (met), VSS 3.36%, both at the gradient store; other macros under 2.4%, cells under 1.4%. Run J, with the macro stacks and V8 arrays: VDD 1.29%, VSS 1.96% (met) | the base's grid | sign-off `ir` |
| power of the sustained workload | 115.8 mW at TT (68.4 mW in the macros), from 143.4 mW in run G | 115.9 mW | sign-off `power` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | the same RTL | sign-off `bench` |
| about 50,000 cells | 45,939 logic cells (48,099 with buffers) at synthesis; 70,696 placed | 71,600 placed | sign-off `size`, `placement` |
| rectangle 1.6:1, 53% utilization | core 207.36 x 129.60 um (frozen), 54.8% | 55.1% | sign-off `placement`, own floorplan check |
| clean layout, M1 to M7 signal | no router marker; DRC clean outside the stock rules; LVS pass; run J: 332 router markers at the south edge, drc and lvs fail there | the same; run J: 102 markers | sign-off `routing`, `drc`, `lvs` |
| macro clock lead 80 to 160 ps at SS, 40 ps at FF; tree slew 90 ps at SS | 110.3 to 130.8 ps at SS, 75.1 to 88.8 ps at FF; tree slew 71.5 ps at SS | tree unmoved | own clock check |
| clock pin slew at TT 60 ps | 58.2 ps; run J: 61.2 ps at one leaf | 60.4 ps at one pin; run J: 61.1 ps at the base's worst leaf | sign-off `clocks` |
| ECO: cells added or resized on at most 3% of instances | | 1,006 of 70,709 (904 added, 102 resized), 1.42% | own `eco_changes` |
| ECO: hold buffers under 8% of cell area | 5,644 hold buffers, 4.06% | 4.80%: 5,659 hold buffers and every other buffer or delay cell that the ECO added (889) | own `eco_hold` |
| ECO: clock tree, macros and flops unmoved | | 0 of 12,997 changed; but 55 resized logic cells moved, which sign-off's frozen placement refuses; run J: no base cell moved (sign-off `frozen` placement met) | own `eco_changes`, sign-off `frozen` |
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
(`make ci`; dry runs with an empty `HOME` at `42532fd`, `1102b27` and
`ff60f6f` passed 8 of 8).

Since run I, the grid has more cuts at the macros: an array of V8 cuts at
every crossing of a macro's M8 strap with an M9 strap, and a stack every
1.08 um along the gradient store's supply bars (`flow/macro_stacks.tcl`).
The production ECO now keeps every base cell in place, repairs only nets
over the target on extracted parasitics, and routes the cleared nets with a
plain global route. Run J (`runs/closure.rst`) is a full `make signoff` of
commit `03c7f7e` in a fresh clone, whose route clean-up went on from commit
`2c69455` (no earlier stage's input changed in content). Both sign-offs
ended in **SIGNOFF FAIL**. In the base, the drop (1.29% on VDD, 1.96% on
VSS) and maximum transition (no pin over 120 ps) are met, setup and hold too,
but 332 router markers were left in the message queue by the south edge, so
routing, drc and lvs failed, and one clock leaf read 61.2 ps at TT. In the
production revision no base cell moved and setup (+9.9 ps) and hold
(+1.9 ps at 10 ps) were met in the flow. The verdicts also counted the rows of
`signoff/pending` that run J had met, which are removed since. Our own checks
in run J passed except the clock check, on the same clock pin at TT.

Open, each with its figure in `signoff/pending`:
- routing at the current commit: run J left 332 router markers after the
  full reroute (93 shorts), all in two 10 um windows of the message queue
  by the south edge's output ports, where cells cover 72% of the area and a
  third of them are wire buffers; run I routed the same density clean, so
  the region is at the router's limit and needs less cell area there;
  drc and lvs fail at the same places;
- one clock leaf (`u_desc_pipe.g_stage[6]`) at 61.2 ps at TT in run J
  (limit 60 ps; 58.2 ps in run I);
- maximum transition in the production revision: 73 pins over 90 ps at SS,
  41 at TT and 24 at FF in run J, nearly all in the same crowded region
  (82, 30 and 17 on run I's databases, which have no markers).

## Release

Release 1.0 is not made: it needs SIGNOFF PASS from both configurations and
`signoff run --release` on each, and the items above are open. The figures
in the table are run I's, from commit `42532fd`, unless they name run J.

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
