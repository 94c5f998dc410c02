// Lane queue of frame descriptors with its retire queue, abort pass and partner transfer.
module sdp_fb_queue
  import sdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // DISPATCH AND TRANSFER
  input  logic                      disp_valid,
  output logic                      disp_ready,
  input  frame_desc_t               disp_desc,
  input  logic                      imp_valid,
  output logic                      imp_ready,
  input  frame_desc_t               imp_desc,
  output logic                      exp_valid,
  input  logic                      exp_ready,
  output frame_desc_t               exp_desc,
  output logic                      xfer_valid,
  output logic [5:0]                xfer_tag,
  input  logic                      abort_valid,
  input  logic [5:0]                abort_tag,

  // RETIRE
  output logic                      ret_valid,
  input  logic                      ret_ready,
  output logic [5:0]                ret_tag,
  output logic [2:0]                ret_count,
  output logic [3:0][LINE_BITS-1:0] ret_lines,

  // BUILDER CONTROL
  input  logic                      lane_ok,
  input  logic                      import_ok,    // lane ok, or a move into it under way
  input  logic                      settled,      // lane not ok in this cycle and the last
  input  logic                      rewind,
  input  logic                      start,
  input  logic                      ack_take,
  input  logic                      fill_take,

  // STATUS
  output logic [4:0]                lq_count,
  output logic [12:0]               waiting,      // dwords of the frames not yet started, headers included
  output logic [2:0]                sent,
  output logic [2:0]                retire_count,
  output logic                      abort_busy,
  output logic                      wait_valid,
  output logic [2:0]                wait_init,
  output logic [7:0]                held_inits,   // initiators of the frames held, registered
  output logic                      send_valid,
  output logic [2:0]                send_init,
  output logic                      send_cdp,
  output logic [15:0]               send_ssp_tag,
  output logic [15:0]               send_tptt,
  output logic [31:0]               send_offset,
  output logic [7:0]                send_dwords_m1,
  output logic                      send_lead,
  output logic                      cand_valid,
  output logic [3:0][LINE_BITS-1:0] cand_lines,
  output logic [6:0]                cand_words_m1
);

  localparam int DESC_BITS = $bits(frame_desc_t);

  // The cdp bit is kept in flags beside the gated storage, because a rewind
  // sets it in place. It is the last member of frame_desc_t, so bit 0.
  logic [DESC_BITS-1:1] store [LQ_DEPTH];
  logic [5:0]           tag_of [LQ_DEPTH];
  frame_desc_t          entry [LQ_DEPTH];
  logic [LQ_DEPTH-1:0]  valid;
  logic [LQ_DEPTH-1:0]  cdp_flag;
  logic [LQ_DEPTH-1:0]  drop_flag;
  logic [LQ_DEPTH-1:0]  cdp_mark;
  logic [LQ_DEPTH-1:0]  drop_mark;
  logic [LQ_DEPTH-1:0]  cdp_now;
  logic [LQ_DEPTH-1:0]  drop_now;
  logic [LQ_DEPTH-1:0]  lead_flag;

  logic [3:0]  count;
  logic [2:0]  sent_q;
  logic [3:0]  fill_pos;
  logic [3:0]  head_ptr;
  logic [3:0]  send_ptr;
  logic [3:0]  fill_ptr;
  logic [3:0]  tail_count;       // count, or 0 when the queue is full
  logic [LQ_DEPTH-1:0] at_tail;

  logic        disp_held;
  logic        disp_drop;
  logic        disp_drop_now;
  frame_desc_t disp_q;
  logic        disp_load;

  logic        abort_q;
  logic [5:0]  abort_tag_q;
  logic [3:0]  abort_left;
  logic        abort_run;
  logic        abort_start;
  logic        abort_step;

  frame_desc_t head;
  logic        head_drop;
  logic        exp_fire;
  logic        pop;
  logic        pop_other;
  logic        app_rotate;
  logic        app_import;
  logic        app_disp;
  logic        append;
  frame_desc_t app_desc;
  logic        app_drop;

  logic        retire_push;
  logic        retire_pop;

  // RING ARITHMETIC
  function automatic logic [3:0] ring_add(input logic [3:0] base, input logic [4:0] step);
    logic [4:0] sum;
    sum = 5'(base) + step;
    return sum >= 5'(LQ_DEPTH) ? 4'(sum - 5'(LQ_DEPTH)) : sum[3:0];
  endfunction

  // An entry is valid when its distance from the head is below count, and
  // the tail is the entry at that distance.
  assign tail_count = count == 4'(LQ_DEPTH) ? 4'd0 : count;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_view
    logic [3:0] offset;

    assign offset       = ring_add(4'(i), 5'(LQ_DEPTH) - 5'(head_ptr));
    assign valid[i]     = offset < count;
    assign at_tail[i]   = offset == tail_count;
    assign tag_of[i]    = store[i][DESC_BITS-1 -: 6];   // tag is the first member
    assign entry[i]     = frame_desc_t'({store[i], cdp_now[i]});
    assign drop_mark[i] = abort_q && valid[i] && tag_of[i] == abort_tag_q;
  end

  assign cdp_now  = cdp_flag | cdp_mark;
  assign drop_now = drop_flag | drop_mark;

  // CHANGING DATA POINTER MARKS
  // The frames sent and unanswered are the sent_q entries from the head; the
  // first of each tag among them is marked.
  logic [3:0][3:0] near_ptr;
  logic [3:0][5:0] near_tag;
  logic [3:0]      near_mark;

  for (genvar k = 0; k < 4; k++) begin : g_near
    assign near_ptr[k] = ring_add(head_ptr, 5'(k));
    assign near_tag[k] = tag_of[near_ptr[k]];
  end

  assign near_mark[0] = sent_q > 3'd0;
  assign near_mark[1] = sent_q > 3'd1 && near_tag[1] != near_tag[0];
  assign near_mark[2] = sent_q > 3'd2 && near_tag[2] != near_tag[0] && near_tag[2] != near_tag[1];
  assign near_mark[3] = sent_q > 3'd3 && near_tag[3] != near_tag[0] && near_tag[3] != near_tag[1]
                        && near_tag[3] != near_tag[2];

  always_comb begin
    cdp_mark = '0;
    if (rewind) begin
      for (int k = 0; k < 4; k++) begin
        cdp_mark[near_ptr[k]] = near_mark[k];
      end
    end
  end

  // ABORT REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_q     <= 1'b0;
      abort_tag_q <= '0;
    end else begin
      abort_q <= abort_valid && !lane_ok;
      if (abort_valid) begin
        abort_tag_q <= abort_tag;
      end
    end
  end

  // QUEUE MOVES
  // One pop at the head and one append at the tail a cycle. The abort pass
  // rotates the whole queue once, dropping marked entries, so while it runs
  // no other append may land between rotated entries.
  assign head      = entry[head_ptr];
  assign head_drop = drop_now[head_ptr];

  assign abort_run   = abort_left != 0;
  assign abort_busy  = abort_run || drop_flag != 0 || abort_q || disp_drop;
  assign abort_start = !abort_run && drop_flag != 0;
  assign abort_step  = abort_run && (!head_drop || retire_count != 3'd4);

  assign exp_valid = settled && count != 0 && !abort_busy;
  assign exp_fire  = exp_valid && exp_ready;
  assign exp_desc  = head;

  // Both readies stop at the depth, which the dispatch caps never reach
  // with a request pending (see the plan, Lane queue).
  assign lq_count   = 5'(count) + 5'(disp_held);
  assign imp_ready  = import_ok && !abort_busy && lq_count < 5'(LQ_DEPTH);
  assign disp_ready = !disp_held && !abort_busy && lq_count < 5'(LQ_DEPTH);
  assign disp_load  = disp_valid && disp_ready;

  assign pop        = ack_take || exp_fire || abort_step;
  assign pop_other  = exp_fire || abort_step;
  assign app_rotate = abort_step && !head_drop;
  assign app_import = imp_valid && imp_ready;
  assign app_disp   = disp_held && !abort_run && !app_import;
  assign append     = app_rotate || app_import || app_disp;

  always_comb begin
    if (app_rotate) begin
      app_desc = head;
    end else if (app_import) begin
      app_desc = imp_desc;
    end else begin
      app_desc = disp_q;
    end
  end

  assign disp_drop_now = disp_drop || (abort_q && disp_held && disp_q.tag == abort_tag_q);
  assign app_drop      = app_disp && disp_drop_now;

  // ENTRIES
  // Entries stay where they are written. A popped entry clears its flags,
  // unless the abort pass writes it back in the same cycle.
  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_entry
    logic                 from_app;
    logic                 leave;
    logic                 entry_clk;
    logic [DESC_BITS-1:1] data;

    assign from_app = append && at_tail[i];
    assign leave    = pop && head_ptr == 4'(i);

    sdp_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (from_app),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // guarded by valid
    always_ff @(posedge entry_clk) begin
      data <= app_desc[DESC_BITS-1:1];
    end

    assign store[i] = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        cdp_flag[i]  <= 1'b0;
        drop_flag[i] <= 1'b0;
      end else if (from_app) begin
        cdp_flag[i]  <= app_desc.cdp;
        drop_flag[i] <= app_drop;
      end else if (leave) begin
        cdp_flag[i]  <= 1'b0;
        drop_flag[i] <= 1'b0;
      end else begin
        cdp_flag[i]  <= cdp_now[i];
        drop_flag[i] <= drop_now[i];
      end
    end

    // Only dispatched frames keep the lead mark, and a rewind clears it, as
    // their fill starts again.
    always_ff @(posedge clk) begin
      if (rst || rewind) begin
        lead_flag[i] <= 1'b0;
      end else if (from_app) begin
        lead_flag[i] <= app_disp && disp_q.lead;
      end else if (leave) begin
        lead_flag[i] <= 1'b0;
      end
    end
  end

  // POSITIONS
  // The send and fill pointers stay at head plus sent_q and fill_pos. An ACK
  // pops the head and lowers both counts, so it leaves them in place.
  logic [3:0] head_next;

  assign head_next = pop ? ring_add(head_ptr, 5'd1) : head_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      sent_q     <= '0;
      fill_pos   <= '0;
      abort_left <= '0;
      head_ptr   <= '0;
      send_ptr   <= '0;
      fill_ptr   <= '0;
    end else begin
      count    <= count + 4'(append) - 4'(pop);
      head_ptr <= head_next;

      if (rewind) begin
        sent_q   <= '0;
        fill_pos <= '0;
        send_ptr <= head_next;
        fill_ptr <= head_next;
      end else begin
        sent_q   <= sent_q + 3'(start) - 3'(ack_take);
        fill_pos <= fill_pos + 4'(fill_take) - 4'(ack_take);
        send_ptr <= ring_add(send_ptr, 5'(pop_other) + 5'(start));
        fill_ptr <= ring_add(fill_ptr, 5'(pop_other) + 5'(fill_take));
      end

      if (abort_start) begin
        abort_left <= count;
      end else if (abort_step) begin
        abort_left <= abort_left - 4'd1;
      end
    end
  end

  assign sent = sent_q;

  // SEND AND FILL POSITIONS
  assign send_valid     = count > 4'(sent_q);
  assign send_init      = entry[send_ptr].initiator;
  // A start never meets a rewind, so this cycle's cdp mark is left out.
  assign send_cdp       = cdp_flag[send_ptr];
  assign send_ssp_tag   = entry[send_ptr].ssp_tag;
  assign send_tptt      = entry[send_ptr].tptt;
  assign send_offset    = entry[send_ptr].offset;
  assign send_dwords_m1 = entry[send_ptr].dwords_m1;
  assign send_lead      = lead_flag[send_ptr];
  assign wait_valid     = send_valid || disp_held;
  assign wait_init      = send_valid ? send_init : disp_q.initiator;

  // INITIATORS HELD
  // One bit per initiator with a frame in the queue or the dispatch
  // register. It is a cycle late, which the scheduler covers by holding
  // dispatch on the lane while a move into it runs.
  logic [7:0] inits_now;

  always_comb begin
    inits_now = '0;
    if (disp_held) begin
      inits_now[disp_q.initiator] = 1'b1;
    end
    for (int i = 0; i < LQ_DEPTH; i++) begin
      if (valid[i]) begin
        inits_now[entry[i].initiator] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_inits <= '0;
    end else begin
      held_inits <= inits_now;
    end
  end

  assign cand_valid     = count > fill_pos;
  assign cand_lines     = entry[fill_ptr].lines;
  assign cand_words_m1  = entry[fill_ptr].dwords_m1[7:1];

  // DISPATCH REGISTER
  logic disp_clk;

  sdp_clock_gate u_cg_disp (
    .clk         (clk),
    .enable      (disp_load),
    .test_enable (scan_en),
    .gated_clk   (disp_clk)
  );

  // guarded by disp_held
  always_ff @(posedge disp_clk) begin
    disp_q <= disp_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_held <= 1'b0;
      disp_drop <= 1'b0;
    end else begin
      disp_held <= disp_load || (disp_held && !app_disp);
      disp_drop <= disp_held && !app_disp && disp_drop_now;
    end
  end

  // DWORDS WAITING
  // A frame counts its six header dwords and its payload. Frames started and
  // unanswered go back to waiting on a rewind. Exports and the abort pass
  // run only after a rewind, when every frame in the queue is waiting.
  logic [10:0] started;       // dwords of the frames started and not yet answered
  logic [8:0]  disp_dwords;
  logic [8:0]  imp_dwords;
  logic [8:0]  send_dwords;
  logic [8:0]  head_dwords;
  logic        head_out;

  assign disp_dwords = 9'(disp_desc.dwords_m1) + 9'd7;
  assign imp_dwords  = 9'(imp_desc.dwords_m1) + 9'd7;
  assign send_dwords = 9'(send_dwords_m1) + 9'd7;
  assign head_dwords = 9'(head.dwords_m1) + 9'd7;
  assign head_out    = exp_fire || (abort_step && head_drop);

  // start comes late in the cycle, so it only selects between sums
  logic [12:0] waiting_kept;
  logic [12:0] waiting_sent;
  logic [10:0] started_kept;

  assign waiting_kept = waiting
                      + (disp_load ? 13'(disp_dwords) : 13'd0)
                      + (app_import ? 13'(imp_dwords) : 13'd0)
                      + (rewind ? 13'(started) : 13'd0)
                      - (head_out ? 13'(head_dwords) : 13'd0);
  assign waiting_sent = waiting_kept - 13'(send_dwords);
  assign started_kept = started - (ack_take ? 11'(head_dwords) : 11'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      started <= '0;
    end else begin
      waiting <= start ? waiting_sent : waiting_kept;
      if (rewind) begin
        started <= '0;
      end else begin
        started <= start ? started_kept + 11'(send_dwords) : started_kept;
      end
    end
  end

  // RETIRE QUEUE
  typedef struct packed {
    logic [5:0]                tag;
    logic [2:0]                num_lines;
    logic [3:0][LINE_BITS-1:0] lines;
  } retire_t;

  retire_t    retire [4];
  retire_t    retire_in;
  logic [2:0] retire_pos;
  logic       retire_clk;

  assign retire_push = ack_take || (abort_step && head_drop);
  assign retire_pop  = ret_valid && ret_ready;
  assign retire_pos  = retire_count - 3'(retire_pop);
  assign retire_in   = '{tag: head.tag, num_lines: head.num_lines, lines: head.lines};

  sdp_clock_gate u_cg_retire (
    .clk         (clk),
    .enable      (retire_push || retire_pop),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_retire
    retire_t behind;

    if (j < 3) begin : g_behind
      assign behind = retire[j+1];
    end else begin : g_last
      assign behind = retire[j];
    end

    // guarded by retire_count
    always_ff @(posedge retire_clk) begin
      if (retire_push && retire_pos == 3'(j)) begin
        retire[j] <= retire_in;
      end else if (retire_pop) begin
        retire[j] <= behind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count <= '0;
    end else begin
      retire_count <= retire_count + 3'(retire_push) - 3'(retire_pop);
    end
  end

  assign ret_valid = retire_count != 0;
  assign ret_tag   = retire[0].tag;
  assign ret_count = retire[0].num_lines;
  assign ret_lines = retire[0].lines;

  // TRANSFER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_valid <= 1'b0;
      xfer_tag   <= '0;
    end else begin
      xfer_valid <= exp_fire;
      if (exp_fire) begin
        xfer_tag <= head.tag;
      end
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    count <= 4'(LQ_DEPTH) && fill_pos <= count && 4'(sent_q) <= fill_pos && sent_q <= 3'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (exp_fire || abort_step) |-> fill_pos == 0 && sent_q == 0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(ack_take && (exp_fire || abort_step)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    retire_push |-> retire_count != 3'd4 || retire_pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((drop_flag | cdp_flag | lead_flag) & ~valid) == 0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    send_ptr == ring_add(head_ptr, 5'(sent_q)) && fill_ptr == ring_add(head_ptr, 5'(fill_pos)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start && rewind));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (count == 0 && !disp_held) |-> waiting == 0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sent_q == 0 |-> started == 0);

endmodule
