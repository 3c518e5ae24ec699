Hold buffers from release 1.0 to 1.1
====================================

The base revision of ``cic`` took 5,551 hold buffers in run L (release 1.0,
commit ``ea94325``, 4.03% of the standard-cell area) and 7,276 in run N
(release 1.1, commit ``d105c0a``, 5.48%). This record finds where the 1,725
more come from, by unit, by kind of sink and by flow stage, and how the
clock tree's changes of release 1.1 (no dummy loads, and the builder's
BUFx16f roots stepped down to BUFx12f and BUFx8) moved the skew at the
registers that capture the hold-buffered paths. Nothing was mended.

Builds
------

We read two builds, neither of them run L's or run N's own.

- the release 1.0 rebuild to the tree stage at 1 thread (commit
  ``ea94325``), a fresh clone built to ``5_cts.odb``
- run O's base (release 1.1's flow), a clone of a later commit whose base
  stages are those of ``d105c0a``, built to ``8_final.odb`` at 8 threads

The release 1.0 rebuild is close to run L but not the same build. After the
tree it reads setup +6.7 ps at SS and hold +4.0 ps at FF, the figures that
run L's record gives for that stage (Closure of the base revision, section
Run L), but placement already differs in the last place (HPWL after
legalisation 538,713.6 um against run L's 538,713.8 um). Run L's records do
not give its hold buffers at the tree stage, so the rebuild's 4,903 cannot
be compared with run L there. They give 386 hold buffers at the repair on
extracted parasitics and 5,551 at the end. Run O's base reproduces run N to
the recorded digit, with 7,276 hold buffers at the end, run N's lines of
the timing ECO (20,270 logic cells and 8,175 flops one flavour slower, 30
clock buffer steps, +13.9 ps of setup and +3.9 ps of hold), and the macro
lead of run N's clock check on the final database (132.0 to 152.9 ps at SS,
78.7 to 92.8 ps at FF).

Cause
-----

Most of the rise comes at the tree stage. The rebuild's tree stage ends
with 4,903 hold buffers and run O's base with 6,349 (+1,446). After the
tree, run O's base adds 189 at the global-route repair and 738 at the repair
on extracted parasitics, and none in the timing ECO or the final stage. Run
L added 648 after its tree stage if that stage matched the rebuild, 386 of
them at the route repair by its record.

The largest single cause lies outside the clock tree, in the placement of
the pass-through. Its stage-1 flops take ``pass_in`` with a minimum input
delay of 0 from the registers' mean clock arrival. Release 1.1 places each
bit's stage-1 flop in the row nearest its pins, on the inner side of the
west strip (Design plan, section Pass-through), where release 1.0's global
placement had spread the flops over the strip's height and the repair had
buffered the long wires to them. Without its hold buffers, the path from
``pass_in`` to the stage-1 flop takes 16.4 ps at FF in run O's base against
26.0 ps in the rebuild (31.1 and 46.9 ps at SS). Those inputs went from 895
hold buffers on 371 endpoints to 2,155 on 578, and the pass-through as a
whole from 1,000 to 2,257 at the tree stage. The power record had seen the
same on run M's final database, with 2,303 hold buffers on the pass-through
against 1,080 in run L (Power recovery, section First release 1.1 build
(run M)).

The clock tree causes most of the rest, in two ways. First, the macro
clocks now lead the registers by more at SS. The macro branch is built the
same way in both releases and took one delay stage in both, but release
1.1's register tree, with its roots stepped down, arrives 19.8 ps later at
SS on average (328.9 against 309.1 ps after the tree). The lead after the
tree therefore reads 123.2 to 145.5 ps at SS against 101.5 to 124.2 ps. The
SRAM macros have one typical view for both corners, so their outputs do not
slow at SS while the lead does, and the read data paths into flops fail
hold at SS only. In run O's base 297 hold buffers stand there, one on each
such endpoint. 128 came at the tree stage on ``u_table.s3_word``, and 169 at
the route repair on ``s3_read_word`` of the sketch banks of rows 2 and 3,
where extraction raised the lead to 131.9 to 152.8 ps. The rebuild has
none.

Second, release 1.1's tree has twice the spread of the registers' clock
arrival (standard deviation 14.6 against 6.8 ps at FF, 27.5 against 11.1 ps
at SS), which the power record put down to the step-down (Power recovery,
section First release 1.1 build (run M)). At a given capture pin, capture
less launch at FF moved by 11.4 ps (standard deviation) with a mean of
-1.1 ps, over 21,845 endpoints matched by name. The endpoints that took
hold buffers only in release 1.1 gained 7.2 ps on average, and those that
lost them fell by 10.6 ps. The buffers thus moved between units. The
descriptor pipe lost 242 and the message queue 58, while the table, hash,
gradient monitor, sketch and registers gained, and the scan inputs kept
their total (3,819 and 3,839).

