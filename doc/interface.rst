Odemira-SDP interface
=====================

The pacer takes read data from the buffer manager on a 128-bit stream at the
west edge, stages it in lines of 256 bytes, and sends SSP DATA frames on four
32-bit lane ports at the east edge. All ports are synchronous to ``clk``.
Every input but ``s_axis_tvalid`` and ``laneN_tready`` is captured by a flop
at its pin. ``s_axis_tvalid`` is qualified by ``s_axis_tready`` before it
reaches the stream's input registers, and ``laneN_tready`` drives the enables
of the lane's output registers. Every output is driven by a flop, so no path
runs from an input port to an output port.

``NUM_BANKS`` (N below) is 14 in Odemira-SDP-14 and 12 in Odemira-SDP, so
the staging buffer holds 8 x N lines (112 or 96).

Ports
-----

West edge
~~~~~~~~~

================  ===  =====  ====================================================
port              dir  width  use
================  ===  =====  ====================================================
s_axis_tdata      in   128    packet data, byte k in bits [8k+7:8k]
s_axis_tkeep      in   16     byte enables, read on the last beat of DATA only
s_axis_tuser      in   8      [7:6] packet type, [5:0] tag
s_axis_tlast      in   1      last beat of a packet
s_axis_tvalid     in   1      beat valid
s_axis_tready     out  1      beat accepted when tvalid and tready are high
crd_valid         out  1      credit return pulse
crd_lines         out  3      lines returned by the pulse, 0 to 4
crd_tag           out  6      tag whose lines are returned
crd_tag_done      out  1      last return of the tag; the tag may be opened again
crd_init          out  1      one pulse after reset: reload 8 x N credits
crd_drops         out  8      count of dropped packets, wraps at 256
================  ===  =====  ====================================================

East edge, for each lane N = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ====================================================
port              dir  width  use
================  ===  =====  ====================================================
laneN_tdata       out  32     frame dword, frame byte 4i+k in bits [8k+7:8k]
laneN_tvalid      out  1      dword valid
laneN_tlast       out  1      last dword of a frame
laneN_tready      in   1      dword accepted when tvalid and tready are high
laneN_ack         in   1      one pulse: the oldest unanswered frame was accepted
laneN_nak         in   1      one pulse: the oldest unanswered frame was refused
laneN_up          in   1      lane status, high while the link is up
connN_open        out  1      pulse: open a connection to connN_dest
connN_close       out  1      pulse: close the open connection
connN_dest        out  3      initiator to open, valid with connN_open
connN_opened      in   1      pulse: the requested connection is open
connN_rejected    in   1      pulse: the requested connection was refused
connN_closed      in   1      pulse: the connection has closed
lane_reset        out  1      high while the block is in reset (one port for all lanes)
================  ===  =====  ====================================================

South edge
~~~~~~~~~~

================  ===  =====  ====================================================
port              dir  width  use
================  ===  =====  ====================================================
clk               in   1      the only clock
rst_n             in   1      reset, active low, asynchronous at the pin
scan_en           in   1      scan shift enable, 0 in function
scan_in           in   8      scan chain inputs
scan_out          out  8      scan chain outputs
================  ===  =====  ====================================================

Packets on the ingress stream
-----------------------------

A packet is a run of beats ending with ``s_axis_tlast``. The packet type and
tag are read from ``s_axis_tuser`` of its first beat.

=========  ====  =============================================
type       code  content
=========  ====  =============================================
DATA       0     one frame payload of the tag, in byte order
TAG_OPEN   1     one beat that opens a tag (fields below)
CONFIG     2     one register write a beat (fields below)
TAG_ABORT  3     one beat that ends a tag; its data is ignored
=========  ====  =============================================

TAG_OPEN fields:

============  ==========  =====================================================
field         bits        meaning
============  ==========  =====================================================
length        [23:0]      transfer length in bytes, a multiple of 4, 4 to 16,777,212
initiator     [26:24]     initiator connection, 0 to 7
port          [27]        port that reaches the initiator: 0 holds lane 0, 1 the other
offset        [63:32]     data offset of the first byte
ssp_tag       [79:64]     SSP TAG of the command
tptt          [95:80]     target port transfer tag
============  ==========  =====================================================

