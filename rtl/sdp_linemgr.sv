// Free-line bitmap, per-tag line chains and credit return.
module sdp_linemgr
  import sdp_pkg::*;
#(
  parameter int NUM_BANKS = 12
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  output logic                      crd_valid,
  output logic [2:0]                crd_lines,
  output logic [5:0]                crd_tag,
  output logic                      crd_tag_done,
  output logic                      crd_init,
  output logic                      done_valid,   // crd_tag_done of done_tag is on the pins in the next cycle
  output logic [5:0]                done_tag,
  output logic                      start,
  output logic                      free_valid,
  output logic [LINE_BITS-1:0]      free_line,
  input  logic                      alloc,
  input  logic                      app_valid,
  input  logic [5:0]                app_tag,
  input  logic [LINE_BITS-1:0]      app_line,
  input  logic                      irel_valid,   // taken in its cycle
  input  logic [5:0]                irel_tag,
  input  logic [2:0]                irel_count,
  input  logic [3:0][LINE_BITS-1:0] irel_lines,
  input  logic                      pop_valid,
  input  logic [5:0]                pop_tag,
  output logic [LINE_BITS-1:0]      pop_line,
  input  logic                      flush_valid,
  output logic                      flush_ready,
  input  logic [5:0]                flush_tag,
  input  logic                      flush_done,
  input  logic                      rel_valid,
  output logic                      rel_ready,
  input  logic [5:0]                rel_tag,
  input  logic [2:0]                rel_count,
  input  logic [3:0][LINE_BITS-1:0] rel_lines,
  input  logic                      rel_done
);

  localparam int NUM_LINES = 8 * NUM_BANKS;

  // CREDIT INIT
  logic started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started  <= 1'b0;
      crd_init <= 1'b0;
    end else begin
      started  <= 1'b1;
      crd_init <= !started;
    end
  end

  assign start = crd_init;

  // FREE LINE SEARCH
  // Lowest free line, found per group of eight and then across groups.
  logic [NUM_LINES-1:0]      free_map;
  logic [NUM_BANKS-1:0]      group_any;
  logic [NUM_BANKS-1:0]      group_sel;
  logic [NUM_BANKS-1:0][7:0] group_first;
  logic [NUM_BANKS-1:0][2:0] group_index;
  logic [NUM_LINES-1:0]      found_map;
  logic [LINE_BITS-1:0]      found_line;
  logic                      offer_load;
  logic [NUM_LINES-1:0]      take_map;

  always_comb begin
    for (int g = 0; g < NUM_BANKS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      for (int i = 0; i < 8; i++) begin
        group_first[g][i] = free_map[8*g + i];
        for (int j = 0; j < i; j++) begin
          group_first[g][i] = group_first[g][i] && !free_map[8*g + j];
        end
      end
      group_index[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_index[g] = group_index[g] | (group_first[g][i] ? 3'(i) : 3'd0);
      end
    end
    for (int g = 0; g < NUM_BANKS; g++) begin
      group_sel[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        group_sel[g] = group_sel[g] && !group_any[h];
      end
    end
    found_line = '0;
    for (int g = 0; g < NUM_BANKS; g++) begin
      found_line = found_line | (group_sel[g] ? {4'(g), group_index[g]} : '0);
      for (int i = 0; i < 8; i++) begin
        found_map[8*g + i] = group_sel[g] && group_first[g][i];
      end
    end
  end

  assign offer_load = !free_valid || alloc;
  assign take_map   = offer_load ? found_map : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_line  <= '0;
    end else if (offer_load) begin
      free_valid <= |group_any;
      free_line  <= found_line;
    end
  end

  // CHAIN STATE
  // Head, tail and next pointers are only read while the chain's busy bit is set.
  logic [NUM_TAGS-1:0]                 chain_busy;
  logic [NUM_TAGS-1:0][LINE_BITS-1:0]  head;
  logic [NUM_TAGS-1:0][LINE_BITS-1:0]  tail;
  logic [NUM_LINES-1:0][LINE_BITS-1:0] next_line;

  // POP PORT
  // A popped line's successor is written to the head one cycle later, so a pop of
  // the same tag in that cycle takes the successor directly.
  logic                 flush_active;
  logic [5:0]           flush_tag_q;
  logic                 flush_done_q;
  logic [2:0]           flush_count;
  logic [3:0][LINE_BITS-1:0] flush_lines;
  logic                 flush_quiet;
  logic                 flush_walk;
  logic                 port_valid;
  logic [5:0]           port_tag;
  logic                 port_bypass;
  logic [LINE_BITS-1:0] port_line;
  logic                 pend_valid;
  logic                 pend_flush;
  logic                 pend_on_flush;   // pending pop of the flushed tag
  logic [5:0]           pend_tag;
  logic                 pend_last;
  logic                 pend_append;
  logic [LINE_BITS-1:0] pend_next;

  assign port_valid  = pop_valid || flush_walk;
  assign port_tag    = pop_valid ? pop_tag : flush_tag_q;
  assign port_bypass = pend_valid && (pend_tag == port_tag);
  assign port_line   = port_bypass ? next_line[pop_line] : head[port_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid    <= 1'b0;
      pend_flush    <= 1'b0;
      pend_on_flush <= 1'b0;
    end else begin
      pend_valid    <= port_valid;
      pend_flush    <= flush_walk;
      pend_on_flush <= port_valid && (port_tag == (flush_ready ? flush_tag : flush_tag_q));
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      pend_tag <= port_tag;
      pop_line <= port_line;
    end
  end

  // When the popped line was the tail, an append of the same tag in this cycle becomes the head.
  assign pend_last   = pop_line == tail[pend_tag];
  assign pend_append = app_valid && (app_tag == pend_tag);
  assign pend_next   = (pend_last && pend_append) ? app_line : next_line[pop_line];

  // CHAIN UPDATE
  logic [NUM_TAGS-1:0]                 head_load;
  logic [NUM_TAGS-1:0][LINE_BITS-1:0]  head_value;
  logic [NUM_TAGS-1:0]                 tail_load;
  logic [NUM_LINES-1:0]                next_load;
  logic [LINE_BITS-1:0]                app_prev;

  assign app_prev = tail[app_tag];

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      logic pend_here;
      logic app_here;
      pend_here     = pend_valid && (pend_tag == 6'(t));
      app_here      = app_valid && (app_tag == 6'(t));
      head_load[t]  = (pend_here && !(pend_last && !app_here)) || (app_here && !chain_busy[t]);
      head_value[t] = pend_here ? pend_next : app_line;
      tail_load[t]  = app_here;
    end
    for (int l = 0; l < NUM_LINES; l++) begin
      next_load[l] = app_valid && chain_busy[app_tag] && (app_prev == LINE_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_busy <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (app_valid && (app_tag == 6'(t))) begin
          chain_busy[t] <= 1'b1;
        end else if (pend_valid && (pend_tag == 6'(t)) && pend_last) begin
          chain_busy[t] <= 1'b0;
        end
      end
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic                 head_clk;
    logic                 tail_clk;
    logic [LINE_BITS-1:0] head_row;
    logic [LINE_BITS-1:0] tail_row;

    sdp_clock_gate u_cg_head (
      .clk         (clk),
      .enable      (head_load[t]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    sdp_clock_gate u_cg_tail (
      .clk         (clk),
      .enable      (tail_load[t]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_row <= head_value[t];
    end

    always_ff @(posedge tail_clk) begin
      tail_row <= app_line;
    end

    assign head[t] = head_row;
    assign tail[t] = tail_row;
  end

  for (genvar l = 0; l < NUM_LINES; l++) begin : g_line
    logic                 next_clk;
    logic [LINE_BITS-1:0] next_row;

    sdp_clock_gate u_cg_next (
      .clk         (clk),
      .enable      (next_load[l]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_row <= app_line;
    end

    assign next_line[l] = next_row;
  end

  // FLUSH
  // The walk pops one line every other cycle and yields to scheduler pops, so its
  // own copy of the chain's busy bit is never behind a pending head update. A
  // return of its lines waits while an ingress return is on irel.
  logic flush_busy;
  logic flush_empty;
  logic flush_request;
  logic flush_finish;

  assign flush_ready   = !flush_active;
  assign flush_quiet   = flush_active && !pend_on_flush;
  assign flush_empty   = !flush_busy;
  assign flush_walk    = flush_quiet && !flush_empty && (flush_count != 3'd4) && !pop_valid;
  assign flush_request = flush_quiet && !irel_valid
    && ((flush_count == 3'd4) || (flush_empty && ((flush_count != 3'd0) || flush_done_q)));
  assign flush_finish  = flush_quiet && flush_empty && (flush_count == 3'd0) && !flush_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_busy   <= 1'b0;
      flush_count  <= '0;
    end else begin
      if (flush_valid && flush_ready) begin
        flush_active <= 1'b1;
        flush_count  <= '0;
      end else if ((flush_request && flush_empty) || flush_finish) begin
        flush_active <= 1'b0;
      end
      if (flush_valid && flush_ready) begin
        flush_busy <= chain_busy[flush_tag] && !(pend_valid && (pend_tag == flush_tag) && pend_last);
      end else if (pend_valid && (pend_tag == flush_tag_q) && pend_last) begin
        flush_busy <= 1'b0;
      end
      if (flush_request) begin
        flush_count <= '0;
      end else if (pend_flush) begin
        flush_count <= flush_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid && flush_ready) begin
      flush_tag_q  <= flush_tag;
      flush_done_q <= flush_done;
    end
    if (pend_flush) begin
      flush_lines[flush_count[1:0]] <= pop_line;
    end
  end

  // CREDIT RETURN
  // One release a cycle is chosen (ingress returns first, then the flush, then
  // scheduler releases) and registered. The pulse leaves that register for the
  // pins a cycle later, as its lines enter the bitmap, which keeps the line
  // decode off the arbiter. Ingress returns never wait, so a dropped DATA packet
  // never holds a beat in decode. A run of dropped one-beat packets holds the
  // other releases back for as long as it lasts.
  logic                      pick_valid;
  logic [2:0]                pick_count;
  logic [5:0]                pick_tag;
  logic                      pick_done;
  logic [3:0][LINE_BITS-1:0] pick_lines;
  logic                      pulse_valid;
  logic [2:0]                pulse_count;
  logic [5:0]                pulse_tag;
  logic                      pulse_done;
  logic [3:0][LINE_BITS-1:0] pulse_lines;
  logic [NUM_LINES-1:0]      release_map;

  assign rel_ready = !irel_valid && !flush_request;

  always_comb begin
    pick_valid = irel_valid || flush_request || rel_valid;
    if (irel_valid) begin
      pick_count = irel_count;
      pick_tag   = irel_tag;
      pick_done  = 1'b0;
      pick_lines = irel_lines;
    end else if (flush_request) begin
      pick_count = flush_count;
      pick_tag   = flush_tag_q;
      pick_done  = flush_done_q && flush_empty;
      pick_lines = flush_lines;
    end else begin
      pick_count = rel_count;
      pick_tag   = rel_tag;
      pick_done  = rel_done;
      pick_lines = rel_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_valid <= 1'b0;
    end else begin
      pulse_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      pulse_count <= pick_count;
      pulse_tag   <= pick_tag;
      pulse_done  <= pick_done;
      pulse_lines <= pick_lines;
    end
  end

  always_comb begin
    release_map = '0;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < NUM_LINES; l++) begin
        if (pulse_valid && (pulse_count > 3'(k)) && (pulse_lines[k] == LINE_BITS'(l))) begin
          release_map[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crd_valid    <= 1'b0;
      crd_lines    <= '0;
      crd_tag      <= '0;
      crd_tag_done <= 1'b0;
    end else begin
      crd_valid    <= pulse_valid;
      crd_lines    <= pulse_valid ? pulse_count : 3'd0;
      crd_tag      <= pulse_valid ? pulse_tag : crd_tag;
      crd_tag_done <= pulse_valid && pulse_done;
    end
  end

  assign done_valid = pulse_valid && pulse_done;
  assign done_tag   = pulse_tag;

  // Released lines are free from the cycle their pulse is on the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~take_map) | release_map;
    end
  end

  // ASSERTIONS
  // The line count is checked only after the whole block was reset together,
  // which a reset seen at two edges in a row shows. Nothing else sets the flag.
  logic       reset_prev;
  logic       reset_seen;
  logic [7:0] lines_out;
  logic [7:0] lines_taken;
  logic [7:0] lines_returned;

  assign lines_taken    = (alloc && free_valid) ? 8'd1 : 8'd0;
  assign lines_returned = pulse_valid ? 8'(pulse_count) : 8'd0;

  always_ff @(posedge clk) begin
    reset_prev <= rst;
    if (rst && reset_prev) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_out <= '0;
    end else begin
      lines_out <= lines_out + lines_taken - lines_returned;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    reset_seen |-> (8'($countones(free_map)) + 8'(free_valid) + lines_out == 8'(NUM_LINES)))
    else $error("line count: %0d free, %0d offered, %0d out", $countones(free_map), free_valid, lines_out);

  for (genvar k = 0; k < 4; k++) begin : g_release_check
    assert property (@(posedge clk) disable iff (rst)
      (pulse_valid && (pulse_count > 3'(k))) |->
        !free_map[pulse_lines[k]] && !(free_valid && (free_line == pulse_lines[k])))
      else $error("line %0d released while free", pulse_lines[k]);
  end

  assert property (@(posedge clk) disable iff (rst)
    pulse_valid |-> (pulse_count <= 3'd4))
    else $error("credit pulse of %0d lines", pulse_count);

  assert property (@(posedge clk) disable iff (rst)
    app_valid |-> !free_map[app_line] && !(free_valid && (free_line == app_line)))
    else $error("line %0d appended while free", app_line);

  assert property (@(posedge clk) disable iff (rst)
    pop_valid |-> chain_busy[pop_tag])
    else $error("pop of the empty chain of tag %0d", pop_tag);

  assert property (@(posedge clk) disable iff (rst)
    flush_active |-> !(pop_valid && (pop_tag == flush_tag_q)) && !(app_valid && (app_tag == flush_tag_q)))
    else $error("tag %0d popped or appended during its flush", flush_tag_q);

  assert property (@(posedge clk) disable iff (rst)
    flush_active |-> (flush_busy == chain_busy[flush_tag_q]) || (pend_valid && (pend_tag == flush_tag_q)))
    else $error("flush of tag %0d lost track of its chain", flush_tag_q);

endmodule
