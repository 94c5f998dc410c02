// Configuration registers written by CONFIG packets.
module sdp_cfg (
  input  logic             clk,
  input  logic             rst,
  input  logic             wr_valid,
  input  logic [7:0]       wr_addr,
  input  logic [31:0]      wr_data,
  output logic             wr_bad,
  output logic [16:0]      cfg_quantum,
  output logic [23:0]      cfg_max_burst,
  output logic [23:0]      cfg_connect_limit,
  output logic [1:0]       cfg_lane_map,
  output logic [1:0][23:0] cfg_port_addr,
  output logic [7:0][23:0] cfg_init_addr
);

  localparam logic [16:0] QUANTUM_RESET = 17'd4096;
  localparam logic [16:0] QUANTUM_MIN   = 17'd1024;

  // ADDRESS DECODE
  logic       wr_quantum;
  logic       wr_max_burst;
  logic       wr_connect_limit;
  logic       wr_lane_map;
  logic [1:0] wr_port;
  logic [7:0] wr_init;
  logic       addr_known;
  logic       value_refused;

  always_comb begin
    wr_quantum       = wr_valid && (wr_addr == 8'h00);
    wr_max_burst     = wr_valid && (wr_addr == 8'h01);
    wr_connect_limit = wr_valid && (wr_addr == 8'h02);
    wr_lane_map      = wr_valid && (wr_addr == 8'h03) && (wr_data[1:0] != 2'd3);
    for (int p = 0; p < 2; p++) begin
      wr_port[p] = wr_valid && (wr_addr == 8'(4 + p));
    end
    for (int i = 0; i < 8; i++) begin
      wr_init[i] = wr_valid && (wr_addr == 8'(8 + i));
    end
    addr_known    = (wr_addr <= 8'h05) || (wr_addr[7:3] == 5'b00001);
    value_refused = (wr_addr == 8'h03) && (wr_data[1:0] == 2'd3);
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_quantum       <= QUANTUM_RESET;
      cfg_max_burst     <= '0;
      cfg_connect_limit <= '0;
      cfg_lane_map      <= '0;
      cfg_port_addr     <= '0;
      cfg_init_addr     <= '0;
      wr_bad            <= 1'b0;
    end else begin
      if (wr_quantum) begin
        cfg_quantum <= (wr_data[16:0] < QUANTUM_MIN) ? QUANTUM_MIN : wr_data[16:0];
      end
      if (wr_max_burst) begin
        cfg_max_burst <= wr_data[23:0];
      end
      if (wr_connect_limit) begin
        cfg_connect_limit <= wr_data[23:0];
      end
      if (wr_lane_map) begin
        cfg_lane_map <= wr_data[1:0];
      end
      for (int p = 0; p < 2; p++) begin
        if (wr_port[p]) begin
          cfg_port_addr[p] <= wr_data[23:0];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (wr_init[i]) begin
          cfg_init_addr[i] <= wr_data[23:0];
        end
      end
      wr_bad <= wr_valid && (!addr_known || value_refused);
    end
  end

endmodule
