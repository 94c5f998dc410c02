// Connection and ingress rules of the interface, checked at the pins of the top.
`timescale 1ns/1ps

`ifndef SDP_NUM_BANKS
`define SDP_NUM_BANKS 12
`endif

module rules_tb;

  localparam int NUM_BANKS  = `SDP_NUM_BANKS;
  localparam int NUM_LINES  = 8 * NUM_BANKS;
  localparam int MAX_FRAMES = 32;                 // frames of one tag
  localparam int LQ_CAP     = 6;

  // Cycles that the block needs at its pins to see an input and answer it.
  localparam int END_GRACE   = 3;                 // frames still starting after a remote close or failure
  localparam int WINDOW_TURN = 8;                 // from the response that opens a full window to the next start
  localparam int MOVE_GRACE  = 24;                // from a failure to the last dispatch that can precede the move

  localparam int KIND_DATA   = 0;
  localparam int KIND_OPEN   = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_ABORT  = 3;

  localparam int REG_QUANTUM       = 8'h00;
  localparam int REG_CONNECT_LIMIT = 8'h02;
  localparam int REG_PORT0_ADDR    = 8'h04;
  localparam int REG_INIT_ADDR     = 8'h08;

  localparam logic [23:0] INIT_ADDR_BASE = 24'h3C5A00;
  localparam logic [23:0] PORT_ADDR_BASE = 24'h7E0010;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  logic [127:0]     s_tdata = '0;
  logic [15:0]      s_tkeep = '0;
  logic [7:0]       s_tuser = '0;
  logic             s_tlast = 1'b0;
  logic             s_tvalid = 1'b0;
  wire              s_tready;
  wire              crd_valid;
  wire  [2:0]       crd_lines;
  wire  [5:0]       crd_tag;
  wire              crd_tag_done;
  wire              crd_init;
  wire  [7:0]       crd_drops;
  wire  [3:0][31:0] lane_tdata;
  wire  [3:0]       lane_tvalid;
  wire  [3:0]       lane_tlast;
  logic [3:0]       lane_tready = '1;
  logic [3:0]       lane_ack = '0;
  logic [3:0]       lane_nak = '0;
  logic [3:0]       lane_up = '0;
  wire              lane_reset;
  wire  [3:0]       conn_open;
  wire  [3:0]       conn_close;
  wire  [3:0][2:0]  conn_dest;
  logic [3:0]       conn_opened = '0;
  logic [3:0]       conn_rejected = '0;
  logic [3:0]       conn_closed = '0;
  wire  [7:0]       scan_out;

  sdp_top #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_tdata),
    .s_axis_tkeep   (s_tkeep),
    .s_axis_tuser   (s_tuser),
    .s_axis_tlast   (s_tlast),
    .s_axis_tvalid  (s_tvalid),
    .s_axis_tready  (s_tready),
    .crd_valid      (crd_valid),
    .crd_lines      (crd_lines),
    .crd_tag        (crd_tag),
    .crd_tag_done   (crd_tag_done),
    .crd_init       (crd_init),
    .crd_drops      (crd_drops),
    .lane0_tdata    (lane_tdata[0]),
    .lane0_tvalid   (lane_tvalid[0]),
    .lane0_tlast    (lane_tlast[0]),
    .lane0_tready   (lane_tready[0]),
    .lane0_ack      (lane_ack[0]),
    .lane0_nak      (lane_nak[0]),
    .lane0_up       (lane_up[0]),
    .lane1_tdata    (lane_tdata[1]),
    .lane1_tvalid   (lane_tvalid[1]),
    .lane1_tlast    (lane_tlast[1]),
    .lane1_tready   (lane_tready[1]),
    .lane1_ack      (lane_ack[1]),
    .lane1_nak      (lane_nak[1]),
    .lane1_up       (lane_up[1]),
    .lane2_tdata    (lane_tdata[2]),
    .lane2_tvalid   (lane_tvalid[2]),
    .lane2_tlast    (lane_tlast[2]),
    .lane2_tready   (lane_tready[2]),
    .lane2_ack      (lane_ack[2]),
    .lane2_nak      (lane_nak[2]),
    .lane2_up       (lane_up[2]),
    .lane3_tdata    (lane_tdata[3]),
    .lane3_tvalid   (lane_tvalid[3]),
    .lane3_tlast    (lane_tlast[3]),
    .lane3_tready   (lane_tready[3]),
    .lane3_ack      (lane_ack[3]),
    .lane3_nak      (lane_nak[3]),
    .lane3_up       (lane_up[3]),
    .lane_reset     (lane_reset),
    .conn0_open     (conn_open[0]),
    .conn0_close    (conn_close[0]),
    .conn0_dest     (conn_dest[0]),
    .conn0_opened   (conn_opened[0]),
    .conn0_rejected (conn_rejected[0]),
    .conn0_closed   (conn_closed[0]),
    .conn1_open     (conn_open[1]),
    .conn1_close    (conn_close[1]),
    .conn1_dest     (conn_dest[1]),
    .conn1_opened   (conn_opened[1]),
    .conn1_rejected (conn_rejected[1]),
    .conn1_closed   (conn_closed[1]),
    .conn2_open     (conn_open[2]),
    .conn2_close    (conn_close[2]),
    .conn2_dest     (conn_dest[2]),
    .conn2_opened   (conn_opened[2]),
    .conn2_rejected (conn_rejected[2]),
    .conn2_closed   (conn_closed[2]),
    .conn3_open     (conn_open[3]),
    .conn3_close    (conn_close[3]),
    .conn3_dest     (conn_dest[3]),
    .conn3_opened   (conn_opened[3]),
    .conn3_rejected (conn_rejected[3]),
    .conn3_closed   (conn_closed[3])
  );

  // RULES
  localparam int RULE_EMPTY_CONNECTION = 0;
  localparam int RULE_TAG_DONE         = 1;
  localparam int RULE_IDLE_GAP         = 2;
  localparam int RULE_FRAME_INITIATOR  = 3;
  localparam int RULE_MOVED_FIRST      = 4;
  localparam int RULE_FRAME_BREAK      = 5;
  localparam int RULE_HELD_EMPTY       = 6;
  localparam int RULE_INGRESS_STALL    = 7;
  localparam int RULE_DRAIN            = 8;
  localparam int RULE_FIRST_DWORD      = 9;
  localparam int RULE_NOT_REACHED      = 10;
  localparam int NUM_RULES             = 11;
  localparam int SHOWN_PER_RULE        = 8;

  string rule_name[NUM_RULES] = '{"empty_connection", "tag_done", "idle_gap", "frame_initiator", "moved_first",
                                  "frame_break", "held_empty", "ingress_stall", "drain", "first_dword", "not_reached"};
  int    rule_hits[NUM_RULES];

  // SETTINGS
  int hold_bound;                   // cycles a connection may stay open with nothing on the wire or unanswered
  int first_dword_bound;            // 0: latency from connN_opened to the first dword is reported only
  int random_cycles;
  int random_initiators;
  int random_rounds;
  int drain_limit;
  bit trace;
  int unsigned random_seed;
  int unsigned random_state;

  // CASE STATE
  string case_name;
  int    clock_count;
  int    case_base;
  int    cycle;                     // pin cycle of the case, 0 at the first edge after rst_n rises
  bit    check_empty;               // the empty connection rule applies
  int    case_stalls;

  // one-beat run of the open and dispatch cases
  bit    run_watch;
  int    run_start;
  int    run_credits;               // credits the buffer manager must hold over the run
  int    run_gaps;                  // cycles with s_axis_tvalid low
  int    run_slips;                 // cycles with other credits
  int    run_first_stall;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Each case and each random round draws from its own seed, so a subset of the cases runs as in the whole.
  function automatic void reseed(int stream);
    random_state = (random_seed + 32'(stream)) * 32'h9E3779B9;
    if (random_state == 0)
      random_state = 32'h2545F491;
    void'(random_word());
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void fail(int rule, string text);
    rule_hits[rule]++;
    if (rule_hits[rule] <= SHOWN_PER_RULE)
      $display("%0d: %s: %s", cycle, rule_name[rule], text);
    else if (rule_hits[rule] == SHOWN_PER_RULE + 1)
      $display("%0d: %s: further hits not shown", cycle, rule_name[rule]);
  endfunction

  // PLANTED FAULTS
  // +plant=RULE bends the bench's own view once, so that the rule must fail.
  string plant;
  bit    plant_done;

  function automatic bit planted(string rule);
    if (plant != rule || plant_done)
      return 0;
    plant_done = 1;
    $display("%0d: %s planted", cycle, rule);
    return 1;
  endfunction

  // TAGS
  bit tag_live[64];
  bit tag_aborted[64];
  int tag_initiator[64];
  int tag_port[64];
  int tag_open_cycle[64];
  int tag_done_cycle[64];
  int frame_staged[64][MAX_FRAMES];  // cycle of the last beat of the frame's DATA packet
  bit frame_started[64][MAX_FRAMES];
  bit frame_acked[64][MAX_FRAMES];

  function automatic void clear_tag(int tag);
    tag_live[tag] = 0;
    tag_aborted[tag] = 0;
    tag_done_cycle[tag] = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_staged[tag][f] = -1;
      frame_started[tag][f] = 0;
      frame_acked[tag][f] = 0;
    end
  endfunction

  function automatic int live_tags();
    int count = 0;
    for (int t = 0; t < 64; t++)
      count += tag_live[t];
    return count;
  endfunction

  // frames of the port taken at the ingress and not yet acknowledged
  function automatic int port_unacked(int port);
    int count = 0;
    for (int t = 0; t < 64; t++)
      if (tag_live[t] && tag_port[t] == port)
        for (int f = 0; f < MAX_FRAMES; f++)
          count += (frame_staged[t][f] >= 0 && !frame_acked[t][f]);
    return count;
  endfunction

  // BUFFER MANAGER
  typedef struct {
    int kind;
    int tag;
    int bytes;                      // DATA payload or TAG_OPEN length
    int initiator;
    int port;
    int frame;                      // DATA frame index, -1 for a packet the block must drop
    int address;
    int value;
    int not_before;
  } packet_t;

  packet_t bm_queue[$];
  packet_t bm_packet;
  bit      bm_busy;
  int      bm_beat;
  int      bm_credits;
  bit      bm_started;
  int      next_frame[64];

  function automatic int packet_beats(packet_t p);
    return p.kind == KIND_DATA ? (p.bytes + 15) / 16 : 1;
  endfunction

  function automatic int packet_credits(packet_t p);
    return p.kind == KIND_DATA ? (p.bytes + 255) / 256 : 0;
  endfunction

  function automatic logic [127:0] beat_data(packet_t p, int beat);
    logic [127:0] data = '0;
    if (p.kind == KIND_DATA) begin
      for (int k = 0; k < 4; k++)
        data[32*k +: 32] = {8'(p.tag), 8'(p.frame), 8'(beat), 8'(k)};
    end else if (p.kind == KIND_OPEN) begin
      data[23:0]  = 24'(p.bytes);
      data[26:24] = 3'(p.initiator);
      data[27]    = p.port[0];
      data[79:64] = 16'(p.tag);
      data[95:80] = 16'(16'h7000 + p.tag);
    end else if (p.kind == KIND_CONFIG) begin
      data[7:0]   = 8'(p.address);
      data[63:32] = 32'(p.value);
    end
    return data;
  endfunction

  function automatic logic [15:0] beat_keep(packet_t p, int beat);
    int rest;
    if (p.kind != KIND_DATA || beat < packet_beats(p) - 1)
      return 16'hFFFF;
    rest = p.bytes - 16 * beat;
    return rest == 16 ? 16'hFFFF : 16'((1 << rest) - 1);
  endfunction

  function automatic void send_open(int tag, int bytes, int initiator, int port, int not_before = 0);
    packet_t p = '{KIND_OPEN, tag, bytes, initiator, port, 0, 0, 0, not_before};
    bm_queue.push_back(p);
    next_frame[tag] = 0;
  endfunction

  function automatic void send_data(int tag, int bytes, int not_before = 0);
    packet_t p = '{KIND_DATA, tag, bytes, 0, 0, next_frame[tag], 0, 0, not_before};
    bm_queue.push_back(p);
    next_frame[tag]++;
  endfunction

  // every DATA packet of a transfer
  function automatic void send_transfer(int tag, int bytes, int initiator, int port, int not_before = 0);
    send_open(tag, bytes, initiator, port, not_before);
    for (int left = bytes; left > 0; left -= 1024)
      send_data(tag, left > 1024 ? 1024 : left, not_before);
  endfunction

  function automatic void send_stray_data(int tag, int bytes, int not_before = 0);
    packet_t p = '{KIND_DATA, tag, bytes, 0, 0, -1, 0, 0, not_before};
    bm_queue.push_back(p);
  endfunction

  function automatic void send_config(int address, int value, int not_before = 0);
    packet_t p = '{KIND_CONFIG, 0, 0, 0, 0, 0, address, value, not_before};
    bm_queue.push_back(p);
  endfunction

  function automatic void send_abort(int tag, int not_before = 0);
    packet_t p = '{KIND_ABORT, tag, 0, 0, 0, 0, 0, 0, not_before};
    bm_queue.push_back(p);
  endfunction

  function automatic void send_addresses();
    for (int i = 0; i < 8; i++)
      send_config(REG_INIT_ADDR + i, int'(INIT_ADDR_BASE) + i);
    for (int p = 0; p < 2; p++)
      send_config(REG_PORT0_ADDR + p, int'(PORT_ADDR_BASE) + p);
  endfunction

  function automatic void beat_taken();
    packet_t p = bm_packet;
    bit      last = bm_beat == packet_beats(p) - 1;
    if (trace && bm_beat == 0)
      $display("%0d: packet type %0d tag %0d", cycle, p.kind, p.tag);
    if (!last)
      return;
    if (p.kind == KIND_OPEN) begin
      clear_tag(p.tag);
      tag_live[p.tag] = 1;
      tag_initiator[p.tag] = p.initiator;
      tag_port[p.tag] = p.port;
      tag_open_cycle[p.tag] = cycle;
    end else if (p.kind == KIND_DATA && p.frame >= 0) begin
      frame_staged[p.tag][p.frame] = cycle;
    end else if (p.kind == KIND_ABORT) begin
      tag_aborted[p.tag] = 1;
    end
  endfunction

  // beats at this edge, then the beat of the next cycle
  task automatic bm_tick();
    if (s_tvalid && !s_tready && bm_started) begin
      case_stalls++;
      fail(RULE_INGRESS_STALL, $sformatf("s_axis_tready low with a beat waiting (packet type %0d tag %0d, beat %0d) and %0d credits held",
                                         bm_packet.kind, bm_packet.tag, bm_beat, bm_credits));
    end
    if (s_tvalid && s_tready) begin
      beat_taken();
      bm_beat++;
      if (bm_beat == packet_beats(bm_packet))
        bm_busy = 0;
    end

    if (bm_started && !bm_busy && bm_queue.size() > 0 && cycle + 1 >= bm_queue[0].not_before
        && bm_credits >= packet_credits(bm_queue[0])) begin
      bm_packet = bm_queue.pop_front();
      bm_busy = 1;
      bm_beat = 0;
      bm_credits -= packet_credits(bm_packet);
    end

    s_tvalid <= bm_busy;
    s_tlast  <= bm_busy && bm_beat == packet_beats(bm_packet) - 1;
    s_tdata  <= bm_busy ? beat_data(bm_packet, bm_beat) : '0;
    s_tkeep  <= bm_busy ? beat_keep(bm_packet, bm_beat) : '0;
    s_tuser  <= bm_busy ? {2'(bm_packet.kind), 6'(bm_packet.tag)} : '0;
  endtask

  task automatic credit_tick();
    if (crd_init) begin
      bm_credits = NUM_LINES;
      bm_started = 1;
    end
    if (crd_valid) begin
      if (!(crd_lines != 0 && planted("drain")))
        bm_credits += int'(crd_lines);
      if (crd_tag_done) begin
        tag_live[crd_tag] = 0;
        tag_done_cycle[crd_tag] = cycle;
        if (trace)
          $display("%0d: tag %0d done", cycle, crd_tag);
      end
    end
  endtask

  // LINK LAYERS AND PORT LAYER
  localparam int CONN_IDLE    = 0;
  localparam int CONN_ASKED   = 1;
  localparam int CONN_OPEN    = 2;
  localparam int CONN_CLOSING = 3;

  typedef struct {
    int tag;
    int frame;
    int due;
  } sent_t;

  // link layer
  bit    up_set[4];                 // laneN_up wanted by the case
  bit    up_seen[4];
  int    down_cycle[4];
  bit    hold_responses[4];
  int    ack_low;
  int    ack_high;
  sent_t unanswered[4][$];
  int    window_full_cycle[4];

  // port layer
  int    conn_state[4];
  int    conn_initiator[4];
  int    conn_asked_cycle[4];
  int    conn_opened_cycle[4];
  int    conn_end_cycle[4];
  int    conn_epoch[4];
  int    conn_dwords[4];
  int    answer_cycle[4];
  bit    answer_reject[4];
  int    closed_cycle[4];
  int    open_delays[4][$];         // scripted answer delays, then 1 to 12 at random
  bit    hold_answer[4];            // a request waits until the case sets its answer cycle
  int    reject_percent;
  int    remote_close_per_mille;

  // frames on the wire
  bit    in_frame[4];
  int    frame_dword[4];
  int    frame_start[4];
  int    frame_tag[4];
  int    frame_index[4];
  int    last_end_epoch[4];
  int    gap_cycles[4];
  bit    gap_found[4];
  int    gap_start[4];
  int    held_cycles[4];
  bit    held_reported[4];

  // latency from connN_opened to the first dword
  int    opened_count;
  int    first_count;
  int    first_worst;
  longint first_sum;

  // frames moved from a failed lane, one record per port
  bit    move_active[2];
  int    move_cycle[2];
  int    move_from[2];
  int    move_to[2];
  int    move_tags[2][$];
  int    move_frames[2][$];
  int    moves_judged;
  int    moves_dropped;

  function automatic int lane_port(int n);
    return n >> 1;
  endfunction

  function automatic int partner(int n);
    return n ^ 1;
  endfunction

  function automatic void end_connection(int n);
    if (conn_state[n] == CONN_OPEN && conn_dwords[n] == 0)
      $display("%0d: lane %0d initiator %0d opened at %0d, ended with no dword", cycle, n, conn_initiator[n],
               conn_opened_cycle[n]);
    if (held_reported[n])
      $display("%0d: lane %0d connection held empty for %0d cycles", cycle, n, held_cycles[n]);
    conn_state[n] = CONN_IDLE;
    conn_end_cycle[n] = cycle;
    unanswered[n].delete();
    held_cycles[n] = 0;
    held_reported[n] = 0;
    gap_cycles[n] = 0;
    gap_found[n] = 0;
  endfunction

  function automatic void start_move(int n);
    int port = lane_port(n);
    if (move_active[port]) begin
      moves_dropped++;
      move_active[port] = 0;
    end
    move_tags[port].delete();
    move_frames[port].delete();
    for (int i = 0; i < unanswered[n].size(); i++) begin
      move_tags[port].push_back(unanswered[n][i].tag);
      move_frames[port].push_back(unanswered[n][i].frame);
    end
    if (in_frame[n] && frame_dword[n] >= 6) begin
      move_tags[port].push_back(frame_tag[n]);
      move_frames[port].push_back(frame_index[n]);
    end
    if (move_tags[port].size() == 0)
      return;
    move_active[port] = 1;
    move_cycle[port] = cycle;
    move_from[port] = n;
    move_to[port] = up_seen[partner(n)] ? partner(n) : -1;
    if (trace)
      $display("%0d: lane %0d failed with %0d frames, to lane %0d", cycle, n, move_tags[port].size(), move_to[port]);
  endfunction

  function automatic bit moved(int port, int tag, int frame);
    if (!move_active[port])
      return 0;
    for (int i = 0; i < move_tags[port].size(); i++)
      if (move_tags[port][i] == tag && move_frames[port][i] == frame)
        return 1;
    return 0;
  endfunction

  // moved frames first, then frames dispatched after the move
  function automatic void check_moved(int n, int tag, int frame);
    int port = lane_port(n);
    if (!move_active[port] || move_to[port] != n)
      return;
    for (int i = 0; i < move_tags[port].size(); i++) begin
      if (move_tags[port][i] == tag && move_frames[port][i] == frame) begin
        move_tags[port].delete(i);
        move_frames[port].delete(i);
        if (move_tags[port].size() == 0) begin
          move_active[port] = 0;
          moves_judged++;
        end
        return;
      end
    end
    if (frame_staged[tag][frame] >= move_cycle[port] + MOVE_GRACE)
      fail(RULE_MOVED_FIRST, $sformatf("lane %0d starts tag %0d frame %0d (initiator %0d, staged at %0d) before %0d frames moved from lane %0d at %0d, the first tag %0d frame %0d",
                                       n, tag, frame, tag_initiator[tag], frame_staged[tag][frame], move_tags[port].size(),
                                       move_from[port], move_cycle[port], move_tags[port][0], move_frames[port][0]));
  endfunction

  function automatic bit bound_to(int n, int tag);
    for (int i = 0; i < unanswered[n].size(); i++)
      if (unanswered[n][i].tag == tag)
        return 1;
    return in_frame[n] && frame_tag[n] == tag;
  endfunction

  function automatic void check_empty_connection(int n);
    int port = lane_port(n);
    if (!check_empty || conn_dwords[n] != 0 || port_unacked(port) >= LQ_CAP)
      return;
    for (int t = 0; t < 64; t++) begin
      if (!tag_live[t] || tag_aborted[t] || tag_port[t] != port || tag_initiator[t] != conn_initiator[n])
        continue;
      if (bound_to(partner(n), t))
        continue;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        if (frame_staged[t][f] >= 0 && frame_staged[t][f] < conn_asked_cycle[n] && !frame_started[t][f]) begin
          fail(RULE_EMPTY_CONNECTION, $sformatf("lane %0d closes its connection to initiator %0d (opened at %0d) with no dword sent, tag %0d frame %0d staged since %0d",
                                                n, conn_initiator[n], conn_opened_cycle[n], t, f, frame_staged[t][f]));
          return;
        end
      end
    end
  endfunction

  function automatic void first_dword(int n);
    int latency = cycle - conn_opened_cycle[n];
    first_count++;
    first_sum += latency;
    if (latency > first_worst)
      first_worst = latency;
    $display("%0d: lane %0d initiator %0d opened at %0d, first dword after %0d cycles", cycle, n, conn_initiator[n],
             conn_opened_cycle[n], latency);
    if (first_dword_bound > 0 && latency > first_dword_bound)
      fail(RULE_FIRST_DWORD, $sformatf("lane %0d first dword %0d cycles after connN_opened, bound %0d", n, latency,
                                       first_dword_bound));
  endfunction

  function automatic void frame_header(int n, logic [31:0] header[6]);
    logic [23:0] dest   = {header[0][15:8], header[0][23:16], header[0][31:24]} ^ 24'(planted("frame_initiator"));
    logic [23:0] source = {header[1][15:8], header[1][23:16], header[1][31:24]};
    logic [31:0] offset = {header[5][7:0], header[5][15:8], header[5][23:16], header[5][31:24]};
    int          tag    = int'({header[4][7:0], header[4][15:8]});
    int          frame  = int'(offset / 1024);
    if (tag > 63 || frame >= MAX_FRAMES) begin
      fail(RULE_FRAME_INITIATOR, $sformatf("lane %0d frame with SSP TAG %0d offset %0d, not one of the bench", n, tag, offset));
      return;
    end
    if (moved(lane_port(n), tag, frame) && move_to[lane_port(n)] == n && planted("moved_first"))
      tag = 63;
    frame_tag[n] = tag;
    frame_index[n] = frame;
    if (trace)
      $display("%0d: lane %0d starts tag %0d frame %0d", frame_start[n], n, tag, frame);
    frame_started[tag][frame] = 1;
    if (gap_found[n])
      fail(RULE_IDLE_GAP, $sformatf("lane %0d idle for %0d cycles from %0d with laneN_tready high between frames of its connection to initiator %0d, before tag %0d frame %0d (staged at %0d%s)",
                                    n, gap_cycles[n], gap_start[n], conn_initiator[n], tag, frame, frame_staged[tag][frame],
                                    moved(lane_port(n), tag, frame) && move_to[lane_port(n)] == n
                                      ? $sformatf(", moved from lane %0d at %0d", move_from[lane_port(n)], move_cycle[lane_port(n)]) : ""));
    gap_found[n] = 0;
    gap_cycles[n] = 0;
    if (conn_state[n] == CONN_OPEN && dest != INIT_ADDR_BASE + 24'(conn_initiator[n]))
      fail(RULE_FRAME_INITIATOR, $sformatf("lane %0d connected to initiator %0d sends tag %0d frame %0d addressed to %06h",
                                           n, conn_initiator[n], tag, frame, dest));
    if (source != PORT_ADDR_BASE + 24'(lane_port(n)))
      fail(RULE_FRAME_INITIATOR, $sformatf("lane %0d sends tag %0d frame %0d from %06h", n, tag, frame, source));
    check_moved(n, tag, frame);
  endfunction

  logic [31:0] header_words[4][6];

  // pins of lane n in this cycle
  task automatic lane_tick(int n);
    bit tvalid = lane_tvalid[n] && !(in_frame[n] && frame_dword[n] == 100 && planted("frame_break"));
    bit transfer = tvalid && lane_tready[n];
    bit open = conn_state[n] == CONN_OPEN;

    // laneN_up
    if (!lane_up[n] && up_seen[n]) begin
      if (trace)
        $display("%0d: lane %0d down", cycle, n);
      up_seen[n] = 0;
      down_cycle[n] = cycle;
      start_move(n);
      end_connection(n);
      in_frame[n] = 0;
    end
    if (lane_up[n] && !up_seen[n]) begin
      if (trace)
        $display("%0d: lane %0d up", cycle, n);
      up_seen[n] = 1;
      if (move_active[lane_port(n)] && move_to[lane_port(n)] < 0)
        move_to[lane_port(n)] = n;
    end

    // port layer answers on the pins
    if (conn_opened[n] && conn_state[n] == CONN_ASKED) begin
      conn_state[n] = CONN_OPEN;
      conn_opened_cycle[n] = cycle;
      conn_epoch[n]++;
      conn_dwords[n] = 0;
      opened_count++;
      held_cycles[n] = 0;
      held_reported[n] = 0;
      if (trace)
        $display("%0d: lane %0d opened to initiator %0d", cycle, n, conn_initiator[n]);
    end
    if (conn_rejected[n] && conn_state[n] == CONN_ASKED)
      conn_state[n] = CONN_IDLE;
    if (conn_closed[n] && conn_state[n] == CONN_OPEN) begin
      if (trace)
        $display("%0d: lane %0d remote close", cycle, n);
      end_connection(n);
    end
    if (conn_closed[n] && conn_state[n] == CONN_CLOSING)
      end_connection(n);

    // requests of the block
    if (conn_open[n] && up_seen[n] && cycle > down_cycle[n] + 2) begin
      conn_state[n] = CONN_ASKED;
      conn_initiator[n] = int'(conn_dest[n]);
      conn_asked_cycle[n] = cycle;
      answer_cycle[n] = cycle + (open_delays[n].size() > 0 ? open_delays[n].pop_front() : random_range(1, 12));
      answer_reject[n] = random_range(0, 99) < reject_percent;
      if (hold_answer[n])
        answer_cycle[n] = -1;
      if (trace)
        $display("%0d: lane %0d opens to initiator %0d", cycle, n, conn_initiator[n]);
    end
    if (conn_close[n] && conn_state[n] == CONN_OPEN) begin
      if (trace)
        $display("%0d: lane %0d closes after %0d dwords", cycle, n, conn_dwords[n]);
      if (conn_dwords[n] == 0)
        $display("%0d: lane %0d initiator %0d opened at %0d, closed with no dword", cycle, n, conn_initiator[n],
                 conn_opened_cycle[n]);
      check_empty_connection(n);
      conn_state[n] = CONN_CLOSING;
      closed_cycle[n] = cycle + random_range(1, 3);
    end

    // dwords
    if (in_frame[n] && !tvalid) begin
      if (cycle - conn_end_cycle[n] > END_GRACE)
        fail(RULE_FRAME_BREAK, $sformatf("lane %0d tvalid falls inside tag %0d frame %0d", n, frame_tag[n], frame_index[n]));
      in_frame[n] = 0;
    end
    if (transfer) begin
      if (!in_frame[n]) begin
        in_frame[n] = 1;
        frame_start[n] = cycle;
        frame_dword[n] = 0;
        frame_tag[n] = -1;
        if (!open && cycle - conn_end_cycle[n] > END_GRACE)
          fail(RULE_FRAME_INITIATOR, $sformatf("lane %0d starts a frame outside a connection", n));
        if (open && conn_dwords[n] == 0)
          first_dword(n);
        gap_found[n] = open && last_end_epoch[n] == conn_epoch[n] && gap_cycles[n] > 0;
        if (!gap_found[n])
          gap_cycles[n] = 0;
      end
      if (open)
        conn_dwords[n]++;
      if (frame_dword[n] < 6)
        header_words[n][frame_dword[n]] = lane_tdata[n];
      frame_dword[n]++;
      if (frame_dword[n] == 6)
        frame_header(n, header_words[n]);
      if (lane_tlast[n]) begin
        in_frame[n] = 0;
        if (open && frame_tag[n] >= 0) begin
          sent_t entry;
          entry.tag = frame_tag[n];
          entry.frame = frame_index[n];
          entry.due = cycle + random_range(ack_low, ack_high);
          if (unanswered[n].size() > 0 && entry.due <= unanswered[n][$].due)
            entry.due = unanswered[n][$].due + 1;
          unanswered[n].push_back(entry);
          last_end_epoch[n] = conn_epoch[n];
        end
      end
    end else if (!in_frame[n] && open && lane_tready[n] && last_end_epoch[n] == conn_epoch[n]) begin
      if (cycle - window_full_cycle[n] > WINDOW_TURN) begin
        if (gap_cycles[n] == 0)
          gap_start[n] = cycle;
        gap_cycles[n]++;
      end
    end
    if (unanswered[n].size() >= 4)
      window_full_cycle[n] = cycle;

    // open with nothing on the wire and nothing unanswered
    if (open && !tvalid && unanswered[n].size() == 0) begin
      held_cycles[n]++;
      if (held_cycles[n] > hold_bound && !held_reported[n]) begin
        held_reported[n] = 1;
        fail(RULE_HELD_EMPTY, $sformatf("lane %0d holds its connection to initiator %0d (opened at %0d) for %0d cycles with nothing on the wire and nothing unanswered",
                                        n, conn_initiator[n], conn_opened_cycle[n], held_cycles[n]));
      end
    end else begin
      if (held_reported[n])
        $display("%0d: lane %0d connection held empty for %0d cycles", cycle, n, held_cycles[n]);
      held_cycles[n] = 0;
      held_reported[n] = 0;
    end
  endtask

  // inputs of lane n for the next cycle
  task automatic lane_drive(int n);
    bit ack = 0;
    if (up_seen[n] && !hold_responses[n] && unanswered[n].size() > 0 && unanswered[n][0].due <= cycle) begin
      sent_t entry = unanswered[n].pop_front();
      frame_acked[entry.tag][entry.frame] = 1;
      ack = 1;
    end
    lane_ack[n]      <= ack;
    lane_nak[n]      <= 1'b0;
    lane_up[n]       <= up_set[n];
    conn_opened[n]   <= conn_state[n] == CONN_ASKED && answer_cycle[n] == cycle + 1 && !answer_reject[n];
    conn_rejected[n] <= conn_state[n] == CONN_ASKED && answer_cycle[n] == cycle + 1 && answer_reject[n];
    conn_closed[n]   <= (conn_state[n] == CONN_CLOSING && closed_cycle[n] == cycle + 1)
                     || (conn_state[n] == CONN_OPEN && up_set[n] && cycle > conn_opened_cycle[n]
                         && random_range(0, 999) < remote_close_per_mille);
  endtask

  // pins of the run at this edge
  task automatic run_tick();
    if (!run_watch || cycle < run_start)
      return;
    run_gaps += !s_tvalid;
    run_slips += bm_credits != run_credits;
    if (s_tvalid && !s_tready && run_first_stall < 0)
      run_first_stall = cycle;
  endtask

  // EVERY EDGE
  always @(posedge clk) begin
    cycle = clock_count - case_base;
    clock_count++;
    if (rst_n) begin
      credit_tick();
      for (int n = 0; n < 4; n++)
        lane_tick(n);
      run_tick();
      bm_tick();
      for (int n = 0; n < 4; n++)
        lane_drive(n);
    end
  end

  // CASE CONTROL
  task automatic wait_until(int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // An input set now reaches the pins two cycles on.
  task automatic wait_pins(int target);
    wait_until(target - 2);
  endtask

  task automatic wait_cycles(int count);
    wait_until(cycle + count);
  endtask

  task automatic wait_tag_done(int tag, int limit);
    while (tag_live[tag] && cycle < limit)
      @(negedge clk);
  endtask

  task automatic wait_ingress_idle();
    while (bm_queue.size() > 0 || bm_busy)
      @(negedge clk);
  endtask

  task automatic set_lanes(bit up);
    for (int n = 0; n < 4; n++)
      up_set[n] = up;
  endtask

  // Reset, with every model cleared. Cycle 0 is the first edge after rst_n rises.
  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    s_tvalid <= 1'b0;
    lane_up <= '0;
    lane_ack <= '0;
    lane_nak <= '0;
    lane_tready <= '1;
    conn_opened <= '0;
    conn_rejected <= '0;
    conn_closed <= '0;
    bm_queue.delete();
    bm_busy = 0;
    bm_started = 0;
    bm_credits = 0;
    for (int t = 0; t < 64; t++) begin
      clear_tag(t);
      next_frame[t] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      up_set[n] = 0;
      up_seen[n] = 0;
      down_cycle[n] = -100;
      hold_responses[n] = 0;
      hold_answer[n] = 0;
      unanswered[n].delete();
      window_full_cycle[n] = -100;
      conn_state[n] = CONN_IDLE;
      conn_end_cycle[n] = -100;
      conn_opened_cycle[n] = -100;
      conn_epoch[n] = 0;
      conn_dwords[n] = 0;
      open_delays[n].delete();
      in_frame[n] = 0;
      last_end_epoch[n] = -1;
      gap_cycles[n] = 0;
      gap_found[n] = 0;
      held_cycles[n] = 0;
      held_reported[n] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      move_active[p] = 0;
      move_tags[p].delete();
      move_frames[p].delete();
    end
    ack_low = 60;
    ack_high = 60;
    reject_percent = 0;
    remote_close_per_mille = 0;
    check_empty = 1;
    run_watch = 0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    case_base = clock_count;
    cycle = 0;
  endtask

  // The lanes are used once laneN_up has been seen low and then high.
  task automatic raise_lanes();
    wait_pins(4);
    set_lanes(1);
  endtask

  // Every tag ends and every credit comes back. Lanes are left as the case set them.
  task automatic drain();
    int limit = cycle + drain_limit;
    for (int n = 0; n < 4; n++)
      hold_responses[n] = 0;
    remote_close_per_mille = 0;
    reject_percent = 0;
    wait_ingress_idle();
    while ((live_tags() > 0 || bm_credits != NUM_LINES) && cycle < limit)
      @(negedge clk);
    wait_cycles(20);
    if (live_tags() > 0) begin
      for (int t = 0; t < 64; t++)
        if (tag_live[t])
          fail(RULE_DRAIN, $sformatf("tag %0d (initiator %0d, opened at %0d) has no crd_tag_done after the drain",
                                     t, tag_initiator[t], tag_open_cycle[t]));
    end else if (bm_credits != NUM_LINES) begin
      fail(RULE_DRAIN, $sformatf("the buffer manager holds %0d credits after the drain, not %0d", bm_credits, NUM_LINES));
    end
  endtask

  // CASES
  // CONNECT_LIMIT of one cycle
  task automatic case_limit_one();
    int tag_bound = 4000;
    raise_lanes();
    send_addresses();
    send_config(REG_CONNECT_LIMIT, 1);
    send_transfer(3, 2048, 1, 0);
    wait_ingress_idle();
    wait_tag_done(3, tag_open_cycle[3] + tag_bound);
    if (tag_live[3])
      fail(RULE_TAG_DONE, $sformatf("tag 3 has no crd_tag_done %0d cycles after its TAG_OPEN at %0d", tag_bound,
                                    tag_open_cycle[3]));
    else
      $display("%0d: tag 3 done %0d cycles after its TAG_OPEN", cycle, tag_done_cycle[3] - tag_open_cycle[3]);
    send_config(REG_CONNECT_LIMIT, 0);
    drain();
  endtask

  // Lane 0 fails with a frame of initiator 6 unanswered, while lane 1 sends for initiator 0.
  task automatic case_lane_failure();
    send_addresses();
    wait_pins(4);
    up_set[0] = 1;
    up_set[2] = 1;
    up_set[3] = 1;
    hold_responses[0] = 1;
    open_delays[0].push_back(12);
    open_delays[1].push_back(5);
    open_delays[1].push_back(3);
    open_delays[1].push_back(1);
    send_transfer(40, 188, 6, 0, 50);
    send_transfer(20, 3104, 0, 0, 204);

    // Lane 1 comes up once lane 0 has taken tag 40.
    wait_pins(120);
    up_set[1] = 1;
    wait_pins(720);
    up_set[0] = 0;
    send_transfer(21, 32, 0, 0, 720);
    send_transfer(60, 1024, 0, 0, 1346);
    wait_until(3000);
    drain();
  endtask

  // Random traffic on both ports with lane failures, remote closes and rejections, in rounds from reset.
  task automatic case_lane_failure_random();
    for (int round = 0; round < random_rounds; round++) begin
      if (round > 0)
        reset_block();
      reseed(100 + round);
      $display("round %0d of %0d", round + 1, random_rounds);
      random_round();
    end
  endtask

  task automatic random_round();
    int next_failure;
    int up_again[4];
    moves_judged = 0;
    moves_dropped = 0;
    check_empty = 0;
    raise_lanes();
    send_addresses();
    ack_low = 40;
    ack_high = 200;
    reject_percent = 5;
    remote_close_per_mille = 1;
    next_failure = random_range(200, 600);
    for (int n = 0; n < 4; n++)
      up_again[n] = 0;
    while (cycle < random_cycles) begin
      // failures
      for (int n = 0; n < 4; n++)
        if (!up_set[n] && cycle >= up_again[n])
          up_set[n] = 1;
      if (cycle >= next_failure) begin
        int n = random_range(0, 3);
        if (up_set[n]) begin
          up_set[n] = 0;
          up_again[n] = cycle + (random_range(0, 3) == 0 ? 1 : random_range(2, 200));
        end
        next_failure = cycle + random_range(150, 700);
      end

      // tags
      if (bm_queue.size() < 4) begin
        int tag = random_range(0, 31);
        bit queued = 0;
        foreach (bm_queue[i])
          queued |= bm_queue[i].tag == tag;
        if (!tag_live[tag] && !queued && !(bm_busy && bm_packet.tag == tag)) begin
          int bytes = random_range(0, 3) == 0 ? 4 * random_range(1, 256)
                                              : 1024 * random_range(1, 4) + 4 * random_range(0, 255);
          send_transfer(tag, bytes, random_range(0, random_initiators - 1), random_range(0, 1));
        end
      end
      @(negedge clk);
    end
    set_lanes(1);
    drain();
    $display("%0d: %0d moves of unanswered frames judged, %0d cut by a later failure", cycle, moves_judged, moves_dropped);
  endtask

  // Lane 0 holds its port's twelve frames when a tag of a third initiator arrives.
  task automatic case_port_cap();
    int release_at;
    raise_lanes();
    send_addresses();
    hold_responses[0] = 1;
    hold_responses[1] = 1;
    send_open(1, 6144, 0, 0);
    send_open(2, 6144, 1, 0);
    for (int f = 0; f < 6; f++) begin
      send_data(1, 1024);
      send_data(2, 1024);
    end
    while (unanswered[1].size() < 4 && cycle < 3000)
      @(negedge clk);
    $display("%0d: lanes 0 and 1 hold %0d and %0d unanswered frames", cycle, unanswered[0].size(), unanswered[1].size());
    wait_cycles(600);
    up_set[1] = 0;
    wait_cycles(30);
    up_set[1] = 1;
    open_delays[1].push_back(1);
    wait_cycles(300);
    send_transfer(3, 1024, 2, 0);
    release_at = cycle + 900;
    wait_until(release_at);
    drain();
  endtask

  // TAG_ABORT of sixteen tags with staged data, then CONFIG beats
  task automatic case_abort_stall();
    int stalls;
    send_addresses();
    for (int t = 0; t < 16; t++)
      send_transfer(t, 1024, t % 8, t % 2);
    wait_ingress_idle();
    wait_cycles(20);
    stalls = case_stalls;
    for (int t = 0; t < 16; t++)
      send_abort(t);
    for (int i = 0; i < 3; i++)
      send_config(REG_QUANTUM, 4096);
    wait_ingress_idle();
    $display("%0d: %0d cycles with a beat waiting over the aborts and CONFIG beats", cycle, case_stalls - stalls);
    drain();
  endtask

  // TAG_OPEN and TAG_ABORT of empty tags, then TAG_OPEN beats
  task automatic case_open_stall();
    int stalls;
    raise_lanes();
    send_addresses();
    wait_ingress_idle();
    wait_cycles(20);
    stalls = case_stalls;
    for (int t = 20; t < 28; t++) begin
      send_open(t, 1024, t % 8, t % 2);
      send_abort(t);
    end
    for (int t = 28; t < 40; t++)
      send_open(t, 1024, t % 8, t % 2);
    wait_ingress_idle();
    $display("%0d: %0d cycles with a beat waiting over the open and abort pairs and the TAG_OPEN beats", cycle,
             case_stalls - stalls);
    for (int t = 28; t < 40; t++)
      send_data(t, 1024);
    drain();
  endtask

  // A DATA packet of 65 beats for a tag that is not open, then more beats
  task automatic case_drop_stall();
    int stalls;
    raise_lanes();
    send_addresses();
    wait_ingress_idle();
    wait_cycles(20);
    stalls = case_stalls;
    send_stray_data(50, 1028);
    send_transfer(51, 1024, 0, 0);
    send_config(REG_QUANTUM, 4096);
    send_config(REG_QUANTUM, 4096);
    wait_ingress_idle();
    $display("%0d: %0d cycles with a beat waiting over the dropped packet and the beats behind it", cycle,
             case_stalls - stalls);
    drain();
  endtask

  function automatic string from_c0(int at, int c0);
    return at >= c0 ? $sformatf("c0+%0d", at - c0) : $sformatf("c0-%0d", c0 - at);
  endfunction

  // Four lanes get connN_opened at c0 + 1 while one-beat packets arrive back
  // to back from c0, behind a DATA packet that ends at c0 - 1.
  task automatic case_open_dispatch(bit every_free);
    int    asked_limit;
    int    c0;
    int    run_tags[$];
    int    stalls;
    string missed;

    // tags 0 to 3, with every answer held
    raise_lanes();
    send_addresses();
    for (int n = 0; n < 4; n++)
      hold_answer[n] = 1;
    for (int t = 0; t < 4; t++)
      send_transfer(t, 3072, t, t / 2);
    wait_ingress_idle();
    asked_limit = cycle + 2000;
    while (cycle < asked_limit && !(conn_state[0] == CONN_ASKED && conn_state[1] == CONN_ASKED
                                    && conn_state[2] == CONN_ASKED && conn_state[3] == CONN_ASKED))
      @(negedge clk);
    for (int n = 0; n < 4; n++)
      hold_answer[n] = 0;
    missed = "";
    for (int n = 0; n < 4; n++)
      if (conn_state[n] != CONN_ASKED)
        missed = {missed, $sformatf(", no connN_open on lane %0d", n)};
    if (bm_credits != NUM_LINES - 48)
      missed = {missed, $sformatf(", %0d credits before tag 4, not %0d", bm_credits, NUM_LINES - 48)};
    if (missed != "") begin
      fail(RULE_NOT_REACHED, {"case not reached", missed});
      drain();
      return;
    end
    for (int n = 0; n < 4; n++)
      $display("%0d: lane %0d asked at %0d for initiator %0d", cycle, n, conn_asked_cycle[n], conn_initiator[n]);

    // tag 4, then the run from c0
    c0 = cycle + 80;
    send_open(4, 1024, 4, 0, c0 - 65);
    send_data(4, 1024, c0 - 65);

    // Tag 4 is queued but not yet live in the bench's view.
    for (int t = 0; t < 64; t++)
      if (every_free ? !tag_live[t] && t != 4 : t >= 10 && t <= 41)
        run_tags.push_back(t);
    foreach (run_tags[i])
      send_open(run_tags[i], 1024, i % 8, i % 2, c0);
    foreach (run_tags[i])
      send_abort(run_tags[i], c0);

    // every answer at c0 + 1
    for (int n = 0; n < 4; n++)
      answer_cycle[n] = c0 + 1;
    if (planted("not_reached"))
      answer_cycle[3] = c0 + 2;

    run_start = c0;
    run_credits = NUM_LINES - 52;             // lines of tags 0 to 4
    run_gaps = 0;
    run_slips = 0;
    run_first_stall = -1;
    run_watch = 1;
    wait_until(c0 - 1);
    stalls = case_stalls;
    wait_ingress_idle();
    run_watch = 0;

    // timing as placed
    missed = "";
    if (tag_open_cycle[4] != c0 - 65)
      missed = {missed, $sformatf(", TAG_OPEN of tag 4 at %s", from_c0(tag_open_cycle[4], c0))};
    if (frame_staged[4][0] != c0 - 1)
      missed = {missed, $sformatf(", DATA of tag 4 ends at %s", from_c0(frame_staged[4][0], c0))};
    for (int n = 0; n < 4; n++)
      if (conn_opened_cycle[n] != c0 + 1)
        missed = {missed, $sformatf(", lane %0d opened at %s", n, from_c0(conn_opened_cycle[n], c0))};
    if (run_gaps > 0)
      missed = {missed, $sformatf(", s_axis_tvalid low in %0d cycles of the run", run_gaps)};
    if (run_slips > 0)
      missed = {missed, $sformatf(", credits other than %0d in %0d cycles of the run", run_credits, run_slips)};
    if (missed != "")
      fail(RULE_NOT_REACHED, {"case not reached", missed});
    else
      $display("%0d: placed as stated with c0 at %0d: TAG_OPEN of tag 4 at c0-65, its DATA packet from c0-64 to c0-1, connN_opened on every lane at c0+1, s_axis_tvalid high over the run and %0d credits held",
               cycle, c0, run_credits);
    $display("%0d: %0d cycles with a beat waiting over the %0d TAG_OPEN and TAG_ABORT beats from c0%s", cycle,
             case_stalls - stalls, 2 * run_tags.size(),
             run_first_stall < 0 ? "" : {", the first at ", from_c0(run_first_stall, c0)});
    drain();
  endtask

  function automatic int name_sum(string name);
    int sum = 0;
    for (int i = 0; i < name.len(); i++)
      sum = 31 * sum + int'(name[i]);
    return sum;
  endfunction

  task automatic run_case(string name);
    case_name = name;
    for (int r = 0; r < NUM_RULES; r++)
      rule_hits[r] = 0;
    opened_count = 0;
    first_count = 0;
    first_worst = 0;
    first_sum = 0;
    moves_judged = 0;
    moves_dropped = 0;
    case_stalls = 0;
    $display("CASE %s at %0d banks", name, NUM_BANKS);
    reseed(name_sum(name));
    reset_block();
    case (name)
      "limit_one":           case_limit_one();
      "lane_failure":        case_lane_failure();
      "lane_failure_random": case_lane_failure_random();
      "port_cap":            case_port_cap();
      "abort_stall":         case_abort_stall();
      "open_stall":          case_open_stall();
      "drop_stall":          case_drop_stall();
      "open_dispatch_stall": case_open_dispatch(0);
      "open_all_stall":      case_open_dispatch(1);
      default:               $fatal(1, "no case %s", name);
    endcase
  endtask

  // RUN
  string cases[$];
  int    failed_cases;

  function automatic void split_cases(string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          cases.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string list;
    list = {"limit_one,lane_failure,lane_failure_random,port_cap,abort_stall,open_stall,drop_stall,",
            "open_dispatch_stall,open_all_stall"};
    random_seed = 1;
    hold_bound = 256;
    first_dword_bound = 0;
    random_cycles = 8000;
    random_initiators = 3;
    random_rounds = 8;
    drain_limit = 10000;
    void'($value$plusargs("cases=%s", list));
    void'($value$plusargs("hold_bound=%d", hold_bound));
    void'($value$plusargs("first_dword_bound=%d", first_dword_bound));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    void'($value$plusargs("random_initiators=%d", random_initiators));
    void'($value$plusargs("random_rounds=%d", random_rounds));
    void'($value$plusargs("drain_limit=%d", drain_limit));
    void'($value$plusargs("seed=%d", random_seed));
    trace = $test$plusargs("trace");
    plant = "";
    plant_done = 0;
    void'($value$plusargs("plant=%s", plant));
    split_cases(list);
    failed_cases = 0;

    foreach (cases[c]) begin
      string hits;
      hits = "";
      run_case(cases[c]);
      for (int r = 0; r < NUM_RULES; r++)
        if (rule_hits[r] > 0)
          hits = {hits, $sformatf(" %s %0d", rule_name[r], rule_hits[r])};
      if (first_count > 0)
        $display("first dword after connN_opened: %0d connections, %0d with a dword, worst %0d, mean %0.1f cycles",
                 opened_count, first_count, first_worst, real'(first_sum) / first_count);
      else
        $display("first dword after connN_opened: %0d connections, none with a dword", opened_count);
      if (hits == "") begin
        $display("CASE %s PASS", cases[c]);
      end else begin
        failed_cases++;
        $display("CASE %s FAIL:%s", cases[c], hits);
      end
    end

    if (failed_cases > 0) begin
      $display("RULES FAIL %0d of %0d cases", failed_cases, cases.size());
      $fatal(1, "failing cases");
    end
    $display("RULES PASS %0d cases", cases.size());
    $finish;
  end

endmodule
