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

![placed layout](runs/place.png)

The placed five-row design (207 x 130 um core), made by `make layout-picture`:
macros dark grey, flops coloured by unit (sketch blue, gradient monitor green,
table red, message queue orange, descriptor pipe purple, pass-through brown,
registers pink), other logic light grey.

## Targets and results

Figures are from commit `96e82a0` (five sketch rows) unless a row says
otherwise. The design is **not signed off**: the clock tree, routing and the
whole sign-off run have not yet been run on the five-row design.

| target (specification) | measured | where |
| --- | --- | --- |
| core clock 941 ps at SS, OCV 5%, setup uncertainty 28 ps | WNS +92.8 ps, TNS 0 after placement (ideal clocks, placement parasitics) | `runs/place_five_rows.rst` |
| hold uncertainty 5 ps, at FF too | not yet timed | |
| maximum transition 120 ps | 56 pins over by at most 6.6 ps after placement | `runs/place_five_rows.rst` |
| throughput at least 981 per 1,000 cycles | 984 | bench run `workload` |
| latency at most 8 cycles | 8 | bench run `workload` |
| about 50,000 cells | 45,851 logic cells at synthesis (47,999 with buffers), 63,144 placed with taps and repair | sign-off size check; `runs/place_five_rows.rst` |
| rectangle 1.6:1 | 207.36 x 129.60 um core | `runs/place_five_rows.rst` |
| 53% utilization | 49.8% after placement (the tree and repair add to it) | `runs/place_five_rows.rst` |
| SLVT at most 35% of cells | 22.0% after placement | `runs/place_five_rows.rst` |
| signal routing M1 to M7, supply M8 and M9 | global route on M2 to M7 with no overflow | `runs/place_five_rows.rst` |
| static IR drop 3% per rail | not yet run | |
| coverage 90% of lines and branches | 100% and 100% | `make coverage` |
| mutants 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (commit `062d52f`) | `make mutants` |
| scan: 16 chains, shift at 100 MHz | 16 chains, 10,115 flops shift correctly (four-row placed netlist) | `runs/scan_shift_place.rst` |

## Status

Closed: the specification (`doc/interface.rst`), the plan and the design
review, the protocol models, the reference model, the RTL of every unit at full
size, the self-checking bench (twelve runs), constraints for both modes, and
the flow through placement with its floorplan and scan checks, all run by
`make ci`.

Open:
- the clock tree, routing, GDS and the whole sign-off run in both modes
  (`make signoff`); the back-end scripts in `flow/` were brought up on a
  four-row database (`runs/cts_four_rows.rst`, `runs/route_four_rows.rst`),
  and the five-row design has not been through them;
- the hand-off views (LEF, Liberty, SPEF) and the production ECO revision;
- RTL freeze, which follows the first full sign-off run.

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
| `make model` | the Murphi models (outside CI, about 11 minutes) |

`build/` is not part of the repository; every result is rebuilt from the
committed files.
