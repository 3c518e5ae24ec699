Interface specification
=======================

The classifier sits beside the egress traffic manager (TM) of one 800 Gb/s pipe.
Every descriptor that the TM hands over comes back exactly eight cycles later,
unchanged, with a queue select and two flags. When a flow builds congestion in a
lossless queue, the block moves it to the isolation queue of its port, marks its
first isolated descriptor, and queues a congestion isolation message (CIM) for
the frame generator. It also drives XOFF/XON for the isolation priority of the
16 ports. This document gives everything that is visible at the ports and
registers, and is the reference for the testbench and the reference model.

All times are in cycles of ``clk`` (941 ps) unless ``ring_clk`` is named.
"Edge 0" of a transfer is the rising edge of ``clk`` at which valid and ready
are both sampled high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc_in_valid``
     - in
     - 1
     - clk
     - descriptor offered
   * - ``desc_in_ready``
     - out
     - 1
     - clk
     - descriptor accepted when high with valid
   * - ``desc_in_data``
     - in
     - 176
     - clk
     - descriptor, see `Descriptor in`_
   * - ``depth_valid``
     - in
     - 1
     - clk
     - queue depth update offered
   * - ``depth_ready``
     - out
     - 1
     - clk
     - update accepted when high with valid
   * - ``depth_data``
     - in
     - 64
     - clk
     - update, see `Depth update`_
   * - ``desc_out_valid``
     - out
     - 1
     - clk
     - classified descriptor, one cycle each; no back-pressure
   * - ``desc_out_data``
     - out
     - 184
     - clk
     - see `Descriptor out`_
   * - ``cim_valid``
     - out
     - 1
     - clk
     - message at the head of the message queue
   * - ``cim_ready``
     - in
     - 1
     - clk
     - frame generator takes the message when high with valid
   * - ``cim_data``
     - out
     - 144
     - clk
     - see `Message`_
   * - ``pause_xoff``
     - out
     - 16
     - clk
     - bit p high: XOFF for the isolation priority of port p
   * - ``pass_in``
     - in
     - 576
     - clk
     - neighbour's ingress-to-buffer bus, west edge
   * - ``pass_out``
     - out
     - 576
     - clk
     - ``pass_in`` delayed by exactly two cycles, east edge
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - configuration ring from the previous station
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - configuration ring to the next station
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; ``scan_out`` is 0 in the RTL, chains are stitched after placement

Every output is driven straight from a flip-flop, and every input except
``cim_ready`` goes straight into one. ``cim_ready`` selects the next state of the
message queue's output register and control within its own cycle (see
`Message queue`_).

Fields
------

Descriptor in
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - flow key
   * - 140:128
     - ingress port
   * - 143:141
     - priority
   * - 149:144
     - queue, ``{port[3:0], class[1:0]}`` (bits 149:146 port, 145:144 class)
   * - 163:150
     - frame length in bytes (0 to 16,383)
   * - 175:164
     - TM slot tag

Descriptor out
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 175:0
     - the input descriptor, unchanged
   * - 181:176
     - queue select: the original queue, or ``{port, ISO_CLASS}`` when isolated
   * - 182
     - isolated
   * - 183
     - marker: first isolated descriptor of the flow (set only with isolated)

Depth update
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - queue depth in bytes
   * - 29:24
     - queue, ``{port[3:0], class[1:0]}``
   * - 63:30
     - reserved, must be zero

An update with any reserved bit set is accepted, counted in
``DEPTH_MALFORMED`` and otherwise ignored.

Message
~~~~~~~

``cim_data`` is bits 143:0 of the descriptor that caused the message:
flow key (127:0), ingress port (140:128) and priority (143:141).

Descriptor path
---------------

Descriptors are accepted at one per cycle. A descriptor accepted at edge 0
appears on ``desc_out_valid`` and ``desc_out_data`` in the cycle after edge 7,
so the TM samples it at edge 8. There is no stall after acceptance, so the order
of descriptors is kept and the latency is exactly 8.

``desc_in_ready`` is low:

- while the core is in reset and during initialisation (see `Resets`_);
- in maintenance slots.

Maintenance slots
~~~~~~~~~~~~~~~~~

