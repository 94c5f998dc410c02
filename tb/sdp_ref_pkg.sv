package sdp_ref_pkg;

  // SIZES AND CODES
  localparam int FRAME_BYTES   = 1024;
  localparam int LINE_BYTES    = 256;
  localparam int HEADER_DWORDS = 6;
  localparam int MAX_LENGTH    = 16777212;
  localparam int MAX_UNANSWERED = 4;

  localparam int TYPE_DATA   = 0;
  localparam int TYPE_OPEN   = 1;
  localparam int TYPE_CONFIG = 2;
  localparam int TYPE_ABORT  = 3;

  localparam int REG_QUANTUM       = 'h00;
  localparam int REG_MAX_BURST     = 'h01;
  localparam int REG_CONNECT_LIMIT = 'h02;
  localparam int REG_LANE_MAP      = 'h03;
  localparam int REG_PORT0_ADDR    = 'h04;
  localparam int REG_PORT1_ADDR    = 'h05;
  localparam int REG_INIT_ADDR     = 'h08;

  // PAYLOAD PATTERN
  function automatic bit [31:0] payload_word(int serial, int position);
    bit [31:0] x;
    x = (32'(serial) * 32'h9E37_79B1) ^ (32'(position) * 32'h85EB_CA77) ^ 32'h2545_F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic int lines_of(int bytes);
    return (bytes + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  function automatic int keep_bytes(bit [15:0] keep);
    int count = 0;
    for (int k = 0; k < 16; k++)
      count += int'(keep[k]);
    return count;
  endfunction

  // contiguous from bit 0 and a multiple of 4 bytes
  function automatic bit keep_allowed(bit [15:0] keep);
    return keep == 16'h000F || keep == 16'h00FF || keep == 16'h0FFF || keep == 16'hFFFF;
  endfunction

  // LANE PAIRS
  function automatic int partner_lane(int lane, int lane_map);
    case (lane_map)
      1:       return lane ^ 2;
      2:       return lane ^ 3;
      default: return lane ^ 1;
    endcase
  endfunction

  function automatic int port_of_lane(int lane, int lane_map);
    return (lane == 0 || partner_lane(lane, lane_map) == 0) ? 0 : 1;
  endfunction

  // PACKET
  class sdp_packet;
    int         kind = 0;
    int         tag = 0;
    bit [127:0] beats[$];
    bit [15:0]  last_keep = 16'hFFFF;
    int         credits = 0;      // lines the buffer manager spends on it
    int         gap = 0;          // idle cycles before its first beat
    bit         glued = 0;        // first beat in the cycle after the previous last beat
    int         serial = -1;  // transfer it belongs to (DATA)
    int         frame = -1;
    int         bytes = 0;
    bit         dropped = 0;      // filled in by the model
    int         start_at = -1;  // earliest cycle of its first beat
    int         sent_cycle = -1;
    int         end_cycle = -1;
    int         beat_cycles[$];   // cycle each beat was taken at the pins
    string      note;

    function int payload_bytes();
      if (beats.size() == 0)
        return 0;
      return 16 * (beats.size() - 1) + keep_bytes(last_keep);
    endfunction
  endclass

  function automatic sdp_packet make_open(int tag, int initiator, int port, int length, bit [31:0] offset,
                                          bit [15:0] ssp_tag, bit [15:0] tptt);
    sdp_packet p = new();
    bit [127:0] beat = '0;
    beat[23:0]  = 24'(length);
    beat[26:24] = 3'(initiator);
    beat[27]    = 1'(port);
    beat[63:32] = offset;
    beat[79:64] = ssp_tag;
    beat[95:80] = tptt;
    p.kind = TYPE_OPEN;
    p.tag = tag;
    p.beats.push_back(beat);
    return p;
  endfunction

  function automatic sdp_packet make_abort(int tag);
    sdp_packet p = new();
    p.kind = TYPE_ABORT;
    p.tag = tag;
    p.beats.push_back(128'h0);
    return p;
  endfunction

  function automatic sdp_packet make_config(int address, bit [31:0] value);
    sdp_packet p = new();
    bit [127:0] beat = '0;
    beat[7:0]   = 8'(address);
    beat[63:32] = value;
    p.kind = TYPE_CONFIG;
    p.tag = 0;
    p.beats.push_back(beat);
    return p;
  endfunction

  function automatic void add_config_beat(sdp_packet p, int address, bit [31:0] value);
    bit [127:0] beat = '0;
    beat[7:0]   = 8'(address);
    beat[63:32] = value;
    p.beats.push_back(beat);
  endfunction

  // bytes of payload from transfer byte position first_byte, pattern of serial
  function automatic sdp_packet make_data(int tag, int serial, int first_byte, int bytes);
    sdp_packet p = new();
    int dwords = (bytes + 3) / 4;
    int beats = (bytes + 15) / 16;
    p.kind = TYPE_DATA;
    p.tag = tag;
    p.serial = serial;
    p.frame = first_byte / FRAME_BYTES;
    p.bytes = bytes;
    p.credits = lines_of(bytes);
    for (int b = 0; b < beats; b++) begin
      bit [127:0] beat = '0;
      for (int w = 0; w < 4; w++)
        if (4 * b + w < dwords)
          beat[32*w +: 32] = payload_word(serial, first_byte / 4 + 4 * b + w);
      p.beats.push_back(beat);
    end
    if (bytes % 16 != 0)
      p.last_keep = 16'((1 << (bytes % 16)) - 1);
    return p;
  endfunction

  // REFERENCE STATE
  class ref_frame;
    sdp_packet source;
    int        index = 0;
    int        bytes = 0;
    int        lines = 0;
    bit [31:0] payload[];
  endclass

  // one accepted TAG_OPEN
  class ref_transfer;
    int        tag = 0;
    int        serial = 0;
    int        initiator = 0;
    int        port = 0;
    int        length = 0;
    bit [31:0] offset = 0;
    bit [15:0] ssp_tag = 0;
    bit [15:0] tptt = 0;
    int        received = 0;          // payload bytes accepted
    ref_frame  frames[$];
    bit        aborted = 0;
    bit        ended = 0;
    bit        dead = 0;              // lost in a reset
    int        delivered = 0;         // frames taken by an accepted ACK, in order
    int        last_sent = -1;    // index of the last complete frame seen on a lane
    int        high = 0;              // highest index seen + 1
    bit        hard_rewind = 0;       // a sent frame must be sent again, from delivered, with CDP
    bit        soft_rewind = 0;       // a frame was lost unsent or partly sent: CDP may go either way
    int        last_lane = -1;
    int        required_lane = -1;    // next frame must use this lane (failover)
    int        required_port = -1;    // next frame must use a lane of this port (parked)
    bit        no_more_frames = 0;    // abort taken while parked: nothing of it may be sent
    int        frames_sent = 0;
    int        resends = 0;
    int        cdp_frames = 0;
    int        first_start = -1;  // cycle the first dword of frame 0 was taken

    function int frame_count();
      return (length + FRAME_BYTES - 1) / FRAME_BYTES;
    endfunction

    function bit complete();
      return received == length && delivered == frames.size();
    endfunction
  endclass

  class ref_sent;
    ref_transfer transfer;
    int          index = 0;
    bit          poisoned = 0;    // a NAK, close or failure came first: its response is ignored
    int          due = 0;         // cycle of the link layer's response
    int          start_cycle = 0;
    int          end_cycle = 0;
  endclass

  class ref_lane;
    ref_sent     unanswered[$];
    bit          after_nak = 0;       // go-back-N pending: late frames are ignored
    ref_transfer nak_transfer;
    int          nak_index = 0;
    int          nak_cycle = 0;
    int          late_frames = 0;

    function int fresh_count();
      int count = 0;
      foreach (unanswered[i])
        if (!unanswered[i].poisoned)
          count++;
      return count;
    endfunction
  endclass

  // one LANE_MAP beat, judged once the pins of the next cycle are seen
  class ref_map_write;
    int cycle = 0;
    int value = 0;
    bit tag_live = 0;
  endclass

  localparam int CONN_NONE    = 0;
  localparam int CONN_OPENING = 1;
  localparam int CONN_OPEN    = 2;

  // MODEL
  class sdp_ref;
    int num_banks = 0;
    int errors = 0;
    int error_prints = 0;
    int cycle = 0;

    // configuration registers as written
    int        quantum = 0;
    int        max_burst = 0;
    int        connect_limit = 0;
    int        lane_map = 0;
    bit [23:0] port_addr[2];
    bit        port_rule = 0;         // frames of a tag only on the lanes of its port
    bit [23:0] init_addr[8];

    // tags
    ref_transfer live[64];
    ref_transfer by_ssp[int];
    ref_transfer transfers[$];
    int          drops = 0;
    int          map_refused = 0;     // LANE_MAP writes refused while a tag was live
    int          map_refused_conn = 0;  // refused for a connection alone, no tag live
    int          map_during_conn = 0;   // LANE_MAP writes taken while a connection counted
    int          data_packets = 0;
    int          frames_checked = 0;
    int          tag_done_pulses = 0;

    // lines per tag number
    int taken[64];
    int returned[64];
    int releasable[64];
    int last_drop_cycle[64];
    int done_cycle[64];

    ref_lane lanes[4];

    // connections as the pins show them
    int           conn_phase[4];
    int           conn_tail[4];       // last cycle of the lane's last connection that ended
    bit           up_then[4];         // laneN_up as last seen
    ref_map_write map_waiting[$];

    function new(int banks);
      num_banks = banks;
      for (int n = 0; n < 4; n++)
        lanes[n] = new();
      reset_all();
    endfunction

    function void fail(string message);
      errors++;
      if (error_prints < 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
        error_prints++;
      end
    endfunction

    // BLOCK RESET
    function void reset_all();
      quantum = 4096;
      max_burst = 0;
      connect_limit = 0;
      lane_map = 0;
      port_addr[0] = 0;
      port_addr[1] = 0;
      foreach (init_addr[i])
        init_addr[i] = 0;
      foreach (transfers[i])
        if (!transfers[i].ended)
          transfers[i].dead = 1;
      foreach (live[t])
        live[t] = null;
      foreach (taken[t]) begin
        taken[t] = 0;
        returned[t] = 0;
        releasable[t] = 0;
        last_drop_cycle[t] = -100000;
        done_cycle[t] = -1;
      end
      for (int n = 0; n < 4; n++) begin
        lanes[n].unanswered.delete();
        lanes[n].after_nak = 0;
        conn_phase[n] = CONN_NONE;
        conn_tail[n] = -100;
        up_then[n] = 0;
      end
      map_waiting.delete();
      drops = 0;
    endfunction

    // INGRESS
    // Called for every beat taken at the pins. The bench builds every beat
    // beforehand, so a packet is judged whole at its first beat, in stream
    // order. A CONFIG packet is judged beat by beat instead, because the
    // LANE_MAP guard looks at the tags and connections of each beat's cycle.
    function void beat_taken(sdp_packet p, int beat);
      p.beat_cycles.push_back(cycle);
      if (p.kind == TYPE_CONFIG)
        config_write(p.beats[beat]);
      else if (beat == 0)
        packet_taken(p);
    endfunction

    function void packet_taken(sdp_packet p);
      case (p.kind)
        TYPE_DATA: data_taken(p);
        TYPE_OPEN: open_taken(p);
        default:   abort_taken(p);
      endcase
    endfunction

    function void count_drop(sdp_packet p, string why);
      drops++;
      p.dropped = 1;
      if (p.note == "")
        p.note = why;
    endfunction

    function void data_taken(sdp_packet p);
      ref_transfer t = live[p.tag];
      int bytes = p.payload_bytes();
      int expected = 0;
      data_packets++;
      taken[p.tag] += p.credits;
      if (t == null || t.aborted || t.received == t.length) begin
        count_drop(p, "DATA for a tag not open for data");
      end else begin
        expected = t.length - t.received;
        if (expected > FRAME_BYTES)
          expected = FRAME_BYTES;
        if (!keep_allowed(p.last_keep))
          count_drop(p, "DATA with a tkeep pattern not allowed");
        else if (bytes != expected)
          count_drop(p, "DATA of the wrong length");
      end
      if (p.dropped) begin
        releasable[p.tag] += p.credits;
        last_drop_cycle[p.tag] = cycle;
        return;
      end
      begin
        ref_frame f = new();
        f.source = p;
        f.index = t.frames.size();
        f.bytes = bytes;
        f.lines = lines_of(bytes);
        f.payload = new[bytes / 4];
        for (int d = 0; d < bytes / 4; d++)
          f.payload[d] = p.beats[d / 4][32 * (d % 4) +: 32];
        t.frames.push_back(f);
        t.received += bytes;
        if (f.lines != p.credits)
          fail($sformatf("bench: packet of %0d bytes sent with %0d credits", bytes, p.credits));
      end
    endfunction

    function void open_taken(sdp_packet p);
      ref_transfer t;
      bit [127:0] beat = p.beats[0];
      int length = int'(beat[23:0]);
      // the tag is live up to and including the cycle of its crd_tag_done
      if (live[p.tag] != null || done_cycle[p.tag] == cycle)
        count_drop(p, "TAG_OPEN for a live tag");
      else if (length == 0 || length > MAX_LENGTH || length % 4 != 0)
        count_drop(p, "TAG_OPEN with a bad length");
      else if (p.beats.size() != 1)
        count_drop(p, "TAG_OPEN of more than one beat");
      if (p.dropped)
        return;
      t = new();
      t.tag = p.tag;
      t.serial = p.serial;
      t.initiator = int'(beat[26:24]);
      t.port = int'(beat[27]);
      t.length = length;
      t.offset = beat[63:32];
      t.ssp_tag = beat[79:64];
      t.tptt = beat[95:80];
      live[p.tag] = t;
      if (by_ssp.exists(int'(t.ssp_tag)) && !by_ssp[int'(t.ssp_tag)].ended && !by_ssp[int'(t.ssp_tag)].dead)
        fail($sformatf("bench: SSP TAG %04h reused while live", t.ssp_tag));
      by_ssp[int'(t.ssp_tag)] = t;
      transfers.push_back(t);
    endfunction

    function void abort_taken(sdp_packet p);
      ref_transfer t = live[p.tag];
      if (t == null || t.aborted)
        count_drop(p, "TAG_ABORT for a tag not live or already aborted");
      else if (p.beats.size() != 1)
        count_drop(p, "TAG_ABORT of more than one beat");
      if (p.dropped)
        return;
      t.aborted = 1;
      releasable[p.tag] = taken[p.tag];
      if (t.required_port >= 0)
        t.no_more_frames = 1;
    endfunction

    // A tag is live up to and including the cycle of its crd_tag_done, and
    // credit() has already seen this cycle's pulse when a beat is judged.
    function bit any_tag_live();
      foreach (live[t])
        if (live[t] != null || done_cycle[t] == cycle)
          return 1;
      return 0;
    endfunction

    function void config_write(bit [127:0] beat);
      int address = int'(beat[7:0]);
      bit [31:0] value = beat[63:32];
      if (address == REG_QUANTUM)
        quantum = int'(value[16:0]);
      else if (address == REG_MAX_BURST)
        max_burst = int'(value[23:0]);
      else if (address == REG_CONNECT_LIMIT)
        connect_limit = int'(value[23:0]);
      else if (address == REG_LANE_MAP) begin
        ref_map_write w = new();
        w.cycle = cycle;
        w.value = int'(value[1:0]);
        w.tag_live = any_tag_live();
        map_waiting.push_back(w);
      end else if (address == REG_PORT0_ADDR)
        port_addr[0] = value[23:0];
      else if (address == REG_PORT1_ADDR)
        port_addr[1] = value[23:0];
      else if (address >= REG_INIT_ADDR && address < REG_INIT_ADDR + 8)
        init_addr[address - REG_INIT_ADDR] = value[23:0];
      else
        drops++;
    endfunction

    // CONNECTIONS
    // A lane's connection counts from the cycle before connN_open through the
    // cycle after the rejection, or after connN_closed once it was opened,
    // and at most through the cycle after the first cycle with laneN_up low.
    // Called ahead of the cycle's beats for a lane whose connN_ pins pulse or
    // whose laneN_up changed, which the bench also tracks. An open on a lane
    // that was already low ends at once.
    function void connection_pins(int lane, bit open, bit opened, bit rejected, bit closed, bit up);
      if (open) begin
        conn_phase[lane] = CONN_OPENING;
        if (!up_then[lane])
          connection_ends(lane, cycle);
        else if (!up)
          connection_ends(lane, cycle + 1);
      end else if (conn_phase[lane] != CONN_NONE) begin
        if (!up)
          connection_ends(lane, cycle + 1);
        else if (conn_phase[lane] == CONN_OPENING && rejected)
          connection_ends(lane, cycle + 1);
        else if (conn_phase[lane] == CONN_OPENING && opened)
          conn_phase[lane] = CONN_OPEN;
        else if (conn_phase[lane] == CONN_OPEN && closed)
          connection_ends(lane, cycle + 1);
      end
      up_then[lane] = up;
    endfunction

    function void connection_ends(int lane, int last);
      conn_phase[lane] = CONN_NONE;
      conn_tail[lane] = last;
    endfunction

    // Judges the LANE_MAP beats of the previous cycle, once connection_pins()
    // has seen this one, with this cycle's connN_open pulses. A refused write
    // counts once, whatever refused it.
    function void settle_map_writes(bit [3:0] opens);
      bit busy = 0;
      for (int n = 0; n < 4; n++)
        busy |= opens[n] || conn_phase[n] != CONN_NONE || cycle - 1 <= conn_tail[n];
      while (map_waiting.size() > 0 && map_waiting[0].cycle < cycle) begin
        ref_map_write w = map_waiting.pop_front();
        if (w.cycle != cycle - 1)
          fail($sformatf("bench: LANE_MAP beat of cycle %0d judged in cycle %0d", w.cycle, cycle));
        if (busy)
          map_during_conn++;
        if (w.tag_live || busy || w.value == 3) begin
          drops++;
          if (w.tag_live)
            map_refused++;
          else if (busy)
            map_refused_conn++;
        end else begin
          lane_map = w.value;
        end
      end
    endfunction

    // CREDIT RETURN
    function void credit(int tag, int lines, bit done);
      ref_transfer t = live[tag];
      if (lines > 4)
        fail($sformatf("crd_lines %0d for tag %0d", lines, tag));
      returned[tag] += lines;
      if (returned[tag] > taken[tag])
        fail($sformatf("tag %0d: %0d lines returned, only %0d taken", tag, returned[tag], taken[tag]));
      else if (returned[tag] > releasable[tag])
        fail($sformatf("tag %0d: %0d lines returned before ACK, abort or drop freed them (%0d free)",
                       tag, returned[tag], releasable[tag]));
      if (!done)
        return;
      tag_done_pulses++;
      if (t == null) begin
        fail($sformatf("crd_tag_done for tag %0d, which is not live", tag));
        return;
      end
      if (!t.aborted && !t.complete())
        fail($sformatf("crd_tag_done for tag %0d before it ended (%0d of %0d bytes in, %0d of %0d frames ACKed)",
                       tag, t.received, t.length, t.delivered, t.frames.size()));
      for (int n = 0; n < 4; n++)
        foreach (lanes[n].unanswered[i])
          if (lanes[n].unanswered[i].transfer == t && !lanes[n].unanswered[i].poisoned)
            fail($sformatf("crd_tag_done for tag %0d while its frame %0d waits for a response on lane %0d",
                           tag, lanes[n].unanswered[i].index, n));
      if (returned[tag] != taken[tag] && cycle - last_drop_cycle[tag] > 400)
        fail($sformatf("crd_tag_done for tag %0d with %0d lines not returned", tag, taken[tag] - returned[tag]));
      t.ended = 1;
      live[tag] = null;
      done_cycle[tag] = cycle;
    endfunction

    // FRAMES
    // Judges a complete frame taken by the link layer of a lane that is up and
    // inside a connection to conn_init. Returns the record put on the lane.
    function ref_sent frame_taken(int lane, bit [31:0] words[$], int conn_init, int start_cycle, int port,
                                  output string tag_text);
      ref_transfer t;
      ref_frame    f;
      ref_sent     s;
      bit [15:0]   ssp_tag = 0;
      bit [31:0]   offset = 0;
      bit [31:0]   delta = 0;
      bit [23:0]   dest = 0;
      bit [23:0]   source = 0;
      int          k = 0;
      bit          cdp = 0;
      ref_lane     l = lanes[lane];
      tag_text = "";
      frames_checked++;
      if (words.size() < HEADER_DWORDS + 1 || words.size() > HEADER_DWORDS + 256) begin
        fail($sformatf("lane %0d: frame of %0d dwords", lane, words.size()));
        return null;
      end
      ssp_tag = {words[4][7:0], words[4][15:8]};
      offset  = {words[5][7:0], words[5][15:8], words[5][23:16], words[5][31:24]};
      cdp     = words[2][16];
      if (!by_ssp.exists(int'(ssp_tag))) begin
        fail($sformatf("lane %0d: frame with SSP TAG %04h, which no TAG_OPEN carried", lane, ssp_tag));
        return null;
      end
      t = by_ssp[int'(ssp_tag)];
      tag_text = $sformatf("tag %0d", t.tag);
      if (t.dead) begin
        fail($sformatf("lane %0d: frame of tag %0d, opened before the reset", lane, t.tag));
        return null;
      end
      if (t.ended)
        fail($sformatf("lane %0d: frame of tag %0d after its crd_tag_done", lane, t.tag));
      if (t.no_more_frames)
        fail($sformatf("lane %0d: frame of tag %0d, aborted while all its frames were parked", lane, t.tag));
      delta = offset - t.offset;
      k = int'(delta / FRAME_BYTES);
      if (delta % FRAME_BYTES != 0 || delta / FRAME_BYTES >= 32'(t.frames.size())) begin
        fail($sformatf("lane %0d: tag %0d frame at offset %08h, not one of its %0d received frames",
                       lane, t.tag, offset, t.frames.size()));
        return null;
      end
      f = t.frames[k];
      tag_text = $sformatf("tag %0d frame %0d", t.tag, k);

      // header
      dest = init_addr[t.initiator];
      source = port_addr[port];
      if (words[0] != {dest[7:0], dest[15:8], dest[23:16], 8'h01})
        fail($sformatf("lane %0d %s: header dword 0 %08h, expected type 01 and destination %06h",
                       lane, tag_text, words[0], dest));
      if (words[1] != {source[7:0], source[15:8], source[23:16], 8'h00})
        fail($sformatf("lane %0d %s: header dword 1 %08h, expected source %06h (port %0d)",
                       lane, tag_text, words[1], source, port));
      if ((words[2] & ~32'h0001_0000) != 32'h0)
        fail($sformatf("lane %0d %s: header dword 2 %08h, only CHANGING DATA POINTER may be set",
                       lane, tag_text, words[2]));
      if (words[3] != 32'h0)
        fail($sformatf("lane %0d %s: header dword 3 %08h, expected 0", lane, tag_text, words[3]));
      if (words[4] != {t.tptt[7:0], t.tptt[15:8], t.ssp_tag[7:0], t.ssp_tag[15:8]})
        fail($sformatf("lane %0d %s: header dword 4 %08h, expected SSP TAG %04h and TPTT %04h",
                       lane, tag_text, words[4], t.ssp_tag, t.tptt));

      // payload
      if (words.size() - HEADER_DWORDS != f.payload.size()) begin
        fail($sformatf("lane %0d %s: %0d payload dwords, expected %0d", lane, tag_text,
                       words.size() - HEADER_DWORDS, f.payload.size()));
      end else begin
        for (int d = 0; d < f.payload.size(); d++)
          if (words[HEADER_DWORDS + d] != f.payload[d]) begin
            fail($sformatf("lane %0d %s: payload dword %0d is %08h, expected %08h", lane, tag_text,
                           d, words[HEADER_DWORDS + d], f.payload[d]));
            break;
          end
      end

      // connection
      if (port_rule && t.port != port)
        fail($sformatf("lane %0d %s: tag of port %0d sent on a lane of port %0d", lane, tag_text, t.port, port));
      if (t.initiator != conn_init)
        fail($sformatf("lane %0d %s: initiator %0d sent inside a connection to initiator %0d",
                       lane, tag_text, t.initiator, conn_init));
      if (t.required_lane >= 0 && t.required_lane != lane)
        fail($sformatf("lane %0d %s: frames of a failed lane must move to lane %0d", lane, tag_text,
                       t.required_lane));
      if (t.required_port >= 0 && port_of_lane(lane, lane_map) != t.required_port)
        fail($sformatf("lane %0d %s: parked frames must stay on port %0d", lane, tag_text, t.required_port));

      // A response still due on another lane means the tag has a frame in
      // flight there, ignored responses included: they come before the ACK
      // of any frame sent again on that lane.
      for (int m = 0; m < 4; m++)
        if (m != lane)
          foreach (lanes[m].unanswered[i])
            if (lanes[m].unanswered[i].transfer == t) begin
              fail($sformatf("lane %0d %s: sent while frame %0d of the tag waits for a response on lane %0d",
                             lane, tag_text, lanes[m].unanswered[i].index, m));
              break;
            end
      t.required_lane = -1;
      t.required_port = -1;

      // order and CHANGING DATA POINTER
      if (t.hard_rewind && k == t.delivered && k <= t.last_sent) begin
        if (!cdp)
          fail($sformatf("lane %0d %s: first frame sent again without CHANGING DATA POINTER", lane, tag_text));
        t.hard_rewind = 0;
        t.soft_rewind = 0;
        t.resends++;
      end else if (k == t.last_sent + 1) begin
        if (cdp && !t.soft_rewind)
          fail($sformatf("lane %0d %s: CHANGING DATA POINTER set on an in-order frame", lane, tag_text));
        t.soft_rewind = 0;
      end else begin
        fail($sformatf("lane %0d %s: offset out of order (last frame sent %0d, %0d ACKed%s)", lane, tag_text,
                       t.last_sent, t.delivered, t.hard_rewind ? ", resend due" : ""));
      end
      if (cdp)
        t.cdp_frames++;
      t.last_sent = k;
      if (k + 1 > t.high)
        t.high = k + 1;
      t.last_lane = lane;
      t.frames_sent++;
      if (k == 0 && t.first_start < 0)
        t.first_start = start_cycle;

      s = new();
      s.transfer = t;
      s.index = k;
      s.start_cycle = start_cycle;
      s.end_cycle = cycle;
      if (l.after_nak) begin
        if (t == l.nak_transfer && k == l.nak_index) begin
          l.after_nak = 0;
        end else begin
          s.poisoned = 1;
          t.hard_rewind = 1;
          l.late_frames++;
          if (start_cycle > l.nak_cycle + 8)
            fail($sformatf("lane %0d %s: new frame started %0d cycles after a NAK, before the resend",
                           lane, tag_text, start_cycle - l.nak_cycle));
        end
      end
      if (!s.poisoned && l.fresh_count() >= MAX_UNANSWERED)
        fail($sformatf("lane %0d %s: more than %0d frames sent and not answered", lane, tag_text, MAX_UNANSWERED));
      l.unanswered.push_back(s);
      return s;
    endfunction

    // a frame the link layer threw away (lane down, closed, reset)
    function void frame_lost(bit [31:0] words[$]);
      bit [15:0] ssp_tag = 0;
      if (words.size() < 5)
        return;
      ssp_tag = {words[4][7:0], words[4][15:8]};
      if (by_ssp.exists(int'(ssp_tag)))
        by_ssp[int'(ssp_tag)].soft_rewind = 1;
    endfunction

    // RESPONSES
    function void response(int lane, bit nak);
      ref_lane l = lanes[lane];
      ref_sent s;
      if (l.unanswered.size() == 0) begin
        fail($sformatf("bench: response on lane %0d with nothing outstanding", lane));
        return;
      end
      s = l.unanswered.pop_front();
      if (s.poisoned)
        return;
      if (nak) begin
        l.after_nak = 1;
        l.nak_transfer = s.transfer;
        l.nak_index = s.index;
        l.nak_cycle = cycle;
        s.transfer.hard_rewind = 1;
        foreach (l.unanswered[i]) begin
          l.unanswered[i].poisoned = 1;
          l.unanswered[i].transfer.hard_rewind = 1;
        end
        return;
      end
      if (s.index != s.transfer.delivered) begin
        fail($sformatf("lane %0d: ACK of tag %0d frame %0d accepted, but %0d frames were ACKed before",
                       lane, s.transfer.tag, s.index, s.transfer.delivered));
        return;
      end
      s.transfer.delivered++;
      releasable[s.transfer.tag] += s.transfer.frames[s.index].lines;
    endfunction

    // Remote close, lane failure or reset: every unanswered frame counts as
    // NAKed. Returns the initiator of the oldest one, or -1.
    function int lane_lost(int lane, int moved_to_lane, int parked_port);
      ref_lane l = lanes[lane];
      int oldest = -1;
      foreach (l.unanswered[i]) begin
        ref_transfer t = l.unanswered[i].transfer;
        if (oldest < 0)
          oldest = t.initiator;
        t.hard_rewind = 1;
        if (moved_to_lane >= 0)
          t.required_lane = moved_to_lane;
        if (parked_port >= 0)
          t.required_port = parked_port;
      end
      l.unanswered.delete();
      l.after_nak = 0;
      if (parked_port >= 0)
        foreach (transfers[i])
          if (transfers[i].required_lane == lane) begin
            transfers[i].required_lane = -1;
            transfers[i].required_port = parked_port;
          end
      foreach (transfers[i])
        if (transfers[i].last_lane == lane && !transfers[i].ended && !transfers[i].dead &&
            transfers[i].delivered < transfers[i].frame_count())
          transfers[i].soft_rewind = 1;
      return oldest;
    endfunction

    // parked frames go to the first lane of their port that comes up
    function void port_up(int lane);
      int port = port_of_lane(lane, lane_map);
      foreach (transfers[i])
        if (transfers[i].required_port == port) begin
          transfers[i].required_port = -1;
          transfers[i].required_lane = lane;
        end
    endfunction

    // frames unanswered on a lane
    function int unanswered_of(int lane);
      return lanes[lane].unanswered.size();
    endfunction

    // DRAIN
    function int live_count();
      int count = 0;
      foreach (live[t])
        if (live[t] != null)
          count++;
      return count;
    endfunction

    function void drain_check(int credits, int crd_drops);
      if (credits != 8 * num_banks)
        fail($sformatf("buffer manager holds %0d credits at drain, expected %0d", credits, 8 * num_banks));
      foreach (taken[t])
        if (taken[t] != returned[t])
          fail($sformatf("tag %0d: %0d lines taken, %0d returned at drain", t, taken[t], returned[t]));
      foreach (transfers[i]) begin
        ref_transfer t = transfers[i];
        if (t.dead)
          continue;
        if (!t.ended)
          fail($sformatf("tag %0d (SSP TAG %04h) never got crd_tag_done", t.tag, t.ssp_tag));
        if (!t.aborted && t.delivered != t.frame_count())
          fail($sformatf("tag %0d: %0d of %0d frames delivered", t.tag, t.delivered, t.frame_count()));
      end
      for (int n = 0; n < 4; n++)
        if (lanes[n].unanswered.size() != 0)
          fail($sformatf("lane %0d: %0d frames unanswered at drain", n, lanes[n].unanswered.size()));
      if (map_waiting.size() != 0)
        fail($sformatf("bench: %0d LANE_MAP beats never judged", map_waiting.size()));
      if (crd_drops != (drops % 256))
        fail($sformatf("crd_drops is %0d, expected %0d", crd_drops, drops % 256));
    endfunction
  endclass

endpackage
