Odemira-SDP plan
================

Odemira-SDP is the read data pacer of the SAS SSD controller. It sits between
the buffer manager and the four SSP link layers of the drive's two x2 wide
ports. Read data arrives at the west edge as a 128-bit stream, waits in a
24 KB staging buffer of twelve 256 x 64 banks, and leaves at the east edge as
SSP DATA frames on four 32-bit lane ports. A tag scheduler decides which tag
each lane sends next and asks the port layer to open and close connections.
The block is one flat ASAP7 level with one clock at 1.125 GHz (889 ps), about
50,000 cells and 21 SRAM macros. Its ports, packets, registers and the
outcome wherever requests meet are specified in the Odemira-SDP interface, and
the signals between units in Units and their interfaces. This plan does not
repeat them.

Units
-----

=============== ========================================================== =========
unit            function                                                   cells
=============== ========================================================== =========
sdp_ingress     input skid buffer at the west pins, packet decode and      4k
                drop rules, line allocation, beat writes, ingress events
sdp_cfg         configuration registers written by CONFIG beats            1k
sdp_linemgr     free-line bitmap, per-tag head and tail, per-line next     3k
                pointer, credit pulses and ``crd_init``
sdp_sched       deficit counters, staged frame counts, connection control  17k
                for each lane, dispatch, tag-to-lane binding, SSP TAG and
                transfer tag table (64 x 32 flops), context macro
sdp_rdissue     four fill engines, bank arbiter, issue registers           4k
sdp_bank x N    bank wrapper with its SRAM and input and output registers  3k total
sdp_xbar        N x 4, 64-bit pipelined crossbar with destination sideband 4k
sdp_fb x 4      frame builder: input register, ring of two frame buffers,  20k total
                header, 64-to-32 serializer, lane skid buffer, lane queue,
                ACK/NAK handling, failover
sdp_reset       reset synchroniser and reset tree                          under 0.1k
=============== ========================================================== =========

The cell counts are plan estimates and add up to about 56k before scan. The
first synthesis of the whole RTL (run synth-n12) gave 87,812 cells, 27,040 of
them registers, because the flop tables below came out larger than planned
(frame builders 10.9k registers, scheduler 6.4k, ingress 3.3k). At
``NUM_BANKS`` = 10 the count is 82,700 (run synth-n10), so no bank count in
the allowed range comes near 50,000. We keep ``NUM_BANKS`` at 12, the count
that the requirements, the floorplan ring and the per-bank report are built
for, and that leaves 28 spare staging lines against 12 at 10 banks. SRAMs, the clock gate and the synchroniser sit
behind the wrappers ``sdp_sram_sp``, ``sdp_sram_2p``, ``sdp_clock_gate`` and
``sdp_sync``.

Most flops sit in a few arrays. We size them from the package types, and the
widths of the counters are plan estimates:

============================ ====================== ============
array                        size                   flops
============================ ====================== ============
lane queues                  4 x 12 x 113 bits      about 5,400
SSP TAG and transfer tag     64 x 32                2,048
deficit counters             64 x 18                1,152
chain heads and tails        64 x 2 x 7             896
next pointers, free bitmap   96 x 8 (N = 12)        768
============================ ====================== ============

Staging organisation
--------------------

The staging buffer is N banks of 256 words of 64 bits. A line is 32 words
(256 bytes), and there are 8 x N lines (96 at N = 12). Global word
g = 32 x line + word is held in bank g mod N at row g div N. A line therefore
runs across consecutive banks, and all 256 rows of every bank are used, since
8N lines of 32 words are exactly 256N words. The writer and the fill engines
walk words in order, so they step the bank and bump the row when the bank
wraps. Only the first word of a line needs a division, by the constant N,
which synthesis reduces to a small table.

The writer puts the two words of a beat into two adjacent banks in one
cycle. Each of the four fill engines reads at most one word a cycle along
its frame's lines. The arbiter grants the writer first, so ingress never
waits for a bank, and then the engines in rotating priority. A losing engine
retries the same word in the next cycle, so words stay in order.

At most 2 writes and 4 reads are wanted in a cycle, against N banks.
Sustained, each lane takes 128 words per 262 cycles, so the banks see 2
writes and 1.95 reads a cycle and are busy about 3.95 / N of the time (40% at
N = 10). An engine
that loses advances one bank a cycle behind the winner, so two engines that
meet once stay a bank apart while both keep winning. The writer sweeps two
banks a cycle and passes an engine about once in N cycles, costing it at most
one cycle.

Any N from 10 to 14 works. The mapping leaves no hole, a line covers every
bank at least twice, the peak of 6 requests is below N, the sustained load
stays under half the bank bandwidth, and the read pipeline keeps its six
stages with a 10:1 to 14:1 select. ``LINE_BITS`` of 7 covers the 112 lines of
N = 14. Only the staging depth changes, and N = 10 has the least spare (see
Throughput). N is set once from the first synthesis and frozen.

Bank read pipeline
------------------

A read leaves its issue register and reaches the builder's input register
after exactly six cycles, from every bank:

==== =============================================== =====================
edge register                                        place
==== =============================================== =====================
0    issue register (enable, address, data, lane)    centre
1    bank input register, drives the SRAM pins       beside the pin edge
2    SRAM samples the address                        bank
3    bank output register                            beside the pin edge
4    crossbar input register                         centre
5    crossbar output register, after the N:1 select  centre, east side
6    builder input register                          builder, east
==== =============================================== =====================

The destination lane (``bk_dest``, 2 bits) and a valid bit travel in a
sideband through the same six stages, beside the address and then the data.
At edge 5 the crossbar selects for each builder the bank whose sideband names
it. No stage looks up where a word should go from a count of cycles, and no
bank has a bypass or an extra stage. Latency is thus fixed by the register
count, not by distance. A bank placed too far away shows as a setup failure
on one hop, never as a longer latency.

The RTL carries an assertion that every read entering an issue register at
edge t with destination d is in builder d's input register at edge t + 6,
and that nothing arrives there without such a read. The bank-latency
testbench reports the cycle count of each bank, and the routed timing at SS
reports the path from issue flop to builder register for each bank.

Scheduler
---------

Each of the 64 tags has a deficit counter. A tag earns QUANTUM once per
round and spends the payload bytes of each frame dispatched. Eligibility and
the round rule are given in the Odemira-SDP interface, section Scheduling and
connections. We keep the staged frame count, deficit, binding and initiator
of every tag in flops, so all 64 eligibility bits are ready each cycle, and a
rotating picker chooses among the eligible tags of the lane being served. The
quantum is at least 1,024 bytes and the first frame of every
connection is allowed, so no CONFIG value can stall a lane.

Each lane has its own connection control with the states idle, opening,
connected, draining, closing and back-off. The choice of initiator and the
rules that end dispatch are given in the same interface section. A
connection drains until every frame sent on it is acknowledged, or
answered and left for a later connection after a lane failure, as that
section says, then closes.

A dispatch runs in a short pipeline:

===== ==================================================================
cycle work
===== ==================================================================
D0    pick the lane and tag, and read the tag's context word
D1    compute the header fields, new offset and remaining length, and
      start popping the frame's lines
D2    write the updated context back
D2+   take one line a cycle (1 to 4) and send the descriptor to the lane
      queue when complete
===== ==================================================================

The context macro (``fakeregfile_64x64``) holds the data offset (32 bits),
remaining length (24), initiator (3) and state (5) of each tag. A read of a
tag whose write-back is still pending, in D1 or D2, takes the pending value
from a forwarding register. This covers the cycle in which the read and the
write meet, so the macro's read-during-write behaviour is never relied on.
The SSP TAG and transfer tag live in flops beside it.

A TAG_OPEN writes the tag's first context word in the cycle after the
scheduler takes it, and has the write port first. A write-back that meets it
waits for the next cycle without an open, and no dispatch leaves D0 until it
has landed. A dispatch also waits in D0 while the tag still has lines to
append, so the pops find them in the chain. Neither wait reaches the ingress,
which passes one event a cycle.

Chain pointers never pass through the context macro. Head, tail and next
pointers live in ``sdp_linemgr`` flops behind one update port, which applies
a pop and an append of the same tag in one cycle. A dispatch that empties a
chain therefore cannot race an append to it. An assertion checks that free
lines plus held lines equal 8N in every cycle.

