// Reset synchroniser and balanced reset tree for every unit of the block.
module sdp_reset #(
  parameter int NUM_BANKS = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 rst_ingress,
  output logic                 rst_cfg,
  output logic                 rst_linemgr,
  output logic                 rst_sched,
  output logic                 rst_rdissue,
  output logic                 rst_xbar,
  output logic [NUM_BANKS-1:0] rst_bank,
  output logic [3:0]           rst_fb,
  output logic                 lane_reset
);

  // SYNCHRONISER
  logic rst_n_sync;
  logic rst_n_mux;

  sdp_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan shift drives the tree straight from the pin.
  assign rst_n_mux = test_mode ? rst_n : rst_n_sync;

  // TREE
  // One flop per destination, so all units enter and leave reset together.
  // lane_reset takes one more stage, so that it rises and falls with the
  // output flops that the units reset.
  logic lane_stage;

  always_ff @(posedge clk) begin
    rst_ingress <= !rst_n_mux;
    rst_cfg     <= !rst_n_mux;
    rst_linemgr <= !rst_n_mux;
    rst_sched   <= !rst_n_mux;
    rst_rdissue <= !rst_n_mux;
    rst_xbar    <= !rst_n_mux;
    rst_bank    <= {NUM_BANKS{!rst_n_mux}};
    rst_fb      <= {4{!rst_n_mux}};
    lane_stage  <= !rst_n_mux;
    lane_reset  <= lane_stage;
  end

endmodule
