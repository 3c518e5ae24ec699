Design review
=============

This record keeps every fault found by working concrete cases through the plan
before design work began, and through the specification once it was written,
with the failing case, its severity, the fix, and the test or run that covers
it. A run marked planned does not exist yet, and the name given is the one it
will have. Bench runs are named by their ``+test`` argument.

The plan
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Admission did not look for a free way. Set s has one free way, and new
       flows F and G both miss and are admitted within one write latency. Both
       leave with the marker, and the engine then finds the set full for G,
       which must be dropped or must evict a live flow. A set that is already
       full stalls the serial engine or reorders a marked flow.
     - A flow is admitted only into a way that is empty in its lookup's view
       and not reserved by a pending or in-flight write to the set. The pending
       entry carries set and way. With no free way, or a full buffer, the
       insert is refused and counted, and the descriptor passes unmarked.
     - ``bench run table``: the last free way of a set goes to the first of
       two new flows. ``make model``, table pipeline model.
   * - R2
     - high
     - Refreshes and retirements reached the table 64 to 640 cycles after they
       were decided, and lookups could not see them until then. A flow whose
       hold-off expired sent a message with every descriptor until the refresh
       landed, 8 to 80 messages, and filled the message queue.
     - Every table write waits in the pending-write buffer, which lookups
       compare at cycle 4. The writes decided two and one descriptors ahead are
       compared at cycles 5 and 6.
     - ``bench run holdoff``: one message per hold-off under repeated
       bursts. ``make model``, isolation order model.
   * - R3
     - high
     - Retirement race. The engine reads an entry while the isolation queue
       reads empty, but isolated descriptors of the flow are still in the pipe
       or in the TM's enqueue path. The retirement lands, and the next
       descriptor goes to the original queue ahead of them.
     - An entry retires only after its hold-off has run out, no descriptor of
       its port has left isolated for ``RETIRE_DELAY`` cycles, and a newer
       depth update shows the isolation queue empty. The flag is checked again
       at the write, and a hit between the read and the write turns the
       retirement into a refresh.
     - ``bench run retire``: a hit between a retirement's read and write, and
       a port whose isolation queue reports empty too early. ``make model``,
       isolation order model.
   * - R4
     - high
     - The pipeline had nine registers in series (input at edge 0, stages at
       edges 1 to 8), so the TM would have sampled the output at edge 9.
     - Eight registers. The output register loads at edge 7 from the cycle-6
       decision, and the TM samples it at edge 8.
     - ``bench run workload``: the latency figure, held to 8 by the sign-off
       goal. Every run checks the cycle of each output.
   * - R5
     - high
     - Toggle handshake with one side reset. After an access, request and
       acknowledge are both 1. A core reset alone clears the acknowledge, and
       the core replays the held write when it leaves reset. A ring reset
       alone drops the request, and the core performs an access that nobody
       sent.
     - Four-phase handshake, idle at 0. The core acts only on a rising request
       seen after its own reset and initialisation. The station holds its
       request low in and after its reset until the acknowledge is low. An
       access that straddles a reset is answered with an error and never
       performed twice.
     - ``bench run reset_core``: a core reset in each cycle of a ring write.
       ``bench run reset_ring``: an access cut by a ring reset. Sign-off
       crossings check.
   * - R6
     - high
     - Gated flops missed their synchronous reset. A register group gated by
       its write strobe gets no edge during reset and keeps its configuration,
       and a descriptor stage gated by the stage before keeps an unknown valid
       bit.
     - Each clock gate's enable is the functional enable OR the domain's
       synchronized reset. The minimum reset length counts the gates' latches.
     - ``bench run ring``: reset values read straight after reset.
       ``bench run reset_random``: both resets from a random start. Four-state
       check, ``make xprop`` (in CI): no control output unknown after reset
       from an all-unknown start.
   * - R7
     - high
     - The macro band did not fit. Ten macros (100.3 um) with five channels of
       10 to 12 um and their halos need 170 to 180 um of a 177 um core, which
       leaves nothing for the pass-through stages, and a 10 um channel holds
       less than 60% of a sketch row's 300 um² of cells.
     - Only the sketch pairs form the band, with 18 um channels and the pairs
       back to back, 142.88 um in all. The table pair and the gradient RAM
       stand flush with the north edge, and a fifth row goes to the north
       strip.
     - Placed run with five rows (``runs/place_five_rows.rst``): the band of
       four pairs is 138.88 um wide in a 207.36 um core, and the fifth pair
       stands in the north strip. The floorplan check and its self-test in
       CI. Routed runs (``runs/route_five_rows.rst``, builds A and B): global route
       with no overflow (M6 at 29.8%), detailed route with no marker once
       the grid's M6 stack pads became minimum-width bars; with the square
       pads 98 M6 markers stayed over the band (build A).
   * - R8
     - medium
     - A core reset alone in traffic. The registered ready fell about three
       cycles after the pin, so descriptors were taken while the reset was on
       its way, and all of them were then lost without the contract saying so.
     - ``desc_in_ready`` falls at the edge at which the reset acts,
       ``desc_out_valid`` stays low through the reset, and descriptors in
       flight are discarded. The specification gives the assertion delay and
       has the TM stop enqueuing first. A drain during reset was rejected,
       because from a random start state it would send random descriptors to
       the TM.
     - ``bench run reset_core``: resets at the minimum length in mid-traffic,
       and an access in the first cycle after the reset ends. The reference
       model checks in every run that ready is low by the fourth edge after
       ``rst_n`` falls.
   * - R9
     - medium
     - ``cim_ready`` cannot be registered like the other ports. With two
       messages queued and ready high on two edges, a registered ready shows
       the first message twice.
     - ``cim_ready`` selects, in front of the flops, between the prepared
       take and hold states of the output register and the queue's control,
       so the port shows the next message right after the transfer. It never
       reaches ``cim_data`` within one cycle.
     - ``bench run table``: a full message queue, also with ready meeting
       the push. ``bench run workload``: random ready. Sign-off port timing of
       the ``cim_*`` ports.
   * - R10
     - medium
     - The size estimate left out a reset gate on every flop (about 9,200)
       and a repeater on each pass-through bit, which the flight across the
       block needs at SS. The outline and the row count were derived from the
       wrong total.
     - Only control state is reset. The repeaters are counted, and the
       outline becomes about 184 x 115 um. The first synthesis then measured
       more (about 48,000 cells and 10,900 flops at five rows), and the
       outline was set from it.
     - Synthesis and placed runs (``runs/place_five_rows.rst``): cells by
       unit, logic cells 45,851 against the planned 50,000, a 207.36 x
       129.60 um core filled to 49.8% after placement. Routed run
       (``runs/route_five_rows.rst``, run D): sign-off's size check counts
       45,851 logic cells, and its placement check 69,495 placed cells
       (fill and taps aside) of 9,971.3 um², with 4,447.5 um² of macros, at
       54.2% of the 207.36 x 129.60 um core. At 53% and 1.6:1 those areas
       give a core of 208.64 x 130.40 um.
   * - R11
     - low
     - A macro clock advance of 80 to 120 ps at every corner cannot be built,
       because buffer delay changes by a factor of about 1.7 to 1.85 between
       FF and SS.
     - The advance is 80 to 160 ps at SS and at least 40 ps at FF.
     - Clock tree stage of the routed run (``runs/route_five_rows.rst``):
       118.0 to 146.4 ps at SS and 75.5 to 93.7 ps at FF over the registers'
       mean. The clock check (``make clock-check``, run by ``make signoff``)
       measures it again on the final database at each corner and mode.

