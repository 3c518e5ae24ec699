Repair after routing without the full reroute, slew estimates and the production ECO
=====================================================================================

cic's repair stage after detailed routing (``flow/route_repair.tcl``) used to
clear every signal wire and route the whole design again, and the run of
record (run G, commit ``1d4a41a``) lost setup and hold on the way. This
record covers incremental routing of the nets that the repair changes, why
the global-route estimate let 275 pins over the slew limit through to
detailed routing, and a first run of the production ECO
(``flow/prod_eco.tcl``). Every run here started from one of run G's
databases, at 6 threads, with the flow's own figures (``FLW`` lines): setup
at SS, hold at FF, functional SDC with scan_en free, extracted parasitics
unless the line says otherwise. Run G's stage times were taken at 8 threads.

Incremental routing after the repair
------------------------------------

The stage was changed to keep the wires of every net whose pins neither
changed nor moved. It legalizes with unchanged cells locked, clears the
wires of the changed nets, ends the incremental global route and runs the
detailed router on the database as it stands. The run of record still
clears every wire after that (see the second round below).

The first try on run G's routed database repaired as before (441 slew
violations found, 401 buffers, 337 hold buffers) and had 1,442 nets to
route. The router stopped in its third round::

  [ERROR DRT-1231] Pin u_registers.counter\[3\]\[15\]$_SDFFCE_PN0P_/SI does not have access point

That flop and its SI net (``net11073``) were unchanged and the net had kept
its wires. The nearest changed cell was an inverter resized 1.4 um away in
the same row, with unchanged cells and a 0.9 um gap in between. The router
raises DRT-1231 when none of a pin's access points lies inside the window
that it is working on. Pin access is computed again in each session, so a
kept wire can end at a point that is no longer among the pin's access
points, which fits the SE and SI pins of unchanged flops seen in run A of
the first five-row pass. This cause was not proven further. The existing retry rule cleared the net
and the second attempt routed clean (0 markers after round 9). On a
further DRT-1231, ``detailed_route_or_clear`` now also clears the signal
nets of every cell within 2 um of the pin named.

Routing only the changed nets did not keep the repair's timing, because the
repair itself had misjudged those nets. The resizer had no parasitics
source for them and used wire-load models, which the kit does not have::

  [WARNING EST-0027] no estimated parasitics. Using wire-load models.

It therefore saw every new or moved net without its wire. The stage now
names placement estimates as the source for changed nets
(``est::set_parasitics_src placement``), and the other nets keep their
extracted parasitics. The global routes kept in a routed database cannot
serve as the source, because they are incomplete (``RSZ-0074``, found route
to 1 pin of 2).

.. list-table:: Repair stage on run G's routed database
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - pins over 120 ps
     - stage time (s)
   * - run G, full reroute, after routing
     - -14.4
     - -2.6
     - 100
     - 1,600
   * - incremental, wire-load estimate, before routing
     - +9.7
     - +8.0
     - 169
     -
   * - incremental, wire-load estimate, after routing
     - -20.4
     - -2.3
     - 107
     - 1,421 (DRT-1231) + 1,325
   * - placement estimate, after repair_design only, before routing
     - +9.7
     - -2.6 (hold not repaired)
     - 35 (30 at SS, 5 at FF)
     -

The incremental route took 15 minutes of detailed routing (4.4 minutes of
pin access, then 5.7 and 6.0 minutes for the first two rounds), against 20
for the full reroute at 8 threads. The first rounds sweep the whole die
whatever the number of unrouted nets, so the time saved is small. The stage
with the placement estimate was not run through routing, so its figures
after routing are unchecked.

Slew: the global-route estimate against extraction
--------------------------------------------------

Run G's repair at global route ran with a 25% slew margin, yet its own
estimate after the stage still had 166 pins over 120 ps at SS (520 over
90 ps), and extraction after detailed routing had 275 (1,628 over 90 ps).
Both sides were compared net by net on the same netlist: the estimate from
the global routes of run G's ``6_grt`` database, and extraction of its
``7_1_route`` database with the kit's rules.

