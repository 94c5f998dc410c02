`timescale 1ns/1ps

module bank_latency_tb #(
  parameter int NUM_BANKS = 12
);
  import sdp_pkg::*;

  localparam int NUM_LINES = 8 * NUM_BANKS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = ~clk;

  // READ ISSUE
  logic                           wr_valid = 1'b0;
  logic [LINE_BITS-1:0]           wr_line = '0;
  logic [4:0]                     wr_word = '0;
  logic [127:0]                   wr_data = '0;
  logic [3:0]                     fill_valid = '0;
  logic [3:0]                     fill_ready;
  logic [3:0][3:0][LINE_BITS-1:0] fill_lines = '0;
  logic [3:0][7:0]                fill_words = '0;
  logic [3:0]                     fill_cancel = '0;
  logic [3:0]                     fill_issue;
  logic [NUM_BANKS-1:0]           bk_en;
  logic [NUM_BANKS-1:0]           bk_we;
  logic [NUM_BANKS-1:0][7:0]      bk_addr;
  logic [NUM_BANKS-1:0][63:0]     bk_wdata;
  logic [NUM_BANKS-1:0][1:0]      bk_dest;
  logic [NUM_BANKS-1:0]           bk_rvalid;
  logic [NUM_BANKS-1:0][63:0]     bk_rdata;
  logic [NUM_BANKS-1:0][1:0]      bk_rdest;
  logic [3:0]                     xb_valid;
  logic [3:0][63:0]               xb_data;

  sdp_rdissue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rdissue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .wr_valid    (wr_valid),
    .wr_line     (wr_line),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_lines  (fill_lines),
    .fill_words  (fill_words),
    .fill_cancel (fill_cancel),
    .fill_issue  (fill_issue),
    .bk_en       (bk_en),
    .bk_we       (bk_we),
    .bk_addr     (bk_addr),
    .bk_wdata    (bk_wdata),
    .bk_dest     (bk_dest)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sdp_bank u_bank (
      .clk     (clk),
      .rst     (rst),
      .scan_en (1'b0),
      .en      (bk_en[b]),
      .we      (bk_we[b]),
      .addr    (bk_addr[b]),
      .wdata   (bk_wdata[b]),
      .dest    (bk_dest[b]),
      .rvalid  (bk_rvalid[b]),
      .rdata   (bk_rdata[b]),
      .rdest   (bk_rdest[b])
    );
  end

  sdp_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (bk_rvalid),
    .in_data   (bk_rdata),
    .in_dest   (bk_rdest),
    .out_valid (xb_valid),
    .out_data  (xb_data)
  );

  // BUILDER INPUT REGISTER
  logic [3:0]       fb_valid = '0;
  logic [3:0][63:0] fb_data;

  always_ff @(posedge clk) begin
    fb_valid <= xb_valid;
    fb_data  <= xb_data;
  end

  // CONTENTS
  function automatic logic [63:0] word_value(int global_word);
    return {32'(global_word) ^ 32'h5A00_0000, ~32'(global_word)};
  endfunction

  // SCOREBOARD
  typedef struct {
    int bank;
    int row;
    int cycle;
  } read_t;

  read_t pending[4][$];
  int    cycle;
  int    errors;
  int    reads[NUM_BANKS];
  int    fastest[NUM_BANKS];
  int    slowest[NUM_BANKS];
  int    issued[4];
  int    arrived[4];
  int    issue_pulses[4];
  int    latency_expected = 6;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      for (int b = 0; b < NUM_BANKS; b++)
        if (bk_en[b] && !bk_we[b]) begin
          read_t r;
          r.bank = b;
          r.row = int'(bk_addr[b]);
          r.cycle = cycle;
          pending[bk_dest[b]].push_back(r);
          issued[bk_dest[b]]++;
        end
      for (int d = 0; d < 4; d++) begin
        if (fill_issue[d])
          issue_pulses[d]++;
        if (fb_valid[d]) begin
          read_t r;
          int latency;
          arrived[d]++;
          if (pending[d].size() == 0) begin
            fail($sformatf("builder %0d: word arrived with no read issued", d));
            continue;
          end
          r = pending[d].pop_front();
          latency = cycle - r.cycle;
          reads[r.bank]++;
          if (latency < fastest[r.bank])
            fastest[r.bank] = latency;
          if (latency > slowest[r.bank])
            slowest[r.bank] = latency;
          if (latency != latency_expected)
            fail($sformatf("bank %0d row %0d to builder %0d: %0d cycles", r.bank, r.row, d, latency));
          if (fb_data[d] !== word_value(r.row * NUM_BANKS + r.bank))
            fail($sformatf("bank %0d row %0d to builder %0d: data %h, expected %h", r.bank, r.row, d,
                           fb_data[d], word_value(r.row * NUM_BANKS + r.bank)));
        end
      end
    end
  end

  // STIMULUS
  task automatic write_line(int line);
    for (int w = 0; w < 32; w += 2) begin
      @(negedge clk);
      wr_valid = 1'b1;
      wr_line = LINE_BITS'(line);
      wr_word = 5'(w);
      wr_data = {word_value(32 * line + w + 1), word_value(32 * line + w)};
    end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // Engine e reads `words` words along four lines starting at first_line.
  task automatic fill(int engine, int first_line, int words);
    while (!fill_ready[engine])
      @(negedge clk);
    fill_valid[engine] = 1'b1;
    for (int i = 0; i < 4; i++)
      fill_lines[engine][i] = LINE_BITS'((first_line + 7 * i) % NUM_LINES);
    fill_words[engine] = 8'(words);
    @(posedge clk);
    while (!fill_ready[engine])
      @(posedge clk);
    @(negedge clk);
    fill_valid[engine] = 1'b0;
  endtask

  task automatic engine_run(int engine);
    for (int request = 0; request < 12; request++)
      fill(engine, 5 * request + 13 * engine, request % 3 == 0 ? 128 : 1 + (37 * request + engine) % 128);
  endtask

  initial begin
    int total = 0;
    void'($value$plusargs("latency=%d", latency_expected));
    for (int b = 0; b < NUM_BANKS; b++) begin
      fastest[b] = 1000;
      slowest[b] = 0;
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    for (int line = 0; line < NUM_LINES; line++)
      write_line(line);

    // four engines at once, with writes of the same data competing for banks
    fork
      engine_run(0);
      engine_run(1);
      engine_run(2);
      engine_run(3);
      for (int line = 0; line < NUM_LINES; line += 3)
        write_line(line);
    join
    repeat (40) @(negedge clk);

    $display("NUM_BANKS %0d, issue register to builder input register", NUM_BANKS);
    $display("bank  reads  cycles min  cycles max");
    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("%4d  %5d  %10d  %10d", b, reads[b], fastest[b], slowest[b]);
      total += reads[b];
      if (reads[b] == 0)
        fail($sformatf("bank %0d never read", b));
    end
    for (int d = 0; d < 4; d++) begin
      if (pending[d].size() != 0)
        fail($sformatf("builder %0d: %0d reads never arrived", d, pending[d].size()));
      if (issue_pulses[d] != issued[d])
        fail($sformatf("engine %0d: %0d fill_issue pulses for %0d reads", d, issue_pulses[d], issued[d]));
    end
    $display("NUM_BANKS %0d: %0d reads, %0d errors", NUM_BANKS, total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
