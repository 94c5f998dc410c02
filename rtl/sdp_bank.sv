// Staging bank: SRAM with its local input and output registers.
module sdp_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  dest,
  output logic        rvalid,
  output logic [63:0] rdata,
  output logic [1:0]  rdest
);

  // INPUT REGISTER
  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [1:0]  sram_dest;
  logic        input_clk;

  sdp_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_en <= 1'b0;
    end else begin
      sram_en <= en;
    end
  end

  always_ff @(posedge input_clk) begin
    sram_we    <= we;
    sram_addr  <= addr;
    sram_wdata <= wdata;
    sram_dest  <= dest;
  end

  // SRAM
  logic [63:0] sram_rdata;

  sdp_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_sram (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // READ SIDEBAND
  logic       read_pending;
  logic [1:0] read_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_en && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    read_dest <= sram_dest;
  end

  // OUTPUT REGISTER
  logic output_clk;

  sdp_clock_gate u_cg_output (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= read_pending;
    end
  end

  always_ff @(posedge output_clk) begin
    rdata <= sram_rdata;
    rdest <= read_dest;
  end

endmodule