Other bits are reserved and ignored.

The DATA packets of a tag each carry exactly one frame payload. Every packet
but the last of a transfer carries 1,024 bytes (64 full beats). The last
carries the rest of the transfer. Every beat of a DATA packet is full except
the last beat of the packet, whose ``s_axis_tkeep`` is contiguous from bit 0
and covers a multiple of 4 bytes.

CONFIG beats carry the register address in ``tdata[7:0]`` and the value in
``tdata[63:32]``. The other bits of ``tdata`` are ignored.

Dropped packets
~~~~~~~~~~~~~~~

A dropped packet changes no state but ``crd_drops``, which counts it once. A
refused CONFIG beat counts once, so a CONFIG packet counts once for each
beat that is refused. Drops of DATA, TAG_OPEN and TAG_ABORT packets count in
the cycle after their last beat leaves decode, and refused CONFIG beats two
cycles later, so ``crd_drops`` can step by 2 in one cycle and its steps need
not follow the stream order. The count is exact once the stream is quiet.
Lines that a dropped DATA packet had already taken are returned with a credit
pulse for its tag, without ``crd_tag_done``.

- DATA for a tag that is not open for data: never opened, aborted, or with all
  its data received.
- DATA of the wrong length (short or long against the expected payload), or
  whose last beat has a tkeep pattern that is not allowed.
- TAG_OPEN for a tag that has not ended, with a length of 0, over the limit or
  not a multiple of 4, or of more than one beat.
- TAG_ABORT for a tag that is not live or is already aborted, or of more than
  one beat.
- A CONFIG beat with an unknown register address, or a LANE_MAP write that
  is refused (value 3, from release 1.2 a write while a tag is live, and from
  release 1.4 a write while a connection is being opened, open or being
  closed). Each such beat counts once, and the other writes of the packet
  take effect.

Configuration registers
-----------------------

=======  =============  =======  ==========  ==================================
address  register       bits     reset       meaning
=======  =============  =======  ==========  ==================================
0x00     QUANTUM        [16:0]   4,096       bytes a tag earns each round; values under 1,024 act as 1,024
0x01     MAX_BURST      [23:0]   0           bytes a connection may carry; 0 is no limit
0x02     CONNECT_LIMIT  [23:0]   0           cycles a connection may dispatch frames; 0 is no limit
0x03     LANE_MAP       [1:0]    0           port pairs: 0 is 0/1 and 2/3, 1 is 0/2 and 1/3, 2 is 0/3 and 1/2; 3 is refused and counted
0x04     PORT0_ADDR     [23:0]   0           hashed SAS address of the port that holds lane 0
0x05     PORT1_ADDR     [23:0]   0           hashed SAS address of the other port
0x08+i   INIT_ADDR i    [23:0]   0           hashed SAS address of initiator i, i = 0 to 7
=======  =============  =======  ==========  ==================================

Bits of a value above the register's field are ignored, so LANE_MAP takes
bits [1:0] of the value, and a value of 7 is refused as 3.

A write takes effect for decisions made after it. A write of MAX_BURST or
CONNECT_LIMIT applies to the open connections at once: their counts are kept
and compared with the new value. A write of LANE_MAP applies to the ports of
the lanes and to lane failures after it. It moves lanes between ports, so it
must be made while no tag is live and, from release 1.4, while no lane's
connection is being opened, open or being closed.

From release 1.2 the block refuses a LANE_MAP write whose beat is taken at
the pins while a tag is live. The tags opened by the packets before it on
the stream count, and a tag whose ``crd_tag_done`` pulse is on the pins in
that same cycle is still live. The refused write changes no register and
counts once in ``crd_drops``, also when its value is 3, and the other writes
of the packet take effect. In releases 1.2 and 1.3 a LANE_MAP beat taken in
the cycle after the last live tag's pulse is accepted. Release 1.1 and
earlier do not check the rule and apply the write.

