`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  // DUT
  logic [127:0]     s_tdata = '0;
  logic [15:0]      s_tkeep = '0;
  logic [7:0]       s_tuser = '0;
  logic             s_tlast = 1'b0;
  logic             s_tvalid = 1'b0;
  logic             s_tready;
  logic             crd_valid;
  logic [2:0]       crd_lines;
  logic [5:0]       crd_tag;
  logic             crd_tag_done;
  logic             crd_init;
  logic [7:0]       crd_drops;
  logic [3:0][31:0] lane_tdata;
  logic [3:0]       lane_tvalid;
  logic [3:0]       lane_tlast;
  logic [3:0]       lane_tready = '1;
  logic [3:0]       lane_ack = '0;
  logic [3:0]       lane_nak = '0;
  logic [3:0]       lane_up = '0;
  logic             lane_reset;
  logic [3:0]       conn_open;
  logic [3:0]       conn_close;
  logic [3:0][2:0]  conn_dest;
  logic [3:0]       conn_opened = '0;
  logic [3:0]       conn_rejected = '0;
  logic [3:0]       conn_closed = '0;
  logic [7:0]       scan_out;

  sdp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_tdata),
    .s_axis_tkeep   (s_tkeep),
    .s_axis_tuser   (s_tuser),
    .s_axis_tlast   (s_tlast),
    .s_axis_tvalid  (s_tvalid),
    .s_axis_tready  (s_tready),
    .crd_valid      (crd_valid),
    .crd_lines      (crd_lines),
    .crd_tag        (crd_tag),
    .crd_tag_done   (crd_tag_done),
    .crd_init       (crd_init),
    .crd_drops      (crd_drops),
    .lane0_tdata    (lane_tdata[0]),
    .lane0_tvalid   (lane_tvalid[0]),
    .lane0_tlast    (lane_tlast[0]),
    .lane0_tready   (lane_tready[0]),
    .lane0_ack      (lane_ack[0]),
    .lane0_nak      (lane_nak[0]),
    .lane0_up       (lane_up[0]),
    .lane1_tdata    (lane_tdata[1]),
    .lane1_tvalid   (lane_tvalid[1]),
    .lane1_tlast    (lane_tlast[1]),
    .lane1_tready   (lane_tready[1]),
    .lane1_ack      (lane_ack[1]),
    .lane1_nak      (lane_nak[1]),
    .lane1_up       (lane_up[1]),
    .lane2_tdata    (lane_tdata[2]),
    .lane2_tvalid   (lane_tvalid[2]),
    .lane2_tlast    (lane_tlast[2]),
    .lane2_tready   (lane_tready[2]),
    .lane2_ack      (lane_ack[2]),
    .lane2_nak      (lane_nak[2]),
    .lane2_up       (lane_up[2]),
    .lane3_tdata    (lane_tdata[3]),
    .lane3_tvalid   (lane_tvalid[3]),
    .lane3_tlast    (lane_tlast[3]),
    .lane3_tready   (lane_tready[3]),
    .lane3_ack      (lane_ack[3]),
    .lane3_nak      (lane_nak[3]),
    .lane3_up       (lane_up[3]),
    .lane_reset     (lane_reset),
    .conn0_open     (conn_open[0]),
    .conn0_close    (conn_close[0]),
    .conn0_dest     (conn_dest[0]),
    .conn0_opened   (conn_opened[0]),
    .conn0_rejected (conn_rejected[0]),
    .conn0_closed   (conn_closed[0]),
    .conn1_open     (conn_open[1]),
    .conn1_close    (conn_close[1]),
    .conn1_dest     (conn_dest[1]),
    .conn1_opened   (conn_opened[1]),
    .conn1_rejected (conn_rejected[1]),
    .conn1_closed   (conn_closed[1]),
    .conn2_open     (conn_open[2]),
    .conn2_close    (conn_close[2]),
    .conn2_dest     (conn_dest[2]),
    .conn2_opened   (conn_opened[2]),
    .conn2_rejected (conn_rejected[2]),
    .conn2_closed   (conn_closed[2]),
    .conn3_open     (conn_open[3]),
    .conn3_close    (conn_close[3]),
    .conn3_dest     (conn_dest[3]),
    .conn3_opened   (conn_opened[3]),
    .conn3_rejected (conn_rejected[3]),
    .conn3_closed   (conn_closed[3])
  );

  // CONTROL OUTPUTS
  logic [22:0] control;

  assign control = {s_tready, crd_valid, crd_lines, crd_tag_done, crd_init, lane_tvalid, lane_tlast,
                    conn_open, conn_close, lane_reset};

  int cycle;
  int checked_from = 1 << 30;
  int unknown_cycles;
  int frames;
  int tag_done;
  bit started;

  always @(posedge clk) begin
    cycle++;
    if (cycle >= checked_from && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("cycle %0d: control output unknown: %b", cycle, control);
    end
    if (crd_init === 1'b1)
      started = 1;
    if (cycle > 6000) begin
      $error("watchdog: traffic did not finish");
      $display("BENCH FAIL");
      $finish;
    end
    if (crd_valid === 1'b1 && crd_tag_done === 1'b1)
      tag_done++;
  end

  // LINK AND PORT LAYERS
  int ack_due[4][$];

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      conn_opened[n] <= conn_open[n] === 1'b1;
      conn_closed[n] <= conn_close[n] === 1'b1;
      lane_ack[n] <= 1'b0;
      if (lane_tvalid[n] === 1'b1 && lane_tlast[n] === 1'b1) begin
        ack_due[n].push_back(cycle + 30);
        frames++;
      end
      if (ack_due[n].size() > 0 && ack_due[n][0] <= cycle) begin
        void'(ack_due[n].pop_front());
        lane_ack[n] <= 1'b1;
      end
    end
  end

  // BUFFER MANAGER
  task automatic send_beat(logic [1:0] kind, logic [5:0] tag, logic [127:0] data, logic last, logic [15:0] keep);
    @(negedge clk);
    s_tvalid = 1'b1;
    s_tuser = {kind, tag};
    s_tdata = data;
    s_tlast = last;
    s_tkeep = keep;
    @(posedge clk);
    while (s_tready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    s_tvalid = 1'b0;
    s_tlast = 1'b0;
  endtask

  task automatic send_data(logic [5:0] tag, int bytes);
    for (int b = 0; b < bytes / 16; b++)
      send_beat(2'd0, tag, {4{32'(b) ^ 32'h6D2B_79F5}}, b == bytes / 16 - 1, 16'hFFFF);
  endtask

  initial begin
    bit no_reset;
    no_reset = $test$plusargs("no_reset");
    rst_n = no_reset;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    checked_from = cycle + 5;
    repeat (40) @(negedge clk);
    lane_up = '1;
    while (!started && cycle < 200)
      @(negedge clk);

    // one CONFIG write, a two-frame transfer and its ACKs
    if (started) begin
      send_beat(2'd2, 6'd0, {64'h0, 32'h0012_3456, 24'h0, 8'h08}, 1'b1, 16'hFFFF);
      send_beat(2'd1, 6'd9, {32'h0, 16'hBEEF, 16'h0009, 32'h1000_0000, 8'h0, 24'd2048}, 1'b1, 16'hFFFF);
      send_data(6'd9, 1024);
      send_data(6'd9, 1024);
      while (tag_done == 0 && cycle < 4000)
        @(negedge clk);
    end
    repeat (50) @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output, %0d frames, %0d tags done",
             cycle - checked_from, unknown_cycles, frames, tag_done);
    if (unknown_cycles == 0 && frames == 2 && tag_done == 1) begin
      $display("BENCH PASS");
    end else begin
      $error("control outputs unknown or traffic incomplete");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