Checked and found sound at the same time: sketch forwarding over distances 1
to 3 and its early compares, the insert compares at each distance, throughput
of 63/64 against line rate, field widths and table size, the sweep and
initialisation passes, the outline arithmetic, pins per edge against the track
pitches, M6 use over the band, stage timing at SS, the static drop with about
15% of M8 and M9 per net at a 40 um bump pitch, scan chain lengths, and shift
hold at FF.

The specification
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - Case
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - S1
     - high
     - Table hits ignored the descriptor's queue. One key sent to two ports
       (multicast) is isolated on port 1. Its descriptors to port 2 then hit
       the entry and go to port 2's isolation queue without admission or
       marker, and port 1's drained flag decides the retirement for frames
       queued on port 2.
     - Fixed. Entries store the original queue, and every compare (the ways,
       the pending-write buffer, the writes one and two ahead) matches
       signature and queue, so one key on two queues is two flows.
     - ``bench run table``: one key to two ports is two flows.
   * - S2
     - high
     - A core reset alone forgets isolated flows whose frames are still queued
       in the TM. Flow F has frames in port p's isolation queue, the reset
       clears the table, and F's next descriptor misses and goes to its
       original queue ahead of them.
     - Fixed in the interface. Before a core reset alone the TM stops
       enqueuing to the pipe and keeps enqueue stopped until the pipe's
       isolation queues have drained. Stated in the specification's Core reset
       section and in the integration notes.
     - A rule on the TM, so the block has no test of it. It stands in the
       integration notes for the chip's reset sequence.
   * - S3
     - medium
     - A 2-bit message time wraps. An entry stamped with the tick of its last
       message looks fresh again after four ticks, so a flow that returns
       after a pause either never expires or expires at once.
     - Fixed. Age is a countdown 3, 2, 1, lowered by one by each age pass
       (512 slots a tick). Age 1 stays until a hit refreshes it, so a hold-off
       lasts two to three ticks.
     - ``bench run holdoff``: a burst on every third tick sends one message
       per burst.
   * - S4
     - medium
     - A refresh finds the pending-write buffer full. The expired hit sends its
       message but the refresh is lost, so the entry stays expired and every
       following descriptor of the flow sends another message.
     - Fixed. Message and refresh are one action. With the buffer full neither
       happens, the descriptor is still isolated, ``DEFERRED`` counts it, and a
       later descriptor tries again.
     - ``bench run holdoff``: nine flows expire at once, eight refreshes fill
       the buffer, and the ninth is deferred.
   * - S5
     - high
     - ``desc_in_ready`` was driven from the first stage of the reset
       synchronizer, which can be metastable, so a port output could follow a
       metastable flop.
     - Fixed. The synchronizer has three stages. Ready is cleared from the
       second and the core reset comes from the third, one edge later.
     - Sign-off crossings check. ``bench run reset_core``: ready low by the
       fourth edge after ``rst_n`` falls.