From release 1.4 the block also refuses a LANE_MAP write whose beat is
taken at the pins while a lane's connection is being opened, open or being
closed. In pin cycles, a lane's connection counts

- from the cycle before its ``connN_open`` pulse,
- through the cycle after the ``connN_rejected`` pulse that answers it, or
  through the cycle after the ``connN_closed`` pulse that ends it once
  ``connN_opened`` has answered,
- and at most through the cycle after the first cycle in which ``laneN_up``
  is low, since a lane that goes down drops its connection.

A connection is only opened for frames of a live tag, so the beat taken in
the cycle before ``connN_open`` is already refused for its tag. A lane in
its back-off after a rejection has no connection. The refused write counts
once in ``crd_drops``, also when its value is 3 or a tag is live as well,
and the other writes of the packet take effect. Release 1.3 and earlier look
at tags only: a connection that is still being opened, open or being closed
after the last tag's pulse is left in place while the lanes are re-paired
under it.

The last connection usually closes some cycles after the last tag's pulse,
once ``connN_closed`` comes back, so a LANE_MAP write sent right after that
pulse is refused from release 1.4. The buffer manager does not see the
connection pins. It learns the outcome from ``crd_drops``, which is exact
once the stream is quiet: a write sent alone in its packet took effect if
``crd_drops`` has not moved once the stream is quiet again, and must be sent
again otherwise.

Credits and tags
----------------

After reset the block pulses ``crd_init`` once and raises ``s_axis_tready``
in the next cycle. The buffer manager then holds 8 x N credits and starts at a
packet boundary. A DATA packet takes one credit for every 16 beats or part of
them, which is ceil(B / 256) credits for B bytes when its last beat holds
data. The buffer manager sends it only while it holds them. TAG_OPEN, CONFIG
and TAG_ABORT take none.

A tag is live from an accepted TAG_OPEN until the credit pulse that carries
``crd_tag_done``. It ends when every byte of the transfer has been received,
sent and acknowledged, or, after TAG_ABORT, when no frame of it is left in
flight. Exactly one pulse carries ``crd_tag_done`` for each live tag; it has
``crd_lines`` of 0 only when no line of the tag is left to return. A TAG_OPEN
for the tag is accepted from the cycle after that pulse, and dropped before
it. A TAG_ABORT taken while the tag is live but after its last frame was
acknowledged has no effect: it is not counted as a drop, and the tag still
gets its one pulse. Whether a further TAG_ABORT of that tag before the pulse
counts as a drop is free. A TAG_ABORT taken in the cycle of the pulse or
later is dropped.

TAG_ABORT drops the frames of the tag that are staged and not dispatched, and
the frames that a lane holds while its ``laneN_up`` is low (parked, or about
to move to the other lane of the port), and returns their lines. Frames held
by a live lane when the abort is carried out are sent and acknowledged as
usual.

The block carries out one TAG_ABORT at a time, the first at once and the
others in rotating order of tag number. Each takes about two cycles for every
line that it returns, plus five (13 cycles for a tag with four lines staged).
The frames that a lane holds are judged when the abort is carried out, which
can be some cycles after its beat was taken. A parked frame is sent if its
lane or the other lane of its port has come up by then, and the frames of a
lane that has failed by then are dropped.

Credit pulses come at most one a cycle. Lines are returned only by an accepted
ACK, by TAG_ABORT and by a dropped DATA packet.

Frames
------

A frame is six header dwords and 1 to 256 payload dwords. Its payload is one
DATA packet, byte for byte. A dword is transferred in a cycle in which
``laneN_tvalid`` and ``laneN_tready`` are both high. Once a frame has started,
``laneN_tvalid`` stays high to the dword with ``laneN_tlast``, and frames may
follow back to back. The only exception is a frame whose connection or lane
ends while it is on the wire: ``laneN_tvalid`` then falls without
``laneN_tlast``, the link layer discards the partial frame, and the frame is
sent again later as described under Responses. ``laneN_tvalid`` falls within
two cycles after ``connN_closed`` or after the first cycle in which
``laneN_up`` is low, and a frame whose last dword is transferred in those
cycles may end with ``laneN_tlast``.

