// Reset synchroniser and balanced reset tree for every unit of the block.
module sdp_reset #(
  parameter int NUM_BANKS = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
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

  sdp_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // TREE
  // One flop per destination, so all units enter and leave reset together.
  // lane_reset takes one more stage, so that it rises and falls with the
  // output flops that the units reset.
  logic lane_stage;

  always_ff @(posedge clk) begin
    rst_ingress <= !rst_n_sync;
    rst_cfg     <= !rst_n_sync;
    rst_linemgr <= !rst_n_sync;
    rst_sched   <= !rst_n_sync;
    rst_rdissue <= !rst_n_sync;
    rst_xbar    <= !rst_n_sync;
    rst_bank    <= {NUM_BANKS{!rst_n_sync}};
    rst_fb      <= {4{!rst_n_sync}};
    lane_stage  <= !rst_n_sync;
    lane_reset  <= lane_stage;
  end

endmodule