Frame builder
-------------

Each builder keeps a single lane queue of 12 entries (``LQ_DEPTH``) in send
order. It holds the frames sent and not yet answered, the frame being sent,
and the frames waiting to be sent. Three positions mark the oldest
unanswered frame, the send position and the tail. The scheduler appends at
the tail while the queue holds fewer than 6 frames (``LQ_CAP``) and the lane
and its partner fewer than 12 together (``PORT_CAP``). The partner's frames
arrive at the tail on failover. An ACK retires the oldest frame and returns
its lines, one release a frame.

The two 128 x 64 buffers work as one ring of 256 words. Even ring words are
held in one macro and odd words in the other, the same interleave as in
staging. A frame fills directly behind the previous one, whatever its
length, so a short last frame leaves no gap before the next full frame. The
builder asks its fill engine for a frame only when the ring has room for all
of it, and words arrive in order six cycles after issue.

The serializer sends the six header dwords from the descriptor and the
configuration addresses, then reads one payload word every two cycles. When
a fill write and a serializer read meet on one macro, the write wins and the
read waits one cycle. Because consecutive fill words alternate between the
macros, the read always gets the next cycle. Two words of prefetch cover the
wait, so ``laneN_tvalid`` stays high through a frame. A two-entry skid
buffer sits at the lane pins.

A NAK starts a go-back-N resend. The send position returns to the NAKed
frame, the current fill is cancelled, the ring is emptied, and a counter
skips the responses still due for the later frames. The first resent frame
of each tag carries CHANGING DATA POINTER. Lines are freed only by an
accepted ACK, so every resend still has its data in staging. When
``conn_active`` falls (close done, remote close, lane failure) the builder
rewinds the same way, with every sent and unanswered frame counted as NAKed,
and ignores responses until the lane is connected again.

When a lane is not ok and its partner is, the builder moves its whole
queue, oldest first, to the partner, and the tags bound to it follow. If
both lanes of a port are down, the queues stay parked in order and move to
the first lane of the port that comes up. TAG_ABORT drops a tag's frames
only from a queue whose lane is not ok, and returns their lines.

Lane queue
~~~~~~~~~~

Release 1.0 built the lane queue as a 16-entry shift register, with entry 0
at the head and every pop moving every entry. Each of its bits then carried
the select of shift, append and import, and entries 12 to 15 were never
loaded. Release 1.1 keeps the queue's function at its ports and stores the
entries in place.

The depth follows from the caps. ``lq_count`` counts the queue and its
dispatch register. The scheduler commits to a lane only while the lane's
count with its committed frames is below ``LQ_CAP`` and the pair's is below
``PORT_CAP``, and a failover moves frames between the two lanes of a pair in
the same cycle, export on one side and import on the other. A lane therefore
never holds more than ``PORT_CAP`` = 12 frames, and ``LQ_DEPTH`` is 12.
``disp_ready`` and ``imp_ready`` both need ``lq_count`` below 12, so the
storage is safe by construction. At 12 they fall, where the 16-entry queue
still showed ready, but in those cycles the pair is full and neither
``disp_valid`` nor the partner's ``exp_valid`` can be high, so nothing at the
block's pins changes.

The queue is a ring of 12 entries. Three pointers are 4-bit registers that
count modulo 12, and the tail follows from the head and ``count``:

============  ==================================================  ===================
pointer       entry                                               moves
============  ==================================================  ===================
head          oldest frame, the next to be acknowledged,          +1 at each pop
              exported or passed by the abort
send          next frame to start, head + ``sent``                +1 at a start,
                                                                  +1 at a pop other
                                                                  than an ACK, to
                                                                  head at a rewind
fill          next frame to fill, head + ``fill_pos``             +1 at a fill take,
                                                                  +1 at a pop other
                                                                  than an ACK, to
                                                                  head at a rewind
tail          first free entry, head + ``count``                  not a register
============  ==================================================  ===================

The counts ``count``, ``sent`` and ``fill_pos`` stay as in release 1.0, and
the scheduler and builder read only them. Reset clears the counts and puts
every pointer on entry 0. The send and fill pointers are
kept as registers beside the counts, so that the read selects come straight
from flops and no adder stands in front of the 12:1 multiplexers. An
assertion checks in every cycle that each pointer equals head plus its
count, modulo 12.

- **Append.** A dispatch, an import or the abort pass writes the tail entry,
  whose clock gate opens only for that write. The data input of every entry
  is the one append bus, so an entry bit needs no select of its own. The
  cdp, drop and lead flags of the entry are set in the same cycle.
- **Send.** The serializer reads the frame at the send pointer. A start moves
  it by one. Up to four frames are sent and unanswered.
- **Fill.** The fill engine reads the lines and length of the frame at the
  fill pointer. A fill take moves it by one.
- **Retire on ACK.** An ACK pops the head into the retire queue. Head moves,
  ``sent`` and ``fill_pos`` fall by one, and the send and fill pointers stay
  where they are, since they name the same frames.
- **Rewind after a NAK.** ``sent`` and ``fill_pos`` return to 0 and both
  pointers to the head after this cycle's pop, whatever popped. An abort
  step can pop in the same cycle as a rewind, since the pass goes on when
  the lane is ok again and the lane can fail once more. The first frame of
  each tag among the ``sent`` frames from the head gets its cdp mark, found
  by comparing the tags of head to head + 3. The serializer reads cdp from
  the registered flag alone, because no frame starts in a rewind cycle. The
  abort pass, which can write the head back in that cycle, takes the mark
  with it.
- **Abort pass.** With its lane not ok, the queue drops the frames of an
  aborted tag. A tag match on a valid entry sets its drop flag. The pass
  pops every entry once, in order from the head. A marked entry goes to the
  retire queue, and any other is written back at the tail, so the queue
  keeps its order. With 12 entries the tail and the head name the same entry
  in that cycle. The write lands after the read, and the written entry's
  flags win over the clear of the pop.
- **Failover.** Exports pop from the head, oldest first, only when ``sent``
  and ``fill_pos`` are 0 after the rewind, so the send and fill pointers
  follow the head. The partner appends each frame at its own tail in the
  same cycle.

An entry is valid when its distance from the head, modulo 12, is below
``count``, and a full queue makes every entry valid. Only valid entries can
take a drop mark. The flags of an entry are cleared when it is popped, and
an assertion checks that no invalid entry carries one. Outputs that a valid
bit qualifies (``send_*`` with ``send_valid``, ``cand_*`` with
``cand_valid``, ``exp_desc`` with ``exp_valid``) read whatever the entry
holds when that bit is low, as in release 1.0, and no reader takes them
then.

Timing. The head, send and fill reads are 12:1 multiplexers from registered
selects, about 150 to 200 ps at SS with the fanout of their selects. The
paths that lose most against the shift queue are the head's payload length
into ``waiting`` and the send position's reads into the ring's ``filled``
count, which had 76 and 49 ps to spare in release 1.0. The cdp mark of a
rewind cycle stays off the send read (see above), and the tail's append
decode works from registers, which shortens the import into the partner.

Reset
-----

``rst_n`` enters a two-flop synchroniser and then a tree of two register
stages, one shared and one for each unit. Every unit leaves reset
in the same cycle, about four cycles after ``rst_n`` changes. Resets are
synchronous, because the kit's scan flops have no asynchronous reset. Control
flops and every valid bit are reset. Datapath registers and SRAM contents are
not.

While the block is in reset ``lane_reset`` is high, and it tells the link
and port layers to drop what they hold for the block. Their duties, and the
buffer manager's, are in the Odemira-SDP interface, section Reset. After
release the line manager pulses ``crd_init``, well within the 8 cycles that
the interface allows, and the ingress raises ``s_axis_tready`` in the next
cycle.

Clocking
--------

One clock tree runs from ``clk`` at the middle of the south edge. The SRAM
clock pins are taken off the clock net before clock tree synthesis and hung
on the register tree afterwards. Macros and flops then share one insertion
delay, and the macros do not pull the tree's balance.

Each SRAM clock pin is hung on a planned early tap. A buffer at the pin is
fed from a net of the register tree above the leaf that clocks the macro's
nearest input register, never below a clock gate. The tap climbs one net at
a time until every input of the macro meets hold at FF with 10 ps to spare,
before any hold repair. This meets the SRAM's 50 ps hold (see SRAM stages
below) without hold buffers. The short input-register-to-SRAM setup path
pays for the tap, and the read path out of the SRAM gains it. The buffer
keeps the macro pin's load off the upper net.