Header, with frame bytes numbered from 0 (SAS fields are most significant
byte first):

=====  ======================================================================
bytes  content
=====  ======================================================================
0      frame type, 0x01 (DATA)
1-3    hashed destination SAS address: INIT_ADDR of the frame's initiator
4      0
5-7    hashed source SAS address: PORTn_ADDR of the lane's port
8-9    0
10     bit 0 CHANGING DATA POINTER, other bits 0
11     0 (no fill bytes)
12-15  0
16-17  SSP TAG
18-19  target port transfer tag
20-23  data offset of the first payload byte
=====  ======================================================================

The data offset of a frame is the tag's first offset plus the bytes of the
transfer before the frame. CHANGING DATA POINTER is set on the first frame of
each tag that is sent again after a NAK, a remote close or a lane failure,
and is clear on every other frame. The bit is free on a frame of which no
dword had been taken before the NAK, remote close or failure. RETRANSMIT is
never set.

Scheduling and connections
--------------------------

Each lane belongs to one of the two ports. Port 0 holds lane 0 and the lane
that LANE_MAP pairs with it, and port 1 holds the other two lanes. A tag
belongs to the port named in its TAG_OPEN, and a lane counts, opens for and
dispatches only tags of its own port. The buffer manager names the port
through which the tag's command came, and the tag's frames leave by that
port.

Each lane is a connection to one initiator at a time. A lane dispatches
frames only of tags whose initiator it is connected to, and only while it
holds fewer than six frames and the two lanes of its port hold fewer than
twelve. A tag is bound to one lane while it has frames in flight, so frames
of a tag leave in offset order.

Tags earn bytes by deficit round robin. A tag is eligible on a lane when it
belongs to the lane's port, has a whole frame staged, its deficit covers that
frame, it is bound to no other lane, and its initiator is the lane's. When no
tag of the connected initiator is eligible only for lack of deficit, every
tag of that initiator and port with a frame staged earns QUANTUM. A tag with
nothing staged keeps no deficit.

Opening. A lane without a connection that has frames waiting to be sent again
opens to the initiator of the first of them in the order in which the lane
sends them (its own frames before frames moved to it). It opens once they are
all in its ring, or as many as the ring holds, and not while the other lane of
the port has frames to move to it. Otherwise, if it is below both frame caps,
it opens to the first initiator, in rotating order after the one it tried
last, that has a tag of the lane's port with a whole frame staged and bound to
no other lane, and that the other lane of the port is not opening to or
connected to (a lane whose ``connN_close`` is out no longer counts). Each lane
keeps its own rotation over the eight initiators. An initiator that has such a
tag is therefore tried by every lane of the port that opens, within eight of
that lane's attempts, not counting attempts for frames to be sent again,
unless the other lane of the port holds it meanwhile. ``connN_open`` is one
pulse, and the block waits for ``connN_opened`` or ``connN_rejected``. After a
rejection the lane waits 64 cycles and then tries again, on the next initiator
in its rotation that has frames waiting. The wait runs on through a lane
failure.

The block searches initiators for one lane at a time, with the lanes in turn,
and a search probes one initiator a cycle, eight at most. A lane in use with
no connection, no frames to send again, no back-off running and room below
both frame caps therefore pulses ``connN_open`` within about 50 cycles after a
frame that it may open for is staged, or about 15 when no other lane is
searching. For frames to be sent again the wait for the fill of the ring has
no bound, because the fill's bank reads lose to ingress writes (see Where
requests meet).

When a connection opens to a frame that is already in the ring,
``laneN_tvalid`` rises 4 cycles after the cycle in which ``connN_opened`` is
high. A connection opened for new frames dispatches its first frame after
``connN_opened`` and starts it once it is filled. With no ingress writes or
other fills on its banks this takes about 20 cycles plus one for every two
dwords of the frame, and otherwise the design keeps no bound. In the project's
rules testbench (``make rules`` at commit 5199348), 190 of the 357 connections that sent a dword at 14 banks, and 207
of 363 at 12 banks, opened to frames already filled. The others started 25 to
174 cycles after ``connN_opened``, 149 cycles on average at 14 banks and 153
at 12. In the testbench's workload at 14 banks (sign-off run mends-5199348),
where every connection opened for new frames, the first dword came 167 to 171 cycles after
``connN_opened`` on average over each lane's connections.