.. list-table:: Estimate against extraction, run G
   :header-rows: 1

   * - nets
     - count
     - extracted / estimated C
     - extracted / estimated R
   * - all signal nets
     - 68,648
     - 0.95
     - 0.88
   * - routed over 80 um
     - 198
     - 1.11
     - 1.08
   * - with a pin over 120 ps after routing
     - 111
     - 1.19
     - 1.13

Layer assignment and length match. The kit's layer values applied to the
routed wires give the estimate's capacitance to within 0.5%, and the
routed length is 0.8 times the guides' length, with no detour beyond the
global route. The nets over the limit are 60 to 130 um long, mostly on M3
to M6, in the message queue and to the ``cim_data`` ports. Extraction
gives them 0.201 fF per micron against the kit's 0.15 to 0.19 per layer,
because 58% of their capacitance is coupling to dense neighbours. Per
micron, extracted resistance is 10 to 30% under the kit's layer values,
but the estimate leaves out part of the vias and pin access, so its total
resistance on these nets is 13% low. At those pins the estimate reads the
slew 16% under extraction (median, 21% at the 10th percentile, 26% at
most).

A 25% margin covers that gap. The pins over the limit came from the order
of the stage instead. Repair ran on the first global routes, and then the
full route replaced them with routes that the resizer had never seen.
Scaling the layer capacitance by 1.15 and resistance by 1.12 brought the
estimate to within 6% of extraction at those pins, but it read setup 40 ps
worse than extraction (-41.4 against -1.5 ps), so the layer values stay
the kit's.

Two changes follow:

- ``set_flow_parasitics`` sets the signal wire values to what extraction
  gives these nets (35 ohm and 0.20 fF a micron, in place of 32 and 0.173).
  The resizer plans its buffers with them, and the repair after routing
  estimates its changed nets with them.
- ``flow/backend_grt_repair.tcl`` runs ``repair_design`` once more on the
  final global routes, with incremental routing and only its own cells
  legalized.

On run G's ``6_grt`` database that last round found 188 violations with
the margin, inserted 360 buffers in 160 nets and resized 48 cells in
93 seconds. The estimate then read 0 pins over 120 ps and 5 over 90 ps at
SS (from 166 and 520), with setup at -4.7 ps (from -7.2) and hold unchanged.
No detailed route followed, so the count after routing is unchecked.

The production ECO
------------------

``flow/prod_eco.tcl`` starts from the base's final database and SPEF, with
10 ps of hold uncertainty and a 90 ps transition limit. Slew is repaired
first (10% margin), then setup and hold. Flop masters are barred from the
resizer, the clock nets are untouchable, and the changed cells are
legalized with every other cell locked, as in the repair stage. A first
version marked flops untouchable, and the resizer then stopped on a hold
buffer in front of a flop's D pin (``RSZ-3006``).

A second version extracted the base in the session and then routed. The
router crashed (signal 11) in its first round after ``Error2: bp.y() >=
ep.y()`` on zero-length segments, "pin not visited" on kept nets and
``checkConnectivity break, net depth_data[52]``. With the base's SPEF read
instead, that round ran clean. The router then stopped in its third round
on ``DRT-1231`` at ``u_sketch.g_row[4].u_row.s3_insert[0]$_SDFF_PP0_/SE``,
again an unchanged flop on a kept net, this time with no changed cell
within 3 um. The retry cleared 172 nets within 2 um of the pin, and the
second attempt routed to 0 markers in 1,666 seconds (the first had taken
1,372).

.. list-table:: Production ECO on run G's final database
   :header-rows: 1

   * - figure
     - base
     - after repair, before routing
     - after routing
   * - setup WNS at SS (outputs)
     - +7.8 ps (+53.0)
     - +7.7 ps (+53.0)
     - -15.5 ps (+36.9)
   * - hold WNS at FF, 10 ps uncertainty
     - -1.5 ps
     - +2.1 ps
     - +1.5 ps
   * - pins over 90 / 120 ps at SS
     - 430 / 63
     - 81 / 16
     - 269 / 118
   * - pins over 90 / 120 ps at FF
     - 55 / 22
     - 16 / 7
     - 96 / 56
   * - hold buffers
     - 4.16%
     -
     - 4.14% (5,724)