To split the tree stage's rise, we timed every endpoint again with its
hold buffers taken out, in the analysis session only, and modelled each
endpoint's buffers as its deficit under the flow's 8 ps target over one
buffer's delay (12.6 to 13.0 ps at FF, 27.4 to 28.3 ps at SS), at the
corner that needs more. The model gives 4,858 buffers for the 4,903 placed
in the rebuild and 6,271 for the 6,349 in run O's base. With each matched
endpoint's skew swapped for the other build's at both corners, run O's base
would need 5,847 instead of 6,260, and the rebuild 5,383 instead of 4,856.
About 410 to 530 of the tree stage's rise therefore follow the clock skew.
128 of them are on the SRAM read data and about 180 on the pass-through
inputs, whose hold skew grew by 4.5 ps at FF and 10.2 ps at SS. About 880
to 990 follow the data paths, almost all of them on the pass-through
inputs. With the 169 of the route repair, the clock tree accounts for
roughly 580 to 700 of the 1,725.

Neither the RTL change nor the flavour swaps nor the clock ports' driver is
a cause. The reset copies of ``u_reset_ctrl`` hold 13 hold buffers after the
tree (14 at the end). The timing ECO's flavour swaps come after the last
hold repair and added none (7,276 before and after, ``0 hold swaps``). The
clock ports have the BUFx2 driver in both releases, since the change to a
30 ps transition was reverted before run N, and the constraints of
``ea94325`` and ``d105c0a`` differ only in a comment.

So a cause does lie in the clock tree, and a mend would be considered there
for the macro lead at SS and for the skew that the step-down added. The
larger part, on the pass-through inputs, lies in placement.

A tree mend tried in release 1.2
--------------------------------

The two causes in the tree are the macro lead at SS and the step-down of
the roots. The lead is the one lever that moves no power: the macro
branch's delay stages stop once the mean lead at SS is within 8 ps of
``MACRO_LEAD_PS`` (120). On run S's placement database (release 1.2,
``6dc8144``), the tree stage alone was built again with
``MACRO_LEAD_PS`` at 100 and at 90 (``make cts`` into a build folder of
its own, 4 threads). Both took three delay stages in place of one:

.. list-table::
   :header-rows: 1

   * - tree stage (``5_cts``), base, run S's placement
     - one delay stage (run S)
     - three delay stages (trial)
   * - macro lead at SS, at FF
     - 123.2 to 145.5 ps, 72.9 to 88.4 ps
     - 87.9 to 110.2 ps, 53.2 to 68.7 ps
   * - setup at SS, hold at FF
     - +3.0 ps, +5.0 ps
     - -2.4 ps, +5.0 ps
   * - hold buffers
     - 6,349, 4.84%
     - 6,221, 4.75%

