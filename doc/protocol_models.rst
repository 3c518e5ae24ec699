Protocol models
===============

Keeping a flow's frames in order while it moves into its port's isolation queue
and back out again is one of the block's main jobs, and it rests on a handful of
rules spread over the flow table, the pending-write buffer, the drained flags and
the traffic manager (TM). We checked those rules with two small Murphi models
before the table RTL settled. The first treats the block's decisions as messages
to and from the TM's queues. The second follows the table pipeline cycle by cycle,
with its RAM, buffer, compares and serial engine, and holds every descriptor's
outcome against a sequential reference.

Both models live in ``model/murphi/`` and run under ``make model`` (rumur, outside
CI). The runs and their figures are in `Results`_, the rules they led to in
`Findings`_, and each counterexample is a directed test in
``tests/cases/model_*.txt``.

Isolation ordering model
------------------------

``isolation_order.m`` has two flows on one port, sharing one original queue and
the port's isolation queue, and one table set of two ways. Each flow has at most
two frames in the system at a time, numbered modulo three, which is enough for a
frame to overtake an earlier one.

The classifier is atomic here: a descriptor is looked up, admitted or not (a free
choice), and decided as the specification says, with "buffer full" a free choice
at every decision. Decided descriptors leave in order, clearing ``drained`` when
isolated, and enter the TM's enqueue path. The TM enqueues them in order, counts a
frame in its queue's depth at most ``ENQUEUE_LATENCY`` ticks after it left, and
sends a depth update of the isolation queue that arrives at most
``UPDATE_LATENCY`` ticks after its sample. ``drained`` is set by an update that
shows depth 0 and arrives at least ``RETIRE_DELAY`` ticks after the port's last
isolated departure. The TM's scheduler may serve either queue first and may
leave the isolation queue unserved for as long as it likes, which covers XOFF.

We had to give the TM's side of the marker a meaning, since the specification
leaves it to the TM: a marked frame waits at the head of the isolation queue
until every frame enqueued before it in its original queue has left. Without it,
isolating a flow reorders it trivially.

The age pass lowers ages and queues retirements of expired entries on a drained
port. A retirement is written or dropped some time later. Two timing facts of the
design are kept, because without them the model finds failures that cannot
happen: age passes and retirement writes are far apart compared with the
classifier's own latency, and the age pass reads a set only in a slot that finds
the buffer empty. The isolation model lets it read only while no descriptor in the
classifier has queued a write or found the buffer full. The pipeline model keeps
the four decisions that follow such a read in the design.

The checks are:

