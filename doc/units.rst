Units and their interfaces
==========================

This note fixes the signals between the units of ``sdp_top`` and what each
one means. The port behaviour is in the interface specification. Names are
those of ``rtl/sdp_top.sv``. Every unit has ``clk``, a synchronous active-high
``rst`` of its own from ``sdp_reset`` (all copies release in the same cycle),
and ``scan_en`` for the test enable of its clock gates.

Staging organisation
--------------------

A line is 32 words of 64 bits (256 bytes). Global word g = 32 x line + word
is held in bank g mod N at row g div N, so a line runs across consecutive
banks and all 256 rows of every bank are used. An ingress beat carries words
w and w+1 (w even): ``tdata[63:0]`` is word w, ``tdata[127:64]`` word w+1.
A frame always starts at word 0 of a line, and its payload dword d is in word
d div 2 of the frame, in bits [31:0] for even d and [63:32] for odd d.

Ingress to line manager
-----------------------

=============  =====================================================================
signal         meaning
=============  =====================================================================
free_valid     a free line is offered on ``free_line``
alloc          the ingress takes the offered line in this cycle; a new one is offered from the next cycle
app_valid      append ``app_line`` to the tail of the chain of ``app_tag``, one line a cycle
irel_*         return lines of a dropped DATA packet: ``irel_count`` (1 to 4) lines of ``irel_tag``, held until ``irel_ready``
start          the ``crd_init`` flop: the ingress raises ``s_axis_tready`` in the next cycle
done_valid     a pulse with ``crd_tag_done`` for ``done_tag`` is on the pins in the next cycle
=============  =====================================================================

The ingress appends the lines of a DATA packet only after its last beat was
found good, so a chain holds whole frames only. The EV_FRAME event leaves in
the next cycle, and the lines follow it from an append queue of four frames.
A frame of n lines takes at least 16(n-1)+1 beats, so no more than four lines
ever wait to be appended, those of the newest frame included.

Ingress to scheduler
--------------------

``ev`` (``ing_event_t``) with ``ev_valid`` and ``ev_ready`` carries, in stream
order, EV_OPEN for an accepted TAG_OPEN with its fields and port bit, EV_FRAME
for a good DATA packet, and EV_ABORT for an accepted TAG_ABORT. The scheduler
takes one event every cycle and no event waits, so the event path keeps up
with one-beat packets. ``app_pending`` and ``app_pending_tag`` show the frames
of the append queue, up to the cycle in which the last line of a frame is
selected. The scheduler neither commits a frame nor starts a flush of a tag
shown there, so pops and the flush walk find whole chains. An EV_ABORT that reaches the scheduler after the tag's
last ACK has ended it is taken and ignored. The ingress keeps a live bit and
the bytes still to receive for each tag, and decides the drops.
``tag_end_valid`` and ``tag_end_tag`` tell it that a tag ended. The scheduler
raises it no later than the cycle in which it hands the tag's last release to
the line manager, so it always comes before the tag's ``crd_tag_done``.

The live bit is cleared by ``done_valid``. A beat waiting in decode follows
the tag end and ``done_valid`` for its tag, so a packet taken at the pins
sees the tag as follows:

======================================  =================  ================
tag state when the packet is taken      TAG_ABORT          TAG_OPEN
======================================  =================  ================
live, before the tag end                accepted           dropped
after the tag end, before the pulse     ignored, no drop   dropped
cycle of the pulse                      dropped            dropped
from the cycle after the pulse          dropped            accepted
======================================  =================  ================

``cfg_wr_*`` carries one CONFIG register write a beat. ``cfg_wr_bad`` is a
pulse, one cycle after a write, when the address is unknown or the value is
refused (LANE_MAP 3). The ingress counts it in ``crd_drops``. From release
1.2 the ingress passes a LANE_MAP write that it takes while a tag is live as
the value 3, so the registers refuse it and the count follows (the
Odemira-SDP plan, section ECO 1: LANE_MAP guard).

Ingress to read issue
---------------------

