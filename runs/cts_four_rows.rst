Clock tree on the four-row placement
====================================

The first clock tree was built on the four-row placement (core 189.22 x
118.26 um, placement WNS -182.8 ps) with the tree builder's defaults apart
from LVT buffers, the M5 wire model for clocks and the SRAM clock pins taken
off the core clock. The macros then got a branch of their own, built by
``flow/cts.tcl``, and ``scripts/clock_check.tcl`` measured both. All figures
here use placement parasitics.

The check found four faults in that tree. The builder put the root buffer in
the middle of the registers, about 50 um from the ``clk`` pin, so the port's
BUFx2 driver saw the whole trunk wire (``clk (in)`` at 103 to 114 ps of slew
at SS). The clock gates came from synthesis as ICGx1, and their outputs
reached 83 to 92 ps. One leaf buffer of the gated tree of
``u_desc_pipe.g_stage[2]`` stood at (140.9, 40.2) while its seven flops sat
at x = 72 to 89 um in a channel of the sketch band, which gave 128.8 ps at
their clock pins. And the macro branch used BUFx4 leaves on 50 fF of SRAM
clock pins (25 fF each), 164.9 ps at SS, so the macros were late::

    func   SS   macro lead       58.3 to 98.2 (u_gradient.u_store.u_macro/wclk) 80 to 160      FAIL
    func   SS   tree slew        164.9 at macro_clock_leaf_5/Y, 13342 pins, 46 over 90 (tree)      FAIL

A buffer at the clock pin inserted ahead of the tree builder does not work:
the builder skips a net that already holds a buffer and then balances the
unbuffered registers with delay cells instead::

    [WARNING CTS-0105] Net "clk" already has clock buffer clk_pin_buffer9453. Skipping...
    [INFO CTS-0036]  inserted 836 delay buffers

So the pin buffers go in after the tree. The gates are swapped to ICGx3
(LVT) before the tree, the builder runs without obstruction awareness, and
the macro branch uses BUFx12f leaves under four trunk buffers (north and
band, west and east of the clock pin) with a BUFx16f root at the pin. With
that branch the lead is in the window without any delay stage.

.. list-table:: Clock figures at SS and FF, placement parasitics
   :header-rows: 1

   * - figure
     - first tree
     - reworked tree
   * - clk insertion at SS, mean (range), ps
     - 332.9 (289.8 to 372.9)
     - 282.7 (253.8 to 324.5)
   * - clk skew at SS / FF, ps
     - 83.1 / 54.7
     - 70.7 / 44.9
   * - macro lead at SS, ps (window 80 to 160)
     - 58.3 to 98.2
     - 112.3 to 143.9
   * - macro lead at FF, ps (at least 40)
     - 52.2 to 74.2
     - 70.7 to 91.8
   * - largest tree slew at SS / FF, ps
     - 164.9 / 127.0
     - 79.0 / 75.2
   * - hold buffers after repair (6 ps margin)
     - 5,575 (4.52% of cell area)
     - 3,832 (3.14%)
   * - setup WNS / TNS at SS after repair, ps
     - -76.6 / -781.3
     - -67.3 / -787.5

The hold margin of the flow was then raised from 6 to 8 ps. After repair at
6 ps, 60 endpoints sat between 4 and 6 ps and 624 between 6 and 8 ps, and
the production revision takes 5 ps more of hold uncertainty. At 8 ps the
endpoints that the production ECO has to mend are those that routing and
extraction move by more than 3 ps.

Not checked here: the clock check ran at SS and FF in functional mode only,
and skew of 70 ps is left to hold repair rather than balanced further.
