Integration notes
=================

The chip holds sixteen copies of ``cic``, one beside the traffic manager (TM)
of each 800 Gb/s egress pipe. Each copy is one flat hardened block with its
own clock tree, power grid and scan chains, delivered as a hard macro in two
revisions (see Revisions). The core is 207.36 x 129.60 um, with a 1.08 um
margin on each side of the die (209.52 x 131.76 um), and the outline is
frozen. Figures in this document that have no measurement yet are marked
"to be measured".

The behaviour at the ports is defined in the *Interface specification*, and
the reasons for the sizes below are in the *Design plan*. This document
collects what the chip needs to place, clock, reset, supply and time the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 10 12 30

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Outside delay, load
   * - ``clk``
     - in
     - 1
     - north, centre
     -
     - 941 ps period
   * - ``rst_n``
     - in
     - 1
     - north, centre
     - async
     -
   * - ``desc_in_valid``, ``desc_in_data``
     - in
     - 1, 176
     - north
     - ``clk``
     - 380 ps
   * - ``desc_in_ready``
     - out
     - 1
     - north
     - ``clk``
     - 420 ps, 5 fF
   * - ``depth_valid``, ``depth_data``
     - in
     - 1, 64
     - north
     - ``clk``
     - 380 ps
   * - ``depth_ready``
     - out
     - 1
     - north
     - ``clk``
     - 420 ps, 5 fF
   * - ``desc_out_valid``, ``desc_out_data``
     - out
     - 1, 184
     - south
     - ``clk``
     - 420 ps, 5 fF
   * - ``cim_valid``, ``cim_data``
     - out
     - 1, 144
     - south
     - ``clk``
     - 500 ps, 10 fF
   * - ``cim_ready``
     - in
     - 1
     - south
     - ``clk``
     - 500 ps
   * - ``pause_xoff``
     - out
     - 16
     - south
     - ``clk``
     - 500 ps, 10 fF
   * - ``pass_in``
     - in
     - 576
     - west
     - ``clk``
     - 470 ps
   * - ``pass_out``
     - out
     - 576
     - east
     - ``clk``
     - 470 ps, 5 fF
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - west
     - async
     - 4.0 ns period
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - west
     - ``ring_clk``
     - 1,600 ps (40%)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - east
     - ``ring_clk``
     - 1,600 ps (40%), 5 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - south
     -
     - 4,000 ps in shift (40% of 10 ns)

The outside delay is the chip's share of the cycle. An input may arrive up to
that long after the clock edge, and an output leaves the receiver that much of
the cycle for its wire and setup. Budgets count from the mean clock arrival at the block's
registers, and the block's Liberty view carries its insertion delay, so the
chip balances its tree to the block's ``clk`` pin with that delay taken into
account. Minimum delays are 0, because hold is checked against a neighbour
that launches on the same edge. Every input is modelled as driven by
BUFx2_ASAP7_75t_R, and outputs drive 5 fF (messages and pause 10 fF, since
the frame generator sits across the die). The shift mode holds every port,
functional ones included, to 40% of the 10 ns shift period.

Every output comes straight from a flop, and every input except ``cim_ready``
goes straight into one. ``cim_ready`` selects the next state of the message
queue's output register within its cycle, so no path runs from a block input to
a block output within one cycle. A frame generator that holds ``cim_ready`` high takes one
message per cycle. ``desc_out_valid`` has no ready, since the TM reserves the
slot eight cycles after it hands a descriptor over.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port timing
     - Base
     - Production
   * - worst input setup slack at SS
     - to be measured
     - to be measured
   * - worst output setup slack at SS
     - to be measured
     - to be measured
   * - worst port hold slack at FF
     - to be measured
     - to be measured
   * - ``clk`` insertion delay, SS and FF
     - to be measured
     - unchanged from base
   * - ``ring_clk`` insertion delay, SS and FF
     - to be measured
     - unchanged from base

Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two cycles of ``clk``, with no
other logic and no reset. A core reset does not stop it. The two stages belong
to the block's timing, and the neighbours see an ordinary registered
interface. Of each cycle, 470 ps on either side is the neighbour's, and the
block keeps the other 471 ps, less 28 ps of uncertainty, for the path from
``pass_in`` to stage 1 and from stage 2 to ``pass_out``. The flight between
the two stages has a whole cycle to itself. The neighbours count the two
cycles of latency in their own pipeline.