- frames of one flow leave the TM in the order they arrived;
- the TM gets a marker only when none of the flow's isolated frames is queued, and
  an unmarked isolated frame only after an isolated frame of the same flow (a
  message the TM's state does not expect is an error);
- a flow sends a message only when at least two age ticks have passed since its
  last one;
- no flow holds two entries, and a flow with isolated frames in the classifier,
  the enqueue path or the isolation queue always holds an entry;
- from every state, a state with no frame in the system and an empty table can
  be reached (no deadlock).

Table pipeline model
--------------------

``table_pipeline.m`` follows one table set of two ways through the pipeline, one
rule per rising edge of ``clk``. Each edge takes one of: a descriptor of flow 0
or 1, a cycle without a descriptor of this set, or a maintenance slot. Two flows
on two ports collide in the set, and the buffer is full for lookups at two
entries.

Per descriptor it keeps exactly the state the specification and the plan give.
Stages 1 and 2 carry the descriptor; the RAM is read at edge 2 and the word held
in stage 3; cycle 4 applies the pending-write buffer (newest entry last); cycle 5
applies the decision registered at the edge before, which belongs to the cycle two
ahead; cycle 6 applies the decision registered at the edge before, now the cycle
one ahead, and decides. The output register follows, and ``drained`` of the port
clears one edge after it, at edge 8. There is no other stall or bypass. A slot's
bubble gives the engine the macros at its stage-2 edge and travels on to its own
stage-6 edge, where its work takes its place among the descriptors.

The engine does, in order of priority, the age write owed by the last age read, a
buffer entry's write, a buffer entry's read, and an age read when the buffer is
empty. A buffer entry leaves one edge after its RAM write. The age pass reaches
the modelled set whenever the engine can take it, which covers any
``AGE_PERIOD``. The retirement rules are those of the Retirement section of the
specification: candidates are the expired ways of the age read on a port with
``drained`` set at the bubble's cycle 4, queued at its stage-6 edge unless a
decision ahead of it wrote the way; an expired hit on a waiting retirement turns
it into a refresh in place; the retirement takes effect at the stage-6 edge of its
engine read, where it is committed if ``drained`` is still set and dropped
otherwise, and the empty way is written in the next slot.

A cycle without a descriptor of this set may be another set's descriptor, which
can queue a write of its own. Those writes are only counted: they take buffer
room and an engine slot, and the engine may serve them before or after this set's
oldest entry.

The sequential reference applies each decision in descriptor order and each
maintenance action at its bubble's stage-6 edge: a committed retirement empties
the way, and an age tick lowers every live way that has no buffer entry. The
checks are:

- every decision (isolated, marker, message, way) equals the reference's for the
  same descriptor, buffer room and admission;
- when no descriptor or maintenance action is in flight, the table as a new
  descriptor would find it (RAM under the buffer) equals the reference;
- no flow holds two entries;
- a flow with an isolated descriptor in stage 6 or 7, or whose port is not
  drained, holds an entry;
- a marker only when none of the flow's isolated frames is outstanding;
- from every state the buffer can empty (run ``table_progress``).

Results
-------

Every run uses 2 threads and C compiled with ``gcc -O2 -mcx16``. Times are wall
clock on the shared build machine. Runs that must fail stop at the first
counterexample, and their state counts vary a little from run to run because the
two threads share the search.

.. list-table::
   :header-rows: 1

   * - Run
     - Changed from the model file
     - Expected
     - States
     - Time (s)
   * - ``isolation_order``
     -
     - pass
     - 3,474,351
     - 143
   * - ``isolation_retire_delay``
     - ``RETIRE_DELAY`` = 1
     - counterexample
     - 40,150
     - 1
   * - ``isolation_hit_cancel``
     - no conversion of a hit retirement
     - counterexample
     - 124,127
     - 1
   * - ``isolation_drained_recheck``
     - no drained re-check
     - pass
     - 3,474,351
     - 145
   * - ``table_pipeline``
     -
     - pass
     - 1,905,972
     - 64
   * - ``table_progress``
     - no other-set cycles, progress checked
     - pass
     - 232,492
     - 21
   * - ``table_retire_at_write_slot``
     - ``RETIREMENT`` = 1
     - pass
     - 2,204,370
     - 76
   * - ``table_retire_as_written``
     - ``RETIREMENT`` = 0, no reference
     - counterexample
     - 2,077,137
     - 67
   * - ``table_retire_conversion``
     - no conversion of a hit retirement
     - counterexample
     - 1,007,112
     - 31
   * - ``table_retire_seen``
     - ``RETIREMENT`` = 1 without its drop rule
     - counterexample
     - 1,033,697
     - 36
   * - ``table_write_window``
     - ``WINDOW`` = 0
     - counterexample
     - 42,611
     - 1
   * - ``table_age_write_order``
     - buffer writes before the age write
     - counterexample
     - 88,878
     - 3
   * - ``table_compare_cycle5``
     - no cycle-5 compare
     - counterexample
     - 582
     - 0

The whole of ``make model`` takes about 11 minutes. With the rules now in the
specification both models pass, and each rule we switched off gives a
counterexample, except the drained re-check, which the isolation model shows to be
redundant (below).

Findings
--------

Retirement across the RAM write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first text of the specification let a retirement take effect at its RAM write:
a lookup that read the table before the write and compared after it saw the way
empty, and an expired hit before the write turned the retirement into a refresh.
A descriptor that compares before the write but decides after it falls between the
two rules. It saw the entry, so it is isolated; it can no longer convert the
written retirement, so its refresh needs room; with the buffer full it is
deferred. It leaves isolated with its entry gone, and the flow's next descriptor
goes to the original queue ahead of it (run ``table_retire_as_written``, test
``model_retire_in_flight.txt``).

The specification now orders a retirement, like every other maintenance action,
between the descriptors accepted before and after its slot: it takes effect in the
slot of its engine read, and the way is written empty one slot later while it
already reads empty. This passes. An alternative that also passes orders the
retirement at its write slot and drops it if a descriptor of its flow was accepted
since it was queued (``RETIREMENT`` = 1); without that drop rule it fails the same
way (``table_retire_seen``).

Conversion without room
~~~~~~~~~~~~~~~~~~~~~~~

The conversion of a waiting retirement into a refresh must need no buffer room. If
the expired hit is treated as an ordinary refresh, a full buffer defers it, the
retirement is committed at its read slot, and the hit descriptor is isolated with
no entry (``table_retire_conversion``, test ``model_retire_conversion.txt``). At
the message level, a retirement that ignores a hit between its queueing and its
write loses the entry the same way (``isolation_hit_cancel``, test
``model_retire_hit.txt``).

RETIRE_DELAY
~~~~~~~~~~~~

The drained rule holds when ``RETIRE_DELAY`` is at least the TM's enqueue latency
(from the departure to the first depth sample that counts the frame) plus its
update latency (from that sample to the update's acceptance). One tick less, and a
depth-0 sample taken just before the frame is counted sets ``drained`` in time for
a retirement (``isolation_retire_delay``, test ``model_retire_delay.txt``).

The drained re-check
~~~~~~~~~~~~~~~~~~~~

Dropping a retirement whose port's ``drained`` has cleared since it was queued is
not needed for ordering in the isolation model. There the age pass reads a set
only while no descriptor that refreshed the entry or found the buffer full is in
flight, and every later hit converts the retirement, so that model passes without
the re-check. In the design the pass reads a set only in a slot that finds the
buffer empty, and the four descriptors accepted just before that slot can still
queue writes after the read. The pipeline model keeps those four decisions, and
needs the re-check only because its two-entry buffer can fill within them, which
eight entries cannot. The check costs one gate and stays.

Visibility window
~~~~~~~~~~~~~~~~~

An entry must stay in the buffer through the cycle after its RAM write. The
descriptor accepted in the cycle before the write slot reads the RAM one edge
before the write and compares the buffer one edge after it; if the entry leaves at
the write, that descriptor misses its own flow and passes or inserts it twice
(``table_write_window``, test ``model_write_window.txt``).

Engine order around the age pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The age write of a set must take the slot right after its read, ahead of any
buffer entry queued in between. If the engine writes an insert of that set first,
the age write puts back the word it read before the insert and the flow loses its
entry (``table_age_write_order``, test ``model_age_write_order.txt``). The age
write also leaves alone any way that still has a buffer entry, so an entry
inserted or refreshed after the age read keeps age 3 through that tick.

Compare alignment
~~~~~~~~~~~~~~~~~

Both late compares use the decision registered at the edge before: at cycle 5 it
belongs to the cycle two ahead, at cycle 6 to the cycle one ahead, whether that
cycle held a descriptor, nothing or a slot. Without the cycle-5 compare a
descriptor two cycles behind an insert of its flow misses it
(``table_compare_cycle5``, test ``model_compare_cycle5.txt``). The plan's wording
"two descriptors ahead" and "one descriptor ahead" should read "two cycles ahead"
and "one cycle ahead".

What the models leave out
-------------------------

- Sizes: two flows, two ways, one set, a buffer full at two entries (eight in the
  design), two frames per flow in the isolation model. Other sets appear only as
  buffer occupancy and engine slots.
- Slots are at least six cycles apart (64 in the design) and may come at any such
  time, and the age pass reaches the modelled set whenever the engine can take
  it. Both allow more than the design does.
- To stay under five minutes, at most one of any five consecutive cycles is
  without a descriptor of the modelled set, and the progress check runs without
  such cycles. Longer gaps between a flow's descriptors come from the other flow
  and from slots.
- Admission (congestion, the sketch estimate and the share) is a free choice per
  descriptor. The sketch, the gradient monitor, pause, the message queue and its
  drops, the ring, registers, configuration changes, resets and initialisation
  are not modelled.
- Each flow has its own port in the pipeline model, so a retirement is never
  dropped because another flow of its port left isolated. The isolation model
  has both flows on one port.
- The TM's marker hold is our assumption about the TM, stated above.

Running the models
------------------

``make model`` needs rumur (Debian package ``rumur``) and gcc, and fails if either
is missing. ``model/murphi/run_model.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]``
runs one of them with constants changed, and passes when the run gives
``EXPECT``: ``pass``, or part of the text of the property that must fail. The
generated model, its C, the log and the counterexample without unset fields are
left in ``build/murphi/``. Flows are a scalarset, so a counterexample may rename
them along the trace; ``MODEL_PLAIN=1`` numbers them plainly at about twice the
states.
