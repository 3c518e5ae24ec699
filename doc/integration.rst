Integration notes
=================

The chip holds sixteen copies of ``cic``, one beside the traffic manager (TM)
of each 800 Gb/s egress pipe. Each copy is one flat hardened block with its
own clock tree, power grid and scan chains, delivered as a hard macro. The
planned core is 184.032 x 115.02 um, with a 1.08 um margin on each side of the
die. The outline is fixed from the measured cell area at the first full
synthesis, and the figures in this document that have no measurement yet are
marked "to be measured".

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
     - 8 ``clk`` cycles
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

- a descriptor returned with the marker goes to the isolation queue only after
  every earlier frame of its flow has left the flow's original queue, so the
  first isolated frame never overtakes them;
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
views are written with it at 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Scan figure
     - Value
   * - flops in chains 0 to 14
     - to be measured (about 590 each planned)
   * - flops in chain 15
     - to be measured (about 300 planned)
   * - shift time per load at 100 MHz
     - to be measured

Power
-----

The block's grid has straps on M8 (horizontal) and M9 (vertical). The M9
straps are 1.8 um wide, one of each net every 4.32 um, and they are the
block's supply pins. The grid is designed to be fed from bumps on a 40 um
pitch directly over the block, VDD and VSS alternating, and the block's drop
is signed off with each bump modelled as a 16 um pad of source points on
those straps. The chip places the block so that bump columns fall at
x = 25.3 + 40i um and bump rows at y = 1.6 + 40j um in the block's
coordinates, with VDD where i + j is even. That alignment puts bumps of both
nets near every SRAM macro; the bumps beyond the block's edges are not
counted. A chip that cannot keep it, or that feeds the M9 straps from its
own grid, must run the block's drop analysis again with its own feed points.

Signals route on M1 to M7 and supply on M8 and M9, so the chip routes no
signal over the block.

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The block's limit is 3% of the supply per rail, measured from the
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
     - 143.4 mW, 96.6 mW of it in the macros (run G)
   * - static drop per rail
     - under 1.5%, against 3%
     - 6.8% (VDD) and 3.7% (VSS) at SRAM macros, at most 1.7% at standard cells (run G)
   * - leakage, TT
     -
     - 1.9 mW (run G)

Hand-off
--------

Both revisions are delivered, each built by make from a clean checkout and
signed off with its own configuration:

- The base revision ships on engineering samples. It is signed off at a hold
  uncertainty of 5 ps and a maximum transition of 120 ps.
- The production revision is an ECO on the routed base database, signed off
  at a hold uncertainty of 10 ps and a maximum transition of 90 ps. It changes
  at most 3% of the instances, leaves the clock tree, the macros and the flops
  where they are, and is logically equivalent to the base.

The two share the outline, the pins and the clock tree, so the chip's
floorplan does not change between them. Their timing views differ where the
ECO added or resized cells, so the chip times each revision with its own
views.

``make views`` writes them from the final database into ``build/cic/views``,
each kind in a short OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``8_final.gds`` (``make gds``)
     - the full layout of the block
   * - ``cic.lef``
     - the abstract, written with ``-bloat_occupied_layers``: signal pins on
       M4 (west and east) or M5 (north and south), VDD and VSS on the M9
       straps, and every layer from M1 to M9 blocked over the whole outline
   * - ``cic_SS.lib``, ``cic_TT.lib``, ``cic_FF.lib``
     - timing models of the functional mode, one corner to a session, so
       that no corner's figures leak into another
   * - ``cic.v``
     - Verilog of the final layout, with the scan flops, without fill and taps
   * - ``cic.spef``
     - parasitics extracted from the routed database with the flow's rules
       and cut resistances; the kit has one extraction corner, so the file
       serves SS, TT and FF
   * - ``cic_func.sdc``, ``cic_shift.sdc``
     - the block's constraints in each mode, written by OpenSTA after reading
       ours on the final layout, so that they need nothing else
   * - ``cic_pins.csv``
     - each port bit with its direction, edge, layer and position, for the
       neighbours; it is not written unless bit i of ``pass_in`` and of
       ``pass_out`` have the same y
   * - ``cic_scan_chains.txt``
     - the order of the flops in each chain (the chains invert through QN)

The timing models are written from our constraints with extracted parasitics
and propagated clocks, but with no driving cell on any input, because
``write_timing_model`` would add the driver's delay to every arc. The chip
applies its own drivers. Clock uncertainty is not in the arcs either, and the
clock-to-output arcs include the block's insertion delay, so the chip times
the models with propagated clocks. ``scan_en`` is held at 0 in the models,
and shift timing is checked on the netlist with ``cic_shift.sdc``. In the
constraint files the port budgets refer to the clock pin of a register near
the mean clock arrival, which is named in ``cic.v``.

The macros have only a typical timing view, so any arc in the Liberty model
that passes through a macro is an estimate.
