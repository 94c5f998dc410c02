// Staging datapath testbench: write path, fill engines, banks and crossbar.

module sdp_datapath_tb;
  import sdp_pkg::*;

  parameter int NUM_BANKS = 12;

  localparam int NUM_LINES   = 8 * NUM_BANKS;
  localparam int RUN_CYCLES  = 12000;
  localparam int RESET_CYCLE = 6000;
  localparam int DRAIN_LIMIT = 1000;
  localparam int LATENCY     = 5;      // issue register to crossbar output register
  localparam int WRITE_DELAY = 2;      // write beat to issue register

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DEVICES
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

  // REFERENCE STATE
  typedef struct packed {
    int          due;
    int          bank;
    logic [63:0] data;
  } flight_t;

  typedef struct packed {
    int           due;
    int           line;
    int           word;
    logic [127:0] data;
  } beat_t;

  logic [63:0] mem [NUM_LINES][32];
  bit          line_ready [NUM_LINES];
  int          readers [NUM_LINES];

  int          writing_line = -1;
  int          write_word;
  int          written [NUM_LINES];     // cycle of the last beat to each line
  beat_t       beats [$];
  int          beat_mask;               // banks of the beat in the last cycle
  int          arb_mask;                // banks that beat takes from the engines

  bit          open [4];
  bit          offered [4];
  int          lines [4][4];
  int          num_lines [4];
  int          words [4];
  int          issued [4];
  int          started [4];
  flight_t     flights [4][$];
  int          want_bank [4];           // bank wanted in the last cycle, -1 for none

  int          cycle;
  int          errors;
  int          bank_reads [NUM_BANKS];
  int          bank_writes [NUM_BANKS];
  int          bank_arrivals [NUM_BANKS];
  int          engine_words [4];
  int          engine_wins [4];
  int          requests;
  int          cancels;
  int          idle_cancels;
  int          write_stalls;
  int          engine_conflicts;
  int          reset_accesses;
  bit          draining;

  function automatic int bank_of(input int line, input int word);
    return (32 * line + word) % NUM_BANKS;
  endfunction

  function automatic int row_of(input int line, input int word);
    return (32 * line + word) / NUM_BANKS;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int busy_engines();
    int count;
    count = 0;
    for (int n = 0; n < 4; n++) begin
      count += int'(open[n] || offered[n]);
    end
    return count;
  endfunction

  // WRITES SEEN AT THE ISSUE REGISTERS
  task automatic check_writes();
    logic [NUM_BANKS-1:0] expected;
    expected = '0;
    while (beats.size() > 0 && beats[0].due == cycle) begin
      beat_t beat;
      beat = beats.pop_front();
      for (int half = 0; half < 2; half++) begin
        int bank;
        int row;
        bank = bank_of(beat.line, beat.word + half);
        row  = row_of(beat.line, beat.word + half);
        expected[bank] = 1'b1;
        bank_writes[bank]++;
        if (bk_addr[bank] != 8'(row)) begin
          fail($sformatf("write of line %0d word %0d at bank %0d row %0d, expected row %0d",
                         beat.line, beat.word + half, bank, bk_addr[bank], row));
        end
        if (bk_wdata[bank] != beat.data[64*half +: 64]) begin
          fail($sformatf("write data of line %0d word %0d wrong", beat.line, beat.word + half));
        end
      end
    end
    if (beats.size() > 0 && beats[0].due < cycle) begin
      fail("write beat never reached the issue registers");
      void'(beats.pop_front());
    end
    if ((bk_en & bk_we) != expected) begin
      fail($sformatf("banks written %b, expected %b", bk_en & bk_we, expected));
    end
  endtask

  // ARBITRATION OF THE LAST CYCLE
  task automatic check_arbitration();
    for (int n = 0; n < 4; n++) begin
      int rivals;
      int winners;
      if (want_bank[n] < 0) begin
        continue;
      end
      if (arb_mask[want_bank[n]]) begin
        write_stalls++;
        if (fill_issue[n]) begin
          fail($sformatf("engine %0d read bank %0d against a write", n, want_bank[n]));
        end
        continue;
      end
      rivals  = 0;
      winners = 0;
      for (int m = 0; m < 4; m++) begin
        if (want_bank[m] == want_bank[n]) begin
          rivals++;
          winners += int'(fill_issue[m]);
        end
      end
      if (winners != 1) begin
        fail($sformatf("%0d engines won bank %0d, wanted by %0d", winners, want_bank[n], rivals));
      end
      if (rivals > 1 && fill_issue[n]) begin
        engine_conflicts++;
        engine_wins[n]++;
      end
    end
  endtask

  // READS SEEN AT THE ISSUE REGISTERS
  task automatic check_issues();
    int count [4];
    int bank_of_engine [4];
    count = '{default: 0};
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bk_en[b] && !bk_we[b]) begin
        count[bk_dest[b]]++;
        bank_of_engine[bk_dest[b]] = b;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (count[n] != int'(fill_issue[n])) begin
        fail($sformatf("engine %0d: %0d reads issued with fill_issue %0d", n, count[n], fill_issue[n]));
        continue;
      end
      if (!fill_issue[n]) begin
        continue;
      end
      if (!open[n] || issued[n] >= words[n]) begin
        fail($sformatf("engine %0d issued a read outside a request", n));
        continue;
      end
      begin
        int line;
        int word;
        int bank;
        line = lines[n][issued[n] / 32];
        word = issued[n] % 32;
        bank = bank_of_engine[n];
        if (bank != bank_of(line, word) || bk_addr[bank] != 8'(row_of(line, word))) begin
          fail($sformatf("engine %0d word %0d of line %0d read at bank %0d row %0d",
                         n, word, line, bank, bk_addr[bank]));
        end
        flights[n].push_back('{due: cycle + LATENCY, bank: bank, data: mem[line][word]});
        bank_reads[bank]++;
        engine_words[n]++;
        issued[n]++;
      end
    end
  endtask

  // WORDS AT THE CROSSBAR OUTPUT
  task automatic check_arrivals();
    for (int n = 0; n < 4; n++) begin
      if (xb_valid[n]) begin
        if (flights[n].size() == 0) begin
          fail($sformatf("builder %0d got a word with no read in flight", n));
        end else begin
          flight_t flight;
          flight = flights[n].pop_front();
          if (flight.due != cycle) begin
            fail($sformatf("builder %0d word from bank %0d took %0d cycles",
                           n, flight.bank, cycle - flight.due + LATENCY));
          end else begin
            bank_arrivals[flight.bank]++;
          end
          if (xb_data[n] != flight.data) begin
            fail($sformatf("builder %0d word from bank %0d is %h, expected %h",
                           n, flight.bank, xb_data[n], flight.data));
          end
        end
      end
      if (flights[n].size() > 0 && flights[n][0].due < cycle) begin
        fail($sformatf("builder %0d word from bank %0d never arrived", n, flights[n][0].bank));
        void'(flights[n].pop_front());
      end
    end
  endtask

  function automatic void close_request(input int n);
    for (int k = 0; k < num_lines[n]; k++) begin
      readers[lines[n][k]]--;
    end
    open[n] = 1'b0;
  endfunction

  // ENGINE STATE AFTER THIS CYCLE
  task automatic update_engines();
    for (int n = 0; n < 4; n++) begin
      bit busy;
      if (offered[n]) begin
        if (!fill_ready[n]) begin
          fail($sformatf("engine %0d not ready for a request", n));
        end
        idle_cancels += int'(fill_cancel[n]);
        offered[n] = 1'b0;
        open[n]    = 1'b1;
        issued[n]  = 0;
        started[n] = cycle;
        continue;
      end
      busy = open[n] && issued[n] < words[n];
      if (fill_ready[n] == busy) begin
        fail($sformatf("engine %0d fill_ready %0d while %0s", n, fill_ready[n], busy ? "busy" : "idle"));
      end
      if (open[n] && issued[n] == words[n]) begin
        close_request(n);
      end
      if (fill_cancel[n]) begin
        if (open[n]) begin
          cancels++;
          close_request(n);
        end else begin
          idle_cancels++;
        end
      end
      if (open[n] && cycle - started[n] > 4 * 128) begin
        fail($sformatf("engine %0d request stuck", n));
        close_request(n);
      end
      want_bank[n] = -1;
      if (open[n] && issued[n] < words[n] && !fill_cancel[n]) begin
        want_bank[n] = bank_of(lines[n][issued[n] / 32], issued[n] % 32);
      end
    end
  endtask

  // NEXT WRITE BEAT
  task automatic drive_write(input bit force_beat);
    wr_valid <= 1'b0;
    wr_line  <= LINE_BITS'($urandom_range(NUM_LINES - 1));
    wr_word  <= 5'(2 * $urandom_range(15));
    wr_data  <= {$urandom, $urandom, $urandom, $urandom};
    if (draining) begin
      return;
    end
    if (writing_line < 0) begin
      int line;
      line = $urandom_range(NUM_LINES - 1);
      if (readers[line] == 0) begin
        writing_line = line;
        write_word   = 0;
        line_ready[line] = 1'b0;
      end
    end
    if (writing_line >= 0 && (force_beat || $urandom_range(9) < 8)) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      wr_valid <= 1'b1;
      wr_line  <= LINE_BITS'(writing_line);
      wr_word  <= 5'(write_word);
      wr_data  <= data;
      mem[writing_line][write_word]     = data[63:0];
      mem[writing_line][write_word + 1] = data[127:64];
      beats.push_back('{due: cycle + 1 + WRITE_DELAY, line: writing_line, word: write_word, data: data});
      written[writing_line] = cycle + 1;
      write_word += 2;
      if (write_word == 32) begin
        line_ready[writing_line] = 1'b1;
        writing_line = -1;
      end
    end
  endtask

  // NEXT FILL REQUESTS AND CANCELS
  task automatic drive_fills(input bit force_request);
    for (int n = 0; n < 4; n++) begin
      fill_valid[n]  <= 1'b0;
      fill_cancel[n] <= 1'b0;
      fill_words[n]  <= 8'($urandom_range(255));
      for (int k = 0; k < 4; k++) begin
        fill_lines[n][k] <= LINE_BITS'($urandom);
      end
      if (draining) begin
        continue;
      end
      if (open[n]) begin
        if (issued[n] < words[n] && $urandom_range(299) == 0) begin
          fill_cancel[n] <= 1'b1;
        end
      end else if ((force_request && n == 0) || $urandom_range(3) == 0) begin
        int count;
        int tries;
        count = $urandom_range(1, 4);
        num_lines[n] = 0;
        tries = 0;
        while (num_lines[n] < count && tries < 40) begin
          int line;
          bit fresh;
          line  = $urandom_range(NUM_LINES - 1);
          fresh = line_ready[line];
          for (int k = 0; k < num_lines[n]; k++) begin
            fresh &= lines[n][k] != line;
          end
          if (fresh) begin
            lines[n][num_lines[n]] = line;
            num_lines[n]++;
          end
          tries++;
        end
        if (num_lines[n] > 0) begin
          words[n] = $urandom_range(1) != 0 ? 32 * num_lines[n] : $urandom_range(32 * num_lines[n] - 31, 32 * num_lines[n]);
          for (int k = 0; k < num_lines[n]; k++) begin
            readers[lines[n][k]]++;
            fill_lines[n][k] <= LINE_BITS'(lines[n][k]);
          end
          fill_valid[n]  <= 1'b1;
          fill_words[n]  <= 8'(words[n]);
          fill_cancel[n] <= $urandom_range(9) == 0;
          offered[n] = 1'b1;
          requests++;
        end
      end else if ($urandom_range(99) == 0) begin
        fill_cancel[n] <= 1'b1;
      end
    end
  endtask

  // RESET IN MID-TRAFFIC
  // Reads in flight are lost, and so are writes that had not reached an SRAM,
  // so every line with a recent beat is taken as unwritten.
  task automatic reset_state();
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < flights[n].size(); k++) begin
        bank_reads[flights[n][k].bank]--;
      end
      flights[n].delete();
      open[n]      = 1'b0;
      offered[n]   = 1'b0;
      want_bank[n] = -1;
    end
    for (int line = 0; line < NUM_LINES; line++) begin
      readers[line] = 0;
      if (cycle - written[line] < 8) begin
        line_ready[line] = 1'b0;
      end
    end
    beats.delete();
    if (writing_line >= 0) begin
      line_ready[writing_line] = 1'b0;
    end
    writing_line = -1;
    beat_mask    = 0;
    arb_mask     = 0;
  endtask

  // MAIN LOOP
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      reset_state();
      wr_valid    <= 1'b0;
      fill_valid  <= '0;
      fill_cancel <= '0;
      if (cycle == 4 || cycle == RESET_CYCLE + 3) begin
        rst <= 1'b0;
        drive_write(1'b1);
        drive_fills(1'b1);
        reset_accesses += int'(offered[0]);
      end
    end else begin
      check_writes();
      check_arbitration();
      check_issues();
      check_arrivals();
      update_engines();
      arb_mask  = beat_mask;
      beat_mask = 0;
      if (wr_valid) begin
        beat_mask[bank_of(int'(wr_line), int'(wr_word))]     = 1'b1;
        beat_mask[bank_of(int'(wr_line), int'(wr_word) + 1)] = 1'b1;
      end
      if (cycle == RESET_CYCLE) begin
        rst <= 1'b1;
        wr_valid    <= 1'b0;
        fill_valid  <= '0;
        fill_cancel <= '0;
      end else begin
        draining = cycle >= RUN_CYCLES;
        drive_write(1'b0);
        drive_fills(1'b0);
      end
      if (draining && busy_engines() == 0 && beats.size() == 0 &&
          flights[0].size() + flights[1].size() + flights[2].size() + flights[3].size() == 0) begin
        finish_test();
      end
      if (cycle > RUN_CYCLES + DRAIN_LIMIT) begin
        fail("requests did not drain");
        finish_test();
      end
    end
  end

  // SUMMARY
  task automatic finish_test();
    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("bank %2d  writes %5d  reads %5d  arrived after %0d cycles %5d",
               b, bank_writes[b], bank_reads[b], LATENCY, bank_arrivals[b]);
      if (bank_writes[b] == 0 || bank_reads[b] == 0 || bank_arrivals[b] != bank_reads[b]) begin
        fail($sformatf("bank %0d not exercised or a read went astray", b));
      end
    end
    for (int n = 0; n < 4; n++) begin
      $display("engine %0d  words %5d  conflicts won %4d", n, engine_words[n], engine_wins[n]);
      if (engine_words[n] == 0 || engine_wins[n] == 0) begin
        fail($sformatf("engine %0d never read or never won a conflict", n));
      end
    end
    $display("requests %0d  cancels %0d  idle cancels %0d  write stalls %0d  engine conflicts %0d  reset accesses %0d",
             requests, cancels, idle_cancels, write_stalls, engine_conflicts, reset_accesses);
    if (cancels == 0 || idle_cancels == 0 || write_stalls == 0 || engine_conflicts == 0 || reset_accesses == 0) begin
      fail("a case was not exercised");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  endtask

  initial begin
    for (int n = 0; n < 4; n++) begin
      want_bank[n] = -1;
    end
    #200000;
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
