Placement with five sketch rows
===============================

Five sketch rows bring the design nearer its planned size, and the RTL
default is now ``SKETCH_ROWS`` = 5. This run takes the five-row design
through synthesis, floorplan, power grid and placement (``make ci-place``, 8
threads), then through a global route of the placed database (``make
congestion``). Timing is at SS with placement parasitics, the functional
SDC, 5% OCV, 10% on the SRAM macros, 28 ps of setup uncertainty and ideal
clocks. Figures that involve the SRAM pins rest on the macros' typical view
and are estimates. The message queue keeps its head message in the output
register and the rest in a seven-entry buffer that never shifts, and
``cim_ready`` picks between a take and a hold value in front of the output
register and the queue control.

Synthesis
---------

Sign-off's size check counts 45,851 logic cells at five rows and 42,066 at
four (a trial build of the same RTL). The netlist has 47,999 cells and 10,934
flops. Areas include the macros.

================  ======  ======  ======  ========
unit              cells   flops   macros  area um2
================  ======  ======  ======  ========
u_sketch          17,275   3,505      10   5,118.3
u_gradient         7,927   1,834       1   1,318.6
u_table            4,808     862       2   2,014.2
u_hash             4,077      82       0     560.8
u_msg_queue        3,699   1,182       0     601.7
u_registers        3,695     590       0     478.5
u_desc_pipe        3,310   1,506       0     537.9
u_pass_through     2,304   1,152       0     386.3
u_ring_station       786     196       0     108.3
u_maint              102      19       0      13.0
u_reset_ctrl          14       6       0       2.3
total             47,999  10,934      13  11,140.1
================  ======  ======  ======  ========