Clock gates (``sdp_clock_gate`` around the kit's ICG) cover the bank input
registers, crossbar stages, builder datapaths, deficit counters and queues.
Each gate sits next to the registers it clocks, so its enable has nearly the
whole cycle. The gate's test enable is ``scan_en``, which opens every gate in
shift mode.

Scan
----

Every flop is a scan flop (``SDFH``), in eight chains of equal length
(within one flop) from ``scan_in[k]`` to ``scan_out[k]`` on the south edge.
The chains are stitched after the first global placement, in order of
position, so each link is short. Their length is the first synthesis' flop
count divided by eight. Once the clock tree is built, each chain is
reordered so that the flops of one leaf net follow each other. A shift
between them then sees no clock skew, which spares most of the scan hold
buffers. Every chain keeps its flops, and each ``scan_out`` port gets a
buffer of its own.

The reset is synchronous and every flop, the reset tree included, is loaded
through the chains, so test needs no reset bypass. ``rst_n`` reaches only the
two-flop synchroniser in every mode, and the block has no test mode pin.

The flow's SDC leaves ``scan_en`` free. The timer then passes clock edges
through the gates, and the shift paths are timed and repaired for hold. The
sign-off modes set it to 0 in ``func`` (889 ps) and to 1 in ``shift``
(10 ns, 100 MHz) by case analysis.

Floorplan
---------

The core is square, with a margin of four rows (1.08 um) to the die on each
side. Its side comes from the outline derivation below and is fixed at RTL
freeze. The floorplan script finds every macro by query and places it.

::

  north  |<-17->|<-------- about 91 -------->|<-17->|<-19->|<--33-->|<-16->|
         | B0   |   B4 >|  channel  |< B5    | B6   |      | F0 F0  | lane0 |
   west  | B1   |                            | B7   |      | F1 F1  | lane1 | east
   pins  | B2   | ingress, line manager,     | B8   |      | F2 F2  | lane2 | pins
   (M6)  | B3   | scheduler, context, read   | B9   |      | F3 F3  | lane3 | (M4)
         |pins  | issue, crossbar            |pins  |      |        |       |
         | east |   B10 >|  channel  |< B11  | west |      |        |       |
  south (M5): scan 0-3, rst_n, clk, scan_en, scan 4-7

- Every macro stands upright (R0 or MY). Its pins lie on one long edge on
  M4, and its obstructions stop at M4, so M5 to M7 route over it.
- Banks 0 to 3 form a column flush with the west core edge, pins east.
  Banks 6 to 9 form the east column, pins west. Both columns are centred
  vertically.
- Banks 4 and 5 (north) and 10 and 11 (south) stand flush with the core
  edge in pairs whose pins face across a channel of 18.5 to 24 um that opens
  to the centre. Soft blockages keep global placement out of these channels.
- Builder k owns the k-th quarter of the east edge, counted from the north.
  Its two buffers stand back to back in the middle of the quarter. Buffer 0
  faces west to the crossbar and buffer 1 east to the lane flops. Its lane
  and connection pins sit in the middle of the quarter.
- A 19 um channel with rows separates the east bank column from the frame
  buffers, and a 16.2 um strip holds the builder and lane flops at the east
  edge.
- The west pins are on M6 over the west bank column, and the ingress and
  credit registers sit just inside it.
- Halos are 2 um around every macro. No row narrower than 14 um is left
  beside a macro, since such a row gets no tap. Channels between macros are
  either wider than 18 um, with rows, or have their rows cut.
- Signals route on M1 to M7. M8 and M9 carry power only.

Bank placement
~~~~~~~~~~~~~~

The bank positions are those of the sketch above. No placer, search or
wirelength figure chose them. The floorplan script computes the ring from
the core edges and the macro sizes and puts bank k at a fixed place of it. We
did not seed the ring with OrderPlace, the order-driven greedy placement that
leads the published methods of the Chip Macro Placement benchmark (section
The published methods), nor with any other macro placer.

An order search would have little to work on. Every bank has the same
connections, an issue register on the way in and a crossbar input register
on the way out, each a full cycle away (see Bank read pipeline). Exchanging
two banks only changes which of these registers the placer draws towards
which place of the ring. The ring is drawn for what does matter, pin edges
that face the centre and channels that stay open (see Bank distance).

In designs whose macros each have neighbours of their own, random exchanges
of same-size macros cost wirelength. The MacroPlacement progress notes (Our
Progress: A Chronology, entry of November 27 on the macro shuffling
experiments) report that shuffles raised wirelength by 16% on Ariane and by
33% on BlackParrot in their place-and-route flow, on average over six
shuffles of each design. We checked our ring with one exchange at global
placement (run bank-swap). Banks 3 and 7, the farthest from and the nearest
to the crossbar (139 and 80 um from the mean position of its cells to the
bank pins), swap places and orientations. The netlist and every other
setting stay the same.

============================================= ============== ==============
figure                                        ring           3 and 7 swapped
============================================= ============== ==============
placer HPWL at global placement (um)          798,534        792,204
signal nets, scan inputs left out (um)        733,773        727,608
nets with a pin in the crossbar (um)          25,927         28,801
bank read hops, to crossbar input (um)        7,581          6,610
setup WNS and TNS at global placement (ps)    -14.7, -34.0   -13.0, -36.4
setup WNS after repair and legalization (ps)  +14.3          +6.4
============================================= ============== ==============

The exchange moves the total by -0.8%. The nets at the crossbar grow by
2.9 mm and the rest shrink by more. Each floorplan was placed once, so the
placer's own spread is unknown, and we read this as no change. Every bank
stage kept at least 184 ps of setup slack after placement in both runs. We
keep the ring as drawn and would check it again only if the banks stop being
connected alike.

Power grid
----------

Standard cells take their supply from rails on M1 and M2. In the core, M5
straps (5.4 um pitch), M6 straps (10.8 um) and M7 straps (21.6 um) climb to
a mesh of horizontal M8 straps (5.4 um) and vertical M9 straps (10.8 um).
M8 and M9 carry no signals. Every M9 strap is a block pin, 21 for VDD and 22
for VSS, so the chip can feed the block anywhere along its width.

Every macro has its own grid, and the core straps stop at its edge. M5
straps cross the macro's horizontal M4 supply stripes with a via at each
crossing, and M6 and M7 straps take the current straight up to the M8 mesh.
No macro may be turned by 90 degrees, because its M4 stripes would then run
parallel to the M5 straps and never connect.

================  ======  ==========  ==========  ============================
straps            layer   width (um)  pitch (um)  vias to the layer below
================  ======  ==========  ==========  ============================
rails             M1, M2  0.018       0.54        one cut every 36 nm
core              M5      0.12        5.4         M2 to M5 stack
core              M6      0.288       10.8        2 cuts a crossing
core              M7      0.544       21.6        4 x 7 cuts, 0.078 um pitch
mesh              M8      1.6         5.4         21 x 7 cuts
mesh, block pins  M9      1.6         10.8        14 x 14 cuts, 0.114 um pitch
context macro     M5      0.12        1.35        2 cuts on each M4 stripe
context macro     M6      0.288       2.7         2 cuts a crossing
context macro     M7      0.544       5.4         4 x 7 cuts, 0.078 um pitch
banks, buffers    M5      0.12        2.7         2 cuts on each M4 stripe
banks, buffers    M6      0.288       10.8        2 cuts a crossing
banks, buffers    M7      0.544       5.4         4 x 7 cuts, 0.078 um pitch
================  ======  ==========  ==========  ============================

The pitch is that of one net. VDD and VSS straps stand side by side in each
pitch. The M6 to M7 and M8 to M9 arrays take a wider cut pitch than the
generated default, which breaks the kit's cut spacing. The derivation of
these sizes is under Static IR drop.

Sizes and margins
-----------------

Outline
~~~~~~~

The core side is

  side = sqrt((A_macro + A_cells) / 0.52)

with A_cells the standard cell area of the first scan netlist and A_macro
the macro area:

  A_macro = 12 x 16.72 x 42.0 + 8 x 16.72 x 21.6 + 8.36 x 28.0 = 11,550 um2

The plan estimated A_cells at about 7,900 um2 (50,000 cells at 0.16 um2),
which gave 19,450 um2 and a side of about 193 um. The first synthesis gave
13,581 um2 of cells. The flow computes the side from the netlist, counting
each plain flop at the area of its scan flop, and rounds it up to a whole row
(0.27 um). The netlist at RTL freeze (run route-e) has 15,865 um2 of cells
counted so, and with the 11,550 um2 of macros

  side = sqrt((15,865 + 11,550) / 0.52) = 229.6 um, rounded up to 851 rows = 229.77 um

The core side is frozen there (``SDP_CORE_SIDE`` in the flow settings), so
later netlists no longer move the outline. With four rows of margin on each
side the die is 231.93 um square, 53,792 um2, which the specification's
outline goal holds between 53,600 and 53,800 um2. Each 1,000 um2 of cells
would have added about 5 um. At N = 10 or 14 the ring would be re-planned on
a new outline.

In the sketch above, the farthest bank pin is about 135 um Manhattan from
the centre. We budget 170 um, which leaves the placer room.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers, so
the clock insertion delay does not come out of them. The deviation of each
port register's clock from that mean does, and sign-off bounds it.

====== ============== ===================== ===================================
edge   external delay inside the block       under the 5% late derate
====== ============== ===================== ===================================
west   400 ps         889 - 400 - 27 = 462  462 / 1.05 = about 440 ps
east   578 ps         889 - 578 - 27 = 284  284 / 1.05 = about 270 ps
====== ============== ===================== ===================================

The east budget is the tight one. We estimate its use from the kit's SS
Liberty (0.63 V, 100 C):

================================ ============ ============
item                             output       input
================================ ============ ============
port register clock off the mean 30 ps        30 ps
SDFH clock to output, light load 75 ps
port buffer                      30 ps        30 ps
wire, under 10 um                5 ps         5 ps
SDFH setup                                    30 ps
total, with 5% derate            about 150 ps about 100 ps
================================ ============ ============

That leaves about 130 ps on outputs and 180 ps on inputs, provided every
east port meets a flop in the 16.2 um strip. These are plan estimates, and
the routed timing replaces them. The west wire from pin to the registers
just inside the bank column is about 20 um, far inside 440 ps.

SRAM stages
~~~~~~~~~~~

The macros have a typical view only (0.7 V, 25 C). Sign-off times them with
a 10% derate, so the figures in this section are estimates.

The read stage, from SRAM to bank output register, leaves
889 - 218 x 1.1 - 27 = 622 ps for the wire and the setup of the register
beside the pin edge, plus the 40 to 60 ps of the early tap. It would hold even
if the read delay at SS were nearly four times the typical 218 ps.

At the SRAM inputs the data must arrive 50 ps plus 8 ps of hold uncertainty
after the SRAM's clock edge. An input register beside the macro launches
after about 27 ps (SDFH at FF, light load), 26 ps under the early derate.
Without a tap, each of the roughly 1,600 SRAM inputs would fail hold by about
30 ps and need hold buffers. A tap at least 35 ps early closes it, and we
plan 40 to 60 ps. The input setup path then keeps 889 - 27 - 50 - 60 = 752 ps
for clock to output and wire.

Bank distance
~~~~~~~~~~~~~

Three hops are long. Two run between the centre and a bank's pin edge
(edges 0 to 1 and 3 to 4), and one from the crossbar output to the builder
input register (about 120 um). Each has 889 - 27 = 862 ps. Less about 80 ps
of clock to output and 30 ps of setup at SS, and under the 5% derate, about
715 ps is left for wire and repeaters. The farthest bank, at 170 um, needs
under 200 ps buffered at SS (plan estimate), so every bank fits its hop more
than three times over. We therefore place the banks for congestion, not
distance. The crossbar's select stage (edge 4 to 5) is about 150 ps of logic
at SS, also a plan estimate.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% on each rail. Sign-off judges the drop at the
typical corner, 0.7 V, so each rail has 21 mV from the block's M9 pins to
any cell or macro pin. The drop of the chip's grid from the bumps to those
pins comes on top, and the integration notes give it to the chip as its own
budget.

We size the grid from the currents of the workload run in the sign-off of
route-e, with the macro power of the locked limits. Those limits add 0.84 mW
to each bank's model power and nothing to the other macros, whose models
already exceed the specification's figures.

================  =========  ========  =====================================
load              power      current   density
================  =========  ========  =====================================
bank (12)         4.03 mW    5.8 mA    8.2 uA/um2 of macro
frame buffer (8)  3.19 mW    4.6 mA    12.6 uA/um2 of macro
context macro     6.18 mW    8.8 mA    37.7 uA/um2 of macro
standard cells    23.3 mW    33 mA     1.9 uA/um2 of cells, 0.8 over the rows
total             103 mW     148 mA
================  =========  ========  =====================================

The context macro draws over four times the density of a bank, and the
first sign-off (route-e, 7.2%) found its worst point there. We split the
21 mV as follows and size each part from its share.

==========================  =====  ======  ===================================
part                        share  mV      sized by
==========================  =====  ======  ===================================
M8 between the M9 pins      15%    3.2     M9 and M8 pitch
via stacks, V4 to V8        15%    3.2     crossings over each macro
M5 to M7 straps             25%    5.2     macro strap pitches
M1 and M2 rails             30%    6.3     core M5 pitch
reserve                     15%    3.1
==========================  =====  ======  ===================================

- Rails. The two 18 nm rails of a row are 28 ohm/um together. A clock
  leaf buffer draws about 36 uA, and a row that ends at a macro halo is fed
  from one side only, so 6.3 mV allows 6.2 um of rail. The core M5 straps
  stand 5.4 um apart, on the M8 pitch.
- M8. Every M9 strap is a pin, so the mesh drops only along M8 between
  pins. The context macro's 8.8 mA enters the five M8 straps of its net
  that cross it, 1.8 mA each. With pins every 10.8 um no crossing is more
  than 5.4 um from a pin on either side, which gives 0.25 ohm/um x 2.7 um x
  1.8 mA = 1.2 mV.
- Vias. The M7 to M8 (147 cuts) and M8 to M9 (196 cuts) arrays stay under
  0.1 ohm. V4 and V5 take 2 cuts a crossing (5.9 ohm), so their count over
  a macro sets its share. The context macro has 60 V5 crossings (0.1 ohm,
  0.9 mV). A frame buffer, with M6 at the core pitch, has 12 (0.5 ohm,
  2.2 mV).
- Straps. The core straps stop at a macro's edge, so its own straps carry
  all of its current. On the context macro no point of an M4 stripe is
  more than 0.7 um from an M5 strap, and M5 meets M6 every 2.7 um (under
  1 mV each). Over the banks and buffers M6 keeps the core pitch, since it
  is the only horizontal signal layer there. Their M5 straps then carry up
  to 2 mV, which M7 at 5.4 um keeps from growing on M6.

On run grid-2 the sign-off reads 0.75% (5.3 mV) on VDD and 0.88% (6.2 mV)
on VSS. The worst point is the end of a row that stops at the context
macro's halo, 3.6 um from the nearest M5 strap. The frame buffers reach
4.7 mV and the context macro 3.0 mV. The old grid on the same netlist (run
grid-0) read 5.6% and 5.5%, worst at the context macro.

Vt mix
~~~~~~

SLVT cells may be at most 25% of the standard cells, taps, fill and decaps
excluded (about 12,500 of 50,000). Synthesis maps to LVT, and timing repair
may use SLVT. The project's own script counts the share on the routed
netlist. Most paths are one register hop with wire, so we expect the cap
not to bind. That expectation is a plan estimate until the first routed run.

Throughput
----------

Ingress takes 16 bytes a cycle. Egress is 4 x 1,024 bytes per 262 cycles,
15.6 bytes a cycle, since a full frame is 6 header and 256 payload dwords.
Ingress is faster, so the credit loop, not ``s_axis_tready``, paces the
buffer manager.

The staging depth must cover every line from allocation to ACK. With the
workload's ACK within two frame times, a full frame holds its lines for at
most:

========================================== =========
stage                                      cycles
========================================== =========
ingress, first line taken to last beat     64
in the ring behind the frame being sent    262
being sent                                 262
waiting for its ACK                        524
total, before any staged wait              1,112
========================================== =========

Four lanes each retire 4 lines per 262 cycles, so about
16 x 1,112 / 262 = 68 lines are in use before any frame waits staged. That
leaves 12 lines (3 frames) at N = 10, 28 at N = 12 and 44 at N = 14 to keep
frames ready for the lanes. The buffer manager's own turnaround comes out of
the same spare. N = 10 is the tight end of the range, and the workload run
at N = 10 is the check on it.

The workload run of the testbench prints two figures:

- ``FIGURE frame_cycles N``. For each lane, with F frames and P payload
  dwords sent in the steady-state window and C the cycles from the first
  dword to the last dword of each of its connections, summed:

    frame_cycles = 6 + 256 x (C - 6F) / P, rounded up

  N is the largest over the four lanes, and its limit is 262. The header
  dwords of each frame are taken out, so a lane that sends with no idle
  cycle inside its connections reads 262 whatever the frame lengths. Every
  idle cycle inside a connection counts, whether it comes from a gap between
  frames, a slow dispatch or a full response window.
- ``FIGURE ingress_stalls N``. Cycles in the steady-state window in which
  ``s_axis_tvalid`` was high and ``s_axis_tready`` low. Its limit is 0.

The figure counts from each connection's first dword to its last. The
cycles between connections (opening, the wait for the last ACK and the
close) are left out because the port layer and the far end set them. The
cycles from ``connN_opened`` to the first dword are the block's own, since a
lane dispatches the first frame of a connection only after ``connN_opened``
and fills it before it starts. ``make figure-opened`` counts them in, less
the 4 cycles in which a frame already filled starts, and holds that figure
to the same limit of 262.

A bench-only run that holds one ``laneN_tready`` low for one cycle inside a
connection must read above 262, which shows that the figure can fail.

The workload uses 64 tags over 8 initiators with transfers of mixed length,
short last frames included. It keeps every ``laneN_tready`` high, returns
each ACK 20 to 500 cycles after the frame's last dword, and runs long enough
to reach steady state.
We also run it at N = 10 and 14 to check that the throughput holds across the
range.

ECO 1: LANE_MAP guard
---------------------

Release 1.2 refuses a LANE_MAP write while a tag is live, since the write
moves lanes between ports and would re-pair them under frames in flight. The
refused write changes no register and counts once in ``crd_drops``, as the
value 3 does. The other writes of the same CONFIG packet take effect. The
change comes as an ECO on the routed layout of release 1.1, so its logic is
kept small and next to the logic it reads.

Rule. A tag is live from an accepted TAG_OPEN until the credit pulse that
carries its ``crd_tag_done``, and the pulse's own cycle still counts, as it
does for a TAG_OPEN of the same tag. A LANE_MAP beat is judged in the cycle
in which it is taken at the pins, with the packets before it on the stream
taken as decoded. The write is refused when, in that cycle, some tag opened
by an earlier packet has not yet had its pulse, or has it in that cycle. A
beat taken in the cycle after the last live tag's pulse is accepted. A
TAG_ABORT does not end a tag, so a write after the abort of the only live tag
is refused until that tag's pulse.

Where the state is read. The ingress holds a live bit for every tag
(``tag_live``), set by the TAG_OPEN's decode. It is cleared at the edge that
puts the tag's pulse on the pins, so it already reads 0 in the pulse's own
cycle, and the guard adds the pulse of the current cycle to it. The ingress
also follows the pulses of each held beat's own tag from the cycle the beat
was taken (``pin_at``, ``pin_late``). The guard adds the same record for a
pulse of any tag:

- ``pin_any_q`` and ``skid_any_q`` hold, for the beat in the pin register
  and in the skid register, whether any pulse was on the pins from the cycle
  the beat was taken to the cycle before.
- ``beat_any`` takes the head beat's record at its lookup, on the decode
  register's clock gate.
- A CONFIG beat leaves decode in the cycle after its lookup, whatever else
  is waiting, and an assertion checks it. In that cycle the write is live
  when ``beat_any``, the pulse of this cycle or any ``tag_live`` bit is set.
  A TAG_OPEN taken by the beat before is already in ``tag_live`` then.
- A live LANE_MAP write is passed to the configuration registers as the
  value 3, in the same ``cfg_wr_data`` register and cycle as before. The
  registers refuse it and set ``wr_bad``, which adds one to ``crd_drops``
  two cycles later. A live write of 3 is the same write, so it counts once.

Netlist change. Only ``sdp_ingress`` changes, and ``sdp_cfg`` is untouched.
Our estimate, from a synthesis of the changed RTL:

================================  =====  ==========================================
part                              cells  placed near
================================  =====  ==========================================
three scan flops, on a chain      3      pulse register and skid control, ingress
OR of the 64 ``tag_live`` bits    about  the ``tag_live`` flops, ingress at the
                                  22     west edge (x 30 to 48 um, y 56 to 71 um)
address compare and two muxes     about  ``cfg_wr_data[1:0]`` (x 60 um, y 98 um)
into ``cfg_wr_data[1:0]``         6
pulse records                     about  pin and skid control (x 32 um, y 99 to
                                  6      106 um)
================================  =====  ==========================================

About 37 cells are added and none of the old logic is removed, since the old
data inputs of ``cfg_wr_data[1:0]`` still feed the other bits. The new
registers are needed by the rule, not by timing: the record of pulses seen
while a beat waits in the pin and skid registers is state that release 1.1
keeps only for the beat's own tag. Each joins the clock leaf of the nearest
flop of its own root (the decode register's gate for ``beat_any``, the free
clock for the other two), so the clock tree gains three sinks and no
buffer. The chains stay equal within one flop, so each new flop joins a
chain that is shortest at its turn, ahead of that chain's nearest flop. The
chains follow the placement, and before the ECO seven hold 3,186 flops and
one 3,185, so one new flop joins that chain wherever it runs and its scan
link may cross the block. Shift runs at 10 ns, so only the link's hold
matters, and the post-route ECO stage repairs it. About 120 nets are rerouted: the
35 new ones and the old nets that gain a load, of which 64 are the
``tag_live`` outputs.

Free sites. Standard cells fill about 50% of the rows in the ingress region
(x 25 to 85 um, y 45 to 110 um), measured from the fill cells of release
1.1's routed DEF, so each new cell finds a free site within a few microns of
where the placer would put it. Fill and decap cells are taken out before
the new cells are placed and put back after routing. No other cell moves.

Timing at SS. The longest new path runs from a ``tag_live`` flop through
the OR tree (three levels of 4 and 5 input gates and an OR) and the mux into
``cfg_wr_data``, 40 to 70 um of wire and six gates, which we expect at 350
to 450 ps with clock-to-output and setup, against 862 ps (the period less
the uncertainty). Every ``tag_live`` output gains a load, and so do the
paths from it into ``beat_live`` and the TAG_OPEN checks, which keep several
hundred picoseconds. Release 1.1's worst paths, at the east ports, are not
touched.

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a later logic fix
can be made in the metal layers alone, with every base layer of the
released layout kept. Release 1.3 is release 1.2's function, laid out again
on the same floorplan with the spares, and with the two faults of the base
layout fixed at their cause (below). Die, pins, pin order, macro places, the
hand-off abstract and the constraints stay as they are.

Cluster. A cluster holds 21 cells, all LVT (the flops' and tie cells'
flavour), of the kinds that synthesis gives the block's control logic. In
release 1.2's netlist the most used logic cells are ``INVx1`` (13,437),
``AO32x1`` (6,977), ``OA332x1`` (5,850), ``AND2x2`` (3,814), ``AND4x1``
(2,065), ``OR2x2`` (1,694), ``AO21x1`` (1,141), ``NOR2x1`` (909),
``NAND2x1`` (731), ``OA21x2`` (507) and ``XOR2x2`` (412), besides the
registers.

====================  =====  =================================================
cell                  count  serves
====================  =====  =================================================
``SDFHx1``            3      a new state bit, a pipeline stage or a record;
                             ECO 1 needed three registers in one place
``INVx1``             3      polarity, and Q from a scan flop's QN
``NAND2x1``           2      small decodes and enables
``NOR2x1``            2
``AND2x2``            1      qualifiers
``OR2x2``             1
``AO21x1``            1      set and hold terms
``OA21x2``            1
``AO22x1``            2      2:1 muxes (with an inverter), and the enable of a
                             register on a gated clock (a feedback mux)
``AO32x1``            1      the block's most used mux term
``AND4x1``            1      wider decodes
``XOR2x2``            1      compares and count bits
``BUFx4``             1      a long link, or a few ps of hold delay
``TIELOx1``           1      the cluster's tie
====================  =====  =================================================

The cluster takes 2.73 um2 (the cells' LEF areas: flops 1.09, gates 1.59,
tie 0.04).

Count and pitch. Clusters stand on a square grid of 26 um pitch, centred on
the core (9 x 9 points). A point that falls on a macro or its halo, or on a
row too short to hold a cluster, moves to the nearest row site with 4 um of
row on both sides; a moved point within half a pitch (13 um) of a cluster
already placed is dropped. On the release 1.2 netlist's placement this gave
79 clusters, 215 um2 of spare cells (about 1.3% of the standard-cell area),
and every standard cell within 26.2 um (Manhattan) of a cluster point, which
leaves 3.8 um of the 30 um bound for legalization and repair. A pitch of 28
um left the farthest cell at 29.6 um, 27 um at 29.1 um, and a staggered grid
at 24 to 30 um left cells over 30 um beside the macros.

Flow stage. The clusters are put in after the first global placement, at
their grid points, ahead of the scan stitch, so that their flops join the
chains. Detailed placement legalizes them next to their points. The tree
builder and the repairs that follow see them as ordinary cells.

Ties and outputs. Every input of a spare gate, and the D pin of every spare
flop, is held low by the cluster's tie cell. Outputs of spare gates are left
open. Gates and tie cells, and their tie net, are ``dont_touch`` from the
start, so no repair removes, sizes or buffers them. The spare flops are left
free for the tree builder, which refuses ``dont_touch`` sinks, and are made
``dont_touch`` once the tree is built.

Clock. The spare flops' CLK pins join the free clock net ``clk`` before the
tree is built, so the tree builder hangs them on ungated leaves with the
registers near them. A metal-only change then uses them with no clock
change. A fix that needs a register on a gated clock uses a spare flop with
a feedback mux (an ``AO22x1`` and an ``INVx1`` of the same cluster) as its
enable. The port register step (below) counts the spare flops among the port
registers, so every spare flop's clock lies within the step's 10 ps of the
mean arrival at both corners, and a spare flop can take a port path with no
clock change. A fix that moves a spare's CLK pin to another leaf must take an
ungated one, and then shift hold on both of the flop's chain links must be
timed again.

Scan. The spare flops sit on the scan chains like every other flop: SE on
``scan_en``, SI and QN in a chain. The chains then test them, so a spare
that a later fix takes is known to shift and capture, and taking it changes
only its D pin and adds loads to its QN: its SI, SE and chain links stay, so
the fix needs no restitch and the chains keep their lengths. Spare flops
capture 0 in a capture cycle, which the chains observe. With 237 spare
flops the chains hold 25,727 flops, seven of 3,216 and one of 3,215.

Names. A cluster is named by its grid column C and row R (0 to 8, from the
south-west). Its cells are ``spare_C_R_KIND_N``, with KIND one of flop, inv,
nand2, nor2, and2, or2, ao21, oa21, ao22, ao32, and4, xor2 and buf, and N
the cell's count in the cluster from 0. The tie cell is ``spare_C_R_tie``
and its net ``spare_C_R_low``. A fix that takes a spare keeps its name.

How checks see them.

- Sign-off: a spare gate has a constant output that drives nothing, and a
  spare flop's QN reaches only the next flop's SI. The sign-off's equiv and
  rtl checks compare in functional mode (``scan_en`` held at 0), where no
  spare output reaches a compared point. The spares count in the
  standard-cell area, power and the cell counts of the routed netlist, not in
  the synthesized netlist, so ``registers`` and ``synth_cells`` do not change.
- The project's proof of the placed netlist pairs registers one to one, and
  the spare flops have no partner in the synthesized netlist. The proof
  therefore takes the free spares out of the placed netlist first, and holds
  low the scan inputs that spare flops drove. The script that does it fails
  on a free spare whose output reaches anything but a scan input or a scan
  output, so no logic is hidden from the proof.
- The project's scan shift check traces every chain of the final netlist
  and counts the spare flops with the rest.
- The four-state check runs on the RTL, where the spares do not exist. The
  sign-off's gate-level simulation runs the final netlist, spares included,
  from a random start.
- The SLVT share counts the spares (all LVT) in its total. The floorplan
  check counts the spare flops among the scan flops of its chain rule, and
  the spares in its utilization.
- The project's spare check measures, from the routed DEF, the spares' share
  of the standard-cell area (1 to 2%), the distance from every standard cell
  to its nearest cluster (30 um at most), and that every spare is still the
  cell of its kind. A generated inventory lists every spare's name, kind and
  place, and a finder names the nearest free spares of a kind to a given
  point.

Power. The spare gates' inputs are constant, so they only leak: 1,343 LVT
gates at about 1 nW each at TT (release 1.2's mean for its LVT logic cells
in run release-1.2), under 0.002 mW. The spare flops are clocked every
cycle, unlike most of the block's flops, which sit behind clock gates. The
kit's TT Liberty gives ``SDFHx1`` 0.25 to 0.6 fJ a clock edge and 0.49 fF on
its clock pin, about 1 uW a flop at 1.125 GHz, so 0.25 mW for the 237 spare
flops, with the leaf buffers they add on top. We expect 0.3 to 0.5 mW in
all, against the 0.55 mW that release 1.2 left under the 103.0 mW target.

Metal-only changes. A later fix keeps every cell in its place, fill cells
included, and changes only wires and vias on M1 to M7. Its sign-off then
keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline`` in its
``[frozen]`` table, and ``clock_tree`` with the spare flops excepted if a fix
moves a spare's clock. Such a fix can repair hold only with spare cells (a
``BUFx4``, or an ``AND2x2`` or ``OR2x2`` with an input tied). The clusters
carry no tie-high: a constant 1 takes an inverter of the cluster on its tie
net. One cluster offers 17 gates and 3 flops, and a point of the core has up
to four clusters within reach, so a fix of a few dozen gates fits. ECO 1's
64-input OR alone would have needed about eight clusters, and a fix of that
size stays a placement change. Four clusters stand in the channels between
the north and south bank pairs, where placement is soft-blocked, and serve
fixes beside the banks. No fix may add a register stage to the bank read
pipeline, whose six cycles are set by its register count.