Gated macro clocks
------------------

Gating each macro port's clock with its access enable changed the clocking,
so the change was read the same way, by a reader who had no part in it, with
the RTL, the clock-tree script and the macros' views.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The gate adds its delay between the macro branch and the macro pin.
       With the branch unchanged, the lead at the macro pins fell to 79.9 to
       97.5 ps at SS (57.4 to 69.8 ps at FF) with no delay stage, under the
       80 ps bound, and delay stages can only lower it further.
     - high
     - Fixed. The gates stand 2 to 5 um from their pins, so the branch lost
       its leaf buffers and the quarter drivers drive the gates. A trial
       placement then gave 91.6 to 113.2 ps at SS and 64.1 to 79.2 ps at FF.
     - ``make clock-check`` on the final database, in every full build.
   * - G2
     - The change was made for the supply drop, but the worst drop is at the
       gradient store, whose ports are enabled on 5,998 (read) and 5,994
       (write) of the workload's 6,000 cycles: a taken depth update is
       followed at once by the next. Its current does not change.
     - medium
     - No change in the RTL. The gradient store's drop is treated in the
       floorplan and the grid (plan, Power grid); the gates save power at
       the sketch banks only.
     - Sign-off's power and ir checks in the next full build.
   * - G3
     - The saving was expected to be most of the macros' 96.6 mW. Each clock
       pin costs 2.86 mW at full rate; the sketch banks' ports are enabled on
       38.8% to 62.8% of the workload's cycles and the table macros on 99.5%
       and 99.95%, so about 28 mW is saved and the macros come to about
       68.5 mW (an estimate on the typical-only views).
     - low
     - None needed. The plan gives the duties and the saving.
     - Sign-off's power check in the next full build.

Checked and found sound: each gate's enable comes from a register through a
few gates at most and has over 500 ps of slack at SS against the early macro
clock; the macro models and views act only on enabled edges, and every user
of read data takes it one edge after an enabled read or ignores it, so
removing idle edges changes no function; ``scan_en`` holds every gate open in
shift, as the free-running clock did; the initialisation writes pass through
the same enables, and the four-state check passes; each macro's gates stand
within 1 um of each other.

Core reset fan-out
------------------

