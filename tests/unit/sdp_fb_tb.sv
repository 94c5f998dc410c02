// Frame builder testbench: two partner lanes with fill engine, link layer and port models.

module sdp_fb_tb;
  import sdp_pkg::*;

  localparam int MAX_FRAMES = 256;
  localparam int LATENCY    = 5;     // issue register to crossbar output register
  localparam int FULL       = 256;   // payload dwords of a full frame
  localparam int WATCHDOG   = 200000;

  localparam logic RESP_ACK = 1'b0;
  localparam logic RESP_NAK = 1'b1;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endfunction

  // CONFIGURATION
  logic [7:0][23:0] init_addr;
  logic [1:0][23:0] port_addr;

  for (genvar i = 0; i < 8; i++) begin : g_init
    assign init_addr[i] = 24'hC1_0000 + 24'(i * 24'h0305_07);
  end

  assign port_addr[0] = 24'h50_A1C3;
  assign port_addr[1] = 24'h50_A1C3;

  // DEVICES
  logic [1:0][31:0]               lane_tdata;
  logic [1:0]                     lane_tvalid;
  logic [1:0]                     lane_tlast;
  logic [1:0]                     lane_tready = '0;
  logic [1:0]                     lane_ack = '0;
  logic [1:0]                     lane_nak = '0;
  logic [1:0]                     lane_up = '0;
  logic [1:0]                     conn_open;
  logic [1:0]                     conn_close;
  logic [1:0][2:0]                conn_dest;
  logic [1:0]                     conn_opened = '0;
  logic [1:0]                     conn_rejected = '0;
  logic [1:0]                     conn_closed = '0;
  logic [1:0]                     lane_ok;
  logic [1:0]                     lane_alive;
  logic [1:0]                     opened;
  logic [1:0]                     rejected;
  logic [1:0]                     closed;
  logic [1:0]                     open_req = '0;
  logic [1:0]                     close_req = '0;
  logic [1:0][2:0]                dest = '0;
  logic [1:0]                     conn_active = '0;
  logic [1:0][2:0]                conn_init = '0;
  logic [1:0]                     disp_valid;
  logic [1:0]                     disp_ready;
  frame_desc_t [1:0]              disp_desc;
  logic [1:0][4:0]                lq_count;
  logic [1:0]                     lq_wait_valid;
  logic [1:0][2:0]                lq_wait_init;
  logic [1:0]                     lq_done;
  logic [1:0]                     ret_valid;
  logic [1:0]                     ret_ready = '0;
  logic [1:0][5:0]                ret_tag;
  logic [1:0][2:0]                ret_count;
  logic [1:0][3:0][LINE_BITS-1:0] ret_lines;
  logic [1:0]                     xfer_valid;
  logic [1:0][5:0]                xfer_tag;
  logic                           abort_valid = 1'b0;
  logic [5:0]                     abort_tag = '0;
  logic [1:0]                     exp_valid;
  logic [1:0]                     exp_ready;
  frame_desc_t [1:0]              exp_desc;
  logic [1:0]                     exp_moving;
  logic [1:0]                     imp_valid;
  logic [1:0]                     imp_ready;
  frame_desc_t [1:0]              imp_desc;
  logic [1:0]                     fill_valid;
  logic [1:0]                     fill_ready;
  logic [1:0][3:0][LINE_BITS-1:0] fill_lines;
  logic [1:0][7:0]                fill_words;
  logic [1:0]                     fill_cancel;
  logic [1:0]                     fill_issue;
  logic [1:0]                     rd_valid;
  logic [1:0][63:0]               rd_data;

  // The scheduler model dispatches inside a connection; a scenario can
  // also present one dispatch of its own.
  logic [1:0]        sched_valid;
  frame_desc_t [1:0] sched_desc;
  logic [1:0]        early_valid = '0;
  frame_desc_t [1:0] early_desc;
  logic [1:0]        commit_hold = '0;   // a committed frame not yet handed over

  assign disp_valid = sched_valid | early_valid;

  for (genvar n = 0; n < 2; n++) begin : g_disp
    assign disp_desc[n] = early_valid[n] ? early_desc[n] : sched_desc[n];
  end

  // partners
  assign imp_valid[0] = exp_valid[1];
  assign imp_desc[0]  = exp_desc[1];
  assign exp_ready[0] = imp_ready[1];
  assign imp_valid[1] = exp_valid[0];
  assign imp_desc[1]  = exp_desc[0];
  assign exp_ready[1] = imp_ready[0];

  for (genvar n = 0; n < 2; n++) begin : g_dut
    sdp_fb #(
      .LANE (n)
    ) u_fb (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (1'b0),
      .port_addr     (port_addr[n]),
      .init_addr     (init_addr),
      .lane_tdata    (lane_tdata[n]),
      .lane_tvalid   (lane_tvalid[n]),
      .lane_tlast    (lane_tlast[n]),
      .lane_tready   (lane_tready[n]),
      .lane_ack      (lane_ack[n]),
      .lane_nak      (lane_nak[n]),
      .lane_up       (lane_up[n]),
      .conn_open     (conn_open[n]),
      .conn_close    (conn_close[n]),
      .conn_dest     (conn_dest[n]),
      .conn_opened   (conn_opened[n]),
      .conn_rejected (conn_rejected[n]),
      .conn_closed   (conn_closed[n]),
      .lane_ok       (lane_ok[n]),
      .lane_alive    (lane_alive[n]),
      .opened        (opened[n]),
      .rejected      (rejected[n]),
      .closed        (closed[n]),
      .open_req      (open_req[n]),
      .close_req     (close_req[n]),
      .dest          (dest[n]),
      .conn_active   (conn_active[n]),
      .conn_init     (conn_init[n]),
      .disp_valid    (disp_valid[n]),
      .disp_ready    (disp_ready[n]),
      .disp_desc     (disp_desc[n]),
      .lq_count      (lq_count[n]),
      .lq_wait_valid (lq_wait_valid[n]),
      .lq_wait_init  (lq_wait_init[n]),
      .lq_done       (lq_done[n]),
      .disp_pending  (disp_valid[n] || commit_hold[n]),
      .ret_valid     (ret_valid[n]),
      .ret_ready     (ret_ready[n]),
      .ret_tag       (ret_tag[n]),
      .ret_count     (ret_count[n]),
      .ret_lines     (ret_lines[n]),
      .xfer_valid    (xfer_valid[n]),
      .xfer_tag      (xfer_tag[n]),
      .abort_valid   (abort_valid),
      .abort_tag     (abort_tag),
      .exp_valid     (exp_valid[n]),
      .exp_ready     (exp_ready[n]),
      .exp_desc      (exp_desc[n]),
      .exp_moving    (exp_moving[n]),
      .imp_moving    (exp_moving[1 - n]),
      .partner_alive (lane_alive[1 - n]),
      .imp_valid     (imp_valid[n]),
      .imp_ready     (imp_ready[n]),
      .imp_desc      (imp_desc[n]),
      .fill_valid    (fill_valid[n]),
      .fill_ready    (fill_ready[n]),
      .fill_lines    (fill_lines[n]),
      .fill_words    (fill_words[n]),
      .fill_cancel   (fill_cancel[n]),
      .fill_issue    (fill_issue[n]),
      .rd_valid      (rd_valid[n]),
      .rd_data       (rd_data[n])
    );
  end

  // RELEASE 1.0 LOCKSTEP
  // Each lane's queue has a release 1.0 copy beside it on the same inputs.
  bit lockstep_strict;

  initial begin
    lockstep_strict = $test$plusargs("lockstep_strict");
  end

  for (genvar n = 0; n < 2; n++) begin : g_lock
    int mismatches;

    sdp_fb_queue_lockstep #(
      .LANE (n)
    ) u_lockstep (
      .clk            (clk),
      .rst            (g_dut[n].u_fb.u_queue.rst),
      .scan_en        (g_dut[n].u_fb.u_queue.scan_en),
      .disp_valid     (g_dut[n].u_fb.u_queue.disp_valid),
      .disp_desc      (g_dut[n].u_fb.u_queue.disp_desc),
      .imp_valid      (g_dut[n].u_fb.u_queue.imp_valid),
      .imp_desc       (g_dut[n].u_fb.u_queue.imp_desc),
      .exp_ready      (g_dut[n].u_fb.u_queue.exp_ready),
      .abort_valid    (g_dut[n].u_fb.u_queue.abort_valid),
      .abort_tag      (g_dut[n].u_fb.u_queue.abort_tag),
      .ret_ready      (g_dut[n].u_fb.u_queue.ret_ready),
      .lane_ok        (g_dut[n].u_fb.u_queue.lane_ok),
      .import_ok      (g_dut[n].u_fb.u_queue.import_ok),
      .settled        (g_dut[n].u_fb.u_queue.settled),
      .rewind         (g_dut[n].u_fb.u_queue.rewind),
      .start          (g_dut[n].u_fb.u_queue.start),
      .ack_take       (g_dut[n].u_fb.u_queue.ack_take),
      .fill_take      (g_dut[n].u_fb.u_queue.fill_take),
      .disp_ready     (g_dut[n].u_fb.u_queue.disp_ready),
      .imp_ready      (g_dut[n].u_fb.u_queue.imp_ready),
      .exp_valid      (g_dut[n].u_fb.u_queue.exp_valid),
      .exp_desc       (g_dut[n].u_fb.u_queue.exp_desc),
      .xfer_valid     (g_dut[n].u_fb.u_queue.xfer_valid),
      .xfer_tag       (g_dut[n].u_fb.u_queue.xfer_tag),
      .ret_valid      (g_dut[n].u_fb.u_queue.ret_valid),
      .ret_tag        (g_dut[n].u_fb.u_queue.ret_tag),
      .ret_count      (g_dut[n].u_fb.u_queue.ret_count),
      .ret_lines      (g_dut[n].u_fb.u_queue.ret_lines),
      .lq_count       (g_dut[n].u_fb.u_queue.lq_count),
      .waiting        (g_dut[n].u_fb.u_queue.waiting),
      .sent           (g_dut[n].u_fb.u_queue.sent),
      .retire_count   (g_dut[n].u_fb.u_queue.retire_count),
      .abort_busy     (g_dut[n].u_fb.u_queue.abort_busy),
      .wait_valid     (g_dut[n].u_fb.u_queue.wait_valid),
      .wait_init      (g_dut[n].u_fb.u_queue.wait_init),
      .send_valid     (g_dut[n].u_fb.u_queue.send_valid),
      .send_init      (g_dut[n].u_fb.u_queue.send_init),
      .send_cdp       (g_dut[n].u_fb.u_queue.send_cdp),
      .send_ssp_tag   (g_dut[n].u_fb.u_queue.send_ssp_tag),
      .send_tptt      (g_dut[n].u_fb.u_queue.send_tptt),
      .send_offset    (g_dut[n].u_fb.u_queue.send_offset),
      .send_dwords_m1 (g_dut[n].u_fb.u_queue.send_dwords_m1),
      .send_lead      (g_dut[n].u_fb.u_queue.send_lead),
      .cand_valid     (g_dut[n].u_fb.u_queue.cand_valid),
      .cand_lines     (g_dut[n].u_fb.u_queue.cand_lines),
      .cand_words_m1  (g_dut[n].u_fb.u_queue.cand_words_m1),
      .cycle          (cycle),
      .strict         (lockstep_strict),
      .mismatches     (mismatches)
    );
  end

  // STAGING CONTENT
  function automatic logic [63:0] stage_word(input logic [LINE_BITS-1:0] line, input int word);
    logic [7:0] l;
    logic [7:0] w;
    l = 8'(line);
    w = 8'(word);
    return {8'hB7, l, w, 8'h3C ^ l, 8'hA4, w ^ 8'h5F, l, w};
  endfunction

  // FRAME RECORDS
  frame_desc_t db [MAX_FRAMES];
  int          db_count = 0;
  int          scen_first = 0;
  int          ret_seen [MAX_FRAMES];
  bit          lane_acked [MAX_FRAMES];
  bit          drop_ok [MAX_FRAMES];
  int          tx_count [MAX_FRAMES];
  logic [31:0] tag_offset [NUM_TAGS];
  logic [31:0] tag_expect [NUM_TAGS];
  bit          tag_known [NUM_TAGS];
  int          line_next = 0;

  function automatic int new_frame(input int tag, input int initiator, input int dwords);
    frame_desc_t d;
    int          id;
    int          lines;
    id    = db_count;
    lines = (dwords + 63) / 64;
    d     = '0;
    d.tag       = 6'(tag);
    d.initiator = 3'(initiator);
    d.num_lines = 3'(lines);
    for (int k = 0; k < 4; k++) begin
      d.lines[k] = LINE_BITS'(k < lines ? line_next + k : 0);
    end
    line_next = (line_next + lines) % 128;
    d.dwords_m1 = 8'(dwords - 1);
    if (!tag_known[tag]) begin
      tag_known[tag]  = 1'b1;
      tag_offset[tag] = 32'hFFFF_F000 + 32'(tag * 32'h100);
      tag_expect[tag] = tag_offset[tag];
    end
    d.offset  = tag_offset[tag];
    d.ssp_tag = 16'(id);
    d.tptt    = 16'(id) ^ 16'hA5C3;
    d.cdp     = 1'b0;
    tag_offset[tag] = tag_offset[tag] + 32'(dwords * 4);
    db[id]         = d;
    ret_seen[id]   = 0;
    lane_acked[id] = 1'b0;
    drop_ok[id]    = 1'b0;
    tx_count[id]   = 0;
    db_count++;
    return id;
  endfunction

  // SCHEDULER MODEL
  int  disp_list [2][$];
  int  disp_id [2];
  bit  conn_want [2];
  int  ret_random = 0;
  bit  ret_hold = 1'b0;
  int  xfer_log [2][$];

  for (genvar n = 0; n < 2; n++) begin : g_sched
    always @(posedge clk) begin
      if (rst) begin
        conn_active[n] <= 1'b0;
        sched_valid[n] <= 1'b0;
        ret_ready[n]   <= 1'b0;
      end else begin
        conn_active[n] <= conn_want[n] && lane_ok[n];
        ret_ready[n]   <= !ret_hold && (ret_random == 0 || ($urandom % 100) < 40);
        if (sched_valid[n] && disp_ready[n]) begin
          sched_valid[n] <= 1'b0;
        end else if (!sched_valid[n] && conn_active[n] && lq_count[n] < 5'(LQ_CAP) && disp_list[n].size() != 0) begin
          disp_id[n]      = disp_list[n].pop_front();
          sched_valid[n] <= 1'b1;
          sched_desc[n]  <= db[disp_id[n]];
        end
        if (xfer_valid[n]) begin
          xfer_log[n].push_back(int'(xfer_tag[n]));
        end
      end
    end

    // retire: the oldest record of the scenario that matches
    always @(posedge clk) begin
      int found;
      if (!rst && ret_valid[n] && ret_ready[n]) begin
        found = -1;
        for (int id = scen_first; id < db_count && found < 0; id++) begin
          if (ret_seen[id] == 0 && db[id].tag == ret_tag[n] && db[id].num_lines == ret_count[n]
              && db[id].lines == ret_lines[n]) begin
            found = id;
          end
        end
        if (found < 0) begin
          fail($sformatf("lane %0d: retire of tag %0d matches no frame", n, ret_tag[n]));
        end else begin
          ret_seen[found]++;
          if (!lane_acked[found] && !drop_ok[found]) begin
            fail($sformatf("lane %0d: frame %0d retired without an accepted ACK", n, found));
          end
        end
      end
    end
  end

  // FILL ENGINE MODEL
  // One word a cycle, with random losses when stalls are on; a read reaches
  // the crossbar output register LATENCY cycles after its fill_issue pulse.
  int fill_stall = 0;
  int fills_done [2];

  for (genvar n = 0; n < 2; n++) begin : g_fill
    logic                      busy;
    logic [3:0][LINE_BITS-1:0] lines;
    int                        words;
    int                        index;
    logic                      grant;
    logic                      stall = 1'b0;
    logic [63:0]               issue_data;
    logic [LATENCY-1:0]        pipe_valid;
    logic [63:0]               pipe_data [LATENCY];

    assign fill_ready[n] = !busy;
    assign grant         = busy && !fill_cancel[n] && !stall;
    assign rd_valid[n]   = pipe_valid[LATENCY-1];
    assign rd_data[n]    = pipe_data[LATENCY-1];

    always @(posedge clk) begin
      if (rst) begin
        busy          <= 1'b0;
        fill_issue[n] <= 1'b0;
        pipe_valid    <= '0;
      end else begin
        fill_issue[n] <= grant;
        stall         <= fill_stall != 0 && ($urandom % 100) < fill_stall;
        if (grant) begin
          issue_data <= stage_word(lines[index / 32], index % 32);
        end
        pipe_valid    <= {pipe_valid[LATENCY-2:0], fill_issue[n]};
        pipe_data[0]  <= issue_data;
        for (int k = 1; k < LATENCY; k++) begin
          pipe_data[k] <= pipe_data[k-1];
        end
        if (fill_valid[n] && !busy) begin
          busy  <= 1'b1;
          lines <= fill_lines[n];
          words <= int'(fill_words[n]);
          index <= 0;
          if (fill_words[n] == 0 || fill_words[n] > 128) begin
            fail($sformatf("lane %0d: fill of %0d words", n, fill_words[n]));
          end
        end else if (fill_cancel[n]) begin
          busy <= 1'b0;
        end else if (grant) begin
          index <= index + 1;
          if (index + 1 == words) begin
            busy <= 1'b0;
            fills_done[n]++;
          end
        end
      end
    end
  end

  // LINK LAYER AND PORT MODEL
  int  resp_delay [2];
  bit  resp_auto [2];
  int  nak_once [2];
  int  manual_frame [2][$];
  bit  manual_kind [2][$];
  int  ready_random = 0;
  int  unanswered [2];
  int  rx_id [2][$];
  int  rx_start [2][$];
  int  rx_end [2][$];
  bit  rx_cdp [2][$];
  int  headers_seen [2];

  for (genvar n = 0; n < 2; n++) begin : g_link
    int          resp_due [$];
    int          resp_frame [$];
    bit          resp_kind [$];
    logic [31:0] dwords [6 + FULL];
    int          received;
    bit          in_frame;
    int          start_cycle;
    int          start_init;
    int          id;
    logic        held_valid;
    logic [31:0] held_data;
    logic        held_last;
    logic        ready_last;
    logic        take;

    always @(posedge clk) begin
      if (rst) begin
        lane_tready[n] <= 1'b0;
        lane_ack[n]    <= 1'b0;
        lane_nak[n]    <= 1'b0;
        in_frame        = 1'b0;
        held_valid      = 1'b0;
        ready_last      = 1'b0;
        unanswered[n]   = 0;
        resp_due.delete();
        resp_frame.delete();
        resp_kind.delete();
      end else begin
        lane_tready[n] <= ready_random == 0 || ($urandom % 100) >= ready_random;
        take            = lane_tvalid[n] && lane_tready[n];
        ready_last      = lane_tready[n];

        // output hold while not taken
        if (held_valid && lane_ok[n] && lane_up[n] && conn_active[n]
            && !(lane_tvalid[n] && lane_tdata[n] == held_data && lane_tlast[n] == held_last)) begin
          fail($sformatf("lane %0d: dword changed before it was taken", n));
        end
        held_valid = lane_tvalid[n] && !take;
        held_data  = lane_tdata[n];
        held_last  = lane_tlast[n];

        // receive; a frame cut off by the end of the lane or connection is dropped
        if (!lane_up[n] || !lane_ok[n] || !conn_active[n]) begin
          in_frame = 1'b0;
        end else if (take) begin
          if (!in_frame) begin
            in_frame    = 1'b1;
            received    = 0;
            start_cycle = cycle;
            start_init  = int'(conn_init[n]);
          end
          if (received < 6 + FULL) begin
            dwords[received] = lane_tdata[n];
          end
          received++;
          if (received == 6) begin
            header_check();
          end
          if (lane_tlast[n]) begin
            in_frame = 1'b0;
            frame_check();
          end
        end else if (in_frame && !lane_tvalid[n]) begin
          fail($sformatf("lane %0d: tvalid fell inside a frame", n));
          in_frame = 1'b0;
        end

        // responses
        if (!conn_active[n]) begin
          resp_due.delete();
          resp_frame.delete();
          resp_kind.delete();
          unanswered[n] = 0;
        end
        lane_ack[n] <= 1'b0;
        lane_nak[n] <= 1'b0;
        if (manual_frame[n].size() != 0) begin
          if (manual_kind[n].pop_front() == RESP_NAK) begin
            lane_nak[n] <= 1'b1;
            void'(manual_frame[n].pop_front());
          end else begin
            lane_ack[n] <= 1'b1;
            lane_acked[manual_frame[n].pop_front()] = 1'b1;
          end
          unanswered[n]--;
        end else if (resp_due.size() != 0 && resp_due[0] <= cycle) begin
          void'(resp_due.pop_front());
          if (resp_kind.pop_front() == RESP_NAK) begin
            lane_nak[n] <= 1'b1;
            void'(resp_frame.pop_front());
          end else begin
            lane_ack[n] <= 1'b1;
            lane_acked[resp_frame.pop_front()] = 1'b1;
          end
          unanswered[n]--;
        end
      end
    end

    function automatic void header_check();
      logic [15:0] ssp;
      logic [31:0] offset;
      frame_desc_t d;
      ssp    = {dwords[4][7:0], dwords[4][15:8]};
      id     = int'(ssp);
      offset = {dwords[5][7:0], dwords[5][15:8], dwords[5][23:16], dwords[5][31:24]};
      if (id < scen_first || id >= db_count) begin
        fail($sformatf("lane %0d: header names frame %0d", n, id));
        id = -1;
        return;
      end
      d = db[id];
      if (dwords[0] != {init_addr[d.initiator][7:0], init_addr[d.initiator][15:8], init_addr[d.initiator][23:16], 8'h01}) begin
        fail($sformatf("lane %0d frame %0d: dword 0 %h", n, id, dwords[0]));
      end
      if (dwords[1] != {port_addr[n][7:0], port_addr[n][15:8], port_addr[n][23:16], 8'h00}) begin
        fail($sformatf("lane %0d frame %0d: dword 1 %h", n, id, dwords[1]));
      end
      if ((dwords[2] & ~32'h0001_0000) != 0 || dwords[3] != 0) begin
        fail($sformatf("lane %0d frame %0d: reserved bytes %h %h", n, id, dwords[2], dwords[3]));
      end
      if ({dwords[4][23:16], dwords[4][31:24]} != d.tptt || offset != d.offset) begin
        fail($sformatf("lane %0d frame %0d: transfer tag or offset", n, id));
      end
      if (d.initiator != 3'(start_init)) begin
        fail($sformatf("lane %0d frame %0d: initiator %0d on a connection to %0d", n, id, d.initiator, start_init));
      end
      // the data pointer changes exactly where the offset does not follow on
      if (dwords[2][16] != (offset != tag_expect[d.tag])) begin
        fail($sformatf("lane %0d frame %0d: CHANGING DATA POINTER %0d", n, id, dwords[2][16]));
      end
      tag_expect[d.tag] = offset + 32'((int'(d.dwords_m1) + 1) * 4);
      lane_acked[id] = 1'b0;
      headers_seen[n]++;
      if (conn_active[n]) begin
        unanswered[n]++;
        if (unanswered[n] > 4) begin
          fail($sformatf("lane %0d: more than four frames unanswered", n));
        end
      end
    endfunction

    function automatic void frame_check();
      frame_desc_t d;
      int          payload;
      logic [63:0] w;
      if (id < 0) begin
        return;
      end
      d       = db[id];
      payload = int'(d.dwords_m1) + 1;
      if (received != 6 + payload) begin
        fail($sformatf("lane %0d frame %0d: %0d dwords", n, id, received));
        return;
      end
      for (int k = 0; k < payload; k++) begin
        w = stage_word(d.lines[k / 64], (k / 2) % 32);
        if (dwords[6 + k] != (k % 2 == 1 ? w[63:32] : w[31:0])) begin
          fail($sformatf("lane %0d frame %0d: payload dword %0d", n, id, k));
          break;
        end
      end
      tx_count[id]++;
      rx_id[n].push_back(id);
      rx_start[n].push_back(start_cycle);
      rx_end[n].push_back(cycle);
      rx_cdp[n].push_back(dwords[2][16]);
      if (resp_auto[n] && conn_active[n]) begin
        resp_due.push_back(cycle + resp_delay[n]);
        resp_frame.push_back(id);
        resp_kind.push_back(id == nak_once[n] ? RESP_NAK : RESP_ACK);
        if (id == nak_once[n]) begin
          nak_once[n] = -1;
        end
      end
    endfunction
  end

  // SCENARIO HELPERS
  // Scenarios drive and look at the falling edge, between the flops' edges.
  int want_id [$];
  bit want_cdp [$];

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // leaves the devices in reset
  task automatic reset_all();
    rst <= 1'b1;
    lane_up <= '0;
    conn_want[0] = 1'b0;
    conn_want[1] = 1'b0;
    clocks(3);
    if (lane_tvalid != 0 || conn_open != 0 || conn_close != 0 || fill_valid != 0 || ret_valid != 0
        || exp_valid != 0 || lane_ok != 0 || xfer_valid != 0) begin
      fail("outputs active in reset");
    end
    clocks(7);
    for (int n = 0; n < 2; n++) begin
      disp_list[n].delete();
      xfer_log[n].delete();
      rx_id[n].delete();
      rx_start[n].delete();
      rx_end[n].delete();
      rx_cdp[n].delete();
      manual_frame[n].delete();
      manual_kind[n].delete();
      headers_seen[n] = 0;
      fills_done[n]   = 0;
      resp_auto[n]    = 1'b1;
      resp_delay[n]   = 12;
      nak_once[n]     = -1;
    end
    want_id.delete();
    want_cdp.delete();
    ret_random   = 0;
    ret_hold     = 1'b0;
    ready_random = 0;
    fill_stall   = 0;
    scen_first   = db_count;
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_known[t] = 1'b0;
    end
  endtask

  // a lane counts only once its status was seen low after reset
  task automatic raise_lane(input int n);
    lane_up[n] <= 1'b0;
    clocks(3);
    lane_up[n] <= 1'b1;
    clocks(3);
    if (!lane_ok[n]) begin
      fail($sformatf("lane %0d not ok after up", n));
    end
  endtask

  task automatic open_conn(input int n, input int initiator);
    dest[n]     <= 3'(initiator);
    open_req[n] <= 1'b1;
    clocks(1);
    open_req[n] <= 1'b0;
    if (!conn_open[n] || conn_dest[n] != 3'(initiator)) begin
      fail($sformatf("lane %0d: open pin", n));
    end
    clocks(1);
    conn_opened[n] <= 1'b1;
    clocks(1);
    conn_opened[n] <= 1'b0;
    if (!opened[n]) begin
      fail($sformatf("lane %0d: opened not seen", n));
    end
    clocks(1);
    conn_init[n] <= 3'(initiator);
    conn_want[n] = 1'b1;
    clocks(2);
  endtask

  task automatic close_conn(input int n, input bit requested);
    if (requested) begin
      close_req[n] <= 1'b1;
      clocks(1);
      close_req[n] <= 1'b0;
      if (!conn_close[n]) begin
        fail($sformatf("lane %0d: close pin", n));
      end
      clocks(1);
    end
    conn_closed[n] <= 1'b1;
    clocks(1);
    conn_closed[n] <= 1'b0;
    if (!closed[n]) begin
      fail($sformatf("lane %0d: closed not seen", n));
    end
    clocks(1);
    conn_want[n] = 1'b0;
    clocks(2);
  endtask

  // a dispatch outside a connection, as the scheduler's pipeline can leave one
  task automatic dispatch_now(input int n, input int id);
    early_desc[n]  <= db[id];
    early_valid[n] <= 1'b1;
    for (int t = 0; !disp_ready[n]; t++) begin
      if (t == 100) begin
        fail($sformatf("lane %0d: dispatch refused", n));
        break;
      end
      clocks(1);
    end
    clocks(1);
    early_valid[n] <= 1'b0;
    clocks(1);
  endtask

  task automatic respond(input int n, input bit kind, input int id);
    manual_kind[n].push_back(kind);
    manual_frame[n].push_back(id);
  endtask

  task automatic wait_headers(input int n, input int count, input int limit);
    for (int t = 0; headers_seen[n] < count; t++) begin
      if (t == limit) begin
        fail($sformatf("lane %0d: timed out waiting for header %0d", n, count));
        return;
      end
      clocks(1);
    end
  endtask

  // every frame of the scenario retired exactly once
  task automatic wait_retired(input int limit);
    bit done;
    for (int t = 0; t <= limit; t++) begin
      done = 1'b1;
      for (int id = scen_first; id < db_count; id++) begin
        done = done && ret_seen[id] != 0;
      end
      if (done) begin
        break;
      end
      if (t == limit) begin
        fail("timed out waiting for retires");
      end
      clocks(1);
    end
    clocks(20);
    for (int id = scen_first; id < db_count; id++) begin
      if (ret_seen[id] != 1) begin
        fail($sformatf("frame %0d retired %0d times", id, ret_seen[id]));
      end
    end
  endtask

  function automatic void want(input int id, input bit cdp);
    want_id.push_back(id);
    want_cdp.push_back(cdp);
  endfunction

  function automatic void check_wire(input int n);
    if (rx_id[n].size() != want_id.size()) begin
      fail($sformatf("lane %0d: %0d frames on the wire, %0d expected", n, rx_id[n].size(), want_id.size()));
      return;
    end
    for (int k = 0; k < want_id.size(); k++) begin
      if (rx_id[n][k] != want_id[k] || rx_cdp[n][k] != want_cdp[k]) begin
        fail($sformatf("lane %0d: wire frame %0d is %0d cdp %0d, expected %0d cdp %0d",
                       n, k, rx_id[n][k], rx_cdp[n][k], want_id[k], want_cdp[k]));
      end
    end
  endfunction

  // SCENARIOS
  task automatic stream();
    int sizes [19] = '{FULL, 16, FULL, 1, FULL, 3, 40, FULL, FULL, 200, FULL, 2, 5, FULL, FULL, 64, FULL, 255, FULL};
    int gap;
    int full;
    $display("stream: full and short frames back to back");
    reset_all();
    want(new_frame(1, 2, FULL), 1'b0);
    foreach (sizes[k]) begin
      want(new_frame(1 + k % 5, 2, sizes[k]), 1'b0);
      disp_list[0].push_back(want_id[k + 1]);
    end

    // a dispatch in the first cycle after reset
    early_desc[0]  <= db[want_id[0]];
    early_valid[0] <= 1'b1;
    rst            <= 1'b0;
    clocks(1);
    early_valid[0] <= 1'b0;
    if (lq_count[0] != 5'd1) begin
      fail("stream: dispatch in the first cycle after reset not taken");
    end

    raise_lane(0);
    raise_lane(1);

    // a refused open
    dest[0]     <= 3'd7;
    open_req[0] <= 1'b1;
    clocks(1);
    open_req[0] <= 1'b0;
    clocks(2);
    conn_rejected[0] <= 1'b1;
    clocks(1);
    conn_rejected[0] <= 1'b0;
    if (!rejected[0]) begin
      fail("stream: rejected not seen");
    end
    clocks(1);

    open_conn(0, 2);
    wait_retired(20000);
    check_wire(0);
    full = 0;
    for (int k = 0; k < rx_id[0].size(); k++) begin
      if (k > 0) begin
        gap = rx_start[0][k] - rx_end[0][k-1] - 1;
        if (gap != 0) begin
          fail($sformatf("stream: %0d idle cycles before frame %0d", gap, k));
        end
      end
      if (db[rx_id[0][k]].dwords_m1 == 8'(FULL - 1)) begin
        full = rx_end[0][k] - rx_start[0][k] + 1;
        if (full != 262) begin
          fail($sformatf("stream: full frame %0d took %0d cycles", k, full));
        end
      end
    end
    if (!lq_done[0] || lq_count[0] != 0) begin
      fail("stream: lane not done");
    end
    $display("stream: %0d frames back to back, full frame %0d cycles", rx_id[0].size(), full);
    close_conn(0, 1'b1);
  endtask

  task automatic nak_first();
    int f [6];
    $display("nak: first of four in flight refused, the rest acknowledged");
    reset_all();
    rst <= 1'b0;
    f[0] = new_frame(9, 1, 40);
    f[1] = new_frame(9, 1, 40);
    f[2] = new_frame(10, 1, 40);
    f[3] = new_frame(9, 1, 40);
    f[4] = new_frame(10, 1, 40);
    f[5] = new_frame(11, 1, 40);
    foreach (f[k]) begin
      disp_list[0].push_back(f[k]);
    end
    resp_auto[0] = 1'b0;
    raise_lane(0);
    open_conn(0, 1);
    wait_headers(0, 4, 2000);
    clocks(300);
    if (headers_seen[0] != 4) begin
      fail("nak: a fifth frame left with four unanswered");
    end
    respond(0, RESP_NAK, f[0]);
    // the acknowledgements of the frames behind it arrive during the resend
    wait_headers(0, 5, 2000);
    resp_auto[0] = 1'b1;
    respond(0, RESP_ACK, f[1]);
    respond(0, RESP_ACK, f[2]);
    respond(0, RESP_ACK, f[3]);
    wait_retired(5000);
    want(f[0], 1'b0);
    want(f[1], 1'b0);
    want(f[2], 1'b0);
    want(f[3], 1'b0);
    want(f[0], 1'b1);
    want(f[1], 1'b0);
    want(f[2], 1'b1);
    want(f[3], 1'b0);
    want(f[4], 1'b0);
    want(f[5], 1'b0);
    check_wire(0);
    close_conn(0, 1'b1);
  endtask

  task automatic nak_in_frame();
    int f [4];
    $display("nak: refusal arrives in the middle of the next full frame");
    reset_all();
    rst <= 1'b0;
    foreach (f[k]) begin
      f[k] = new_frame(5, 4, FULL);
      disp_list[0].push_back(f[k]);
    end
    nak_once[0]   = f[0];
    resp_delay[0] = 100;
    raise_lane(0);
    open_conn(0, 4);
    wait_retired(8000);
    want(f[0], 1'b0);
    want(f[1], 1'b0);
    want(f[0], 1'b1);
    want(f[1], 1'b0);
    want(f[2], 1'b0);
    want(f[3], 1'b0);
    check_wire(0);
    close_conn(0, 1'b1);
  endtask

  task automatic remote_close();
    int f [3];
    $display("remote close: a frame on the wire is cut off, one prefetched");
    reset_all();
    rst <= 1'b0;
    f[0] = new_frame(20, 3, FULL);
    f[1] = new_frame(20, 3, FULL);
    f[2] = new_frame(21, 3, 30);
    foreach (f[k]) begin
      disp_list[0].push_back(f[k]);
    end
    resp_delay[0] = 200;
    raise_lane(0);
    open_conn(0, 3);
    wait_headers(0, 1, 2000);
    // the second frame is wholly in the ring while the first is sent
    for (int t = 0; t < 400 && fills_done[0] < 2; t++) begin
      clocks(1);
    end
    clocks(10);
    if (fills_done[0] < 2 || rx_id[0].size() != 0) begin
      fail("remote close: second frame not prefetched during the first");
    end
    close_conn(0, 1'b0);
    if (lane_tvalid[0]) begin
      fail("remote close: frame still on the wire");
    end
    clocks(400);
    if (rx_id[0].size() != 0 || headers_seen[0] != 1) begin
      fail("remote close: a frame left without a connection");
    end
    // another initiator first: nothing leaves and the lane reports done
    open_conn(0, 5);
    clocks(300);
    if (headers_seen[0] != 1 || !lq_done[0] || !lq_wait_valid[0] || lq_wait_init[0] != 3'd3) begin
      fail("remote close: frames left on a connection to another initiator");
    end
    close_conn(0, 1'b1);
    resp_delay[0] = 12;
    open_conn(0, 3);
    wait_retired(5000);
    want(f[0], 1'b1);
    want(f[1], 1'b0);
    want(f[2], 1'b0);
    check_wire(0);
    close_conn(0, 1'b1);
  endtask

  task automatic lane_down_export();
    int mine [6];
    int theirs [8];
    int parked;
    $display("lane down: export to the partner");
    reset_all();
    rst <= 1'b0;
    foreach (mine[k]) begin
      mine[k] = new_frame(30 + k % 2, 4, 64 + 32 * k);
      disp_list[0].push_back(mine[k]);
    end
    foreach (theirs[k]) begin
      theirs[k] = new_frame(40 + k % 2, 4, 100);
      disp_list[1].push_back(theirs[k]);
    end
    resp_delay[0] = 1000;
    raise_lane(0);
    raise_lane(1);
    open_conn(1, 4);
    open_conn(0, 4);
    wait_headers(0, 4, 3000);
    clocks(30);
    if (!g_link[0].in_frame) begin
      fail("lane down: not inside a frame");
    end
    parked = int'(lq_count[0]);
    lane_up[0] <= 1'b0;
    clocks(4);
    if (lane_tvalid[0]) begin
      fail("lane down: lane still sending");
    end
    wait_retired(10000);
    if (xfer_log[0].size() != parked) begin
      fail($sformatf("lane down: %0d transfers for %0d frames", xfer_log[0].size(), parked));
    end
    for (int k = 0; k < xfer_log[0].size(); k++) begin
      if (xfer_log[0][k] != int'(db[mine[6 - parked + k]].tag)) begin
        fail("lane down: transfer order");
      end
    end
    close_conn(1, 1'b1);
  endtask

  task automatic both_down();
    int f [6];
    $display("both down: frames parked, then the partner comes up");
    reset_all();
    rst <= 1'b0;
    foreach (f[k]) begin
      f[k] = new_frame(50 + k % 3, 6, 120);
      disp_list[0].push_back(f[k]);
    end
    resp_delay[0] = 1000;
    raise_lane(0);
    open_conn(0, 6);
    wait_headers(0, 3, 3000);
    clocks(20);
    lane_up[0] <= 1'b0;
    clocks(300);
    if (lq_count[0] != 5'd6 || xfer_log[0].size() != 0 || lq_count[1] != 0) begin
      fail("both down: frames not parked");
    end
    raise_lane(1);
    clocks(40);
    if (lq_count[0] != 0 || xfer_log[0].size() != 6) begin
      fail("both down: frames not moved");
    end
    if (!lq_wait_valid[1] || lq_wait_init[1] != 3'd6) begin
      fail("both down: partner does not ask for the initiator");
    end
    open_conn(1, 6);
    wait_retired(10000);
    close_conn(1, 1'b1);
  endtask

  task automatic abort_parked();
    int f [5];
    int tags [5] = '{60, 61, 60, 60, 61};
    $display("abort: parked frames of one tag dropped");
    reset_all();
    rst <= 1'b0;
    foreach (tags[k]) begin
      f[k] = new_frame(tags[k], 2, 50);
      disp_list[0].push_back(f[k]);
      drop_ok[f[k]] = tags[k] == 60;
    end
    resp_auto[0] = 1'b0;
    raise_lane(0);
    open_conn(0, 2);
    wait_headers(0, 2, 3000);
    clocks(10);
    lane_up[0] <= 1'b0;
    clocks(20);
    abort_tag   <= 6'd60;
    abort_valid <= 1'b1;
    clocks(1);
    abort_valid <= 1'b0;
    clocks(40);
    for (int k = 0; k < 5; k++) begin
      if ((ret_seen[f[k]] == 1) != (tags[k] == 60)) begin
        fail($sformatf("abort: frame %0d retired %0d times", f[k], ret_seen[f[k]]));
      end
    end
    if (lq_count[0] != 5'd2 || lq_wait_init[0] != 3'd2) begin
      fail("abort: wrong frames left");
    end
    // the lane returns and sends what is left
    resp_auto[0] = 1'b1;
    raise_lane(0);
    open_conn(0, 2);
    wait_retired(5000);
    want(f[0], 1'b0);
    want(f[1], 1'b1);
    want(f[4], 1'b0);
    check_wire(0);
    close_conn(0, 1'b1);
  endtask

  task automatic abort_export();
    int f [6];
    int tags [6] = '{62, 63, 62, 63, 62, 63};
    bit seen;
    $display("abort during export");
    reset_all();
    rst <= 1'b0;
    foreach (tags[k]) begin
      f[k] = new_frame(tags[k], 5, 30);
      disp_list[0].push_back(f[k]);
      drop_ok[f[k]] = tags[k] == 62;
    end
    resp_auto[0] = 1'b0;
    raise_lane(0);
    open_conn(0, 5);
    wait_headers(0, 2, 3000);
    clocks(10);
    lane_up[0] <= 1'b0;
    clocks(20);
    lane_up[1] <= 1'b1;
    seen = 1'b0;
    for (int t = 0; t < 50 && !seen; t++) begin
      clocks(1);
      seen = xfer_valid[0];
    end
    abort_tag   <= 6'd62;
    abort_valid <= 1'b1;
    clocks(1);
    abort_valid <= 1'b0;
    clocks(60);
    if (!seen || lq_count[0] != 0 || xfer_log[0].size() < 2 || xfer_log[0].size() > 4) begin
      fail($sformatf("abort during export: %0d moved, %0d left", xfer_log[0].size(), lq_count[0]));
    end
    open_conn(1, 5);
    wait_retired(5000);
    for (int k = 0; k < 6; k++) begin
      if (tags[k] == 63 && tx_count[f[k]] == 0) begin
        fail("abort during export: a frame of the other tag was lost");
      end
    end
    close_conn(1, 1'b1);
  endtask

  task automatic lane_flap();
    int f [8];
    bit seen;
    $display("lane fails while prefetching, returns during its export");
    reset_all();
    rst <= 1'b0;
    raise_lane(0);
    foreach (f[k]) begin
      f[k] = new_frame(12 + k % 2, 3, 20);
      dispatch_now(0, f[k]);
      want(f[k], 1'b0);
    end
    for (int t = 0; t < 300 && fills_done[0] < 8; t++) begin
      clocks(1);
    end
    clocks(10);
    if (fills_done[0] != 8) begin
      fail("lane flap: frames not prefetched without a connection");
    end
    lane_up[0] <= 1'b0;
    clocks(10);
    raise_lane(1);
    seen = 1'b0;
    for (int t = 0; t < 20 && !seen; t++) begin
      clocks(1);
      seen = xfer_valid[0];
    end
    lane_up[0] <= 1'b1;
    clocks(3);
    if (lane_ok[0] && lq_count[0] != 0) begin
      fail("lane flap: lane ok with frames still to move");
    end
    clocks(20);
    if (!lane_ok[0] || xfer_log[0].size() != 8 || lq_count[1] != 5'd8) begin
      fail($sformatf("lane flap: %0d of 8 frames moved", xfer_log[0].size()));
    end
    open_conn(1, 3);
    wait_retired(5000);
    check_wire(1);
    close_conn(1, 1'b1);
  endtask

  task automatic lane_blip(input int n);
    int f [6];
    int late;
    int parked;
    int m;
    m = 1 - n;
    $display("lane %0d low for one cycle in mid-frame, frames unanswered", n);
    reset_all();
    rst <= 1'b0;
    foreach (f[k]) begin
      f[k] = new_frame(14 + k % 2, 2, 128 + 16 * k);
      disp_list[n].push_back(f[k]);
    end
    resp_delay[n] = 1000;
    raise_lane(0);
    raise_lane(1);
    open_conn(n, 2);
    wait_headers(n, 3, 3000);
    clocks(40);
    if (!(n == 0 ? g_link[0].in_frame : g_link[1].in_frame)) begin
      fail("lane blip: not inside a frame");
    end
    // The scheduler drops the connection when lane_ok falls. A frame of the
    // last tag was committed just before and reaches the queue only after
    // the parked frames have moved; it must follow them.
    parked = int'(lq_count[n]);
    late   = new_frame(14 + 5 % 2, 2, 64);
    commit_hold[n] <= 1'b1;
    lane_up[n] <= 1'b0;
    clocks(1);
    lane_up[n] <= 1'b1;
    conn_want[n] = 1'b0;
    clocks(2);
    if (lane_tvalid[n] || lane_ok[n]) begin
      fail("lane blip: lane still sending or ok");
    end
    clocks(parked + 10);
    if (lane_ok[n]) begin
      fail("lane blip: lane ok with a committed frame still to come");
    end
    dispatch_now(n, late);
    commit_hold[n] <= 1'b0;
    clocks(40);
    if (xfer_log[n].size() != parked + 1 || lq_count[n] != 0 || int'(lq_count[m]) != parked + 1) begin
      fail($sformatf("lane blip: %0d of %0d frames moved, %0d left", xfer_log[n].size(), parked + 1, lq_count[n]));
    end
    for (int k = 0; k < xfer_log[n].size(); k++) begin
      if (xfer_log[n][k] != int'(db[k < parked ? f[6 - parked + k] : late].tag)) begin
        fail("lane blip: transfer order");
      end
    end
    if (!lane_ok[n]) begin
      fail("lane blip: lane not back after its move");
    end
    if (!lq_wait_valid[m] || lq_wait_init[m] != 3'd2) begin
      fail("lane blip: partner does not ask for the initiator");
    end
    open_conn(m, 2);
    wait_retired(10000);
    close_conn(m, 1'b1);
  endtask

  task automatic abort_pair_down();
    int f [6];
    int tags [6] = '{24, 25, 24, 25, 24, 25};
    $display("abort: both lanes down one after the other, frames parked on the second");
    reset_all();
    rst <= 1'b0;
    foreach (tags[k]) begin
      f[k] = new_frame(tags[k], 3, 60);
      disp_list[0].push_back(f[k]);
      drop_ok[f[k]] = tags[k] == 24;
    end
    resp_auto[0] = 1'b0;
    raise_lane(0);
    raise_lane(1);
    open_conn(0, 3);
    wait_headers(0, 2, 3000);
    clocks(10);
    lane_up[0] <= 1'b0;
    conn_want[0] = 1'b0;
    clocks(20);
    lane_up[1] <= 1'b0;
    clocks(20);
    if (lq_count[0] != 0 || lq_count[1] != 5'd6) begin
      fail($sformatf("abort pair: %0d and %0d frames on the lanes", lq_count[0], lq_count[1]));
    end
    abort_tag   <= 6'd24;
    abort_valid <= 1'b1;
    clocks(1);
    abort_valid <= 1'b0;
    clocks(40);
    for (int k = 0; k < 6; k++) begin
      if ((ret_seen[f[k]] == 1) != (tags[k] == 24)) begin
        fail($sformatf("abort pair: frame %0d retired %0d times", f[k], ret_seen[f[k]]));
      end
    end
    resp_auto[0] = 1'b1;
    resp_auto[1] = 1'b1;
    raise_lane(1);
    raise_lane(0);
    open_conn(1, 3);
    wait_retired(5000);
    want(f[1], 1'b1);
    want(f[3], 1'b0);
    want(f[5], 1'b0);
    check_wire(1);
    close_conn(1, 1'b1);
  endtask

  task automatic abort_import();
    int own [7];
    int other [2];
    $display("import waits for an abort pass");
    reset_all();
    rst <= 1'b0;
    clocks(1);
    foreach (own[k]) begin
      own[k] = new_frame(k < 5 ? 30 : 31, 1, 10);
      drop_ok[own[k]] = k < 5;
      dispatch_now(0, own[k]);
    end
    foreach (other[k]) begin
      other[k] = new_frame(40, 1, 10);
      dispatch_now(1, other[k]);
    end
    // the retire queue fills and holds the pass at the fifth frame
    ret_hold    = 1'b1;
    abort_tag   <= 6'd30;
    abort_valid <= 1'b1;
    clocks(1);
    abort_valid <= 1'b0;
    clocks(20);
    raise_lane(0);
    clocks(20);
    ret_hold = 1'b0;
    clocks(40);
    if (lq_count[0] != 5'd4 || lq_count[1] != 0) begin
      fail("abort and import: wrong frames left");
    end
    open_conn(0, 1);
    wait_retired(5000);
    want(own[5], 1'b0);
    want(own[6], 1'b0);
    want(other[0], 1'b0);
    want(other[1], 1'b0);
    check_wire(0);
    close_conn(0, 1'b1);
  endtask

  task automatic backpressure();
    int ids [16];
    $display("backpressure: random tready, fill losses and retire grants");
    reset_all();
    rst <= 1'b0;
    fill_stall    = 30;
    ret_random    = 1;
    resp_delay[0] = 30;
    foreach (ids[k]) begin
      ids[k] = new_frame(k % 4, 0, (k % 3 == 0) ? FULL : 1 + (k * 37) % 200);
      disp_list[0].push_back(ids[k]);
      want(ids[k], 1'b0);
    end
    // tvalid rises while tready is low
    ready_random = 100;
    raise_lane(0);
    open_conn(0, 0);
    for (int t = 0; t < 1000 && !lane_tvalid[0]; t++) begin
      clocks(1);
    end
    if (!lane_tvalid[0] || lane_tready[0]) begin
      fail("backpressure: tvalid waits for tready");
    end
    ready_random = 45;
    wait_retired(40000);
    check_wire(0);

    // reset in mid-traffic: the lane is idle after it and waits for up low
    for (int k = 0; k < 4; k++) begin
      disp_list[0].push_back(new_frame(7, 0, FULL));
    end
    wait_headers(0, 18, 3000);
    clocks(50);
    rst <= 1'b1;
    clocks(2);
    if (lane_tvalid[0] || fill_valid[0] || lq_count[0] != 0) begin
      fail("reset in traffic: lane still active");
    end
    clocks(8);
    rst <= 1'b0;
    clocks(5);
    if (lane_ok[0] || lane_tvalid[0] || lq_count[0] != 0 || ret_valid[0]) begin
      fail("after reset: lane not idle");
    end
  endtask

  // RUN
  initial begin
    stream();
    nak_first();
    nak_in_frame();
    remote_close();
    lane_down_export();
    both_down();
    abort_parked();
    abort_export();
    lane_flap();
    lane_blip(0);
    lane_blip(1);
    abort_pair_down();
    abort_import();
    backpressure();
    g_lock[0].u_lockstep.report();
    g_lock[1].u_lockstep.report();
    errors += g_lock[0].mismatches + g_lock[1].mismatches;
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish(0);
  end

  initial begin
    #(2 * WATCHDOG);
    $display("watchdog expired at cycle %0d", cycle);
    $display("UNIT FAIL");
    $finish(0);
  end

endmodule