A lane does not wait idle between the frames of a connection for a frame that
is still being filled, except in the resend after a NAK, whose frames are
filled again inside the connection unless its sending has ended after a move
(see Lane failure). Once its first frame has been dispatched, or from the
start of a connection that opens to frames waiting to be sent again, the lane
dispatches another frame of the connection only while the dwords it still has
to send, in the frame on the wire and in the frames queued behind it, number
at least FILL_LEAD (192). The frame is then filled in time to follow them back
to back while ``laneN_tready`` stays high.

Dispatch stops for the rest of the connection when the lane's dwords still to
send fall below FILL_LEAD with no frame dispatched, when the next frame would
take the connection past MAX_BURST, when CONNECT_LIMIT cycles have passed
since ``connN_opened``, when the lane holds any frame of another initiator, or
once a frame has moved in from the other lane of the port (see Lane failure).
The first frame of a connection is always allowed under MAX_BURST and
CONNECT_LIMIT alike. Once every frame sent on the connection is acknowledged,
or answered and left for a later connection as described under Lane failure,
the block pulses ``connN_close`` and waits for ``connN_closed``. A connection
also closes once every frame sent on it is acknowledged while the lane or its
port is at its frame cap. Frames staged meanwhile wait for a later connection.

Responses. ``laneN_ack`` and ``laneN_nak`` answer the frames sent on the lane
in order, one pulse each. At most four frames per lane are sent and not
answered, counting those whose responses will be ignored. An ACK frees the
frame's lines. A NAK starts a go-back-N resend: the NAKed frame and every
later frame sent on the lane are sent again in their first order, and the
responses to those later frames, which are still due, are ignored. A frame on
the wire when the NAK arrives is finished, and its response is ignored too.
An ACK and a NAK in the same cycle count as a NAK.

Remote close. ``connN_closed`` without a close request ends the connection.
Its unanswered frames count as NAKed, and they and any frame not yet sent are
sent again in a later connection to the same initiator. Responses that arrive
after it are ignored.

Lane failure. A lane fails when ``laneN_up`` is low in any cycle, even a
single one. While ``laneN_up`` is low the lane sends nothing and its responses
and connection answers are ignored; its connection is taken as gone. Its
frames in flight, sent or not, move in order to the other lane of the same
port. They join it behind every frame already dispatched to it, and it sends
them inside a connection to their initiator. That lane dispatches nothing
while frames wait to move to it, and a move that comes between its connections
stops dispatch for the whole of the next one. From the first moved frame on, a
frame that is not filled when the lane could start it ends the sending of the
connection, once a frame has started in it, and is left for a later
connection. The resend after a NAK is exempt until it starts. Once the
sending has ended, the frames that a NAK then calls for again are left for a
later connection as well. The tags bound
to the failed lane are bound there. If both lanes of the port are down, the
frames stay parked in order and move to the first lane of that port that comes
up. A move that has started runs to its end even if either lane changes state,
and no move starts the other way until it ends, so the frames of a tag never
split across the two lanes.

Open cut by a failure. A ``connN_open`` that is still unanswered when the
lane fails is dropped with the connection. The block sends no
``connN_close`` for it, starts no back-off and sends no frame on the lane.
Until the lane requests again it ignores ``connN_opened``,
``connN_rejected`` and ``connN_closed``, so a late answer to the dropped
request changes nothing. Once the lane is in use again it opens as
described under Opening, without waiting, and the frames staged for the
dropped request are sent in a later connection on this lane or on the other
lane of the port. Note that an answer reaching the pins from two cycles
before the next ``connN_open`` pulse is taken for that request, so the port
layer must not answer the dropped one.