Release 1.0's timing put the core reset on the block's worst setup paths,
so the RTL was changed once more after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - The five worst setup paths at SS (+10.9 ps) all start at
       ``u_reset_ctrl.core_reset``, one register that drives the synchronous
       reset of control state in every unit. The path to
       ``u_gradient.g_queue[41].queue_share[6]`` is 838 ps of data through
       about twenty buffers in series. In the synthesized netlist the register
       has 810 loads (gradient monitor 375, registers 210, table 67, message
       queue 38, descriptor pipe 18, each sketch row 16, maintenance 12,
       sketch control 10).
     - medium
     - Fixed. The third stage is twelve registers with a keep attribute, one
       for each of the seven units that are reset and one for each sketch row,
       all loaded from the second stage (``core_released``), so the reset
       still acts on the same edge. Synthesis keeps all twelve, and the
       largest copy drives the gradient monitor's 375 loads.
     - ``bench run reset_core`` and ``bench run reset_random``, with the
       other bench runs, in sign-off's bench check on the changed RTL (16 of
       16 items pass), and the mutant check (28 of 30, 20 of 20 in control,
       the same survivors). The four-state check passes. In run M's final
       database the worst setup paths are the table engine's address into
       a table macro (+7.9 ps at SS, flow's extracted timing), and no reset
       path is among them.

Tall derivative
---------------

The derivative's floorplan and grid were worked through against the
requirements and the plan before the first run, T1 to T3 on the first
draft, T4 to T10 on the plan's section for the derivative by one reviewer
who had no part in it and read only the requirements and the plan. T11 to
T14 are what the first full build's sign-off (run O) found, and T15 what
the second's (run P) found.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The feed points were one committed file, drawn from the wide grid and
       included by the settings that both revisions share. On the tall core
       128 of 294 VDD points and 114 of 314 VSS points fall east of the
       core, and none lies above y = 129.6 um, so the top 38% of the core,
       with the gradient store at y 168 to 196 um, has no feed. Drawing the
       file again for the tall outline would leave the wide die's east
       96 um without feed, and one build makes all three configurations.
     - high
     - Fixed. One feed-point file for each outline
       (``flow/power_sources_wide.toml``, ``flow/power_sources_tall.toml``),
       drawn from that outline's grid and included by each configuration's
       own settings, not the shared ones. The flow and ``scripts/ir_path.py``
       take the path from the outline. The floorplan check fails when a
       feed point lies outside its configuration's die (``feed_points``).
     - The IR sign-off of all three configurations in the release run. The
       floorplan check's self-test refuses the other outline's feed points
       (``make check-floorplan-selftest``, both outlines).
   * - T2
     - Both outlines have the same die area, so the die-area goal passes a
       tall configuration built in the wide outline, which is the likely
       first result while the floorplan script fixes 207.36 x 129.60 um. The
       floorplan check's absolute tolerance of 0.02 on the ratio accepts
       0.605 to 0.645 (plus or minus 3.2%).
     - medium
     - Fixed. The core's size and ratio follow ``OUTLINE``, and the
       floorplan check compares the core with its outline's frozen size
       (129.60 x 207.36 um for the derivative) and ratio at 1%
       (``outline``).
     - The floorplan check's self-test refuses the other outline's size
       (``make check-floorplan-selftest``, both outlines), and the
       floorplan check of all three final databases in the release run.
   * - T3
     - With the production hold uncertainty from the start and the flow's
       8 ps hold margin, the plan's FF floor of 40 ps of macro clock lead
       leaves every macro pin fed by a bare scan flop 1.4 ps short (about
       1,400 buffers). The base's measured lead (78.7 to 92.8 ps) hides it.
     - low
     - Fixed. The derivative's window at FF is derived in the plan from its
       uncertainty, margin and the macros' derated hold (46.4 ps), and the
       clock check holds it to 47 ps, the base to 40 ps.
     - The clock-tree check of ``cic_tall`` in the release run.
   * - T4
     - The macro clock lead is held against the registers' mean, but a
       macro pin's hold compares with the flop that launches into it. With
       55 ps of register skew at FF (101 ps at SS over 1.85), a launching
       flop 27 ps early leaves a bare flop's pin 15 ps of lead at a mean
       lead of 42 ps, about 26 ps short of the 18 ps repair target, and OCV
       on the unshared clock path takes more. About half of the 1,730 macro
       inputs could need one or two hold buffers (50 to 100 um², 0.7% to
       1.4% of the cell area), against a hold-buffer estimate of 7.1% and a
       limit of 8%.
     - high
     - The plan now says that the floor bounds the mean only. The hold slack
       at the macro pins before repair and the hold buffers there are read
       at the derivative's tree stage and kept in its run record. The
       measured lead (78.7 to 92.8 ps at FF in the base) stands far above
       the floor, and sign-off's hold check at FF judges every macro pin.
     - ``cic_tall``'s tree stage (hold before repair, by endpoint), its
       hold-buffer share in the release run, sign-off's ``slack`` at FF.
   * - T5
     - The 20 um pass-through strips were carried over from the base. On the
       tall core they take 8,294 um² (31%) for about 440 um² of stage cells,
       and the rows above the upper tier keep about 2,020 um² for about
       2,440 um² of hashes, gradient monitor and input register with the
       floorplan's 30% allowance.
     - medium
     - Fixed. The strips are derived for the outline (stage 1 needs 1.1 um
       of width over 207 um) and are 8 um wide, which gives the field
       113.6 um and the north strip about 3,000 um² of rows.
     - ``cic_tall``'s placement and global route (no overflow).
   * - T6
     - The south strip's 30 um was copied from the base, while the message
       queue's regions stand under its pins, whose span is said to shrink on
       the narrower edge.
     - medium
     - No fault. The south pins keep the base's pitch (0.192 um), so the
       queue's regions are the base's (5.7 and 29.2 um deep at the first
       placement of both outlines), within the 34.25 um under the table.
     - ``cic_tall``'s placement log (FLW-0041).
   * - T7
     - The die (131.76 x 209.52 um) is not a multiple of the 40 um bump
       pitch, so copies stacked at the die pitch see the bump rows move by
       9.52 um per copy. At 25.72 + 40j the gradient store sits on one bump
       and 39 um from the other net, the position that measured 6.8% in the
       base before the store was moved.
     - medium
     - The integration notes ask for slots at a multiple of 40 um in both
       directions for both outlines (for example 160 x 240 um for the tall
       copy) and for a new drop analysis where the chip cannot keep it.
     - The IR sign-off at the stated alignment; other offsets are not run.
   * - T8
     - The 2.2% drop estimate scales the base's 1.95% by the bump count, but
       most of the base's drop lay in the straps and stacks next to the
       worst macro, and the rows at j = 0 and 5 lose 27% of their pads
       beyond the core.
     - low
     - The plan marks 2.2% as an estimate and takes sign-off's drop
       analysis on the tall layout as the measurement.
     - ``cic_tall``'s IR sign-off.
   * - T9
     - Macro halos reached into the strips: the gradient store stood at the
       field's west edge, and the table pair at its east edge.
     - low
     - Fixed. Every macro stands its halo inside the field.
     - The floorplan check's ``halos`` and ``north_macros`` on ``cic_tall``.
   * - T10
     - Figures disagreed: the bits were "one every 0.36 um" against slots of
       0.339 um (124 bits over the table's 42 um, not 117), the minimum is
       five-way (80 bits), and its gather is not purely vertical.
       The scan strips and the south pin order were not shown to follow
       the base.
     - low
     - Text corrected. The chains hold equal flop counts (716 or 717), not
       equal widths, and the south pins keep the base's order, placed by
       the same script.
     - The plan's section; the scan chain file and the pins check of
       ``cic_tall``.
   * - T11
     - Found by run O's sign-off (``lvs``, ``routing``): one VDD to VSS
       short on M8 under the table pair's bottom edge. The macro's own
       strap on its bottom VSS bar reaches 0.096 um below the macro, and a
       core VDD strap that stopped 21 nm short of the macro stayed in the
       grid.
     - high
     - Fixed. The table pair stands where the core strap at each of its
       edges runs into the macro (35.184 um), and the power grid stage
       fails on M8 of the two nets within 40 nm (it refused run O's grid).
     - The ``lvs`` and ``routing`` sign-off of ``cic_tall`` in the release
       run.
   * - T12
     - Found by run O's sign-off (``ir``): 3.23% of VDD drop at the gradient
       store, which stood at the west end of the field, 10.6 um beside its
       bump column.
     - high
     - Fixed. The store's centre stands in the column, as in the base, and
       the floorplan check holds it to 0.5 um of a column (it refused run
       O's placement).
     - The ``ir`` sign-off of ``cic_tall`` in the release run.
   * - T13
     - Found by run O's sign-off (``electrical``) and clock check: 101.5 and
       91.7 ps of slew at SS at the inputs of the lower macro clock
       drivers, 104 and 123 um from the root.
     - medium
     - Fixed. A repeater halfway to quarter drivers beyond 100 um of the
       root. The base's farthest stands 84 um away and takes none.
     - The ``electrical`` sign-off and the clock check of ``cic_tall``.
   * - T14
     - Found by run O's sign-off (``slack``): hold -1.7 ps at SS on 16 SRAM
       read captures, after the timing ECO's flops took a slower flavour.
       The ECO's hold swaps looked at FF only.
     - high
     - Fixed. The hold swaps run at SS too, and no swap takes either
       corner's worst hold below zero. In the base no SS endpoint is under
       the margin, so it takes none.
     - The ``slack`` sign-off of ``cic_tall``, and the base's timing ECO
       lines against run N's.
   * - T15
     - Found by run P's sign-off (``ir``): 7.0% of VSS drop at the fifth
       row's east bank, after the gradient store's move had shifted the
       fifth row 5.35 um east of run O's place.
     - high
     - Fixed. The fifth row keeps run O's phase against the M9 straps
       (58.00 um). The cause inside the bank's connection was not traced.
     - The ``ir`` sign-off of ``cic_tall`` on run Q.
