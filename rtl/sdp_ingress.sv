// Ingress stream decode, line allocation, staging writes and frame events.
module sdp_ingress
  import sdp_pkg::*;
#(
  parameter int NUM_BANKS = 12,
  parameter bit CONN_START_CHECK = 1'b1   // off where a bench drives conn_busy freely
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [127:0]              s_axis_tdata,
  input  logic [15:0]               s_axis_tkeep,
  input  logic [7:0]                s_axis_tuser,
  input  logic                      s_axis_tlast,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  output logic [7:0]                crd_drops,
  input  logic                      start,
  input  logic                      free_valid,
  input  logic [LINE_BITS-1:0]      free_line,
  output logic                      alloc,
  output logic                      app_valid,
  output logic [5:0]                app_tag,
  output logic [LINE_BITS-1:0]      app_line,
  output logic [3:0]                app_pending,      // a frame of app_pending_tag still has lines to append
  output logic [3:0][5:0]           app_pending_tag,
  output logic                      irel_valid,   // taken by the line manager in its cycle
  output logic [5:0]                irel_tag,
  output logic [2:0]                irel_count,
  output logic [3:0][LINE_BITS-1:0] irel_lines,
  output logic                      ev_valid,
  input  logic                      ev_ready,
  output ing_event_t                ev,
  input  logic                      tag_end_valid,
  input  logic [5:0]                tag_end_tag,
  input  logic                      done_valid,   // crd_tag_done of done_tag is on the pins in the next cycle
  input  logic [5:0]                done_tag,
  input  logic                      conn_busy,    // a lane's connection is being opened, open or being closed
  output logic                      cfg_wr_valid,
  output logic [7:0]                cfg_wr_addr,
  output logic [31:0]               cfg_wr_data,
  input  logic                      cfg_wr_bad,
  output logic                      wr_valid,
  output logic [LINE_BITS-1:0]      wr_line,
  output logic [4:0]                wr_word,
  output logic [127:0]              wr_data
);

  localparam int NUM_LINES = 8 * NUM_BANKS;

  // The scheduler takes an event every cycle. The full flag does not look at
  // the pop of its cycle, so two entries are needed to pass one event a cycle.
  localparam int EVQ_DEPTH = 2;

  // A frame of n lines takes at least 16(n-1)+1 beats and its lines are
  // appended one a cycle, so no more than four lines ever wait, those of the
  // frame just taken included.
  localparam int APPQ_DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [7:0]   user;
    logic         last;
  } beat_t;

  // Event body: TAG_OPEN fields, or the frame fields in the low bits.
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  tag;
    logic [91:0] body;
  } entry_t;

  localparam int BODY_BYTES = 32;
  localparam int BODY_FINAL = 31;

  // Lines of a good DATA packet still to append
  typedef struct packed {
    logic [5:0]                tag;
    logic [1:0]                last;    // index of the frame's last line
    logic [3:0][LINE_BITS-1:0] lines;
  } job_t;

  // INPUT SKID BUFFER
  beat_t pin_beat;
  beat_t skid_beat;
  beat_t head_beat;
  logic  pin_valid;
  logic  skid_valid;
  logic  head_valid;
  logic  head_pop;
  logic  accept;
  logic  pin_move;
  logic  skid_valid_next;
  logic  ready_enable;
  logic  ready_q;
  logic  pin_clk;
  logic  skid_clk;

  assign s_axis_tready = ready_q;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign pin_move   = accept && pin_valid && !head_pop;
  assign head_valid = pin_valid || skid_valid;
  assign head_beat  = skid_valid ? skid_beat : pin_beat;

  assign skid_valid_next = skid_valid ? !head_pop : pin_move;

  sdp_clock_gate u_cg_pin (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  sdp_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (pin_move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= '{data: s_axis_tdata, keep: s_axis_tkeep, user: s_axis_tuser, last: s_axis_tlast};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= pin_beat;
  end

  // PULSE ORDER
  // A packet is judged against the crd_tag_done pulses of its tag by the
  // cycle in which its beat was taken at the pins, not by when it reaches
  // decode. Each held beat records a pulse of its tag in that cycle (at)
  // and any pulse after it (late).
  logic       pulse_now;       // crd_tag_done of pulse_tag is on the pins
  logic [5:0] pulse_tag;
  logic       pin_pulse;
  logic [5:0] pin_pulse_tag;
  logic       pin_at;
  logic       pin_late_q;
  logic       pin_late;
  logic       skid_at;
  logic       skid_late_q;
  logic       skid_late;
  logic       head_at;
  logic       head_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_now <= 1'b0;
    end else begin
      pulse_now <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    pulse_tag <= done_tag;
  end

  always_ff @(posedge pin_clk) begin
    pin_pulse     <= pulse_now;
    pin_pulse_tag <= pulse_tag;
  end

  assign pin_at    = pin_pulse && pin_pulse_tag == pin_beat.user[5:0];
  assign pin_late  = pin_late_q || (pulse_now && pulse_tag == pin_beat.user[5:0]);
  assign skid_late = skid_late_q || (pulse_now && pulse_tag == skid_beat.user[5:0]);
  assign head_at   = skid_valid ? skid_at : pin_at;
  assign head_late = skid_valid ? skid_late : pin_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_late_q  <= 1'b0;
      skid_late_q <= 1'b0;
    end else begin
      pin_late_q  <= !accept && pin_late;
      skid_late_q <= pin_move ? pin_late : skid_late;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_at <= pin_at;
  end

  // PULSES OF ANY TAG, BUSY CONNECTIONS
  // The same record without the tag compare, for the LANE_MAP guard: a pulse of
  // any tag, or a lane whose connection is being opened, open or being closed,
  // from the cycle the beat was taken on.
  logic pin_any_q;
  logic skid_any_q;
  logic pin_any;
  logic skid_any;
  logic head_any;
  (* keep *) logic any_now;  // a net of its own, so that ECO 2 leaves the logic around it as it was

  assign any_now  = pulse_now || conn_busy;
  assign pin_any  = pin_any_q || any_now;
  assign skid_any = skid_any_q || any_now;
  assign head_any = skid_valid ? skid_any : pin_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_any_q  <= 1'b0;
      skid_any_q <= 1'b0;
    end else begin
      pin_any_q  <= accept ? any_now : pin_any;
      skid_any_q <= skid_valid ? skid_any : pin_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid     <= 1'b0;
      skid_valid    <= 1'b0;
      ready_enable  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (accept) begin
        pin_valid <= 1'b1;
      end else if (head_pop && !skid_valid) begin
        pin_valid <= 1'b0;
      end
      skid_valid    <= skid_valid_next;
      ready_enable  <= ready_enable || start;
      ready_q       <= (ready_enable || start) && !skid_valid_next;
    end
  end

  // TAG STATE
  // A tag stays live until its crd_tag_done pulse. From the scheduler's tag
  // end to that pulse it is ending, and a TAG_ABORT then has no effect.
  logic [NUM_TAGS-1:0]       tag_live;
  logic [NUM_TAGS-1:0]       tag_ending;
  logic [NUM_TAGS-1:0]       tag_aborted;
  logic [NUM_TAGS-1:0][23:0] tag_remaining;
  logic                      state_open;      // TAG_OPEN accepted: live, not aborted
  logic                      state_abort;     // TAG_ABORT accepted
  logic                      state_write;     // remaining bytes written
  logic [5:0]                state_tag;
  logic [23:0]               state_remaining;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_live    <= '0;
      tag_ending  <= '0;
      tag_aborted <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (state_open && (state_tag == 6'(t))) begin
          tag_live[t]    <= 1'b1;
          tag_ending[t]  <= 1'b0;
          tag_aborted[t] <= 1'b0;
        end else begin
          if (done_valid && (done_tag == 6'(t))) begin
            tag_live[t] <= 1'b0;
          end
          if (tag_end_valid && (tag_end_tag == 6'(t))) begin
            tag_ending[t] <= 1'b1;
          end
        end
        if (state_abort && (state_tag == 6'(t))) begin
          tag_aborted[t] <= 1'b1;
        end
      end
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic        remaining_clk;
    logic [23:0] remaining_row;

    sdp_clock_gate u_cg_remaining (
      .clk         (clk),
      .enable      (state_write && (state_tag == 6'(t))),
      .test_enable (scan_en),
      .gated_clk   (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
      remaining_row <= state_remaining;
    end

    assign tag_remaining[t] = remaining_row;
  end

  // TAG LOOKUP
  // The head beat's tag is looked up on its way into the decode register. A write by
  // the beat leaving decode in that cycle is not in the table yet: only a flag is
  // registered for it, and the value comes from the write register. A tag end can
  // come while a beat waits in decode, so it is followed for the beat's tag from
  // its lookup on.
  logic [5:0]  look_tag;
  logic        look_same;
  logic [23:0] written_remaining;
  logic        written_clk;

  assign look_tag  = head_beat.user[5:0];
  assign look_same = state_tag == look_tag;

  sdp_clock_gate u_cg_written (
    .clk         (clk),
    .enable      (state_write),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_remaining <= state_remaining;
  end

  // DECODE REGISTER
  beat_t       beat;
  logic        beat_valid;
  logic        beat_live;
  logic        beat_ending;
  logic        beat_aborted;
  logic [23:0] beat_remaining;
  logic        beat_after_open;
  logic        beat_after_abort;
  logic        beat_after_write;
  logic        beat_take;
  logic        beat_clk;
  logic        beat_at;         // a crd_tag_done pulse of its tag when the beat was taken
  logic        beat_late;       // such a pulse after the beat was taken, up to its lookup
  logic        beat_any;        // a pulse of any tag from the beat's take up to its lookup
  logic        end_look;
  logic        end_held;
  logic        end_seen;        // a tag end for the beat's tag since its lookup
  logic        live_now;
  logic        ending_now;
  logic        aborted_now;
  logic [23:0] remaining_now;

  assign head_pop = head_valid && (!beat_valid || beat_take);

  sdp_clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat             <= head_beat;
    beat_live        <= tag_live[look_tag];
    beat_ending      <= tag_ending[look_tag];
    beat_at          <= head_at;
    beat_late        <= head_late;
    beat_any         <= head_any;
    beat_aborted     <= tag_aborted[look_tag];
    beat_remaining   <= tag_remaining[look_tag];
    beat_after_open  <= state_open && look_same;
    beat_after_abort <= state_abort && look_same;
    beat_after_write <= state_write && look_same;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (head_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  // both tags are compared, so head_pop only selects
  assign end_look = tag_end_valid && tag_end_tag == look_tag;
  assign end_held = tag_end_valid && tag_end_tag == beat.user[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      end_seen <= 1'b0;
    end else if (head_pop) begin
      end_seen <= end_look;
    end else begin
      end_seen <= end_seen || end_held;
    end
  end

  assign live_now      = beat_after_open || beat_live || beat_late;
  assign ending_now    = !beat_after_open && (beat_ending || end_seen);
  assign aborted_now   = !beat_after_open && (beat_aborted || beat_after_abort);
  assign remaining_now = beat_after_write ? written_remaining : beat_remaining;

  // FIRST BEAT
  // Payload expected from the tag's remaining bytes: 1,024, or the rest of the transfer.
  logic        look_big;
  logic        look_open;
  logic [10:0] look_bytes;
  logic [5:0]  look_last_index;
  logic [23:0] look_new_remaining;
  logic        look_final;

  always_comb begin
    look_big           = |remaining_now[23:10];
    look_open          = live_now && !aborted_now && (remaining_now != '0);
    look_bytes         = look_big ? 11'd1024 : {1'b0, remaining_now[9:0]};
    look_final         = !look_big || ((remaining_now[23:10] == 14'd1) && (remaining_now[9:0] == '0));
    look_new_remaining = look_big ? {remaining_now[23:10] - 14'd1, remaining_now[9:0]} : 24'd0;
    if (look_big) begin
      look_last_index = 6'd63;
    end else if (remaining_now[3:2] == 2'd0) begin
      look_last_index = remaining_now[9:4] - 6'd1;
    end else begin
      look_last_index = remaining_now[9:4];
    end
  end

  // PACKET STATE
  logic                      in_packet;
  logic [5:0]                beat_index;
  logic [1:0]                packet_type;
  logic [5:0]                packet_tag;
  logic                      packet_doomed;   // DATA for a tag not open for data
  logic                      packet_long;
  logic [5:0]                packet_last_index;
  logic [10:0]               packet_bytes;
  logic [23:0]               packet_new_remaining;
  logic                      packet_final;
  logic [3:0][LINE_BITS-1:0] packet_lines;
  logic                      packet_clk;

  logic                      first;
  logic [1:0]                cur_type;
  logic [5:0]                cur_tag;
  logic                      cur_doomed;
  logic                      cur_long;
  logic [5:0]                cur_last_index;
  logic [10:0]               cur_bytes;
  logic [23:0]               cur_new_remaining;
  logic                      cur_final;
  logic                      is_data;
  logic                      is_open;
  logic                      is_abort;
  logic                      is_config;

  always_comb begin
    first             = !in_packet;
    cur_type          = first ? beat.user[7:6] : packet_type;
    cur_tag           = first ? beat.user[5:0] : packet_tag;
    cur_doomed        = first ? !look_open : packet_doomed;
    cur_long          = first ? 1'b0 : packet_long;
    cur_last_index    = first ? look_last_index : packet_last_index;
    cur_bytes         = first ? look_bytes : packet_bytes;
    cur_new_remaining = first ? look_new_remaining : packet_new_remaining;
    cur_final         = first ? look_final : packet_final;
    is_data           = cur_type == PKT_DATA;
    is_open           = cur_type == PKT_OPEN;
    is_abort          = cur_type == PKT_ABORT;
    is_config         = cur_type == PKT_CONFIG;
  end

  // LINES AND CHECKS
  // Every DATA packet takes a line each 16 beats, as the buffer manager spent a
  // credit for it. Lines of a packet longer than 1,024 bytes are returned every
  // 64 beats, so any length gives all its credits back.
  logic [1:0]                slot;
  logic                      need_line;
  logic                      spill;
  logic [LINE_BITS-1:0]      line_now;
  logic [3:0][LINE_BITS-1:0] lines_now;
  logic                      at_last_index;
  logic [15:0]               keep_expected;
  logic                      data_good;
  logic                      open_good;
  logic                      abort_good;
  logic                      abort_void;
  logic                      good;
  logic                      event_full;
  logic                      push;
  logic                      drop;

  always_comb begin
    slot          = beat_index[5:4];
    need_line     = is_data && (beat_index[3:0] == 4'd0);
    spill         = is_data && !beat.last && (beat_index == 6'd63);
    line_now      = need_line ? free_line : packet_lines[slot];
    lines_now     = packet_lines;
    lines_now[slot] = line_now;
    at_last_index = beat_index == cur_last_index;
    case (cur_bytes[3:2])
      2'd1:    keep_expected = 16'h000F;
      2'd2:    keep_expected = 16'h00FF;
      2'd3:    keep_expected = 16'h0FFF;
      default: keep_expected = 16'hFFFF;
    endcase
    data_good  = !cur_doomed && !cur_long && at_last_index && (beat.keep == keep_expected);
    open_good  = first && !live_now && !beat_at && (beat.data[23:0] != '0) && (beat.data[1:0] == 2'd0);
    abort_good = first && live_now && !aborted_now && !ending_now;
    abort_void = is_abort && first && live_now && !aborted_now && ending_now;
    case (cur_type)
      PKT_DATA:  good = data_good;
      PKT_OPEN:  good = open_good;
      PKT_ABORT: good = abort_good;
      default:  good = 1'b0;
    endcase
    beat_take = beat_valid
      && !(need_line && !free_valid)
      && !(beat.last && !is_config && event_full);
    alloc = beat_take && need_line;
    push  = beat_take && beat.last && good;
    drop  = beat_take && beat.last && !is_config && !good && !abort_void;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet  <= 1'b0;
      beat_index <= '0;
    end else if (beat_take) begin
      in_packet  <= !beat.last;
      beat_index <= beat.last ? 6'd0 : beat_index + 6'd1;
    end
  end

  sdp_clock_gate u_cg_packet (
    .clk         (clk),
    .enable      (beat_take && first),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_type          <= cur_type;
    packet_tag           <= cur_tag;
    packet_doomed        <= cur_doomed;
    packet_last_index    <= cur_last_index;
    packet_bytes         <= cur_bytes;
    packet_new_remaining <= cur_new_remaining;
    packet_final         <= cur_final;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      packet_long <= cur_long || (!beat.last && at_last_index);
    end
    if (alloc) begin
      packet_lines[slot] <= free_line;
    end
  end

  // TAG STATE WRITES
  always_comb begin
    state_open      = push && is_open;
    state_abort     = push && is_abort;
    state_write     = push && (is_open || is_data);
    state_tag       = cur_tag;
    state_remaining = is_open ? beat.data[23:0] : cur_new_remaining;
  end

  // STAGING WRITES
  logic write_clk;

  sdp_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (beat_take && is_data),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_line <= line_now;
    wr_word <= {beat_index[3:0], 1'b0};
    wr_data <= beat.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_take && is_data;
    end
  end

  // LINE RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      irel_valid <= 1'b0;
    end else begin
      irel_valid <= beat_take && (spill || (is_data && drop));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && (spill || (is_data && drop))) begin
      irel_tag   <= cur_tag;
      irel_count <= 3'(slot) + 3'd1;
      irel_lines <= lines_now;
    end
  end

  // CONFIGURATION WRITES
  // A LANE_MAP write is refused while a tag is live in the cycle its beat was
  // taken: one opened by an earlier packet, with its crd_tag_done pulse in that
  // cycle or later, or while a lane's connection is being opened, open or
  // being closed from that cycle on (ECO 2). The write is passed on as the
  // value 3, which the registers refuse and count. A CONFIG beat leaves decode in the cycle after its lookup,
  // so beat_any and the pulse of this cycle cover every pulse since the take.
  logic config_clk;
  logic map_write;
  logic map_live;

  assign map_write = beat.data[7:0] == 8'h03;
  assign map_live  = beat_any || pulse_now || (|tag_live);

  sdp_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (beat_take && is_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // ECO 2 adds the connections on top of release 1.3's value, which keeps a
  // net of its own. beat_any already holds them from the take on.
  (* keep *) logic [1:0] map_low;
  logic                  map_busy;

  assign map_low  = (map_write && map_live) ? 2'd3 : beat.data[33:32];
  assign map_busy = map_write && conn_busy;

  always_ff @(posedge config_clk) begin
    cfg_wr_addr      <= beat.data[7:0];
    cfg_wr_data      <= beat.data[63:32];
    cfg_wr_data[1:0] <= map_low | {2{map_busy}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wr_valid <= 1'b0;
    end else begin
      cfg_wr_valid <= beat_take && is_config;
    end
  end

  // DROP COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      crd_drops <= '0;
    end else begin
      crd_drops <= crd_drops + 8'(drop) + 8'(cfg_wr_bad);
    end
  end

  // EVENT QUEUE
  // Entry 0 is the oldest and drives ev. A frame's event leaves at once and its
  // lines are appended behind it from the append queue. The scheduler holds back
  // a dispatch or a flush of the tag until app_pending shows none left.
  entry_t [EVQ_DEPTH-1:0] entry;
  logic   [EVQ_DEPTH-1:0] entry_valid;
  entry_t                 push_entry;
  logic                   ev_pop;
  logic   [EVQ_DEPTH-1:0] push_slot;
  logic   [EVQ_DEPTH-1:0] push_here;

  assign event_full = entry_valid[EVQ_DEPTH-1];
  assign ev_valid   = entry_valid[0];
  assign ev_pop     = ev_valid && ev_ready;

  always_comb begin
    push_entry.tag  = cur_tag;
    push_entry.body = {beat.data[27:24], beat.data[23:0], beat.data[63:32], beat.data[79:64], beat.data[95:80]};
    case (cur_type)
      PKT_OPEN:  push_entry.kind = EV_OPEN;
      PKT_ABORT: push_entry.kind = EV_ABORT;
      default:   push_entry.kind = EV_FRAME;
    endcase
    if (is_data) begin
      push_entry.body[BODY_BYTES +: 11] = cur_bytes;
      push_entry.body[BODY_FINAL]       = cur_final;
    end
  end

  // A last beat loads its entry into the push slot before it is known to be good.
  // That slot is free or shifts down in this cycle, so the load is harmless when
  // the packet turns out to be dropped, and it keeps the check off the 99-bit load.
  always_comb begin
    for (int i = 0; i < EVQ_DEPTH; i++) begin
      if (ev_pop) begin
        push_slot[i] = entry_valid[i] && ((i == EVQ_DEPTH - 1) || !entry_valid[(i + 1) % EVQ_DEPTH]);
      end else begin
        push_slot[i] = !entry_valid[i] && ((i == 0) || entry_valid[(i + EVQ_DEPTH - 1) % EVQ_DEPTH]);
      end
      push_here[i] = push && push_slot[i];
    end
  end

  for (genvar i = 0; i < EVQ_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    logic   next_valid;
    entry_t next_entry;
    entry_t entry_row;

    if (i == EVQ_DEPTH - 1) begin : g_tail
      assign next_valid = 1'b0;
      assign next_entry = push_entry;
    end else begin : g_inner
      assign next_valid = entry_valid[i+1];
      assign next_entry = entry[i+1];
    end

    sdp_clock_gate u_cg_event (
      .clk         (clk),
      .enable      (ev_pop || (push_slot[i] && beat_valid && beat.last)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= (push_slot[i] && beat_valid && beat.last) ? push_entry : next_entry;
    end

    assign entry[i] = entry_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (push_here[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (ev_pop) begin
        entry_valid[i] <= next_valid;
      end
    end
  end

  // APPEND QUEUE
  // Job 0 is the oldest. Its lines go to the line manager one a cycle, and the
  // job leaves with its last line.
  job_t [APPQ_DEPTH-1:0] job;
  logic [APPQ_DEPTH-1:0] job_valid;
  job_t                  push_job;
  logic                  job_push;
  logic                  job_load;
  logic                  job_pop;
  logic [APPQ_DEPTH-1:0] job_slot;
  logic                  append_any;
  logic                  append_last;
  logic [1:0]            append_index;

  assign push_job    = '{tag: cur_tag, last: slot, lines: lines_now};
  assign job_push    = push && is_data;
  assign job_load    = beat_valid && beat.last && is_data;
  assign append_any  = job_valid[0];
  assign append_last = append_index == job[0].last;
  assign job_pop     = append_any && append_last;

  assign app_pending = job_valid;

  for (genvar i = 0; i < APPQ_DEPTH; i++) begin : g_pending
    assign app_pending_tag[i] = job[i].tag;
  end

  always_comb begin
    for (int i = 0; i < APPQ_DEPTH; i++) begin
      if (job_pop) begin
        job_slot[i] = job_valid[i] && ((i == APPQ_DEPTH - 1) || !job_valid[(i + 1) % APPQ_DEPTH]);
      end else begin
        job_slot[i] = !job_valid[i] && ((i == 0) || job_valid[(i + APPQ_DEPTH - 1) % APPQ_DEPTH]);
      end
    end
  end

  for (genvar i = 0; i < APPQ_DEPTH; i++) begin : g_job
    logic job_clk;
    logic next_valid;
    job_t next_job;
    job_t job_row;

    if (i == APPQ_DEPTH - 1) begin : g_tail
      assign next_valid = 1'b0;
      assign next_job   = push_job;
    end else begin : g_inner
      assign next_valid = job_valid[i+1];
      assign next_job   = job[i+1];
    end

    sdp_clock_gate u_cg_job (
      .clk         (clk),
      .enable      (job_pop || (job_slot[i] && job_load)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_row <= (job_slot[i] && job_load) ? push_job : next_job;
    end

    assign job[i] = job_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        job_valid[i] <= 1'b0;
      end else if (job_push && job_slot[i]) begin
        job_valid[i] <= 1'b1;
      end else if (job_pop) begin
        job_valid[i] <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_index <= '0;
      app_valid    <= 1'b0;
    end else begin
      app_valid <= append_any;
      if (append_any) begin
        append_index <= append_last ? 2'd0 : append_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_any) begin
      app_tag  <= job[0].tag;
      app_line <= job[0].lines[append_index];
    end
  end

  always_comb begin
    ev.kind        = entry[0].kind;
    ev.tag         = entry[0].tag;
    ev.initiator   = entry[0].body[90:88];
    ev.port        = entry[0].body[91];
    ev.length      = entry[0].body[87:64];
    ev.offset      = entry[0].body[63:32];
    ev.ssp_tag     = entry[0].body[31:16];
    ev.tptt        = entry[0].body[15:0];
    ev.bytes       = entry[0].body[BODY_BYTES +: 11];
    ev.final_frame = entry[0].body[BODY_FINAL];
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst)
    s_axis_tready |-> !skid_valid)
    else $error("ready with the skid entry full");

  assert property (@(posedge clk) disable iff (rst)
    alloc |-> free_valid && (int'(free_line) < NUM_LINES))
    else $error("line %0d taken without an offer", free_line);

  assert property (@(posedge clk) disable iff (rst)
    push |-> !event_full)
    else $error("event pushed into a full queue");

  assert property (@(posedge clk) disable iff (rst)
    job_push |-> !job_valid[APPQ_DEPTH-1])
    else $error("frame pushed into a full append queue");

  assert property (@(posedge clk) disable iff (rst)
    beat_valid && is_config |-> beat_take)
    else $error("CONFIG beat held in decode");

  // A lane opens only for frames of a live tag, so with no tag live no
  // connection starts between a LANE_MAP beat's take and its write.
  if (CONN_START_CHECK) begin : g_conn_start
    assert property (@(posedge clk) disable iff (rst)
      conn_busy && !$past(conn_busy) |-> $past((|tag_live) || pulse_now))
      else $error("a connection starts with no tag live");
  end

  for (genvar i = 1; i < EVQ_DEPTH; i++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (rst)
      entry_valid[i] |-> entry_valid[i-1])
      else $error("event queue entry %0d valid behind a hole", i);
  end

  for (genvar i = 1; i < APPQ_DEPTH; i++) begin : g_job_check
    assert property (@(posedge clk) disable iff (rst)
      job_valid[i] |-> job_valid[i-1])
      else $error("append queue entry %0d valid behind a hole", i);
  end

endmodule
