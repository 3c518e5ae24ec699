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
Yosys and OpenROAD Tcl flow.

![routed layout](runs/grid_eco.png)

The final database of run G (207.36 x 129.60 um core), made by
`make layout-picture PICTURE_DB=build/cic/8_final.odb PICTURE_PNG=runs/grid_eco.png`: macros dark grey,
flops coloured by unit (sketch blue, gradient monitor green, table red,
message queue orange, descriptor pipe purple, pass-through brown, registers
pink), other logic light grey. The streamed GDS, with the M8 and M9 straps
over everything, is `runs/grid_eco_gds.png`, drawn by
`flow/backend_layout_png.py` (the script of `make layout-png`).

## Targets and results

Figures are from run G, the run of record in `runs/grid_eco.rst`: `make
signoff` in a fresh clone of commit `1d4a41a` with an empty `build/`,
uninterrupted, from synthesis to GDS, the whole sign-off and our own checks.
The design is **not signed off**: the run ended in SIGNOFF OPEN (25 checks
pass; ir and electrical are open, each on the pending list), and all our
own checks passed.

| target (specification) | measured | where |
| --- | --- | --- |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | +7.8 ps at SS, output budgets included; met at TT and FF | sign-off `slack` |
| hold uncertainty 5 ps, at FF too | +2.1 ps at FF, in both modes; 5,693 hold buffers, 4.16% of the standard-cell area | sign-off `slack` |
| maximum transition 120 ps | 63 pins over at SS (worst 225 ps), 31 at TT, 22 at FF; tree slew 72.1 ps at SS | sign-off `electrical`, own clock check |
| throughput at least 981 per 1,000 cycles | 984 | sign-off `bench`, run `workload` |
| latency at most 8 cycles | 8 | sign-off `bench`, run `workload` |
| about 50,000 cells | 45,851 logic cells (47,999 with buffers) at synthesis; 69,711 placed cells, no fill or taps | sign-off `size`, `placement` |
| rectangle 1.6:1 | core 207.36 x 129.60 um, die 209.52 x 131.76 um | sign-off `placement` |
| 53% utilization | 54.2% of the core (cells 9,988.0 um², macros 4,447.5 um², taps) | sign-off `placement`, own floorplan check |
| SLVT at most 35% of cells | 20.7% of 69,711 cells | own floorplan check |
| signals on M1 to M7, supply on M8 and M9 | no router marker; no open or short; nothing above M7 | sign-off `routing`, own floorplan check |
| clean layout | LVS: pins and ports on their nets (traced; the kit has no LVS deck); DRC: no marker outside the rules that stock blocks break | sign-off `drc`, `lvs` |
| static IR drop 3% per rail | 6.8% (VDD) at the gradient RAM and 3.7% (VSS) at a sketch bank; at most 1.7% at any standard cell | sign-off `ir` |
| power of the sustained workload | 143.4 mW at TT, 96.6 mW of it in the SRAM macros; leakage 1.9 mW | sign-off `power` |
| macro clock lead 80 to 160 ps at SS, 40 ps at FF | 116.9 to 144.6 ps at SS, 72.8 to 90.5 ps at FF, in both modes | own clock check |
| coverage 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| mutants 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants` |
| scan: 16 chains, shift at 100 MHz | 16 chains, every flop shifts through on the final netlist | own scan shift check |
| gate-level simulation, synthesized and final netlists | 24 of 24 | sign-off `gatesim` |


## Status

The RTL is frozen at commit `1dda66e` (`doc/plan.rst`, RTL freeze): a later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. No run since has called for one.

Closed: the specification (`doc/interface.rst`), the plan and the design
review, the protocol models, the reference model, the RTL of every unit at full
size, the self-checking bench, constraints for both modes, the flow from RTL
to GDS (synthesis, floorplan, power grid, placement with scan stitching,
clock trees, global and detailed routing, repair on extracted parasitics
with a full reroute, a timing ECO by flavour swaps, fill, GDS), `make signoff`
with the project's own checks, run uninterrupted from a clean clone at a
single commit (runs E, F and G; G at `1d4a41a` is the run of record), the
flow's own power grid with its bump alignment, the hand-off views
(`make views`), and CI (`make ci`: bench, coverage, mutants, four-state
check, flow through placement and its checks).

Open, each with its figure in `signoff/pending` where sign-off judges it:
- static IR drop at the SRAM macros: 6.8% on VDD at the gradient RAM and
  3.7% on VSS at a sketch bank, against 3%. Sign-off's solver draws a
  macro's whole current at the centres of its pin bars, and the gradient
  RAM has only 20 bars of each net;
- maximum transition: 63 pins over 120 ps at SS, on long wires from the
  message queue's flops and to the cim_data outputs, which need larger
  drivers or buffers rather than the ECO's flavour swaps;
- the production ECO revision.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking top-level testbench and its reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `signoff/` | sign-off configuration, the specification's locked limits, open items in `signoff/pending` |
| `scripts/`, `tests/` | our own checks (floorplan, four-state, scan shift, clock tree) and their bad-input cases |
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed EDA tools (Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout) with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the machine's sign-off command `signoff`,
which judges the design. Only `SIGNOFF PASS` from `signoff run
signoff/cic.toml` is a sign-off. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants on the RTL, the four-state check, the flow through placement, sign-off's early checks and the floorplan check with its self-test |
| `make bench` | lock, design and bench checks (`signoff run --only`) |
| `make place` | synthesis, floorplan, power grid and placement into `build/cic/` |
| `make signoff` | the flow from a clean checkout to GDS, then the whole sign-off and our own checks |
| `make views` | hand-off views from the final database: abstract, a timing model a corner, netlist, SPEF, SDC, pins, scan chains |
| `make eco` | the timing ECO by flavour swaps on the routed database (part of `make signoff`) |
| `make model` | the Murphi models (outside CI, about 11 minutes) |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
