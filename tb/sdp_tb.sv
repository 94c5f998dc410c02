`timescale 1ns/1ps

module sdp_tb;
  import sdp_ref_pkg::*;

  // CLOCK
  real  period_ns = 0.889;
  logic clk = 1'b0;
  logic rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic [127:0]    s_tdata;
  logic [15:0]     s_tkeep;
  logic [7:0]      s_tuser;
  logic            s_tlast;
  logic            s_tvalid;
  wire             s_tready;
  wire             crd_valid;
  wire  [2:0]      crd_lines;
  wire  [5:0]      crd_tag;
  wire             crd_tag_done;
  wire             crd_init;
  wire  [7:0]      crd_drops;
  wire  [3:0][31:0] lane_tdata;
  wire  [3:0]      lane_tvalid;
  wire  [3:0]      lane_tlast;
  logic [3:0]      lane_tready;
  logic [3:0]      lane_ack;
  logic [3:0]      lane_nak;
  logic [3:0]      lane_up;
  wire             lane_reset;
  wire  [3:0]      conn_open;
  wire  [3:0]      conn_close;
  wire  [3:0][2:0] conn_dest;
  logic [3:0]      conn_opened;
  logic [3:0]      conn_rejected;
  logic [3:0]      conn_closed;
  wire  [7:0]      scan_out;

  sdp_top dut (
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

  // RUN SETTINGS
  string  test;                     // case being run
  bit     trace;
  int     num_banks;                // must match the default of sdp_top
  int     max_cycles;
  int     cycle;
  bit     timed_out;                // set by the watchdog
  sdp_ref model;

  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // BUFFER MANAGER STATE
  sdp_packet bm_queue[$];
  sdp_packet bm_packet;
  bit        bm_busy;               // bm_packet holds a packet being sent
  sdp_packet reopen[64];            // TAG_OPEN to drive in the cycle after the tag's crd_tag_done
  int        reopen_done_cycle[64];
  int        bm_beat;
  int        bm_credits;
  bit        bm_started;
  int        bm_idle;
  int        bm_gap_percent;
  int        bm_data_sent;
  int        bm_packets_sent;
  int        glue_hits;
  int        glue_misses;
  int        reopen_hits;
  int        reopen_misses;
  bit        config_taken;          // the model judges its LANE_MAP writes in the next cycle
  int        ingress_stalls;
  int        crd_init_cycle;
  int        first_beat_cycle;

  // RESET STATE
  int        reset_low;
  int        since_release;
  bit        crd_init_seen;
  bit        tready_due;
  bit        reset_armed;
  int        reset_hold;
  int        reset_at;              // rst_n falls at this edge
  bit        reset_taken;
  int        resets;
  bit        reset_hit_partial_frame;
  bit        reset_hit_partial_packet;

  // LINK LAYER STATE
  int        tready_percent[4];
  int        ack_min[4];
  int        ack_max[4];
  int        nak_percent;
  bit        nak_armed[4];
  int        last_due[4];
  bit        link_up[4];
  bit        test_down[4];
  bit        follow_reset[4];
  int        retrain[4];
  int        retrain_left[4];
  logic [3:0] up_seen;              // laneN_up as the model last saw it
  int        down_cycle[4];
  bit        seen_low[4];
  bit        usable[4];
  bit [31:0] rx_buffer[4][0:299];
  int        rx_count[4];
  int        rx_start[4];
  int        rx_init[4];
  bit        rx_lost[4];
  bit        rx_reported[4];
  bit        rx_too_long[4];
  bit        presented[4];
  int        rx_port[4];            // port of the lane when the frame's first dword was offered
  bit        stalled[4];
  bit [31:0] stalled_data[4];
  bit        stalled_last[4];
  int        frames_on_lane[4];
  int        acks_sent[4];
  int        naks_sent[4];
  int        naks_with_four;        // NAK of the oldest of four frames sent or being sent
  int        stall_at[4];           // dword count of a frame at which tready falls
  int        stall_length[4];
  int        stall_left[4];

  // PORT LAYER STATE
  localparam int C_IDLE    = 0;
  localparam int C_OPENING = 1;
  localparam int C_OPEN    = 2;
  localparam int C_CLOSING = 3;

  int        conn_state[4];
  bit [1:0]  reach[8];              // ports through which each initiator is reached
  int        wrong_port_opens;
  int        conn_init[4];
  int        conn_answer_at[4];
  bit        conn_reject_next[4];
  int        conn_frames[4];
  int        conn_bytes[4];
  int        conn_opened_cycle[4];
  int        conn_end_cycle[4];
  bit        conn_end_remote[4];
  int        last_reject_cycle[4];
  int        last_reject_dest[4];
  int        expect_dest[4];
  bit        remote_close_req[4];
  bit        remote_cut[4];         // dwords after a remote close, until tvalid falls
  int        answer_delay_max;
  bit        hold_answers;          // opens wait until the run sets conn_answer_at
  bit        hold_closes;           // closes wait until the run sets conn_answer_at
  int        open_seen[4];          // pin cycles of the last connN_open and connN_close
  int        close_seen[4];
  int        opened_pin[4];         // pin cycles of the last answers
  int        rejected_pin[4];
  int        closed_pin[4];
  int        reject_left[8];
  int        opens;
  int        rejects;
  int        closes;
  int        remote_closes;
  int        remote_close_poisoned;
  int        empty_connections;
  int        down_opens;
  int        open_other_after_reject;
  int        open_same_after_reject;
  bit        reject_rule;
  bit        empty_rule;
  bit        failover_rule;
  int        burst_from;
  int        burst_until;
  int        burst_connections;
  int        moved_frames;
  int        parked_frames;
  int        opens_on_lane[4];
  int        tag_pulses[64];        // credit pulses since the count was cleared
  int        tag_pulse_lines[64];
  int        tag_done_at[64];
  int        ack_taken_at[4];       // edge at which the lane's last ACK is sampled

  // CLOSE CHECK
  // A lane that has sent and seen answered every frame of its connection,
  // and has nothing of the connection's initiator left to send, has stopped
  // dispatch, so connN_close is due. The wait allowed is 64 cycles, the
  // rejection back-off: closing needs only the last ACK through its pin flop
  // and a decision made from the block's own state, so a close later than
  // that means the lane keeps an idle connection.
  localparam int CLOSE_WAIT = 64;
  int        close_wait[4];
  int        close_wait_max;
  int        close_checks;

  // OPENING ROTATION CHECK
  int        starve_init;
  int        starve_from;
  bit        starve_open;           // counting the lanes' attempts
  int        starve_attempts[4];
  int        starve_tried[4];
  int        starve_resends;

  // DEFICIT ROUND ROBIN CHECK
  // Every frame of the checked tags is staged before the lane comes up, so
  // the staged set is known at each dispatch and the lane sends in dispatch
  // order.
  bit        drr_on;
  int        drr_quantum;
  int        drr_left[64];          // full frames still to send
  int        drr_deficit[64];
  int        drr_earns;
  int        drr_last;              // tag of the connection's previous frame

  // THROUGHPUT WINDOW
  bit        window;
  int        window_from_packets;
  int        window_to_packets;
  int        window_cycles;
  longint    open_cycles[4];
  longint    payload_dwords[4];
  longint    ideal_cycles[4];
  int        window_frames[4];
  int        window_connections[4];
  longint    head_cycles[4];        // connN_opened to the first dword
  longint    gap_cycles[4];         // between frames of one connection
  longint    tail_cycles[4];        // last dword to connN_close
  int        last_dword_cycle[4];

  // FRAME CYCLES FIGURE
  // Spans run from the first dword of a connection's first frame in the
  // window to the last dword of its last one.
  longint    span_cycles[4];
  longint    span_payload[4];
  int        span_frames[4];
  int        span_first[4];
  int        span_last[4];
  bit        rx_in_window[4];
  string     last_frame_text[4];
  int        idle_from[4];          // first idle cycle after a frame inside a span
  string     idle_state[4];
  int        idle_gaps[4];
  longint    idle_between[4];
  longint    idle_inside[4];
  int        idle_prints;
  int        idle_inject;           // one tready low cycle mid-frame on each lane
  int        idle_injected[4];

  // CREDIT RETURN MONITOR
  task automatic credit_tick();
    if (!rst_n || since_release < 0)
      return;
    if (crd_init) begin
      if (crd_init_seen)
        model.fail("crd_init pulsed twice after one reset");
      else if (since_release > 8)
        model.fail($sformatf("crd_init %0d cycles after rst_n rose, at most 8 allowed", since_release));
      crd_init_seen = 1;
      crd_init_cycle = cycle;
      bm_credits = 8 * num_banks;
      bm_started = 1;
    end
    if (!crd_init_seen && since_release > 8 && since_release < 12)
      model.fail("no crd_init within 8 cycles of rst_n rising");
    if (crd_valid) begin
      if (!crd_init_seen)
        model.fail("crd_valid before crd_init");
      if (trace)
        $display("%0d: credit tag %0d lines %0d%s", cycle, crd_tag, crd_lines, crd_tag_done ? " done" : "");
      model.credit(int'(crd_tag), int'(crd_lines), crd_tag_done);
      bm_credits += int'(crd_lines);
      if (bm_credits > 8 * num_banks)
        model.fail($sformatf("buffer manager holds %0d credits, more than %0d", bm_credits, 8 * num_banks));
      tag_pulses[crd_tag]++;
      tag_pulse_lines[crd_tag] = int'(crd_lines);
      if (crd_tag_done)
        tag_done_at[crd_tag] = cycle;
      if (crd_tag_done && reopen[crd_tag] != null) begin
        bm_queue.push_front(reopen[crd_tag]);
        reopen[crd_tag] = null;
        reopen_done_cycle[crd_tag] = cycle;
      end
    end
  endtask

  // BUFFER MANAGER
  task automatic drive_idle();
    s_tvalid <= 1'b0;
    s_tlast  <= 1'b0;
  endtask

  task automatic bm_tick();
    sdp_packet p;
    bit        was_held;
    if (!rst_n) begin
      bm_packet = null;
      bm_busy = 0;
      bm_started = 0;
      bm_credits = 0;
      drive_idle();
      return;
    end

    // beat taken at this edge
    was_held = s_tvalid && !s_tready;
    if (s_tvalid && !s_tready && bm_started)
      ingress_stalls++;
    if (s_tvalid && s_tready) begin
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      model.beat_taken(bm_packet, bm_beat);
      config_taken = bm_packet.kind == TYPE_CONFIG;
      if (bm_beat == 0) begin
        bm_packet.sent_cycle = cycle;
        if (trace)
          $display("%0d: packet type %0d tag %0d, %0d beats, %0d credits%s", cycle, bm_packet.kind, bm_packet.tag,
                   bm_packet.beats.size(), bm_packet.credits, bm_packet.dropped ? {" dropped: ", bm_packet.note} : "");
        if (bm_packet.kind == TYPE_OPEN && reopen_done_cycle[bm_packet.tag] >= 0) begin
          if (cycle == reopen_done_cycle[bm_packet.tag] + 1)
            reopen_hits++;
          else
            reopen_misses++;
          reopen_done_cycle[bm_packet.tag] = -1;
        end
      end
      bm_beat++;
      if (bm_beat == bm_packet.beats.size()) begin
        bm_packet.end_cycle = cycle;
        bm_packets_sent++;
        if (bm_packet.kind == TYPE_DATA)
          bm_data_sent++;
        bm_packet = null;
        bm_busy = 0;
        bm_idle = 0;
      end
    end else if (!bm_busy) begin
      bm_idle++;
    end

    // next packet
    // A flag, not a null test, marks the packet in progress: Verilator 5.046
    // reused a stale result of the handle comparison here.
    if (bm_started && !bm_busy && bm_queue.size() > 0) begin
      p = bm_queue[0];
      if (bm_idle >= p.gap && cycle >= p.start_at && (p.kind != TYPE_DATA || bm_credits >= p.credits)) begin
        if (p.glued) begin
          if (bm_idle == 0)
            glue_hits++;
          else
            glue_misses++;
        end
        void'(bm_queue.pop_front());
        bm_packet = p;
        bm_busy = 1;
        bm_beat = 0;
        if (p.kind == TYPE_DATA)
          bm_credits -= p.credits;
      end
    end

    // next beat
    if (!bm_busy || (!was_held && bm_gap_percent > 0 && chance(bm_gap_percent))) begin
      drive_idle();
    end else begin
      s_tvalid <= 1'b1;
      s_tdata  <= bm_packet.beats[bm_beat];
      s_tuser  <= {2'(bm_packet.kind), 6'(bm_packet.tag)};
      s_tlast  <= (bm_beat == bm_packet.beats.size() - 1);
      s_tkeep  <= (bm_beat == bm_packet.beats.size() - 1) ? bm_packet.last_keep : 16'hFFFF;
    end
  endtask

  // RESET MONITOR
  task automatic reset_tick();
    if (!rst_n) begin
      reset_low++;
      since_release = -1;
      crd_init_seen = 0;
      tready_due = 0;
      if (reset_low > 4) begin
        if (s_tready || crd_valid || lane_tvalid != 4'h0 || conn_open != 4'h0 || conn_close != 4'h0)
          model.fail($sformatf("active while the block is in reset: s_axis_tready %0d, crd_valid %0d, laneN_tvalid %b, connN_open %b, connN_close %b",
                               s_tready, crd_valid, lane_tvalid, conn_open, conn_close));
        if (lane_reset !== 1'b1)
          model.fail("lane_reset low while the block is in reset");
      end
      return;
    end
    reset_low = 0;
    since_release++;
    if (tready_due) begin
      if (!s_tready)
        model.fail("s_axis_tready not high in the cycle after crd_init");
      tready_due = 0;
    end
    if (!crd_init_seen && s_tready && since_release >= 0)
      model.fail("s_axis_tready high before crd_init");
    if (crd_init && !crd_init_seen)
      tready_due = 1;
  endtask

  // Link layers, port layer and the buffer manager follow the block's reset.
  task automatic reset_everything();
    model.reset_all();
    up_seen = '0;
    bm_packet = null;
    bm_busy = 0;
    bm_queue.delete();
    for (int n = 0; n < 4; n++) begin
      if (rx_count[n] > 0)
        reset_hit_partial_frame = 1;
      rx_count[n] = 0;
      presented[n] = 0;
      stalled[n] = 0;
      conn_state[n] = C_IDLE;
      expect_dest[n] = -1;
      last_reject_cycle[n] = -100000;
      last_due[n] = 0;
    end
    foreach (reopen[t])
      reopen[t] = null;
    first_beat_cycle = -1;
    resets++;
  endtask

  function automatic void drr_frame(int tag, int bytes, bit first);
    bit covered = 0;
    int next = -1;
    if (drr_left[tag] == 0) begin
      model.fail($sformatf("tag %0d: frame beyond those staged for the round robin check", tag));
      return;
    end

    // rotation
    // A frame of another tag than the previous one must come from the first
    // tag after it, wrapping from 63 to 0, that is eligible once any earning
    // for this frame is done. Where the first frame of a connection starts is
    // not checked, and a tag may go on while its deficit covers its frames.
    foreach (drr_left[t])
      if (drr_left[t] > 0 && drr_deficit[t] >= FRAME_BYTES)
        covered = 1;
    if (!first && drr_last >= 0 && tag != drr_last) begin
      for (int step = 1; step <= 64 && next < 0; step++) begin
        int t = (drr_last + step) % 64;
        if (drr_left[t] > 0 && (!covered || drr_deficit[t] >= FRAME_BYTES))
          next = t;
      end
      if (tag != next)
        model.fail($sformatf("tag %0d sent after tag %0d, but tag %0d is the next eligible tag in rotation",
                             tag, drr_last, next));
    end
    drr_last = tag;

    if (drr_deficit[tag] < bytes) begin
      foreach (drr_left[t])
        if (drr_left[t] > 0 && drr_deficit[t] >= FRAME_BYTES)
          model.fail($sformatf("tag %0d earned QUANTUM while tag %0d had deficit %0d for its next frame",
                               tag, t, drr_deficit[t]));
      foreach (drr_left[t])
        if (drr_left[t] > 0)
          drr_deficit[t] += drr_quantum;
      drr_earns++;
    end
    drr_deficit[tag] -= bytes;
    drr_left[tag]--;
    if (drr_left[tag] == 0)
      drr_deficit[tag] = 0;
  endfunction

  // LINK LAYERS
  // The link layer throws away the frame it is receiving; its tag may then be
  // sent again with or without CHANGING DATA POINTER.
  task automatic discard_partial(int n);
    bit [31:0] words[$];
    if (rx_count[n] == 0 || rx_reported[n])
      return;
    for (int i = 0; i < rx_count[n] && i < 300; i++)
      words.push_back(rx_buffer[n][i]);
    model.frame_lost(words);
    rx_lost[n] = 1;
    rx_reported[n] = 1;
  endtask

  task automatic lane_falls(int n);
    int partner = partner_lane(n, model.lane_map);
    int moved = -1;
    int parked = -1;
    int oldest;
    int poisoned = model.unanswered_of(n);
    down_cycle[n] = cycle;
    discard_partial(n);
    if (failover_rule) begin
      if (link_up[partner])
        moved = partner;
      else
        parked = port_of_lane(n, model.lane_map);
    end
    oldest = model.lane_lost(n, moved, parked);
    if (moved >= 0) begin
      moved_frames += poisoned;
      if (oldest >= 0 && expect_dest[partner] < 0 &&
          !(conn_state[partner] == C_OPEN && conn_init[partner] == oldest))
        expect_dest[partner] = oldest;
    end
    if (parked >= 0)
      parked_frames += poisoned;
    if (conn_state[n] == C_OPEN)
      end_connection(n, 1);
    conn_state[n] = C_IDLE;
    expect_dest[n] = -1;
  endtask

  task automatic lane_rises(int n);
    discard_partial(n);
    rx_count[n] = 0;
    presented[n] = 0;
    stalled[n] = 0;
    if (failover_rule)
      model.port_up(n);
  endtask

  task automatic up_tick(int n);
    bit next_up;
    if (lane_reset && follow_reset[n])
      retrain_left[n] = retrain[n];
    else if (retrain_left[n] > 0)
      retrain_left[n]--;
    next_up = !test_down[n] && retrain_left[n] == 0 && !(lane_reset && follow_reset[n]);
    if (lane_reset)
      usable[n] = 0;
    if (lane_reset)
      seen_low[n] = 0;
    else if (!link_up[n])
      seen_low[n] = 1;
    if (!lane_reset && seen_low[n] && link_up[n])
      usable[n] = 1;
    if (link_up[n] && !next_up)
      lane_falls(n);
    else if (!link_up[n] && next_up)
      lane_rises(n);
    link_up[n] = next_up;
    lane_up[n] <= next_up;
  endtask

  task automatic frame_start(int n);
    rx_in_window[n] = window && conn_state[n] == C_OPEN;
    if (window && conn_state[n] == C_OPEN) begin
      if (conn_frames[n] == 0)
        head_cycles[n] += cycle - conn_opened_cycle[n];
      else
        gap_cycles[n] += cycle - last_dword_cycle[n] - 1;
    end
    rx_start[n] = cycle;
    rx_lost[n] = 0;
    rx_reported[n] = 0;
    rx_too_long[n] = 0;
    rx_init[n] = conn_init[n];
    if (!usable[n]) begin
      model.fail($sformatf("lane %0d: frame started before lane%0d_up was seen low then high after reset", n, n));
      rx_lost[n] = 1;
    end else if (!link_up[n]) begin
      if (cycle > down_cycle[n] + 4)
        model.fail($sformatf("lane %0d: frame started %0d cycles after the lane went down", n, cycle - down_cycle[n]));
      rx_lost[n] = 1;
    end else if (conn_state[n] != C_OPEN) begin
      if (!conn_end_remote[n] || cycle > conn_end_cycle[n] + 4)
        model.fail($sformatf("lane %0d: frame started outside an open connection", n));
      rx_lost[n] = 1;
    end
  endtask

  task automatic frame_end(int n);
    bit [31:0] words[$];
    ref_sent   sent;
    string     text;
    int        count = rx_count[n] > 300 ? 300 : rx_count[n];
    int        bytes;
    for (int i = 0; i < count; i++)
      words.push_back(rx_buffer[n][i]);
    if (rx_lost[n] || rx_too_long[n]) begin
      if (!rx_reported[n])
        model.frame_lost(words);
      return;
    end
    sent = model.frame_taken(n, words, rx_init[n], rx_start[n], rx_port[n], text);
    if (trace)
      $display("%0d: lane %0d frame %s, %0d dwords, CDP %0d", cycle, n, text, count, words[2][16]);
    if (sent == null)
      return;
    if (drr_on)
      drr_frame(sent.transfer.tag, 4 * (count - HEADER_DWORDS), conn_frames[n] == 0);
    frames_on_lane[n]++;
    sent.due = cycle + random_range(ack_min[n], ack_max[n]);
    if (sent.due <= last_due[n])
      sent.due = last_due[n] + 1;
    last_due[n] = sent.due;
    bytes = 4 * (count - HEADER_DWORDS);
    if (burst_from >= 0 && conn_opened_cycle[n] > burst_from &&
        (burst_until < 0 || rx_start[n] < burst_until)) begin
      if (conn_frames[n] == 0)
        burst_connections++;
      else if (model.max_burst > 0 && conn_bytes[n] + bytes > model.max_burst)
        model.fail($sformatf("lane %0d: %s takes the connection to %0d bytes, past MAX_BURST %0d",
                             n, text, conn_bytes[n] + bytes, model.max_burst));
    end
    conn_frames[n]++;
    conn_bytes[n] += bytes;
    if (window) begin
      window_frames[n]++;
      ideal_cycles[n] += count;
    end
    if (rx_in_window[n])
      span_frame(n, count, text, sent.transfer.frames[sent.index].source.end_cycle);
  endtask

  // Adds a frame to the connection's span and reports any idle cycle since
  // the previous one.
  task automatic span_frame(int n, int count, string text, int packet_end);
    int stalled_cycles = cycle - rx_start[n] + 1 - count;
    if (span_first[n] < 0) begin
      span_first[n] = rx_start[n];
    end else if (rx_start[n] > span_last[n] + 1) begin
      int gap = rx_start[n] - span_last[n] - 1;
      idle_gaps[n]++;
      idle_between[n] += gap;
      if (idle_prints < 60)
        $display("idle: lane %0d, %0d cycles from cycle %0d, connection to initiator %0d, after %s and before %s, whose DATA packet ended %0d cycles %s the idle began; %s",
                 n, gap, span_last[n] + 1, conn_init[n], last_frame_text[n], text,
                 packet_end > span_last[n] ? packet_end - span_last[n] : span_last[n] - packet_end,
                 packet_end > span_last[n] ? "after" : "before", idle_state[n]);
      idle_prints++;
    end
    if (stalled_cycles > 0) begin
      idle_inside[n] += stalled_cycles;
      if (idle_prints < 60)
        $display("idle: lane %0d, %0d cycles inside %s, which started at cycle %0d", n, stalled_cycles, text, rx_start[n]);
      idle_prints++;
    end
    span_last[n] = cycle;
    span_frames[n]++;
    span_payload[n] += count - HEADER_DWORDS;
    last_frame_text[n] = text;
    idle_from[n] = -1;
  endtask

  task automatic span_end(int n);
    if (span_first[n] >= 0)
      span_cycles[n] += span_last[n] - span_first[n] + 1;
    span_first[n] = -1;
    idle_from[n] = -1;
  endtask

  // What the lane had to send at the first idle cycle after a frame
  function automatic string lane_supply(int n);
    int staged = 0;
    int arriving = 0;
    int bound = 0;
    int queued = 0;
    int ahead = -1;
    int other = 0;
    int port = port_of_lane(n, model.lane_map);
    foreach (model.transfers[i]) begin
      ref_transfer t = model.transfers[i];
      bit elsewhere = 0;
      if (t.ended || t.dead || t.aborted)
        continue;
      for (int m = 0; m < 4; m++)
        if (m != n)
          foreach (model.lanes[m].unanswered[u])
            if (model.lanes[m].unanswered[u].transfer == t)
              elsewhere = 1;
      for (int k = t.last_sent + 1; k < t.frames.size(); k++) begin
        if (t.initiator != conn_init[n]) begin
          if (t.port == port && t.frames[k].source.end_cycle >= 0)
            other++;
        end else if (t.frames[k].source.end_cycle < 0)
          arriving++;
        else if (elsewhere)
          bound++;
        else
          staged++;
      end
    end
    foreach (bm_queue[i])
      if (bm_queue[i].kind == TYPE_DATA && streams[bm_queue[i].tag].initiator == conn_init[n]) begin
        queued++;
        if (ahead < 0)
          ahead = i;
      end
    return $sformatf("then %0d unanswered; initiator %0d: %0d frames staged, %0d bound to another lane, %0d on the ingress, %0d queued at the buffer manager (first behind %0d packets); %0d staged for other initiators of port %0d; buffer manager %s, %0d credits",
                     model.lanes[n].fresh_count(), conn_init[n], staged, bound, arriving, queued, ahead, other, port,
                     bm_busy ? "sending" : (bm_queue.size() > 0 ? "waiting" : "idle"), bm_credits);
  endfunction

  task automatic lane_tick(int n);
    bit        valid = lane_tvalid[n];
    bit        ready = lane_tready[n];
    bit        last = lane_tlast[n];
    bit [31:0] data = lane_tdata[n];
    bit        checking = rst_n && !lane_reset && link_up[n] && usable[n];

    if (!rst_n || lane_reset) begin
      rx_count[n] = 0;
      presented[n] = 0;
      stalled[n] = 0;
      lane_tready[n] <= 1'b1;
      return;
    end

    // A frame on the wire at a remote close is cut: the link layer drops the
    // dwords that still come, up to the cycle in which tvalid falls.
    if (remote_cut[n]) begin
      if (!valid || (ready && last))
        remote_cut[n] = 0;
      rx_count[n] = 0;
      presented[n] = 0;
      stalled[n] = 0;
    end else begin

    // stream rules
    if (checking) begin
      if (stalled[n] && (!valid || data != stalled_data[n] || last != stalled_last[n]))
        model.fail($sformatf("lane %0d: tvalid, tdata or tlast changed while tready was low", n));
      else if (presented[n] && !valid) begin
        // a frame already lost to a lane failure may end anywhere
        if (!rx_lost[n])
          model.fail($sformatf("lane %0d: tvalid dropped inside a frame after %0d dwords", n, rx_count[n]));
        discard_partial(n);
        rx_count[n] = 0;
        presented[n] = 0;
      end
    end
    stalled[n] = valid && !ready;
    stalled_data[n] = data;
    stalled_last[n] = last;
    if (valid && !presented[n])
      rx_port[n] = port_of_lane(n, model.lane_map);
    if (valid)
      presented[n] = 1;

    // dword taken
    if (valid && ready) begin
      if (rx_count[n] == 0)
        frame_start(n);
      if (rx_count[n] < 300)
        rx_buffer[n][rx_count[n]] = data;
      rx_count[n]++;
      if (rx_count[n] > HEADER_DWORDS && window && conn_state[n] == C_OPEN)
        payload_dwords[n]++;
      if (rx_count[n] == stall_at[n])
        stall_left[n] = stall_length[n];
      if (rx_count[n] == HEADER_DWORDS + 257 && !rx_lost[n]) begin
        model.fail($sformatf("lane %0d: frame longer than 262 dwords", n));
        rx_too_long[n] = 1;
      end
      if (last) begin
        last_dword_cycle[n] = cycle;
        frame_end(n);
        rx_count[n] = 0;
        presented[n] = 0;
      end
    end
    end

    // idle inside a span
    if (span_first[n] >= 0 && conn_state[n] == C_OPEN && rx_count[n] == 0 && !(valid && ready) &&
        idle_from[n] < 0) begin
      idle_from[n] = cycle;
      idle_state[n] = lane_supply(n);
    end

    // forced idle cycle for the figure's own check
    if (idle_injected[n] < idle_inject && window && conn_state[n] == C_OPEN && rx_in_window[n] &&
        rx_count[n] == HEADER_DWORDS + 100 && valid && ready && !last) begin
      $display("lane %0d: tready held low for one cycle after dword %0d of a frame, at cycle %0d", n,
               rx_count[n], cycle);
      stall_left[n] = 1;
      idle_injected[n]++;
    end

    // tready for the next cycle
    if (!link_up[n]) begin
      lane_tready[n] <= 1'b1;
    end else if (stall_left[n] > 0) begin
      lane_tready[n] <= 1'b0;
      stall_left[n]--;
    end else begin
      lane_tready[n] <= (tready_percent[n] >= 100) ? 1'b1 : chance(tready_percent[n]);
    end
  endtask

  task automatic response_tick(int n);
    ref_sent head;
    bit      nak;
    lane_ack[n] <= 1'b0;
    lane_nak[n] <= 1'b0;
    // none in the cycle the lane falls, since the block would ignore it
    if (!rst_n || lane_reset || !link_up[n] || test_down[n] || model.lanes[n].unanswered.size() == 0)
      return;
    head = model.lanes[n].unanswered[0];
    if (head.due > cycle)
      return;
    nak = 0;
    if (nak_armed[n] && !head.poisoned) begin
      if (model.lanes[n].fresh_count() >= 4 || (model.lanes[n].fresh_count() == 3 && rx_count[n] > 0) ||
          cycle >= head.end_cycle + 532) begin
        nak = 1;
        nak_armed[n] = 0;
      end else begin
        return;
      end
    end else if (nak_percent > 0 && !head.poisoned && chance(nak_percent)) begin
      nak = 1;
    end
    if (trace)
      $display("%0d: lane %0d %s", cycle, n, nak ? "NAK" : "ACK");
    if (nak && model.lanes[n].fresh_count() + (rx_count[n] > 0 ? 1 : 0) >= 4)
      naks_with_four++;
    model.response(n, nak);
    if (nak) begin
      lane_nak[n] <= 1'b1;
      naks_sent[n]++;
    end else begin
      lane_ack[n] <= 1'b1;
      acks_sent[n]++;
      ack_taken_at[n] = cycle + 1;
    end
  endtask

  // PORT LAYER
  task automatic end_connection(int n, bit remote);
    span_end(n);
    conn_end_cycle[n] = cycle;
    conn_end_remote[n] = remote;
    if (conn_frames[n] == 0 && !remote) begin
      empty_connections++;
      if (empty_rule && burst_from >= 0 && conn_opened_cycle[n] > burst_from)
        model.fail($sformatf("lane %0d: connection to initiator %0d opened and closed with no frame",
                             n, conn_init[n]));
    end
  endtask

  function automatic bit other_initiator_waiting(int initiator, int port);
    foreach (model.transfers[i]) begin
      ref_transfer t = model.transfers[i];
      if (!t.ended && !t.dead && !t.aborted && t.initiator != initiator && t.port == port)
        for (int k = t.high; k < t.frames.size(); k++)
          if (t.frames[k].source.end_cycle >= 0 && cycle - t.frames[k].source.end_cycle > 16)
            return 1;
    end
    return 0;
  endfunction

  // Frames of the initiator on the port not yet ACKed that the block holds
  // whole, aborted tags included, since a lane still sends what it took.
  function automatic bit initiator_has_work(int initiator, int port);
    foreach (model.transfers[i]) begin
      ref_transfer t = model.transfers[i];
      if (!t.ended && !t.dead && t.initiator == initiator && t.port == port)
        for (int k = t.delivered; k < t.frames.size(); k++)
          if (t.frames[k].source.end_cycle >= 0)
            return 1;
    end
    return 0;
  endfunction

  task automatic close_tick(int n);
    if (!rst_n || lane_reset || conn_state[n] != C_OPEN || conn_close[n] || !link_up[n] || test_down[n] ||
        model.unanswered_of(n) != 0 || rx_count[n] != 0 || lane_tvalid[n] ||
        initiator_has_work(conn_init[n], port_of_lane(n, model.lane_map))) begin
      close_wait[n] = 0;
      return;
    end
    close_wait[n]++;
    if (close_wait[n] > close_wait_max)
      close_wait_max = close_wait[n];
    if (close_wait[n] == 1)
      close_checks++;
    if (close_wait[n] == CLOSE_WAIT + 1)
      model.fail($sformatf("lane %0d: connection to initiator %0d idle with every frame answered and nothing to send, no conn%0d_close within %0d cycles",
                           n, conn_init[n], n, CLOSE_WAIT));
  endtask

  task automatic conn_tick(int n);
    int dest = int'(conn_dest[n]);
    conn_opened[n] <= 1'b0;
    conn_rejected[n] <= 1'b0;
    conn_closed[n] <= 1'b0;
    if (!rst_n || lane_reset) begin
      conn_state[n] = C_IDLE;
      return;
    end
    if (window && conn_state[n] == C_OPEN && !conn_close[n])
      open_cycles[n]++;

    // requests
    if (conn_open[n] && conn_close[n])
      model.fail($sformatf("conn%0d_open and conn%0d_close in one cycle", n, n));
    if (trace && conn_open[n])
      $display("%0d: lane %0d open to %0d", cycle, n, dest);
    if (trace && conn_close[n])
      $display("%0d: lane %0d close", cycle, n);
    if (conn_open[n]) begin
      open_seen[n] = cycle;
      opens++;
      opens_on_lane[n]++;
      if (starve_open)
        starve_attempt(n, dest, expect_dest[n] >= 0);
      if (!usable[n])
        model.fail($sformatf("conn%0d_open before lane%0d_up was seen low then high after reset", n, n));
      else if (!link_up[n] && cycle > down_cycle[n] + 4)
        down_opens++;
      if (conn_state[n] != C_IDLE)
        model.fail($sformatf("conn%0d_open while a connection is open or pending", n));
      if (cycle - last_reject_cycle[n] < 64)
        model.fail($sformatf("lane %0d: open %0d cycles after a rejection, at least 64 expected",
                             n, cycle - last_reject_cycle[n]));
      if (expect_dest[n] >= 0 && dest != expect_dest[n])
        model.fail($sformatf("lane %0d: opens to initiator %0d while frames of initiator %0d wait to be sent again",
                             n, dest, expect_dest[n]));
      expect_dest[n] = -1;
      if (!reach[dest][port_of_lane(n, model.lane_map)]) begin
        wrong_port_opens++;
        if (model.port_rule)
          model.fail($sformatf("lane %0d: opens to initiator %0d, which port %0d does not reach", n, dest,
                               port_of_lane(n, model.lane_map)));
      end
      if (reject_rule && last_reject_dest[n] >= 0) begin
        if (dest != last_reject_dest[n])
          open_other_after_reject++;
        else if (other_initiator_waiting(dest, port_of_lane(n, model.lane_map)))
          model.fail($sformatf("lane %0d: retries initiator %0d after a rejection while another initiator has frames",
                               n, dest));
        else
          open_same_after_reject++;
      end
      last_reject_dest[n] = -1;
      conn_state[n] = C_OPENING;
      conn_init[n] = dest;
      conn_answer_at[n] = cycle + (answer_delay_max > 0 ? random_range(0, answer_delay_max) : 0);
      if (hold_answers)
        conn_answer_at[n] = 1 << 30;
      conn_reject_next[n] = reject_left[dest] > 0 || (model.port_rule && !reach[dest][port_of_lane(n, model.lane_map)]);
      if (reject_left[dest] > 0)
        reject_left[dest]--;
    end
    if (conn_close[n]) begin
      if (conn_state[n] != C_OPEN) begin
        model.fail($sformatf("conn%0d_close without an open connection", n));
      end else begin
        if (model.unanswered_of(n) != 0 || rx_count[n] != 0)
          model.fail($sformatf("conn%0d_close with %0d frames unanswered or one in progress", n, model.unanswered_of(n)));
        end_connection(n, 0);
        if (window && conn_frames[n] > 0)
          tail_cycles[n] += cycle - last_dword_cycle[n];
        closes++;
        close_seen[n] = cycle;
        conn_state[n] = C_CLOSING;
        conn_answer_at[n] = cycle + (answer_delay_max > 0 ? random_range(0, answer_delay_max) : 0);
        if (hold_closes)
          conn_answer_at[n] = 1 << 30;
      end
    end

    // answers
    if (!link_up[n])
      return;
    if (conn_state[n] == C_OPENING && cycle >= conn_answer_at[n]) begin
      if (conn_reject_next[n]) begin
        conn_rejected[n] <= 1'b1;
        rejected_pin[n] = cycle + 1;
        conn_state[n] = C_IDLE;
        rejects++;
        last_reject_cycle[n] = cycle;
        last_reject_dest[n] = conn_init[n];
      end else begin
        conn_opened[n] <= 1'b1;
        opened_pin[n] = cycle + 1;
        conn_state[n] = C_OPEN;
        conn_opened_cycle[n] = cycle;
        conn_frames[n] = 0;
        conn_bytes[n] = 0;
        if (window)
          window_connections[n]++;
      end
    end else if (conn_state[n] == C_CLOSING && cycle >= conn_answer_at[n]) begin
      conn_closed[n] <= 1'b1;
      closed_pin[n] = cycle + 1;
      conn_state[n] = C_IDLE;
    end else if (remote_close_req[n] && conn_state[n] == C_OPEN) begin
      int poisoned = model.unanswered_of(n);
      int oldest;
      conn_closed[n] <= 1'b1;
      conn_state[n] = C_IDLE;
      end_connection(n, 1);
      discard_partial(n);
      remote_cut[n] = 1;
      oldest = model.lane_lost(n, -1, -1);
      if (oldest >= 0)
        expect_dest[n] = oldest;
      remote_closes++;
      remote_close_poisoned += poisoned;
    end
    remote_close_req[n] = 0;
  endtask

  // CYCLE
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (cycle > max_cycles && !timed_out) begin
      model.fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
      timed_out = 1;
    end

    // reset in mid-traffic, from the reset run
    if (reset_armed && rst_n && bm_busy && bm_packet.kind == TYPE_DATA &&
        bm_packet.beats.size() == 64 && bm_beat == 40 && bm_credits < 8 * num_banks &&
        (rx_count[0] > 20 || rx_count[1] > 20 || rx_count[2] > 20 || rx_count[3] > 20)) begin
      reset_armed = 0;
      reset_hit_partial_packet = 1;
      reset_hold = 10;
      rst_n <= 1'b0;
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0)
        rst_n <= 1'b1;
    end else if (reset_at == cycle) begin
      reset_hold = 10;
      rst_n <= 1'b0;
    end

    if (!rst_n && reset_low == 0 && cycle > 2) begin
      reset_everything();
      reset_taken = 1;
    end
    reset_tick();
    credit_tick();

    // connections for the LANE_MAP rule, ahead of this cycle's beats
    if (rst_n && ((conn_open | conn_opened | conn_rejected | conn_closed) != 4'h0 || lane_up != up_seen)) begin
      for (int n = 0; n < 4; n++)
        if (conn_open[n] || conn_opened[n] || conn_rejected[n] || conn_closed[n] || lane_up[n] != up_seen[n])
          model.connection_pins(n, conn_open[n], conn_opened[n], conn_rejected[n], conn_closed[n], lane_up[n]);
      up_seen = lane_up;
    end
    if (rst_n && config_taken)
      model.settle_map_writes(conn_open);
    config_taken = 0;
    for (int n = 0; n < 4; n++) begin
      lane_tick(n);
      close_tick(n);
      conn_tick(n);
      response_tick(n);
      up_tick(n);
    end
    bm_tick();

    // steady-state window
    if (!window && window_from_packets >= 0 && bm_data_sent >= window_from_packets &&
        bm_data_sent < window_to_packets)
      window = 1;
    else if (window && bm_data_sent >= window_to_packets)
      window = 0;
    if (window)
      window_cycles++;
  end

  // RUN HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  int next_serial;

  typedef struct {
    int        serial;
    int        initiator;
    int        port;
    int        length;
    int        next_byte;
    bit [31:0] offset;
    bit [15:0] ssp_tag;
    bit [15:0] tptt;
  } stream_t;

  stream_t streams[64];

  // port 0 unless the initiator is reached through port 1 only
  function automatic int port_for(int initiator);
    return reach[initiator] == 2'b10 ? 1 : 0;
  endfunction

  function automatic sdp_packet open_stream(int tag, int initiator, int length, int port = -1);
    sdp_packet p;
    int serial = next_serial++;
    if (serial == 16'h5A5A)
      serial = next_serial++;
    streams[tag].serial = serial;
    streams[tag].initiator = initiator;
    streams[tag].port = port < 0 ? port_for(initiator) : port;
    streams[tag].length = length;
    streams[tag].next_byte = 0;
    streams[tag].offset = random_word() & 32'hFFFF_FFFC;
    streams[tag].ssp_tag = 16'(serial);
    streams[tag].tptt = 16'(serial) ^ 16'hC3C3;
    p = make_open(tag, initiator, streams[tag].port, length, streams[tag].offset, streams[tag].ssp_tag,
                  streams[tag].tptt);
    p.serial = serial;
    return p;
  endfunction

  function automatic sdp_packet special_stream(int tag, int initiator);
    sdp_packet p;
    streams[tag].serial = 16'h5A5A;
    streams[tag].initiator = initiator;
    streams[tag].port = port_for(initiator);
    streams[tag].length = 1 << 20;
    streams[tag].next_byte = 0;
    streams[tag].offset = 32'hFFFF_FC00;
    streams[tag].ssp_tag = 16'h5A5A;
    streams[tag].tptt = 16'hA5A5;
    p = make_open(tag, initiator, streams[tag].port, 1 << 20, 32'hFFFF_FC00, 16'h5A5A, 16'hA5A5);
    p.serial = 16'h5A5A;
    return p;
  endfunction

  function automatic int frames_left(int tag);
    return (streams[tag].length - streams[tag].next_byte + FRAME_BYTES - 1) / FRAME_BYTES;
  endfunction

  function automatic sdp_packet next_data(int tag);
    int bytes = streams[tag].length - streams[tag].next_byte;
    sdp_packet p;
    if (bytes > FRAME_BYTES)
      bytes = FRAME_BYTES;
    p = make_data(tag, streams[tag].serial, streams[tag].next_byte, bytes);
    streams[tag].next_byte += bytes;
    return p;
  endfunction

  function automatic sdp_packet address_config();
    sdp_packet p = make_config(REG_PORT0_ADDR, 32'h00A0_B1C2);
    add_config_beat(p, REG_PORT1_ADDR, 32'h005D_6E7F);
    for (int i = 0; i < 8; i++)
      add_config_beat(p, REG_INIT_ADDR + i, 32'h0011_2030 * 32'(i + 1) ^ 32'h00F0_0F0F);
    return p;
  endfunction

  // Interleaves the DATA packets of the given transfers, `active` at a time,
  // each one opened when it joins.
  task automatic queue_streams(int tags[$], int lengths[$], int initiators[$], int active, int limit_frames[$]);
    int pending[$];
    int running[$];
    int sent_frames[64];
    foreach (tags[i]) begin
      pending.push_back(i);
      sent_frames[tags[i]] = 0;
    end
    while (pending.size() > 0 || running.size() > 0) begin
      while (running.size() < active && pending.size() > 0) begin
        int i = pending.pop_front();
        if (lengths[i] < 0)
          bm_queue.push_back(special_stream(tags[i], initiators[i]));
        else
          bm_queue.push_back(open_stream(tags[i], initiators[i], lengths[i]));
        running.push_back(i);
      end
      for (int r = 0; r < running.size(); r++) begin
        int i = running[r];
        int tag = tags[i];
        bm_queue.push_back(next_data(tag));
        sent_frames[tag]++;
        if (frames_left(tag) == 0 || (limit_frames[i] > 0 && sent_frames[tag] >= limit_frames[i])) begin
          running.delete(r);
          r--;
        end
      end
    end
  endtask

  function automatic bit lanes_quiet();
    for (int n = 0; n < 4; n++)
      if (model.unanswered_of(n) != 0 || rx_count[n] != 0)
        return 0;
    return 1;
  endfunction

  task automatic show_state();
    $display("state: %0d packets queued, %0d credits held, %0d tags live", bm_queue.size(), bm_credits,
             model.live_count());
    $display("  QUANTUM %0d, MAX_BURST %0d, CONNECT_LIMIT %0d, LANE_MAP %0d", model.quantum, model.max_burst,
             model.connect_limit, model.lane_map);
    foreach (model.live[t])
      if (model.live[t] != null)
        $display("  tag %0d initiator %0d port %0d: %0d of %0d bytes in, %0d frames staged, %0d sent, %0d ACKed%s",
                 t, model.live[t].initiator, model.live[t].port, model.live[t].received, model.live[t].length,
                 model.live[t].frames.size(), model.live[t].high, model.live[t].delivered,
                 model.live[t].aborted ? ", aborted" : "");
    for (int n = 0; n < 4; n++)
      $display("  lane %0d: up %0d, connection state %0d to %0d, %0d unanswered, %0d dwords of a frame",
               n, link_up[n], conn_state[n], conn_init[n], model.unanswered_of(n), rx_count[n]);
  endtask

  task automatic drain(int limit);
    int start = cycle;
    while (!(bm_queue.size() == 0 && !bm_busy && model.live_count() == 0 && lanes_quiet() &&
             bm_credits == 8 * num_banks) && cycle - start < limit)
      @(negedge clk);
    if (cycle - start >= limit) begin
      model.fail($sformatf("traffic not drained after %0d cycles", limit));
      show_state();
    end
    wait_cycles(64);
    model.drain_check(bm_credits, int'(crd_drops));
  endtask

  task automatic set_ack(int low, int high);
    for (int n = 0; n < 4; n++) begin
      ack_min[n] = low;
      ack_max[n] = high;
    end
  endtask

  task automatic finish_run();
    int acks = 0;
    int naks = 0;
    int resends = 0;
    int cdp_frames = 0;
    int late = 0;
    for (int n = 0; n < 4; n++) begin
      acks += acks_sent[n];
      naks += naks_sent[n];
    end
    $display("run %s: %0d cycles, %0d packets, %0d frames checked (%0d/%0d/%0d/%0d per lane), %0d ACK, %0d NAK",
             test, cycle, bm_packets_sent, model.frames_checked, frames_on_lane[0], frames_on_lane[1],
             frames_on_lane[2], frames_on_lane[3], acks, naks);
    $display("run %s: %0d opens, %0d rejected, %0d closed, %0d remote closes, %0d drops, %0d crd_tag_done",
             test, opens, rejects, closes, remote_closes, model.drops, model.tag_done_pulses);
    foreach (model.transfers[i]) begin
      resends += model.transfers[i].resends;
      cdp_frames += model.transfers[i].cdp_frames;
    end
    for (int n = 0; n < 4; n++)
      late += model.lanes[n].late_frames;
    $display("run %s: %0d resends begun, %0d frames with CHANGING DATA POINTER, %0d frames sent after a NAK before the resend",
             test, resends, cdp_frames, late);
    if (empty_connections > 0)
      $display("note: %0d connections opened and closed with no frame", empty_connections);
    if (down_opens > 0)
      $display("note: %0d connection requests on a lane that was down", down_opens);
    if (model.map_refused > 0)
      $display("note: %0d LANE_MAP writes refused while a tag was live", model.map_refused);
    if (model.map_during_conn > 0)
      $display("note: %0d LANE_MAP writes taken while a connection counted, %0d refused for it alone",
               model.map_during_conn, model.map_refused_conn);
    $display("run %s: %0d idle connections waited for connN_close, longest %0d cycles (limit %0d)", test,
             close_checks, close_wait_max, CLOSE_WAIT);
    if (model.errors == 0) begin
      $display("CASE %s PASS", test);
      return;
    end
    $display("CASE %s FAIL (%0d errors)", test, model.errors);
    $display("BENCH FAIL");
    $finish;

    // $finish takes effect at the end of the time step, and the case that
    // called this must print nothing more.
    forever
      @(negedge clk);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    int mix[8] = '{4160, 1040, 16384, 8192, 4096, 12288, 2048, 5200};
    int data_packets;
    int frame_cycles = 0;
    int special = 37;
    bit ready;
    set_ack(20, 500);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 64; t++) begin
      tags.push_back(t);
      initiators.push_back(t % 8);
      lengths.push_back(t == special ? -1 : mix[(t * 3 + t / 8) % 8]);
      limits.push_back(t == special ? 6 : 0);
    end
    queue_streams(tags, lengths, initiators, 4, limits);
    data_packets = 0;
    foreach (bm_queue[i])
      if (bm_queue[i].kind == TYPE_DATA)
        data_packets++;
    window_from_packets = data_packets * 15 / 100;
    window_to_packets = data_packets;
    max_cycles = 400000;

    // the 1 MB transfer ends by TAG_ABORT once its six frames are ACKed
    ready = 0;
    while (!ready) begin
      @(negedge clk);
      ready = bm_queue.size() == 0 && model.live[special] != null && model.live[special].delivered == 6;
    end
    bm_queue.push_back(make_abort(special));
    drain(60000);

    for (int n = 0; n < 4; n++) begin
      int connected = payload_dwords[n] > 0 ? int'((open_cycles[n] * 256 + payload_dwords[n] - 1) / payload_dwords[n]) : 0;
      int lane_figure = 0;
      span_end(n);
      if (span_payload[n] > 0)
        lane_figure = HEADER_DWORDS +
                      int'(((span_cycles[n] - HEADER_DWORDS * span_frames[n]) * 256 + span_payload[n] - 1) / span_payload[n]);
      $display("lane %0d: %0d frames, %0d payload dwords, %0d cycles from first to last dword of its connections, %0d connections; %0d cycles per 1,024-byte frame",
               n, span_frames[n], span_payload[n], span_cycles[n], window_connections[n], lane_figure);
      $display("lane %0d: idle inside connections: %0d cycles in %0d gaps between frames, %0d inside frames",
               n, idle_between[n], idle_gaps[n], idle_inside[n]);
      $display("lane %0d: connected %0d of %0d window cycles, %0d per 256 payload dwords; idle while connected: %0d cycles before the first frame, %0d between frames, %0d after the last",
               n, open_cycles[n], window_cycles, connected, head_cycles[n], gap_cycles[n], tail_cycles[n]);
      if (lane_figure > frame_cycles)
        frame_cycles = lane_figure;
      if (span_payload[n] == 0)
        model.fail($sformatf("lane %0d sent no payload in the steady-state window", n));
      // Every tready stays high here, so a connection may not idle between or inside its frames.
      if (idle_inject == 0 && (idle_gaps[n] > 0 || idle_inside[n] > 0))
        model.fail($sformatf("lane %0d idled inside its connections: %0d cycles in %0d gaps between frames, %0d inside frames",
                             n, idle_between[n], idle_gaps[n], idle_inside[n]));
    end
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE ingress_stalls %0d", ingress_stalls);
    // frame_cycles is held to its limit by the sign-off's goal check, not here
    if (ingress_stalls > 0)
      model.fail($sformatf("ingress_stalls %0d over the limit of 0", ingress_stalls));
    if (model.by_ssp.exists(16'h5A5A) && model.by_ssp[16'h5A5A].frames_sent < 6)
      model.fail("the 1 MB transfer did not send its six frames");
  endtask

  int two_per_port[4] = '{0, 1, 4, 5};

  // GO-BACK-N
  task automatic run_nak();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    set_ack(20, 200);
    for (int n = 0; n < 4; n++)
      nak_armed[n] = 1;
    bm_queue.push_back(address_config());
    for (int t = 0; t < 12; t++) begin
      tags.push_back(t);
      initiators.push_back(two_per_port[t % 4]);
      lengths.push_back(6144);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 8, limits);
    wait_cycles(6000);
    nak_armed[0] = 1;
    nak_armed[2] = 1;
    drain(40000);

    // one frame a round, so the frames unanswered on a lane are of different tags
    bm_queue.push_back(make_config(REG_QUANTUM, 1024));
    tags.delete();
    lengths.delete();
    initiators.delete();
    limits.delete();
    for (int t = 12; t < 24; t++) begin
      tags.push_back(t);
      initiators.push_back(two_per_port[t % 4]);
      lengths.push_back(8192);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 12, limits);
    repeat (8) begin
      wait_cycles(1200);
      for (int n = 0; n < 4; n++)
        nak_armed[n] = 1;
    end
    drain(40000);
    $display("NAKs with four frames unanswered: %0d", naks_with_four);
    if (naks_with_four < 3)
      model.fail("case not reached: fewer than three NAKs of the first of four frames in flight");
  endtask

  // REMOTE CLOSE
  task automatic run_remote_close();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    bit hit;
    int start;
    for (int n = 1; n < 4; n++)
      test_down[n] = 1;
    set_ack(20, 100);
    ack_min[0] = 515;
    ack_max[0] = 520;
    bm_queue.push_back(address_config());
    tags = '{2, 6, 14, 22};
    initiators = '{2, 3, 3, 3};
    lengths = '{8192, 6144, 6144, 6144};
    limits = '{0, 0, 0, 0};
    queue_streams(tags, lengths, initiators, 1, limits);

    // close while initiator 2 has frames unanswered and initiator 3 more staged
    hit = 0;
    start = cycle;
    while (!hit && cycle - start < 30000) begin
      int staged_2 = 0;
      int staged_3 = 0;
      @(negedge clk);
      foreach (model.transfers[i]) begin
        if (model.transfers[i].initiator == 2)
          staged_2 += model.transfers[i].frames.size() - model.transfers[i].high;
        else
          staged_3 += model.transfers[i].frames.size() - model.transfers[i].high;
      end
      hit = conn_state[0] == C_OPEN && conn_init[0] == 2 && model.lanes[0].fresh_count() >= 2 &&
            rx_count[0] > 60 && rx_count[0] < 200 && staged_3 > staged_2 && staged_2 > 0;
    end
    if (!hit) begin
      model.fail("case not reached: no moment with initiator 2 frames unanswered and initiator 3 ahead");
      show_state();
      finish_run();
    end
    remote_close_req[0] = 1;
    wait_cycles(2);
    ack_min[0] = 20;
    ack_max[0] = 100;
    $display("remote close at cycle %0d with %0d frames unanswered", cycle, remote_close_poisoned);
    if (remote_close_poisoned < 2)
      model.fail("case not reached: remote close with fewer than two frames unanswered");
    drain(40000);
  endtask

  // LANE FAILURE
  function automatic bit lane_holds(int lane, int tag);
    foreach (model.lanes[lane].unanswered[i])
      if (model.lanes[lane].unanswered[i].transfer.tag == tag)
        return 1;
    return 0;
  endfunction

  // With a tag given, the lane must also have a frame of it unanswered.
  task automatic drop_lane_when_busy(int lane, int hold, int tag = -1);
    int start = cycle;
    bit hit = 0;
    ack_min[lane] = 500;
    ack_max[lane] = 510;
    while (!hit && cycle - start < 30000) begin
      @(negedge clk);
      hit = conn_state[lane] == C_OPEN && model.lanes[lane].fresh_count() >= 2 && rx_count[lane] > 30 &&
            rx_count[lane] < 200 && (tag < 0 || lane_holds(lane, tag));
    end
    if (!hit) begin
      model.fail($sformatf("case not reached: lane %0d never had two frames unanswered%s and one in progress", lane,
                           tag < 0 ? "" : $sformatf(", one of tag %0d,", tag)));
      show_state();
      finish_run();
    end
    $display("lane %0d dropped at cycle %0d with %0d frames unanswered", lane, cycle, model.unanswered_of(lane));
    test_down[lane] = 1;
    ack_min[lane] = 20;
    ack_max[lane] = 300;
    wait_cycles(hold);
    test_down[lane] = 0;
  endtask

  task automatic run_failover();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    failover_rule = 1;
    set_ack(20, 300);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 16; t++) begin
      tags.push_back(t);
      initiators.push_back(t % 8);
      lengths.push_back(5120);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 6, limits);
    drop_lane_when_busy(0, 2500);
    drain(40000);

    // lane map 2 pairs lanes 0/3 and 1/2
    bm_queue.push_back(make_config(REG_LANE_MAP, 2));
    tags.delete();
    for (int t = 16; t < 32; t++)
      tags.push_back(t);
    queue_streams(tags, lengths, initiators, 6, limits);
    drop_lane_when_busy(3, 2500);
    drain(40000);
    $display("frames moved to the partner lane: %0d", moved_frames);
    if (moved_frames < 4)
      model.fail("case not reached: fewer than two unanswered frames moved at each failure");
  endtask

  // PORT FAILURE
  // The second lane falls 20 cycles after the first and holds the frames of both.
  task automatic drop_port_when_busy(int first_lane = 0, int second_lane = 1);
    int start = cycle;
    bit hit = 0;
    ack_min[first_lane] = 500;
    ack_max[first_lane] = 510;
    ack_min[second_lane] = 500;
    ack_max[second_lane] = 510;
    while (!hit && cycle - start < 30000) begin
      @(negedge clk);
      hit = conn_state[first_lane] == C_OPEN && conn_state[second_lane] == C_OPEN &&
            model.lanes[first_lane].fresh_count() >= 2 && model.lanes[second_lane].fresh_count() >= 2 &&
            rx_count[first_lane] > 30 && rx_count[first_lane] < 200;
    end
    if (!hit) begin
      model.fail($sformatf("case not reached: lanes %0d and %0d never busy together", first_lane, second_lane));
      show_state();
      finish_run();
    end
    $display("lanes %0d and %0d dropped at cycle %0d with %0d and %0d frames unanswered", first_lane, second_lane,
             cycle, model.unanswered_of(first_lane), model.unanswered_of(second_lane));
    test_down[first_lane] = 1;
    wait_cycles(20);
    test_down[second_lane] = 1;
    set_ack(20, 300);
  endtask

  task automatic run_port_down();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    failover_rule = 1;
    set_ack(20, 300);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 16; t++) begin
      tags.push_back(t);
      initiators.push_back(t % 8);
      lengths.push_back(5120);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 6, limits);
    drop_port_when_busy();
    wait_cycles(3000);
    test_down[1] = 0;
    wait_cycles(2000);
    test_down[0] = 0;
    drain(40000);
    $display("frames parked: %0d", parked_frames);
    if (parked_frames < 2)
      model.fail("case not reached: fewer than two frames parked");
  endtask

  task automatic run_port_abort();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    failover_rule = 1;
    set_ack(20, 300);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 16; t++) begin
      tags.push_back(t);
      initiators.push_back(t % 8);
      lengths.push_back(5120);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 6, limits);
    drop_port_when_busy();
    wait_cycles(600);
    abort_parked(0);
    test_down[1] = 0;
    wait_cycles(200);
    test_down[0] = 0;
    tags.delete();
    for (int t = 16; t < 24; t++)
      tags.push_back(t);
    queue_streams(tags, lengths, initiators, 6, limits);
    drain(40000);

    // port 1, parked on lane 3
    tags.delete();
    for (int t = 24; t < 40; t++)
      tags.push_back(t);
    queue_streams(tags, lengths, initiators, 6, limits);
    drop_port_when_busy(2, 3);
    wait_cycles(600);
    abort_parked(1);
    test_down[2] = 0;
    wait_cycles(200);
    test_down[3] = 0;

    // port 0 again, parked on lane 0
    tags.delete();
    for (int t = 40; t < 56; t++)
      tags.push_back(t);
    queue_streams(tags, lengths, initiators, 6, limits);
    drop_port_when_busy(1, 0);
    wait_cycles(600);
    abort_parked(0);
    test_down[0] = 0;
    wait_cycles(200);
    test_down[1] = 0;
    drain(40000);
  endtask

  // Aborts every tag whose frames are parked on the port and checks that each
  // ends within 1,500 cycles of its TAG_ABORT at the pins. The lanes of the
  // port stay down until the last of those windows has passed.
  task automatic abort_parked(int port);
    sdp_packet aborts[$];
    int start;
    int last_taken = 0;
    bit waiting = 1;
    foreach (model.transfers[i]) begin
      ref_transfer t = model.transfers[i];
      if (!t.ended && !t.dead && t.required_port == port)
        aborts.push_back(make_abort(t.tag));
    end
    $display("aborting %0d tags with frames parked on port %0d", aborts.size(), port);
    if (aborts.size() == 0) begin
      model.fail($sformatf("case not reached: no tag parked on port %0d", port));
      finish_run();
    end

    // queue ahead of waiting DATA
    // TAG_ABORT takes no credits, while the DATA ahead of it may wait for the
    // very lines that the abort frees, so the aborts go to the head.
    for (int a = aborts.size() - 1; a >= 0; a--) begin
      for (int i = bm_queue.size() - 1; i >= 0; i--)
        if (bm_queue[i].tag == aborts[a].tag && bm_queue[i].kind == TYPE_DATA)
          bm_queue.delete(i);
      tag_done_at[aborts[a].tag] = -1;
      bm_queue.push_front(aborts[a]);
    end

    // taken at the pins
    start = cycle;
    while (waiting && cycle - start < 5000) begin
      @(negedge clk);
      waiting = 0;
      foreach (aborts[a])
        if (aborts[a].sent_cycle < 0)
          waiting = 1;
    end
    foreach (aborts[a]) begin
      if (aborts[a].sent_cycle < 0) begin
        model.fail($sformatf("tag %0d: TAG_ABORT not taken 5000 cycles after it was queued", aborts[a].tag));
        show_state();
        finish_run();
      end
      if (aborts[a].sent_cycle > last_taken)
        last_taken = aborts[a].sent_cycle;
    end

    // crd_tag_done within each window
    wait_cycles(last_taken + 1500 - cycle);
    foreach (aborts[a]) begin
      int tag = aborts[a].tag;
      int taken_at = aborts[a].sent_cycle;
      $display("tag %0d: TAG_ABORT queued at %0d, taken at %0d, crd_tag_done at %0d", tag, start, taken_at,
               tag_done_at[tag]);
      if (aborts[a].dropped)
        model.fail($sformatf("tag %0d: TAG_ABORT with its frames parked was dropped: %s", tag, aborts[a].note));
      else if (tag_done_at[tag] < taken_at)
        model.fail($sformatf("tag %0d: no crd_tag_done 1500 cycles after TAG_ABORT was taken with its frames parked",
                             tag));
      else if (tag_done_at[tag] > taken_at + 1500)
        model.fail($sformatf("tag %0d: crd_tag_done %0d cycles after TAG_ABORT was taken with its frames parked",
                             tag, tag_done_at[tag] - taken_at));
    end
  endtask

  // REJECTED OPENS
  task automatic run_reject();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    bit done_5;
    reject_rule = 1;
    for (int n = 1; n < 4; n++)
      test_down[n] = 1;
    set_ack(20, 100);
    reject_left[3] = 1000;
    bm_queue.push_back(address_config());
    tags = '{3, 5};
    initiators = '{3, 1};
    lengths = '{4096, 4096};
    limits = '{0, 0};
    queue_streams(tags, lengths, initiators, 1, limits);
    done_5 = 0;
    while (!done_5 && cycle < 40000) begin
      @(negedge clk);
      foreach (model.transfers[i])
        if (model.transfers[i].tag == 5 && model.transfers[i].delivered == 4)
          done_5 = 1;
    end
    reject_left[3] = 2;
    drain(20000);
    $display("rejections %0d, then another initiator %0d times, the same one %0d times",
             rejects, open_other_after_reject, open_same_after_reject);
    if (rejects < 3 || open_other_after_reject < 1 || open_same_after_reject < 1)
      model.fail("case not reached: rejections with and without another initiator waiting");
  endtask

  // CONFIGURATION IN MID-TRAFFIC
  task automatic run_config();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    sdp_packet plan[$];
    sdp_packet burst_on;
    sdp_packet burst_off;
    sdp_packet mixed;
    int data_seen = 0;
    empty_rule = 1;
    set_ack(20, 200);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 8; t++) begin
      tags.push_back(t);
      initiators.push_back(two_per_port[t % 4]);
      lengths.push_back(6144);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 8, limits);

    // insert the writes between DATA packets
    burst_on = make_config(REG_MAX_BURST, 512);
    mixed = make_config(REG_QUANTUM, 2048);
    add_config_beat(mixed, 8'h06, 5);
    add_config_beat(mixed, REG_MAX_BURST, 0);
    burst_off = mixed;
    plan = bm_queue;
    bm_queue.delete();
    foreach (plan[i]) begin
      bm_queue.push_back(plan[i]);
      if (plan[i].kind == TYPE_DATA) begin
        data_seen++;
        if (data_seen == 10)
          bm_queue.push_back(burst_on);
        if (data_seen == 22)
          bm_queue.push_back(make_config(REG_QUANTUM, 0));
        if (data_seen == 34) begin
          bm_queue.push_back(mixed);
          bm_queue.push_back(make_config(REG_LANE_MAP, 3));
        end
        if (data_seen == 40)
          bm_queue.push_back(make_config(REG_CONNECT_LIMIT, 400));
      end
    end
    while (burst_on.sent_cycle < 0)
      @(negedge clk);
    burst_from = burst_on.sent_cycle + 20;
    while (burst_off.sent_cycle < 0)
      @(negedge clk);
    burst_until = burst_off.sent_cycle;
    drain(60000);
    $display("connections opened under MAX_BURST 512: %0d; empty connections: %0d", burst_connections,
             empty_connections);
    if (burst_connections < 4)
      model.fail("case not reached: fewer than four connections under MAX_BURST 512");
    if (model.drops != 2)
      model.fail($sformatf("bench: expected two refused CONFIG beats, the model counted %0d", model.drops));

    // one full frame and half of the next
    burst_on = make_config(REG_MAX_BURST, 1536);
    bm_queue.push_back(burst_on);
    tags.delete();
    for (int t = 8; t < 16; t++)
      tags.push_back(t);
    queue_streams(tags, lengths, initiators, 8, limits);
    while (burst_on.sent_cycle < 0)
      @(negedge clk);
    burst_from = burst_on.sent_cycle + 20;
    burst_until = -1;
    burst_connections = 0;
    drain(60000);
    $display("connections opened under MAX_BURST 1536: %0d", burst_connections);
    if (burst_connections < 4)
      model.fail("case not reached: fewer than four connections under MAX_BURST 1536");
  endtask

  // TAG REUSE AND MALFORMED PACKETS
  task automatic run_reuse();
    sdp_packet p;
    bit quiet;
    set_ack(20, 100);
    bm_queue.push_back(address_config());

    // malformed packets
    bm_queue.push_back(make_data(40, 900, 0, 256));
    bm_queue.push_back(open_stream(41, 1, 2048));
    bm_queue.push_back(make_data(41, streams[41].serial, 0, 512));
    bm_queue.push_back(next_data(41));
    bm_queue.push_back(next_data(41));
    bm_queue.push_back(open_stream(42, 2, 400));
    bm_queue.push_back(make_data(42, streams[42].serial, 0, 448));
    bm_queue.push_back(next_data(42));
    bm_queue.push_back(open_stream(43, 3, 1012));
    p = make_data(43, streams[43].serial, 0, 1012);
    p.last_keep = 16'h00F0;
    bm_queue.push_back(p);
    bm_queue.push_back(next_data(43));
    bm_queue.push_back(make_open(44, 4, port_for(4), 0, 0, 16'hF000, 0));
    bm_queue.push_back(make_open(44, 4, port_for(4), 6, 0, 16'hF001, 0));
    p = make_open(44, 4, port_for(4), 64, 0, 16'hF002, 0);
    p.beats.push_back(128'h0);
    bm_queue.push_back(p);
    bm_queue.push_back(make_abort(45));
    p = make_abort(41);
    p.beats.push_back(128'h0);
    bm_queue.push_back(p);
    bm_queue.push_back(open_stream(46, 5, 8192));
    bm_queue.push_back(next_data(46));
    bm_queue.push_back(next_data(46));
    bm_queue.push_back(next_data(46));
    bm_queue.push_back(make_abort(46));
    p = make_abort(46);
    p.glued = 1;
    bm_queue.push_back(p);
    bm_queue.push_back(next_data(46));
    quiet = 0;
    while (!quiet && cycle < 30000) begin
      @(negedge clk);
      quiet = bm_queue.size() == 0 && !bm_busy && model.live_count() == 0;
    end
    bm_queue.push_back(make_data(41, streams[41].serial, 0, 1024));
    drain(10000);
    $display("malformed packets: %0d drops", model.drops);
    if (model.drops != 12)
      model.fail($sformatf("bench: expected 12 drops from the malformed packets, the model counted %0d", model.drops));

    // each tag again in the cycle after its last DATA and after its crd_tag_done
    for (int group = 0; group < 8; group++) begin
      bit all_reopened;
      for (int t = 8 * group; t < 8 * group + 8; t++) begin
        bm_queue.push_back(open_stream(t, t % 8, 512));
        bm_queue.push_back(next_data(t));
        p = make_open(t, t % 8, port_for(t % 8), 512, 0, 16'hE000 + 16'(t), 0);
        p.glued = 1;
        bm_queue.push_back(p);
      end
      for (int t = 8 * group; t < 8 * group + 8; t++) begin
        reopen[t] = open_stream(t, (t + 3) % 8, 256);
        reopen_done_cycle[t] = -1;
      end
      all_reopened = 0;
      while (!all_reopened && cycle < max_cycles) begin
        @(negedge clk);
        all_reopened = 1;
        for (int t = 8 * group; t < 8 * group + 8; t++)
          if (reopen[t] != null || bm_queue.size() != 0 || bm_busy)
            all_reopened = 0;
      end
      for (int t = 8 * group; t < 8 * group + 8; t++)
        bm_queue.push_back(next_data(t));
      drain(10000);
    end
    $display("TAG_OPEN after the last DATA: %0d glued, %0d late; after crd_tag_done: %0d next cycle, %0d late",
             glue_hits, glue_misses, reopen_hits, reopen_misses);
    if (glue_hits < 64 || reopen_hits < 64 || glue_misses + reopen_misses > 0)
      model.fail("case not reached: not every tag was reused in the cycle after its last DATA and its crd_tag_done");
  endtask

  // RESET IN MID-TRAFFIC
  task automatic run_reset();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    set_ack(20, 300);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 16; t++) begin
      tags.push_back(t);
      initiators.push_back(t % 8);
      lengths.push_back(4096);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 8, limits);
    follow_reset[3] = 0;
    reset_armed = 1;
    while (!reset_taken && cycle < 30000)
      @(negedge clk);
    if (!reset_taken) begin
      model.fail("case not reached: no reset at beat 40 of a DATA packet with a frame half sent");
      show_state();
      finish_run();
    end

    // the same traffic with new transfers, offered as soon as tready rises
    bm_queue.push_back(address_config());
    for (int t = 0; t < 16; t++)
      lengths[t] = 3072 + 1024 * (t % 3);
    queue_streams(tags, lengths, initiators, 8, limits);
    while (rst_n == 1'b0 || !bm_started)
      @(negedge clk);
    wait_cycles(1500);
    test_down[3] = 1;
    wait_cycles(16);
    test_down[3] = 0;
    follow_reset[3] = 1;
    drain(40000);
    $display("reset: partial packet %0d, partial frame %0d, crd_init at %0d, first beat taken at %0d",
             reset_hit_partial_packet, reset_hit_partial_frame, crd_init_cycle, first_beat_cycle);
    if (first_beat_cycle != crd_init_cycle + 1)
      model.fail("the beat offered in the first cycle of s_axis_tready was not taken then");
    if (!reset_hit_partial_frame)
      model.fail("case not reached: no frame half sent at the reset");
  endtask

  // RANDOM BACKPRESSURE
  task automatic run_backpressure();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    int mix[8] = '{4160, 1040, 3072, 2048, 8192, 512, 64, 5200};
    set_ack(20, 500);
    nak_percent = 3;
    bm_gap_percent = 30;
    answer_delay_max = 12;
    for (int n = 0; n < 4; n++)
      tready_percent[n] = 60;
    bm_queue.push_back(address_config());
    for (int t = 0; t < 24; t++) begin
      tags.push_back(t);
      initiators.push_back((t * 5) % 8);
      lengths.push_back(mix[t % 8]);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 6, limits);
    drain(80000);
  endtask

  // CHAIN RACE
  // The dispatch of a staged frame waits for connN_opened, so holding the
  // answer places that dispatch against the last beat of the next packet.
  // The offsets are swept twice, the second time with the complement of
  // each tag, so every offset meets every tag bit both clear and set.
  // The filler, a DATA packet of two lines for a tag that is not open, is
  // dropped after the first frame. It moves the next packet two lines
  // further on, while the chain's tail stays on the same line.
  task automatic race_rep(int tag, int initiator, int offset, bit filler, output bit placed);
    int lane = -1;
    int start;
    int now;
    sdp_packet second;
    while (!(bm_queue.size() == 0 && !bm_busy && lanes_quiet() && model.live_count() == 0 &&
             conn_state[0] == C_IDLE && conn_state[1] == C_IDLE && conn_state[2] == C_IDLE &&
             conn_state[3] == C_IDLE) && cycle < max_cycles)
      @(negedge clk);
    bm_queue.push_back(open_stream(tag, initiator, 1040));
    bm_queue.push_back(next_data(tag));
    if (filler)
      bm_queue.push_back(make_data(tag ^ 32, 16'h7E7E, 0, 2 * LINE_BYTES));
    second = next_data(tag);
    start = cycle;
    while (lane < 0 && cycle - start < 5000) begin
      @(negedge clk);
      for (int n = 0; n < 4; n++)
        if (conn_state[n] == C_OPENING && conn_init[n] == initiator && bm_queue.size() == 0 && !bm_busy)
          lane = n;
    end
    if (lane < 0) begin
      model.fail($sformatf("case not reached: no open to initiator %0d with one frame staged", initiator));
      show_state();
      finish_run();
    end

    // the second packet's only beat is taken at now + 41, connN_opened is
    // seen at now + 41 - offset
    now = cycle;
    second.start_at = now + 40;
    bm_queue.push_back(second);
    for (int n = 0; n < 4; n++)
      if (conn_state[n] == C_OPENING)
        conn_answer_at[n] = now + 40 - offset;
    wait_cycles(50);
    placed = second.sent_cycle == now + 41;
    for (int n = 0; n < 4; n++)
      if (conn_state[n] == C_OPENING && conn_answer_at[n] > cycle + 1000)
        conn_answer_at[n] = cycle;
  endtask

  task automatic run_chain_race();
    int offsets = 0;
    int tail_tags[6] = '{21, 42, 45, 18, 60, 3};
    bit placed;
    set_ack(20, 60);
    hold_answers = 1;
    bm_queue.push_back(address_config());
    for (int rep = 0; rep < 62; rep++) begin
      int tag = rep < 31 ? rep % 31 : 63 - rep % 31;
      race_rep(tag, tag % 8, rep % 31 - 6, 0, placed);
      if (placed)
        offsets++;
    end

    // pop of the tail against the append
    // They meet at offset 9, or at 8 when the dispatch comes a cycle early,
    // which depends on the lane and the cycle, so the sweep above hits the
    // race on one lane only. A missed append also goes unseen while the
    // tail's stale next pointer names the new line, as it does when the
    // repetition before put the same packet on the same line. Complement
    // pairs of tags run offsets 7 to 9, the filler on 7 and 9.
    foreach (tail_tags[i])
      for (int offset = 7; offset <= 9; offset++) begin
        race_rep(tail_tags[i], tail_tags[i] % 8, offset, offset != 8, placed);
        if (placed)
          offsets++;
      end

    hold_answers = 0;
    for (int n = 0; n < 4; n++)
      if (conn_state[n] == C_OPENING)
        conn_answer_at[n] = cycle;
    drain(20000);
    $display("last beat of the next packet placed from 6 before to 24 after connN_opened: %0d of 80 placed", offsets);
    if (offsets != 80)
      model.fail("case not reached: not every offset of the last beat against the dispatch was placed");
  endtask

  // ROUND ROBIN AMONG TAGS OF ONE INITIATOR
  // The frames are all staged while lane 0 is down; then the lane comes up
  // alone and every dispatch is checked against the deficits.
  task automatic drr_round(int tags[$], int frames, int quantum);
    int lengths[$];
    int initiators[$];
    int limits[$];
    test_down[0] = 1;
    bm_queue.push_back(make_config(REG_QUANTUM, quantum));
    foreach (tags[i]) begin
      lengths.push_back(frames * FRAME_BYTES);
      initiators.push_back(2);
      limits.push_back(0);
      drr_left[tags[i]] = frames;
      drr_deficit[tags[i]] = 0;
    end
    queue_streams(tags, lengths, initiators, tags.size(), limits);
    while (bm_queue.size() != 0 || bm_busy)
      @(negedge clk);
    wait_cycles(100);
    drr_quantum = quantum;
    drr_earns = 0;
    drr_last = -1;
    drr_on = 1;
    test_down[0] = 0;
    drain(40000);
    drr_on = 0;
    $display("round robin with QUANTUM %0d: %0d tags, %0d rounds", quantum, tags.size(), drr_earns);
    foreach (tags[i])
      if (drr_left[tags[i]] != 0)
        model.fail($sformatf("tag %0d: %0d frames not seen in the round robin check", tags[i], drr_left[tags[i]]));
  endtask

  // TAG JOINING A ROTATION
  // Lane 0 stalls in its first frame, so it dispatches no more than a full
  // lane queue of the first round while tag 61 is staged. Tag 61 has no
  // deficit until the round ends, and the rotation must then reach it right
  // after the last tag of the round instead of starting again from tag 13.
  task automatic drr_late_tag();
    int tags[$] = '{13, 21, 30};
    int lengths[$] = '{5 * FRAME_BYTES, 5 * FRAME_BYTES, 5 * FRAME_BYTES};
    int initiators[$] = '{2, 2, 2};
    int limits[$] = '{0, 0, 0};
    int start;
    test_down[0] = 1;
    bm_queue.push_back(make_config(REG_QUANTUM, 4096));
    foreach (tags[i]) begin
      drr_left[tags[i]] = 5;
      drr_deficit[tags[i]] = 0;
    end
    queue_streams(tags, lengths, initiators, tags.size(), limits);
    wait_staged();
    wait_cycles(100);
    drr_quantum = 4096;
    drr_earns = 0;
    drr_last = -1;
    drr_on = 1;
    hold_lane(0);
    test_down[0] = 0;

    start = cycle;
    while (rx_count[0] == 0 && cycle - start < 10000)
      @(negedge clk);
    if (rx_count[0] == 0)
      model.fail("case not reached: lane 0 never started a frame");
    wait_cycles(1000);
    bm_queue.push_back(open_stream(61, 2, 4 * FRAME_BYTES));
    repeat (4)
      bm_queue.push_back(next_data(61));
    wait_staged();
    wait_cycles(100);
    drr_left[61] = 4;
    drr_deficit[61] = 0;
    release_lane(0);

    drain(40000);
    drr_on = 0;
    $display("round robin with tag 61 joining: %0d rounds", drr_earns);
    foreach (drr_left[t])
      if (drr_left[t] != 0)
        model.fail($sformatf("tag %0d: %0d frames not seen in the round robin check", t, drr_left[t]));
  endtask

  task automatic run_drr();
    for (int n = 1; n < 4; n++)
      test_down[n] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());
    drr_round('{13, 49, 61}, 2, 1024);
    drr_round('{13, 21, 61, 30, 43, 5}, 4, 1024);
    drr_round('{21, 61, 13}, 8, 4096);
    drr_round('{61, 21, 40, 13}, 6, 2048);
    drr_late_tag();
  endtask

  // STALLS NEAR THE END OF A FRAME
  // Lane 1 alone, its tready held low for a while at one dword of each frame,
  // a dword later each time, while the next frames wait in its queue.
  task automatic run_ring_stall();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    for (int n = 0; n < 4; n++)
      if (n != 1)
        test_down[n] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 8; t++) begin
      tags.push_back(t);
      initiators.push_back(t % 2);
      lengths.push_back(9216);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 8, limits);
    stall_length[1] = 300;
    for (int p = 200; p <= 256; p++) begin
      int frames = frames_on_lane[1];
      stall_at[1] = HEADER_DWORDS + p;
      while (frames_on_lane[1] == frames && cycle < max_cycles)
        @(negedge clk);
    end
    stall_at[1] = -1;
    drain(40000);
  endtask

  // DIRECTED RUN HELPERS
  task automatic wait_frames(int lane, int count, int limit);
    int start = cycle;
    while (frames_on_lane[lane] < count && cycle - start < limit)
      @(negedge clk);
    if (frames_on_lane[lane] < count) begin
      model.fail($sformatf("case not reached: lane %0d sent %0d frames, %0d expected", lane,
                           frames_on_lane[lane], count));
      show_state();
      finish_run();
    end
  endtask

  task automatic wait_connected(int lane, int initiator, int limit);
    int start = cycle;
    while (!(conn_state[lane] == C_OPEN && conn_init[lane] == initiator) && cycle - start < limit)
      @(negedge clk);
    if (conn_state[lane] != C_OPEN || conn_init[lane] != initiator) begin
      model.fail($sformatf("case not reached: lane %0d never connected to initiator %0d", lane, initiator));
      show_state();
      finish_run();
    end
  endtask

  task automatic wait_staged();
    while (bm_queue.size() != 0 || bm_busy)
      @(negedge clk);
  endtask

  // tready falls at dword 10 of the lane's next frame and stays low, so the
  // link layer knows the tag of a frame cut by a lane failure
  task automatic hold_lane(int lane);
    stall_at[lane] = HEADER_DWORDS + 4;
    stall_length[lane] = max_cycles;
  endtask

  task automatic release_lane(int lane);
    stall_at[lane] = -1;
    stall_left[lane] = 0;
  endtask

  // TAG BINDING ACROSS LANES
  // Tag 20 is parked on port 0 while lane 2 connects to the same initiator
  // and sends tag 43. Lane 0 then opens for the parked frames, so two lanes
  // are connected to initiator 5, and tag 43 must stay on lane 2. Lane 2
  // answers late, so a frame of tag 43 on lane 0 would pass one still due
  // on lane 2. Initiator 5 is reached through both ports here, the only run
  // where an initiator is.
  task automatic run_rebind();
    failover_rule = 1;
    reach[5] = 2'b11;
    for (int n = 0; n < 4; n++)
      test_down[n] = 1;
    set_ack(20, 100);
    ack_min[2] = 1500;
    ack_max[2] = 1600;
    bm_queue.push_back(address_config());
    bm_queue.push_back(open_stream(20, 5, 4 * FRAME_BYTES, 0));
    repeat (4)
      bm_queue.push_back(next_data(20));
    wait_staged();
    hold_lane(1);
    test_down[1] = 0;
    wait_connected(1, 5, 10000);
    wait_cycles(600);
    test_down[1] = 1;
    wait_cycles(100);
    release_lane(1);

    bm_queue.push_back(open_stream(43, 5, 16 * FRAME_BYTES, 1));
    repeat (16)
      bm_queue.push_back(next_data(43));
    test_down[2] = 0;
    wait_frames(2, 2, 10000);
    test_down[0] = 0;
    wait_connected(0, 5, 10000);
    test_down[1] = 0;
    drain(40000);
    $display("tag 43: %0d frames on lane 0, %0d on lane 2", frames_on_lane[0] - 4, frames_on_lane[2]);
  endtask

  // MOVE BACK TO A RETURNING LANE
  // Lane 3 moves a stalled queue to lane 2, which fails a few cycles into
  // the move. Lane 3 comes back up at once, so the frames of both lanes
  // belong on lane 3 while lane 2 stays down. The export_back run gives
  // lane 3 one-frame transfers only, and the export_split run one transfer
  // of eight frames, which must not be cut in two by the move.
  task automatic run_export_back(bit one_tag);
    int sent_before;
    failover_rule = 1;
    for (int n = 0; n < 4; n++)
      test_down[n] = n != 2;
    set_ack(20, 100);
    bm_queue.push_back(address_config());
    bm_queue.push_back(open_stream(51, 7, 16 * FRAME_BYTES));
    repeat (16)
      bm_queue.push_back(next_data(51));
    wait_connected(2, 7, 10000);
    hold_lane(3);
    if (one_tag) begin
      bm_queue.push_back(open_stream(50, 6, 8 * FRAME_BYTES));
      repeat (8)
        bm_queue.push_back(next_data(50));
    end else begin
      for (int t = 50; t < 58; t++) begin
        bm_queue.push_back(open_stream(t, 6, FRAME_BYTES));
        bm_queue.push_back(next_data(t));
      end
    end
    wait_staged();
    test_down[3] = 0;
    wait_connected(3, 6, 10000);
    wait_cycles(600);
    $display("lane 3 down at cycle %0d, lane 2 three cycles later", cycle);
    test_down[3] = 1;
    wait_cycles(3);
    test_down[2] = 1;
    wait_cycles(3);
    release_lane(3);
    test_down[3] = 0;
    sent_before = frames_on_lane[3];
    wait_cycles(4000);
    $display("lane 3 sent %0d frames while lane 2 was down", frames_on_lane[3] - sent_before);
    if (frames_on_lane[3] - sent_before < 4)
      model.fail($sformatf("lane 3 sent %0d frames in 4000 cycles while lane 2 was down; the frames of port 1 belong on lane 3",
                           frames_on_lane[3] - sent_before));
    test_down[2] = 0;
    drain(40000);
  endtask

  // DISPATCH CAPS OF A LANE PAIR
  // Under LANE_MAP 1 lanes 0 and 2 stall with six frames each and lane 0
  // fails, so lane 2 holds the twelve frames of its pair. Lane 3, of the
  // other pair, must still dispatch. The same follows under LANE_MAP 0 with
  // lane 3 failing onto lane 2 and lane 0 left to dispatch. LANE_MAP is
  // written only with no tag live, since it moves lanes between ports.
  task automatic run_pair_cap();
    int delivered;
    failover_rule = 1;
    for (int n = 0; n < 4; n++)
      test_down[n] = 1;
    set_ack(20, 100);
    bm_queue.push_back(address_config());
    bm_queue.push_back(make_config(REG_LANE_MAP, 1));

    // six frames on each of lanes 2 and 0
    hold_lane(2);
    hold_lane(0);
    bm_queue.push_back(open_stream(10, 2, 7 * FRAME_BYTES));
    repeat (7)
      bm_queue.push_back(next_data(10));
    wait_staged();
    test_down[2] = 0;
    wait_connected(2, 2, 10000);
    bm_queue.push_back(open_stream(11, 0, 7 * FRAME_BYTES));
    repeat (7)
      bm_queue.push_back(next_data(11));
    wait_staged();
    test_down[0] = 0;
    wait_connected(0, 0, 10000);
    wait_cycles(600);
    $display("lane 0 dropped at cycle %0d, its frames move to lane 2", cycle);
    test_down[0] = 1;
    wait_cycles(600);

    // lane 3 is paired with lane 1, which holds nothing
    bm_queue.push_back(open_stream(12, 4, 4 * FRAME_BYTES));
    repeat (4)
      bm_queue.push_back(next_data(12));
    test_down[3] = 0;
    wait_cycles(3000);
    delivered = model.live[12] == null ? 4 : model.live[12].delivered;
    $display("lane 3 sent %0d frames while lane 2 held the frames of its pair", frames_on_lane[3]);
    if (delivered < 4)
      model.fail($sformatf("tag 12: %0d of 4 frames ACKed on lane 3 in 3000 cycles; lane 2's frames count only against lane 0",
                           delivered));

    // the same under LANE_MAP 0, written once every tag has ended
    release_lane(2);
    release_lane(0);
    test_down[0] = 0;
    drain(40000);
    bm_queue.push_back(make_config(REG_LANE_MAP, 0));
    test_down[0] = 1;
    test_down[2] = 1;
    test_down[3] = 1;
    wait_staged();
    wait_cycles(100);
    hold_lane(2);
    hold_lane(3);
    bm_queue.push_back(open_stream(14, 4, 7 * FRAME_BYTES));
    repeat (7)
      bm_queue.push_back(next_data(14));
    wait_staged();
    test_down[2] = 0;
    wait_connected(2, 4, 10000);
    bm_queue.push_back(open_stream(15, 5, 7 * FRAME_BYTES));
    repeat (7)
      bm_queue.push_back(next_data(15));
    wait_staged();
    test_down[3] = 0;
    wait_connected(3, 5, 10000);
    wait_cycles(600);
    $display("lane 3 dropped at cycle %0d, its frames move to lane 2", cycle);
    test_down[3] = 1;
    wait_cycles(600);

    // lane 0 is paired with lane 1, which holds nothing
    bm_queue.push_back(open_stream(16, 0, 4 * FRAME_BYTES));
    repeat (4)
      bm_queue.push_back(next_data(16));
    test_down[0] = 0;
    wait_cycles(3000);
    delivered = model.live[16] == null ? 4 : model.live[16].delivered;
    $display("lane 0 sent %0d frames while lane 2 held the frames of its pair", frames_on_lane[0]);
    if (delivered < 4)
      model.fail($sformatf("tag 16: %0d of 4 frames ACKed on lane 0 in 3000 cycles; lane 2's frames count only against lane 3",
                           delivered));
    release_lane(2);
    release_lane(3);
    test_down[3] = 0;
    drain(40000);
  endtask

  // LANE QUEUE FILL
  // Under LANE_MAP 0 every lane stalls in a first frame of 1,024 bytes,
  // which keeps lead_ok high while short frames of its initiator are
  // dispatched behind it, and the lanes in `fail` then fall, so their queues
  // move to the partners in `keep`. Every tag is then aborted: the frames
  // still staged are flushed, and a kept lane, being ok, sends all that its
  // queue held. Those frames are counted against PORT_CAP: a lane and its
  // partner hold at most 12 frames together, so a queue never fills more
  // than 12 of its 16 entries.
  localparam int PORT_CAP = 12;

  task automatic fill_phase(int keep[2], int fail[2]);
    int lane_init[4] = '{0, 1, 4, 5};
    int tags[$];
    int sent_before[4];
    int start;
    bit stalled_all;
    for (int n = 0; n < 4; n++) begin
      test_down[n] = 1;
      hold_lane(n);
    end
    wait_cycles(100);

    // a long first frame for each lane
    for (int n = 0; n < 4; n++) begin
      int tag = tags.size();
      bm_queue.push_back(open_stream(tag, lane_init[n], FRAME_BYTES));
      bm_queue.push_back(next_data(tag));
      tags.push_back(tag);
    end
    wait_staged();
    for (int n = 0; n < 4; n++)
      test_down[n] = 0;
    start = cycle;
    stalled_all = 0;
    while (!stalled_all && cycle - start < 5000) begin
      @(negedge clk);
      stalled_all = 1;
      for (int n = 0; n < 4; n++)
        if (rx_count[n] < HEADER_DWORDS + 4)
          stalled_all = 0;
    end
    if (!stalled_all) begin
      model.fail("case not reached: not every lane stalled in a first frame");
      show_state();
      finish_run();
    end

    // short frames, more than the caps let through
    for (int k = 0; k < 9; k++)
      for (int n = 0; n < 4; n++) begin
        int tag = tags.size();
        bm_queue.push_back(open_stream(tag, conn_init[n], 64));
        bm_queue.push_back(next_data(tag));
        tags.push_back(tag);
      end
    wait_staged();
    wait_cycles(300);

    // partners fall and their queues move
    foreach (fail[i])
      test_down[fail[i]] = 1;
    wait_cycles(300);
    foreach (fail[i])
      release_lane(fail[i]);
    foreach (tags[i])
      bm_queue.push_back(make_abort(tags[i]));
    wait_staged();
    wait_cycles(300);

    // the fallen lanes come back empty, which clears their cut frames at the link layers
    for (int n = 0; n < 4; n++)
      sent_before[n] = frames_on_lane[n];
    foreach (fail[i])
      test_down[fail[i]] = 0;
    foreach (keep[i])
      release_lane(keep[i]);
    drain(20000);
    foreach (keep[i]) begin
      int held = frames_on_lane[keep[i]] - sent_before[keep[i]];
      $display("lane %0d held %0d frames, its own and those of lane %0d", keep[i], held, fail[i]);
      if (held < PORT_CAP)
        model.fail($sformatf("case not reached: lane %0d held %0d frames, not the %0d that the caps allow",
                             keep[i], held, PORT_CAP));
    end
  endtask

  task automatic run_queue_fill();
    failover_rule = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());
    fill_phase('{0, 2}, '{1, 3});
    fill_phase('{1, 3}, '{0, 2});
  endtask

  // PORT OF EACH TAG
  // Each port alone, then both under every lane map. The port layer
  // refuses an open to an initiator that the lane's port does not reach.
  task automatic ports_phase(string name, int first_tag, int initiators[$], int lane_map);
    int tags[$];
    int lengths[$];
    int limits[$];
    int frames_before[4];
    int opens_before[4];
    bm_queue.push_back(make_config(REG_LANE_MAP, lane_map));
    foreach (initiators[i]) begin
      tags.push_back(first_tag + i);
      lengths.push_back(1024 * random_range(1, 3) + (i % 3 == 0 ? 16 * random_range(1, 60) : 0));
      limits.push_back(0);
    end
    for (int n = 0; n < 4; n++) begin
      frames_before[n] = frames_on_lane[n];
      opens_before[n] = opens_on_lane[n];
    end
    queue_streams(tags, lengths, initiators, 6, limits);
    drain(60000);
    for (int n = 0; n < 4; n++) begin
      int port = port_of_lane(n, lane_map);
      bit used = 0;
      foreach (initiators[i])
        if (reach[initiators[i]][port])
          used = 1;
      $display("%s, LANE_MAP %0d: lane %0d (port %0d) %0d opens, %0d frames", name, lane_map, n, port,
               opens_on_lane[n] - opens_before[n], frames_on_lane[n] - frames_before[n]);
      if (!used && opens_on_lane[n] != opens_before[n])
        model.fail($sformatf("%s: lane %0d opened %0d connections with no tag of port %0d live", name, n,
                             opens_on_lane[n] - opens_before[n], port));
      if (used && frames_on_lane[n] == frames_before[n])
        model.fail($sformatf("case not reached: %s, LANE_MAP %0d: lane %0d sent no frame", name, lane_map, n));
    end
  endtask

  task automatic run_ports();
    int port0[$];
    int port1[$];
    int both[$];
    model.port_rule = 1;
    set_ack(20, 200);
    bm_queue.push_back(address_config());
    for (int t = 0; t < 16; t++) begin
      port0.push_back(t % 4);
      port1.push_back(4 + t % 4);
    end
    for (int t = 0; t < 24; t++)
      both.push_back((t * 3) % 8);
    ports_phase("port 0 only", 0, port0, 0);
    ports_phase("port 1 only", 16, port1, 0);
    ports_phase("both ports", 32, both, 0);
    ports_phase("both ports", 0, both, 1);
    ports_phase("both ports", 24, both, 2);
    ports_phase("port 1 only", 48, port1, 2);
    $display("opens refused for a port that does not reach the initiator: %0d", wrong_port_opens);
  endtask

  // OPENING ROTATION
  // Five initiators stay saturated on port 0 while a sixth gets a single
  // frame. MAX_BURST ends each connection after two frames, so the lanes
  // keep opening, and each must try the sixth within eight attempts.
  task automatic starve_attempt(int n, int dest, bit resend);
    if (cycle <= starve_from || port_of_lane(n, model.lane_map) != 0)
      return;
    if (resend) begin
      starve_resends++;
      return;
    end
    starve_attempts[n]++;
    if (dest == starve_init) begin
      starve_tried[n] = starve_attempts[n];
      starve_open = 0;
    end else if (starve_attempts[n] >= 8) begin
      model.fail($sformatf("lane %0d: %0d opens since cycle %0d without trying initiator %0d, which has a frame staged",
                           n, starve_attempts[n], starve_from, starve_init));
      starve_open = 0;
    end
  endtask

  task automatic starve_round(int tag, int round, ref int worst);
    sdp_packet open = open_stream(tag, starve_init, FRAME_BYTES);
    sdp_packet data = next_data(tag);
    int start;
    bm_queue.push_front(data);
    bm_queue.push_front(open);
    while (data.end_cycle < 0 && cycle < max_cycles)
      @(negedge clk);

    // opens decided before the frame was staged do not count
    starve_from = data.end_cycle + 16;
    for (int n = 0; n < 4; n++) begin
      starve_attempts[n] = 0;
      starve_tried[n] = -1;
    end
    starve_open = 1;
    start = cycle;
    while (model.live[tag] != null && model.live[tag].frames_sent == 0 && cycle - start < 12000)
      @(negedge clk);
    if (model.live[tag] != null && model.live[tag].frames_sent == 0)
      model.fail($sformatf("tag %0d: its single frame not sent %0d cycles after it was staged", tag, cycle - start));
    starve_open = 0;
    for (int t = 0; t < 5; t++)
      if (model.live[t] == null)
        model.fail($sformatf("case not reached: initiator %0d no longer saturated in round %0d", t, round));
    $display("round %0d: frame staged at cycle %0d, sent after %0d cycles; opens since: lane 0 %0d, lane 1 %0d; initiator %0d tried at attempt %0d of lane 0, %0d of lane 1",
             round, data.end_cycle, cycle - data.end_cycle, starve_attempts[0], starve_attempts[1], starve_init,
             starve_tried[0], starve_tried[1]);
    for (int n = 0; n < 2; n++)
      if (starve_attempts[n] > worst)
        worst = starve_attempts[n];
  endtask

  task automatic run_starve();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    int worst = 0;
    model.port_rule = 1;
    for (int i = 0; i < 8; i++)
      reach[i] = i < 6 ? 2'b01 : 2'b10;
    test_down[2] = 1;
    test_down[3] = 1;
    set_ack(20, 200);
    starve_init = 5;
    max_cycles = 300000;
    bm_queue.push_back(address_config());
    bm_queue.push_back(make_config(REG_MAX_BURST, 2 * FRAME_BYTES));
    for (int t = 0; t < 5; t++) begin
      tags.push_back(t);
      initiators.push_back(t);
      lengths.push_back(34 * FRAME_BYTES);
      limits.push_back(0);
    end
    queue_streams(tags, lengths, initiators, 5, limits);
    wait_cycles(4000);
    for (int round = 0; round < 10; round++) begin
      starve_round(40 + round, round, worst);
      wait_cycles(random_range(100, 1200));
    end
    $display("most opens of a lane before initiator %0d was tried: %0d (bound 8); %0d opens for frames sent again",
             starve_init, worst, starve_resends);
    drain(80000);
  endtask

  // TAG_ABORT WITH NOTHING TO RETURN
  // Before any DATA, the abort's pulse carries 0 lines and crd_tag_done.
  // After the tag's last frame is sent, the abort is placed from two cycles
  // before its ACK to one cycle after the done pulse. Every tag is then
  // opened again and run to its end.
  // The TAG_OPEN is either armed for the cycle after crd_tag_done or sent now.
  task automatic run_reopened(int tag, bit armed, int initiator = 0, int length = 0);
    int start = cycle;
    if (!armed)
      bm_queue.push_back(open_stream(tag, initiator, length));
    while (reopen[tag] != null && cycle - start < 20000)
      @(negedge clk);
    if (reopen[tag] != null) begin
      model.fail($sformatf("tag %0d: never opened again", tag));
      reopen[tag] = null;
    end
    for (int b = 0; b < streams[tag].length; b += FRAME_BYTES)
      bm_queue.push_back(next_data(tag));
    drain(20000);
  endtask

  task automatic abort_before_data(int tag, int initiator, int delay);
    sdp_packet open = open_stream(tag, initiator, 3 * FRAME_BYTES);
    sdp_packet abort = make_abort(tag);
    int start = cycle;
    tag_pulses[tag] = 0;
    tag_done_at[tag] = -1;
    abort.glued = delay == 0;
    abort.gap = delay;
    bm_queue.push_back(open);
    bm_queue.push_back(abort);
    reopen[tag] = open_stream(tag, initiator, 2 * FRAME_BYTES + 64);
    reopen_done_cycle[tag] = -1;
    while (tag_done_at[tag] < 0 && cycle - start < 2000)
      @(negedge clk);
    $display("abort %0d cycles after the open of tag %0d: taken at %0d, crd_tag_done at %0d, %0d pulses, last with %0d lines",
             abort.sent_cycle - open.sent_cycle, tag, abort.sent_cycle, tag_done_at[tag], tag_pulses[tag],
             tag_pulse_lines[tag]);
    if (tag_done_at[tag] < 0)
      model.fail($sformatf("tag %0d: no crd_tag_done within 2000 cycles of a TAG_ABORT before any DATA", tag));
    else if (tag_pulses[tag] != 1 || tag_pulse_lines[tag] != 0)
      model.fail($sformatf("tag %0d: TAG_ABORT before any DATA gave %0d pulses, the last with %0d lines; one pulse of 0 lines expected",
                           tag, tag_pulses[tag], tag_pulse_lines[tag]));
    run_reopened(tag, 1);
  endtask

  // Gives the done pulse's cycle less the ACK's, or -1.
  task automatic abort_after_data(int tag, int initiator, int offset, output int latency, output bit in_window);
    sdp_packet abort = make_abort(tag);
    int lane = -1;
    int start = cycle;
    int ack_at;
    latency = -1;
    in_window = 0;
    tag_pulses[tag] = 0;
    tag_done_at[tag] = -1;
    set_ack(1 << 20, 1 << 20);
    bm_queue.push_back(open_stream(tag, initiator, 2 * FRAME_BYTES));
    bm_queue.push_back(next_data(tag));
    bm_queue.push_back(next_data(tag));
    while (lane < 0 && cycle - start < 10000) begin
      @(negedge clk);
      for (int n = 0; n < 4; n++)
        if (model.lanes[n].unanswered.size() == 2 && model.lanes[n].unanswered[1].transfer == model.live[tag])
          lane = n;
    end
    if (lane < 0) begin
      model.fail($sformatf("case not reached: the two frames of tag %0d never both sent", tag));
      show_state();
      finish_run();
    end

    // first frame answered now, the last at edge ack_at, the abort taken at ack_at + offset
    ack_at = cycle + 40;
    model.lanes[lane].unanswered[0].due = cycle;
    model.lanes[lane].unanswered[1].due = ack_at - 1;
    last_due[lane] = ack_at - 1;
    set_ack(20, 60);
    abort.start_at = ack_at + offset - 1;
    bm_queue.push_back(abort);
    while ((tag_done_at[tag] < 0 || abort.sent_cycle < 0) && cycle - start < 20000)
      @(negedge clk);
    wait_cycles(4);
    if (abort.sent_cycle != ack_at + offset || ack_taken_at[lane] != ack_at)
      model.fail($sformatf("bench: TAG_ABORT taken at %0d and ACK at %0d, expected %0d and %0d", abort.sent_cycle,
                           ack_taken_at[lane], ack_at + offset, ack_at));
    if (tag_done_at[tag] >= 0) begin
      latency = tag_done_at[tag] - ack_at;
      in_window = abort.sent_cycle >= ack_at && abort.sent_cycle < tag_done_at[tag];
    end
    $display("tag %0d on lane %0d: last ACK at %0d, TAG_ABORT at %0d, crd_tag_done at %0d, %0d pulses, drops %0d%s",
             tag, lane, ack_at, abort.sent_cycle, tag_done_at[tag], tag_pulses[tag], model.drops,
             in_window ? ", abort between the ACK and crd_tag_done" : "");
    if (tag_done_at[tag] < 0)
      model.fail($sformatf("tag %0d: no crd_tag_done", tag));
    if (abort.sent_cycle == tag_done_at[tag])
      model.fail("bench: TAG_ABORT placed in the cycle of crd_tag_done");
    run_reopened(tag, 0, initiator, FRAME_BYTES + 256);
  endtask

  // ABORT WHILE A CONNECTION OPENS
  // The lane opens for the tag's only frame, the answer is held and the
  // abort drops that frame. The connection then opens with nothing to send
  // and must be closed. The partner lane is held down, so the lane under
  // test is the only one of its port that can open.
  task automatic abort_while_opening(int lane, int tag);
    int partner = partner_lane(lane, model.lane_map);
    int initiator = 4 * port_of_lane(lane, model.lane_map) + lane;
    int start;
    test_down[partner] = 1;
    wait_cycles(8);
    tag_pulses[tag] = 0;
    tag_done_at[tag] = -1;
    hold_answers = 1;
    bm_queue.push_back(open_stream(tag, initiator, FRAME_BYTES));
    bm_queue.push_back(next_data(tag));

    start = cycle;
    while (!(conn_state[lane] == C_OPENING && conn_init[lane] == initiator) && cycle - start < 5000)
      @(negedge clk);
    if (conn_state[lane] != C_OPENING || conn_init[lane] != initiator) begin
      model.fail($sformatf("case not reached: lane %0d never opened to initiator %0d", lane, initiator));
      show_state();
      finish_run();
    end
    bm_queue.push_back(make_abort(tag));
    while (tag_done_at[tag] < 0 && cycle - start < 5000)
      @(negedge clk);
    if (tag_done_at[tag] < 0)
      model.fail($sformatf("tag %0d: no crd_tag_done after a TAG_ABORT of its only staged frame", tag));

    hold_answers = 0;
    conn_answer_at[lane] = cycle;
    start = cycle;
    while (conn_state[lane] != C_IDLE && cycle - start < 2000)
      @(negedge clk);
    if (conn_state[lane] != C_IDLE)
      model.fail($sformatf("lane %0d: connection with nothing to send still open after 2000 cycles", lane));
    else
      $display("lane %0d: connection opened after its only frame was aborted, idle again after %0d cycles", lane,
               cycle - start);
    test_down[partner] = 0;
    drain(20000);
  endtask

  // EVENTS BEHIND A FLUSH
  // A second TAG_ABORT comes while the first one's flush walks a chain of 32
  // lines, and fourteen one-beat DATA packets follow it. The buffer manager
  // holds the credits that they need, so the block takes one beat every
  // cycle: s_axis_tready never falls with a beat waiting. The case is
  // reached when the last of them is taken before tag 13's crd_tag_done.
  // Every lane is down until the burst is in.
  task automatic abort_backlog();
    int burst[$];
    int stalls;
    sdp_packet last;
    for (int n = 0; n < 4; n++)
      test_down[n] = 1;
    wait_cycles(100);
    bm_queue.push_back(open_stream(12, 0, 8 * FRAME_BYTES));
    repeat (8)
      bm_queue.push_back(next_data(12));
    bm_queue.push_back(open_stream(13, 1, 16));
    bm_queue.push_back(next_data(13));
    for (int i = 0; i < 14; i++) begin
      bm_queue.push_back(open_stream(40 + i, i % 8, 16));
      burst.push_back(40 + i);
    end
    wait_staged();
    wait_cycles(20);

    stalls = ingress_stalls;
    tag_done_at[13] = -1;
    bm_queue.push_back(make_abort(12));
    bm_queue.push_back(make_abort(13));
    foreach (burst[i]) begin
      last = next_data(burst[i]);
      bm_queue.push_back(last);
    end
    wait_staged();
    $display("%0d cycles of s_axis_tready low with a beat waiting behind the TAG_ABORTs of tags 12 and 13",
             ingress_stalls - stalls);
    if (ingress_stalls != stalls)
      model.fail($sformatf("s_axis_tready low with a beat waiting for %0d cycles behind the TAG_ABORTs of tags 12 and 13, with the credits held",
                           ingress_stalls - stalls));
    if (tag_done_at[13] >= 0 && tag_done_at[13] <= last.end_cycle)
      model.fail("case not reached: tag 13's crd_tag_done came before the last DATA packet behind its TAG_ABORT");
    for (int n = 0; n < 4; n++)
      test_down[n] = 0;
    drain(20000);
  endtask

  task automatic run_abort_empty();
    int latency;
    int windows = 0;
    bit in_window;
    set_ack(20, 60);
    bm_queue.push_back(address_config());

    abort_before_data(9, 1, 0);
    abort_before_data(9, 1, 30);
    abort_before_data(50, 6, 0);
    abort_before_data(50, 6, 200);

    for (int n = 0; n < 4; n++)
      abort_while_opening(n, 33 + n);

    // the first abort comes well after the done pulse and gives its latency
    abort_after_data(21, 2, 60, latency, in_window);
    if (latency < 1) begin
      model.fail($sformatf("crd_tag_done %0d cycles after the last ACK; no window for TAG_ABORT", latency));
      finish_run();
    end
    for (int offset = -2; offset <= latency + 1; offset++) begin
      int tag = offset % 2 == 0 ? 21 : 58;
      int measured;
      if (offset == latency)
        continue;
      abort_after_data(tag, offset % 2 == 0 ? 2 : 7, offset, measured, in_window);
      windows += in_window;
    end
    $display("crd_tag_done %0d cycles after the last ACK; %0d aborts placed between them", latency, windows);
    if (windows < latency)
      model.fail("case not reached: not every cycle between the last ACK and crd_tag_done held a TAG_ABORT");
    abort_backlog();
  endtask

  // BINDING OF A MOVED TAG
  // Lane 0 sends tag 43 to initiator 3 while lane 1, slow to be answered,
  // sends tag 40 to initiator 0. Lane 0 fails for a cycle and its frames of
  // tag 43 move to lane 1, which reaches them only after its own connection.
  // Lane 0 is back meanwhile and may open to initiator 3, but the next frame
  // of tag 43 must still wait for lane 1.
  task automatic blip_moved_binding();
    int moved_before = moved_frames;
    test_down[1] = 1;
    bm_queue.push_back(open_stream(43, 3, 8 * FRAME_BYTES));
    repeat (8)
      bm_queue.push_back(next_data(43));
    wait_connected(0, 3, 10000);
    ack_min[1] = 500;
    ack_max[1] = 510;
    bm_queue.push_back(open_stream(40, 0, 8 * FRAME_BYTES));
    repeat (8)
      bm_queue.push_back(next_data(40));
    test_down[1] = 0;
    wait_connected(1, 0, 10000);
    drop_lane_when_busy(0, 1, 43);
    drain(40000);
    ack_min[1] = 20;
    ack_max[1] = 300;
    $display("lane 0 with tag 43: %0d frames moved to lane 1", moved_frames - moved_before);
    if (moved_frames - moved_before < 2)
      model.fail("case not reached: fewer than two frames of tag 43 unanswered when lane 0 fell");
  endtask

  // ONE-CYCLE LANE FAILURE
  task automatic run_lane_blip();
    int tags[$];
    int lengths[$];
    int initiators[$];
    int limits[$];
    int blips[4] = '{1, 0, 2, 3};
    int next_tag = 0;
    failover_rule = 1;
    set_ack(20, 300);
    bm_queue.push_back(address_config());
    foreach (blips[b]) begin
      int moved_before = moved_frames;
      tags.delete();
      lengths.delete();
      initiators.delete();
      limits.delete();
      for (int i = 0; i < 16; i++) begin
        tags.push_back(next_tag);
        initiators.push_back(next_tag % 8);
        lengths.push_back(2048 + (i % 4 == 1 ? 528 : 0));
        limits.push_back(0);
        next_tag = (next_tag + 1) % 64;
      end
      queue_streams(tags, lengths, initiators, 6, limits);
      drop_lane_when_busy(blips[b], 1);
      drain(40000);
      $display("lane %0d: %0d frames moved to lane %0d", blips[b], moved_frames - moved_before,
               partner_lane(blips[b], model.lane_map));
      if (moved_frames - moved_before < 2)
        model.fail($sformatf("case not reached: fewer than two frames unanswered when lane %0d fell", blips[b]));
    end
    blip_moved_binding();
  endtask

  // LANE_MAP GUARD
  // Lane 0 stays down in these runs, so a tag of port 0 leaves on the lane
  // that the map in force pairs with lane 0: lane 1, 2 or 3 under maps 0, 1
  // and 2. Initiators 0 to 3 are reached through port 0 only and 4 to 7
  // through port 1 only.
  function automatic void check_lane(int tag, int lane_map);
    int ssp_tag = int'(streams[tag].ssp_tag);
    int port = streams[tag].port;
    int lane;
    if (!model.by_ssp.exists(ssp_tag)) begin
      model.fail($sformatf("tag %0d: TAG_OPEN not taken", tag));
      return;
    end
    lane = model.by_ssp[ssp_tag].last_lane;
    $display("tag %0d of port %0d left on lane %0d under LANE_MAP %0d", tag, port, lane, lane_map);
    if (lane < 0)
      model.fail($sformatf("tag %0d of port %0d sent no frame", tag, port));
    else if (port_of_lane(lane, lane_map) != port || (port == 0 && lane != partner_lane(0, lane_map)))
      model.fail($sformatf("tag %0d of port %0d left on lane %0d, not on a lane of its port under LANE_MAP %0d",
                           tag, port, lane, lane_map));
  endfunction

  // a one-frame tag of each port after the write
  task automatic map_probe(int first_tag, int lane_map);
    bm_queue.push_back(open_stream(first_tag, 0, FRAME_BYTES));
    bm_queue.push_back(next_data(first_tag));
    bm_queue.push_back(open_stream(first_tag + 1, 4, FRAME_BYTES));
    bm_queue.push_back(next_data(first_tag + 1));
    drain(20000);
    check_lane(first_tag, lane_map);
    check_lane(first_tag + 1, lane_map);
  endtask

  // Waits for the CONFIG packet to be taken, then checks crd_drops at the
  // pins and the map that the model holds. With in_traffic set, a lane must
  // have had a frame in flight in the cycle of its last beat.
  task automatic map_write_done(sdp_packet write, int drops_before, int refused, int lane_map, bit in_traffic = 0);
    int start = cycle;
    int model_drops = model.drops;
    bit quiet = 1;
    while (write.end_cycle < 0 && cycle - start < 5000) begin
      @(negedge clk);
      quiet = lanes_quiet();
    end
    if (write.end_cycle < 0) begin
      model.fail("case not reached: CONFIG packet not taken within 5000 cycles");
      show_state();
      finish_run();
    end
    if (in_traffic && quiet)
      model.fail("case not reached: no frame in flight when the CONFIG packet was taken");
    wait_cycles(8);
    $display("CONFIG of %0d beats taken at cycles %0d to %0d: crd_drops %0d to %0d, LANE_MAP %0d in the model",
             write.beats.size(), write.beat_cycles[0], write.end_cycle, drops_before, crd_drops, model.lane_map);
    if (8'(crd_drops - 8'(drops_before)) != 8'(refused))
      model.fail($sformatf("crd_drops moved by %0d for a CONFIG packet with %0d refused writes",
                           8'(crd_drops - 8'(drops_before)), refused));
    if (model.lane_map != lane_map)
      model.fail($sformatf("bench: the model holds LANE_MAP %0d, the case expects %0d", model.lane_map, lane_map));
  endtask

  // Refused while a tag is live: in the cycle after its TAG_OPEN, in a
  // packet of several writes while frames are on the lanes, and after the
  // TAG_ABORT of the only live tag.
  task automatic run_map_live();
    sdp_packet open;
    sdp_packet abort;
    sdp_packet write;
    int drops;
    int start;
    test_down[0] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());

    // the cycle after a TAG_OPEN
    open = open_stream(1, 0, FRAME_BYTES);
    write = make_config(REG_LANE_MAP, 1);
    drops = int'(crd_drops);
    bm_queue.push_back(open);
    bm_queue.push_back(write);
    bm_queue.push_back(next_data(1));
    map_write_done(write, drops, 1, 0);
    if (write.beat_cycles[0] != open.sent_cycle + 1)
      model.fail($sformatf("case not reached: TAG_OPEN taken at %0d, LANE_MAP at %0d", open.sent_cycle,
                           write.beat_cycles[0]));
    drain(20000);
    check_lane(1, 0);

    // during traffic of port 1, with writes that take effect around it
    bm_queue.push_back(open_stream(2, 5, 4 * FRAME_BYTES));
    repeat (2)
      bm_queue.push_back(next_data(2));
    start = cycle;
    while (!(rx_count[2] > 20 || rx_count[3] > 20) && cycle - start < 5000)
      @(negedge clk);
    write = make_config(REG_PORT0_ADDR, 32'h0097_8675);
    add_config_beat(write, REG_LANE_MAP, 2);
    add_config_beat(write, REG_MAX_BURST, FRAME_BYTES);
    add_config_beat(write, REG_LANE_MAP, 3);
    add_config_beat(write, REG_QUANTUM, 2048);
    drops = int'(crd_drops);
    bm_queue.push_front(write);
    repeat (2)
      bm_queue.push_back(next_data(2));
    map_write_done(write, drops, 2, 0, 1);
    if (model.port_addr[0] != 24'h97_8675 || model.max_burst != FRAME_BYTES || model.quantum != 2048)
      model.fail("bench: the model did not take the other writes of the packet");
    burst_from = write.end_cycle + 20;
    drain(20000);
    check_lane(2, 0);
    map_probe(10, 0);
    $display("connections opened under MAX_BURST %0d after the packet: %0d", FRAME_BYTES, burst_connections);
    if (burst_connections < 3)
      model.fail("case not reached: fewer than three connections opened under the MAX_BURST of the packet");

    // after the TAG_ABORT of the only live tag, before its crd_tag_done
    ack_min[1] = 300;
    ack_max[1] = 300;
    bm_queue.push_back(open_stream(3, 2, 2 * FRAME_BYTES));
    repeat (2)
      bm_queue.push_back(next_data(3));
    start = cycle;
    while (model.unanswered_of(1) == 0 && cycle - start < 5000)
      @(negedge clk);
    if (model.unanswered_of(1) == 0 || model.live_count() != 1) begin
      model.fail("case not reached: tag 3 not alone with a frame unanswered on lane 1");
      show_state();
      finish_run();
    end
    abort = make_abort(3);
    write = make_config(REG_LANE_MAP, 1);
    tag_done_at[3] = -1;
    drops = int'(crd_drops);
    bm_queue.push_back(abort);
    bm_queue.push_back(write);
    map_write_done(write, drops, 1, 0);
    ack_min[1] = 20;
    ack_max[1] = 60;
    drain(20000);
    $display("tag 3: TAG_ABORT taken at %0d, LANE_MAP at %0d, crd_tag_done at %0d", abort.sent_cycle,
             write.beat_cycles[0], tag_done_at[3]);
    if (abort.dropped || write.beat_cycles[0] != abort.sent_cycle + 1 || tag_done_at[3] <= write.beat_cycles[0])
      model.fail("case not reached: LANE_MAP not taken between the TAG_ABORT and the crd_tag_done of tag 3");
    map_probe(12, 0);
  endtask

  // Returns the pulse's cycle less the cycle of the TAG_ABORT taken right
  // after the tag's TAG_OPEN, with no other traffic.
  task automatic abort_latency(int tag, output int latency);
    sdp_packet abort = make_abort(tag);
    int start = cycle;
    tag_done_at[tag] = -1;
    bm_queue.push_back(open_stream(tag, 0, FRAME_BYTES));
    bm_queue.push_back(abort);
    while (tag_done_at[tag] < 0 && cycle - start < 2000)
      @(negedge clk);
    latency = tag_done_at[tag] - abort.sent_cycle;
    if (tag_done_at[tag] < 0 || latency < 1) begin
      model.fail($sformatf("tag %0d: no crd_tag_done after its TAG_ABORT, or in the same cycle", tag));
      finish_run();
    end
    wait_cycles(20);
  endtask

  // A LANE_MAP write behind the TAG_ABORT of the only live tag, `offset`
  // cycles after that tag's crd_tag_done (0 is the pulse's own cycle).
  task automatic map_at_pulse(int tag, int latency, int offset, int value, int refused, int lane_map);
    sdp_packet abort = make_abort(tag);
    sdp_packet write = make_config(REG_LANE_MAP, value);
    int drops = int'(crd_drops);
    tag_done_at[tag] = -1;
    write.gap = latency - 1 + offset;
    write.glued = write.gap == 0;
    bm_queue.push_back(open_stream(tag, 0, FRAME_BYTES));
    bm_queue.push_back(abort);
    bm_queue.push_back(write);
    map_write_done(write, drops, refused, lane_map);
    $display("tag %0d: TAG_ABORT taken at %0d, crd_tag_done at %0d, LANE_MAP %0d at %0d", tag, abort.sent_cycle,
             tag_done_at[tag], value, write.beat_cycles[0]);
    if (write.beat_cycles[0] != tag_done_at[tag] + offset)
      model.fail($sformatf("case not reached: LANE_MAP taken %0d cycles after the crd_tag_done, not %0d",
                           write.beat_cycles[0] - tag_done_at[tag], offset));
    if (model.live_count() != 0)
      model.fail("case not reached: another tag live beside the aborted one");
  endtask

  // The cycle of the last live tag's crd_tag_done and the cycle after it.
  task automatic run_map_edge();
    int latency;
    sdp_packet write;
    int drops;
    int start;
    test_down[0] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());
    wait_staged();
    wait_cycles(20);
    abort_latency(5, latency);
    $display("crd_tag_done %0d cycles after a TAG_ABORT that follows its TAG_OPEN", latency);

    // refused in the pulse's cycle, taken in the next
    map_at_pulse(5, latency, 0, 1, 1, 0);
    map_probe(20, 0);
    map_at_pulse(5, latency, 1, 2, 0, 2);
    map_probe(22, 2);

    // the cycle after the pulse that an ACK gives
    write = make_config(REG_LANE_MAP, 1);
    drops = int'(crd_drops);
    tag_done_at[6] = -1;
    bm_queue.push_back(open_stream(6, 1, FRAME_BYTES));
    bm_queue.push_back(next_data(6));
    reopen[6] = write;
    map_write_done(write, drops, 0, 1);
    reopen_done_cycle[6] = -1;
    $display("tag 6: crd_tag_done at %0d, LANE_MAP at %0d", tag_done_at[6], write.beat_cycles[0]);
    if (model.by_ssp[int'(streams[6].ssp_tag)].delivered != 1 || write.beat_cycles[0] != tag_done_at[6] + 1)
      model.fail("case not reached: LANE_MAP not taken in the cycle after the crd_tag_done of tag 6's ACK");
    check_lane(6, 2);
    map_probe(24, 1);
  endtask

  // LANE_MAP AND CONNECTIONS
  // From release 1.4 a LANE_MAP write is also refused while a lane's
  // connection counts, from the cycle before connN_open through the cycle
  // after its rejection, its connN_closed or its lane's first low cycle.
  // Lane 0 is down whenever a probe runs, as in the cases above, and the
  // tags are of one line, so a tag of port 0 shows the map that the block
  // holds.
  function automatic sdp_packet map_beat_at(int value, int at);
    sdp_packet p = make_config(REG_LANE_MAP, value);
    p.start_at = at - 1;
    bm_queue.push_back(p);
    return p;
  endfunction

  function automatic void check_beat_at(sdp_packet p, int at, string what);
    int taken = p.beat_cycles.size() > 0 ? p.beat_cycles[0] : -1;
    if (taken != at)
      model.fail($sformatf("case not reached: LANE_MAP beat %s taken in cycle %0d, planned for %0d", what, taken,
                           at));
  endfunction

  function automatic void check_pin_at(int seen, int at, string what);
    if (seen != at)
      model.fail($sformatf("case not reached: %s in cycle %0d, planned for %0d", what, seen, at));
  endfunction

  task automatic wait_until(int at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // The answer to the lane's open, or connN_closed, goes on the pins in cycle `at`.
  task automatic answer_at(int lane, int at, bit reject);
    conn_reject_next[lane] = reject;
    conn_answer_at[lane] = at - 1;
  endtask

  // Compares crd_drops at the pins and the model's map with what the case expects.
  task automatic expect_writes(int drops_before, int refused, int lane_map, string where);
    wait_staged();
    wait_cycles(8);
    $display("%s: crd_drops %0d to %0d, LANE_MAP %0d in the model", where, drops_before, crd_drops, model.lane_map);
    if (8'(crd_drops - 8'(drops_before)) != 8'(refused))
      model.fail($sformatf("%s: crd_drops moved by %0d, %0d refused LANE_MAP writes expected", where,
                           8'(crd_drops - 8'(drops_before)), refused));
    if (model.lane_map != lane_map)
      model.fail($sformatf("bench: %s: the model holds LANE_MAP %0d, the case expects %0d", where, model.lane_map,
                           lane_map));
  endtask

  // one-line tag of port 0, which leaves on the lane paired with lane 0
  task automatic small_probe(int tag, int lane_map);
    bm_queue.push_back(open_stream(tag, 0, 64));
    bm_queue.push_back(next_data(tag));
    drain(5000);
    check_lane(tag, lane_map);
  endtask

  // The lane opens for a tag of one line and the answer is held. The tag is
  // then aborted, so from the cycle after its crd_tag_done no tag is live
  // while the connection is still being opened.
  task automatic open_then_abort(int lane, int tag, int initiator);
    int start = cycle;
    hold_answers = 1;
    tag_done_at[tag] = -1;
    bm_queue.push_back(open_stream(tag, initiator, 64));
    bm_queue.push_back(next_data(tag));
    while (!(conn_state[lane] == C_OPENING && conn_init[lane] == initiator) && cycle - start < 3000)
      @(negedge clk);
    if (conn_state[lane] != C_OPENING || conn_init[lane] != initiator) begin
      model.fail($sformatf("case not reached: lane %0d never opened to initiator %0d", lane, initiator));
      show_state();
      finish_run();
    end
    bm_queue.push_back(make_abort(tag));
    while (tag_done_at[tag] < 0 && cycle - start < 3000)
      @(negedge clk);
    hold_answers = 0;
    if (tag_done_at[tag] < 0 || model.live_count() != 0 || conn_state[lane] != C_OPENING) begin
      model.fail($sformatf("case not reached: tag %0d not ended while lane %0d waits for its answer", tag, lane));
      show_state();
      finish_run();
    end
  endtask

  // Opens and rejections. A write while lane 1 sends its tag, then a packet
  // of LANE_MAP beats, one a cycle, from the cycle in which lane 1 comes
  // back up past its connN_open, while the tag is live. That tag is then
  // aborted and the open rejected, with beats on the rejection, the cycle
  // after, the first accepted cycle and the back-off. Last, lane 3 falls
  // while it opens under LANE_MAP 2.
  task automatic run_map_open();
    sdp_packet opening;
    sdp_packet reject_beat[4];
    sdp_packet down_beat[2];
    sdp_packet live_beat;
    int drops;
    int up_at;
    int at;
    int on_open;
    test_down[0] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());
    drops = int'(crd_drops);

    // a write while the tag is live and lane 1 connected
    bm_queue.push_back(open_stream(1, 1, 64));
    bm_queue.push_back(next_data(1));
    wait_connected(1, 1, 2000);
    live_beat = make_config(REG_LANE_MAP, 2);
    bm_queue.push_back(live_beat);
    wait_staged();
    if (!(live_beat.beat_cycles[0] > opened_pin[1] && model.live[1] != null && conn_state[1] == C_OPEN))
      model.fail("case not reached: LANE_MAP not taken while tag 1 was live and lane 1 connected");
    drain(5000);

    // the open and the cycle after, with the tag live
    test_down[1] = 1;
    wait_cycles(20);
    hold_answers = 1;
    bm_queue.push_back(open_stream(2, 1, 64));
    bm_queue.push_back(next_data(2));
    wait_staged();
    wait_cycles(20);
    up_at = cycle + 2;
    opening = make_config(REG_LANE_MAP, 1);
    for (int b = 1; b < 40; b++)
      add_config_beat(opening, REG_LANE_MAP, 1 + b % 2);
    opening.start_at = up_at - 1;
    bm_queue.push_back(opening);
    test_down[1] = 0;
    wait_staged();
    on_open = -1;
    for (int b = 0; b + 1 < opening.beat_cycles.size(); b++)
      if (opening.beat_cycles[b] == open_seen[1] && opening.beat_cycles[b + 1] == open_seen[1] + 1)
        on_open = b;
    $display("lane 1: conn1_open at %0d, %0d cycles after lane1_up rose; LANE_MAP beats taken from %0d to %0d",
             open_seen[1], open_seen[1] - up_at, opening.beat_cycles[0], opening.end_cycle);
    if (on_open < 0 || open_seen[1] < up_at || conn_state[1] != C_OPENING)
      model.fail("case not reached: no LANE_MAP beats on conn1_open and the cycle after");
    expect_writes(drops, 41, 0, "writes while a tag is live");

    // rejected with no tag live, then the back-off
    bm_queue.push_back(make_abort(2));
    tag_done_at[2] = -1;
    while (tag_done_at[2] < 0 && cycle < up_at + 2000)
      @(negedge clk);
    hold_answers = 0;
    if (tag_done_at[2] < 0 || conn_state[1] != C_OPENING) begin
      model.fail("case not reached: tag 2 not ended while lane 1 waits for its answer");
      show_state();
      finish_run();
    end
    drops = int'(crd_drops);
    at = cycle + 6;
    answer_at(1, at, 1);
    reject_beat[0] = map_beat_at(1, at);
    reject_beat[1] = map_beat_at(2, at + 1);
    reject_beat[2] = map_beat_at(1, at + 2);
    reject_beat[3] = map_beat_at(2, at + 30);
    wait_until(at + 32);
    check_pin_at(rejected_pin[1], at, "conn1_rejected");
    check_beat_at(reject_beat[0], at, "on conn1_rejected");
    check_beat_at(reject_beat[1], at + 1, "after conn1_rejected");
    check_beat_at(reject_beat[2], at + 2, "two cycles after conn1_rejected");
    check_beat_at(reject_beat[3], at + 30, "in lane 1's back-off");
    expect_writes(drops, 2, 2, "a rejection");
    small_probe(3, 2);

    // lane 3, of port 0 under LANE_MAP 2, falls while it opens
    drops = int'(crd_drops);
    open_then_abort(3, 4, 1);
    at = cycle + 2;
    test_down[3] = 1;
    down_beat[0] = map_beat_at(1, at + 1);
    down_beat[1] = map_beat_at(0, at + 2);
    wait_until(at + 4);
    check_pin_at(down_cycle[3] + 1, at, "first cycle with lane3_up low");
    check_beat_at(down_beat[0], at + 1, "after lane3_up fell");
    check_beat_at(down_beat[1], at + 2, "two cycles after lane3_up fell");
    expect_writes(drops, 1, 0, "lane 3 down while it opens");
    wait_cycles(20);
    test_down[3] = 0;
    small_probe(5, 0);
  endtask

  // Opened and closed connections with no tag live. Lane 1 opens, its tag is
  // aborted and the open answered; the connection has nothing to send, so
  // the block closes it, and connN_closed is held. The first pass measures
  // the cycles from connN_opened to connN_close, with beats on the answer
  // and the cycle after, a packet of several writes while the close waits
  // and beats on connN_closed, the cycle after and the first accepted
  // cycle. The second pass places beats on the close and the cycle after.
  task automatic run_map_close();
    sdp_packet opened_beat[2];
    sdp_packet closed_beat[3];
    sdp_packet close_beat[2];
    sdp_packet mixed;
    int drops;
    int at;
    int close_after;
    int close_at;
    int start;
    test_down[0] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());
    drops = int'(crd_drops);

    // connN_opened, then the close, held
    open_then_abort(1, 1, 1);
    hold_closes = 1;
    at = cycle + 6;
    answer_at(1, at, 0);
    opened_beat[0] = map_beat_at(1, at);
    opened_beat[1] = map_beat_at(3, at + 1);
    start = cycle;
    while (conn_state[1] != C_CLOSING && cycle - start < 2000)
      @(negedge clk);
    if (conn_state[1] != C_CLOSING) begin
      model.fail("case not reached: lane 1 did not close its empty connection");
      show_state();
      finish_run();
    end
    close_at = close_seen[1];
    close_after = close_at - at;
    check_pin_at(opened_pin[1], at, "conn1_opened");
    check_beat_at(opened_beat[0], at, "on conn1_opened");
    check_beat_at(opened_beat[1], at + 1, "of value 3 after conn1_opened");

    // several writes while the close waits
    mixed = make_config(REG_PORT0_ADDR, 32'h00C4_D5E6);
    add_config_beat(mixed, REG_LANE_MAP, 2);
    add_config_beat(mixed, REG_INIT_ADDR, 32'h0017_2839);
    add_config_beat(mixed, REG_QUANTUM, 2048);
    mixed.start_at = close_at + 2;
    bm_queue.push_back(mixed);
    at = close_at + 12;
    answer_at(1, at, 0);
    closed_beat[0] = map_beat_at(1, at);
    closed_beat[1] = map_beat_at(2, at + 1);
    closed_beat[2] = map_beat_at(1, at + 2);
    wait_until(at + 4);
    hold_closes = 0;
    check_beat_at(mixed, close_at + 3, "in a packet of four writes while conn1_closed waits");
    check_pin_at(closed_pin[1], at, "conn1_closed");
    check_beat_at(closed_beat[0], at, "on conn1_closed");
    check_beat_at(closed_beat[1], at + 1, "after conn1_closed");
    check_beat_at(closed_beat[2], at + 2, "two cycles after conn1_closed");
    expect_writes(drops, 5, 1, "opened and closed");
    if (model.port_addr[0] != 24'hC4_D5E6 || model.init_addr[0] != 24'h17_2839 || model.quantum != 2048)
      model.fail("bench: the model did not take the other writes of the packet");
    $display("lane 1: conn1_close %0d cycles after conn1_opened", close_after);
    small_probe(2, 1);
    map_write_done(map_beat_at(0, cycle + 4), int'(crd_drops), 0, 0);

    // the close and the cycle after
    drops = int'(crd_drops);
    open_then_abort(1, 3, 1);
    hold_closes = 1;
    at = cycle + 6;
    answer_at(1, at, 0);
    close_beat[0] = map_beat_at(1, at + close_after);
    close_beat[1] = map_beat_at(2, at + close_after + 1);
    wait_until(at + close_after + 4);
    check_pin_at(close_seen[1], at + close_after, "conn1_close");
    check_beat_at(close_beat[0], at + close_after, "on conn1_close");
    check_beat_at(close_beat[1], at + close_after + 1, "after conn1_close");
    answer_at(1, cycle + 8, 0);
    hold_closes = 0;
    expect_writes(drops, 2, 0, "the close");
    small_probe(4, 0);
  endtask

  // A reset right after a LANE_MAP beat. Lane 0 waits for conn0_closed, so
  // two beats are refused, and the reset comes right after the second with
  // the close still waiting. The block then takes a write in the first cycle
  // of s_axis_tready. Last, a beat is accepted and the reset clears it.
  task automatic run_map_reset();
    sdp_packet write;
    int start;
    test_down[1] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());

    // refused, then reset
    hold_closes = 1;
    tag_done_at[1] = -1;
    bm_queue.push_back(open_stream(1, 1, 64));
    bm_queue.push_back(next_data(1));
    start = cycle;
    while (!(tag_done_at[1] >= 0 && conn_state[0] == C_CLOSING) && cycle - start < 3000)
      @(negedge clk);
    if (tag_done_at[1] < 0 || conn_state[0] != C_CLOSING) begin
      model.fail("case not reached: tag 1 not ended while lane 0 waits for conn0_closed");
      show_state();
      finish_run();
    end
    write = map_beat_at(1, cycle + 3);
    expect_writes(0, 1, 0, "a write while conn0_closed waits");
    check_beat_at(write, write.start_at + 1, "while conn0_closed waits");
    write = map_beat_at(2, cycle + 3);
    reset_at = cycle + 3;
    while (!reset_taken && cycle - start < 5000)
      @(negedge clk);
    check_beat_at(write, reset_at, "refused just before the reset");
    if (closed_pin[0] >= 0)
      model.fail("case not reached: conn0_closed answered before the reset");

    // taken in the first cycle after the reset, then a probe with lane 0 down
    test_down[0] = 1;
    test_down[1] = 0;
    write = make_config(REG_LANE_MAP, 2);
    bm_queue.push_back(write);
    while (rst_n == 1'b0 || !bm_started)
      @(negedge clk);
    hold_closes = 0;
    if (crd_drops != 8'd0)
      model.fail($sformatf("crd_drops %0d after the reset", crd_drops));
    map_write_done(write, 0, 0, 2);
    if (write.beat_cycles[0] != crd_init_cycle + 1)
      model.fail("case not reached: LANE_MAP not taken in the first cycle of s_axis_tready");
    small_probe(2, 2);

    // accepted, then reset
    write = map_beat_at(1, cycle + 4);
    reset_taken = 0;
    reset_at = cycle + 4;
    start = cycle;
    while (!reset_taken && cycle - start < 100)
      @(negedge clk);
    check_beat_at(write, reset_at, "accepted just before the reset");
    while (rst_n == 1'b0 || !bm_started)
      @(negedge clk);
    if (model.lane_map != 0)
      model.fail("bench: the model keeps LANE_MAP through the reset");
    small_probe(3, 0);
  endtask

  // A connection left in place after the last tag's pulse. Initiator 5 is
  // reached through both ports, and lanes 0 and 3 are down, so port 1's tag
  // leaves on lane 2 and port 0's on lane 1. The port layer holds lane 2's
  // conn2_closed while a LANE_MAP write comes after the tag's pulse, and a
  // tag of port 0 for initiator 5 follows. Re-paired, lane 2 would belong to
  // port 0 under a connection opened for port 1.
  task automatic run_map_gap();
    sdp_packet write;
    int drops;
    int start;
    int held_from;
    model.port_rule = 1;
    reach[5] = 2'b11;
    test_down[0] = 1;
    test_down[3] = 1;
    set_ack(20, 60);
    bm_queue.push_back(address_config());

    hold_closes = 1;
    tag_done_at[20] = -1;
    bm_queue.push_back(open_stream(20, 5, 64, 1));
    bm_queue.push_back(next_data(20));
    start = cycle;
    while (!(tag_done_at[20] >= 0 && conn_state[2] == C_CLOSING) && cycle - start < 3000)
      @(negedge clk);
    if (tag_done_at[20] < 0 || conn_state[2] != C_CLOSING || model.live_count() != 0) begin
      model.fail("case not reached: tag 20 not ended while lane 2 waits for conn2_closed");
      show_state();
      finish_run();
    end
    held_from = conn_opened_cycle[2];
    drops = int'(crd_drops);
    write = map_beat_at(1, cycle + 2);
    bm_queue.push_back(open_stream(21, 5, 64, 0));
    bm_queue.push_back(next_data(21));
    wait_staged();
    check_beat_at(write, write.start_at + 1, "after the last pulse with conn2_closed held");
    $display("tag 20: crd_tag_done at %0d, conn2_close at %0d, LANE_MAP at %0d", tag_done_at[20], close_seen[2],
             write.beat_cycles[0]);

    // conn2_closed comes once the tag of port 0 has had time to leave
    if (!model.by_ssp.exists(int'(streams[21].ssp_tag))) begin
      model.fail("tag 21: TAG_OPEN not taken");
      finish_run();
    end
    start = cycle;
    while (model.by_ssp[int'(streams[21].ssp_tag)].frames_sent == 0 && cycle - start < 1000)
      @(negedge clk);
    if (conn_state[2] != C_CLOSING || conn_opened_cycle[2] != held_from)
      model.fail("case not reached: lane 2's connection did not stay in place");
    answer_at(2, cycle + 2, 0);
    hold_closes = 0;
    expect_writes(drops, 1, 0, "the write behind the last pulse");
    drain(5000);
    check_lane(21, 0);
  endtask

  // CASES
  // Each case has its own process, which runs it when MAIN names it in
  // case_now. A single process calling every case compiled to one C++
  // function that took the compiler over twenty minutes.
  string case_now;
  bit    case_over;
  string known_cases[$];

  `define BENCH_CASE(NAME, RUN) \
    initial begin \
      string name; \
      name = `"NAME`"; \
      known_cases.push_back(name); \
      forever begin \
        wait (case_now == name); \
        RUN; \
        case_now = ""; \
        case_over = 1; \
      end \
    end

  `BENCH_CASE(workload, run_workload())
  `BENCH_CASE(nak, run_nak())
  `BENCH_CASE(remote_close, run_remote_close())
  `BENCH_CASE(failover, run_failover())
  `BENCH_CASE(port_down, run_port_down())
  `BENCH_CASE(port_abort, run_port_abort())
  `BENCH_CASE(reject, run_reject())
  `BENCH_CASE(config, run_config())
  `BENCH_CASE(reuse, run_reuse())
  `BENCH_CASE(reset, run_reset())
  `BENCH_CASE(backpressure, run_backpressure())
  `BENCH_CASE(chain_race, run_chain_race())
  `BENCH_CASE(ring_stall, run_ring_stall())
  `BENCH_CASE(drr, run_drr())
  `BENCH_CASE(rebind, run_rebind())
  `BENCH_CASE(pair_cap, run_pair_cap())
  `BENCH_CASE(export_back, run_export_back(0))
  `BENCH_CASE(export_split, run_export_back(1))
  `BENCH_CASE(ports, run_ports())
  `BENCH_CASE(starve, run_starve())
  `BENCH_CASE(abort_empty, run_abort_empty())
  `BENCH_CASE(lane_blip, run_lane_blip())
  `BENCH_CASE(queue_fill, run_queue_fill())
  `BENCH_CASE(map_live, run_map_live())
  `BENCH_CASE(map_edge, run_map_edge())
  `BENCH_CASE(map_open, run_map_open())
  `BENCH_CASE(map_close, run_map_close())
  `BENCH_CASE(map_reset, run_map_reset())
  `BENCH_CASE(map_gap, run_map_gap())
  `undef BENCH_CASE

  // WATCHDOG
  // Stops the run from its own process, after the cycle loop has printed
  // what it found at that edge.
  initial begin
    wait (timed_out);
    finish_run();
  end

  // BENCH STATE
  // Every variable of the bench takes its value at power-on, and the model
  // is built again with the plusarg settings.
  task automatic restore_bench(string name);
    int seed = 1;

    // run settings
    test = name;
    trace = $test$plusargs("trace");
    num_banks = 12;
    max_cycles = 200000;
    cycle = 0;
    timed_out = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("num_banks=%d", num_banks));
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    model = new(num_banks);
    model.port_rule = $test$plusargs("port_rule");

    // block inputs
    rst_n = 1'b0;
    s_tdata = '0;
    s_tkeep = '0;
    s_tuser = '0;
    s_tlast = 1'b0;
    s_tvalid = 1'b0;
    lane_tready = '0;
    lane_ack = '0;
    lane_nak = '0;
    lane_up = '0;
    conn_opened = '0;
    conn_rejected = '0;
    conn_closed = '0;

    // buffer manager
    bm_queue.delete();
    bm_packet = null;
    bm_busy = 0;
    foreach (reopen[t])
      reopen[t] = null;
    reopen_done_cycle = '{default: -1};
    bm_beat = 0;
    bm_credits = 0;
    bm_started = 0;
    bm_idle = 0;
    bm_gap_percent = 0;
    bm_data_sent = 0;
    bm_packets_sent = 0;
    glue_hits = 0;
    glue_misses = 0;
    reopen_hits = 0;
    reopen_misses = 0;
    config_taken = 0;
    ingress_stalls = 0;
    crd_init_cycle = -1;
    first_beat_cycle = -1;
    next_serial = 1;
    foreach (streams[t])
      streams[t] = '{default: 0};

    // reset
    reset_low = 0;
    since_release = -1;
    crd_init_seen = 0;
    tready_due = 0;
    reset_armed = 0;
    reset_hold = 0;
    reset_at = -1;
    reset_taken = 0;
    resets = 0;
    reset_hit_partial_frame = 0;
    reset_hit_partial_packet = 0;

    // link layers
    tready_percent = '{default: 100};
    ack_min = '{default: 20};
    ack_max = '{default: 100};
    nak_percent = 0;
    nak_armed = '{default: 0};
    last_due = '{default: 0};
    link_up = '{default: 0};
    test_down = '{default: 0};
    follow_reset = '{default: 1};
    retrain = '{24, 32, 40, 48};
    retrain_left = '{default: 0};
    up_seen = '0;
    down_cycle = '{default: 0};
    seen_low = '{default: 0};
    usable = '{default: 0};
    rx_buffer = '{default: '{default: 0}};
    rx_count = '{default: 0};
    rx_start = '{default: 0};
    rx_init = '{default: 0};
    rx_lost = '{default: 0};
    rx_reported = '{default: 0};
    rx_too_long = '{default: 0};
    presented = '{default: 0};
    rx_port = '{default: 0};
    stalled = '{default: 0};
    stalled_data = '{default: 0};
    stalled_last = '{default: 0};
    frames_on_lane = '{default: 0};
    acks_sent = '{default: 0};
    naks_sent = '{default: 0};
    naks_with_four = 0;
    stall_at = '{default: -1};
    stall_length = '{default: 0};
    stall_left = '{default: 0};

    // port layer
    conn_state = '{default: C_IDLE};
    foreach (reach[i])
      reach[i] = i < 4 ? 2'b01 : 2'b10;
    wrong_port_opens = 0;
    conn_init = '{default: 0};
    conn_answer_at = '{default: 0};
    conn_reject_next = '{default: 0};
    conn_frames = '{default: 0};
    conn_bytes = '{default: 0};
    conn_opened_cycle = '{default: 0};
    conn_end_cycle = '{default: -100};
    conn_end_remote = '{default: 0};
    last_reject_cycle = '{default: -100000};
    last_reject_dest = '{default: -1};
    expect_dest = '{default: -1};
    remote_close_req = '{default: 0};
    remote_cut = '{default: 0};
    answer_delay_max = 0;
    hold_answers = 0;
    hold_closes = 0;
    open_seen = '{default: -1};
    close_seen = '{default: -1};
    opened_pin = '{default: -1};
    rejected_pin = '{default: -1};
    closed_pin = '{default: -1};
    reject_left = '{default: 0};
    opens = 0;
    rejects = 0;
    closes = 0;
    remote_closes = 0;
    remote_close_poisoned = 0;
    empty_connections = 0;
    down_opens = 0;
    open_other_after_reject = 0;
    open_same_after_reject = 0;
    reject_rule = 0;
    empty_rule = 0;
    failover_rule = 0;
    burst_from = -1;
    burst_until = -1;
    burst_connections = 0;
    moved_frames = 0;
    parked_frames = 0;
    opens_on_lane = '{default: 0};
    tag_pulses = '{default: 0};
    tag_pulse_lines = '{default: 0};
    tag_done_at = '{default: -1};
    ack_taken_at = '{default: -1};

    // close check
    close_wait = '{default: 0};
    close_wait_max = 0;
    close_checks = 0;

    // opening rotation check
    starve_init = -1;
    starve_from = 0;
    starve_open = 0;
    starve_attempts = '{default: 0};
    starve_tried = '{default: -1};
    starve_resends = 0;

    // deficit round robin check
    drr_on = 0;
    drr_quantum = 1024;
    drr_left = '{default: 0};
    drr_deficit = '{default: 0};
    drr_earns = 0;
    drr_last = -1;

    // throughput window
    window = 0;
    window_from_packets = -1;
    window_to_packets = -1;
    window_cycles = 0;
    open_cycles = '{default: 0};
    payload_dwords = '{default: 0};
    ideal_cycles = '{default: 0};
    window_frames = '{default: 0};
    window_connections = '{default: 0};
    head_cycles = '{default: 0};
    gap_cycles = '{default: 0};
    tail_cycles = '{default: 0};
    last_dword_cycle = '{default: 0};

    // frame cycles figure
    span_cycles = '{default: 0};
    span_payload = '{default: 0};
    span_frames = '{default: 0};
    span_first = '{default: -1};
    span_last = '{default: -1};
    rx_in_window = '{default: 0};
    foreach (last_frame_text[n]) begin
      last_frame_text[n] = "";
      idle_state[n] = "";
    end
    idle_from = '{default: -1};
    idle_gaps = '{default: 0};
    idle_between = '{default: 0};
    idle_inside = '{default: 0};
    idle_prints = 0;
    idle_inject = 0;
    void'($value$plusargs("idle_inject=%d", idle_inject));
    idle_injected = '{default: 0};
  endtask

  // MAIN
  // +test takes a list of cases separated by commas, run in that order.
  initial begin
    string list;
    string cases[$];
    int from;
    bit known;
    list = "workload";
    from = 0;
    void'($value$plusargs("test=%s", list));
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        cases.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    foreach (cases[c]) begin
      restore_bench(cases[c]);
      $display("run %s: NUM_BANKS %0d, clock %0.3f ns", test, num_banks, period_ns);

      // power-on reset
      repeat (10) @(negedge clk);
      rst_n = 1'b1;

      known = 0;
      foreach (known_cases[k])
        if (known_cases[k] == test)
          known = 1;
      if (!known) begin
        model.fail($sformatf("unknown test '%s'", test));
        finish_run();
      end
      case_over = 0;
      case_now = test;
      wait (case_over);
      finish_run();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
