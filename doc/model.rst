Protocol models
===============

Two Murphi models check the replay and failover rules of the lanes and the
scheduler's dispatch pipeline before their RTL is written. Both run with
rumur at the smallest size at which requests collide. ``make model`` builds
and runs them and fails if a check fails or a run does not finish in five
minutes. ``make model-faults`` runs the same models with planted faults and
fails if any fault goes uncaught. Logs are left in ``build/model/``.

Lane model
----------

``model/lanes.m`` holds one wide port: two lanes with their frame builders,
the scheduler's dispatch and connection control, the port layer of each lane
and the transport layer of each initiator. Messages between them are the
port signals: ``connN_open`` and ``connN_close``, the answers
``connN_opened``, ``connN_rejected`` and ``connN_closed``, the frames, the
ACK and NAK pulses in order, and ``laneN_up``.

Each lane queue holds its frames in order in three parts: sent and
unanswered, prefetched into the ring, and waiting. The model has:

- two initiators and three tags: tag 0 with two frames and tag 2 with one
  frame for initiator 0, tag 1 with one frame for initiator 1;
- four frames, all staged at the start;
- a window of two frames awaiting a response per lane, and one prefetched
  frame in the ring (a send is one step, so one prefetched frame is the case
  that matters);
- one port layer answer in flight per lane;
- TAG_ABORT of tag 2 only.

The environment may NAK any frame, close a connection remotely, refuse an
open, and take either lane down and up at any time. A message that the
receiving state does not expect stops the run with an error, for example
``connN_closed`` with no connection, or a response with no frame
unanswered.

Checks:

=========== ==============================================================
kind        check
=========== ==============================================================
ownership   every frame is in exactly one place (staged, one lane queue,
            freed); lines are freed once, and only after the frame has
            left every queue
data        a frame reaches only its own initiator; an accepted ACK frees
            a frame only if the initiator holds it, and no later rewind
            reaches below an acknowledged frame
order       per tag the initiator takes offsets in order and goes back only
            at CHANGING DATA POINTER; an offset out of order is allowed only
            behind a frame it refused, and is then dropped
deadlock    from every state, a state where every frame is acknowledged or
            aborted can be reached (liveness), so nothing is stuck if the
            lanes come back
=========== ==============================================================

The initiator drops any frame with an unexpected offset after it has
refused a frame of the tag, until the expected offset arrives. This is what
an SSP initiator with transport layer retries does, and the testbench
scoreboard must do the same. Without it the first run flagged a legal
sequence: a resent frame with CHANGING DATA POINTER is itself refused, and
the frame behind it arrives without the bit at an offset below what the
initiator already holds.

Left out of the lane model:

- deficit counters, burst and connect limits (a lane may close whenever
  nothing of its initiator is in flight or waiting, which covers them),
  back-off timing and rotating choice (open goes to any initiator with
  work);
- CONFIG writes, LANE_MAP changes and the second port;
- reset and ``lane_reset`` (the testbench covers them);
- the delay of the registered ``laneN_up``, since the model sees a change
  at once;
- a remote close before the block has taken ``connN_opened``;
- TAG_ABORT of a tag with more than one frame, and an abort that finds its
  tag only on a live lane (it has no effect on a one-frame tag);
- the window of four frames (two in the model) and frame contents.

Dispatch model
--------------

``model/dispatch.m`` steps the clock one cycle per rule firing, with every
input chosen freely in each cycle. It holds the line manager (free bitmap,
head, tail and next pointers in flops, one update port), the ingress (line
allocation, appends one line a cycle, then the EV_FRAME event), the
scheduler's staged frame counts and dispatch pipeline, the context macro,
and the frame builders' held lines with their release.

The dispatch pipeline is:

===== ====================================================================
cycle step
===== ====================================================================
n     dispatch issues: the context word of the tag is read
n+1   the word arrives (or is forwarded), the frame's lines and the new
      offset and remaining length are computed, and the first line is
      popped
n+2   the new word is written back; the second line is popped
===== ====================================================================

The model has three tags of three lines each (a full frame of two lines and
a short last frame of one), four lines, and frames of up to two lines in
place of four. Lines must be reused, since the transfers need nine lines
and the pool has four.

Checks:

- every line is free, in the ingress, in exactly one chain, or held by a
  frame builder, in every cycle;
- a pop never meets an empty chain, never takes another tag's line, and
  takes the tag's lines in data order;
- the context word used at cycle n+1 has the offset and remaining length
  left by every earlier dispatch of the tag;
- every transfer is eventually dispatched and its lines freed (liveness).

Left out: TAG_ABORT and its chain flush, dropped DATA packets, TAG_OPEN
writes of the context (tags are not reused), overlap of two ingress
packets, deficits and eligibility (any tag with a staged frame may issue),
credit pulses and the fill engines.

With frames of two lines, a second dispatch of a tag can issue in the cycle
in which the first one's word is written, so forwarding is exercised. At
full size a full frame takes four pops, and the same tag is not read again
inside the write-back window. The forwarding is kept, because the model
shows that it is needed as soon as pops run faster than one a cycle or
frames are shorter.

