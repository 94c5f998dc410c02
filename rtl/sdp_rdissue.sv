// Staging write path, fill engines, bank arbiter and bank issue registers.
module sdp_rdissue
  import sdp_pkg::*;
#(
  parameter int NUM_BANKS = 12
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           wr_valid,
  input  logic [LINE_BITS-1:0]           wr_line,
  input  logic [4:0]                     wr_word,
  input  logic [127:0]                   wr_data,

  input  logic [3:0]                     fill_valid,
  output logic [3:0]                     fill_ready,
  input  logic [3:0][3:0][LINE_BITS-1:0] fill_lines,
  input  logic [3:0][7:0]                fill_words,
  input  logic [3:0]                     fill_cancel,
  output logic [3:0]                     fill_issue,

  output logic [NUM_BANKS-1:0]           bk_en,
  output logic [NUM_BANKS-1:0]           bk_we,
  output logic [NUM_BANKS-1:0][7:0]      bk_addr,
  output logic [NUM_BANKS-1:0][63:0]     bk_wdata,
  output logic [NUM_BANKS-1:0][1:0]      bk_dest
);

  localparam int NUM_LINES  = 8 * NUM_BANKS;
  localparam int TABLE_SIZE = 2 ** LINE_BITS;

  // PLACEMENT OF WORDS
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] row;
  } place_t;

  typedef place_t [TABLE_SIZE-1:0] line_table_t;

  function automatic line_table_t line_table();
    line_table_t entries;
    entries = '0;
    for (int line = 0; line < NUM_LINES; line++) begin
      entries[line].bank = 4'((32 * line) % NUM_BANKS);
      entries[line].row  = 8'((32 * line) / NUM_BANKS);
    end
    return entries;
  endfunction

  localparam line_table_t LINE_BASE = line_table();

  function automatic logic [NUM_BANKS-1:0] rotate(input logic [NUM_BANKS-1:0] banks, input logic [3:0] amount);
    logic [NUM_BANKS-1:0] result;
    result = banks;
    for (int stage = 0; stage < 4; stage++) begin
      if (amount[stage]) begin
        result = (result << (1 << stage)) | (result >> (NUM_BANKS - (1 << stage)));
      end
    end
    return result;
  endfunction

  // WRITE STAGE
  // The line table and the modulo take most of a cycle, so a beat is placed
  // here and reaches the issue registers one cycle later. The even word's bank
  // is the line's first bank rotated by the word offset modulo N, and a wrap
  // past the last bank moves it one row down.
  place_t               wr_base;
  logic [4:0]           wr_offset;
  logic [3:0]           offset_bank;
  logic [2:0]           offset_rows;
  logic                 wr_carry;
  logic [NUM_BANKS-1:0] write_banks;     // bank of the even word, one-hot, zero without a beat
  logic [7:0]           write_row_base;
  logic [2:0]           write_rows;      // rows below the line's first word
  logic [127:0]         write_data;
  logic                 write_clk;

  assign wr_base     = LINE_BASE[wr_line];
  assign wr_offset   = {wr_word[4:1], 1'b0};
  assign offset_bank = 4'(wr_offset % 5'(NUM_BANKS));
  assign offset_rows = 3'(wr_offset / 5'(NUM_BANKS));
  assign wr_carry    = {1'b0, wr_base.bank} >= 5'(NUM_BANKS) - {1'b0, offset_bank};

  sdp_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || !wr_valid) begin
      write_banks <= '0;
    end else begin
      write_banks <= rotate(NUM_BANKS'(1) << wr_base.bank, offset_bank);
    end
  end

  always_ff @(posedge write_clk) begin
    write_row_base <= wr_base.row;
    write_rows     <= offset_rows + 3'(wr_carry);
    write_data     <= wr_data;
  end

  // FILL ENGINES
  logic [3:0]      busy;
  logic [3:0]      request;
  logic [3:0]      granted;
  logic [3:0][3:0] engine_bank;
  logic [3:0][7:0] engine_row;

  assign fill_ready = ~busy;

  for (genvar n = 0; n < 4; n++) begin : g_engine
    logic [3:0][LINE_BITS-1:0] lines;
    logic [6:0]                last;        // words of the request minus one
    logic [6:0]                count;       // words issued, line in [6:5]
    place_t                    position;    // word wanted now
    place_t                    advanced;    // word after it
    place_t                    lookup;
    place_t                    next_line;   // first word of the line after this one
    logic                      accept;
    logic                      finish;
    logic                      request_clk;

    assign accept     = fill_valid[n] && !busy[n];
    assign finish     = granted[n] && count == last;
    assign request[n] = busy[n] && !fill_cancel[n];

    // One table serves the first line at accept and the next line while busy.
    assign lookup = LINE_BASE[busy[n] ? lines[count[6:5] + 2'd1] : fill_lines[n][0]];

    sdp_clock_gate u_cg_request (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      lines <= fill_lines[n];
      last  <= 7'(fill_words[n] - 8'd1);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[n] <= 1'b0;
        count   <= '0;
      end else if (accept) begin
        busy[n] <= 1'b1;
        count   <= '0;
      end else if (fill_cancel[n] || finish) begin
        busy[n] <= 1'b0;
      end else if (granted[n]) begin
        count <= count + 7'd1;
      end
    end

    // The grant arrives late, so the next position is ready before it.
    always_comb begin
      if (count[4:0] == 5'd31) begin
        advanced = next_line;
      end else if (position.bank == 4'(NUM_BANKS - 1)) begin
        advanced.bank = '0;
        advanced.row  = position.row + 8'd1;
      end else begin
        advanced.bank = position.bank + 4'd1;
        advanced.row  = position.row;
      end
    end

    always_ff @(posedge clk) begin
      next_line <= lookup;
      if (accept) begin
        position <= lookup;
      end else if (granted[n]) begin
        position <= advanced;
      end
    end

    assign engine_bank[n] = position.bank;
    assign engine_row[n]  = position.row;

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_issue[n] <= 1'b0;
      end else begin
        fill_issue[n] <= granted[n];
      end
    end

    assert property (@(posedge clk) disable iff (rst)
      accept |-> fill_words[n] != 8'd0 && fill_words[n] <= 8'd128);
  end

  // BANK ARBITER
  // The write takes its two banks first, then the engines in rotating priority.
  // Each engine finds its own grant by comparing banks with the others, which
  // is shallower than gathering the grant back from a per-bank choice.
  logic [1:0]                first_engine;
  logic [NUM_BANKS-1:0]      write_even;
  logic [NUM_BANKS-1:0]      write_odd;
  logic [NUM_BANKS-1:0]      write_hit;
  logic [NUM_BANKS-1:0][3:0] wants;
  logic [NUM_BANKS-1:0][3:0] grant;

  // engine m goes before engine n when it is nearer after first_engine
  function automatic logic goes_before(input logic [1:0] m, input logic [1:0] n, input logic [1:0] first);
    return m - first < n - first;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      first_engine <= '0;
    end else begin
      first_engine <= first_engine + 2'd1;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_write
    assign write_even[b] = write_banks[b];
    assign write_odd[b]  = write_banks[(b + NUM_BANKS - 1) % NUM_BANKS];
    assign write_hit[b]  = write_even[b] || write_odd[b];
  end

  for (genvar n = 0; n < 4; n++) begin : g_grant
    logic blocked;

    always_comb begin
      blocked = write_hit[engine_bank[n]];
      for (int m = 0; m < 4; m++) begin
        if (m != n && request[m] && engine_bank[m] == engine_bank[n] && goes_before(2'(m), 2'(n), first_engine)) begin
          blocked = 1'b1;
        end
      end
    end

    assign granted[n] = request[n] && !blocked;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign wants[b][n] = request[n] && engine_bank[n] == 4'(b);
      assign grant[b][n] = granted[n] && engine_bank[n] == 4'(b);
    end
  end

  // ISSUE REGISTERS
  // The odd word starts a new row only when the even one is in the last bank.
  logic [7:0] write_row_even;
  logic [7:0] write_row_odd;

  assign write_row_even = write_row_base + 8'(write_rows);
  assign write_row_odd  = write_row_base + 8'(write_rows) + 8'(write_banks[NUM_BANKS-1]);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_issue
    logic        issue;
    logic [7:0]  address;
    logic        issue_clk;
    logic        data_clk;
    logic [7:0]  issue_addr;
    logic [1:0]  issue_dest;
    logic [63:0] issue_wdata;

    assign issue = write_hit[b] || wants[b] != 4'd0;

    always_comb begin
      address = ({8{write_even[b]}} & write_row_even) | ({8{write_odd[b]}} & write_row_odd);
      for (int n = 0; n < 4; n++) begin
        address = address | ({8{grant[b][n]}} & engine_row[n]);
      end
    end

    sdp_clock_gate u_cg_issue (
      .clk         (clk),
      .enable      (issue),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    sdp_clock_gate u_cg_wdata (
      .clk         (clk),
      .enable      (write_hit[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        bk_en[b] <= 1'b0;
        bk_we[b] <= 1'b0;
      end else begin
        bk_en[b] <= issue;
        bk_we[b] <= write_hit[b];
      end
    end

    always_ff @(posedge issue_clk) begin
      issue_addr <= address;
      issue_dest <= {grant[b][3] | grant[b][2], grant[b][3] | grant[b][1]};
    end

    always_ff @(posedge data_clk) begin
      issue_wdata <= write_even[b] ? write_data[63:0] : write_data[127:64];
    end

    assign bk_addr[b]  = issue_addr;
    assign bk_dest[b]  = issue_dest;
    assign bk_wdata[b] = issue_wdata;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst)
    wr_valid |-> !wr_word[0] && wr_line < LINE_BITS'(NUM_LINES));

endmodule
