Design plan
===========

The block ``cic`` classifies the descriptors of one 800 Gb/s egress pipe for
IEEE 802.1Qcz congestion isolation. The egress traffic manager (TM) hands it one
descriptor a cycle, and gets each one back eight cycles later with a queue
select, an isolated flag and a marker. A count-min sketch estimates how many
bytes each flow has sent lately, a gradient monitor follows the depth of the 64
lossless queues, and a four-way table holds the flows that have been moved to
the isolation queue of their port. When a congested, rising queue carries a
flow whose estimate exceeds its share, the flow is isolated, its first isolated
descriptor carries the marker, and a congestion isolation message goes to the
frame generator. The block also drives XOFF/XON for the isolation priority of
the 16 ports. The chip has sixteen copies, one per pipe.

It is one flat hardened block in ASAP7, clocked at 1.0625 GHz (941 ps) at SS,
0.63 V, 100 C, with about 50,000 standard cells and 13 SRAM macros (five sketch rows). A
neighbour's 576-bit ingress-to-buffer bus crosses it from west to east through
two register stages. Everything visible at the ports and registers is fixed in
the *Interface specification*, which wins over this plan where the two differ.
This plan covers how the block is built: its units, pipeline, memories, clocks,
resets, scan, floorplan, power grid and timing budgets, and the production ECO
that is designed in from the start.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``cic_hash``
     - four H3 hashes of the 128-bit flow key (10-bit counter index per sketch
       row), the 24-bit signature and the 8-bit table set, from fixed matrices
   * - ``cic_sketch``
     - ``SKETCH_ROWS`` rows (5, chosen at the first synthesis from the 3 to 5 accepted) of 1,024 16-bit
       counters, each row two 128x64 banks with its own read-modify-write
       pipeline and forwarding, the sweep, and the minimum over the rows
   * - ``cic_table``
     - the 4-way, 256-set flow table in two 256x64 single-port macros, the
       8-entry pending-write buffer, the serial write engine, the age pass,
       retirement and the admission decision
   * - ``cic_gradient``
     - depth, last depth and filtered gradient of the 64 lossless queues in one
       64x64 macro, the per-queue congested flag and share in flops, and the
       pause state and drained flags of the 16 ports
   * - ``cic_msg_queue``
     - the 8-entry queue of 144-bit messages and its output registers
   * - ``cic_desc_pipe``
     - the eight descriptor registers, the increment and classify fields, the
       output register with queue select and flags
   * - ``cic_maint``
     - the maintenance slot scheduler and the initialisation pass
   * - ``cic_reset_ctrl``
     - the reset synchronizers of both domains
   * - ``cic_pass_through``
     - the two register stages of the neighbour's bus
   * - ``cic_ring_station``
     - the configuration ring station in the ``ring_clk`` domain
   * - ``cic_registers``
     - configuration and status counters in the core domain
   * - wrappers
     - ``cic_sram_2p_128x64``, ``cic_sram_2p_64x64``, ``cic_sram_1p_256x64``,
       ``cic_clock_gate`` and ``cic_sync``, which hold every macro, clock gate
       and synchronizer cell

Pipeline
--------

A descriptor accepted at edge 0 (``desc_in_valid`` and ``desc_in_ready`` both
high) is in the input register after that edge. Six stages follow, and the
output register loads at edge 7. That makes eight registers in series, so the
TM samples ``desc_out_valid`` at edge 8, which is the slot its enqueue pipeline
reserves. Nothing stalls after acceptance, so order is kept and the latency is
exactly 8 for every descriptor.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - Cycle
     - Sketch (each row)
     - Table
     - Other
   * - 1
     - hashes: four 10-bit indices, signature, set
     -
     - congested flag and share of the queue read from flops (64:1)
   * - 2
     - read address to the row's bank (index bit 2 picks the bank, bits 9:3
       the word, bits 1:0 the lane), and match flags against the three ops
       ahead
     - set address to both table macros
     -
   * - 3
     - read data registered
     - read data registered (4 ways)
     -
   * - 4
     - select the forwarded or read word, add the length in counter units,
       saturate, register (the one-cycle loop)
     - compare signature and queue of 4 ways and of the pending-write buffer
     -
   * - 5
     - write back (masked lane), and the minimum over the rows gives the
       estimate
     - compare with the write decided two cycles ahead (a slot or empty cycle counts)
     -
   * - 6
     -
     - compare with the write decided one cycle ahead (the second
       one-cycle loop), then decide the outcome (admission and a free way on a
       miss, hold-off expiry on a hit), and the write enters the pending-write
       buffer
     -
   * - 7
     -
     -
     - output register (queue select, isolated, marker), and the message is
       pushed

Two paths cannot be pipelined away. In the sketch, a read at edge k sees only
writes sampled at edge k-1 or earlier, so each bank forwards over distances 1
to 3. The address compares are made a cycle early, so the distance-1 loop holds
a 4:1 select, the 16-bit add and the saturation. In the table, a descriptor of
the same flow directly behind an insert must see it, so the cycle-6 decision
compares against the write decided one cycle before. The rules for what a
lookup sees are in the specification's Admission, Flow table and Pending-write
buffer sections.

Maintenance slots
-----------------

The table macros are single-port and every lookup uses both of them, so table
writes need cycles without a descriptor. The block takes them by holding
``desc_in_ready`` low for one cycle, at most once in 64 cycles and only while
work is waiting. In a slot the table engine makes one access to each macro and
the sweep halves one word in both banks of every row.

Throughput is therefore at least 63/64, or 984 descriptors per 1,000 cycles.
Line rate needs less. A 76-byte frame takes 76 + 20 = 96 bytes, or 768 bits, on
the wire, so 800 Gb/s carries 800 G / 768 = 1.0417 G frames/s. At 1.0625 GHz
that is 1.0417 / 1.0625 = 0.9804, or 980.4 per 1,000 cycles. The bench goal is
981.

The passes are slow but need nothing faster:

- A sweep pass visits the 128 words of a bank in 128 slots. Each slot halves 4
  counters in each of the two banks of a row, so 128 x 8 = 1,024 counters a row.
  A pass takes at least 128 x 64 = 8,192 cycles (7.7 us), well inside the reset
  value of ``SWEEP_PERIOD`` (1,048,576 cycles, 0.99 ms).
- An age pass takes two slots per set (read, then write of both macros), so 512
  slots and at least 512 x 64 = 32,768 cycles (30.8 us) per tick. The reset
  value of ``AGE_PERIOD`` is 131,072 cycles (123 us), so a hold-off of two to
  three ticks lasts 247 to 370 us.
- Every table write costs two slots (read, then write of the 64-bit word that
  holds the way pair), so the engine drains at most one write per 128 cycles.
  The 8-entry buffer absorbs bursts. Beyond that, inserts are refused and
  expired hits are deferred, as the specification states.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 18 32

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Ports used
   * - sketch banks
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - read port for lookups and sweep, write port with lane mask
   * - gradient store
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - read and write ports
   * - flow table
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - single port, no write mask

