// Tag scheduler: per-tag state, deficit round robin, frame dispatch, connections and retire.
module sdp_sched
  import sdp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // CONFIGURATION
  input  logic [16:0]                    cfg_quantum,
  input  logic [23:0]                    cfg_max_burst,
  input  logic [23:0]                    cfg_connect_limit,
  input  logic [1:0]                     cfg_lane_map,

  // INGRESS
  input  logic                           ev_valid,
  output logic                           ev_ready,
  input  ing_event_t                     ev,
  output logic                           tag_end_valid,
  output logic [5:0]                     tag_end_tag,
  input  logic [3:0]                     app_pending,   // a frame of app_pending_tag still has lines to append
  input  logic [3:0][5:0]                app_pending_tag,

  // LINE MANAGER
  output logic                           pop_valid,
  output logic [5:0]                     pop_tag,
  input  logic [LINE_BITS-1:0]           pop_line,
  output logic                           flush_valid,
  input  logic                           flush_ready,
  output logic [5:0]                     flush_tag,
  output logic                           flush_done,
  output logic                           rel_valid,
  input  logic                           rel_ready,
  output logic [5:0]                     rel_tag,
  output logic [2:0]                     rel_count,
  output logic [3:0][LINE_BITS-1:0]      rel_lines,
  output logic                           rel_done,

  // FRAME BUILDERS
  output frame_desc_t                    disp_desc,
  output logic [3:0]                     disp_valid,
  input  logic [3:0]                     disp_ready,
  input  logic [3:0]                     lane_ok,
  input  logic [3:0][4:0]                lq_count,
  input  logic [3:0]                     lq_wait_valid,
  input  logic [3:0][2:0]                lq_wait_init,
  input  logic [3:0][7:0]                lq_inits,
  input  logic [3:0]                     lq_filled,
  input  logic [3:0]                     lq_shut,
  input  logic [3:0]                     lq_done,
  output logic [3:0]                     disp_pending,
  input  logic [3:0]                     lead_ok,
  input  logic [3:0]                     conn_opened,
  input  logic [3:0]                     conn_rejected,
  input  logic [3:0]                     conn_closed,
  output logic [3:0]                     conn_open_req,
  output logic [3:0]                     conn_close_req,
  output logic [3:0][2:0]                conn_dest,
  output logic [3:0]                     conn_active,
  output logic [3:0][2:0]                conn_init,
  output logic [3:0]                     conn_busy,     // opening, open or closing
  input  logic [3:0]                     ret_valid,
  output logic [3:0]                     ret_ready,
  input  logic [3:0][5:0]                ret_tag,
  input  logic [3:0][2:0]                ret_count,
  input  logic [3:0][3:0][LINE_BITS-1:0] ret_lines,
  input  logic [3:0]                     xfer_valid,
  input  logic [3:0][5:0]                xfer_tag,
  output logic                           abort_valid,
  output logic [5:0]                     abort_tag
);

  localparam int DEFICIT_BITS = 18;     // quantum 17 bits plus one frame
  localparam logic [1:0] FLUSH_FREE  = 2'd0;
  localparam logic [1:0] FLUSH_WAIT  = 2'd1;
  localparam logic [1:0] FLUSH_ISSUE = 2'd2;
  localparam logic [1:0] FLUSH_DRAIN = 2'd3;

  // PER-TAG STATE, GATHERED
  logic [NUM_TAGS-1:0][4:0]              staged;
  logic [NUM_TAGS-1:0][3:0]              inflight;
  logic [NUM_TAGS-1:0][1:0]              bound_lane;
  logic [NUM_TAGS-1:0]                   all_rx;
  logic [NUM_TAGS-1:0]                   pending;    // quantum earned, not yet added
  logic [NUM_TAGS-1:0][2:0]              tag_init;
  logic [NUM_TAGS-1:0]                   tag_port;
  logic [NUM_TAGS-1:0][31:0]             label;      // SSP TAG, target port transfer tag
  logic [NUM_TAGS-1:0][7:0]              final_dwords_m1;
  logic [NUM_TAGS-1:0][DEFICIT_BITS-1:0] deficit;

  logic [NUM_TAGS-1:0] ready;
  logic [NUM_TAGS-1:0] covered;
  logic [NUM_TAGS-1:0] inflight_nz;
  logic [NUM_TAGS-1:0] next_final;
  logic [NUM_TAGS-1:0] last_out;    // a retire now would end the tag
  logic [NUM_TAGS-1:0] abort_queued; // aborted, flush not yet started
  logic [NUM_TAGS-1:0] ended;       // every frame received and acknowledged

  // ONE-HOT UPDATES
  logic [NUM_TAGS-1:0] ev_onehot;
  logic [NUM_TAGS-1:0] open_hit;
  logic [NUM_TAGS-1:0] frame_hit;
  logic [NUM_TAGS-1:0] final_hit;
  logic [NUM_TAGS-1:0] abort_hit;
  logic [NUM_TAGS-1:0] commit_hit;
  logic [NUM_TAGS-1:0] retire_hit;
  logic [NUM_TAGS-1:0] earn;
  logic [3:0][NUM_TAGS-1:0] xfer_hit;
  logic [3:0][1:0]     xfer_dest;

  // EVENT QUEUE
  // An event as queued: the final frame's size is kept as dwords minus one.
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  tag;
    logic [2:0]  initiator;
    logic        port;
    logic [23:0] length;
    logic [31:0] offset;
    logic [15:0] ssp_tag;
    logic [15:0] tptt;
    logic        final_frame;
    logic [7:0]  final_dwords_m1;
  } queued_event_t;

  queued_event_t [1:0] ev_slot;
  logic [1:0]       ev_slot_valid;
  logic             ev_wr_ptr;
  logic             ev_rd_ptr;
  queued_event_t    ev_head;
  logic             ev_head_valid;
  logic             ev_push;
  logic             ev_take;
  logic             do_open;
  logic             do_frame;
  logic             do_abort;
  logic             ev_ended;
  logic [7:0]       ev_final_dwords_m1;

  // SCAN, PICK AND CHECK
  logic [3:0]          want;
  logic [3:0]          first;
  logic [3:0][24:0]    room;
  logic [1:0]          scan_lane;
  logic [1:0]          scan_next;
  logic [2:0]          scan_init;
  logic                scan_port;
  logic [NUM_TAGS-1:0] scan_base;
  logic                s_valid;
  logic [1:0]          s_lane;
  logic [2:0]          s_init;
  logic                s_port;
  logic [NUM_TAGS-1:0] s_elig;
  logic                s_work;
  logic                s_blocked;
  logic [3:0][5:0]     pick_ptr;
  logic                pick_found;
  logic [NUM_TAGS-1:0] pick_grant;
  logic [5:0]          pick_index;
  logic                c_valid;
  logic [1:0]          c_lane;
  logic [5:0]          c_tag;
  logic [NUM_TAGS-1:0] c_onehot;
  logic                c_ok;
  logic [4:0]          c_staged;
  logic                c_next_final;
  logic                c_all_rx;
  logic                c_frame;
  logic [7:0]          c_final;
  logic [DEFICIT_BITS-1:0] c_deficit;
  logic                c_pending;
  logic [24:0]         c_room;
  logic                c_fits;
  logic                c_cap_ok;
  logic [23:0]         max_burst;
  logic                c_abort_clash;
  logic                c_appending;
  logic                go;
  logic [16:0]         quantum;

  // COMMIT
  logic                    commit_u;
  logic [5:0]              commit_tag;
  logic [NUM_TAGS-1:0]     commit_onehot;
  logic [1:0]              commit_lane;
  logic [DEFICIT_BITS-1:0] commit_sum;      // deficit plus any quantum earned
  logic [10:0]             commit_bytes;
  logic [7:0]              commit_dwords_m1;
  logic [2:0]              commit_num_lines;
  logic                    commit_fwd;
  logic [58:0]             commit_fwd_data;
  logic [63:0]             ctx_rd_data;
  logic [58:0]             ctx;
  logic [31:0]             ctx_offset;
  logic [23:0]             ctx_remaining;
  logic [2:0]              ctx_init;
  logic [4:0]              commit_staged;   // as the update finds it
  logic                    commit_all_rx;
  logic [7:0]              commit_final;
  logic [4:0]              u_after;
  logic [DEFICIT_BITS-1:0] u_deficit;
  logic                    u_cov;
  logic                    wr_en;
  logic [5:0]              wr_addr;
  logic [58:0]             wr_data;
  logic                    open_wr;
  logic [5:0]              open_addr;
  logic [58:0]             open_data;
  logic                    open_clk;
  logic                    wb_valid;
  logic [5:0]              wb_addr;
  logic [58:0]             wb_data;
  logic                    wb_held;        // the write-back gives the port to an open this cycle
  logic                    wb_clk;
  logic [3:0][2:0]         pend;
  logic [3:0][2:0]         pend_next;
  logic [3:0][4:0]         lane_total;     // lq_count plus pend, for the next cycle
  logic [3:0][5:0]         pair_total;     // the same for the lane and its partner
  logic [3:0][4:0]         total_next;
  logic [3:0][1:0]         partner;
  logic [3:0]              lane_port;
  logic [3:0]              handed;
  logic [3:0]              busy;
  logic [3:0]              pending_q;      // busy, registered
  logic [3:0]              moving_in;      // the partner has frames to move to this lane
  logic [3:0]              cap_full;       // lane or port at its frame cap, registered
  logic [3:0]              lead_q;         // lead_ok, registered
  logic [1:0]              job_count;
  logic [5:0]              label_tag;

  // RETIRE AND FLUSH
  logic [1:0]                r_grant_lane;
  logic [1:0]                r_ptr;
  logic                      r_take;
  logic                      r_valid;
  logic [5:0]                r_tag;
  logic [2:0]                r_count;
  logic [3:0][LINE_BITS-1:0] r_lines;
  logic                      r_proc;
  logic                      r_done;
  logic                      rel_free;
  logic [1:0]                flush_state;
  logic                      flush_arm;
  logic                      flush_end;
  logic                      flush_busy;
  logic                      flush_take;
  logic                      flush_direct;   // an abort that finds the flush free and none queued
  logic                      flush_found;
  logic [5:0]                flush_index;
  logic                      flush_next_valid;   // the pick, registered
  logic [5:0]                flush_next;
  logic                      flush_appending;
  logic                      pipe_hit;

  // OPENING CHOICE
  logic [3:0]                choose_req;
  logic [3:0]                choose_done;
  logic                      choose_found;
  logic [2:0]                choose_init;
  logic [3:0][2:0]           last_init;
  logic [3:0]                claim;

  // EVENT QUEUE
  // Every event is taken in the cycle after it is queued. Two entries keep
  // ev_ready on a flop at that rate.
  assign ev_ready      = !(&ev_slot_valid);
  assign ev_push       = ev_valid && ev_ready;
  assign ev_head       = ev_slot[ev_rd_ptr];
  assign ev_head_valid = ev_slot_valid[ev_rd_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_slot_valid <= '0;
      ev_wr_ptr     <= 1'b0;
      ev_rd_ptr     <= 1'b0;
    end else begin
      if (ev_push) begin
        ev_slot_valid[ev_wr_ptr] <= 1'b1;
        ev_wr_ptr                <= !ev_wr_ptr;
      end
      if (ev_take) begin
        ev_slot_valid[ev_rd_ptr] <= 1'b0;
        ev_rd_ptr                <= !ev_rd_ptr;
      end
    end
  end

  // The final frame's dword count is formed on entry, off the path that
  // fans out to every tag.
  for (genvar s = 0; s < 2; s++) begin : g_ev_slot
    logic          slot_clk;
    queued_event_t slot;

    sdp_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (ev_push && ev_wr_ptr == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // guarded by ev_slot_valid
    always_ff @(posedge slot_clk) begin
      slot <= '{
        kind:            ev.kind,
        tag:             ev.tag,
        initiator:       ev.initiator,
        port:            ev.port,
        length:          ev.length,
        offset:          ev.offset,
        ssp_tag:         ev.ssp_tag,
        tptt:            ev.tptt,
        final_frame:     ev.final_frame,
        final_dwords_m1: 8'(ev.bytes[10:2] - 9'd1)
      };
    end

    assign ev_slot[s] = slot;
  end

  // EVENT DECODE
  // No event waits. An abort that meets a commit of its own tag clears the
  // tag's staged frames, and the committed frame counts as in flight, as if
  // the commit had landed a cycle before.
  assign ev_take  = ev_head_valid;
  assign do_open  = ev_take && ev_head.kind == EV_OPEN;
  assign do_frame = ev_take && ev_head.kind == EV_FRAME;
  assign do_abort = ev_take && ev_head.kind == EV_ABORT && !ev_ended;

  assign ev_final_dwords_m1 = ev_head.final_dwords_m1;

  always_comb begin
    ev_onehot = '0;
    ev_onehot[ev_head.tag] = 1'b1;
  end

  // A TAG_ABORT taken at the pins just before the tag's last ACK may reach
  // the queue head after that ACK has ended the tag. It is dropped here, so
  // the tag ends once.
  assign ev_ended = |(ev_onehot & ended);

  assign open_hit  = do_open ? ev_onehot : '0;
  assign frame_hit = do_frame ? ev_onehot : '0;
  assign final_hit = (do_frame && ev_head.final_frame) ? ev_onehot : '0;
  assign abort_hit = do_abort ? ev_onehot : '0;
  assign commit_hit = commit_u ? commit_onehot : '0;

  for (genvar k = 0; k < 4; k++) begin : g_xfer
    always_comb begin
      xfer_hit[k] = '0;
      xfer_hit[k][xfer_tag[k]] = xfer_valid[k];
    end
    assign xfer_dest[k] = partner_of(2'(k), cfg_lane_map);
  end

  // PER-TAG STATE
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic [4:0]              tag_staged;
    logic [3:0]              tag_inflight;
    logic [1:0]              tag_bound;
    logic                    tag_aborted;
    logic                    tag_queued;
    logic                    tag_all_rx;
    logic                    tag_cov;      // deficit covers the next frame
    logic                    tag_pending;
    logic [2:0]              tag_initiator;
    logic                    tag_on_port;
    logic [31:0]             tag_label;
    logic [7:0]              tag_final;
    logic [DEFICIT_BITS-1:0] tag_deficit;
    logic                    table_clk;
    logic                    final_clk;
    logic                    deficit_clk;
    logic                    xfer_any;
    logic [1:0]              xfer_lane;

    // lowest lane wins if two lanes move the same tag in one cycle
    always_comb begin
      xfer_any  = 1'b0;
      xfer_lane = '0;
      for (int k = 3; k >= 0; k--) begin
        if (xfer_hit[k][t]) begin
          xfer_any  = 1'b1;
          xfer_lane = xfer_dest[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_staged   <= '0;
        tag_inflight <= '0;
        tag_bound    <= '0;
        tag_aborted  <= 1'b0;
        tag_all_rx   <= 1'b0;
        tag_cov      <= 1'b0;
        tag_pending  <= 1'b0;
        tag_queued   <= 1'b0;
      end else begin
        if (abort_hit[t] && !flush_direct) begin
          tag_queued <= 1'b1;
        end else if (flush_take && flush_next == 6'(t)) begin
          tag_queued <= 1'b0;
        end
        if (abort_hit[t]) begin
          tag_staged <= '0;
        end else begin
          tag_staged <= tag_staged + 5'(frame_hit[t]) - 5'(commit_hit[t]);
        end
        tag_inflight <= tag_inflight + 4'(commit_hit[t]) - 4'(retire_hit[t]);
        if (xfer_any) begin
          tag_bound <= xfer_lane;
        end else if (commit_hit[t]) begin
          tag_bound <= commit_lane;
        end
        if (open_hit[t]) begin
          tag_aborted <= 1'b0;
          tag_all_rx  <= 1'b0;
        end else begin
          if (abort_hit[t]) begin
            tag_aborted <= 1'b1;
          end
          if (final_hit[t]) begin
            tag_all_rx <= 1'b1;
          end
        end
        if (open_hit[t] || abort_hit[t]) begin
          tag_cov <= 1'b0;
        end else if (commit_hit[t]) begin
          tag_cov <= u_cov;
        end
        if (open_hit[t] || abort_hit[t] || commit_hit[t]) begin
          tag_pending <= 1'b0;
        end else if (earn[t]) begin
          tag_pending <= 1'b1;
        end
      end
    end

    // Table, final frame size and deficit load rarely and are read only
    // while the tag holds staged frames, so they have no reset.
    sdp_clock_gate u_cg_table (
      .clk         (clk),
      .enable      (open_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      tag_initiator <= ev_head.initiator;
      tag_on_port   <= ev_head.port;
      tag_label     <= {ev_head.ssp_tag, ev_head.tptt};
    end

    sdp_clock_gate u_cg_final (
      .clk         (clk),
      .enable      (final_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
      tag_final <= ev_final_dwords_m1;
    end

    sdp_clock_gate u_cg_deficit (
      .clk         (clk),
      .enable      (open_hit[t] || abort_hit[t] || commit_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (deficit_clk)
    );

    always_ff @(posedge deficit_clk) begin
      tag_deficit <= commit_hit[t] ? u_deficit : '0;
    end

    assign staged[t]          = tag_staged;
    assign inflight[t]        = tag_inflight;
    assign bound_lane[t]      = tag_bound;
    assign all_rx[t]          = tag_all_rx;
    assign pending[t]         = tag_pending;
    assign tag_init[t]        = tag_initiator;
    assign tag_port[t]        = tag_on_port;
    assign label[t]           = tag_label;
    assign final_dwords_m1[t] = tag_final;
    assign deficit[t]         = tag_deficit;
    assign abort_queued[t]    = tag_queued;

    assign ready[t]       = (tag_staged != 0) && !tag_aborted;
    assign covered[t]     = tag_cov || tag_pending;
    assign inflight_nz[t] = tag_inflight != 0;
    assign next_final[t]  = tag_all_rx && tag_staged == 5'd1;
    assign last_out[t]    = (tag_all_rx || tag_aborted) && !tag_queued && tag_staged == 0 && tag_inflight == 4'd1;
    assign ended[t]       = tag_all_rx && !tag_aborted && tag_staged == 0 && tag_inflight == 0;
  end

  // LANES
  for (genvar k = 0; k < 4; k++) begin : g_lane
    sdp_sched_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .cfg_max_burst     (max_burst),
      .cfg_connect_limit (cfg_connect_limit),
      .lane_ok           (lane_ok[k]),
      .lq_done           (lq_done[k]),
      .lq_wait_valid     (lq_wait_valid[k]),
      .lq_wait_init      (lq_wait_init[k]),
      .lq_inits          (lq_inits[k]),
      .lq_filled         (lq_filled[k]),
      .lq_shut           (lq_shut[k]),
      .hold              (moving_in[k]),
      .cap_full          (cap_full[k]),
      .opened            (conn_opened[k]),
      .rejected          (conn_rejected[k]),
      .closed            (conn_closed[k]),
      .scan_hit          (s_valid && s_lane == 2'(k)),
      .scan_work         (s_work),
      .check_hit         (c_valid && c_lane == 2'(k)),
      .check_fits        (c_fits),
      .commit            (commit_u && commit_lane == 2'(k)),
      .commit_bytes      (commit_bytes),
      .busy              (busy[k]),
      .pending           (pending_q[k]),
      .lead_ok           (lead_q[k]),
      .choose_req        (choose_req[k]),
      .choose_done       (choose_done[k]),
      .choose_found      (choose_found),
      .choose_init       (choose_init),
      .last_init         (last_init[k]),
      .claim             (claim[k]),
      .want              (want[k]),
      .first             (first[k]),
      .room              (room[k]),
      .open_req          (conn_open_req[k]),
      .close_req         (conn_close_req[k]),
      .dest              (conn_dest[k]),
      .conn_active       (conn_active[k]),
      .conn_busy         (conn_busy[k]),
      .conn_init         (conn_init[k])
    );

    // Frames for this lane that lq_count does not show yet. lq_count holds a
    // frame from the cycle after its hand-over, so pend drops one cycle later.
    assign pend_next[k] = pend[k] + 3'(commit_u && commit_lane == 2'(k)) - 3'(handed[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        pend[k]   <= '0;
        handed[k] <= 1'b0;
      end else begin
        handed[k] <= disp_valid[k] && disp_ready[k];
        pend[k]   <= pend_next[k];
      end
    end

    assign busy[k] = (pend[k] != 0) || (commit_u && commit_lane == 2'(k));
  end

  // A lane that fails holds its frames until every frame committed to it
  // has reached its queue, so none lands behind a move to the partner, and
  // a move into a lane waits for the same.
  assign disp_pending = busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      lead_q    <= '0;
    end else begin
      pending_q <= busy;
      lead_q    <= lead_ok;
    end
  end

  // MOVES FROM THE PARTNER
  // A lane does not dispatch while its partner is out of use with frames
  // that will move to it. A commit made just before the partner failed is
  // on its way when the move begins, and the move waits for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      moving_in <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        moving_in[k] <= !lane_ok[partner[k]] && (lq_count[partner[k]] != 0 || busy[partner[k]]);
      end
    end
  end

  // LANE QUEUE TOTALS
  // Registered a cycle ahead from pend_next, so a check right after a
  // commit counts it. Decreases in lq_count show a cycle late, which only
  // delays a dispatch.
  for (genvar k = 0; k < 4; k++) begin : g_total
    assign total_next[k] = lq_count[k] + 5'(pend_next[k]);
  end

  // The lanes' connection control sees the caps a cycle later than the
  // check, which only delays an open or closes an idle connection early.
  always_ff @(posedge clk) begin
    if (rst) begin
      partner    <= '0;
      lane_port  <= '0;
      lane_total <= '0;
      pair_total <= '0;
      cap_full   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        partner[k]    <= partner_of(2'(k), cfg_lane_map);
        lane_port[k]  <= port_of(2'(k), cfg_lane_map);
        lane_total[k] <= total_next[k];
        pair_total[k] <= 6'(total_next[k]) + 6'(total_next[partner[k]]);
        cap_full[k]   <= lane_total[k] >= 5'(LQ_CAP) || pair_total[k] >= 6'(PORT_CAP);
      end
    end
  end

  sdp_sched_choose u_choose (
    .clk          (clk),
    .rst          (rst),
    .req          (choose_req),
    .last_init    (last_init),
    .lane_port    (lane_port),
    .claim_valid  (claim),
    .claim_init   (conn_dest),
    .ready        (ready),
    .tag_init     (tag_init),
    .tag_port     (tag_port),
    .inflight_nz  (inflight_nz),
    .bound_lane   (bound_lane),
    .done         (choose_done),
    .found        (choose_found),
    .init         (choose_init)
  );

  // SCAN
  // One lane a cycle, rotating over the lanes that may dispatch.
  always_comb begin
    scan_next = scan_lane + 2'd1;
    for (int i = 4; i >= 1; i--) begin
      if (want[2'(scan_lane + 2'(i))]) begin
        scan_next = 2'(scan_lane + 2'(i));
      end
    end
  end

  assign scan_init = conn_init[scan_lane];
  assign scan_port = lane_port[scan_lane];

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_scan
    assign scan_base[t] = ready[t] && tag_init[t] == scan_init && tag_port[t] == scan_port
                       && (!inflight_nz[t] || bound_lane[t] == scan_lane);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_lane <= '0;
      s_valid   <= 1'b0;
      s_lane    <= '0;
      s_init    <= '0;
      s_port    <= 1'b0;
      s_work    <= 1'b0;
      s_blocked <= 1'b0;
    end else begin
      scan_lane <= scan_next;
      s_valid   <= want[scan_lane];
      s_lane    <= scan_lane;
      s_init    <= scan_init;
      s_port    <= scan_port;
      s_work    <= |scan_base;
      s_blocked <= |(scan_base & ~covered);
    end
  end

  // guarded by s_valid
  always_ff @(posedge clk) begin
    s_elig <= scan_base & covered;
  end

  // PICK
  sdp_sched_pick #(
    .WIDTH (NUM_TAGS)
  ) u_pick (
    .request (s_elig),
    .start   (pick_ptr[s_lane]),
    .found   (pick_found),
    .grant   (pick_grant),
    .index   (pick_index)
  );

  // A round ends for the lane's initiator when nothing is eligible and some
  // tag waits only for deficit: every tag of it and of the lane's port that
  // is short earns.
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_earn
    assign earn[t] = s_valid && s_elig == 0 && s_blocked && ready[t] && tag_init[t] == s_init && tag_port[t] == s_port
                  && !covered[t];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_lane  <= '0;
    end else begin
      c_valid <= s_valid && pick_found;
      c_lane  <= s_lane;
    end
  end

  // guarded by c_valid
  always_ff @(posedge clk) begin
    c_tag    <= pick_index;
    c_onehot <= pick_grant;
  end

  // CHECK
  // The pick is two cycles old, so its tag is checked again against the
  // state that the last commit left.
  always_comb begin
    c_ok         = 1'b0;
    c_staged     = '0;
    c_next_final = 1'b0;
    c_all_rx     = 1'b0;
    c_final      = '0;
    c_deficit    = '0;
    c_pending    = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (c_onehot[t]) begin
        c_ok         = c_ok | (ready[t] && covered[t] && (!inflight_nz[t] || bound_lane[t] == c_lane));
        c_staged     = c_staged | staged[t];
        c_next_final = c_next_final | next_final[t];
        c_all_rx     = c_all_rx | all_rx[t];
        c_final      = c_final | final_dwords_m1[t];
        c_deficit    = c_deficit | deficit[t];
        c_pending    = c_pending | pending[t];
      end
    end
  end

  assign c_room   = room[c_lane];
  assign c_fits   = first[c_lane] || max_burst == 0
                 || (!c_room[24] && (c_room[23:10] != 0 || (c_next_final && c_room[9:2] > c_final)));
  assign c_cap_ok = lane_total[c_lane] < 5'(LQ_CAP) && pair_total[c_lane] < 6'(PORT_CAP);

  assign c_abort_clash = do_abort && ev_head.tag == c_tag;
  assign c_frame       = do_frame && ev_head.tag == c_tag;

  // A frame's lines can still be on their way to the chain when its event is
  // taken, so a tag with lines to append is not dispatched.
  always_comb begin
    c_appending = 1'b0;
    for (int i = 0; i < 4; i++) begin
      c_appending = c_appending | (app_pending[i] && app_pending_tag[i] == c_tag);
    end
  end

  // Commits are at least two cycles apart, so every check sees the state
  // that the previous commit wrote. A write-back held by an open keeps the
  // next commit back until it has landed.
  assign go = c_valid && c_ok && want[c_lane] && (first[c_lane] || lead_q[c_lane]) && c_cap_ok && c_fits && !commit_u
           && job_count < 2'd2 && !c_abort_clash && !c_appending && !wb_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      quantum   <= 17'd1024;
      max_burst <= '0;
      commit_u  <= 1'b0;
    end else begin
      quantum   <= (cfg_quantum < 17'd1024) ? 17'd1024 : cfg_quantum;
      max_burst <= cfg_max_burst;
      commit_u  <= go;
    end
  end

  // guarded by commit_u
  always_ff @(posedge clk) begin
    commit_tag       <= c_tag;
    commit_onehot    <= c_onehot;
    commit_lane      <= c_lane;
    commit_sum       <= c_deficit + (c_pending ? DEFICIT_BITS'(quantum) : '0);
    commit_bytes     <= c_next_final ? {c_final + 9'd1, 2'b00} : 11'd1024;
    commit_dwords_m1 <= c_next_final ? c_final : 8'd255;
    commit_num_lines <= c_next_final ? 3'(c_final[7:6]) + 3'd1 : 3'd4;
    commit_fwd       <= wr_en && wr_addr == c_tag;
    commit_fwd_data  <= wr_data;
    commit_staged    <= c_staged + 5'(c_frame);
    commit_all_rx    <= c_all_rx || (c_frame && ev_head.final_frame);
    commit_final     <= (c_frame && ev_head.final_frame) ? ev_final_dwords_m1 : c_final;
  end

  // CONTEXT
  sdp_sram_2p u_ctx (
    .clk     (clk),
    .rd_en   (c_valid),
    .rd_addr (c_tag),
    .rd_data (ctx_rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data ({5'd0, wr_data})
  );

  // The macro returns the old word when a read meets the write of its
  // address, so a read in the write-back cycle of the same tag takes the
  // write data instead.
  assign ctx           = commit_fwd ? commit_fwd_data : ctx_rd_data[58:0];
  assign ctx_offset    = ctx[31:0];
  assign ctx_remaining = ctx[55:32];
  assign ctx_init      = ctx[58:56];

  // UPDATE
  // The tag's counts are those fetched at the check, with a frame event that
  // landed in the check cycle added. Nothing else touches the tag between
  // the check and the update.
  // A tag left with frames spent one full frame; its deficit must then
  // cover the next one, which is the final frame if one is left and it is
  // the last of the transfer.
  assign u_after   = commit_staged - 5'd1;
  assign u_deficit = (u_after == 0) ? '0 : {commit_sum[17:10] - 8'd1, commit_sum[9:0]};
  assign u_cov     = (u_after == 0) ? 1'b0
                   : (u_after == 5'd1 && commit_all_rx) ? (commit_sum[17:2] > {7'd0, 1'b1, commit_final})
                   : (commit_sum[17:11] != 0);

  // The lane's search stays on a tag while its deficit covers the next
  // frame and moves past it once the deficit runs short.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_ptr <= '0;
    end else if (commit_u) begin
      pick_ptr[commit_lane] <= u_cov ? commit_tag : commit_tag + 6'd1;
    end
  end

  // CONTEXT WRITE PORT
  // An open writes in the cycle after its take. A commit's write-back waits
  // for a cycle without one, and is dropped if an open of its own tag takes
  // the port, since that open is the newer word.
  assign wr_en   = open_wr || wb_valid;
  assign wr_addr = open_wr ? open_addr : wb_addr;
  assign wr_data = open_wr ? open_data : wb_data;
  assign wb_held = wb_valid && open_wr;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_wr  <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      open_wr  <= do_open;
      wb_valid <= commit_u || (wb_held && open_addr != wb_addr);
    end
  end

  sdp_clock_gate u_cg_open (
    .clk         (clk),
    .enable      (do_open),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  sdp_clock_gate u_cg_write_back (
    .clk         (clk),
    .enable      (commit_u),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  // context word: state (reserved, 0), initiator, remaining length, offset
  always_ff @(posedge open_clk) begin
    open_addr <= ev_head.tag;
    open_data <= {ev_head.initiator, ev_head.length, ev_head.offset};
  end

  always_ff @(posedge wb_clk) begin
    wb_addr <= commit_tag;
    wb_data <= {ctx_init, ctx_remaining - 24'(commit_bytes), ctx_offset + 32'(commit_bytes)};
  end

  // POPS AND HAND-OVER
  sdp_sched_pop u_pop (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push           (commit_u),
    .push_tag       (commit_tag),
    .push_lane      (commit_lane),
    .push_init      (ctx_init),
    .push_num_lines (commit_num_lines),
    .push_dwords_m1 (commit_dwords_m1),
    .push_offset    (ctx_offset),
    .push_lead      (!first[commit_lane]),
    .job_count      (job_count),
    .pop_valid      (pop_valid),
    .pop_tag        (pop_tag),
    .pop_line       (pop_line),
    .label_tag      (label_tag),
    .label          (label[label_tag]),
    .disp_desc      (disp_desc),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .find_tag       (flush_tag),
    .find_hit       (pipe_hit)
  );

  // RETIRE
  // The grant is a flop and is given only when the retire register will be
  // free, so a lane sees ret_ready in the cycle its retire is taken.
  always_comb begin
    r_grant_lane = r_ptr;
    for (int i = 3; i >= 0; i--) begin
      if (ret_valid[2'(r_ptr + 2'(i))]) begin
        r_grant_lane = 2'(r_ptr + 2'(i));
      end
    end
  end

  assign r_take   = |(ret_ready & ret_valid);
  assign rel_free = !rel_valid || rel_ready;

  // The last retire of a tag whose flush is still queued does not end it.
  // The flush then finds nothing in flight and carries crd_tag_done itself.
  // A retire that would end the tag under flush waits until the line
  // manager has returned the flushed lines, so crd_tag_done comes last, and
  // no retire is taken in the cycle the flush decides how the tag ends, so
  // the tag ends exactly once.
  assign r_proc = r_valid && rel_free && !flush_arm
               && !(flush_busy && flush_tag == r_tag && r_done)
               && !(do_abort && ev_head.tag == r_tag);
  assign r_done = last_out[r_tag];

  always_comb begin
    retire_hit = '0;
    retire_hit[r_tag] = r_proc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_ready <= '0;
      r_ptr     <= '0;
      r_valid   <= 1'b0;
    end else begin
      ret_ready <= '0;
      if (ret_ready == 0 && !(r_valid && !r_proc) && ret_valid != 0) begin
        ret_ready[r_grant_lane] <= 1'b1;
        r_ptr                   <= r_grant_lane + 2'd1;
      end
      if (r_take) begin
        r_valid <= 1'b1;
      end else if (r_proc) begin
        r_valid <= 1'b0;
      end
    end
  end

  // guarded by r_valid
  always_ff @(posedge clk) begin
    if (r_take) begin
      for (int k = 0; k < 4; k++) begin
        if (ret_ready[k]) begin
          r_tag   <= ret_tag[k];
          r_count <= ret_count[k];
          r_lines <= ret_lines[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_done  <= 1'b0;
    end else begin
      if (r_proc) begin
        rel_valid <= 1'b1;
        rel_done  <= r_done;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  // guarded by rel_valid
  always_ff @(posedge clk) begin
    if (r_proc) begin
      rel_tag   <= r_tag;
      rel_count <= r_count;
      rel_lines <= r_lines;
    end
  end

  // FLUSH
  // One flush at a time. An abort starts it at once when it is free and no
  // other abort is queued, else the abort is queued and taken in turn. It waits
  // until no committed frame of the tag is still popping lines, then decides
  // whether the tag ends with it. After the hand-over it holds the tag until
  // flush_ready rises again, which the line manager gives only once its walk
  // of the chain is over.
  // A release of the tag can still wait on rel behind ingress returns. The
  // flush is not armed until it has left, since the flush's own return goes
  // ahead of rel and would put crd_tag_done before the tag's last lines.
  sdp_sched_pick #(
    .WIDTH (NUM_TAGS)
  ) u_flush_pick (
    .request (abort_queued),
    .start   (flush_tag),
    .found   (flush_found),
    .grant   (),
    .index   (flush_index)
  );

  // The tag's last frames may still be appending when its abort is taken.
  // The walk waits for them, so it finds the whole chain.
  always_comb begin
    flush_appending = 1'b0;
    for (int i = 0; i < 4; i++) begin
      flush_appending = flush_appending | (app_pending[i] && app_pending_tag[i] == flush_tag);
    end
  end

  // The pick is registered to keep the search off the queued bits' own
  // update. It is a cycle old when the flush is free, which is harmless:
  // a taken tag leaves the queue only by this take, and the flush stays
  // busy for more than a cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_next_valid <= 1'b0;
    end else begin
      flush_next_valid <= flush_found;
    end
  end

  // guarded by flush_next_valid
  always_ff @(posedge clk) begin
    flush_next <= flush_index;
  end

  assign flush_busy   = flush_state != FLUSH_FREE;
  assign flush_take   = !flush_busy && flush_next_valid;
  assign flush_direct = !flush_busy && !flush_next_valid && do_abort;
  assign flush_arm    = flush_state == FLUSH_WAIT && !pipe_hit && !(rel_valid && rel_tag == flush_tag)
                     && !flush_appending;
  assign flush_end    = !inflight_nz[flush_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_FREE;
      flush_valid <= 1'b0;
      flush_done  <= 1'b0;
      flush_tag   <= '0;
      abort_valid <= 1'b0;
      abort_tag   <= '0;
    end else begin
      abort_valid <= 1'b0;
      case (flush_state)
        FLUSH_FREE: begin
          if (flush_next_valid) begin
            flush_state <= FLUSH_WAIT;
            flush_tag   <= flush_next;
          end else if (do_abort) begin
            flush_state <= FLUSH_WAIT;
            flush_tag   <= ev_head.tag;
          end
        end
        FLUSH_WAIT: begin
          if (flush_arm) begin
            flush_state <= FLUSH_ISSUE;
            flush_valid <= 1'b1;
            flush_done  <= flush_end;
            abort_valid <= 1'b1;
            abort_tag   <= flush_tag;
          end
        end
        FLUSH_ISSUE: begin
          if (flush_ready) begin
            flush_state <= FLUSH_DRAIN;
            flush_valid <= 1'b0;
          end
        end
        default: begin
          if (flush_ready) begin
            flush_state <= FLUSH_FREE;
          end
        end
      endcase
    end
  end

  // TAG END
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_end_valid <= 1'b0;
      tag_end_tag   <= '0;
    end else begin
      tag_end_valid <= (r_proc && r_done) || (flush_arm && flush_end);
      tag_end_tag   <= flush_arm ? flush_tag : r_tag;
    end
  end

  // INVARIANTS
  // A lane opens only to an initiator that has a tag of the lane's port
  // staged or in flight. A queued or running flush covers an abort that lands
  // between the choice and the open, which are at most three cycles apart.
  function automatic logic port_has_tag(input logic [2:0] initiator, input logic port);
    logic hit;
    hit = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      hit = hit | (tag_init[t] == initiator && tag_port[t] == port
                   && (staged[t] != 0 || inflight_nz[t] || abort_queued[t] || (flush_busy && flush_tag == 6'(t))));
    end
    return hit;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        if (conn_open_req[k]) begin
          assert (port_has_tag(conn_dest[k], lane_port[k]))
            else $error("sdp_sched: lane %0d opens to initiator %0d with no tag of its port", k, conn_dest[k]);
        end
      end
      if (commit_u) begin
        assert (!wb_valid)
          else $error("sdp_sched: commit of tag %0d meets a write-back not yet landed", commit_tag);
        assert (tag_port[commit_tag] == lane_port[commit_lane])
          else $error("sdp_sched: tag %0d of port %0d dispatched on lane %0d", commit_tag, tag_port[commit_tag], commit_lane);
        assert (commit_sum >= DEFICIT_BITS'(commit_bytes))
          else $error("sdp_sched: tag %0d committed without deficit", commit_tag);
        assert (ctx_remaining >= 24'(commit_bytes))
          else $error("sdp_sched: tag %0d sends past its transfer length", commit_tag);
        assert (!(commit_staged == 5'd1 && commit_all_rx) || ctx_remaining == 24'(commit_bytes))
          else $error("sdp_sched: final frame of tag %0d leaves bytes unsent", commit_tag);
      end
      if (r_proc) begin
        assert (inflight[r_tag] != 0)
          else $error("sdp_sched: retire of tag %0d with no frame in flight", r_tag);
      end
      if (do_frame) begin
        assert (staged[ev_head.tag] != 5'h1f)
          else $error("sdp_sched: staged count of tag %0d overflows", ev_head.tag);
      end
    end
  end

endmodule
