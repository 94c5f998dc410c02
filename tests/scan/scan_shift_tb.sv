// Shifts a random pattern through every scan chain and records both ends.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  // Only the test ports are driven. The other inputs stay open, because a
  // flop in shift takes SI alone and every clock gate is forced on by SE.
  sdp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int cycles;
  int seed;
  int record;
  string record_path;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 10000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("record=%s", record_path)) record_path = "shift.txt";
    void'($urandom(seed));
    record = $fopen(record_path, "w");
    if (record == 0) $fatal(1, "cannot write %s", record_path);

    // Scan enable is held for a few clocks before the pattern starts, so
    // that every clock gate's latch has opened on SE.
    repeat (4) begin
      @(posedge clk);
    end
    @(negedge clk);

    // SHIFT
    // scan_in is set while the clock is low and scan_out is read just before
    // the rising edge, so a chain of n flops returns a bit n cycles later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom);
      #0.45;
      $fdisplay(record, "%02h %02h", scan_in, scan_out);
      @(posedge clk);
      @(negedge clk);
    end

    $fclose(record);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
