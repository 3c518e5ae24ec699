Global and detailed routing of the four-row placement
=====================================================

These runs took the four-row clock tree database (setup WNS -67.3 ps, hold
at FF -2.9 ps) through global routing on M2 to M7, with clocks on M4 to M7.
They fixed the layer adjustments, resistance-aware routing and the split of
the global-route stage into two sessions.

Only M2, M4 and M6 run east to west, and they carry the congestion. With
adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above, the router was still
removing overflow after 17 extra rounds of 40 s each and was stopped. With
the kit's 0.25 on every layer and five rounds the overflow was all on the
horizontal layers, while M5 and M7 were barely used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              472923        239892           50.73%             6 /  0 / 709
    M4              510575        218891           42.87%             4 /  0 / 524
    M5              555994        143957           25.89%             0 /  1 /  6
    M6              421446        164634           39.06%             4 /  0 / 539
    M7              421979         32851            7.78%             0 /  0 /  0

The overflowing cells lay in two columns, x = 80 to 90 um and 130 to 140 um,
from the south edge up into the sketch band, where only M6 crosses the
macros (capacity 6 in a cell over a macro pair). Keeping more of the
horizontal tracks (M2 0.2, M4 0.1, M6 0.05, and 0.25 on the vertical layers)
brought the four-row database to zero overflow after 20 extra rounds. The
runs below use that set. The five-row placement, in a core 20% larger,
routes with the first set, which leaves M2 more room for pin access, so
that set stays in the flow (see the five-row record).

The first route read 300 ps worse at SS than the tree (-373.5 ps, TNS
-88.4 ns, hold at FF -63 ps), because long nets were left on M2 and M3. The
worst path had a BUFx5 driving 58.6 fF with 272.6 ps of delay. Routing with
``-resistance_aware`` brought it back to -60.2 ps (TNS -642.7 ps, hold at FF
-8.4 ps) at the same zero overflow.

Repair on global-route parasitics in the routing session was too slow:
repair_design had not finished after 30 minutes, since every new or resized
cell sends its nets through the router again. From the written database it
took 275 s (2,943 buffers on 1,218 nets), so repair is now a session of its
own. Its second incremental round, after 3,118 repair and 693 hold buffers,
stopped with ``[ERROR GRT-0116] Global routing finished with congestion``.
The incremental rounds now allow overflow, and a full route of the repaired
netlist must end without any. It did, after about 40 extra rounds (22 min),
but the detours cost timing again:

.. list-table:: Global route of the four-row database
   :header-rows: 1

   * - run
     - overflow
     - setup WNS / TNS at SS, ps
     - hold WNS at FF, ps
     - hold buffers
   * - first route, not resistance-aware
     - 0
     - -373.5 / -88,364
     - -63.0
     - 3,832
   * - resistance-aware route
     - 0
     - -60.2 / -643
     - -8.4
     - 3,832
   * - after repair and the full reroute
     - 0
     - -368.0 / -91,046
     - -1.4
     - 4,525 (3.57%)

The worst path after the reroute starts at an increment register of sketch
row 2 and ends in row 0. The four-row netlist holds the 16 increment
registers of row 2 only: synthesis had merged the rows' copies, whose
fan-out then spans the band. Two repeated wires on that net took 334 ps and
324 ps on their detours. The five-row netlist keeps one set for each row.

Detailed routing of that database left 31,441 violations after the first of
64 rounds (14 min on 4 threads, 10.8 GB). It was stopped there because the
design moved to five sketch rows. The routed database, fill, GDS and the
clock check on extracted parasitics were not reached on four rows.