The flow table macros are single-port and a lookup uses them every cycle, so
table writes and the counter sweep need cycles without a descriptor. After
initialisation a free-running counter counts cycles modulo 64, starting at 0 in
the first cycle in which ``desc_in_ready`` is high. A maintenance slot is a
cycle in which this counter is 63 and maintenance work was waiting at the edge
before it: a sweep pass or an age pass in progress, or a non-empty pending-write
buffer. ``desc_in_ready`` is low in a slot and high in every other cycle after
initialisation. A slot's stage-k edge is the k-th rising edge of ``clk`` after
the edge that ends the slot cycle. Sustained throughput is therefore at least 63/64, or 984
descriptors per 1,000 cycles, above the 980.4 that line rate needs for 76-byte
frames at 800 Gb/s.

Classification
--------------

Each descriptor is looked up by its flow, and then takes one of four outcomes.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Queue select
     - Isolated
     - Marker
     - Message
   * - pass
     - ``CTRL.ENABLE`` = 0, or class = ``ISO_CLASS``, or a miss that is not admitted
     - original
     - 0
     - 0
     - no
   * - insert
     - a miss that is admitted and has a free way
     - isolation
     - 1
     - 1
     - yes
   * - hit
     - the flow's entry is live
     - isolation
     - 1
     - 0
     - only when the hold-off has expired and the refresh is taken
   * - refused
     - a miss that is admitted, with no free way or a full pending-write buffer
     - original
     - 0
     - 0
     - no

Flow identity
~~~~~~~~~~~~~

The flow key is hashed by H3 hashes, with fixed matrices given in
``rtl/cic_hash_pkg.sv`` (generated by ``tools/gen_hash.py``, seed given there).
Output bit ``b`` of a hash is the parity of ``key & MATRIX[b]``.

.. list-table::
   :header-rows: 1

   * - Hash
     - Width
     - Use
   * - ``ROW_INDEX[r]``, r = 0 to ``SKETCH_ROWS`` - 1
     - 10
     - counter index in sketch row r
   * - ``SIGNATURE``
     - 24
     - flow signature stored in the table
   * - ``SET_INDEX``
     - 8
     - table set

A flow table entry matches a descriptor when its signature and its stored queue
both equal the descriptor's. Two descriptors with one key and different queues
(multicast to two ports, say) are therefore two flows.

Count-min sketch
~~~~~~~~~~~~~~~~

The sketch has five rows (``SKETCH_ROWS`` = 5), each of 1,024 16-bit counters. A descriptor adds
``ceil(length / 2**UNIT_SHIFT)`` to counter ``ROW_INDEX[r]`` of every row,
saturating at 65,535. Its estimate is the minimum over the rows of the counter
values after its own addition. Every descriptor accepted earlier, and every
sweep step ordered earlier (below), is in the counters that it reads.

A sweep pass halves every counter (``c = c >> 1``). It starts every
``SWEEP_PERIOD`` cycles (0 stops it), or when the previous pass ends if that is
later. A pass takes 128 maintenance slots.

The period is counted as follows. The sweep count and the age timer start
when the core's reset stops acting, so the initialisation pass is counted. The
sweep count starts at 1, and restarts at 1 after every cycle in which a pass comes due and after every write
of ``SWEEP_PERIOD``. A pass comes due in a cycle in which the count equals a
non-zero ``SWEEP_PERIOD``, and starts at the next edge, or when the running pass
ends. Writing 0 drops a start that is waiting, but a running pass completes. A
slot carries a sweep step whenever a pass is in progress while its bubble is in
stage 1, so a pass can begin at a slot that table work asked for. The slot at step w (0 to 127) halves
the counters whose index has bits 9:3 equal to w, in all rows. A sweep step
takes effect between the descriptors accepted before and after its slot.

Queue state
~~~~~~~~~~~

For each of the 64 queues the block keeps the newest depth ``D``, the depth
before it ``L`` and a filtered gradient ``G`` (signed 16 bits). An update of
queue q to depth d does, in order:

- ``raw = (d - L) >>> 1``, signed, saturated to 16 bits (mean rise over the last two update intervals);
- ``G = G + ((raw - G) >>> FILTER_SHIFT)``, in 17-bit signed arithmetic, saturated to 16 bits;
- ``L = D``, then ``D = d``;
- ``congested[q] = (d > CONGEST_DEPTH) and (G > GRADIENT_MIN)``, using the new G;
- ``share[q] = min(65535, d >> (UNIT_SHIFT + SHARE_SHIFT))``;
- for the isolation queue of a port p (class = ``ISO_CLASS``): ``pause_xoff[p]``
  is set if ``d > XOFF_DEPTH``, else cleared if ``d < XON_DEPTH``, and kept otherwise.