The ECO touched 1,265 of the base's 74,580 instances (1.70%, taps
included): 1,095 added (31 of them hold buffers) and 170 resized, none
removed. The base's own figures (63 pins over 120 ps at SS and 22 at FF,
setup +7.8 ps) are those of run G's sign-off.

Routing lost what the repair had gained. The worst pins after routing are
the ``cim_data`` ports (290 ps at ``cim_data[136]``), behind output buffers
that the repair resized and whose nets were routed again. The incremental
global route of the changed nets ran without ``-resistance_aware``, and
``flow/grt.tcl`` records that without it long nets stay on M2 and M3 and
read 300 ps worse at SS. That option has been added to the incremental
global routes of both the repair stage and the ECO. Neither was run again,
so this cause is likely but not proven. It would also explain the repair
stage's setup of -20.4 ps after routing.

Second round, with placement estimates and a resistance-aware global route
--------------------------------------------------------------------------

Both scripts were run again with ``est::set_parasitics_src placement`` and
``-resistance_aware`` on the incremental global route, at 4 threads. The
repair stage ran on run H's routed database (``runs/closure.rst``), the ECO
on run G's final database.

.. list-table:: Repair stage on run H's routed database, routing only the changed nets
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - slew violations (flow's count)
   * - after the first detailed route (7_1_route)
     - -5.0
     - +0.9
     - 202
   * - repaired, before routing
     - +21.6
     - +8.0
     - 2
   * - after routing the changed nets
     - +26.9
     - +5.9
     - 14
   * - run H itself, full reroute (for comparison)
     - -5.6
     - -1.0
     - 117

Routing only the changed nets kept the repair this time. The first attempt
stopped on ``DRT-1231`` at ``u_gradient.g_queue[56].queue_share[12]/SI``
(an unchanged flop on a kept net), 165 nets were cleared, and the second
attempt (42 minutes at 4 threads) ended its ninth round with 37 routing
markers (``FLW-0081``), which sign-off's routing check does not allow.
A second detailed route of that database, in a session of its own, cleared
the 37 markers in 19 minutes at 6 threads (35 markers through the first
three rounds, 0 after the eighth) and left the timing as it was: +26.9 ps
of setup, +5.9 ps of hold and 14 slew violations on a fresh extraction.
That step is now ``flow/route_clean.tcl``, and the repair stage no longer
clears every wire. Run I, the run of record, was started before this and
still used the full reroute; no full build has run the new stages yet.

.. list-table:: Production ECO on run G's final database, second round
   :header-rows: 1

   * - figure
     - base
     - after routing, first round
     - after routing, second round
   * - setup WNS at SS (outputs)
     - +7.8 ps (+43.8)
     - -15.5 ps (+36.9)
     - +6.3 ps (+47.1)
   * - hold WNS at FF, 10 ps uncertainty
     - -3.4 ps
     - +1.5 ps
     - +1.1 ps
   * - pins over 90 / 120 ps at SS
     - 430 / 63
     - 269 / 118
     - 185 / 64
   * - pins over 90 / 120 ps at FF
     - 55 / 22
     - 96 / 56
     - 44 / 19
   * - instances touched
     -
     - 1.70%
     - 1.76% (1,310: 1,140 added, 170 resized)
   * - hold buffers
     - 4.16%
     - 4.14%
     - 4.17%

The resistance-aware route brought setup back (+6.3 ps) and the ECO routed
clean (0 markers) in one attempt. The slew at SS is still over the
production limit at 185 pins: the repair, on placement estimates with a 10%
margin, left 81 pins over 90 ps before routing, and the routed wires added
the rest.

Unchecked
---------

- The added repair round at global route, carried through detailed
  routing, and the slew count that it leaves there, until the run of record.
- Slew at TT: the flow's sessions load SS and FF only.
- The ECO's pins still over 90 ps were not examined one by one.
- Shift mode, which sign-off times separately. The flow's functional SDC
  leaves scan_en free, so shift paths are timed at the core clock.