``wr_valid`` writes ``wr_data`` to words ``wr_word`` and ``wr_word``+1 of
line ``wr_line``. The read issue unit always takes it in that cycle: writes
win every bank conflict.

Scheduler to line manager
-------------------------

=============  =====================================================================
signal         meaning
=============  =====================================================================
pop_valid      take the head line of ``pop_tag``'s chain; ``pop_line`` holds it in the next cycle
flush_*        release every line of ``flush_tag``'s chain; ``flush_done`` marks the last pulse with ``crd_tag_done`` (a pulse of 0 lines if the chain is empty); accepted when ``flush_ready``
rel_*          release ``rel_count`` (0 to 4) lines of ``rel_tag`` in one credit pulse, with ``crd_tag_done`` = ``rel_done``; held until ``rel_ready``
=============  =====================================================================

A pop and an append of one tag in one cycle both take effect. The scheduler
pops only lines of frames that it has counted as staged, and never pops a tag
while it is being flushed. The line manager owns the free bitmap, head, tail
and next pointers, the credit pulses and ``crd_init``, and returns releases
from the ingress, the flush and ``rel_*`` one pulse a cycle.

Scheduler and frame builders (one set per lane)
-----------------------------------------------

=============  ====  ==============================================================
signal         dir   meaning
=============  ====  ==============================================================
lane_ok        fb    ``laneN_up`` registered, low after reset until it was seen low once, and low from a failure until the lane's move to the partner has ended (see below)
lq_count       fb    frames in the lane queue, 0 to 12
lq_wait_valid  fb    the queue holds a frame not yet sent, at the send position
lq_wait_init   fb    its initiator
lq_done        fb    no frame is being sent or waits for a response, and no frame of ``conn_init`` waits to be sent
disp_pending   sch   a frame committed to the lane has not yet reached ``lq_count`` (registered)
lead_ok        fb    the lane still has at least FILL_LEAD + 3 dwords to send (registered)
opened         fb    ``connN_opened`` registered (a pulse), zero while the lane is not ok
rejected       fb    ``connN_rejected`` registered
closed         fb    ``connN_closed`` registered
open_req       sch   pulse: drive ``connN_open`` with ``connN_dest`` = ``dest`` for one cycle
close_req      sch   pulse: drive ``connN_close`` for one cycle
conn_active    sch   the lane holds a connection to ``conn_init``; the builder sends only frames of that initiator, and only while this is high
disp_valid     sch   append ``disp_desc`` to the lane queue (shared bus for all lanes)
disp_ready     fb    the queue has room
ret_*          fb    a frame left the lane queue for good (ACK, or dropped by an abort while parked): release its lines; held until ``ret_ready``
xfer_valid     fb    a frame of ``xfer_tag`` moved to the partner lane: bind that tag to the partner
abort_*        sch   pulse: drop the frames of ``abort_tag`` from a lane queue whose lane is not ok
=============  ====  ==============================================================

The scheduler dispatches to a lane only while ``conn_active`` is high, the lane
queue has fewer than ``LQ_CAP`` frames, and the lane and its partner hold
fewer than ``PORT_CAP`` together. After the connection's first frame it also
needs ``lead_ok``, registered once more in the scheduler.

The builder counts the dwords it still has to send, header dwords included:
the frames waiting to start, in the queue or its dispatch register, and the
rest of the frame in the serializer. Dwords already in the output registers
count as sent, and after a NAK only the frames to be sent again are counted,
so the count never exceeds the true figure. It falls by at most one a cycle,
so the two registers of ``lead_ok`` cost at most two dwords and the check at
the commit still sees FILL_LEAD. When ``lead_ok`` is low and no frame is
committed to the lane or on its way (``busy`` and ``disp_pending`` low),
dispatch ends for the rest of the connection, which closes once ``lq_done``.
Before its first frame a connection ends when the scan finds no frame of
its initiator.

``disp_desc.lead`` marks a frame committed after the connection's first. The
builder keeps the mark for frames of its own dispatch until a rewind, and an
assertion checks that such a frame is wholly in the ring in any cycle in
which the lane could start it.