Updates are taken at one per cycle, and back-to-back updates of one queue are
applied in order, each seeing the one before. An update accepted at edge u
changes ``pause_xoff`` at edge u + 4. A descriptor accepted at edge k sees the
queue state left by every update accepted at edge k - 4 or earlier, and none
later.

Admission
~~~~~~~~~

A descriptor of queue q that misses in the table is admitted when all hold:

- ``CTRL.ENABLE`` = 1 and the class of q is not ``ISO_CLASS``;
- ``congested[q]``;
- its sketch estimate > ``share[q]``.

An admitted flow takes the lowest-numbered way of its set that is free. A way is
free when it is empty in the table as the descriptor sees it, that is after
every table write decided before it (including the one decided by the
descriptor just ahead). If no way is free, or the pending-write buffer holds 8
entries, the insert is refused and counted in ``REFUSED``; the descriptor passes
and a later descriptor of the flow tries again.

Flow table and hold-off
~~~~~~~~~~~~~~~~~~~~~~~

The table has 256 sets of 4 ways. An entry holds signature (24), queue (6) and
age (2). Age 0 is empty, 3 is fresh, 2 is one tick old, and 1 means that the
hold-off has expired. An insert writes age 3.

A descriptor sees the table after every write decided by an earlier descriptor,
however recent. So two descriptors of one new flow, back to back, give one
insert (marker on the first) and one hit.

A hit on an entry of age 3 or 2 sends no message. A hit on an entry of age 1
refreshes it to age 3 and sends a message, as one action. If the pending-write
buffer is full, neither happens: the descriptor is still isolated, ``DEFERRED``
counts it, and the entry stays expired for a later descriptor. So a flow sends at
most one message per hold-off.

Age ticks come from the age pass. Every ``AGE_PERIOD`` cycles (0 stops it), or
when the previous pass ends if that is later, the pass visits the 256 sets in
order, two maintenance slots each, and lowers the age of every live entry by one
(3 to 2, 2 to 1; 1 stays). A flow's hold-off therefore lasts between two and
three ticks. A pass takes 512 slots, or at least 32,768 cycles.

Retirement
~~~~~~~~~~

An isolated flow returns to its original queue only when none of its isolated
frames can still be queued. For each port p the block keeps a flag
``drained[p]``:

- cleared when a descriptor leaves isolated to port p;
- set when a depth update of queue ``{p, ISO_CLASS}`` shows depth 0 and arrives
  at least ``RETIRE_DELAY`` cycles after the last isolated descriptor of port p
  left. ``RETIRE_DELAY`` must be at least the TM's enqueue latency (to the
  first depth sample that counts the frame) plus its depth-update latency; the
  protocol model loses order with one cycle less.

``drained`` is 1 after a core reset. For a descriptor accepted at edge 0 that
leaves isolated, ``drained`` of its port clears at edge 8. For a depth update
accepted at edge u, the flag is set at edge u + 1 if u is at least
``RETIRE_DELAY`` edges after the port's last isolated departure (its edge 8);
a departure at edge u + 1 wins. ``RETIRE_DELAY`` is taken at each isolated
departure of the port, so a new value counts from the port's next departure.

A maintenance slot takes its place in the descriptor order like a descriptor:
what the table engine or the age pass does in a slot is ordered between the
descriptors accepted before and after it. The engine chooses a slot's work at
the slot's stage-1 edge, from the pending-write buffer as it then stands.
Writes decided by the four descriptors accepted just before the slot are not
yet in it and wait for a later slot. An age write takes effect for the
descriptors accepted after its slot.