The macros take 8 x 280.9 + 234.1 + 2 x 702.2 = 3,885.7 um². All their pins are
on M4 along one long edge, and they block M1 to M4 only, so M5 to M7 pass over
them. Each sits behind a wrapper with a simulation model of our own, because the
kit's models are wrong or empty. A read and a write of one address at one edge
return the old data.

The kit gives only one timing view per macro: 218 ps from clock to read data,
and 50 ps of setup and hold on every input, at every corner. Slack at the macro
pins is therefore an estimate, and the macros carry a 10% derate in the
constraints, on their delays and on their setup and hold checks (55 ps each). After a core reset an initialisation pass of 256 cycles writes
zeros into the table, the counters and the gradient store, and the ports stay
closed until it ends.

Clocks
------

``clk`` (941 ps) and ``ring_clk`` (4.0 ns) are asynchronous to each other. The
core tree is built from the ``clk`` pin at the centre of the north edge, in
LVT, the flavour that the flops use. Clock gates are ICG cells behind
``cic_clock_gate`` with ``scan_en`` on their test enable. They gate the
descriptor stages, the message entries and the register groups. Each gate's
enable is the functional enable OR the domain's synchronized reset, so that
gated flops see their reset.

Each macro port's clock passes through a clock gate of its own in the macro's
wrapper, enabled by that port's access enable (the read or write enable of a
two-port macro, the chip enable of a single-port one), with ``scan_en`` on its
test enable. The macros' Liberty views charge 1.345 pJ on every edge of each
clock pin whether the port is used or not, so with free-running clocks the
macros took 96.6 of the block's 143.4 mW on the sustained workload (run G).
In that workload a sketch bank's ports are enabled on 39% to 63% of the
cycles, while the gradient store (a taken depth update is followed at once by
the next) and the table macros (a lookup every cycle) are enabled on over
99%. The gates therefore save about 28 mW, all at the sketch banks (an
estimate from the bench's enable counts and the typical-only views). The gate's latch takes its
enable against the early macro clock described next, at the same edge at
which the macro samples that enable, so the gate adds only its own setup
time to the enable's path.

The macros' gates hang on a short branch of their own that arrives 80 to
160 ps before the registers' mean at SS, and at least 40 ps before it at FF,
measured at the macro pins. A driver for each quarter of the macros feeds the
gates, which stand by the macro pins.
The two bounds come from the buffers' corner ratio. A BUFx12f driving 15 fF
takes 27.0 ps at SS and 14.6 ps at FF in LVT, a ratio of 1.85 (1.7 in SLVT and
2.05 in RVT, from the kit's Liberty). So an 80 ps advance at SS is still
80 / 1.85 = 43 ps at FF.

The advance removes most of the hold repair at the macro pins. Every macro input
needs 55 ps of hold with the derate, and the fastest scan flop (SDFHx1, LVT)
gives its output 28 ps after the clock at FF, or 26.6 ps with the 5% early
derate. With the clocks aligned, each pin would be 55 + 5 - 26.6 = 33.4 ps
short, which takes three HB1xp67 (16 ps each at FF) per pin. There are 1,442
macro data and control inputs (8 x 144 + 142 + 2 x 74), so that is about 4,300
buffers and 250 um². An advance of 40 ps lowers the requirement to 20 ps, which
a bare flop meets with 6.6 ps to spare, and still with 1.6 ps at the production
hold uncertainty of 10 ps. The advance costs little on the setup side: a path
from a flop to a macro keeps 941 - 160 - 55 - 28 = 698 ps for clock-to-output
and wire, and these
paths are one register and a wire. The read paths gain the advance. All of these
figures rest on the macros' typical-only view and are estimates.

The base tree is built to 90 ps of slew at SS, the production limit, because
the ECO may not touch it. The register clock pins must stay under 60 ps at
TT. The tree builder can hang a register on a leaf buffer far from it (a
descriptor stage's register in the north on a leaf of the south, 90 um
away), so after the tree a register more than 30 um from its clock buffer
moves to the nearest buffer of the same tree and level within 30 um, and
else gets a buffer of its own on the net above, so that the long wire loads
no other register's pin.

The tree is built without the builder's dummy loads, which in run L added
571 cells and 1.0 pF to the clock nets for no requirement of ours. The
builder also gives its root buffer (BUFx16f) to every subtree root,
top-of-level buffer and latency buffer, 812 buffers in run L, most of which
drive a few buffers close by. Each of them steps down to BUFx12f and then
BUFx8 as long as its output and every pin that it drives stay under 80 ps
at SS, which leaves 10 ps of the 90 ps limit for routing. On run L's
placement the two changes took the clock network from 10.4 to 8.1 mW at TT
(placement parasitics), and raised the registers' skew at SS from 75 to
101 ps, since the builder balanced the tree with the larger buffers.

Resets and crossings
--------------------

Both resets are asynchronous at their pins, active low, and pass three
flip-flops in their own domain (``cic_sync`` and a third stage). In the core,
the second stage clears ``desc_in_ready`` and ``depth_ready``, and the third
resets the control state one edge later. Taking ready from the second stage
keeps it off the metastable first stage, and no transfer is accepted at or
after the edge at which the reset acts. Control state (valid bits, pointers,
state machines, counters, configuration) is reset synchronously from the last
stage, and datapath registers are not reset. Every flop can then be a scan
flop, since the kit has no scan flop with an asynchronous reset.

The core's third stage is built as twelve parallel registers at five sketch
rows, one for each of the seven units that are reset and one for each row,
all loaded from the second stage and placed by their own loads. A single
register drove 810 loads across the core, and its path through about twenty
buffers set the block's worst setup slack at SS.

``rst_n`` must stay low for at least 12 ``clk`` cycles, because the core must
not answer a request that is still high after the reset before the station has
taken the response of an acknowledge that the reset cut. ``ring_rst_n`` must
stay low for at least 8 ``ring_clk`` cycles. What each reset does alone and the
rule that the TM keeps enqueue stopped until the pipe's isolation queues have
drained before a core reset alone are in the specification's Resets section.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Crossing
     - From
     - To
     - Scheme
   * - ``rst_n``, ``ring_rst_n``
     - pin
     - own domain
     - three-flop synchronizer
   * - ring access request
     - ``ring_clk``
     - ``clk``
     - four-phase handshake through ``cic_sync``, access fields held stable
       until the acknowledge returns
   * - acknowledge, read data, status
     - ``clk``
     - ``ring_clk``
     - acknowledge through ``cic_sync``, data held stable while it is high
   * - core ready
     - ``clk``
     - ``ring_clk``
     - level through ``cic_sync``

Every crossing and both reset inputs are bounded by ``set_max_delay`` of one
core period (941 ps) with ``-ignore_clock_latency``, and ``set_false_path
-hold``.

Scan
----

Flops are swapped to SDFH scan flops after synthesis (DFFHQx4 is kept out,
since it has no scan twin), and 16 chains are stitched by location after
placement. The chains invert through QN. Chain 15 holds only the ring domain's
flops, so no shift path crosses between the two clocks, and no chain ends on a
synchronizer's first stage. Shift runs at 100 MHz on both clock pins with
``scan_en`` high, and capture is timed by the functional constraints.

The size estimate below has about 9,200 flops. The ring station holds about
300 of them (three words of 33 bits in the forwarding delay, the request and
response frames, the handshake), which go to chain 15. The other 8,900 or so
share chains 0 to 14, about 590 each, so one load takes 590 x 10 ns = 5.9 us.
The counts are measured when the chains are stitched.

Size and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Flops
   * - pass-through, with repeaters
     - 1,800
     - 1,152
   * - descriptor stages
     - 2,300
     - 1,408
   * - hashes
     - 6,000
     - 72
   * - sketch, 4 rows
     - 6,000
     - 2,400
   * - table, pending writes and engine
     - 3,500
     - 600
   * - gradient monitor
     - 4,500
     - 1,400
   * - message queue, pause
     - 2,500
     - 1,200
   * - ring, registers, counters
     - 3,500
     - 1,000
   * - reset gates on control state
     - 1,500
     -
   * - synthesis buffers, tree, repair
     - 8,000
     -
   * - total
     - about 39,600
     - about 9,200

The 9,200 scan flops (SDFHx1, 0.3645 um²) take 3,353 um². The other 30,400
cells, at 0.13 um² for an average cell (a NAND2x1 is 0.087, an AOI22x1 0.146,
an XOR2xp5 0.131), take 3,952 um². With the 3,886 um² of macros that is 11,191
um², and at 53% utilization the core needs 11,191 / 0.53 = 21,115 um². At
1.6:1 the height is sqrt(21,115 / 1.6) = 114.9 um and the width 183.8 um.

Rounded up to whole rows (0.27 um) and sites (0.054 um), this estimate gives
426 rows, or 115.02 um, by 3,408 sites, or 184.032 um.

The first full synthesis measured more. At four sketch rows sign-off's size
check counted 41,999 logic cells, and a fifth row (45,851 logic cells, 47,999
cells with buffers and 10,934 flops) comes nearest the planned 50,000, so
``SKETCH_ROWS`` is 5 and the block has 13 macros. The scan netlist measures
7,647 um² of cells and 4,448 um² of macros. The floorplan script adds 30% to
the cell area for the tree, repeaters, repair and hold buffers, and at 53% and
1.6:1 gets a core of 207.36 x 129.60 um, rounded to pairs of rows. (A 15%
allowance was tried first, and placement alone filled that outline to 53.8%.)
The outline was frozen with the RTL at that core, in a die of 209.52 x
131.76 um (27,607 um²) with a 1.08 um margin. The floorplan script now holds
these dimensions as numbers and only reports the measured area, so that a new
synthesis cannot move the outline that chip integration plans with.
The placed design fills 49.8% of the core. The derivations below use the first
estimate's 184 x 115 um where they were made before the measurement, and still
hold in the larger core.

Floorplan
---------

.. code-block:: text

                           north: desc_in, depth, clk, rst_n
     +----+----------------------------------------------------------+----+
     |    | [grad]  input regs, hashes, gradient    [T0]  cmp  [T1]  |    |
     |    |----------------------------------------------------------|    |
     | P1 | [S0a] r0 [S0b][S1a] r1 [S1b][S2a] r2 [S2b][S3a] r3 [S3b] | P2 |
     |    |----------------------------------------------------------|    |
     |    | minimum, admission, output regs, message queue, pause    |    |
     +----+----------------------------------------------------------+----+
                        south: desc_out, cim, pause, scan
     west: pass_in, ring in                          east: pass_out, ring out

Descriptors flow north to south. They enter at the north edge, are hashed and
read the gradient state in the north strip, pass through the sketch band in the
middle, and leave from the output register at the south edge.

The macro band
~~~~~~~~~~~~~~

The eight banks of rows 0 to 3 form one band across the middle. The two banks of a row
face each other across a channel of 18 um that holds that row's pipeline. The
west bank of each pair is mirrored, so that both pin edges face the channel.
Neighbouring pairs stand back to back with their pinless edges abutted.

- One pair is 8.36 + 18 + 8.36 = 34.72 um wide, and four are 138.88 um. With
  2 um halos at the band's ends the band is 142.88 um wide.
- That leaves (184.03 - 142.88) / 2 = 20.58 um on each side for the
  pass-through stages.
- A channel holds 18 x 33.6 = 604.8 um², so a row's pipeline (about 300 um²
  of cells) fills it to 50%, close to the block's 53%. If the pin edges keep
  2 um halos too, 14 x 33.6 = 470 um² remains, and the fill is 64%.

The table macros stand flush with the north edge in the east, facing each other
across their compare logic, and the gradient RAM stands in the west, by the
depth-update pins. It draws more current for its size than any other macro,
so it stands halfway between two bump rows of its bump column (centred at
y = 101.6 um), not flush with the north edge, where it sat on a VSS bump and
12 to 40 um from the nearest VDD bump (see Power grid). The table pair is 2 x 16.72 + 20 =
53.4 um wide with its compare channel. The table macros are 42 um tall, and we
keep 10 um of rows between them and the band, so the band cannot sit at the
centre of a 115 um core (40.7 um up). It moves south until its top is
115.02 - 42 - 10 = 63.0 um up, so its banks stand about 29 to 63 um above the
south edge, and the south strip is about 29 um tall. The fifth sketch row stands
flush with the north edge midway between the gradient RAM and the table pair,
its banks facing each other across their own 18 um channel like the band's
pairs. Channels narrower than 14 um get their taps from our own
script, since the stock tap placement leaves gaps there.

Pass-through
~~~~~~~~~~~~

Bit i of ``pass_in`` and ``pass_out`` has the same y on both edges, so every
wire runs straight. Stage 1 sits on the inner side of the west strip and stage
2 on the inner side of the east strip, each in the row nearest its pins, two
bits to a row. The flight between them is 168 um, on M6.

- On M6 (11.86 ohm/um and 0.176 fF/um, the platform's figures) 168 um is
  1.99 kOhm and 29.6 fF, an RC of 59 ps.
- Driven by the stage-1 flop alone, the far end sees over 400 ps of slew at
  SS, because SDFHx1's QN is weak.
- One repeater right after the stage-1 flop is not enough. With a BUFx12f
  there the far end read 92 ps at SS at global route (a trial on run L's
  netlist), over the production limit of 90 ps, because the wire's own RC
  sets the floor.
- So each bit gets an INVx4 right after the stage-1 flop (the inverter that
  the flop's QN needs anyway) and a BUFx6f repeater in the free part of its
  row nearest the middle of the flight. In the band that is the channel of
  row 1 or row 2, so no half of the flight is longer than about 95 um, and
  both halves read well under the limit at global route.

The flops, the inverter and the repeater are placed by script after global
placement (``flow/pass_through.tcl``). Both halves of the flight are kept
from the resizer until global routing, because the placement-stage wire
model has three times M6's resistance and cut each flight into about ten
segments in release 1.0 (4,428 repair buffers on the pass-through, 5.4 mW
of sign-off's power in run L).

Each strip is 20 x 129.6 = 2,592 um². The west one holds stage 1 and its
inverters (about 230 um²), and the east one stage 2 (210 um²).

The bits are spread over the whole height, 576 of the 1,797 M6 tracks (32%).
Over the band's 33.6 um (525 tracks) that is 168 bits. The four-way minimum
gathers 64 more bits horizontally across the band on the same layers, so in
the worst case 232 of 525 tracks (44%) are taken there. M4 is blocked over the
macros, and M8 carries power, so M6 is the only horizontal layer left over the
band.

Outside the band the supply stacks stand on every rail under each M9 strap,
and their landings on M6 block the track at each rail's height. Rails come
every 0.27 um and M6 tracks every 0.064 um, so about one M6 track in four
cannot carry a straight wire across the block, against the pass-through's
32%. It fits, with little to spare, and we check the M6 use in the
global-route congestion map at the first placement.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Room
   * - north
     - ``desc_in_*``, ``depth_*``, with ``clk`` and ``rst_n`` at the centre
     - 246
     - 0.75 um each, 15 M5 tracks
   * - south
     - ``desc_out_*``, ``cim_*``, ``pause_xoff``, ``scan_*``
     - 380
     - 0.48 um each, 10 M5 tracks
   * - west
     - ``pass_in``, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - 611
     - 0.188 um each, 3.9 M4 tracks
   * - east
     - ``pass_out``, ``ring_out_*``
     - 609
     - 0.189 um each, 3.9 M4 tracks

The side edges are the tight ones. The west pins are spread evenly over the
whole height, one every 0.188 um on the nearest M4 track, so neighbours stand
three or four tracks apart. The pass-through comes first and the ring above
it, and bit i of ``pass_out`` takes the same slot on the east edge as bit i of
``pass_in`` on the west. On the north edge the depth-update pins lie west of
the clock pins, by the gradient RAM, and the descriptor pins east of them.
Signals route on M1 to M7 only.

Power grid
----------

Supply straps are on M8 (horizontal) and M9 (vertical) only. The M9 straps
are 1.8 um wide, one of each net every 4.32 um (16 rows) with VDD and VSS
2.16 um apart, so each net has 41.7% of M9 and straps of both nets cross
every macro. Single-column via stacks run from M9 down to the M2 and M1 rails
at every crossing and to the macros' M4 supply pins. pdngen builds no stack
through a strap, so the M8 straps lie between the rails: one 0.144 um strap
in every gap, the nets alternating, which keeps 43 nm to the stacks' M8
patches (the deck wants 40 nm) and gives each net 26.7% of M8. M8 stays off
the macros while the grid is built, so that their stacks pass, and each
supply pin bar of a macro then gets a 0.288 um M8 strap of its own net along
it. Each stack's M6 pad is a 0.070 x 0.032 um bar, so that it closes fewer
M6 tracks.

The grid is fed from bumps on a 40 um pitch, VDD and VSS alternating, each
modelled as a 16 um pad of source points on the M9 straps under it. The chip
places the block so that bump columns fall at x = 25.1 + 40i um and rows at
y = 1.6 + 40j um, with VDD where i + j is even (``doc/integration.rst``). A
bump row then runs along each long edge of the sketch band and one across
the north strip, so every sketch bank has bumps of both nets within about
28 um.

The first estimate took 50 mW in the block, of which the macros (11 in this
estimate, 13 as built) take 2 mW each, at the typical corner (0.70 V),
against 3% per rail, or 21 mV, on a grid of 1.2 um straps every 6.48 um on
both layers.

- The block draws 50 / 0.70 = 71 mA, or 3.4 uA/um² over 21,167 um², so each
  bump carries about 10.8 mA.
- Taking 0.4 ohm per square for M8 and M9, as sign-off does, the straps act as
  a sheet of 0.4 x 6.48 / 1.2 = 2.16 ohm per square in each direction. A bump
  with an area-equivalent radius of 31.9 um, fed from a pad of radius 9.0 um,
  drops 10.8 mA x 2.16 / 2π x (ln(31.9 / 9.0) - 0.5) = 2.8 mV in the middle
  of the block.
- A resistor-mesh solution of the straps, with the macros' 2 mW at their own
  places and the bump grid shifted in 10 um steps against the block, gives 4.9
  to 5.7 mV. The edges, where part of a bump's pad falls outside, are the
  worst.
- A VDD rail carries the current of two half rows, 1.8 uA/um. Fed every
  6.48 um, its M1 and M2 (27.9 ohm/um together) drop 0.3 mV. A stack of single
  cuts from M9 to M2 (81 ohm) carrying 11.8 uA adds 1.0 mV.

That gave at most 6.9 mV, or 1.0% of 0.70 V. Sign-off then measured 143.2 mW
on the sustained workload (run D in ``runs/route_five_rows.rst``), 96.6 mW of
it in the SRAM macros: sign-off takes each macro's power from its Liberty
view and adds the specification's 2 mW, about 7.9 mW for a sketch bank. On
that grid it found 30.4% of drop on VDD at a macro and 5.5% at the worst
standard cell.

Sign-off's solver joins each macro's supply pin bars at their centres and
draws the macro's whole current there. From a bar's centre the current runs
along the 0.096 um M4 bar (5.1 ohm per um) to the nearest stack, and from the
stacks up the few M9 straps over the macro, where M8 was missing. The grid
was rebuilt for it, each change judged by OpenROAD's drop analysis with the
layer resistances and instance powers that sign-off used in run D, and feed
points drawn for each grid, on run D's clock-tree database (``runs/grid_eco.rst``): M9 straps every 4.32 um, so that a strap of each net passes
within about 2 um of every bar's centre; M8 in every gap and along the macro
pin bars; and the bump alignment above. The worst drop fell to 6.9% (VDD, at
the gradient RAM, which has 20 bars of each net against the sketch banks'
45) and 3.8% (VSS), and to 1.6% and 1.5% at the worst standard cell.
Runs F and G (``runs/grid_eco.rst``), full builds with this grid, measured
6.8% on VDD at the gradient RAM, 3.7% on VSS at a sketch bank and at most
1.7% at any standard cell; run G's layout has no deck marker outside the
rules that stock blocks break.

Taken apart along its path (``scripts/ir_path.py`` on sign-off's current
and voltage files), run G's worst drop lay 69% on the two M9 straps over the
gradient RAM, which carried its whole current from a VDD bump 12 to 40 um
away, 23% in the single-cut stacks and 8% on the M4 bars. The gradient RAM
now stands halfway between a VDD and a VSS bump of its column, the bump
columns moved to x = 25.1 + 40i um, and the macro clocks are gated. Run I
(``runs/closure.rst``) measured 3.00% on VDD and 3.36% on VSS, both at the
gradient RAM, under 2.4% at every other macro and under 1.4% at any
standard cell. 55% of the VSS drop lay in the single-cut stacks, which
pdngen would not build with more cuts where an M9 strap overhangs the
macro's edge. Each crossing of a macro's M8 strap with an M9 strap of its
net now gets an array of V8 cuts, and the gradient RAM's bars a stack every
1.08 um to their M8 straps (``flow/macro_stacks.tcl``). On run I's database
that brought the worst drop to 1.29% on VDD and 1.96% on VSS, and run J,
the first full build with it, measured the same in sign-off.

Timing budgets
--------------

The design is one flat level, so there is no hierarchy to time flat. Sign-off
reads the whole layout at once. Every output comes straight from a flop and
every input except ``cim_ready`` goes straight into one, so each port budget is
a flop-to-pin path.
Port delays count from the mean clock arrival at the registers, and every input
is driven by BUFx2_ASAP7_75t_R in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Ports
     - Delay outside
     - Load
     - Left inside at SS
   * - ``desc_in_*``, ``depth_*`` (inputs)
     - 380 ps
     -
     - 941 - 380 - 28 = 533 ps
   * - ``desc_in_ready``, ``depth_ready``, ``desc_out_*``
     - 420 ps
     - 5 fF
     - 941 - 420 - 28 = 493 ps
   * - ``cim_*``, ``pause_xoff``
     - 500 ps
     - 10 fF
     - 941 - 500 - 28 = 413 ps
   * - ``pass_in``, ``pass_out``
     - 470 ps
     - 5 fF
     - 941 - 470 - 28 = 443 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 40% of 4 ns
     - 5 fF
     - 4,000 - 1,600 - 28 = 2,372 ps
   * - every port, shift mode
     - 40% of 10 ns
     - 5 fF
     - 10,000 - 4,000 - 28 = 5,972 ps

The 28 ps is the setup uncertainty. A flop's clock-to-output and a short wire
take well under 100 ps at SS, so every budget has room.

``scan_en`` does not go straight into a flop. It reaches the SE pin of every
scan flop and the test enable of every clock gate, in both clock domains,
through buffers that repair strings in chains for slew: in run X, 2.14 ns at
SS from the port to the farthest SE pin of the base, through 40 buffers, and
2.51 ns through 53 cells in the derivative, well inside its 5,972 ps.
The functional mode holds it at 0 by case analysis, and the shift mode times
it against both clocks. The flow leaves its setup to the shift mode and
repairs its hold with the rest, since a hold check does not depend on the
period.

``cim_ready`` is the one input that must act in its own cycle. With two
messages queued and ready high on two edges, a registered ready would show the
first message twice. So ``cim_valid`` and ``cim_data`` come straight from the
output register that holds the head, and the messages behind it wait in a
seven-entry circular buffer that never shifts. For the output register and the
queue's count and pointers, the next state after a take and after a hold are
both prepared from flops, and ``cim_ready`` picks one in a 2:1 select in front
of the flops. Its path is a buffer tree over about 170 selects and that select,
inside the 413 ps that its budget leaves. A select after the flops, driven by
the pin, would not work, because ``cim_ready`` to ``cim_data`` would then cross
the block in one cycle, and the two 500 ps budgets add up to more than the
941 ps period.

In placement the queue stands in two regions under its pins, each sized for
its cells at a density of 0.5 against 0.62 elsewhere, for the repeaters and
hold buffers that come later: a strip along the edge with ``cim_ready``'s
fanout and the inverters to the ``cim_*`` outputs, and behind it the
entries, the read multiplexer and the rest of the fanin of the strip's
registers. Global placement keeps all other cells out of a region, so a
cell of this path left out of both would stand at their sides, where the
crowd stops the router.

Inside the block, the two one-cycle loops (the sketch add and the table's
insert-to-lookup compare) are the paths that no further register can cut, so
they are the first we read in every timing report.

Closure after routing
---------------------

Setup, hold and slew are repaired on extracted parasitics after the first
detailed route, and the whole design is then routed again, since rerouting
only the touched nets stopped on pins without an access point. That reroute
moves the figures by tens of picoseconds (run D: setup from -0.8 to
-30.7 ps), so a timing ECO on the routed database follows it. The ECO only
swaps cells between the kit's threshold-voltage flavours, which keep the
cell's size and pin shapes, so no cell moves and every wire stays: the
drivers of pins over the slew limit take the fastest flavour, and cells
along each failing setup or hold path step one flavour at a time, each swap
kept only where it helps the path and hurts neither check elsewhere. A
failing endpoint is raised to 5 ps of setup or of hold slack where its
path allows. A slew violation
that a faster driver cannot mend needs a larger cell or a buffer, which the
ECO leaves to the repair before the reroute.

The same ECO recovers power before it repairs. A logic cell whose output
has more than 150 ps of setup slack at SS, on a net whose slew stays under
50 ps, steps one flavour slower, since a step slows a cell by about a fifth
and the margin must cover a path on which every cell takes it. Then every
flop outside the ports with 100 ps or more at its data, scan and output
pins, read after the logic's steps, goes from LVT to RVT. An RVT SDFHx1
takes 1.276 uW at 1.0625 GHz and TT against 1.302 uW in LVT, nearly all of
it clock-pin energy, and leaks a tenth as much. At SS it is 25 ps slower
from clock to output and needs 10 ps more setup time, so a path between two
stepped flops loses about 35 ps. The slower clock-to-output also adds hold
slack to every path that such a flop launches. Port registers keep LVT,
because their budgets and hold buffers were set with it.

RTL freeze
----------

The RTL is frozen at commit ``1dda66e``: every file under ``rtl/`` is as that
commit left it. The first full pass to GDS and the whole sign-off run
(``runs/route_five_rows.rst``) called for no change to it. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
its commit names that reason.

Mutants that no bench catches
-----------------------------

Sign-off's mutant draw (default seed) leaves two of its 30 mutants alive; all
20 of the control draw are caught. Sign-off's equivalence analysis did not
finish on either at this size, so both stand as survivors. What follows is
read from the RTL, not proved, and is listed as a weakness of the bench:

- Number 5: the test enable of the clock gate ``u_gate_s3`` of sketch row 0,
  bank 0 inverted, so that in functional mode the cycle-3 registers of that
  bank load in every cycle instead of only behind a valid op. Every reader of
  those registers (the current word, the kept word, the early counter, the
  chain) is qualified by ``s3_valid``, which is high only after an edge at
  which the gate was open anyway. The mutant changes power and no output, and
  the bench cannot see a clock that it does not sample. The macro ports'
  gates have their own check (``make gating``); the register banks' gates
  have none.
- Number 29: the reset value of ``s5_engine_read`` in the flow table inverted.
  Every register that the flag drives is reset, so it acts only in the first
  cycle after a core reset, when it decides a retirement at the head of the
  empty pending-write buffer. ``drained`` is 1 after a core reset, so that
  decision is a commit, never a drop: no count changes, and entry 0 becomes a
  visible, cleared entry that shows its way as empty. The table is then
  written to zero by initialisation before ``desc_ready`` rises, so every way
  is empty anyway, and the first insert reloads entry 0 as a live entry. No
  output differs, from a start after any core reset.

A test that caught either would have to observe a clock gate or a
register's value inside the block, which the bench, also run on the gate
netlists, does not do.

Spare cells and decaps
----------------------

A logic fix after the base layers are taped out must be made in metal
only, so the block carries spare-cell groups from placement on. Each group
holds two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, two INVx2 and two
BUFx2 in RVT (the flavour of least leakage), with every input on the
group's own TIELO and every output open. A spare gate must drive its new
load within the production slew target of 81 ps at SS (90 ps less the
ECO's 10% margin), and the weakest spare, an x1 NAND or NOR, does that up
to about 5 fF: one load pin of 0.6 fF and about 20 um of wire at 0.2 fF a
micron. So no point of the logic should lie further than 20 um from a group,
counted along x plus y, which a grid of 9 x 7 points at 18.6 x 18.5 um over
the core less the pass-through strips gives. Points on a macro or its halo
move beside it, into the channels, or are dropped where a group stands
within half a pitch. That makes 58 groups of 11 cells (638 cells, 48 um²,
half a percent of the cell area). The spares are dont_touch, so that repair
and the production ECO leave them alone, and they are counted apart from
the logic.

Decaps go in before detailed routing, in free sites only, beside the cells
that switch together on the clock edge: the clock buffers of BUFx12 and up,
the macros' clock gates, and the pass-through's 1,152 flops and 576
repeaters. Each aggressor gets up to four times the load that it switches,
within 3 um and its own and the neighbouring rows, as long as the window
stays under 70% full, so that the repairs after routing still find room.
The kit has no Liberty view of its DECAP cells, so their capacitance is
estimated from the kit's netlists (about 0.11 fF a fin) and their leakage is
not in sign-off's power figure.

Production ECO
--------------

After first-lot correlation the production stepping raises hold uncertainty
from 5 to 10 ps and cuts the maximum transition from 120 to 90 ps. Both
revisions are delivered, and the production one is an ECO on the routed base
database that may change at most 3% of the instances (about 1,500 of 50,000),
leaves the tree, macros and flops where they are, stays logically equivalent,
keeps setup met and keeps hold buffers under 8% of the standard-cell area.
We prepare for it in the base:

- Tree slew. The base tree already meets 90 ps at SS, so the ECO has nothing
  to do on it. Sign-off's own bar for clock pins is 60 ps at TT.
- Data slew. The base repairs data nets with a 25% slew margin, to
  120 x 0.75 = 90 ps, so only nets that drift in routing and extraction are
  left for the ECO. The pass-through flights are the tightest nets that we
  know of: in run M's production revision the worst pin at SS was a
  flight repeater's input, at 88.2 ps.
- Hold margin. The endpoints whose base hold slack at FF lies between 0 and
  5 ps fail at 10 ps of uncertainty, and so do those under the ECO's own
  target above that. Each costs about one hold buffer. The base's hold
  repair leaves its endpoints just above its 8 ps target (710 of them
  between 8 and 10 ps in run M), so the ECO's target decides how many it
  takes: 854 hold buffers at 5 ps in run M. The flop recovery above moves
  most of those endpoints up (177 under 10 ps on run M's database, against
  848).
- Hold buffers. 8% of about 7,300 um² is 584 um², about 10,000 HB1xp67 at
  0.058 um². The early macro clock branch keeps the macro inputs out of that
  budget, which leaves it to the short flop-to-flop paths, the pass-through and
  the scan shift paths.

The base revision's RTL and scripts stay frozen, so that make rebuilds its
database. The ECO is a script on that database with its own sign-off
configuration, which keeps the same limits and adds the production values.

The ECO stage (``flow/prod_eco.tcl``, run by ``make prod``) reads the base's
final database and its SPEF with the production constraints, removes the
fill, and repairs slew, setup and hold with the resizer. Slew repair takes
only the nets within 4% of the limit on the extracted parasitics, since on
a net that the ECO leaves the flow's extraction equals sign-off's (98.5 and
98.45 ps at run M's worst pin) and the routing of new nets beside a flight
raised it by 2.0 ps in run M. It repairs them to 10% under the limit. In
run N the new wires of a buffered flight raised the flight beside it by
5.3 ps, to 89.4 ps, so the 4% margin is thin, and 7% is the value to
build next. Hold
is repaired to 3 ps over the 10 ps of uncertainty, because the estimate
before the ECO's own route read 1.8 ps better than sign-off in run M (5.0
against 3.2 ps). At 10% and 5 ps, run M's ECO took 304 nets and 848
endpoints and touched 2,159 instances, over the 3% budget. Flop masters are kept out of the resizer,
the clock nets are untouchable, and any clock-tree cell or flop that it
resizes takes its base master back. Only new and resized cells are
legalized, every other cell locked, and only the nets whose pins changed
or moved lose their wires. The incremental global route is resistance
aware, since without it the changed long nets stayed on M2 and M3 and lost
20 ps of setup (``runs/route_repair.rst``). The detailed router then routes
those nets, fill goes back in, and the stage writes the database, DEF,
netlist and SPEF under ``build/cic_eco``.

The base holds every hold path to 5 ps in its own timing ECO (flavour
steps along the path), so that the 10 ps of the production revision finds
few endpoints. On run G's database 15 endpoints at FF lay under 5 ps, and
12 hold buffers mended them (``scripts/headroom.tcl``, ``runs/closure.rst``).

Tall derivative
---------------

A second chip floorplan stacks the pipes in columns and gives each copy a
slot that is taller than it is wide. For it we build ``cic_tall``, the same
netlist and function with the same pins on the same edges in the same
order, in a core of 1:1.6 instead of 1.6:1. It is taped out after the first
lot's correlation, so it is built from RTL on the production stepping's
values (10 ps of hold uncertainty, 90 ps of maximum transition) and has no
ECO revision. ``OUTLINE=tall`` selects it in every stage of the flow
(``make tall`` builds it in ``build/cic_tall``), and the base's stages run
exactly as before with the default ``OUTLINE=wide``.

Outline
~~~~~~~

The core keeps the base's area. It is 2,400 sites (129.60 um) wide and 768
rows (207.36 um) tall, a ratio of 0.625, and the die with the same 1.08 um
margin is 131.76 x 209.52 um, or 27,607 um², the base's figure. The
floorplan check compares the core with this size to 1%, so a tall
configuration that was placed in the wide outline (of the same area) fails.

.. code-block:: text

                 north: depth, clk, rst_n, desc_in
          +--+------------------------------------------+--+
          |  | [grad] gradient  [S4a] r4 [S4b]  hashes, |  |
          |  |        logic                     input   |  |
          |  |------------------------------------------|  |
          |  |      [S0a] r0 [S0b][S1a] r1 [S1b]        |  |
          |P1|------------------------------------------|P2|
          |  |      [S2a] r2 [S2b][S3a] r3 [S3b]        |  |
          |  |------------------------------------------|  |
          |  |  minimum,          [T0]  cmp  [T1]       |  |
          |  |  admission                               |  |
          |  |------------------------------------------|  |
          |  |  output regs, message queue, pause       |  |
          +--+------------------------------------------+--+
                 south: desc_out, cim, pause, scan
          west: pass_in, ring in        east: pass_out, ring out

Descriptors still flow north to south, but that is now the long axis, about
207 um, while the pass-through crosses only about 130 um.

Pass-through strips
~~~~~~~~~~~~~~~~~~~

Global placement keeps every cell but the pass-through stages out of the
strips along the west and east edges. In the base they are 20 um wide,
which leaves the macro band its room. On the tall core a 20 um strip would
take 31% of the core for about 440 um² of stage cells and starve the
north strip of rows, so we derive it again. Stage 1 with its inverters is
about 230 um² over 207 um of height, 1.1 um of width, and each row holds
less than one bit (576 bits in 768 rows). The strips are 8 um wide
(``PASS_STRIP``), which leaves room for the ports' hold buffers and the
taps, and gives the macros a field of 113.6 um. Every macro stands its
2 um halo inside the field, so no halo reaches into a strip.

Macros
~~~~~~

A sketch pair is 34.72 um wide, and two back to back are 69.44 um, so the
eight banks of rows 0 to 3 stand in two tiers of two pairs, centred on the
core (x = 31.16 to 100.60 um in die coordinates). Each tier keeps the wide
band's rules: the banks of a row face each other across an 18 um channel
that holds the row's pipeline, and neighbouring pairs abut with their
pinless edges. The tiers stand ``TIER_GAP`` (10 um) apart, and the upper
one 10 um under the fifth row.

- North strip. The gradient store stands under the depth-update pins with
  its centre in the first bump column (x = 21.70 to 30.06 um), halfway
  between two bump rows of that column as in the base (centre at
  y = 184.74 um). The fifth sketch row stands flush north, about midway
  between the gradient store and the east end of the field (x = 58.00 to
  92.72 um, on the M9 strap phase that run O's place had), with the input
  registers and
  the hashes east of it under the descriptor pins, and the gradient logic
  west of it. Above the upper tier that leaves about 3,000 um² of rows for
  the hashes, the gradient monitor and the input register (about 1,900 um²
  by the size table, so about 63% filled before the tree and repair).
- Tiers. Rows 0 and 1 stand 10 um under the fifth row, rows 2 and 3 10 um
  under them. The five-way minimum (80 bits) gathers its inputs mostly
  vertically, on M5 and M7, with horizontal runs of 20 to 50 um from the
  channels of rows 1, 3 and 4 in the gaps between the tiers, so it no longer
  crosses the pass-through on M6 over the macros.
- Table. The table pair (2 x 16.72 + 20 = 53.44 um with its compare
  channel) stands about 10 um under the lower tier at the east end of the
  field (x = 67.24 to 120.68 um, y = 35.184 um), so the lookup, the
  pending-write compares and
  the decision with its one-cycle insert-to-lookup loop sit together
  beside the minimum, just above the output register. Its address comes
  from the hashes in the north strip one cycle ahead. That path has about
  941 - 160 (macro lead) - 28 - 55 (setup) - 55 (skew) = 645 ps for about
  200 um of buffered wire, which takes well under 200 ps at SS. The table
  pair's bottom is 34.10 um above the south edge.
- South strip. The output registers, the message queue and the pause logic
  keep the base's rules. The south pins keep the base's order and pitch
  (``SOUTH_PIN_PITCH``, 0.192 um) under the centre, so the queue's two
  regions under its pins are the base's: 5.7 um and 29.2 um deep (at the
  first placement, the same as the base's). The floorplan keeps at least
  30 um (``SOUTH_STRIP``) under the table pair.

The heights add up to 33.6 (fifth row) + 10 + 33.6 + 10 + 33.6 + 10 + 42
(table) = 172.8 um, which leaves the south strip 34.56 um of the 207.36 um,
and 34.25 um once each tier stands on the row grid and the macros on M4's
grid.

Pass-through and pins
~~~~~~~~~~~~~~~~~~~~~

Bit i keeps the same height on both edges, and the flops and repeaters are
placed at their pins' height by the same script as in the base. The west
and east pins take one slot every 0.339 um (611 slots over 207.36 um), so
the 576 bits span 195 um. The flight between the strips' inner edges is
113.6 um instead of 168 um. On M6 that is 1.35 kOhm and 20 fF, an RC of
27 ps against 59 ps, so the one repeater a bit in the middle of the flight
leaves both halves well under the limit. The bits take 576 of the 3,240 M6
tracks (18%, against 32% in the base). Over the table pair's 42 um that is
124 bits of 656 tracks (19%), and the minimum no longer crosses them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Room
   * - north
     - ``depth_*`` west of ``clk`` and ``rst_n``, ``desc_in_*`` east
     - 246
     - 0.83 um each for the depth pins, 0.31 um (six M5 tracks) for the
       descriptor pins
   * - south
     - ``desc_out_*``, ``cim_*``, ``pause_xoff``, ``scan_*``
     - 380
     - outputs at 0.192 um under the centre, scan ports in 15 strips of
       8.64 um
   * - west
     - ``pass_in``, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - 611
     - 0.339 um each, 7 M4 tracks
   * - east
     - ``pass_out``, ``ring_out_*``
     - 609
     - 0.339 um each

The north pins keep the base's rule: the depth pins between the west strip
and the centre, the descriptor pins between the centre and the east strip.
Every edge keeps the base's order, since the same script places them. The
scan chains still hold equal counts of flops (716 or 717 in chains 0 to
14), and their ports stand at the centres of 15 equal strips of the south
edge.

Clock tree and ports
~~~~~~~~~~~~~~~~~~~~

The tree starts from ``clk`` at the centre of the north edge, and the
farthest register is about 270 um away (Manhattan) against about 230 um
in the base. The port registers on the south edge are the farthest group,
and their arrival must stay within 5% of the period (47.05 ps) of the mean
arrival at all registers. We read the port skew at the first tree stage.
The macro clock branch keeps its four drivers, split at the top of the
lower sketch tier and at the clock pin's x. The lower pair of drivers
stands 104 and 123 um from the root at the north edge, against at most
84 um in the base, so a quarter driver farther than 100 um
(``MACRO_CLOCK_REACH_UM``) hangs on a repeater halfway between the root and
the far drivers' mean. Without it, run O read 91.7 and 101.5 ps of slew at
their inputs at SS.

The derivative carries the production hold uncertainty from its first
placement. A macro input fed straight by a bare scan flop at FF needs the
macro's 55 ps of derated hold, plus 10 ps of uncertainty and the flow's 8 ps
hold margin, less the flop's 26.6 ps (SDFHx1 in LVT with the 5% early
derate), so the macro clock must lead that flop by at least 46.4 ps at FF.
The clock check holds the lead against the registers' mean to 47 ps at FF
(the base keeps 40 ps) and 80 to 160 ps at SS. A launching flop that its tree
clocks earlier than the mean leaves its macro pin less than the mean lead,
and OCV on the unshared clock path takes a few picoseconds more, so the
floor alone does not keep every macro pin out of hold repair. The hold
slack at the macro pins before repair, and the hold buffers that they
take, are read at the tree stage and kept in the derivative's run record.

Hold repair and its margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold to ``HOLD_MARGIN_PS`` over the constraints'
uncertainty. With 10 ps from the start, a margin of 8 ps gives a target of
18 ps, against 13 ps in the base. In run N the base's repair at 13 ps gave
7,276 hold buffers and sign-off read 4.1 ps of hold slack, 3.9 ps under the
flow's margin. The derivative's estimate by reading was about 7.1% of the
standard-cell area in hold buffers, against the limit of 8%, which is thin.

The derivative's first trial build at 8 ps (tall trial 1, in the
derivative's run record) confirmed it at its tree stage: 10,194 hold
buffers, 7.21% of the cell area, before detailed placement and routing add
their share. The base needs its 8 ps because the production ECO later adds
5 ps of uncertainty to a routed database; the derivative carries the
production values from the start, so its margin before the timing ECO need
only cover the error of the placement estimate against extraction. The
timing ECO's flavour steps then repair to ``ECO_HOLD_MARGIN_PS`` (5 ps) on
extracted parasitics, as in the base, and set the final margin: run N's
timing ECO read +3.9 ps of hold at FF where sign-off read +4.1 ps. The
derivative therefore repairs to 4 ps before the timing ECO
(``HOLD_MARGIN_PS`` follows the outline variable in the flow settings).
At 4 ps (tall trial 2) its tree stage took 7,567 hold buffers (5.45%)
and read hold at FF at -0.2 ps on the placement estimate, which the timing
ECO repairs.
Counted by the kind of sink, 4,775 of the 7,567 drive a scan flop's scan
input, 1,920 logic, 872 a flop's data input and none a macro pin (the
base's tree stage of the same commit: 3,839, 1,774 and 736).

With the 4 ps margin the macro lead floor of the last section is
55 + 10 + 4 - 26.6 = 42.4 ps, and 43.4 ps with the timing ECO's 5 ps. The
clock check keeps the 47 ps derived for the 8 ps margin, which covers both.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps its rules (M9 straps of each net every 4.32 um, M8 in every
gap between rails, the macros' own M8 straps and cut arrays), so only the
bumps move. The chip places the tall copy so that bump columns fall at
x = 25.88 + 40i um (i = 0 to 2) and rows at y = 4.76 + 40j um (j = 0 to 5)
in the block's coordinates, VDD where i + j is even, nine bumps of each
net. Both are centred on the die. The gradient store stands in the first
column between a VDD bump (y = 164.76 um) and a VSS bump (y = 204.76 um),
20 um from each, with its centre under both pads as in the base. Every macro
has a bump of each net within 30 um of its centre, and no point of the
core is more than 50 um from a bump of each net. A column at x = 15.26 um,
right over the gradient store, was weighed too: it leaves the table pair
33 um from a VDD bump and a corner of the core 56 um from the nearest bump.

Each net has nine bumps against ten in the base for the same current. The
drop in the base lay mostly in the M9 straps and stacks next to the worst
macro, which do not scale with the bump count, so the bump count alone
would move run N's 1.95% to about 2.2%. The rows at j = 0 and 5 lose 4.3 um
of their 16 um pads beyond the core, and they feed the gradient store's VSS
and the fifth row, so this is an estimate, and sign-off's drop analysis on
the tall layout is the measurement. The feed points are drawn from the tall
grid by ``make OUTLINE=tall power-sources`` into a file of their own
(``flow/power_sources_tall.toml``), which only ``signoff/cic_tall.toml``
includes. The wide outline's feed points stay in
``flow/power_sources_wide.toml``, included by the base's and the production
revision's configurations. The floorplan check fails if a configuration's
feed points fall outside its die.

The alignment holds for every copy only if the chip's slots repeat at a
multiple of the bump pitch in both directions, for example 160 x 240 um for
the tall copy. A copy that is placed off this grid sees the rows move by up
to 20 um, which can put the gradient store back on one bump and 39 um from
the other net, as in the base before the store was moved. The integration
notes state this for both outlines.

What the first build changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first full build (run O) met setup (+2.3 ps at SS), the
port skew, power (108.1 mW), DRC and the bench in sign-off, and failed four
checks, and the second (run P) failed one more. Each has a fix in the flow,
and none touches the base's database.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Sign-off in run O
     - Cause
     - Fix
   * - ``lvs`` and ``routing``: one VDD to VSS short on M8 at
       (104.42, 35.27) um
     - The table pair's bottom stood 0.228 um above a rail. The M8 strap
       on its bottom VSS bar reaches 0.096 um below the macro, and the core
       VDD strap under the edge stopped 21 nm short of the macro, so the
       grid kept it.
     - The pair stands at 35.184 um, where the core strap at each edge runs
       into the macro and is left out, and the next one keeps 51 nm. The
       power grid stage fails on M8 of the two nets within 40 nm.
   * - ``ir``: VDD drop 3.23% at the gradient store
     - The store stood at the west end of the field, 10.6 um beside its
       bump column.
     - The store's centre stands in the column (x = 21.70 um); the
       floorplan check holds it there.
   * - ``electrical``: slew 101.5 and 91.7 ps at the lower macro clock
       drivers' inputs
     - The root's star of wires to the lower tier is 104 to 123 um long.
     - A repeater halfway to the far drivers.
   * - ``slack``: hold -1.7 ps at SS on 16 SRAM read captures
     - The timing ECO's flops step to a slower flavour raised their hold
       time. The SRAMs' one view gives the same clock-to-output at SS as at
       FF, so those paths miss at SS first, and the ECO's hold swaps looked
       at FF only.
     - The ECO's hold swaps run at SS too, and no swap may take either
       corner's worst hold below zero.
   * - ``ir`` in run P, after the fixes above: VSS drop 7.0% at the fifth
       row's east bank
     - With the gradient store in its column, the fifth row stood midway
       at 59.02 um, 5.35 um east of run O's place. Every other macro read
       under 2.7%. Why that bank's connection to the straps is weak there
       was not traced.
     - The fifth row keeps run O's phase against the 4.32 um M9 strap
       pitch (58.00 um), which run Q signs off.

Spare cells and decaps
~~~~~~~~~~~~~~~~~~~~~~

The spare groups keep their reach (a group within 20 um of every point of
the logic) and their script, and so do the decaps, which are placed before
detailed routing by the same rules. Both follow the placed cells, not the
outline, so their counts differ from the base's (49 spare groups at the
first placement, 58 in the base).
