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

The base's final database of run H (207.36 x 129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/closure.png`:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor
green, table red, message queue orange, descriptor pipe purple,
pass-through brown, registers pink), other logic light grey. The gradient
store is the macro on the west, halfway between two bump rows.

## Targets and results

The base's figures are from run H (`runs/closure.rst`): `make signoff` of
commit `f9fec19` in a copy of the repository, which ended in SIGNOFF FAIL
(ir and electrical open, and the record check failing only because the
power fell from the recorded 143.4 mW). Run G (`runs/grid_eco.rst`, commit
`1d4a41a`) is the last run of record from a fresh clone. The production
revision's figures are from its ECO stage on run G's final database
(`runs/route_repair.rst`), which sign-off has not judged yet. Run I, both
revisions from a fresh clone of `42532fd`, was running when this was
written. Neither revision is signed off.

| target (specification) | base revision (run H) | production revision (ECO on run G's database, flow's figures) | where |
| --- | --- | --- | --- |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +9.8 ps at SS, output budgets included | +6.3 ps at SS (outputs +47.1 ps) | sign-off `slack`; flow |
| hold uncertainty 5 ps (production 10 ps), at FF too | +0.8 ps at FF, both modes | +1.1 ps at FF | sign-off `slack`; flow |
| maximum transition 120 ps (production 90 ps) | 75 pins over at SS, 32 at TT, 24 at FF | 185 pins over 90 ps at SS, 44 at FF | sign-off `electrical`; flow |
| static IR drop 3% per rail | 3.00% VDD, 3.36% VSS, both at the gradient store; every other macro under 2.4%, cells under 1.4% | same grid | sign-off `ir` |
| power of the sustained workload | 115.2 mW at TT (68.4 mW in the macros), from 143.4 mW in run G | | sign-off `power` |
| throughput at least 981 per 1,000 cycles, latency 8 cycles | 984, 8 | same RTL | sign-off `bench` |
| about 50,000 cells | 45,939 logic cells at synthesis; 69,803 placed | | sign-off `size`, `placement` |
| rectangle 1.6:1, 53% utilization | core 207.36 x 129.60 um (frozen), 54.3% | same outline | sign-off `placement`, own floorplan check |
| SLVT at most 35% of cells | 20.7% | | own floorplan check |
| clean layout, M1 to M7 signal | no router marker, DRC clean outside stock rules, LVS pass | router 0 markers | sign-off `routing`, `drc`, `lvs` |
| macro clock lead 80 to 160 ps at SS, 40 ps at FF | 116.3 to 135.7 ps at SS, 78.5 to 91.2 ps at FF | unmoved tree | own clock check |
| clock tree slew 90 ps at SS | 112.2 ps at the macro gates (failed; x5 gates since) | | own clock check |
| ECO: at most 3% of instances, hold buffers under 8% | | 1.76% touched, hold buffers 4.17% | flow; own ECO limit checks |
| coverage, mutants | 100% lines and branches; 28 of 30 mutants, 20 of 20 in control | | sign-off `coverage`, `mutants` |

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
routing, repair on extracted parasitics with a full reroute, a timing ECO by
flavour swaps, fill, GDS), the production ECO stage with its own sign-off
configuration, `[frozen]` table and limit checks, the hand-off views of both
revisions with a read-back check, `make signoff` for both revisions, and CI
(`make ci`; a dry run with an empty `HOME` at `42532fd` passed 8 of 8).

Open, each with its figure in `signoff/pending`:
- static IR drop at the gradient store, 3.00% on VDD and 3.36% on VSS in
  run H, against 3%; half of it lies in the single-cut stacks from its pin
  bars to M9;
- maximum transition in the base (75 pins over 120 ps at SS in run H, left
  by the full reroute after the repair; routing only the changed nets kept
  14 violations on run H's database) and in the production revision (185
  pins over 90 ps at SS);
- a full build with the repair stage that routes only the changed nets and
  its marker clean-up (committed after run I started).

## Release

Release 1.0 is not made: it needs SIGNOFF PASS from both configurations and
`signoff run --release` on each, and the items above are open.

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