Port layer. The port layer answers each ``connN_open`` once, with
``connN_opened`` or ``connN_rejected``, and sends exactly one
``connN_closed`` for each connection, whether the block or the far end closes
it. After a remote close it ignores a ``connN_close`` that crossed it. It
sends ``connN_closed`` no earlier than the cycle after ``connN_opened``,
since the block takes a close in the cycle of the answer for none. It sends
no response of a connection after the next ``connN_opened``, and no answer
to a request made before ``laneN_up`` fell. A ``connN_open`` may reach the
pins up to two cycles after the first cycle in which ``laneN_up`` is low,
and such a request is not answered either.

Reset
-----

``rst_n`` must stay low for at least 8 cycles of ``clk``. The block is in
reset from the fifth rising edge of ``clk`` after ``rst_n`` falls. While it is
in reset, ``s_axis_tready``, ``crd_valid``, every ``laneN_tvalid``,
``connN_open`` and ``connN_close`` are low, ``lane_reset`` is high, and every
input but ``clk``, ``rst_n`` and ``scan_en`` is ignored, and ``crd_drops`` and
every configuration register hold their reset values. A packet whose beats
are taken in the last cycles before the block enters reset may be partly
applied before the reset clears it.
``crd_init`` pulses within 8 cycles after ``rst_n`` rises.

The block resets as a whole, and the buffer manager, link layers and port
layer must follow it:

- The buffer manager drops any partial packet, reloads its credits on
  ``crd_init`` and starts at a packet boundary.
- On ``lane_reset`` each link layer ends any frame that it was receiving
  without a good CRC, and the port layer closes every connection of the block
  and discards the responses still due. Each link layer takes ``laneN_up``
  low.
- After reset, a lane is used only once its ``laneN_up`` has been seen low and
  then high.

Where requests meet
-------------------

=================================  ==========================================
case                               outcome
=================================  ==========================================
ingress write and fill reads on    the write wins; a losing read is tried again
one bank in one cycle              in the next cycle, so each fill engine
                                   keeps its order; among fill engines the
                                   priority rotates. Not visible at the ports.
fill write and serializer read on  the write wins and the read waits one
one frame buffer macro             cycle; the serializer's prefetch keeps
                                   ``laneN_tvalid`` high through a frame.
dispatch read of a tag's context   the pending write is forwarded to the read
before its write-back lands
append (ingress) and pop           both take effect; the append joins the
(dispatch) of one tag's chain in   tail and the pop takes the head. If the
one cycle                          chain held only the popped line, the
                                   appended line becomes the head.
several line releases in one       queued and returned one pulse a cycle;
cycle                              their order is free.
TAG_ABORT and the ACK of the       whichever ends the tag gives its one
tag's last frame                   ``crd_tag_done``.
TAG_OPEN in the cycle after the    dropped: the tag is live until its
tag's last DATA packet             ``crd_tag_done``.
two lanes connected to one         allowed; a tag still uses one lane at a
initiator                          time.
one initiator reached through      allowed; its tags of each port are sent
both ports                         only on the lanes of that port.
CONFIG during traffic              takes effect for later decisions, as above;
                                   from release 1.2 a LANE_MAP write is refused
                                   while a tag is live, and from release 1.4
                                   while a connection is being opened, open or
                                   being closed.
LANE_MAP beat in the cycle of the  refused from release 1.2: the tag is live
last live tag's ``crd_tag_done``   until its pulse. A beat in the cycle after
pulse                              the pulse is accepted in releases 1.2 and
                                   1.3, and from release 1.4 only if no lane's
                                   connection counts in that cycle.
=================================  ==========================================

Throughput
----------

The block accepts one ingress beat every cycle while credits last, and each
lane sends a full frame of 1,024 payload bytes in 262 cycles, back to back,
while its ``laneN_tready`` is high and it has fewer than four frames
unanswered. A frame held back by a full window starts within 16 cycles of the
response that frees it, except while the block returns the staged lines of a
tag under TAG_ABORT. The credit loop, not ``s_axis_tready``, paces the buffer
manager.
