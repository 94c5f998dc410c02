// Read data pacer: staging buffer, tag scheduler and four frame builders.

// Staging banks of the product: 12 for Odemira-SDP, 14 for Odemira-SDP-14
`ifndef SDP_NUM_BANKS
`define SDP_NUM_BANKS 12
`endif

module sdp_top
  import sdp_pkg::*;
#(
  parameter int NUM_BANKS = `SDP_NUM_BANKS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // WEST: ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // WEST: credit return
  output logic         crd_valid,
  output logic [2:0]   crd_lines,
  output logic [5:0]   crd_tag,
  output logic         crd_tag_done,
  output logic         crd_init,
  output logic [7:0]   crd_drops,

  // EAST: lanes
  output logic [31:0]  lane0_tdata,
  output logic         lane0_tvalid,
  output logic         lane0_tlast,
  input  logic         lane0_tready,
  input  logic         lane0_ack,
  input  logic         lane0_nak,
  input  logic         lane0_up,
  output logic [31:0]  lane1_tdata,
  output logic         lane1_tvalid,
  output logic         lane1_tlast,
  input  logic         lane1_tready,
  input  logic         lane1_ack,
  input  logic         lane1_nak,
  input  logic         lane1_up,
  output logic [31:0]  lane2_tdata,
  output logic         lane2_tvalid,
  output logic         lane2_tlast,
  input  logic         lane2_tready,
  input  logic         lane2_ack,
  input  logic         lane2_nak,
  input  logic         lane2_up,
  output logic [31:0]  lane3_tdata,
  output logic         lane3_tvalid,
  output logic         lane3_tlast,
  input  logic         lane3_tready,
  input  logic         lane3_ack,
  input  logic         lane3_nak,
  input  logic         lane3_up,
  output logic         lane_reset,

  // EAST: connection control
  output logic         conn0_open,
  output logic         conn0_close,
  output logic [2:0]   conn0_dest,
  input  logic         conn0_opened,
  input  logic         conn0_rejected,
  input  logic         conn0_closed,
  output logic         conn1_open,
  output logic         conn1_close,
  output logic [2:0]   conn1_dest,
  input  logic         conn1_opened,
  input  logic         conn1_rejected,
  input  logic         conn1_closed,
  output logic         conn2_open,
  output logic         conn2_close,
  output logic [2:0]   conn2_dest,
  input  logic         conn2_opened,
  input  logic         conn2_rejected,
  input  logic         conn2_closed,
  output logic         conn3_open,
  output logic         conn3_close,
  output logic [2:0]   conn3_dest,
  input  logic         conn3_opened,
  input  logic         conn3_rejected,
  input  logic         conn3_closed
);

  localparam int NUM_LINES = 8 * NUM_BANKS;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic                 rst_ingress;
  logic                 rst_cfg;
  logic                 rst_linemgr;
  logic                 rst_sched;
  logic                 rst_rdissue;
  logic                 rst_xbar;
  logic [NUM_BANKS-1:0] rst_bank;
  logic [3:0]           rst_fb;

  sdp_reset #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rst (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_ingress (rst_ingress),
    .rst_cfg     (rst_cfg),
    .rst_linemgr (rst_linemgr),
    .rst_sched   (rst_sched),
    .rst_rdissue (rst_rdissue),
    .rst_xbar    (rst_xbar),
    .rst_bank    (rst_bank),
    .rst_fb      (rst_fb),
    .lane_reset  (lane_reset)
  );

  // INGRESS TO CONFIGURATION
  logic        cfg_wr_valid;
  logic [7:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic        cfg_wr_bad;

  // CONFIGURATION
  logic [16:0]       cfg_quantum;
  logic [23:0]       cfg_max_burst;
  logic [23:0]       cfg_connect_limit;
  logic [1:0]        cfg_lane_map;
  logic [1:0][23:0]  cfg_port_addr;
  logic [7:0][23:0]  cfg_init_addr;

  // INGRESS TO LINE MANAGER
  logic                 free_valid;
  logic [LINE_BITS-1:0] free_line;
  logic                 alloc;
  logic                 app_valid;
  logic [5:0]           app_tag;
  logic [LINE_BITS-1:0] app_line;
  logic                      irel_valid;
  logic [5:0]                irel_tag;
  logic [2:0]                irel_count;
  logic [3:0][LINE_BITS-1:0] irel_lines;
  logic                 ingress_start;

  // INGRESS TO SCHEDULER
  logic       ev_valid;
  logic       ev_ready;
  ing_event_t ev;
  logic       tag_end_valid;
  logic [5:0] tag_end_tag;
  logic       done_valid;
  logic [5:0] done_tag;
  logic [3:0]      app_pending;
  logic [3:0][5:0] app_pending_tag;

  // INGRESS TO READ ISSUE
  logic                 wr_valid;
  logic [LINE_BITS-1:0] wr_line;
  logic [4:0]           wr_word;
  logic [127:0]         wr_data;

  // SCHEDULER TO LINE MANAGER
  logic                      pop_valid;
  logic [5:0]                pop_tag;
  logic [LINE_BITS-1:0]      pop_line;
  logic                      flush_valid;
  logic                      flush_ready;
  logic [5:0]                flush_tag;
  logic                      flush_done;
  logic                      rel_valid;
  logic                      rel_ready;
  logic [5:0]                rel_tag;
  logic [2:0]                rel_count;
  logic [3:0][LINE_BITS-1:0] rel_lines;
  logic                      rel_done;

  // SCHEDULER AND FRAME BUILDERS
  frame_desc_t                   disp_desc;
  logic [3:0]                    disp_valid;
  logic [3:0]                    disp_ready;
  logic [3:0]                    lane_ok;
  logic [3:0][4:0]               lq_count;
  logic [3:0]                    lq_wait_valid;
  logic [3:0][2:0]               lq_wait_init;
  logic [3:0][7:0]               lq_inits;
  logic [3:0]                    lq_filled;
  logic [3:0]                    lq_shut;
  logic [3:0]                    lq_done;
  logic [3:0]                    disp_pending;
  logic [3:0]                    lead_ok;
  logic [3:0]                    conn_opened;
  logic [3:0]                    conn_rejected;
  logic [3:0]                    conn_closed;
  logic [3:0]                    conn_open_req;
  logic [3:0]                    conn_close_req;
  logic [3:0][2:0]               conn_dest;
  logic [3:0]                    conn_active;
  logic [3:0]                    conn_busy;
  logic [3:0][2:0]               conn_init;
  logic [3:0]                    ret_valid;
  logic [3:0]                    ret_ready;
  logic [3:0][5:0]               ret_tag;
  logic [3:0][2:0]               ret_count;
  logic [3:0][3:0][LINE_BITS-1:0] ret_lines;
  logic [3:0]                    xfer_valid;
  logic [3:0][5:0]               xfer_tag;
  logic                          abort_valid;
  logic [5:0]                    abort_tag;

  // FRAME BUILDERS TO FILL ENGINES
  logic [3:0]                     fill_valid;
  logic [3:0]                     fill_ready;
  logic [3:0][3:0][LINE_BITS-1:0] fill_lines;
  logic [3:0][7:0]                fill_words;
  logic [3:0]                     fill_cancel;
  logic [3:0]                     fill_issue;

  // BANK PIPELINE
  logic [NUM_BANKS-1:0]        bk_en;
  logic [NUM_BANKS-1:0]        bk_we;
  logic [NUM_BANKS-1:0][7:0]   bk_addr;
  logic [NUM_BANKS-1:0][63:0]  bk_wdata;
  logic [NUM_BANKS-1:0][1:0]   bk_dest;
  logic [NUM_BANKS-1:0]        bk_rvalid;
  logic [NUM_BANKS-1:0][63:0]  bk_rdata;
  logic [NUM_BANKS-1:0][1:0]   bk_rdest;
  logic [3:0]                  xb_valid;
  logic [3:0][63:0]            xb_data;

  // LANE TO LANE TRANSFER
  logic [3:0]              exp_valid;
  logic [3:0]              exp_ready;
  logic [3:0]              exp_moving;
  logic [3:0]              imp_moving;
  logic [3:0]              lane_alive;
  logic [3:0]              partner_alive;
  frame_desc_t [3:0]       exp_desc;
  logic [3:0]              imp_valid;
  logic [3:0]              imp_ready;
  frame_desc_t [3:0]       imp_desc;

  // UNITS
  sdp_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk           (clk),
    .rst           (rst_ingress),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .crd_drops     (crd_drops),
    .start         (ingress_start),
    .free_valid    (free_valid),
    .free_line     (free_line),
    .alloc         (alloc),
    .app_valid     (app_valid),
    .app_tag       (app_tag),
    .app_line      (app_line),
    .app_pending     (app_pending),
    .app_pending_tag (app_pending_tag),
    .irel_valid    (irel_valid),
    .irel_tag      (irel_tag),
    .irel_count    (irel_count),
    .irel_lines    (irel_lines),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev            (ev),
    .tag_end_valid (tag_end_valid),
    .tag_end_tag   (tag_end_tag),
    .done_valid    (done_valid),
    .conn_busy     (|conn_busy),
    .done_tag      (done_tag),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_wr_bad    (cfg_wr_bad),
    .wr_valid      (wr_valid),
    .wr_line       (wr_line),
    .wr_word       (wr_word),
    .wr_data       (wr_data)
  );

  sdp_cfg u_cfg (
    .clk               (clk),
    .rst               (rst_cfg),
    .wr_valid          (cfg_wr_valid),
    .wr_addr           (cfg_wr_addr),
    .wr_data           (cfg_wr_data),
    .wr_bad            (cfg_wr_bad),
    .cfg_quantum       (cfg_quantum),
    .cfg_max_burst     (cfg_max_burst),
    .cfg_connect_limit (cfg_connect_limit),
    .cfg_lane_map      (cfg_lane_map),
    .cfg_port_addr     (cfg_port_addr),
    .cfg_init_addr     (cfg_init_addr)
  );

  sdp_linemgr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_linemgr (
    .clk          (clk),
    .rst          (rst_linemgr),
    .scan_en      (scan_en),
    .crd_valid    (crd_valid),
    .crd_lines    (crd_lines),
    .crd_tag      (crd_tag),
    .crd_tag_done (crd_tag_done),
    .crd_init     (crd_init),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .start        (ingress_start),
    .free_valid   (free_valid),
    .free_line    (free_line),
    .alloc        (alloc),
    .app_valid    (app_valid),
    .app_tag      (app_tag),
    .app_line     (app_line),
    .irel_valid   (irel_valid),
    .irel_tag     (irel_tag),
    .irel_count   (irel_count),
    .irel_lines   (irel_lines),
    .pop_valid    (pop_valid),
    .pop_tag      (pop_tag),
    .pop_line     (pop_line),
    .flush_valid  (flush_valid),
    .flush_ready  (flush_ready),
    .flush_tag    (flush_tag),
    .flush_done   (flush_done),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_tag      (rel_tag),
    .rel_count    (rel_count),
    .rel_lines    (rel_lines),
    .rel_done     (rel_done)
  );

  sdp_sched u_sched (
    .clk               (clk),
    .rst               (rst_sched),
    .scan_en           (scan_en),
    .cfg_quantum       (cfg_quantum),
    .cfg_max_burst     (cfg_max_burst),
    .cfg_connect_limit (cfg_connect_limit),
    .cfg_lane_map      (cfg_lane_map),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev                (ev),
    .tag_end_valid     (tag_end_valid),
    .tag_end_tag       (tag_end_tag),
    .app_pending       (app_pending),
    .app_pending_tag   (app_pending_tag),
    .pop_valid         (pop_valid),
    .pop_tag           (pop_tag),
    .pop_line          (pop_line),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_tag         (flush_tag),
    .flush_done        (flush_done),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_tag           (rel_tag),
    .rel_count         (rel_count),
    .rel_lines         (rel_lines),
    .rel_done          (rel_done),
    .disp_desc         (disp_desc),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .lane_ok           (lane_ok),
    .lq_count          (lq_count),
    .lq_wait_valid     (lq_wait_valid),
    .lq_wait_init      (lq_wait_init),
    .lq_inits          (lq_inits),
    .lq_filled         (lq_filled),
    .lq_shut           (lq_shut),
    .lq_done           (lq_done),
    .disp_pending      (disp_pending),
    .lead_ok           (lead_ok),
    .conn_opened       (conn_opened),
    .conn_rejected     (conn_rejected),
    .conn_closed       (conn_closed),
    .conn_open_req     (conn_open_req),
    .conn_close_req    (conn_close_req),
    .conn_dest         (conn_dest),
    .conn_active       (conn_active),
    .conn_busy         (conn_busy),
    .conn_init         (conn_init),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_tag           (ret_tag),
    .ret_count         (ret_count),
    .ret_lines         (ret_lines),
    .xfer_valid        (xfer_valid),
    .xfer_tag          (xfer_tag),
    .abort_valid       (abort_valid),
    .abort_tag         (abort_tag)
  );

  sdp_rdissue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rdissue (
    .clk         (clk),
    .rst         (rst_rdissue),
    .scan_en     (scan_en),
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
      .rst     (rst_bank[b]),
      .scan_en (scan_en),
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
    .clk      (clk),
    .rst      (rst_xbar),
    .scan_en  (scan_en),
    .in_valid (bk_rvalid),
    .in_data  (bk_rdata),
    .in_dest  (bk_rdest),
    .out_valid (xb_valid),
    .out_data  (xb_data)
  );

  // FRAME BUILDERS
  logic [3:0]       lane_tready;
  logic [3:0]       lane_ack;
  logic [3:0]       lane_nak;
  logic [3:0]       lane_up;
  logic [3:0][31:0] lane_tdata;
  logic [3:0]       lane_tvalid;
  logic [3:0]       lane_tlast;
  logic [3:0]       conn_opened_pin;
  logic [3:0]       conn_rejected_pin;
  logic [3:0]       conn_closed_pin;
  logic [3:0]       conn_open_pin;
  logic [3:0]       conn_close_pin;
  logic [3:0][2:0]  conn_dest_pin;

  assign lane_tready = {lane3_tready, lane2_tready, lane1_tready, lane0_tready};
  assign lane_ack    = {lane3_ack, lane2_ack, lane1_ack, lane0_ack};
  assign lane_nak    = {lane3_nak, lane2_nak, lane1_nak, lane0_nak};
  assign lane_up     = {lane3_up, lane2_up, lane1_up, lane0_up};
  assign conn_opened_pin   = {conn3_opened, conn2_opened, conn1_opened, conn0_opened};
  assign conn_rejected_pin = {conn3_rejected, conn2_rejected, conn1_rejected, conn0_rejected};
  assign conn_closed_pin   = {conn3_closed, conn2_closed, conn1_closed, conn0_closed};

  for (genvar n = 0; n < 4; n++) begin : g_fb
    logic [1:0] partner;

    assign partner      = partner_of(2'(n), cfg_lane_map);
    assign imp_valid[n] = exp_valid[partner];
    assign imp_desc[n]  = exp_desc[partner];
    assign imp_moving[n] = exp_moving[partner];
    assign exp_ready[n] = imp_ready[partner_of(2'(n), cfg_lane_map)];
    assign partner_alive[n] = lane_alive[partner];

    sdp_fb #(
      .LANE (n)
    ) u_fb (
      .clk            (clk),
      .rst            (rst_fb[n]),
      .scan_en        (scan_en),
      .port_addr      (cfg_port_addr[port_of(2'(n), cfg_lane_map)]),
      .init_addr      (cfg_init_addr),
      .lane_tdata     (lane_tdata[n]),
      .lane_tvalid    (lane_tvalid[n]),
      .lane_tlast     (lane_tlast[n]),
      .lane_tready    (lane_tready[n]),
      .lane_ack       (lane_ack[n]),
      .lane_nak       (lane_nak[n]),
      .lane_up        (lane_up[n]),
      .conn_open      (conn_open_pin[n]),
      .conn_close     (conn_close_pin[n]),
      .conn_dest      (conn_dest_pin[n]),
      .conn_opened    (conn_opened_pin[n]),
      .conn_rejected  (conn_rejected_pin[n]),
      .conn_closed    (conn_closed_pin[n]),
      .lane_ok        (lane_ok[n]),
      .lane_alive     (lane_alive[n]),
      .opened         (conn_opened[n]),
      .rejected       (conn_rejected[n]),
      .closed         (conn_closed[n]),
      .open_req       (conn_open_req[n]),
      .close_req      (conn_close_req[n]),
      .dest           (conn_dest[n]),
      .conn_active    (conn_active[n]),
      .conn_init      (conn_init[n]),
      .disp_valid     (disp_valid[n]),
      .disp_ready     (disp_ready[n]),
      .disp_desc      (disp_desc),
      .lq_count       (lq_count[n]),
      .lq_wait_valid  (lq_wait_valid[n]),
      .lq_wait_init   (lq_wait_init[n]),
      .lq_inits       (lq_inits[n]),
      .lq_filled      (lq_filled[n]),
      .lq_shut        (lq_shut[n]),
      .lq_done        (lq_done[n]),
      .disp_pending   (disp_pending[n]),
      .lead_ok        (lead_ok[n]),
      .ret_valid      (ret_valid[n]),
      .ret_ready      (ret_ready[n]),
      .ret_tag        (ret_tag[n]),
      .ret_count      (ret_count[n]),
      .ret_lines      (ret_lines[n]),
      .xfer_valid     (xfer_valid[n]),
      .xfer_tag       (xfer_tag[n]),
      .abort_valid    (abort_valid),
      .abort_tag      (abort_tag),
      .exp_valid      (exp_valid[n]),
      .exp_ready      (exp_ready[n]),
      .exp_desc       (exp_desc[n]),
      .exp_moving     (exp_moving[n]),
      .imp_valid      (imp_valid[n]),
      .imp_ready      (imp_ready[n]),
      .imp_desc       (imp_desc[n]),
      .imp_moving     (imp_moving[n]),
      .partner_alive  (partner_alive[n]),
      .fill_valid     (fill_valid[n]),
      .fill_ready     (fill_ready[n]),
      .fill_lines     (fill_lines[n]),
      .fill_words     (fill_words[n]),
      .fill_cancel    (fill_cancel[n]),
      .fill_issue     (fill_issue[n]),
      .rd_valid       (xb_valid[n]),
      .rd_data        (xb_data[n])
    );
  end

  // EAST PINS
  assign lane0_tdata  = lane_tdata[0];
  assign lane0_tvalid = lane_tvalid[0];
  assign lane0_tlast  = lane_tlast[0];
  assign lane1_tdata  = lane_tdata[1];
  assign lane1_tvalid = lane_tvalid[1];
  assign lane1_tlast  = lane_tlast[1];
  assign lane2_tdata  = lane_tdata[2];
  assign lane2_tvalid = lane_tvalid[2];
  assign lane2_tlast  = lane_tlast[2];
  assign lane3_tdata  = lane_tdata[3];
  assign lane3_tvalid = lane_tvalid[3];
  assign lane3_tlast  = lane_tlast[3];

  assign conn0_open  = conn_open_pin[0];
  assign conn0_close = conn_close_pin[0];
  assign conn0_dest  = conn_dest_pin[0];
  assign conn1_open  = conn_open_pin[1];
  assign conn1_close = conn_close_pin[1];
  assign conn1_dest  = conn_dest_pin[1];
  assign conn2_open  = conn_open_pin[2];
  assign conn2_close = conn_close_pin[2];
  assign conn2_dest  = conn_dest_pin[2];
  assign conn3_open  = conn_open_pin[3];
  assign conn3_close = conn_close_pin[3];
  assign conn3_dest  = conn_dest_pin[3];

endmodule