Bit i of ``pass_in`` and bit i of ``pass_out`` stand at the same y on the west
and east edges, so the bus crosses in straight wires. The neighbours place
their pins in the same order, so that the wires between abutted blocks are
straight too. The pin order that we write from the final layout (port, bit,
edge, layer and position) is handed over with the views.

In shift mode the pass-through flops are part of the scan chains, so
``pass_out`` toggles with scan data during test, and the east neighbour must
ignore it then.

Clocks
------

``clk`` (1.0625 GHz) enters at the centre of the north edge and ``ring_clk``
(250 MHz) on the west edge. The two are asynchronous, and every crossing
between them is inside the block. The block's tree is built and balanced
inside the block, and its macros run on an early branch of their own, so the
chip sees one clock pin per domain with a single insertion delay.

Both clocks run at 10 ns in shift mode.

The block's constraints drive every input, ``clk`` and ``ring_clk`` among
them, with a BUFx2_ASAP7_75t_R, as the specification's limits require. The
hand-off timing models are written without any driver, so the chip times
the clock pins with the transition that its own clock network delivers.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active low. Each
passes three flops in its own domain, so the chip needs no synchronizer of its
own. They may be asserted and released in any order relative to each other,
and each needs only its own clock.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - ``rst_n``
     - ``ring_rst_n``
   * - minimum length low
     - 12 ``clk`` cycles, so that the station takes the response of an
       acknowledge that the reset cut before the core can answer the request
       again
     - 8 ``ring_clk`` cycles
   * - ports closed
     - ``desc_in_ready`` and ``depth_ready`` low by the fourth ``clk`` edge
       after the fall, and transfers taken before then are discarded
     - ``ring_out_valid`` low during reset and for 3 ``ring_clk`` cycles after
   * - outputs
     - ``desc_out_valid``, ``cim_valid`` and every ``pause_xoff`` bit low from
       the edge at which the reset acts
     - ``ring_out_*`` idle
   * - ready again
     - at most 300 ``clk`` cycles after ``rst_n`` rises (synchronizer and a
       256-cycle initialisation)
     - 3 ``ring_clk`` cycles after release
   * - lost
     - descriptors and messages in flight, the flow table, the counters, the
       queue state and the configuration
     - the frames inside the station, while the core keeps its
       configuration

A core reset alone clears the flow table. An isolated flow whose frames are
still in its isolation queue would then miss, and its next frame would go to
the original queue ahead of them. So before it asserts ``rst_n`` alone, the TM
must stop enqueuing to this pipe, and it must keep enqueue stopped until every
isolation queue of the pipe has drained. The reset may end before that, but the
TM hands the block no descriptor until the queues are empty. The block cannot
check this rule, so the chip's reset sequence must hold it.

After a core reset, ``pause_xoff`` stays low until a depth update sets it, so
any XOFF that was in force is released, and the configuration returns to its
reset values with ``CTRL.ENABLE`` at 0. Software reloads it over the ring
before it enables isolation again.

The ring keeps forwarding frames while the core is in reset or initialising,
and the station answers a request for itself with status 1 (not ready) until
the core is ready. A ring reset alone loses the frames inside the station,
breaking the ring for frames that were passing through it, and an access that
was in progress is performed at most once and not answered. The ring master
therefore needs a time-out and a retry, and reads back a write whose response
did not come.

Traffic manager contract
------------------------

The block keeps a flow's frames in order only together with the TM. The TM
must keep the following rules, which the protocol models assume:

- a descriptor returned with the marker is enqueued in the isolation queue at
  once, counted in its depth like any frame, and is held at the queue's head
  until every earlier frame of its flow has left the flow's original queue;
- ``RETIRE_DELAY`` is programmed to at least the TM's enqueue latency (to the
  first depth sample that counts a frame) plus its depth-update latency;
- before a core reset alone, enqueue to the pipe stops and stays stopped until
  every isolation queue of the pipe has drained.

Configuration ring
------------------

The stations form a daisy chain: ``ring_out`` of one block feeds ``ring_in``
of the next, from west to east. Each station adds exactly 3 ``ring_clk``
cycles and decrements the hop count of the requests that it forwards. A
request with hop count 0 is for the station that sees it. Frames, status
codes and the register map are in the specification's Configuration ring and
Registers sections.

