Design review
=============

The plan review worked concrete cases through the architecture and found
R1 to R12 and N1. A second review found S1 to S6. For release 1.1 a review
of the lane queue's ring organization (plan, Lane queue) found Q1 to Q4, and for release 1.2 a
review of the LANE_MAP guard (plan, ECO 1: LANE_MAP guard) found E1 to E6. For release 1.3 a
review of the spare cells, the placement stitch and the port register step (plan, Spare cells) found
P1 to P11, and for release 1.4 a review of the connection guard (plan, ECO 2: LANE_MAP guard on
connections) found C1 to C6. For release 2.0 a review of the fourteen-bank product (plan,
Odemira-SDP-14) found D1 to D8. Every fault below is fixed in the plan, the RTL or the layout scripts, and the interface specification carries the
fixes that show at the ports. The last column names the runs that cover
each case; their results are in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dispatch empties a tag's chain and writes a null head back two
       cycles later. An append to that tag in between is overwritten, so
       the next dispatch sends another tag's data and the appended lines
       leak.
     - High
     - Head, tail and next pointers live in line manager flops behind one
       update port that orders a pop and an append of the same tag in one
       cycle. The context macro holds no chain pointer.
     - +test=chain_race; line conservation assertion in the line
       manager; dispatch model
   * - R2
     - The context word has no room for a 16 MB remaining length once
       offset, transfer tag and head pointer are in it, and the header's
       SSP TAG has no source.
     - High
     - TAG_OPEN carries the SSP TAG and transfer tag into a 64 x 32 flop
       table. The macro holds offset, remaining length (24 bits),
       initiator and state.
     - +test=workload with a 1 MB tag at first offset 0xFFFF_FC00 and
       every header field checked
   * - R3
     - A short last frame in one frame buffer blocks the next full frame
       until the other buffer frees, leaving the lane idle for about 115
       cycles (10% to 30% loss).
     - Medium
     - The two buffers form one 256-word ring, so a frame fills behind a
       short one. The builder arbitrates a fill write and a serializer read
       on one macro.
     - +test=workload with 4,160 and 1,040-byte transfers, frame_cycles at
       most 262 as redefined under S6
   * - R4
     - The throughput figures could not fail: a lane starved for 660
       cycles at 10 banks still read 262 cycles a frame and no stalls.
     - Medium
     - frame_cycles counts every connected cycle per payload dword, and
       the workload mixes 64 tags over 8 initiators. The same run at 10 and
       14 banks is a project check.
     - +test=workload, also at NUM_BANKS 10 and 14
   * - R5
     - A tag reused right after its last DATA packet has its context
       overwritten while its frames are still staged, so they go out under
       the new command or leak their credits.
     - High
     - A tag ends at the ACK of its last frame or at its abort, and that
       credit return carries crd_tag_done. TAG_OPEN for a live tag is
       dropped and counted.
     - +test=reuse
   * - R6
     - One NAK among four frames in flight: the later ACKs free lines, the
       NAKed frame is resent after newer ones, and offsets go back without
       CHANGING DATA POINTER.
     - High
     - Go-back-N per lane: the NAKed frame and all later ones are resent
       in order, their responses ignored, CHANGING DATA POINTER on each
       tag's first resent frame. Only an accepted ACK frees lines.
     - +test=nak; lanes model
   * - R7
     - A lane closed remotely, rejected or failed over reopens to another
       initiator, and the unanswered frames of the first are misdelivered
       or wait for ever while holding lines.
     - High
     - Every waiting frame keeps its initiator and is sent only inside a
       connection to it. A lane with such frames opens to the oldest one's
       initiator first.
     - +test=remote_close, +test=failover, +test=reject; lanes
       model
   * - R8
     - A reset in mid-packet frees every line while the buffer manager
       still holds credits and sends the rest of its packet, so lines are
       lost or overwritten.
     - High
     - crd_init pulses after reset and s_axis_tready rises in the next
       cycle. The buffer manager reloads its credits and restarts at a
       packet boundary.
     - +test=reset
   * - R9
     - Both lanes of a port fall with frames in flight. Nothing resends
       them when a lane returns, and the tags bound there can never
       dispatch again.
     - High
     - Frames park in order with their initiator and move to the first
       lane of the port that comes up. TAG_ABORT ends a tag and returns its
       staged and parked lines.
     - +test=port_down; lanes model
   * - R10
     - A maximum burst of 512 bytes blocks every 1,024-byte frame, and a
       quantum of 0 makes nothing eligible, so all traffic stops.
     - Medium
     - The first frame of a connection is always allowed, and a quantum
       under 1,024 bytes acts as 1,024.
     - +test=config
   * - R11
     - With the sketched halos and channels the bank ring needs 204 um on
       a 193 um side, and the ingress strip leaves 10 um rows with no tap.
     - High
     - The west bank column sits flush with the core edge with the west
       pins on M6 over it. No row under 14 um is left beside a macro, and
       channels are wider than 18 um or have their rows cut.
     - Floorplan run, then signoff run --early on the placed DEF and the
       floorplan check
   * - R12
     - Banks turned 90 degrees have vertical M4 supply stripes parallel to
       the M5 straps, so four banks never connect to the grid.
     - High
     - Every bank is upright (R0 or MY), and M5 straps cross each macro's
       horizontal M4 stripes.
     - check_power_grid after the grid step; signoff run --only layout
      
   * - N1
     - With scan_en set in shift mode the timer passes no clock edge
       through the gates, so the flow leaves gated registers unrepaired for
       hold while sign-off times them.
     - Medium
     - The flow's constraints leave scan_en free. The
       sign-off modes set them by case analysis.
     - Shift-mode hold at FF in the first full sign-off run
   * - S1
     - A frame prefetched for one initiator is sent to another: lane 1
       sends P for initiator 5 with Q for initiator 5 in its ring, lane 0
       drops with frames for initiator 2 unanswered, and lane 1 ends P,
       closes and opens to initiator 2 with Q still in the ring. A remote
       close leaves such a frame behind too.
     - High
     - Every end of a connection empties the ring, and the unsent frames
       stay in the lane queue with their initiator. A frame is sent only
       while its initiator is the connected one.
     - +test=remote_close, +test=failover; lanes model
   * - S2
     - A reset of the block alone joins two frames: with lane 0 mid-frame
       and two frames unanswered, the link layer appends the block's next
       frame to the partial one with a valid CRC, and late ACKs free lines
       of new frames.
     - High
     - The registered lane_reset output is high during reset. Link layers
       discard a partial frame and the port layer drops connections and
       pending responses, and the block uses a lane only after seeing
       laneN_up low and then high.
     - +test=reset
   * - S3
     - A tag's frames can leave by the wrong port. TAG_OPEN named no port,
       so any lane connected to the initiator could send the tag, and data
       for a command that came in through port 0 went out of port 1, with
       port 1's source address, to an initiator that port 1 may not reach.
     - High
     - TAG_OPEN carries the port in bit 27, held per tag. Port 0 holds lane
       0 and the lane that LANE_MAP pairs with it. A lane counts, opens for
       and dispatches only tags of its own port. RTL assertions check that
       no lane dispatches a tag of the other port or opens to an initiator
       with no tag of its port.
     - +test=ports (initiators reachable through one port only, a port
       model that rejects every other destination, no lane opening or
       sending across ports); ports case of the scheduler unit testbench
   * - S4
     - The opening rule, initiator with the most staged frames and rotation
       only among equals, starves an initiator with one staged frame while
       the others are refilled. Every lane that opens picks a refilled
       initiator, and the single frame waits indefinitely.
     - High
     - Each lane rotates over the eight initiators from the one it tried
       last and opens to the first with a tag of its port that has a whole
       frame staged and is bound to no other lane, passing over one that the
       other lane of the port holds. Frames waiting to be sent again still go
       first and do not move the rotation. After a rejection
       the lane waits 64 cycles and tries the next initiator. Such an
       initiator is tried by every lane of the port that opens within eight
       of that lane's attempts, resends not counted.
     - +test=starve (five saturated initiators and one with a single frame,
       the bound asserted) and a rerun of +test=workload; starve case of
       the scheduler unit testbench
   * - S5
     - TAG_ABORT of a tag with nothing staged or in flight. No line is left
       to return, but the tag stays live until a pulse with crd_tag_done,
       so that pulse must carry crd_lines of 0. A buffer manager that
       expects lines with every pulse would never see the tag end. The
       cover run also found a TAG_ABORT that reaches the pins a cycle or two
       after the ACK of the tag's last frame. The ingress takes it while the
       tag is live, the scheduler takes it after that ACK has ended the tag,
       and its flush of the empty chain sends a second crd_tag_done.
     - High
     - The flush of an empty chain gives one credit pulse of 0 lines with
       crd_tag_done. It is the only pulse with crd_lines of 0 (interface
       specification, Credits and tags). The scheduler drops an abort of a
       tag whose frames have all been received and acknowledged, so the tag
       ends once.
     - +test=abort_empty; empty chain case of the ingress unit testbench,
       abort after end case of the scheduler unit testbench
   * - S6
     - The throughput figure was measured wrongly. It divided every cycle
       from connN_opened to connN_close by the payload dwords, so the wait
       for the first frame, the wait for the last ACK and the header of
       each short frame all counted. It read 320 on the workload against a
       limit of 262 (R3) and could not show whether a lane idled between
       frames. Measured as redefined, it showed 47 idle gaps inside
       connections: frames dispatched too late to be filled in time
       (staging to wire 164 to 182 cycles), and dispatch resuming in a
       connection after its lane had run dry.
     - Medium
     - For each lane the figure is 6 + 256 x (C - 6F) / P, rounded up, with
       F frames and P payload dwords sent and C the cycles from each
       connection's first dword to its last. A lane that sends with no idle
       cycle inside its connections reads 262 for any mix of frame lengths.
       A frame joins a sending connection only while the lane still has
       FILL_LEAD (192) dwords to send, and once the lane runs short with
       nothing on the way, dispatch stops for the rest of the connection
       (interface specification, Scheduling and connections).
     - +test=workload with the new figure (it read 281 until the dispatch
       lead below, and reads 262 at 10, 12 and 14 banks since); a bench
       run with one idle cycle forced inside a frame on each lane, which
       reads 263 and fails (bench-figure-bad)
   * - M1
     - Found by the lane model, after the plan's failover rule was written
       down: lane 1 fails while holding two unsent frames of one tag and
       starts moving them to lane 0; lane 0 fails after the first has
       moved, and lane 1 comes back. Lane 0 then moves the first frame
       behind the second, and the offsets go out of order without CHANGING
       DATA POINTER.
     - High
     - A move that has started runs to its end whatever either lane does,
       and no move starts the other way until it ends (interface
       specification, Scheduling and connections).
     - Lanes model; +test=export_split and +test=export_back
       (export_split failed until the builder was changed to finish every
       move)
   * - U1
     - Found in the RTL against the lane failure rule, and shown by the
       frame builder unit testbench: laneN_up low for a single cycle in
       mid-frame, with frames unanswered, cuts the frame and drops the
       connection, but the move to the partner starts only after two cycles
       down. The frames stay and are sent again on the same lane. A frame
       committed to the lane just before a short failure could also reach
       its queue after the move had ended, so frames of one tag were left
       on both lanes.
     - High
     - A failure holds lane_ok low from its first cycle until the move to
       the partner has started, or the lane has nothing to move, or the
       partner is down as well (this lane is then the first back and keeps
       its frames). The hold and the move also wait for frames that the
       scheduler has committed to the lane and not yet handed over.
     - +test=lane_blip; lane blip cases, on each lane of a pair, in the
       frame builder unit testbench (both fail on the previous builder)
   * - Q1
     - The ring puts a 12:1 multiplexer on the head, send and fill reads.
       In release 1.0 the head entry's payload length reached ``waiting``
       with +76.5 ps at SS and the send position's reads reached the ring's
       ``filled`` count with +48.9 ps, so the added levels could fail the
       889 ps clock. The plan had named the abort step as the longest new
       path.
     - Medium
     - The selects come straight from registered 4-bit pointers, with no
       adder in front of the multiplexers, and the tail's append decode
       works from the head and ``count`` registers. No registered head copy
       or one-hot pointer was needed: at SS the worst queue endpoints keep
       +56.3 ps (``waiting``), +65.5 ps (ring ``filled``), +71.6 ps
       (``started``) and +97.8 ps (``count``).
     - Sign-off timing of run layout-1 against run release-1 (run record
       Lane queue ring)
   * - Q2
     - A rewind marks CHANGING DATA POINTER by comparing the tags of head to
       head + 3, through adders and three tag multiplexers, and the send
       read took the mark of the same cycle, adding about 12 levels on the
       way to the serializer's cdp register.
     - Medium
     - The serializer reads cdp from the registered flag alone, since no
       frame starts in a rewind cycle (assertion ``!(start && rewind)`` in
       the queue). The abort pass, which can write the head back in a
       rewind cycle, still takes the mark with it.
     - Case nak_wrap of the lane queue unit testbench: head at entry 10,
       four sent frames of tags A, B, A, C in entries 10, 11, 0 and 1, marks
       on 10, 11 and 1 only; lockstep with the release 1.0 queue
   * - Q3
     - The plan sent the pointers to "the new head if an ACK pops" at a
       rewind. An ACK never meets a rewind, but an abort step does: the
       pass goes on when the lane is ok again, and a second failure rewinds
       while a step pops. Pointers left on the old head would start a stale
       or dropped frame after reconnecting.
     - High
     - At a rewind both pointers go to the head after this cycle's pop,
       whatever popped, and an assertion checks in every cycle that each
       pointer equals the head plus its count.
     - Case abort_rewind of the lane queue unit testbench
   * - Q4
     - In an abort pass over a full queue the tail and the head are the
       same entry: the pop clears the entry's flags and the write-back sets
       them. If the clear won, a frame marked by the rewind would be resent
       without CHANGING DATA POINTER.
     - High
     - The written entry's flags win over the clear of the pop.
     - Case full_rotate of the lane queue unit testbench
   * - E1
     - A CONFIG packet of two beats, QUANTUM taken in the cycle of the last
       live tag's ``crd_tag_done`` pulse and LANE_MAP in the cycle after. The
       RTL judges each beat and accepts the LANE_MAP write; a reference model
       that judges the packet at its first beat refuses it, and the bench
       would report a false failure or, the other way round, miss a real one.
     - High
     - The rule is stated per beat (interface, Configuration registers), and
       the model judges each CONFIG beat in its own take cycle, with the
       pulses of that cycle already applied. The model now also applies the
       other writes of a CONFIG packet in their own cycles.
     - Top-level cases map_live (a five-beat packet with two refused
       LANE_MAP writes among three accepted ones) and map_edge (writes in the
       pulse cycle and the cycle after); the ingress unit testbench's
       straddling packets in both orders (``test_map_straddle``) and the
       beats held in the skid and pin registers while the pulse comes
       (``test_map_waiting``)
   * - E2
     - The new registers join the scan chain of their nearest flop. Two of
       them sit side by side, so one chain would grow by two or three and
       the chains would no longer be equal within one flop; and the nearest
       flop may sit on another clock leaf, which puts a shift path across
       two leaves.
     - Medium
     - Each new register takes the clock leaf of the nearest flop of its own
       root, and joins a chain that is shortest at its turn, ahead of that
       chain's nearest flop; of the orders of turns the one with the
       shortest links wins, and the stage fails if the chains end more than
       one flop apart. A first version that also took the clock from the
       chosen chain flop put a register on a leaf 197 um away and cost 76 ps
       of setup before repair, so clock and chain are chosen apart.
     - ECO stage report (chain lengths before and after); scan shift
       through the eight chains of the ECO'd netlist; hold at FF in shift
       mode in the ECO's sign-off (run record ECO 1)
   * - E3
     - A refused write counts two cycles after a DATA drop would, so a bad
       DATA packet right behind it is counted first, and the two can land on
       one edge, stepping ``crd_drops`` by 2 (255 to 1).
     - Low
     - The interface states it (Dropped packets): the count is exact once
       the stream is quiet, and its steps need not follow the stream order.
       Unchanged from release 1.1 for the value 3.
     - Interface text only
   * - E4
     - A reset in the cycles after a LANE_MAP beat: the write is lost,
       applied and then cleared, or shows in ``crd_drops`` for one cycle,
       depending on the cycle.
     - Low
     - The interface's Reset section states that ``crd_drops`` and the
       registers hold their reset values in reset, and that a packet taken
       just before may be partly applied first. The new pulse records of the
       pin and skid registers are reset; the decode register's record is
       loaded with the beat.
     - Interface text; the four-state check on the patched RTL
   * - E5
     - After the last tag's pulse a lane can still wait for ``connN_closed``
       or an answer to ``connN_open``; a LANE_MAP write in the next cycle is
       accepted and re-pairs the lanes under that connection.
     - Low
     - No frame can be dispatched on such a connection, and two lanes
       connected to one initiator are allowed. The interface says that the
       guard looks at tags, not connections.
     - Interface text only
   * - E6
     - The plan's first timing estimate for the new path (250 to 300 ps over
       45 um) was low: the ``tag_live`` flops lie 40 to 70 um from
       ``cfg_wr_data``, and 4 and 5 input gates are slow at SS.
     - Low
     - Estimate corrected to 350 to 450 ps against 862 ps; every ``tag_live``
       output gains a load, so the paths from it are reported before and
       after the ECO.
     - ECO stage timing and the ECO's sign-off at SS (run record ECO 1)
   * - P1
     - The spares take 215 um2, and release 1.1's cell area goal of
       16,500 um2 left 224 um2 above release 1.2. The first layout with
       spares came to 16,739 um2, with 394 um2 of hold buffers where
       release 1.2 had 228.
     - High
     - Release 1.3's goal is 16,700 um2 with the spares, as its targets
       state. The repairs after the tree and after global route no longer
       pad hold ends that meet their margin (the repair after global route
       had put 2,394 buffers on 172 ends).
     - Sign-off goal ``cell_area_um2``; the spare check's share
   * - P2
     - The project's proof of the placed netlist pairs registers one to
       one and refuses the 237 spare flops, which have no partner in the
       synthesized netlist. The checker's allowance for unread registers
       refused the job.
     - High
     - The proof takes the free spares out of the placed netlist first and
       holds low the scan inputs that they drove. The script fails on a
       free spare whose output reaches logic.
     - ``make equiv-placed``; ``make strip-spares-bad`` (a spare flop's
       output planted on a register's D pin)
   * - P3
     - A fix that needs a new east port register takes a spare flop 11 um
       from the pins. Its clock is on whatever leaf the tree gave it, up to
       20 ps from the mean, and the step's window is 10 ps. No port leaf
       may be near, and one that is may sit under a clock gate.
     - High
     - The port register step counts the spare flops among the port
       registers, so every spare flop ends within the window on an ungated
       leaf. A fix that moves a spare's clock takes an ungated leaf.
     - The tree hook's log (870 registers within 10 ps, spares
       included); sign-off ``clocks``
   * - P4
     - The plan said the four-state check sees the spare flops start at X,
       but that check runs on the RTL, where the spares do not exist.
     - Medium
     - Plan text corrected. The sign-off's gate-level simulation runs the
       final netlist, spares included, from random starts and all ones.
     - Sign-off ``gatesim``
   * - P5
     - The plan's claims that the sign-off's structure, equiv and rtl
       checks take the spares without entries rested on no run; every spare
       has a constant output.
     - Medium
     - A trial sign-off of the first layout with spares.
     - Run trial-spares4: ``structure``, ``equiv`` and ``rtl`` pass with no
       entry for the spares
   * - P6
     - The plan estimated the spare flops' power from release 1.2's mean
       flop, which sits mostly behind clock gates. Spare flops are clocked
       every cycle: about 1 uW each from the kit's Liberty, 0.25 mW for all.
     - Medium
     - Estimate corrected to 0.3 to 0.5 mW, against 0.55 mW of headroom,
       and measured on the trial layout.
     - Sign-off ``power`` and goal ``power_mw``
   * - P7
     - The plan described the new port register step as new leaf buffers
       only, all groups in one round; the script works group by group and
       also tries existing leaves of the branch.
     - Low
     - Plan text rewritten from the script.
     - Plan text only
   * - P8
     - The plan did not say what a metal-only change may touch, how its
       sign-off keeps the base layers, or that fill cannot be removed.
     - Low
     - The plan names the layers, the ``[frozen]`` entries and the clock
       tree exception for a moved spare clock.
     - Plan text only
   * - P9
     - A fix that moves a spare's clock puts both of its chain links across
       leaves, and a metal-only fix can repair hold only with spare cells.
     - Low
     - The plan requires shift hold to be timed again after such a move and
       names the cells that serve as hold delay.
     - Plan text only
   * - P10
     - ECO 1's 64-input OR alone would need about eight clusters, more than
       the ingress region holds, and the clusters carry no tie-high.
     - Low
     - The plan states the size of fix that the spares carry and that
       larger fixes stay placement changes; a constant 1 takes an inverter.
     - Plan text only
   * - P11
     - Four clusters stand in the soft-blocked channels between the north
       and south bank pairs.
     - Low
     - Kept there for fixes beside the banks; the plan forbids adding a
       register stage to the bank read pipeline. The layout routed clean
       with them.
     - Router check of the layout with spares
   * - C1
     - The specification still said that a LANE_MAP beat in the cycle after
       the last live tag's pulse is accepted. The last connection usually
       closes some cycles later, so from release 1.4 that write is refused,
       and a buffer manager that follows the release 1.2 text loses it
       without seeing why.
     - High
     - The interface limits the old sentence to releases 1.2 and 1.3, adds
       the connections to the rule of when LANE_MAP may be written, and
       says how the buffer manager learns the outcome (``crd_drops`` on a
       quiet stream).
     - Bench case for a write after the last pulse while a lane is still
       closing (ECO 2 run record)
   * - C2
     - The change loads the lanes' ``state[1]`` and ``state[2]`` flops,
       whose own paths keep 41 to 71 ps of setup at SS. On the first binding
       lane 3's paths lost up to 48 ps and failed; the binding that reads
       only bits 1 and 2 and puts each reading gate beside its flop still
       costs them up to 26 ps (worst block setup 27.9 to 23.6 ps on the
       router's extraction). The plan's estimate of the new paths (500 to
       650 ps) was above the measured 420 to 440 ps.
     - Medium
     - The binding counts an input with under 100 ps of slack four times
       when it places a gate. The stage writes the slack of every pin that
       the patch reads, and of the changed ends, before and after
       (``make eco2-paths``), and the plan's figures are the measured ones.
     - ``make eco2-paths`` and the sign-off's setup check at SS
   * - C3
     - The first binding tapped the ``s_axis_tready`` port net behind its
       output buffer, so internal logic hung on the port's load.
     - Low
     - The binding climbs from a buffered reference to the net that logic
       drives and takes a port's net only where nothing else carries the
       value.
     - Binding record (floorplan/eco2_binding.csv) and the sign-off's port
       timing
   * - C4
     - A ``connN_open`` can reach the pins up to two cycles after
       ``laneN_up`` first reads low (the lane chose before ``up_q`` fell).
       The port layer rule excused only requests made before the fall. This
       is release 1.3 behaviour, not ECO 2's.
     - Low
     - The interface says such a request is not answered. The LANE_MAP
       rule is unaffected: the connection counts only in the cycle before
       that pulse.
     - Interface text only
   * - C5
     - A ``connN_closed`` in the cycle of ``connN_opened`` is ignored by
       the lane, which then closes itself and waits for a ``connN_closed``
       that the port layer never sends, so from release 1.4 every LANE_MAP
       write is refused until reset.
     - Low
     - The interface asks the port layer for ``connN_closed`` no earlier
       than the cycle after ``connN_opened``, as the bench's port model
       already does.
     - Interface text only
   * - C6
     - The specification described the block judging the write on every
       cycle from the take to the write, which the pins do not show, and
       the equality with the rule at the take rested on reasoning alone.
     - Low
     - The interface keeps the pin rule only, the plan keeps the argument,
       and an RTL assertion in ``sdp_ingress`` checks that no connection
       starts while no tag is live or pulsing.
     - Every run of the patched bench (the assertion)
   * - D1
     - The sign-off goals, the outline band and the chain length in the
       plan were those of the twelve-bank block. At 14 banks the die width
       goal of 231.93 um fails a correct layout, and a chain length of
       about 3,216 flops no longer holds.
     - High
     - ``sdp14`` has goals of its own, from its frozen core side of
       232.74 um (die 234.90 um, band 54,500 to 56,100 um2). The plan
       gives the chains at 14 banks. The floorplan check judges chains by
       their spread and by every scan flop being on one, so it needs no
       count.
     - Sign-off goals of ``sdp14``, ``make floorplan-check``
   * - D2
     - Two more banks add about 8 mW, so the block draws about 111 mW with
       the workload at TT. A chip supply budget taken from release 1.4's
       102.15 mW is short.
     - Medium
     - The plan and the integration notes give the fourteen-bank figure,
       and a goal reports the difference from release 1.4. The requirements
       set no power target.
     - Sign-off power and its goal
   * - D3
     - The define ``SDP_NUM_BANKS`` defaults to 12. A step that leaves it
       out builds or checks a twelve-bank block without a message: the
       equivalence reference, a unit synthesis or the bench. The bench
       told ``+num_banks=12`` on the fourteen-bank top is such a case.
     - High
     - Every step of the make files passes the define from the product.
       The bench's runs are read from the product's design file, and a run
       for another count stops the build. The floorplan and the report
       scripts count the banks by query and stop when the count differs.
       The bench fails when its count differs from the top's.
     - ``make bench-banks-bad``, floorplan check, both products' bench in
       the landing checks
   * - D4
     - The plan's distance estimate used the crossbar's centre. From the
       bank pins to the crossbar's input registers the farthest banks
       measure up to 184 um, beyond the 170 um for which a buffered wire
       was estimated.
     - Medium
     - The per-bank routed report gives every stage of every bank at SS.
       The plan quotes the measured worst stage and its bank.
     - Per-bank routed report
   * - D5
     - The crossbar's select stage grows from 12 to 14 inputs, and the
       plan gave no figure for it.
     - Low
     - The plan estimates the stage at about 210 ps at SS (five AO222
       terms into an OR5), and the routed report gives the measured figure.
     - Per-bank routed report
   * - D6
     - The read path's six stages were judged by estimate only.
     - Low
     - The plan quotes the routed stage slacks of the worst bank.
     - Per-bank routed report
   * - D7
     - The IR estimate did not say which part of the 3% is the block's.
     - Low
     - The plan states that the 3% is the block's own drop from its M9
       pins, as for Odemira-SDP, and the integration notes keep the chip's
       share apart.
     - Sign-off ir
   * - D8
     - Several figures in the plan section were stated without their
       source (spare share, chain length, power).
     - Low
     - Each figure names the run or the estimate that gave it.
     - Plan text only