Scan stitch at placement. The stitch after global placement keeps the
reset synchronizer's second stage right after its first, and kept the first
off a chain's end, but not the second: where the first stage fell second
from the end, the second stage ended the chain, which the floorplan check of
the placed design fails (release 1.1). The reorder after the tree already
moved it off the end, so the routed chains were sound. The stitch now takes
both stages out and puts the pair back at the first stage's place, or just
before the chain's last flop where that place lies in the last two, and the
chain's lengths stay as they were. Neither stage can end a chain at any
stage of the flow.

Port register step. Every register on a port path must sit within 30 ps of
the mean clock arrival at each corner, and the clock tree hook holds them
within 10 ps (the step's window). The step used to move a register that lay
outside the window to an existing ungated leaf within 40 um whose arrival
lay within 6 ps of the mean, four registers to a leaf at most. The lane and
connection registers at the east edge sit at the far end of the tree, where
no leaf in reach may be that early, and then the step left them where they
were: 95 in release 1.1's layout, 153 after a small change of the placed
netlist gave another tree (run record Lane queue ring), and 5 on release
1.2's netlist laid out again with the old step. Which leaves qualify changes
with every change of the placed netlist, and the spares are such a change.
The step now works one group at a time, a group being the registers of one
leaf net that lie outside the window. Each group tries every other leaf of
its own branch top (the root, or its clock gate) within 40 um, and a new
leaf buffer (``sdp_port_clk_N``) at its centre, fed from each of the first
four nets of its branch (its old leaf and up) with a ``BUFx4``, ``BUFx8`` or
``BUFx12``, directly or behind a delay stage (a ``BUFx2`` or ``BUFx4``),
since one level of the branch can move a group by more than the window
(lane 3's data registers went from +13.8 ps to -13.3 ps in a trial without
spares). It keeps the place that leaves its worst register nearest the
mean at both corners with the sinks' slew at 60 ps or less at SS, or stays
where it was if none is better. The spare flops count as port registers. A
register still outside the window stops the flow, so a layout with one never
goes on.

From release 2.0 the step runs twice. The first pass is the one above, right
after the tree is built. The macro taps, hold repair and legalization that
follow change the loads of the tree's nets and the places of the registers,
which left port registers up to 30.7 ps from the mean after routing in
releases 1.3 and 1.4. A second pass at the end of the stage takes the groups
that are then outside the window and moves each only where it finds a
better place. It does not stop the flow, since the first pass has already
held every register in the window. A single pass at the end of the stage
was tried first (runs route14-b to route14-d). It met the window on that
tree, but on two others it left groups outside the window and stopped the
flow: five groups of ingress registers 50 to 55 ps late in run route14-c,
and six groups up to 73 ps late on the twelve-bank block at the same
commit. There the whole branch above the group was late, and four nets up
it were not enough.

ECO 2: LANE_MAP guard on connections
------------------------------------

Release 1.4 also refuses a LANE_MAP write while a lane's connection is being
opened, open or being closed, since re-pairing the lanes under a connection
hands the lane to the other port while the connection was opened for the
first (Odemira-SDP interface, Configuration registers). The refused write
changes no register and counts once in ``crd_drops``, as in ECO 1. The change
is made on release 1.3's routed layout in the metal layers alone: the logic
is built from free spare cells, and every cell of release 1.3, fill
included, keeps its place and master.

Rule and cycles. The write is judged at the cycle in which its beat is taken
at the pins. A lane's connection counts from the cycle before its
``connN_open`` pulse to the cycle after the ``connN_rejected`` or
``connN_closed`` pulse that ends it, or to the cycle after ``laneN_up``
first reads low. These are the cycles in which the lane's state register
holds OPENING, ACTIVE or CLOSING:

- the lane enters OPENING at the edge that sets ``open_req``, and the pin
  register puts ``connN_open`` out one cycle later;
- ``connN_opened``, ``connN_rejected`` and ``connN_closed`` pass a pin
  register before the state register takes them, so the state leaves
  OPENING or CLOSING two cycles after the pulse;
- ``laneN_up`` passes ``up_q``, and ``lane_ok`` falls with it, so the state
  is IDLE two cycles after the first low cycle.

Where the state is read. OPENING, ACTIVE and CLOSING are the only codes of
``lane_state_t`` with bit 1 or 2 set, so the guard reads the ``state[1]`` and
``state[2]`` flops of each lane's ``sdp_sched_lane`` (lanes 0 and 1 at x 165
to 175 um, y 133 to 152 um; lanes 2 and 3 at x 134 to 139 um, y 110 to 118
um). The OR of the eight bits and the pulse of the current cycle
(``any_now``) replaces the pulse in ECO 1's three records, ``pin_any_q``,
``skid_any_q`` and ``beat_any``, and the OR of the eight bits joins the
LANE_MAP test into ``cfg_wr_data[1:0]`` (x 36 to 54 um, y 70 to 89 um, at
the ingress). A busy connection from the take to the write is then refused,
wherever the beat waits. With no tag live no lane can start to open in
those cycles, since a lane opens only for frames of a live tag, so this
equals the rule at the take. An assertion in ``sdp_ingress`` checks in
every bench run that no connection starts while no tag is live or pulsing.