A lead 35 ps smaller saves 128 hold buffers (2%) and costs 5.4 ps of
setup at the tree stage, where run S's base ends at +2.9 ps in sign-off
(the trial's worst setup path was not read). The other tree cause,
the step-down of the roots, took trial t3 from 5,979 to 6,516 hold buffers
(Runs table), but it is part of what brought the clock buffers from 9.72
to 7.49 mW (``runs/power.rst``), and run S's base is at 109.4 mW against
110.0. Neither is adopted: the first buys little for a setup cost the base
cannot carry, the second would break the power target. The trial was not
taken past the tree stage.

Figures
-------

.. list-table:: Release 1.0 against 1.1 (flow's reports and logs, and ``scripts/hold_cause.tcl`` on placement parasitics after the tree)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers after the tree, share of the cell area
     - 4,903, 3.58% (rebuild)
     - 6,349, 4.84% (run O's base)
   * - added at the global-route repair
     - not measured
     - 189
   * - added at the repair on extracted parasitics
     - 386 (run L's record)
     - 738
   * - added in the timing ECO and the final stage
     - not measured
     - 0
   * - hold buffers at the end
     - 5,551 (run L's record)
     - 7,276 (run O's base, and run N's record)
   * - after the tree by kind of sink: scan input, logic, flop data
     - 3,819, 735, 349
     - 3,839, 1,774, 736
   * - endpoints that the tree stage's hold repair found
     - 3,480
     - 3,622
   * - hold before that repair at FF, WNS and TNS
     - -55.6 ps, -17,178.1 ps
     - -79.6 ps, -32,126.3 ps
   * - hold before that repair at SS, WNS and TNS
     - -78.7 ps, -12,763.7 ps
     - -129.5 ps, -40,594.1 ps
   * - capture less launch at FF at the hold-buffered endpoints, mean and standard deviation
     - 32.7 and 7.9 ps (3,417 endpoints)
     - 36.7 and 17.4 ps (3,508 endpoints)
   * - the same, paths launched by registers
     - 33.1 and 8.2 ps (3,005)
     - 33.8 and 10.6 ps (2,760)
   * - the same, paths from input ports (the port's reference register as launch)
     - 29.7 and 3.6 ps (412)
     - 34.0 and 4.9 ps (620)
   * - the same, paths launched by SRAM macros
     - none buffered
     - 110.8 and 2.5 ps (128)
   * - hold skew (with uncertainty and pessimism removal) at the hold-buffered endpoints, mean at FF and at SS
     - 27.8 and 42.7 ps
     - 33.8 and 55.8 ps
   * - registers' clock arrival at FF (midway between early and late), mean, standard deviation and range
     - 191.9, 6.8, 143.3 to 219.8 ps
     - 195.0, 14.6, 140.3 to 228.5 ps
   * - registers' clock arrival at SS, mean, standard deviation and range
     - 309.1, 11.1, 234.2 to 346.1 ps
     - 328.9, 27.5, 239.6 to 395.1 ps
   * - macro lead after the tree at SS and at FF (flow's log)
     - 101.5 to 124.2 ps, 68.7 to 84.5 ps
     - 123.2 to 145.5 ps, 72.9 to 88.4 ps
   * - macro lead on the final database at SS and at FF
     - 106.7 to 126.4 ps, 72.7 to 85.8 ps (run L's clock check)
     - 132.0 to 152.9 ps, 78.7 to 92.8 ps (run O's base, equal to run N's clock check)
   * - hold buffers and endpoints on the pass-through's stage-1 inputs after the tree
     - 895 on 371
     - 2,155 on 578
   * - data path of the same inputs without hold buffers, at FF and SS
     - 26.0 and 46.9 ps
     - 16.4 and 31.1 ps
   * - hold skew of the same inputs at FF and SS
     - 34.9 and 53.9 ps
     - 39.4 and 64.1 ps
   * - builder's root buffers after the tree
     - BUFx16f (812 of the 1,922 clock buffers on run L's final database, by Power recovery, section Where the logic's power goes)
     - BUFx16f 1, BUFx12f 8, BUFx8 790 after the step-down

.. list-table:: Hold buffers after the tree by unit of the capturing register, and the part that the model gives to the skew
   :header-rows: 1

   * - unit
     - rebuild
     - run O's base
     - change
     - of it from the skew (model, both ways)
   * - ``u_pass_through``
     - 1,000
     - 2,257
     - +1,257
     - +176 to +187
   * - ``u_sketch``
     - 1,199
     - 1,267
     - +68
     - +105 to +247
   * - ``u_desc_pipe``
     - 1,066
     - 824
     - -242
     - -200 to -262
   * - ``u_gradient``
     - 748
     - 849
     - +101
     - +108 to +135
   * - ``u_msg_queue``
     - 524
     - 466
     - -58
     - -75 to -84
   * - ``u_table``
     - 191
     - 392
     - +201
     - +197 to +208
   * - ``u_hash``
     - 72
     - 154
     - +82
     - +66 to +71
   * - ``u_registers``
     - 88
     - 115
     - +27
     - +22 to +33
   * - ``u_reset_ctrl``, ``u_maint``, ``u_ring_station``, top level
     - 15
     - 25
     - +10
     - -1 to +7
   * - all
     - 4,903
     - 6,349
     - +1,446
     - +413 to +527

.. list-table:: Run O's base by stage and unit of the capturing register
   :header-rows: 1

   * - unit
     - after the tree
     - global-route repair
     - route repair
     - final
   * - ``u_pass_through``
     - 2,257
     - +9
     - +45
     - 2,311
   * - ``u_sketch``
     - 1,267
     - +35
     - +309 (169 on SRAM read data)
     - 1,611
   * - ``u_gradient``
     - 849
     - +38
     - +104
     - 991
   * - ``u_desc_pipe``
     - 824
     - +43
     - +113
     - 980
   * - ``u_msg_queue``
     - 466
     - +28
     - +115
     - 609
   * - ``u_table``
     - 392
     - +27
     - +30
     - 449
   * - ``u_hash``
     - 154
     - +3
     - 0
     - 157
   * - ``u_registers``
     - 115
     - +5
     - +22
     - 142
   * - ``u_reset_ctrl`` and ``u_maint``
     - 25
     - +1
     - 0
     - 26
   * - all (scan input, logic, flop data)
     - 6,349 (3,839, 1,774, 736)
     - +189 (161, 28, 0)
     - +738 (470, 99, 169)
     - 7,276 (4,470, 1,901, 905)

On the final database of run O's base with its SPEF, capture less launch at
FF at the 4,110 hold-buffered endpoints reads 38.0 ps on average (standard
deviation 22.7 ps), 32.7 ps for the 3,193 launched by registers, 30.6 ps for
the 620 from input ports and 111.2 ps for the 297 launched by the SRAM
macros. No release 1.0 database after the tree was read, so these have no
counterpart.

From the tree stage's log of the release 1.0 rebuild::

    [INFO FLW-0061] macro clock lead at SS with 0 delay stages: 126.6 to 149.3 ps
    [INFO FLW-0061] macro clock lead at SS with 1 delay stages: 101.5 to 124.2 ps
    [INFO FLW-0063] 5_cts_before_repair hold FF   WNS    -55.6 ps  TNS   -17178.1 ps
    [INFO FLW-0063] 5_cts_before_repair hold SS   WNS    -78.7 ps  TNS   -12763.7 ps
    [INFO RSZ-0046] Found 3480 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4903 hold buffers.
    [INFO FLW-0065] 5_cts 4903 hold buffers, 3.58% of standard-cell area

and of run O's base, the tree stage and the stages after it::

    [INFO FLW-0068] BUFx16f clock buffers by size after the step-down: BUFx16f 1 BUFx12f 8 BUFx8 790
    [INFO FLW-0061] macro clock lead at SS with 0 delay stages: 147.6 to 169.9 ps
    [INFO FLW-0061] macro clock lead at SS with 1 delay stages: 123.2 to 145.5 ps
    [INFO FLW-0063] 5_cts_before_repair hold FF   WNS    -79.6 ps  TNS   -32126.3 ps
    [INFO FLW-0063] 5_cts_before_repair hold SS   WNS   -129.5 ps  TNS   -40594.1 ps
    [INFO RSZ-0046] Found 3622 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6349 hold buffers.
    [INFO FLW-0065] 5_cts 6349 hold buffers, 4.84% of standard-cell area
    [INFO FLW-0065] 6_grt 6538 hold buffers, 4.96% of standard-cell area
    [INFO RSZ-0046] Found 742 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 738 hold buffers.
    [INFO FLW-0065] 7_route 7276 hold buffers, 5.48% of standard-cell area
    [INFO FLW-0110] 0 hold swaps
    [INFO FLW-0065] 8_final 7276 hold buffers, 5.48% of standard-cell area

How the figures were taken
--------------------------

``scripts/hold_cause.tcl`` reads a database (``HOLD_DB``) with both corners'
Liberty, the functional constraints with ``scan_en`` left free as the flow
reads them, and either placement parasitics with the flow's wire values or
a routed stage's SPEF (``HOLD_SPEF``). It follows every chain of hold
buffers to the pin it ends on, sorts it by that pin's kind as
``scripts/hold_buffers_by_load.tcl`` does (both give 3,819, 735 and 349 on
the rebuild), finds the worst hold path at FF and at SS of each endpoint,
and writes one line per endpoint (``HOLD_TABLE``). ``HOLD_COMPARE`` matches
that table with another build's, and ``HOLD_SINCE`` counts the buffers added
after an earlier stage's ``report_hold_buffers`` list. On placement
parasitics it then removes the hold buffers in its own session, never
writing the database, and times every endpoint again. Each run took one
single-threaded session of 3 to 5 minutes, and nothing was written into
either build folder.

Not run or not checked
----------------------

- The release 1.0 rebuild stopped at the tree stage, so release 1.0's
  global-route repair, timing ECO and final stage were not measured. Its
  figures after the tree are run L's records (386 at the route repair,
  5,551 at the end), and the 648 after the tree assume that run L's tree
  stage matched the rebuild's, which its records cannot confirm.
- Run L's and run N's own databases were not read. Run O's base stands for
  run N, with which its counts and lines agree.
- The split between skew and data paths is a first-order model, not a
  build. No tree was built with release 1.0's settings on release 1.1's
  placement. The only same-placement evidence is in the Runs table, where
  trial t3 (trial t2's placement with the clock buffers stepped down) took
  6,516 hold buffers against trial t2's 5,979, though the rows do not say
  at which stage each was counted.
- Endpoints were matched by name. A scan input's launching flop can differ
  between the builds, since the chains are stitched on each placement, so
  its skew change mixes the tree with the chain order.
- The 738 buffers of run O's route repair were sorted by unit and sink, but
  against run L's 386 only in total, since run L's were not recorded by
  unit. Apart from the 169 on SRAM read data, their cause was not traced.
- Shift mode was not read, and the global-route stage of run O's base was
  classified on placement parasitics rather than its global routes.