When ``conn_active`` falls (requested close done, remote close, lane
failure) the builder rewinds: every frame sent and not acknowledged counts
as NAKed, the ring is emptied, and the first frame of each
rewound tag gets CHANGING DATA POINTER. Responses are ignored while
``conn_active`` is low.

When its lane is not ok and the partner's is, a builder moves its whole queue,
oldest first, to the partner by ``exp_*`` and the partner's ``imp_*``; the
partner appends them to its queue. The partner is set by LANE_MAP.

A lane fails when its registered ``laneN_up`` is low in any cycle. The builder
then holds ``lane_ok`` low, even if ``laneN_up`` is back in the next cycle,
until one of these:

- the move has started (``exp_valid`` and ``exp_ready``), after which
  ``lane_ok`` stays low until the queue is empty;
- nothing is left to move: ``lq_count`` is 0 and ``disp_pending`` is low;
- the partner's ``lane_alive`` is low, so this lane is the first of the port
  back up and keeps its frames.

``lane_alive`` is high while ``laneN_up`` is up and no failure holds the lane.
The builder gives it to its partner as ``partner_alive``. ``disp_pending``
also keeps a move running, so a frame committed before the failure that
reaches the queue late still follows the frames of its tag to the partner.

Each lane's port is registered from LANE_MAP in the scheduler. The scan, the
quantum earn and the opening choice see only tags of the lane's port
(``ev.port`` of their EV_OPEN), so a lane never counts, opens for or
dispatches a tag of the other port. The opening choice probes one initiator a
cycle for the lane, starting after the initiator of the lane's last open by
rotation, and answers within ten cycles with the first that has a staged tag
of the lane's port bound to no other lane and that the partner lane is not
opening to or connected to. An open for frames waiting to be sent again does
not move the rotation.

Frame builders to fill engines
------------------------------

=============  ====  ==============================================================
signal         dir   meaning
=============  ====  ==============================================================
fill_valid     fb    read ``fill_words`` (1 to 128) words starting at word 0 of ``fill_lines[0]``, through the lines in order
fill_ready     ri    the engine is idle and takes a request
fill_cancel    fb    pulse: drop the rest of the current request; the engine is idle in the next cycle
fill_issue     ri    pulse: a read of this engine entered an issue register in this cycle
rd_valid       xb    a word for this builder is in the crossbar output register
=============  ====  ==============================================================

A read enters an issue register at edge 0 and its word reaches the builder's
input register at edge 6, for every bank. Words of one request arrive in
order. The builder issues a request only when its ring has room for all of
it, and after a cancel it drops the words of reads issued before the cancel.

Bank pipeline
-------------

=====  ===============================================  ==================
edge   register                                         unit
=====  ===============================================  ==================
0      issue register: enable, write, address, data,    ``sdp_rdissue``
       destination
1      bank input register, drives the SRAM pins        ``sdp_bank``
2      SRAM samples the address                         SRAM
3      bank output register                             ``sdp_bank``
4      crossbar input register                          ``sdp_xbar``
5      crossbar output register, after the N:1 select   ``sdp_xbar``
6      builder input register                           ``sdp_fb``
=====  ===============================================  ==================

``bk_rvalid`` and ``bk_rdest`` travel beside the data. A bank drives
``bk_rvalid`` only for reads. At most one bank holds a word for a given
builder in a cycle, since each engine issues at most one read a cycle.

Wrappers
--------

===============  =====================================================================
wrapper          content
===============  =====================================================================
sdp_sram_sp      single-port SRAM: 256 x 64 is ``fakeram_256x64``, 128 x 64 is ``fakeram7_128x64``; instance ``u_macro``
sdp_sram_2p      ``fakeregfile_64x64``, one read and one write port on ``clk``; instance ``u_macro``
sdp_clock_gate   the kit's integrated clock gate; ``test_enable`` is ``scan_en``
sdp_sync         two-flop synchroniser
===============  =====================================================================