Synthesis had merged equal registers of the sketch rows. Every row registers
the descriptor's increment for itself, but once the design was flattened
Yosys kept one copy, so a single ``s3_increment`` register in row 2 fed the
adders of all five rows across the band and the north strip. That path was
the worst one on the first five-row netlists (row 2's ``s3_increment[8]`` to
row 0's ``s4_counter[13]``, with about 450 ps of buffers across the band).
Every module that is built more than once (sketch rows and banks, clock
gates, synchronizers) now keeps its hierarchy until the netlist is mapped,
and each row has its own registers again. On the same RTL that added 140
flops and removed 286 cells.

Floorplan
---------

The scan netlist measures 7,580.0 um² of cells and 4,447.5 um² of macros.
With the 30% allowance, 53% utilization and 1.6:1 the core is 207.36 x 129.60
um (240 pairs of rows), and the placed design fills 49.8% of it.

The band keeps four pairs, 138.88 um wide, from x = 35.32 to 174.20 um and
y = 44.78 to 78.38 um. The fifth pair stands flush with the north edge,
midway between the gradient store and the west table bank, 35.4 um from
each. Its banks face each other across their own 18 um channel like the
band's pairs (the west one mirrored), from x = 64.85 to 99.57 um. The pair
is 33.6 um tall against the tables' 42 um, so it leaves 18.7 um of rows above
the band, where the tables leave 10.3 um.

Message queue
-------------

The first five-row runs kept the first round's queue region: all the
queue's flops in one region from the south edge up to the band, 10 um wider
than the cim pins on each side, about 48 x 43 um. Global placement keeps
every other cell out of a region. On the six-entry queue the 1,180 flops
filled only about 33 x 28 um of it, and the rest stayed empty under the
band. The cells kept out crowd its sides, and the overflow lay in a column
along its west edge, where the descriptor outputs meet it. This is most
likely also why a wider region made the first round's overflow worse.

The queue now gets two regions, each only as deep as its own cells need at
the placement density of 0.62. The first holds the 754 cells in the fanout
of ``cim_ready``: the output register, the queue control and the selects in
front of them. The second, right behind it, holds the 1,010 entry flops.
``cim_ready`` moved to the middle of the 144 ``cim_data`` pins, so that its
buffer tree spreads both ways.

::

   [INFO FLW-0003] cells 7580.0 um2, macros 4447.5 um2, core 207.36 x 129.60 um
   [INFO FLW-0041] 754 cells selected by cim_ready up to 4.32 um, 1010 entry flops up to 16.74 um
   [INFO FLW-0023] 10735 core and 199 ring flops in 16 chains
   worst slack max 92.8
   tns max 0.0

Results
-------

Overflow is counted by a global route with the layer adjustments of the
route after the clock tree, cut off after 10 rip-up rounds so that runs
compare. The queue's RTL changed three times during these runs: the first
rework prepared take and hold values in the register process, the second
put the select in a module of its own and kept a second register and six
entries, and the third is the one described above.

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 8 10 10

   * - run
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - overflow
     - wire (um)
   * - first-round placement setup, first queue rework
     - -44.7
     - +3.2
     - 0.0
     - 1,094
     - 861,464
   * - second queue rework, ``cim_ready`` amid its pins, selected flops in a strip, entries up to the band
     - -15.8
     - +9.1
     - 0.0
     - 83
     - 872,206
   * - registers kept for each sketch row
     - +17.8
     - +20.2
     - 0.0
     - 27
     - 831,246
   * - regions only as deep as their own cells, selects included
     - +44.6
     - +44.9
     - 0.0
     - 9
     - 758,249
   * - a later revision of the second rework
     - +76.1
     - +78.2
     - 0.0
     - 17
     - 768,798
   * - third queue rework, five rows as the RTL default
     - +88.7
     - +92.8
     - 0.0
     - 8
     - 755,815

On the later revision of the second rework, the first round's queue region
gives -36.9 ps before repair, +2.7 ps after it and 373 overflowing edges, so
the regions alone are worth 75 ps after repair (113 ps before it) and nearly
all the overflow.

The full global route of the last run (``make congestion``, the router's
own 50 rounds) ends with no overflow after 15 rounds:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              383520        218772           57.04%             0 /  0 /  0
   M3              752473        343729           45.68%             0 /  0 /  0
   M4              619412        246428           39.78%             0 /  0 /  0
   M5              674438        104478           15.49%             0 /  0 /  0
   M6              569959        169771           29.79%             0 /  0 /  0
   M7              570234         15975            2.80%             0 /  0 /  0
   Total          3570036       1099153           30.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 746856 um

All 8 edges left after 10 rounds lie in one column of M9 strap stacks (x =
96.3 um) between the south edge and the band, along the queue regions' west
edge. The north strip has none.

The worst paths after repair:

=====================================================================  ========
path                                                                   slack ps
=====================================================================  ========
``u_sketch.s5_estimate[15]`` to ``u_table.count[3]``                      +92.8
``cim_ready`` to ``u_msg_queue.count[0]``                                 +197.7
``u_msg_queue.cim_data[60]`` to its port                                  +148.0
clock-gate enable, ``u_table.g_entry[2]``                                 +273.7
sketch row, ``s4_counter[14]`` of row 4                                   +275.8
=====================================================================  ========

The worst one runs from the sketch minimum, just below the band, to the
table's logic in the north strip, and spends about 300 ps in ten wire
buffers on the way.

Checks and times
----------------

``make ci-place`` passed from an empty build folder in 6 min 40 s: both
modes' constraints, macros, supply pins and all 10 floorplan and scan
checks. ``check-floorplan-selftest`` refuses all four bad cases, two of them
new for the fifth pair (lowered 3 um from the north edge, and a cell in its
channel halo). ``signoff run --early`` passes on the placed database. The
runs before the RTL default changed were trial builds with
``SKETCH_ROWS=5``, which ``ci-place`` refuses.

Times on 8 threads: synthesis 40 s, floorplan 13 s, power grid 105 s,
placement 92 s, ``make congestion`` 3.6 min.

Not checked here: hold, the clock tree, routing and sign-off timing. After
repair 56 pins still exceed the 120 ps slew limit, by 6.6 ps at most. The
gradient logic spreads into the channels of band rows 0 and 1, whose own
pipelines then sit beside the band. It costs no timing at placement, but
those channels do not hold their rows' pipelines as the plan intends.
