First placement of the full design
==================================

This run took the RTL of all units through synthesis, floorplan, power grid
and placement (``make ci-place``, 8 threads). Timing is at SS with placement
parasitics, the functional SDC, 5% OCV, 10% on the SRAM macros, 28 ps of setup
uncertainty, ideal clocks, scan flops and clock gates in. Figures that involve
the SRAM pins rest on the macros' typical view and are estimates.

Synthesis
---------

The first synthesis of the complete RTL gave 45,260 cells and 10,121 flops.
The RTL then moved on while we worked, and the run below is on the later
netlist (``build/cic/reports/synth_units.txt``). Areas include the macros.

================  ======  ======  ======  ========
unit              cells   flops   macros  area um2
================  ======  ======  ======  ========
u_sketch          14,059   2,717       8   4,092.1
u_gradient         7,849   1,834       1   1,312.6
u_table            4,785     862       2   2,013.1
u_msg_queue        3,813   1,161       0     578.9
u_registers        3,625     590       0     470.3
u_hash             3,375      72       0     475.6
u_desc_pipe        3,307   1,506       0     538.4
u_pass_through     2,304   1,152       0     386.3
u_ring_station       788     196       0     108.0
u_maint              102      19       0      13.0
u_reset_ctrl          10       6       0       2.0
total             44,019  10,115      11   9,990.5
================  ======  ======  ======  ========

At synthesis 22.7% of the cells are SLVT, and 22.1% after placement.

Outline
-------

The scan netlist measures 6,921 um2 of cells and 3,886 um2 of macros. With
30% allowed for repeaters, repair, the clock tree and hold buffers, 53%
utilization and 1.6:1 give a core of 196.99 x 123.12 um. The first outline,
with 15% allowed, was 189.22 x 118.26 um, and placement alone already took
it to 53.8%, so we raised the allowance. The placed design now fills 50.2%.

Timing
------

The first placed runs failed only on ``cim_data``, whose path runs from the
message queue's select flop through the 2:1 select to the south edge. The
queue had been placed above the sketch band, 60 um or more from pins that
were spread over 78 um of the south edge.

=========================================  ==========  ==========
change                                     WNS ps      TNS ps
=========================================  ==========  ==========
first placement, south pins spread           -313.9    -28,860.7
regions for the pass-through and queue       -241.1    -10,930.9
south outputs packed under the centre        -182.8     -8,198.2
setup repair after placement                  -31.4       -120.5
outline with 30% allowance                    +10.7          0.0
=========================================  ==========  ==========

The run reads ``worst slack max 10.7`` and ``tns max 0.0`` after
``repair_timing``, and -74.1 / -4,290.8 ps before it. Its worst path is
``u_msg_queue.taken`` to ``cim_data[141]``: the flop, four buffers that
spread the select to its 145 loads (140 ps), the AND2/AOI21 select (65 ps),
three wire buffers (88 ps) and the port buffer (50 ps), against the 413 ps
that the 500 ps budget leaves. Replicating ``taken`` in the RTL, one copy for
each 16 bits, would take most of the 140 ps off. The worst
register-to-register path ended at row 2's ``s4_counter``, at +1.3 ps before
repair. It was not the row's own loop, as we first read it, but started at
an ``s3_increment`` register that synthesis had merged across the four rows,
with about 520 ps of wire buffers on the way. The record of the five-row
placement describes the fix.

Congestion and checks
---------------------

The global route estimate (clock nets left out) used 34.7% of M2 to M7, with
738 overflowing edges on M2, M4 and M6 (392, 218 and 128), nearly all in and
beside the message queue's region south of the band, where its eight 144-bit
entries shift. Widening that region from 10 to 30 um beside its pins made it
worse (2,802 edges, 39.8% used, WNS +2.3 ps), so it stays at 10 um. The
queue's overflow is open and must be settled before routing.

Later runs corrected two points. Global placement keeps every other cell out
of a region, so the queue's region held little but the queue's own flops,
and the logic between them crowded the rows around it. A wider region was
worse most likely for that reason. And this estimate stopped after 10 rip-up
rounds, with other layer adjustments than the route after the tree, which
found no overflow on this placement.

``ci-place`` passes: both modes' constraints, macros, supply pins and the 10
floorplan and scan checks, and ``check-floorplan-selftest`` refuses both bad
cases.

Times on 8 threads: synthesis 31 s, floorplan 15 s, power grid 92 s,
placement 108 s, checks about 2 minutes; 6.5 minutes from a clean build.

Not checked here: hold, the clock tree, routing and sign-off timing. In shift
mode OpenSTA leaves the gated registers unclocked, so only the functional
mode is held to having no unconstrained endpoint.