Results
-------

The run of ``make model`` (four verifier threads, symmetry reduction on the
two lanes):

======== ============ ============= ======== ======
model    states       rules fired   time     result
======== ============ ============= ======== ======
lanes    2,512,002    13,559,446    148 s    pass
dispatch 457,053      2,924,898     23 s     pass
======== ============ ============= ======== ======

Building both verifiers takes about 15 s more. The lane model needed cuts
to get under five minutes. One prefetched frame instead of two, one answer
in flight instead of two, symmetry on the lanes, and leaving out aborts
that change nothing took it from 11.3 million states and 726 s to the
figures above. The liveness proof takes about half of its time.

``make model-faults`` plants one fault per run by setting ``FAULT`` in a
copy of the model. Every fault is caught:

===================== =============================================== ==========================================
run                   fault                                           caught by
===================== =============================================== ==========================================
lanes_fault1          lines freed on a NAK                            lines freed while the frame can still be sent
lanes_fault2          ring kept when a connection ends                frame delivered to another initiator
lanes_fault3          failover move as first planned (below)          offset out of order
lanes_fault4          ignore count kept when a connection ends        lines freed for a frame the initiator does not hold
dispatch_fault1       only the pending write forwarded                stale offset read for the dispatch
dispatch_fault2       append uses the chain state from before the pop every line has exactly one owner
===================== =============================================== ==========================================

What the models found
---------------------

Failover move interrupted by the partner's failure. The first planned rule
moved a failed lane's queue frame by frame while the partner was up, and
bound each tag to the partner as its first frame moved. A move that stops
halfway leaves a tag's frames in both queues, and the other lane later
sends them out of order:

#. Lane 1 is connected to initiator 0 and holds two unsent frames of tag 0
   (offsets 0 and 1,024).
#. ``lane1_up`` falls. The frame at offset 0 moves to lane 0.
#. ``lane0_up`` falls before the second frame moves.
#. ``lane1_up`` rises. Lane 0's queue moves to lane 1 behind the frame at
   offset 1,024.
#. Lane 1 opens to initiator 0 and sends offset 1,024, then offset 0
   without CHANGING DATA POINTER.

The fix, which the model holds, is in the decisions below.

Move state left set by an abort. Our first version of that fix kept a
"move in progress" flag per lane. If TAG_ABORT empties a moving queue while
its lane is down, the flag stays set, and the lane never opens again while
its partner never dispatches again. The liveness check found it. The flag
now clears whenever the queue becomes empty.

The dispatch model found no fault in the planned pipeline. Its planted
faults show the two hazards that the plan's forwarding and the ordered
update port close.

Decisions
---------

These were needed to write the models, and the interface specification
should state them.

- The window of four counts frames whose responses will be ignored after a
  NAK, so the link layer never has more than four frames awaiting a
  response.
- A frame being sent when a NAK is taken is finished (``laneN_tvalid``
  stays high to ``laneN_tlast``) and counts among the frames whose
  responses are ignored.
- The responses still to be ignored are cleared when the connection ends.
- CHANGING DATA POINTER is marked on the earliest rewound frame of each tag
  and stays marked until that frame is sent. A prefetched frame that was
  never sent gets no mark.
- A frame sent after the port layer has closed, but before the block has
  taken ``connN_closed``, is lost and counts as unanswered.
- Once a failed lane's queue starts to move to its partner, the move runs
  to the end, even if the lane comes back or the partner falls (frames then
  wait in the partner's queue). No move starts the other way until it has
  ended. The moving lane opens no connection, and the receiving lane takes
  no dispatch, until the move ends.
- TAG_ABORT drops the tag's frames in the queue of any lane whose
  ``laneN_up`` is low, as the unit notes say. The interface specification
  says "both lanes down", which differs while one lane is down and its
  queue has not yet moved.
- The port layer must give exactly one ``connN_closed`` per connection and
  ignore ``connN_close`` for a connection it has already closed. It must
  deliver no response of a connection after ``connN_opened`` of the next
  one on that lane, and nothing for a request made before ``laneN_up``
  fell.
- The dispatch pops one line a cycle from the cycle after the read. A
  dispatch issues only when the update port is free in the next cycle.
- The context macro is taken to return the old word when it is read in the
  cycle of a write to the same address. The stage that uses the word
  therefore forwards both the write pending in its own cycle and the write
  of the read cycle.
- The ingress raises EV_FRAME no earlier than the cycle after its last
  append, so a pop never meets a chain that is still being built.

Not checked
-----------

An abort that arrives while a tag's frames are on a live lane, followed by
the failure of both lanes, leaves those frames parked. A second TAG_ABORT
for the tag is dropped, so their lines stay held until a lane of the port
comes up. The lane model cannot show this, because its liveness check lets
the lanes come back, and it aborts only a one-frame tag. The integration
notes should state it, or the builder should drop an aborted tag's frames
when their lane falls.