No register. The records of ECO 1 already follow the beat through the pin,
skid and decode registers, and they carry the connections as they carry the
pulses. No spare flop is taken, so the clock tree and the scan chains stay
as they are.

RTL. ``sdp_sched_lane`` gets an output ``conn_busy`` (``state[1] ||
state[2]``), ``sdp_sched`` and ``sdp_top`` carry the OR of the four lanes to
``sdp_ingress``, and the ingress uses it as above. Two nets carry a keep
attribute: ``any_now``, and ``map_low``, the value that release 1.3 writes
into ``cfg_wr_data[1:0]``. Synthesis then builds the logic around them as
before, and the changed logic stays small.

Stage (make eco2). An equivalence run of release 1.3's synthesis
against the changed RTL's, registers paired by name, lists the compare
points that differ; an undecided point stops the stage. The netlist patch
copies the new logic of those ends from the new synthesis down to nets that
the routed netlist already has, matched by value and, for nets of 16 leaves
or fewer, by truth table. Logic that reads the lane state is built again
from the state flops rather than from old gates, since those gates lie on
the lanes' own paths, which keep 41 to 71 ps of setup slack at SS. Synthesis
then maps the patch onto the cluster kinds alone, with 250 ps asked from its
inputs to its outputs. Each gate gets a point, the mean of the cells on its
nets with a tight input (under 100 ps of slack) counted four times, and the
nearest free spare of its kind. A new net longer than 60 um gets a spare
buffer in its middle, and an old net whose cells all lie more than 40 um
from a new load reaches it through a spare buffer beside its nearest cell.
The taken spares leave their tie nets, the changed nets lose their wires,
and the router rebuilds them within the open global route, with fill in
place.