Scan
----

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, enabled
by ``scan_en``. Chain 15 holds only the ``ring_clk`` domain's flops, and chains
0 to 14 the ``clk`` domain's. Shift runs at up to 100 MHz, with both clocks
driven at 10 ns, and capture is timed by the functional constraints. The
chains invert through the scan flops' QN outputs. The chain list (order and
inversion of every flop in each chain) is handed over with the netlist.
``scan_en`` must be held low in functional operation, and the functional
views are written with it at 0. In the shift mode it is timed against both
clocks, from the port to the SE pin of every scan flop and the test enable of
every clock gate, with the 4,000 ps budget of the port table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Scan figure
     - Value
   * - flops in chains 0 to 14
     - 715 or 716 each (runs G and K)
   * - flops in chain 15
     - 199 (runs G and K)
   * - shift time per load at 100 MHz
     - 7.16 us (716 cycles)

Power
-----

The block's grid has straps on M8 (horizontal) and M9 (vertical). The M9
straps are 1.8 um wide, one of each net every 4.32 um, and they are the
block's supply pins. The grid is designed to be fed from bumps on a 40 um
pitch directly over the block, VDD and VSS alternating, and the block's drop
is signed off with each bump modelled as a 16 um pad of source points on
those straps. The chip places the block so that bump columns fall at
x = 25.1 + 40i um and bump rows at y = 1.6 + 40j um in the block's
coordinates, with VDD where i + j is even. That alignment puts bumps of both
nets near every SRAM macro; the bumps beyond the block's edges are not
counted. The alignment holds for every copy only if the chip's slots
repeat at a multiple of 40 um in both directions (the die is 209.52 x
131.76 um, so for example 240 x 160 um), since a copy placed at the die's
own pitch sees the bump grid move by up to 20 um. A chip that cannot keep
it, or that feeds the M9 straps from its own grid, must run the block's
drop analysis again with its own feed points. The tall derivative has its
own alignment (Tall derivative, below).

Signals route on M1 to M7 and supply on M8 and M9, so the chip routes no
signal over the block.

