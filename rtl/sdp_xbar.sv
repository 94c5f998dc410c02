// Pipelined crossbar from the staging banks to the four frame builders.
module sdp_xbar #(
  parameter int NUM_BANKS = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [NUM_BANKS-1:0]       in_valid,
  input  logic [NUM_BANKS-1:0][63:0] in_data,
  input  logic [NUM_BANKS-1:0][1:0]  in_dest,
  output logic [3:0]                 out_valid,
  output logic [3:0][63:0]           out_data
);

  // INPUT REGISTERS
  logic [NUM_BANKS-1:0]       held_valid;
  logic [NUM_BANKS-1:0][63:0] held_data;
  logic [NUM_BANKS-1:0][1:0]  held_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= in_valid;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_input
    logic        input_clk;
    logic [63:0] data;
    logic [1:0]  dest;

    sdp_clock_gate u_cg_input (
      .clk         (clk),
      .enable      (in_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      data <= in_data[b];
      dest <= in_dest[b];
    end

    assign held_data[b] = data;
    assign held_dest[b] = dest;
  end

  // SELECT AND OUTPUT REGISTERS
  for (genvar k = 0; k < 4; k++) begin : g_output
    logic [NUM_BANKS-1:0] hit;
    logic [63:0]          selected;
    logic                 output_clk;
    logic [63:0]          data;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_hit
      assign hit[b] = held_valid[b] && held_dest[b] == 2'(k);
    end

    // AND-OR select, the destination match is one-hot
    always_comb begin
      selected = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        selected = selected | ({64{hit[b]}} & held_data[b]);
      end
    end

    sdp_clock_gate u_cg_output (
      .clk         (clk),
      .enable      (hit != '0),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid[k] <= 1'b0;
      end else begin
        out_valid[k] <= hit != '0;
      end
    end

    always_ff @(posedge output_clk) begin
      data <= selected;
    end

    assign out_data[k] = data;

    // each engine issues at most one read a cycle and every bank has the same latency
    assert property (@(posedge clk) disable iff (rst) $onehot0(hit));
  end

endmodule