Estimate, from the first run of the stage on release 1.3's database:

============================  =====  =============================================
part                          cells  spares (cluster column_row)
============================  =====  =============================================
busy terms of the lanes       2      ``and4`` in 6_5 (lanes 0 and 1) and 5_4
                                     (lanes 2 and 3), beside the state flops
busy of the four lanes and    3      ``and2`` in 3_4, ``and2`` in 2_4 (with the
``any_now``                          pulse), ``inv`` in 2_3
records of ECO 1              6      ``nand2``, ``and2``, ``inv`` and ``ao32`` in
                                     1_3, ``and2`` in 2_3, ``ao32`` in 1_4
LANE_MAP value                4      the address compare's two ``and4`` and the
                                     two bits' ``ao32`` in 0_2 and 1_2
buffers                       6      ``buf`` in 5_5 and 2_3 on the long busy
                                     nets; in 1_3, 1_2, 0_4 and 0_5 on old nets
                                     whose cells lie far from their new loads
============================  =====  =============================================

That is 21 spares (15 gates, 6 buffers) of the 1,659, about 62 nets
rerouted (the 21 new ones, the tie nets of seven clusters and the old nets
that gain a load), on M1 to M7 and V1 to V6. No cluster gives more
than four of the change's cells.

Route. The busy terms leave the lanes at x 142 and 171 um and join at x 93
um, y 117 um, then run west to the ingress at x 27 to 66 um, about 110 um in
all, through the central region north of the banks. Each long net has a
``BUFx4`` in its middle.

