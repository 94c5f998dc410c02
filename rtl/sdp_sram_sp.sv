// Single-port SRAM wrapper: picks the kit macro for the given size.
module sdp_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_none
    $error("sdp_sram_sp: no macro of %0d x %0d", DEPTH, WIDTH);
  end

endmodule