The drop from a bump to a cell rail is the sum of the chip's drop and the
block's, so the chip's budget must leave room for the block's. The block's
limit is 3% of the supply per rail, measured from the
bump pads down to the cell rails, with 2 mW taken for each of the 13 macros.
Everything ahead of the pads (package, bumps, redistribution and any top-level
grid between a bump and the block's straps) comes on top of the block's drop.
So the chip's own share is its total limit less the block's 3%. If the chip
feeds the block through a top-level grid instead of bumps over it, that grid's
drop also comes out of the chip's share, because the block's sign-off does not
see it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power figure
     - Planned
     - Measured
   * - power in the workload, TT
     - about 50 mW, 22 mW of it in the macros
     - 115.6 mW, 68.4 mW of it in the macros, with the macro clocks gated (run L; 143.4 mW in run G)
   * - static drop per rail
     - under 1.5%, against 3%
     - 1.29% (VDD, at the gradient store) and 1.96% (VSS, at a sketch bank) (run L; 6.8% and 3.7% in run G)
   * - leakage, TT
     -
     - 1.9 mW (runs G and K)

Revisions
---------

Two revisions are delivered, each built by ``make signoff`` from a clean
checkout and signed off with its own configuration. The base revision
(``build/cic``, ``signoff/cic.toml``) ships on engineering samples. The
production revision (``build/cic_eco``, ``signoff/cic_eco.toml``) is an ECO
on the routed base database for the production stepping, which after
first-lot correlation has more hold uncertainty and a lower transition
limit. The settings that both sign-offs share (macros, modes, crossings,
inserted scan, power, scan-port budgets) stand in one included file, so the
two configurations name the same checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Production
   * - hold uncertainty, every clock and mode
     - 5 ps
     - 10 ps
   * - maximum transition
     - 120 ps
     - 90 ps
   * - constraints
     - ``constraints/cic_func.sdc``, ``cic_shift.sdc``
     - ``constraints/cic_eco_func.sdc``, ``cic_eco_shift.sdc``, which read
       the base's files and set the two values above
   * - outline, pins and pin order, clock tree, macros, flops
     - as placed and routed
     - unchanged from the base
   * - cells
     - as built
     - hold and slew repair only, changes on at most 3% of the base's
       instances, hold buffers under 8% of the standard-cell area
   * - logic
     - the synthesized netlist
     - equivalent to the base's synthesized netlist

Sign-off holds the production revision to the base with its ``frozen``
check (logic, clock tree, ports, pins, pin order, outline, the placement of
every base cell, and the M8 and M9 supply straps). Our own checks add the
limits that it does not judge, on the two final databases:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Result line
     - Rule
     - Limit
   * - ``changed_cells``
     - instances added, resized (another master, flavour swaps included) or
       removed, against every base instance but fill and taps, the 13
       macros included (69,429 in run L's final database)
     - at most 3%
   * - ``fixed_cells``
     - macros, flops and clock gates, and every cell that ``clk`` and
       ``ring_clk`` reach before a flop or a macro, keep master, location and
       orientation
     - none changed
   * - ``hold_buffers``
     - instances named ``hold<N>`` (the resizer's names, counted as the flow's
       hold-buffer report counts them), plus every buffer or delay cell
       (``BUF*``, ``HB*``) that the base lacks, against the standard-cell
       area of the production revision, macros, fill and taps aside
     - under 8%

The hold-buffer rule also counts the buffers of slew repair, so it can only
read high. ``scripts/eco_changes.tcl`` prints the first two lines and
``scripts/eco_hold.tcl`` the third (``make prod-limits``).
``make prod-limits-selftest`` shows each line failing on a bad copy of the
production database (4% of the cells swapped to LVT, a flop moved by one
site, a clock buffer resized, delay cells added to 8.5% of the area). The
floorplan check and the scan shift simulation also run on the production
revision, since sign-off proves its equivalence in functional mode only.

The two revisions share the outline, the pins and the clock tree, so the
chip's floorplan does not change between them. Their timing views differ
where the ECO added or resized cells, so the chip times each revision with
its own views.

Tall derivative
---------------

For chip floorplans that stack the pipes in columns, the same block is
delivered in a tall outline as ``cic_tall`` (``build/cic_tall``,
``signoff/cic_tall.toml``, built by ``make tall``). It has the same netlist,
function and ports, and it is built from RTL on the production stepping's
values (``constraints/cic_tall_func.sdc`` and ``cic_tall_shift.sdc``, which
read the production revision's files), with no ECO revision of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base and production
     - Tall derivative
   * - core
     - 207.36 x 129.60 um (1.6:1)
     - 129.60 x 207.36 um (1:1.6)
   * - die, with a 1.08 um margin
     - 209.52 x 131.76 um
     - 131.76 x 209.52 um
   * - die area
     - 27,607 um²
     - 27,607 um²
   * - hold uncertainty, maximum transition
     - 5 ps and 120 ps (base), 10 ps and 90 ps (production)
     - 10 ps and 90 ps
   * - bump columns, rows (block coordinates)
     - x = 25.1 + 40i um, y = 1.6 + 40j um
     - x = 25.88 + 40i um (i = 0 to 2), y = 4.76 + 40j um (j = 0 to 5)
   * - feed points of the drop analysis
     - ``flow/power_sources_wide.toml``
     - ``flow/power_sources_tall.toml``

Each edge keeps its ports and their order, as in Ports above, spread over
the edge's new length:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports, in order
     - Placement on the tall die
   * - north
     - ``depth_ready``, ``depth_valid``, ``depth_data``, then ``clk`` and
       ``rst_n``, then ``desc_in_ready``, ``desc_in_valid``, ``desc_in_data``
     - depth pins from x = 9.08 to 63.88 um, ``clk`` and ``rst_n`` at the
       centre (x = 65.88 um), descriptor pins from x = 67.88 to 122.68 um,
       all on M5
   * - south
     - ``desc_out``, ``cim`` (``cim_ready`` amid ``cim_data``), ``pause_xoff``,
       with ``scan_in`` and ``scan_out`` of each chain at its strip
     - outputs at a 0.192 um pitch under the centre, chains 0 to 14 in
       strips of 8.64 um, chain 15 and ``scan_en`` as in the base, on M5
   * - west
     - ``pass_in[0]`` to ``pass_in[575]`` from the south, then the ring inputs,
       ``ring_clk`` and ``ring_rst_n``
     - one slot every 0.339 um over the core's height, on M4
   * - east
     - ``pass_out``, then the ring outputs
     - ``pass_out[i]`` at the height of ``pass_in[i]``, on M4

``build/cic_tall/views/cic_pins.csv`` gives every pin's place. The bumps
stand in three columns and six rows centred on the die, with every macro
within 30 um of a bump of each net. A chip that places the tall copy off
this grid must run the block's drop analysis again with its own feed
points. Everything else in this document holds for the derivative, but its
timing views are its own.

Hand-off
--------

``make views`` writes the views of both revisions from their final
databases, into ``build/cic/views`` and ``build/cic_eco/views``, and
``make tall-views`` those of the derivative into ``build/cic_tall/views``. Each kind is
written in a short OpenROAD session of its own, and the file names are the
same in both folders.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content and use
   * - ``cic.gds``
     - the full layout of the block, a copy of ``8_final.gds``, merged into
       the chip's GDS; the SRAM macros' cells are empty, since the kit has
       abstracts only
   * - ``cic.lef``
     - the abstract for the chip's floorplan and router, written with
       ``-bloat_occupied_layers``: signal pins on M4 (west and east) or M5
       (north and south), VDD and VSS on the M9 straps, and every layer from
       M1 to M9 blocked over the whole outline
   * - ``cic_SS.lib``, ``cic_TT.lib``, ``cic_FF.lib``
     - timing models of the functional mode for the chip's timing, one
       corner to a session, so that no corner's figures leak into another
       (library ``cic_SS`` and so on, ``cic_eco_SS`` for production)
   * - ``cic.v``
     - Verilog of the final layout, with the scan flops, without fill and
       taps, for the chip's netlist, flat timing and gate-level simulation
   * - ``cic_SS.spef``, ``cic_TT.spef``, ``cic_FF.spef``
     - parasitics extracted from the routed database with the flow's rules
       and cut resistances, for flat timing with ``cic.v``; the kit's
       extraction rules have a single corner, so the three files hold the
       same extraction
   * - ``cic_func.sdc``, ``cic_shift.sdc``
     - the block's constraints in each mode, written by OpenSTA after
       reading the revision's own files on the final layout, so that they
       need nothing else
   * - ``cic_pins.csv``
     - the pin order for the neighbours: every signal port bit with its
       direction, edge, layer and position, written from the database by
       ``flow/views_pins.tcl`` (its first line says so); it is not written
       unless bit i of ``pass_in`` and of ``pass_out`` have the same y
   * - ``cic_scan_chains.txt``
     - the order of the flops in each chain (the chains invert through QN),
       for the chip's test program; the ECO keeps the base's chains

The timing models are written from our constraints with extracted parasitics
and propagated clocks, but with no driving cell on any input, because
``write_timing_model`` would add the driver's delay to every arc. The chip
applies its own drivers. Clock uncertainty is not in the arcs either, and the
clock-to-output arcs include the block's insertion delay, so the chip times
the models with propagated clocks and its own uncertainty, which for the
production revision is at least 10 ps of hold. ``scan_en`` is held at 0 in
the models, and shift timing is checked on the netlist with
``cic_shift.sdc``. In the constraint files the port budgets refer to the
clock pin of a register near the mean clock arrival, which is named in
``cic.v``.

The macros have only a typical timing view, so any arc in the Liberty model
that passes through a macro is an estimate.

``make views-check`` reads every view back once for each revision:

- OpenROAD reads the kit's LEFs, ``cic.lef`` and ``cic.v``, links the
  netlist, and compares the abstract's signal pins with the netlist's
  ports. It then reads each mode's SDC on the netlist, where no name may be
  unknown, and the hold uncertainty and maximum transition must be the
  revision's.
- OpenSTA reads each corner's model with the kit's cells of that corner,
  links it in a top of its own and reads ``cic_func.sdc`` without its
  reference pins, which name a register that the model hides. The output
  of least setup slack must arrive later at SS than at TT, and later at TT
  than at FF, which a model written with several corners loaded would not
  show.

``make views-check-selftest`` shows the check refusing a copy of the
production views whose fast model is the slow one and whose functional SDC
has the base's hold uncertainty.

The check does not time the models against the chip's budgets, compare
them with flat timing, read the SPEF files (sign-off extracts its own), or
stream ``cic.gds`` into a chip. The pin order is checked where it is
written.