Timing. The new paths start at a lane's state flop (arrival about 395 ps at
SS) and end at the ingress records, whose clock arrives about 80 ps earlier,
through about eight gates and 150 um of wire, and the period, the
uncertainty and that skew leave them about 676 ps. A first binding that
read the lanes' old decode gates and bound by the mean point alone took 720
ps and failed by 45 ps. The one above takes 420 to 440 ps, with over 300 ps
of slack. The cost falls on the lanes' own paths, which gain the state
flops' new loads: up to 26 ps on lane 3's (the block's worst setup on the
router's extraction goes from 27.9 to 23.6 ps, design review C2). Hold is
not at risk: the shortest new path has four gates and over 50 um of wire,
and the records' old paths only gain a gate.

If the change does not fit. The binding stops when a kind runs out within
reach, and the stage stops when a margin is missed, since it may add no
cell. The next steps are a mapping with other kinds or a bound that lets
the mapper share more, then spares further away behind buffers; a change
that needs new cells is a base-layer change and not this release.

Odemira-SDP-14
--------------

Odemira-SDP-14 is the fourteen-bank product of the same RTL, release 2.0.
Its staging buffer holds 28 KB in 14 banks (112 lines), so the block has 23
SRAM macros. Ports, pin order, clocks, modes, constraints and every unit's
function are those of Odemira-SDP at release 1.4, whose LANE_MAP guard on
connections is ordinary RTL here. The bank count is the define
``SDP_NUM_BANKS`` (12 when it is not given), which sets the default of
``NUM_BANKS`` in ``sdp_top``. The sign-off configuration ``sdp14`` and its
design file give it to synthesis and to the testbench, which is told the
count with ``+num_banks=14``. The flow takes the count from the same make
variable and lays the block out on an outline of its own.

What scales
~~~~~~~~~~~

=============================  ======================  ======================
item                           N = 12                  N = 14
=============================  ======================  ======================
staging lines, credits at      96                      112
reset (``crd_init``)
line index, ``LINE_BITS``      7 bits                  7 bits
free bitmap, next pointers     96 bits, 96 x 7         112 bits, 112 x 7
bank wrappers, issue ports     12                      14
bank arbiter                   2 writes, 4 reads,      2 writes, 4 reads,
                               12 banks                14 banks
crossbar select (edge 4 to 5)  12:1 AND-OR             14:1 AND-OR
read latency                   6 cycles                6 cycles
=============================  ======================  ======================

The scheduler, configuration, frame builders and lane ports do not depend
on N, and the ingress only through its table of line rows. The bank of a word is g mod 14 and its row g div 14, which
synthesis reduces to a table on the first word of each line, as at 12. The
throughput does not depend on N either, since at most 6 of 14 banks are
wanted in a cycle and the sustained load is 3.95 / 14 = 28% of the bank
bandwidth. Staging leaves 44 lines beyond the 68 in use (see Throughput).

Cells by unit
~~~~~~~~~~~~~

The synthesis with module boundaries kept (``make synth-units``, run
synth-n14) gives the share of each unit. The flat netlist has 79,460 cells,
26,200 of them registers.

==================  ========  ========  =========================================
unit                cells     flops     change from N = 12
==================  ========  ========  =========================================
sdp_fb x 4          29,666    9,304     none
sdp_sched           22,864    6,503     none
sdp_ingress         8,498     3,407     entry rows of 112 lines
sdp_linemgr         6,076     1,972     16 more lines (bitmap, next pointers)
sdp_rdissue         5,629     1,491     two more issue ports
sdp_bank x 14       4,186     2,044     two more wrappers
sdp_xbar            3,421     1,198     two more input registers, 14:1 select
rest                2,021     336
total               82,361    26,255
==================  ========  ========  =========================================

Outline
~~~~~~~

The rule of Odemira-SDP holds: a square core at 52% of the first scan
netlist's cells and the macros.

  A_macro = 14 x 702.24 + 8 x 361.15 + 234.08 = 12,955 um2

The flat netlist at the derivative's RTL freeze has 15,175 um2 of cells with
each plain flop counted at its scan flop's area, so

  side = sqrt((15,175 + 12,955) / 0.52) = 232.6 um, rounded up to 862 rows = 232.74 um

and with four rows of margin the die is 234.90 um square, 55,178 um2, inside
the specification's band of 54,500 to 56,100 um2 for this product. The core
side is frozen at 232.74 um (``SDP_CORE_SIDE``), and the outline goals of the
twelve-bank block do not apply.

Ring for fourteen banks
~~~~~~~~~~~~~~~~~~~~~~~

::

  north  |<-17->|<18>| B4 >|<-24->|< B5 | B6 >|<----- 34 ----->| ...
         | B0   |                                       | B7  |<19>| F0 F0 | lane0
   west  | B1   | ingress, line manager, scheduler,     | B8  |    | F1 F1 | lane1  east
   pins  | B2   | context, read issue, crossbar         | B9  |    | F2 F2 | lane2  pins
   (M6)  | B3   |                                       | B10 |    | F3 F3 | lane3  (M4)
         | east |<18>| B11 >|<-24->|< B12 | B13 >|<---- 34 ---->| west|
  south (M5): scan 0-3, rst_n, clk, scan_en, scan 4-7

- The west and east columns keep four banks each (0 to 3 and 7 to 10),
  180 um tall and centred, as at 12. A fifth bank in each column would
  make them 226 um tall, leave cut rows at both ends and put the corner banks
  about 185 um from the crossbar.
- The north and south rows take three banks each (4 to 6 and 11 to 13),
  flush with the core edge. Banks 4 and 5 (11 and 12) face each other
  across a 24 um channel that opens to the centre and holds a soft
  blockage, as the pairs at 12. Bank 6 (13) stands back to back with bank 5
  (12), 4 um apart, with its pins east towards the crossbar.
- The row starts 18.3 um east of the west column, which leaves a 14.3 um row
  between the halos. East of bank 6 (13) a 34.2 um corridor with rows runs
  down to the centre between the row and the east column.
- The frame buffers, the 19 um channel with rows west of them and the
  16.2 um builder strip at the east edge are those of Odemira-SDP, on the
  new core.

The centre keeps 130.7 um between the columns. The fourteen read buses enter
it from four sides: four from each column, three from each row through the
pair channels and the corridors.

Bank distance
~~~~~~~~~~~~~

From the crossbar's centre (about x 110 um, y 117 um at 12) the farthest
bank pins are those of bank 0 and bank 3 (west column ends, about 97 + 69 =
166 um) and bank 4 and bank 11 (north and south rows, west ends, about 57 +
96 = 153 um). Each long hop has 862 ps less about 110 ps of clock to output
and setup, and 715 ps under the 5% derate. A buffered 170 um wire at SS
takes under 200 ps (plan estimate), so the farthest bank keeps its six
cycles with over 500 ps to spare on each hop. The crossbar's select stage
grows from 12 to 14 inputs. Five ``AO222`` terms into an ``OR5`` serve both
counts, so the depth does not change. With the destination match and the
select's buffer to 65 loads it takes about 210 ps at SS (plan estimate),
which leaves about 500 ps of the hop.

Measured on the routed layout of run route14-e (``make bank-report``, SS,
extracted wires), every bank returns its data in 6 cycles. The least slack
of any stage is 192.3 ps, on the crossbar's select stage for bank 10 at the
east column, where the crossbar's inputs from the far column meet the
select. Every other stage of every bank has 506 ps or more.

=================  ============  ============
stage              least slack   bank
=================  ============  ============
issue to input     574.3 ps      0
input to SRAM      506.3 ps      5
SRAM to output     565.6 ps      5
output to xbar     599.3 ps      1
xbar to select     192.3 ps      10
select to builder  574.1 ps      every bank
=================  ============  ============

Power, pins, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power grid. The grid of Odemira-SDP is built by query on the new core:
  the same straps, pitches and macro grids, now over 23 macros. The two
  more banks draw 2 x 5.8 mA at 4.03 mW each, about 160 mA in all against
  148 mA. Each bank feeds its own M5 to M7 straps, so a bank's local drop
  does not change, and the M8 mesh between M9 pins carries about 8% more.
  We expect the worst rail near 1.2%, against the 3% limit (plan estimate).
  As for Odemira-SDP, the 3% is the block's own share from its M9 pins, and
  the chip's grid drop is budgeted by the chip on top of it (integration
  notes).