When the age pass reads a set in a slot and sees an entry of age 1 whose port
has ``drained`` set (sampled in the cycle after the slot's stage-3 edge), it
queues a retirement of that entry in the pending-write buffer. (The pass reads
a set only in a slot that finds the buffer empty. Only the four descriptors
ahead of that slot can add writes after it, so they and the up to four
retirements of the set always fit.) A lookup that hits the entry while the
retirement waits turns it into a refresh in place (age 3, with a message),
which needs no room in the buffer and is never deferred. The retirement takes
effect in the slot in which the engine reads its word: if ``drained`` of the
port is still set in the cycle after that slot's stage-5 edge, the flow is gone for every descriptor accepted after
that slot, and the empty way is written in the next slot; if it is clear, the
retirement is dropped without a write. Retirements that take effect are
counted in ``RETIRED``.

Pending-write buffer
~~~~~~~~~~~~~~~~~~~~

Every table write (insert, refresh, retirement) waits in an 8-entry buffer.
Age-pass decrements do not, since a lookup that misses one sees a younger age,
which changes no outcome beyond the tick's own boundary. One serial engine
empties the buffer oldest first. Each write is a read of the 64-bit word that
holds the entry's way pair in one slot, then a write in the next slot. The age
pass reads a set only in a slot that finds the buffer empty, one set (a read of both macros, then a
write of both) at a time. In a slot the engine does, in this order of priority:
the age write owed by the previous age read, a buffer entry's write, a buffer
entry's read, an age read. The age write does not lower a way that still has a
buffer entry, since that entry is written later with its own age. An entry
leaves the buffer, and stops counting towards the 8, at the write slot's
stage-3 edge, one edge after its write, when every descriptor that read the
table before the write has made its compare. So its room counts for the two
descriptors accepted just before the write slot and every later one.

The age timer starts together with the sweep count. ``AGE_PERIOD`` = 0 holds it at 0 and
cancels a pass that has not started; a pass in progress always finishes. A
write of a non-zero ``AGE_PERIOD`` keeps the timer's count; the next pass comes
due when the count reaches the new value, at once if it is already past.

Message queue
~~~~~~~~~~~~~

Messages wait in an 8-entry queue in order. A message is dropped and counted in
``MSG_DROPPED`` if the queue holds 8 messages at the edge before its push,
whatever ``cim_ready`` does in that cycle. A message caused by a descriptor
accepted at edge 0 is pushed at edge 7, and ``cim_valid`` is high after edge 7 if
the queue was empty. The head is taken at an edge where ``cim_valid`` and
``cim_ready`` are both high, and the next message is on ``cim_valid`` and
``cim_data`` right after that edge. So a frame generator that holds ready high
takes one message per cycle and never sees one twice.

The head sits in the output register that drives ``cim_valid`` and ``cim_data``,
and the messages behind it in a seven-entry circular buffer that never shifts.
A take loads the message at the buffer's read pointer into the output register.
For the output register and the queue's count and pointers, the next state
after a take and the next state after a hold are both prepared from
flip-flops, and ``cim_ready`` chooses between them in a 2:1 select in front of
the flip-flops. Its path is a buffer tree and that select, within the 413 ps
that its 500 ps budget leaves. With one message queued, a take and a push at
the same edge put the pushed message straight into the output register.

Pause
~~~~~

``pause_xoff[p]`` follows the depth of port p's isolation queue as given in
`Queue state`_. It is low after a core reset until an update sets it.

Registers
---------

Registers are 32 bits wide, in the core clock domain, and are reached through
the ring. Configuration registers read back what was written (reserved bits
read 0). Status counters are 32 bits, saturate, and are cleared only by a core
reset. Any other address, and a write to a status register, is unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0 ``ENABLE``; 2:1 ``ISO_CLASS``; 6:4 ``UNIT_SHIFT``; 10:8 ``SHARE_SHIFT``; 15:12 ``FILTER_SHIFT``
     - 0x3236
     - ENABLE 0, ISO_CLASS 3, UNIT_SHIFT 3, SHARE_SHIFT 2, FILTER_SHIFT 3
   * - 0x001
     - ``CONGEST_DEPTH``
     - 23:0
     - 0x004000
     - depth in bytes above which a queue can be congested
   * - 0x002
     - ``GRADIENT_MIN``
     - 15:0, signed
     - 0x0000
     - filtered gradient above which a queue is rising
   * - 0x003
     - ``XOFF_DEPTH``
     - 23:0
     - 0x010000
     - isolation queue depth above which XOFF is sent
   * - 0x004
     - ``XON_DEPTH``
     - 23:0
     - 0x008000
     - isolation queue depth below which XON is sent
   * - 0x005
     - ``SWEEP_PERIOD``
     - 31:0
     - 0x00100000
     - cycles between sweep pass starts; 0 stops the sweep
   * - 0x006
     - ``AGE_PERIOD``
     - 31:0
     - 0x00020000
     - cycles between age pass starts; 0 stops ageing and retirement
   * - 0x007
     - ``RETIRE_DELAY``
     - 15:0
     - 0x0400
     - TM enqueue and update latency, in cycles
   * - 0x010
     - ``STATUS``
     - 0 ready; 1 sweep pass; 2 age pass; 6:3 pending writes; 10:7 messages queued
     -
     - read only
   * - 0x011
     - ``PAUSE``
     - 15:0
     -
     - ``pause_xoff``, read only
   * - 0x020
     - ``DESCRIPTORS``
     - 31:0
     -
     - descriptors accepted
   * - 0x021
     - ``ISOLATED``
     - 31:0
     -
     - descriptors that left isolated
   * - 0x022
     - ``INSERTED``
     - 31:0
     -
     - inserts
   * - 0x023
     - ``REFUSED``
     - 31:0
     -
     - admitted misses refused (no free way, or buffer full)
   * - 0x024
     - ``MESSAGES``
     - 31:0
     -
     - messages pushed into the queue
   * - 0x025
     - ``MSG_DROPPED``
     - 31:0
     -
     - messages dropped on a full queue
   * - 0x026
     - ``DEFERRED``
     - 31:0
     -
     - expired hits whose refresh found the buffer full
   * - 0x027
     - ``RETIRED``
     - 31:0
     -
     - retirements written
   * - 0x028
     - ``DEPTH_UPDATES``
     - 31:0
     -
     - depth updates applied
   * - 0x029
     - ``DEPTH_MALFORMED``
     - 31:0
     -
     - depth updates ignored for reserved bits

A configuration write is performed before its response leaves the station, and
every descriptor and every depth update accepted after the response's header
appears on ``ring_out`` uses the new value. For those accepted earlier the
order is free, for each stream on its own. Changing ``ISO_CLASS`` or clearing ``ENABLE`` while
flows are isolated can reorder frames, so software does it only with the
isolation queues empty.

Configuration ring
------------------

The ring carries 32-bit words. ``ring_in_valid`` low is an idle word. A frame is
two consecutive valid words, a header and a data word. The station forwards
every word it does not consume to ``ring_out`` exactly 3 ``ring_clk`` cycles
later, with the hop count of a request decremented.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:30
     - type: 0 read request, 1 write request, 2 response, 3 other
   * - 29:24
     - hop count
   * - 23:12
     - register address
   * - 11:4
     - tag, returned in the response
   * - 3:2
     - reserved, forwarded unchanged
   * - 1:0
     - status in a response: 0 done, 1 core not ready or access cut by a reset, 2 unmapped, 3 busy

A request with hop count 0 is for this station and is consumed: its two words
leave as idle words. Other requests are forwarded with the hop count less one.
Responses and type 3 frames are forwarded unchanged. The station answers each
request it consumes with one response frame (type 2, hop count 0, the request's
address and tag, the status) and a data word: the read data of a read, or the
request's data word of a write. The response goes out in the first two
consecutive output cycles that carry no forwarded word. The ring master must
leave such gaps; it normally waits for each response before the next request.

The station takes one access at a time. A request that arrives while an
access is in progress is answered at once with status 3 and not performed. An
access is in progress until its response has left the station, and a request
in the next ``ring_clk`` cycle may still be answered with status 3.
A request that arrives while the core is in reset or initialising, as the
station sees it, is answered with status 1 and not performed. Such immediate
answers take the place of the request's own two words, so they leave exactly 3
cycles after it. The response to a performed access takes the first two free
output cycles after the access ends.

In every response the reserved bits 3:2 are 0. A read answered with any status
but 0 carries data 0, and the response to a write carries the request's data
word whatever its status. A request header for this station with no data word
after it (an idle word follows) is consumed and gets no response. The core
answers status 1 to a request that it sees during its initialisation.

An access is carried into the core domain by a four-phase handshake, idle at
request = acknowledge = 0. The core performs an access only on a rising
request that it sees after its own reset and initialisation, and raises the
acknowledge with read data and status held until the request falls. If the
core sees the request already high when it leaves reset, it answers it with
status 1 without performing it. So an access that straddles a core reset is
answered with status 1 and performed at most once, and an access is never
performed twice.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized inside
the block. Each domain clears its control state (valid bits, pointers, state
machines, counters and configuration) synchronously, from the last stage of its
synchronizer. Datapath registers are not reset.

Core reset
~~~~~~~~~~

``rst_n`` passes three stages of flip-flops. The second stage clears
``desc_in_ready`` and ``depth_ready``, and the third resets the core one edge
later, so no transfer is accepted at or after the edge at which the core's
reset acts. The third stage is a set of parallel flip-flops, one for each of
the seven core units that are reset and one for each sketch row, all loaded
from the second, so every unit enters and leaves reset on the same edge.
``desc_in_ready`` and ``depth_ready`` are low from the fourth rising edge of
``clk`` after ``rst_n`` falls, counting the first edge after the fall, at the
latest. A descriptor or update accepted in that time is discarded. The TM must
stop enqueuing to this pipe before a core reset alone, and keep it stopped until
every isolation queue of the pipe has drained, because the table is cleared and
an isolated flow's next frame would otherwise overtake its queued frames.

From the edge at which the reset acts, ``desc_out_valid``, ``cim_valid`` and every
``pause_xoff`` bit are low, and the descriptors and messages in flight are
discarded. The configuration returns to its reset values and the counters
to 0.

After ``rst_n`` rises, the synchronizer releases in 3 or 4 edges and an
initialisation pass of 256 cycles clears the flow table, the counters and the
queue state. ``desc_in_ready`` and ``depth_ready`` rise when it ends, at most
300 cycles after ``rst_n`` rises. The ring station answers status 1 until then.

The minimum length of ``rst_n`` low is 12 ``clk`` cycles, so that the core
does not answer a request that is still high after the reset before the
station has taken the response of an acknowledge that the reset cut. It needs
no ``ring_clk`` edge.

Ring reset
~~~~~~~~~~

``ring_rst_n`` passes three flip-flops in the ring domain, and the station is
in reset from the 4th ``ring_clk`` edge after the fall (the 5th if the first
stage resolves late) to the 4th edge after the rise (or the 5th). Counting the
first edge after a change of the pin as the 1st, ``ring_out_valid`` is low and
``ring_in`` is ignored in that window, and the frames in the station are lost.
Words that are already in the station at the fall can still leave in the
three cycles before the window opens. The core keeps its configuration and never waits on the ring.
After a ring reset the station holds its request low until it sees the core's
acknowledge low, and an access that was in progress is performed at most once
and not answered. The minimum length of ``ring_rst_n`` low is 8 ``ring_clk``
cycles. It needs no ``clk`` edge.

Both resets
~~~~~~~~~~~

Both may be asserted and released in any order and at any time relative to each
other, each for at least its own minimum length. The behaviour is then that of
each reset alone.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two descriptors on one counter, back to back or up to three apart
     - the later one sees the earlier one's addition
   * - a sweep step and a descriptor on one counter word
     - ordered by the slot: descriptors accepted before it are halved, those after are not
   * - a lookup against an insert, refresh or retirement of its set
     - the lookup sees every write decided before it; a retirement that has not taken effect becomes a refresh on a hit
   * - two inserts to one set
     - the later takes the next free way, or is refused if none is left
   * - two descriptors of one new flow, back to back
     - insert with marker, then a hit without marker
   * - back-to-back depth updates of one queue
     - applied in order, each on the state left by the one before
   * - a message push and ``cim_ready`` in one cycle on a full queue
     - the push is dropped
   * - message queue full
     - the message is dropped and counted; the flow's refresh stands
   * - pending-write buffer full
     - inserts are refused and expired hits send no message (the age pass waits for an empty buffer)
   * - a ring access and a core reset
     - answered with status 1, performed at most once
   * - a ring access and a ring reset
     - lost without a response, performed at most once
   * - two ring requests for this station
     - the second is answered with status 3 and not performed
   * - a configuration write and descriptors or depth updates in flight
     - those accepted after the response's header appears on ``ring_out`` use the new value; for those accepted earlier the order is free, for each stream on its own
   * - an ``ISO_CLASS`` change and descriptors in flight
     - a descriptor in flight during the change may take its class check from the old value and its queue select from the new one

Scan
----

``scan_en`` high shifts the 16 chains at up to 100 MHz on both clock pins.
Chain 15 holds only the ring domain's flip-flops. The chains invert through
the scan flip-flops' QN outputs. ``scan_en`` must be low in functional
operation, and the RTL has no use for ``scan_in`` beyond the chains.
