// Frame buffer ring of one lane: fill requests, builder input register, buffer ports and read prefetch.
module sdp_fb_ring
  import sdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      send_ok,
  input  logic                      flush,

  // FILL
  input  logic                      cand_valid,
  input  logic [3:0][LINE_BITS-1:0] cand_lines,
  input  logic [6:0]                cand_words_m1,
  output logic                      fill_take,
  output logic                      fill_valid,
  input  logic                      fill_ready,
  output logic [3:0][LINE_BITS-1:0] fill_lines,
  output logic [7:0]                fill_words,
  output logic                      fill_cancel,
  input  logic                      fill_issue,
  output logic                      fill_idle,      // every word asked for written, and no frame can be asked for
  input  logic                      rd_valid,
  input  logic [63:0]               rd_data,

  // SEND
  input  logic [6:0]                send_words_m1,
  output logic                      send_filled,
  input  logic                      start,

  // FRAME BUFFERS
  output logic [1:0]                buf_en,
  output logic [1:0]                buf_we,
  output logic [1:0][6:0]           buf_addr,
  output logic [63:0]               buf_wdata,
  input  logic [1:0][63:0]          buf_rdata,

  // PREFETCH
  output logic                      word_valid,
  output logic [63:0]               word,
  input  logic                      word_pop
);

  localparam int PREFETCH = 4;   // words

  // The ring is 256 words, word w in buffer w[0] at row w[7:1], so a fill
  // writing consecutive words alternates buffers and a waiting read gets
  // the other one in the next cycle.
  logic [7:0] wr_ptr;       // next word written
  logic [7:0] rd_ptr;       // next word read
  logic [7:0] rd_left;      // words of the frame in progress still to read
  logic [8:0] filled;       // words written from the start of the frame to send next
  logic [8:0] used;         // words requested and not yet read
  logic [7:0] start_words;
  logic [7:0] rd_left_next;
  logic       cancel_q;
  logic       drop;
  logic       room;
  logic       fill_set;
  logic       wr_en;
  logic       rd_en;
  logic       rd_pend;
  logic       rd_pend_buf;

  logic [63:0] prefetch [PREFETCH];
  logic [1:0]  prefetch_wr;
  logic [1:0]  prefetch_rd;
  logic [2:0]  prefetch_count;
  logic        push;

  assign start_words = {1'b0, send_words_m1} + 8'd1;

  // FILL REQUEST
  // room for used + words_m1 + 1 <= 256
  assign room     = !used[8] && used[7:0] <= {1'b1, ~cand_words_m1};
  assign fill_set = cand_valid && !fill_valid && !flush && !cancel_q && room;
  assign fill_take = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      cancel_q   <= 1'b0;
    end else begin
      fill_valid <= !flush && (fill_set || (fill_valid && !fill_ready));
      cancel_q   <= flush;
    end
  end

  assign fill_cancel = cancel_q;

  logic request_clk;

  sdp_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (fill_set),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // guarded by fill_valid
  always_ff @(posedge request_clk) begin
    fill_lines <= cand_lines;
    fill_words <= {1'b0, cand_words_m1} + 8'd1;
  end

  // INPUT REGISTER
  // Words of reads issued up to the cancel cycle are dropped. A keep bit
  // follows each read down the six pipeline stages and a flush clears it.
  logic        in_valid;
  logic [63:0] in_data;
  logic [5:0]  issue_pipe;
  logic [5:0]  keep_pipe;
  logic        in_clk;

  assign drop = flush || cancel_q;

  sdp_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  // guarded by in_valid
  always_ff @(posedge in_clk) begin
    in_data <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      issue_pipe <= '0;
      keep_pipe  <= '0;
    end else begin
      in_valid   <= rd_valid;
      issue_pipe <= {issue_pipe[4:0], fill_issue};
      keep_pipe  <= {keep_pipe[4:0], fill_issue} & {6{!drop}};
    end
  end

  assign wr_en = in_valid && keep_pipe[5] && !drop;

  // BUFFER PORTS
  // A fill write and a read of one buffer in one cycle: the write wins.
  assign rd_en = send_ok && rd_left != 0 && 3'(prefetch_count) + 3'(rd_pend) < 3'(PREFETCH)
                 && !(wr_en && wr_ptr[0] == rd_ptr[0]);

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign buf_we[b]   = wr_en && wr_ptr[0] == 1'(b);
    assign buf_en[b]   = buf_we[b] || (rd_en && rd_ptr[0] == 1'(b));
    assign buf_addr[b] = buf_we[b] ? wr_ptr[7:1] : rd_ptr[7:1];
  end

  assign buf_wdata = in_data;

  // RING POSITIONS
  always_comb begin
    if (!send_ok) begin
      rd_left_next = '0;
    end else if (start) begin
      rd_left_next = start_words;
    end else begin
      rd_left_next = rd_left - 8'(rd_en);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr  <= '0;
      rd_ptr  <= '0;
      rd_left <= '0;
      filled  <= '0;
      used    <= '0;
    end else begin
      rd_ptr  <= rd_ptr + 8'(rd_en);
      rd_left <= rd_left_next;
      if (flush) begin
        wr_ptr <= rd_ptr + (send_ok ? rd_left : 8'd0);
        filled <= '0;
        used   <= {1'b0, rd_left_next};
      end else begin
        wr_ptr <= wr_ptr + 8'(wr_en);
        filled <= filled + 9'(wr_en) - (start ? {1'b0, start_words} : 9'd0);
        used   <= used + (fill_take ? {1'b0, fill_words} : 9'd0) - 9'(rd_en);
      end
    end
  end

  assign send_filled = filled > {2'b0, send_words_m1};

  // Words written and not yet read are those of the frames filled and the
  // rest of the frame in progress, so none is on its way when used equals them.
  assign fill_idle = !fill_valid && !flush && !cancel_q && !(cand_valid && room) && used == filled + 9'(rd_left);

  // PREFETCH
  assign push = rd_pend && send_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pend        <= 1'b0;
      rd_pend_buf    <= 1'b0;
      prefetch_wr    <= '0;
      prefetch_rd    <= '0;
      prefetch_count <= '0;
    end else begin
      rd_pend     <= rd_en;
      rd_pend_buf <= rd_ptr[0];
      if (!send_ok) begin
        prefetch_wr    <= '0;
        prefetch_rd    <= '0;
        prefetch_count <= '0;
      end else begin
        prefetch_wr    <= prefetch_wr + 2'(push);
        prefetch_rd    <= prefetch_rd + 2'(word_pop);
        prefetch_count <= prefetch_count + 3'(push) - 3'(word_pop);
      end
    end
  end

  for (genvar k = 0; k < PREFETCH; k++) begin : g_prefetch
    logic        word_clk;
    logic [63:0] data;

    sdp_clock_gate u_cg_word (
      .clk         (clk),
      .enable      (push && prefetch_wr == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    // guarded by prefetch_count
    always_ff @(posedge word_clk) begin
      data <= buf_rdata[rd_pend_buf];
    end

    assign prefetch[k] = data;
  end

  assign word_valid = prefetch_count != 0;
  assign word       = prefetch[prefetch_rd];

  // INVARIANTS
  // bank latency: every read reaches the input register six cycles after issue
  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_pipe[5] == in_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) filled + {1'b0, rd_left} <= used && used <= 9'd256);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> rd_left == 0 && send_filled);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) word_pop |-> word_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) prefetch_count <= 3'(PREFETCH));

endmodule