- Power. The two banks add about 8.1 mW (2 x 4.03 mW), and the block should
  draw about 111 mW with the workload at TT, against 102.15 mW for release
  1.4 (plan estimate). The requirements set no power target. The sign-off
  records the difference, and the integration notes give the new figure to
  the chip's supply budget.
- Pins. The same pin files give the same order. West pins spread over the
  west column's 180 um span, east pins stand in the middle of each builder's
  quarter of the new 232.74 um edge, and the south pins spread over the core
  width. Every pin moves by up to about 3 um from its Odemira-SDP place.
- Spares. The same 26 um grid over the new core gives 79 clusters, 1,659
  cells and 215 um2, 1.27% of the 16,972 um2 of routed standard cells (1.42%
  of the scan netlist's 15,175 um2). The farthest standard cell, a port
  buffer at the east edge, lies 26.5 um from a cluster (run record-2.0b),
  against 26.0 um in release 1.3.
- Scan. Eight chains of 3,304 or 3,305 flops (26,200 registers and 237
  spare flops, against about 3,216 at 12 banks), stitched by position after global placement, shifted at
  100 MHz with hold repaired with ``scan_en`` left free.
- Hand-off. The views of Odemira-SDP, built from this layout: GDS, abstract
  LEF, Liberty at SS, TT and FF, netlist, SPEF and the two SDCs. The
  abstract keeps the cell name ``sdp_top`` of the RTL and the testbench,
  since the controller has one pacer and takes one of the two products.
  The views of each product are written to a folder of their own
  (``handoff`` and ``handoff14``), and the integration notes say how to
  tell them apart.
