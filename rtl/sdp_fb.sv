// Frame builder of one lane: lane queue, frame buffer ring, header and lane port.
module sdp_fb
  import sdp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [23:0]               port_addr,
  input  logic [7:0][23:0]          init_addr,

  // LANE PINS
  output logic [31:0]               lane_tdata,
  output logic                      lane_tvalid,
  output logic                      lane_tlast,
  input  logic                      lane_tready,
  input  logic                      lane_ack,
  input  logic                      lane_nak,
  input  logic                      lane_up,

  // CONNECTION PINS
  output logic                      conn_open,
  output logic                      conn_close,
  output logic [2:0]                conn_dest,
  input  logic                      conn_opened,
  input  logic                      conn_rejected,
  input  logic                      conn_closed,

  // SCHEDULER
  output logic                      lane_ok,
  output logic                      lane_alive,   // up and not held by a failure
  output logic                      opened,
  output logic                      rejected,
  output logic                      closed,
  input  logic                      open_req,
  input  logic                      close_req,
  input  logic [2:0]                dest,
  input  logic                      conn_active,
  input  logic [2:0]                conn_init,
  input  logic                      disp_valid,
  output logic                      disp_ready,
  input  frame_desc_t               disp_desc,
  output logic [4:0]                lq_count,
  output logic                      lq_wait_valid,
  output logic [2:0]                lq_wait_init,
  output logic [7:0]                lq_inits,     // initiators of the frames held, registered
  output logic                      lq_filled,    // every frame held is in the ring, or the ring is full, registered
  output logic                      lq_shut,      // no further frame joins this connection
  output logic                      lq_done,
  input  logic                      disp_pending, // a frame committed to this lane is not yet in lq_count
  output logic                      lead_ok,      // FILL_LEAD dwords or more left to send
  output logic                      ret_valid,
  input  logic                      ret_ready,
  output logic [5:0]                ret_tag,
  output logic [2:0]                ret_count,
  output logic [3:0][LINE_BITS-1:0] ret_lines,
  output logic                      xfer_valid,
  output logic [5:0]                xfer_tag,
  input  logic                      abort_valid,
  input  logic [5:0]                abort_tag,

  // PARTNER LANE
  output logic                      exp_valid,
  input  logic                      exp_ready,
  output frame_desc_t               exp_desc,
  output logic                      exp_moving,   // a move to the partner has started and not ended
  input  logic                      imp_valid,
  output logic                      imp_ready,
  input  frame_desc_t               imp_desc,
  input  logic                      imp_moving,   // the partner's move to this lane has not ended
  input  logic                      partner_alive,

  // FILL ENGINE AND CROSSBAR
  output logic                      fill_valid,
  input  logic                      fill_ready,
  output logic [3:0][LINE_BITS-1:0] fill_lines,
  output logic [7:0]                fill_words,
  output logic                      fill_cancel,
  input  logic                      fill_issue,
  input  logic                      rd_valid,
  input  logic [63:0]               rd_data
);

  // EAST PIN REGISTERS
  logic ack_q;
  logic nak_q;
  logic up_q;
  logic opened_q;

  // up_q resets high so that reset itself is not taken as the lane seen down
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q      <= 1'b0;
      nak_q      <= 1'b0;
      up_q       <= 1'b1;
      opened_q   <= 1'b0;
      rejected   <= 1'b0;
      closed     <= 1'b0;
      conn_open  <= 1'b0;
      conn_close <= 1'b0;
      conn_dest  <= '0;
    end else begin
      ack_q      <= lane_ack;
      nak_q      <= lane_nak;
      up_q       <= lane_up;
      opened_q   <= conn_opened;
      rejected   <= conn_rejected;
      closed     <= conn_closed;
      conn_open  <= open_req;
      conn_close <= close_req;
      conn_dest  <= dest;
    end
  end

  // LANE STATUS
  // A move to the partner runs until the queue is empty, whatever either
  // lane does meanwhile, and lane_ok stays low until then, so no tag is
  // left split between the two lanes and no move starts the other way.
  // A failure holds the lane down after laneN_up returns, even if it was low
  // for a single cycle, until its move has started. The hold ends at once
  // when the lane has nothing to move and no frame committed to it on the
  // way, or when the partner is down too, in which case this lane is the
  // first back and keeps its frames.
  logic armed;
  logic up_ok;
  logic failed;
  logic exporting;
  logic queued;
  logic ok_d;
  logic live;
  logic live_d;
  logic settled;
  logic exp_fire;

  assign up_ok      = up_q && armed;
  assign lane_alive = up_ok && !failed;
  assign lane_ok    = lane_alive && !exporting;
  assign opened     = opened_q && lane_ok;
  assign live       = conn_active && lane_ok;
  assign settled    = !lane_ok && !ok_d;
  assign exp_fire   = exp_valid && exp_ready;
  assign exp_moving = exporting;
  assign queued     = lq_count != 0 || disp_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed     <= 1'b0;
      failed    <= 1'b0;
      exporting <= 1'b0;
      ok_d      <= 1'b0;
      live_d    <= 1'b0;
    end else begin
      armed     <= armed || !up_q;
      failed    <= (armed && !up_q) || (failed && queued && partner_alive && !exp_fire);
      exporting <= exp_fire || (exporting && queued);
      ok_d      <= lane_ok;
      live_d    <= live;
    end
  end

  // RESPONSES
  // Responses count only while the connection is live. After a NAK the
  // responses of the frames sent behind the NAKed one are still due and
  // are ignored. A rewind also follows the end of the connection or of the
  // lane, where every unanswered frame counts as NAKed and a frame on the
  // wire is cut off, so that none can run into the next connection.
  logic [1:0] ignore;
  logic [2:0] sent;
  logic       response;
  logic       answer;
  logic       ack_take;
  logic       nak_take;
  logic       rewind;

  assign response = live && (ack_q || nak_q);
  assign answer   = response && ignore == 0 && sent != 0;
  assign nak_take = answer && nak_q;
  assign ack_take = answer && !nak_q;
  assign rewind   = nak_take || (live_d && !live) || (ok_d && !lane_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      ignore <= '0;
    end else if (nak_take) begin
      ignore <= 2'(sent - 3'd1);
    end else if (rewind) begin
      ignore <= '0;
    end else if (response && ignore != 0) begin
      ignore <= ignore - 2'd1;
    end
  end

  // FRAME START
  // A frame starts once its payload is wholly in the ring, inside a
  // connection to its initiator, with fewer than four frames unanswered on
  // the lane and room for its retire.
  logic [2:0]  retire_count;
  logic        abort_busy;
  logic        send_valid;
  logic [2:0]  send_init;
  logic        send_cdp;
  logic [15:0] send_ssp_tag;
  logic [15:0] send_tptt;
  logic [31:0] send_offset;
  logic [7:0]  send_dwords_m1;
  logic        send_filled;
  logic [3:0]  unanswered;
  logic        can_start;
  logic        start_ok;
  logic        shut;
  logic        start;
  logic        tx_busy;
  logic        frame_end;
  logic        dword_out;
  logic [12:0] waiting;
  logic        send_lead;

  assign unanswered = 4'(sent) + 4'(ignore) + 4'(retire_count);
  assign start_ok   = live && !rewind && !abort_busy && send_valid && send_init == conn_init && unanswered < 4'd4
                      && (!tx_busy || frame_end);
  assign can_start  = live && !rewind && !abort_busy && send_valid && send_init == conn_init
                      && send_filled && unanswered < 4'd4 && !shut;
  assign start      = can_start && (!tx_busy || frame_end);

  assign lq_done = sent == 0 && ignore == 0 && (shut || !(lq_wait_valid && lq_wait_init == conn_init));

  // MOVED FRAMES
  // Frames moved in from the partner come too late for the fill lead. From
  // the first of them on, a frame not filled when the lane could start it
  // ends the sending of the connection, once a frame has started in it, and
  // waits for a later connection, which opens only once it is filled. The
  // resend after a NAK, which empties the ring, is exempt until it starts.
  // The fence counts the frames ahead of the first frame moved in. A move
  // waits for every frame committed here, so the dispatch register is empty.
  logic       fence_valid;
  logic [4:0] fence;
  logic       started_any;
  logic       after_nak;

  // Dispatch stops once a frame has moved in, so that a shut never strands a
  // frame dispatched for the connection behind the moved frames.
  assign lq_shut = shut || fence_valid;

  always_ff @(posedge clk) begin
    if (rst || !lane_ok || (live_d && !live)) begin
      fence_valid <= 1'b0;
      fence       <= '0;
    end else if (imp_valid && imp_ready && !fence_valid) begin
      fence_valid <= 1'b1;
      fence       <= lq_count - 5'(ack_take);
    end else if (ack_take && fence != 0) begin
      fence <= fence - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !live) begin
      started_any <= 1'b0;
      after_nak   <= 1'b0;
      shut        <= 1'b0;
    end else begin
      if (start) begin
        started_any <= 1'b1;
        after_nak   <= 1'b0;
      end else if (nak_take) begin
        after_nak <= 1'b1;
      end
      if (fence_valid && fence <= 5'(sent) && started_any && !after_nak && !nak_take && start_ok && !send_filled) begin
        shut <= 1'b1;
      end
    end
  end

  // LANE QUEUE
  // A frame moved from the partner waits while a frame committed to this
  // lane is on its way, so it lands behind the frames of the connection.
  logic                      import_ok;
  logic                      cand_valid;
  logic [3:0][LINE_BITS-1:0] cand_lines;
  logic [6:0]                cand_words_m1;
  logic                      fill_take;

  assign import_ok = (lane_ok || imp_moving) && !disp_pending;

  sdp_fb_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_desc      (disp_desc),
    .imp_valid      (imp_valid),
    .imp_ready      (imp_ready),
    .imp_desc       (imp_desc),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_desc       (exp_desc),
    .xfer_valid     (xfer_valid),
    .xfer_tag       (xfer_tag),
    .abort_valid    (abort_valid),
    .abort_tag      (abort_tag),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_tag        (ret_tag),
    .ret_count      (ret_count),
    .ret_lines      (ret_lines),
    .lane_ok        (lane_ok),
    .import_ok      (import_ok),
    .settled        (settled),
    .rewind         (rewind),
    .start          (start),
    .ack_take       (ack_take),
    .fill_take      (fill_take),
    .lq_count       (lq_count),
    .waiting        (waiting),
    .sent           (sent),
    .retire_count   (retire_count),
    .abort_busy     (abort_busy),
    .wait_valid     (lq_wait_valid),
    .wait_init      (lq_wait_init),
    .held_inits     (lq_inits),
    .send_valid     (send_valid),
    .send_init      (send_init),
    .send_cdp       (send_cdp),
    .send_ssp_tag   (send_ssp_tag),
    .send_tptt      (send_tptt),
    .send_offset    (send_offset),
    .send_dwords_m1 (send_dwords_m1),
    .send_lead      (send_lead),
    .cand_valid     (cand_valid),
    .cand_lines     (cand_lines),
    .cand_words_m1  (cand_words_m1)
  );

  // FRAME BUFFER RING
  logic             fill_idle;
  logic [1:0]       buf_en;
  logic [1:0]       buf_we;
  logic [1:0][6:0]  buf_addr;
  logic [63:0]      buf_wdata;
  logic [1:0][63:0] buf_rdata;
  logic             word_valid;
  logic [63:0]      word;
  logic             word_pop;

  sdp_fb_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .send_ok        (live),
    .flush          (rewind),
    .cand_valid     (cand_valid && lane_ok && !abort_busy),
    .cand_lines     (cand_lines),
    .cand_words_m1  (cand_words_m1),
    .fill_take      (fill_take),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_lines     (fill_lines),
    .fill_words     (fill_words),
    .fill_cancel    (fill_cancel),
    .fill_issue     (fill_issue),
    .fill_idle      (fill_idle),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .send_words_m1  (send_dwords_m1[7:1]),
    .send_filled    (send_filled),
    .start          (start),
    .buf_en         (buf_en),
    .buf_we         (buf_we),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .buf_rdata      (buf_rdata),
    .word_valid     (word_valid),
    .word           (word),
    .word_pop       (word_pop)
  );

  // RING FILLED
  // Outside a connection, with the lane in use, the ring idle means every
  // frame held has been filled, or as many as fit. The fill stops while the
  // lane is not ok, so the flag is low then.
  always_ff @(posedge clk) begin
    if (rst) begin
      lq_filled <= 1'b0;
    end else begin
      lq_filled <= fill_idle && lane_ok && !abort_busy && !live;
    end
  end

  sdp_sram_sp #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_buf0 (
    .clk   (clk),
    .en    (buf_en[0]),
    .we    (buf_we[0]),
    .addr  (buf_addr[0]),
    .wdata (buf_wdata),
    .rdata (buf_rdata[0])
  );

  sdp_sram_sp #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_buf1 (
    .clk   (clk),
    .en    (buf_en[1]),
    .we    (buf_we[1]),
    .addr  (buf_addr[1]),
    .wdata (buf_wdata),
    .rdata (buf_rdata[1])
  );

  // HEADER AND LANE PORT
  sdp_fb_tx u_tx (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .send_ok         (live),
    .start           (start),
    .start_dest      (init_addr[send_init]),
    .start_cdp       (send_cdp),
    .start_ssp_tag   (send_ssp_tag),
    .start_tptt      (send_tptt),
    .start_offset    (send_offset),
    .start_dwords_m1 (send_dwords_m1),
    .port_addr       (port_addr),
    .word_valid      (word_valid),
    .word            (word),
    .word_pop        (word_pop),
    .busy            (tx_busy),
    .frame_end       (frame_end),
    .advance         (dword_out),
    .lane_tready     (lane_tready),
    .lane_tdata      (lane_tdata),
    .lane_tvalid     (lane_tvalid),
    .lane_tlast      (lane_tlast)
  );

  // DWORDS TO SEND
  // The frames waiting to start and the rest of the frame in the serializer.
  // The dwords in the output registers count as sent. After a NAK the frame
  // on the wire is already counted in full among the frames to send again,
  // so the rest of it is no longer counted. lead_ok is registered here and
  // again in the scheduler before the dispatch check, and the count drops by
  // at most one a cycle, so the threshold carries three spare dwords.
  logic [8:0]  on_wire;
  logic [13:0] to_send;

  assign to_send = 14'(waiting) + 14'(on_wire);

  always_ff @(posedge clk) begin
    if (rst) begin
      on_wire <= '0;
      lead_ok <= 1'b0;
    end else begin
      if (!live || rewind) begin
        on_wire <= '0;
      end else if (start) begin
        on_wire <= 9'(send_dwords_m1) + 9'd7;
      end else if (dword_out && on_wire != 0) begin
        on_wire <= on_wire - 9'd1;
      end
      lead_ok <= to_send >= 14'(FILL_LEAD + 3);
    end
  end

  // INVARIANTS
  // An unknown reset, before the reset tree has settled, holds the checks off too.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) unanswered <= 4'd4)
    else $error("lane %0d: more than four frames unanswered", LANE);

  // A frame dispatched under the fill lead is wholly in the ring by the cycle
  // in which the lane could start it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (live && !rewind && !abort_busy && send_valid && send_lead && send_init == conn_init && unanswered < 4'd4
     && (!tx_busy || frame_end)) |-> send_filled)
    else $error("lane %0d: frame dispatched under the fill lead not filled when it could start", LANE);

endmodule
