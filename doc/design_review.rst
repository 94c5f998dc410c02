Design review
=============

The plan review worked concrete cases through the architecture and found
R1 to R12 and N1. A second review of the plan found S1 and S2. Every fault
below is fixed in the plan, and the interface specification carries the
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
       most 262 (the run passes its checks; the figure reads 320, see the
       sign-off's open items)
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
     - Lanes model; +test=export_split and +test=export_back in the extra
       bench (export_split failed until the builder was changed to finish
       every move)
