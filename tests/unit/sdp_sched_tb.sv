// Unit testbench of the tag scheduler with simple line manager, builder and port models.
`timescale 1ns / 1ps

module sdp_sched_tb;
  import sdp_pkg::*;

  localparam int NUM_LINES  = 96;
  localparam int SEND_TIME  = 24;   // cycles a model lane takes per frame
  localparam int REPLY_TIME = 4;    // port layer answer delay

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // DUT PORTS
  logic [16:0]                    cfg_quantum = 17'd4096;
  logic [23:0]                    cfg_max_burst = '0;
  logic [23:0]                    cfg_connect_limit = '0;
  logic [1:0]                     cfg_lane_map = '0;
  logic                           ev_valid = 1'b0;
  logic                           ev_ready;
  ing_event_t                     ev = '0;
  logic                           tag_end_valid;
  logic [5:0]                     tag_end_tag;
  logic [3:0]                     app_pending = '0;
  logic [3:0][5:0]                app_pending_tag = '0;
  logic                           pop_valid;
  logic [5:0]                     pop_tag;
  logic [LINE_BITS-1:0]           pop_line = '0;
  logic                           flush_valid;
  logic                           flush_ready = 1'b1;
  logic [5:0]                     flush_tag;
  logic                           flush_done;
  logic                           rel_valid;
  logic                           rel_ready = 1'b1;
  logic [5:0]                     rel_tag;
  logic [2:0]                     rel_count;
  logic [3:0][LINE_BITS-1:0]      rel_lines;
  logic                           rel_done;
  frame_desc_t                    disp_desc;
  logic [3:0]                     disp_valid;
  logic [3:0]                     disp_ready = '1;
  logic [3:0]                     lane_ok = '0;
  logic [3:0][4:0]                lq_count = '0;
  logic [3:0]                     lq_wait_valid = '0;
  logic [3:0][2:0]                lq_wait_init = '0;
  logic [3:0][7:0]                lq_inits = '0;
  logic [3:0]                     lq_filled = '1;  // the model lanes have no ring to fill
  logic [3:0]                     lq_shut = '0;
  logic [3:0]                     lq_done = '1;
  logic [3:0]                     disp_pending;
  logic [3:0]                     lead_ok = '0;
  logic [3:0]                     conn_opened = '0;
  logic [3:0]                     conn_rejected = '0;
  logic [3:0]                     conn_closed = '0;
  logic [3:0]                     conn_open_req;
  logic [3:0]                     conn_close_req;
  logic [3:0][2:0]                conn_dest;
  logic [3:0]                     conn_active;
  logic [3:0][2:0]                conn_init;
  logic [3:0]                     conn_busy;
  logic [3:0]                     ret_valid = '0;
  logic [3:0]                     ret_ready;
  logic [3:0][5:0]                ret_tag = '0;
  logic [3:0][2:0]                ret_count = '0;
  logic [3:0][3:0][LINE_BITS-1:0] ret_lines = '0;
  logic [3:0]                     xfer_valid = '0;
  logic [3:0][5:0]                xfer_tag = '0;
  logic                           abort_valid;
  logic [5:0]                     abort_tag;

  sdp_sched dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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
    .conn_init         (conn_init),
    .conn_busy         (conn_busy),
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

  // SCOREBOARD STATE
  typedef struct packed {
    logic [2:0]                num_lines;
    logic [3:0][LINE_BITS-1:0] lines;
    logic [10:0]               bytes;
  } staged_frame_t;

  // A frame on its way to the chain
  typedef struct packed {
    logic [5:0]    tag;
    staged_frame_t frame;
    logic [31:0]   last;     // least span when staged, last cycle shown once offered
  } append_t;

  int            errors = 0;
  longint        cycle = 0;
  int            free_lines [$];
  int            chain [64][$];
  staged_frame_t expect_frames [64][$];
  logic [31:0]   next_offset [64];
  logic [2:0]    tag_initiator [64];
  logic          tag_port [64];
  logic [31:0]   tag_label [64];
  int            done_count [64];
  int            end_count [64];
  int            abort_count [64];
  ing_event_t    event_queue [$];
  int            dispatch_log_tag [$];
  int            dispatch_log_lane [$];
  int            forwards = 0;
  int            flush_timer = 0;
  int            flush_extra = 0;
  int            flush_held = 0;
  logic          flush_ending = 1'b0;

  // lane model
  frame_desc_t   lane_queue [4][$];
  frame_desc_t   ret_queue [4][$];
  int            send_timer [4];
  logic [3:0]    ack_hold = '0;
  logic [3:0]    ret_hold = '0;
  int            frames_in_conn [4];
  int            max_frames_in_conn [4];

  // port layer model
  int            open_timer [4];
  int            close_timer [4];
  int            reject_budget [4];
  logic [3:0]    remote_close = '0;
  logic [3:0]    answer_by_hand = '0;  // the stimulus drives conn_opened and conn_rejected
  int            close_count [4];
  int            open_log_dest [$];
  int            open_log_lane [$];
  longint        open_log_cycle [$];
  longint        reject_cycle [4];

  // saturated initiators of the starvation test
  logic          starve_fill = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // INGRESS MODEL
  // A frame's tag is shown in app_pending from the cycle its EV_FRAME is
  // first offered, for 0 to 6 cycles, oldest first and at most four frames,
  // and each frame stays at least a cycle longer than the one before it, as
  // the ingress appends one line a cycle. The frame's lines reach the chain
  // in the cycle after it was last shown. A frame event waits while four
  // frames are shown.
  append_t    frame_lines [$];      // lines of the frame events, in their order
  append_t    shown [$];
  append_t    arrivals [$];         // lines due in the chain at the end of cycle `last`
  bit         offered = 0;          // the head event has been offered
  int         abort_targets [$];    // tags to abort when the scheduler picks them
  int         open_targets [$];     // free tags to open when the scheduler picks a tag

  // The ingress drops DATA of a tag behind its TAG_ABORT, so an abort put
  // ahead of the queue drops the tag's frames queued behind it, none offered.
  task automatic drop_frames(input logic [5:0] tag);
    int k;
    k = 0;
    for (int i = 0; i < event_queue.size(); i++) begin
      if (event_queue[i].kind == EV_FRAME) begin
        if (event_queue[i].tag == tag) begin
          for (int l = 0; l < int'(frame_lines[k].frame.num_lines); l++) begin
            free_lines.push_back(int'(frame_lines[k].frame.lines[l]));
          end
          frame_lines.delete(k);
          void'(expect_frames[tag].pop_back());
          event_queue.delete(i);
          i--;
        end else begin
          k++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    logic [3:0]      pending_next;
    logic [3:0][5:0] pending_tag_next;
    if (ev_valid && ev_ready) begin
      void'(event_queue.pop_front());
      offered = 0;
    end

    // A pick of this cycle is checked in the next, where it may go, and
    // commits in the one after, when an abort offered next is taken.
    if (!rst && !offered && dut.s_valid && dut.pick_found) begin
      ing_event_t event_word;
      event_word = '0;
      foreach (abort_targets[i]) begin
        if (abort_targets[i] == int'(dut.pick_index)) begin
          event_word.kind = EV_ABORT;
          event_word.tag  = dut.pick_index;
          drop_frames(dut.pick_index);
          event_queue.push_front(event_word);
          abort_targets.delete(i);
          break;
        end
      end
      if (event_word.kind != EV_ABORT && open_targets.size() != 0) begin
        event_word.kind      = EV_OPEN;
        event_word.tag       = 6'(open_targets.pop_front());
        event_word.initiator = 3'd2;
        event_word.length    = 24'd64;
        event_queue.push_front(event_word);
      end
    end

    while (shown.size() != 0 && longint'(shown[0].last) <= cycle) begin
      append_t done_frame;
      done_frame      = shown.pop_front();
      done_frame.last = 32'(cycle + 1);
      arrivals.push_back(done_frame);
    end
    if (event_queue.size() > 0 && !offered && event_queue[0].kind == EV_FRAME) begin
      if (shown.size() < 4) begin
        append_t entry;
        int      span;
        entry = frame_lines.pop_front();
        span  = $urandom_range(6);
        if (span < int'(entry.last)) begin
          span = int'(entry.last);
        end
        entry.last = 32'(cycle + span);
        if (shown.size() != 0 && longint'(entry.last) <= longint'(shown[shown.size() - 1].last)) begin
          entry.last = shown[shown.size() - 1].last + 32'd1;
        end
        if (longint'(entry.last) <= cycle) begin
          entry.last = 32'(cycle + 1);
          arrivals.push_back(entry);
        end else begin
          shown.push_back(entry);
        end
        offered = 1;
      end
    end else if (event_queue.size() > 0) begin
      offered = 1;
    end
    ev_valid <= offered;
    if (offered) begin
      ev <= event_queue[0];
    end
    pending_next     = '0;
    pending_tag_next = '0;
    foreach (shown[i]) begin
      pending_next[i]     = 1'b1;
      pending_tag_next[i] = shown[i].tag;
    end
    app_pending     <= pending_next;
    app_pending_tag <= pending_tag_next;
  end

  // LINE MANAGER MODEL
  // The tag end pulse is counted first, since it may come in the cycle of
  // the release that ends the tag. Lines reach the chain after the pops of
  // their cycle.
  // A commit and a rise of flush_valid must come in the cycle after one in
  // which app_pending did not show the tag. pending_before holds that cycle.
  int         chain_frames [64][$];   // lines of each frame in the chain
  int         pop_left [64];          // lines of the frame being popped still to pop
  logic [3:0] pending_before = '0;
  logic [3:0][5:0] pending_tag_before = '0;
  logic       flush_valid_before = 1'b0;
  int         first_pops = 0;
  int         pops_behind_newer = 0;   // first pops with a newer frame of the tag shown a cycle before

  function automatic bit shown_before(input logic [5:0] tag);
    for (int i = 0; i < 4; i++) begin
      if (pending_before[i] && pending_tag_before[i] == tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (pop_valid && pop_left[pop_tag] == 0) begin
        first_pops++;
        // Only a newer frame of the tag can be shown here, as the frame and
        // those before it are in the chain, so this is counted, not failed.
        if (shown_before(pop_tag)) begin
          pops_behind_newer++;
          $display("NOTE cycle %0d: first pop of a frame of tag %0d, a newer frame of the tag in app_pending a cycle before",
                   cycle, pop_tag);
        end
        if (chain_frames[pop_tag].size() == 0) begin
          fail($sformatf("pop of tag %0d with no frame in its chain", pop_tag));
        end else begin
          pop_left[pop_tag] = chain_frames[pop_tag].pop_front();
        end
      end
      if (pop_valid) begin
        pop_left[pop_tag]--;
      end
      if (dut.commit_u && shown_before(dut.commit_tag)) begin
        fail($sformatf("commit of tag %0d with the tag in app_pending a cycle before", dut.commit_tag));
      end
      if (flush_valid && !flush_valid_before && shown_before(flush_tag)) begin
        fail($sformatf("flush of tag %0d with the tag in app_pending a cycle before", flush_tag));
      end
      if (tag_end_valid) begin
        end_count[tag_end_tag]++;
        if (end_count[tag_end_tag] > 1) begin
          fail($sformatf("second tag end of tag %0d", tag_end_tag));
        end
      end
      if (pop_valid) begin
        if (chain[pop_tag].size() == 0) begin
          fail($sformatf("pop of empty chain of tag %0d", pop_tag));
        end else begin
          pop_line <= LINE_BITS'(chain[pop_tag].pop_front());
        end
      end
      // the flush walks the chain for a while, and its lines come back at the end
      if (flush_valid && flush_ready) begin
        flush_ready  <= 1'b0;
        flush_timer  = flush_extra + 2 * chain[flush_tag].size() + 3;
        flush_held   = int'(flush_tag);
        flush_ending = flush_done;
        if (flush_done && end_count[flush_tag] != 1) begin
          fail($sformatf("flush ends tag %0d before its tag end pulse", flush_tag));
        end
      end else if (flush_timer > 0) begin
        flush_timer--;
        if (flush_timer == 0) begin
          if (done_count[flush_held] != 0) begin
            fail($sformatf("flushed lines of tag %0d returned after its end", flush_held));
          end
          while (chain[flush_held].size() > 0) begin
            free_lines.push_back(chain[flush_held].pop_front());
          end
          chain_frames[flush_held].delete();
          expect_frames[flush_held].delete();
          if (flush_ending) begin
            done_count[flush_held]++;
          end
          flush_ready <= 1'b1;
        end
      end
      if (rel_valid && rel_ready) begin
        if (done_count[rel_tag] != 0) begin
          fail($sformatf("lines of tag %0d returned after its end", rel_tag));
        end
        if (rel_done && flush_timer > 0 && flush_held == int'(rel_tag)) begin
          fail($sformatf("tag %0d ended while its flush still runs", rel_tag));
        end
        for (int i = 0; i < int'(rel_count); i++) begin
          free_lines.push_back(int'(rel_lines[i]));
        end
        if (rel_done) begin
          done_count[rel_tag]++;
          if (end_count[rel_tag] != 1) begin
            fail($sformatf("release ends tag %0d without one tag end pulse", rel_tag));
          end
        end
      end
      if (abort_valid) begin
        abort_count[abort_tag]++;
      end
      for (int i = 0; i < arrivals.size(); i++) begin
        if (longint'(arrivals[i].last) <= cycle) begin
          for (int l = 0; l < int'(arrivals[i].frame.num_lines); l++) begin
            chain[arrivals[i].tag].push_back(int'(arrivals[i].frame.lines[l]));
          end
          chain_frames[arrivals[i].tag].push_back(int'(arrivals[i].frame.num_lines));
          arrivals.delete(i);
          i--;
        end
      end
    end
    pending_before     <= app_pending;
    pending_tag_before <= app_pending_tag;
    flush_valid_before <= flush_valid;
  end

  // FRAME BUILDER AND PORT LAYER MODELS
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst) begin
        // dispatch
        if (disp_valid[k] && disp_ready[k]) begin
          check_dispatch(k, disp_desc);
          lane_queue[k].push_back(disp_desc);
          dispatch_log_tag.push_back(int'(disp_desc.tag));
          dispatch_log_lane.push_back(k);
          frames_in_conn[k]++;
          if (frames_in_conn[k] > max_frames_in_conn[k]) begin
            max_frames_in_conn[k] = frames_in_conn[k];
          end
        end

        // send and acknowledge the head frame of the connected initiator
        if (!conn_active[k] || !lane_ok[k]) begin
          send_timer[k] = 0;
        end else if (lane_queue[k].size() > 0 && lane_queue[k][0].initiator == conn_init[k] && !ack_hold[k]) begin
          send_timer[k]++;
          if (send_timer[k] == SEND_TIME) begin
            send_timer[k] = 0;
            ret_queue[k].push_back(lane_queue[k].pop_front());
          end
        end

        // retire
        if (ret_valid[k] && ret_ready[k]) begin
          void'(ret_queue[k].pop_front());
        end
      end

      lq_count[k]      <= 5'(lane_queue[k].size());
      lq_wait_valid[k] <= lane_queue[k].size() > 0;
      lq_wait_init[k]  <= lane_queue[k].size() > 0 ? lane_queue[k][0].initiator : 3'd0;
      lq_inits[k]      <= lane_inits(k);
      lq_done[k]       <= lane_done(k);
      lead_ok[k]       <= lane_lead(k) >= FILL_LEAD + 3;
      ret_valid[k]     <= ret_queue[k].size() > 0 && !ret_hold[k];
      if (ret_queue[k].size() > 0) begin
        ret_tag[k]   <= ret_queue[k][0].tag;
        ret_count[k] <= ret_queue[k][0].num_lines;
        ret_lines[k] <= ret_queue[k][0].lines;
      end

      // port layer
      if (!answer_by_hand[k]) begin
        conn_opened[k]   <= 1'b0;
        conn_rejected[k] <= 1'b0;
      end
      conn_closed[k] <= 1'b0;
      if (!rst) begin
        if (conn_open_req[k]) begin
          open_timer[k] = answer_by_hand[k] ? 0 : REPLY_TIME;
          frames_in_conn[k] = 0;
          open_log_dest.push_back(int'(conn_dest[k]));
          open_log_lane.push_back(k);
          open_log_cycle.push_back(cycle);
        end else if (open_timer[k] > 0) begin
          open_timer[k]--;
          if (open_timer[k] == 0) begin
            if (reject_budget[k] > 0) begin
              reject_budget[k]--;
              conn_rejected[k] <= 1'b1;
              reject_cycle[k] = cycle;
            end else begin
              conn_opened[k] <= lane_ok[k];
            end
          end
        end
        if (conn_close_req[k]) begin
          close_timer[k] = REPLY_TIME;
          close_count[k]++;
        end else if (close_timer[k] > 0) begin
          close_timer[k]--;
          if (close_timer[k] == 0) begin
            conn_closed[k] <= 1'b1;
          end
        end
        if (remote_close[k]) begin
          remote_close[k] = 1'b0;
          conn_closed[k] <= 1'b1;
        end
      end
    end
  end

  // CONNECTION MODEL
  // Each lane's connection as the pins show it, against conn_busy and
  // conn_active. A lane that is down ends its connection at once, and an
  // answer counts only while the lane waits for it.
  typedef enum {LINK_IDLE, LINK_OPENING, LINK_OPEN, LINK_CLOSING} link_t;

  link_t      link [4];
  logic [3:0] lane_ok_d = '0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      link_t now;
      now = link[k];
      if (rst) begin
        now = LINK_IDLE;
      end else begin
        if (conn_open_req[k]) begin
          if (now != LINK_IDLE || !lane_ok_d[k]) begin
            fail($sformatf("lane %0d opens with its connection %s, lane_ok %0b a cycle before", k, now.name(),
                           lane_ok_d[k]));
          end
          now = LINK_OPENING;
        end
        if (conn_close_req[k]) begin
          if (now != LINK_OPEN) begin
            fail($sformatf("lane %0d closes with its connection %s", k, now.name()));
          end
          now = LINK_CLOSING;
        end
        if (conn_busy[k] != (now != LINK_IDLE) || conn_active[k] != (now == LINK_OPEN || now == LINK_CLOSING)) begin
          fail($sformatf("lane %0d: conn_busy %0b, conn_active %0b with its connection %s", k, conn_busy[k],
                         conn_active[k], now.name()));
        end
        case (now)
          LINK_OPENING: begin
            if (!lane_ok[k] || (!conn_opened[k] && conn_rejected[k])) begin
              now = LINK_IDLE;
            end else if (conn_opened[k]) begin
              now = LINK_OPEN;
            end
          end
          LINK_OPEN, LINK_CLOSING: begin
            if (!lane_ok[k] || conn_closed[k]) begin
              now = LINK_IDLE;
            end
          end
          default: ;
        endcase
      end
      link[k]      = now;
      lane_ok_d[k] = lane_ok[k] && !rst;
    end
  end

  // Dwords the model lane still has to send, the head frame in proportion
  // to its send time.
  function automatic int lane_lead(input int k);
    int dwords;
    dwords = 0;
    foreach (lane_queue[k][i]) begin
      dwords += int'(lane_queue[k][i].dwords_m1) + 7;
    end
    if (lane_queue[k].size() > 0) begin
      dwords -= (int'(lane_queue[k][0].dwords_m1) + 7) * send_timer[k] / SEND_TIME;
    end
    return dwords;
  endfunction

  // Initiators of the frames the model lane holds, one bit each
  function automatic logic [7:0] lane_inits(input int k);
    logic [7:0] inits;
    inits = '0;
    foreach (lane_queue[k][i]) begin
      inits[lane_queue[k][i].initiator] = 1'b1;
    end
    return inits;
  endfunction

  function automatic logic lane_done(input int k);
    for (int i = 0; i < lane_queue[k].size(); i++) begin
      if (lane_queue[k][i].initiator == conn_init[k]) begin
        return 1'b0;
      end
    end
    return ret_queue[k].size() == 0;
  endfunction

  task automatic check_dispatch(input int k, input frame_desc_t desc);
    staged_frame_t frame;
    if (!conn_active[k] || conn_init[k] != desc.initiator) begin
      fail($sformatf("tag %0d dispatched to lane %0d outside a connection to its initiator", desc.tag, k));
    end
    if (tag_port[desc.tag] != port_of(2'(k), cfg_lane_map)) begin
      fail($sformatf("tag %0d of port %0d dispatched to lane %0d", desc.tag, tag_port[desc.tag], k));
    end
    if (expect_frames[desc.tag].size() == 0) begin
      fail($sformatf("tag %0d dispatched with no frame staged", desc.tag));
      return;
    end
    frame = expect_frames[desc.tag].pop_front();
    if (desc.offset != next_offset[desc.tag]) begin
      fail($sformatf("tag %0d offset %h, expected %h", desc.tag, desc.offset, next_offset[desc.tag]));
    end
    next_offset[desc.tag] = next_offset[desc.tag] + 32'(frame.bytes);
    if (desc.dwords_m1 != 8'(int'(frame.bytes) / 4 - 1)) begin
      fail($sformatf("tag %0d dwords_m1 %0d for %0d bytes", desc.tag, desc.dwords_m1, frame.bytes));
    end
    if (desc.num_lines != frame.num_lines) begin
      fail($sformatf("tag %0d num_lines %0d, expected %0d", desc.tag, desc.num_lines, frame.num_lines));
    end
    for (int i = 0; i < int'(frame.num_lines); i++) begin
      if (desc.lines[i] != frame.lines[i]) begin
        fail($sformatf("tag %0d line %0d is %0d, expected %0d", desc.tag, i, desc.lines[i], frame.lines[i]));
      end
    end
    if (desc.initiator != tag_initiator[desc.tag] || {desc.ssp_tag, desc.tptt} != tag_label[desc.tag] || desc.cdp) begin
      fail($sformatf("tag %0d header fields wrong", desc.tag));
    end
  endtask

  // forwarding seen by the write-back pipeline
  always @(posedge clk) begin
    if (!rst && dut.commit_u && dut.commit_fwd) begin
      forwards++;
    end
  end

  // EVENT TIMING
  // Every event is taken in the cycle after the scheduler queued it. Commits
  // and flushes held back by app_pending are counted, to show the windows
  // reach them.
  longint queued_at [$];
  int     commits_held = 0;
  int     flushes_held = 0;

  always @(posedge clk) begin
    if (rst) begin
      queued_at.delete();
    end else begin
      if (dut.ev_take) begin
        if (queued_at.size() == 0) begin
          fail("event taken with none queued");
        end else if (queued_at.pop_front() != cycle - 1) begin
          fail($sformatf("event of kind %0d tag %0d taken more than a cycle after it was queued", dut.ev_head.kind,
                         dut.ev_head.tag));
        end
      end
      if (ev_valid && ev_ready) begin
        queued_at.push_back(cycle);
      end
      if (dut.c_valid && dut.c_appending) begin
        commits_held++;
      end
      if (dut.flush_state == dut.FLUSH_WAIT && dut.flush_appending) begin
        flushes_held++;
      end
    end
  end

  // Tags 30 to 34 keep two frames staged while the fill is on.
  always @(posedge clk) begin
    if (starve_fill) begin
      for (int i = 0; i < 5; i++) begin
        if (expect_frames[30 + i].size() < 2) begin
          stage_frame(30 + i, 1024, 1'b0);
        end
      end
    end
  end

  // STIMULUS
  task automatic open_tag(input int tag, input int initiator, input int length, input logic [31:0] offset,
                          input logic [31:0] label, input bit port = 1'b0);
    ing_event_t event_word;
    event_word           = '0;
    event_word.kind      = EV_OPEN;
    event_word.tag       = 6'(tag);
    event_word.initiator = 3'(initiator);
    event_word.port      = port;
    event_word.length    = 24'(length);
    event_word.offset    = offset;
    event_word.ssp_tag   = label[31:16];
    event_word.tptt      = label[15:0];
    event_queue.push_back(event_word);
    next_offset[tag]   = offset;
    tag_initiator[tag] = 3'(initiator);
    tag_port[tag]      = port;
    tag_label[tag]     = label;
    done_count[tag]    = 0;
    end_count[tag]     = 0;
    abort_count[tag]   = 0;
  endtask

  task automatic stage_frame(input int tag, input int bytes, input logic final_frame, input int least_span = 0);
    ing_event_t    event_word;
    staged_frame_t frame;
    frame           = '0;
    frame.bytes     = 11'(bytes);
    frame.num_lines = 3'((bytes + 255) / 256);
    for (int i = 0; i < int'(frame.num_lines); i++) begin
      int line;
      line = free_lines.pop_front();
      frame.lines[i] = LINE_BITS'(line);
    end
    frame_lines.push_back('{tag: 6'(tag), frame: frame, last: 32'(least_span)});
    expect_frames[tag].push_back(frame);
    event_word             = '0;
    event_word.kind        = EV_FRAME;
    event_word.tag         = 6'(tag);
    event_word.bytes       = 11'(bytes);
    event_word.final_frame = final_frame;
    event_queue.push_back(event_word);
  endtask

  task automatic abort(input int tag);
    ing_event_t event_word;
    event_word      = '0;
    event_word.kind = EV_ABORT;
    event_word.tag  = 6'(tag);
    event_queue.push_back(event_word);
  endtask

  task automatic settle(input int tag, input int limit);
    int waited;
    waited = 0;
    while (done_count[tag] == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_count[tag] == 0) begin
      fail($sformatf("tag %0d never ended", tag));
    end
  endtask

  task automatic wait_closed(input int k, input int limit);
    int waited;
    waited = 0;
    while (conn_active[k] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_dispatched(input int count, input int limit);
    int waited;
    waited = 0;
    while (dispatch_log_tag.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (dispatch_log_tag.size() < count) begin
      fail($sformatf("only %0d of %0d frames dispatched", dispatch_log_tag.size(), count));
    end
  endtask

  // EVENTS ONE A CYCLE
  // Four tags of initiator 1 stream their frames while free tags of the same
  // initiator open among them, each with one short final frame, so opens meet
  // commits and their write-backs. Free tags of initiator 2 are opened when a
  // tag is picked, so that the open is taken with its commit, and aborted at
  // the end. Some tags picked for a check are aborted so that the abort is
  // taken in the cycle of the commit. ev_ready must stay high.
  int  abort_hits = 0;
  int  open_hits = 0;
  int  held_hits = 0;
  bit  stream_check = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (stream_check && !ev_ready) begin
        fail("ev_ready low in the event stream");
      end
      if (dut.do_abort && dut.commit_u && dut.commit_tag == dut.ev_head.tag) begin
        abort_hits++;
      end
      if (dut.do_open && dut.commit_u) begin
        open_hits++;
      end
      if (dut.wb_held) begin
        held_hits++;
      end
    end
  end

  task automatic test_event_stream();
    int hits_before;
    int opens_before;
    int held_before;
    $display("test event stream");
    lane_ok <= 4'b0001;
    hits_before  = abort_hits;
    opens_before = open_hits;
    held_before  = held_hits;
    for (int t = 45; t < 49; t++) begin
      open_tag(t, 1, 4096, 32'h0, {16'h002D, 16'(t)});
    end
    for (int t = 45; t < 49; t++) begin
      stage_frame(t, 1024, 1'b0);
    end

    // aborts right behind a frame whose line is still to append
    for (int t = 61; t < 64; t++) begin
      open_tag(t, 1, 128, 32'h0, {16'h003D, 16'(t)});
      stage_frame(t, 128, 1'b1, 4);
      abort(t);
    end

    // opens of free tags while the frames of 45 to 48 commit
    for (int n = 0; n < 12; n++) begin
      open_tag(49 + n, 1, 64, 32'h0, {16'h0031, 16'(n)});
      stage_frame(45 + n % 4, 1024, n >= 8);
      stage_frame(49 + n, 64, 1'b1);
    end
    // opens of tags of initiator 2 that get no frames and are aborted later
    abort_targets = '{46, 47, 48};
    open_targets  = '{40, 41, 42, 43, 44};
    foreach (open_targets[i]) begin
      done_count[open_targets[i]] = 0;
      end_count[open_targets[i]]  = 0;
      abort_count[open_targets[i]] = 0;
    end
    stream_check = 1'b1;
    while (event_queue.size() != 0 || ev_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    stream_check = 1'b0;
    for (int t = 40; t < 45; t++) begin
      abort(t);
    end
    for (int t = 40; t < 64; t++) begin
      settle(t, 6000);
    end
    $display("event stream: %0d aborts and %0d opens taken with a commit, %0d write-backs held by an open",
             abort_hits - hits_before, open_hits - opens_before, held_hits - held_before);
    if (abort_hits == hits_before) fail("no abort taken in the cycle of its tag's commit, case not reached");
    if (open_hits == opens_before) fail("no open taken in the cycle of a commit, case not reached");
    if (held_hits == held_before) fail("no write-back held by an open, case not reached");
    abort_targets.delete();
    wait_closed(0, 500);
  endtask

  // OPEN OUT WHEN THE LANE FALLS
  // Lane 0 opens for a tag of two frames, and lane_ok falls before any answer.
  // An answer then comes `delay` cycles after lane_ok falls, or none. The
  // lane must drop the request without a close, take no answer, send
  // nothing while down, and open anew as soon as it returns, with no
  // back-off, then send the tag in the new connection.
  localparam int ANSWER_NONE     = 0;
  localparam int ANSWER_OPENED   = 1;
  localparam int ANSWER_REJECTED = 2;

  task automatic test_open_at_drop(input int answer, input int delay, input int tag, input int initiator);
    string  what;
    int     opens;
    int     base;
    int     closes;
    int     waited;
    longint back_at;
    what = $sformatf("lane 0 down with its open out, %0s", answer == ANSWER_NONE ? "no answer"
                     : $sformatf("conn_%0s %0d cycles after lane_ok fell", answer == ANSWER_OPENED ? "opened" : "rejected",
                                 delay));
    $display("test open at drop: %s", what);
    lane_ok <= 4'b0000;
    repeat (4) @(posedge clk);
    answer_by_hand[0] = 1'b1;
    opens  = open_log_dest.size();
    base   = dispatch_log_tag.size();
    closes = close_count[0];
    open_tag(tag, initiator, 2048, 32'h0, {16'h0028, 16'(tag)});
    stage_frame(tag, 1024, 1'b0);
    stage_frame(tag, 1024, 1'b1);
    repeat (20) @(posedge clk);
    lane_ok[0] <= 1'b1;
    waited = 0;
    while (open_log_dest.size() == opens && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    if (open_log_dest.size() != opens + 1 || open_log_dest[opens] != initiator || !conn_busy[0] || conn_active[0]) begin
      fail($sformatf("%s: no open to initiator %0d waiting for its answer, case not reached", what, initiator));
    end

    // lane_ok falls, and the answer comes
    lane_ok[0] <= 1'b0;
    repeat (delay) @(posedge clk);
    if (answer == ANSWER_OPENED) begin
      conn_opened[0] <= 1'b1;
    end else if (answer == ANSWER_REJECTED) begin
      conn_rejected[0] <= 1'b1;
    end
    @(posedge clk);
    conn_opened[0]   <= 1'b0;
    conn_rejected[0] <= 1'b0;
    repeat (20) @(posedge clk);
    if (conn_busy[0] || conn_active[0] || open_log_dest.size() != opens + 1 || close_count[0] != closes
        || dispatch_log_tag.size() != base) begin
      fail($sformatf("%s: busy %0b, active %0b, %0d opens, %0d closes and %0d frames while down", what, conn_busy[0],
                     conn_active[0], open_log_dest.size() - opens, close_count[0] - closes,
                     dispatch_log_tag.size() - base));
    end

    // back up, answered as usual
    answer_by_hand[0] = 1'b0;
    lane_ok[0] <= 1'b1;
    back_at = cycle;
    settle(tag, 3000);
    if (open_log_dest.size() < opens + 2 || open_log_lane[opens + 1] != 0 || open_log_dest[opens + 1] != initiator) begin
      fail($sformatf("%s: no new open to initiator %0d after the lane returned", what, initiator));
    end else begin
      $display("%s: open again %0d cycles after lane_ok rose", what, open_log_cycle[opens + 1] - back_at);
      if (open_log_cycle[opens + 1] - back_at >= 64) begin
        fail($sformatf("%s: open again only %0d cycles after lane_ok rose", what, open_log_cycle[opens + 1] - back_at));
      end
    end
    for (int i = base; i < dispatch_log_tag.size(); i++) begin
      if (dispatch_log_tag[i] != tag || dispatch_log_lane[i] != 0) begin
        fail($sformatf("%s: tag %0d sent on lane %0d", what, dispatch_log_tag[i], dispatch_log_lane[i]));
      end
    end
    if (dispatch_log_tag.size() != base + 2) begin
      fail($sformatf("%s: %0d frames sent, expected 2", what, dispatch_log_tag.size() - base));
    end
    wait_closed(0, 500);
  endtask

  initial begin
    int base;
    int opens;
    int attempts;
    int hit;
    for (int i = 0; i < NUM_LINES; i++) begin
      free_lines.push_back(i);
    end
    for (int t = 0; t < 64; t++) begin
      done_count[t]  = 0;
      end_count[t]   = 0;
      abort_count[t] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      send_timer[k]         = 0;
      open_timer[k]         = 0;
      close_timer[k]        = 0;
      reject_budget[k]      = 0;
      close_count[k]        = 0;
      frames_in_conn[k]     = 0;
      max_frames_in_conn[k] = 0;
    end
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // LIFECYCLE AND FORWARDING
    // Three frames of one tag leave back to back, so the second and third
    // context reads meet the write-back of the one before.
    $display("test lifecycle");
    lane_ok[0] <= 1'b1;
    open_tag(1, 2, 2112, 32'hFFFF_F000, 32'h5A5A_A5A5);
    stage_frame(1, 1024, 1'b0);
    stage_frame(1, 1024, 1'b0);
    stage_frame(1, 64, 1'b1);
    settle(1, 2000);
    if (forwards == 0) begin
      fail("no context read was forwarded from the write-back");
    end
    wait_closed(0, 500);
    if (conn_active[0]) begin
      fail("lane 0 did not close after its last frame");
    end

    // DEFICIT ROUND ROBIN, QUANTUM 1024
    $display("test drr");
    lane_ok[0]  <= 1'b0;
    cfg_quantum <= 17'd1024;
    open_tag(3, 1, 3072, 32'h0, 32'h0003_0003);
    open_tag(4, 1, 3072, 32'h10000, 32'h0004_0004);
    for (int i = 0; i < 3; i++) begin
      stage_frame(3, 1024, i == 2);
    end
    for (int i = 0; i < 3; i++) begin
      stage_frame(4, 1024, i == 2);
    end
    repeat (20) @(posedge clk);
    base = dispatch_log_tag.size();
    lane_ok[0] <= 1'b1;
    settle(3, 3000);
    settle(4, 3000);
    $write("drr order:");
    for (int i = base; i < dispatch_log_tag.size(); i++) begin
      $write(" %0d", dispatch_log_tag[i]);
    end
    $display("");
    for (int i = base + 1; i < base + 6; i++) begin
      if (dispatch_log_tag[i] == dispatch_log_tag[i - 1]) begin
        fail($sformatf("tag %0d sent twice in a row with quantum 1024", dispatch_log_tag[i]));
      end
    end
    wait_closed(0, 500);

    // QUANTUM BELOW 1024 ACTS AS 1024
    $display("test quantum 0");
    cfg_quantum <= 17'd0;
    open_tag(11, 1, 2048, 32'h0, 32'h000B_000B);
    stage_frame(11, 1024, 1'b0);
    stage_frame(11, 1024, 1'b1);
    settle(11, 2000);
    wait_closed(0, 500);
    cfg_quantum <= 17'd4096;

    // ABORT WITH NOTHING IN FLIGHT
    $display("test abort idle");
    lane_ok[0] <= 1'b0;
    repeat (4) @(posedge clk);
    open_tag(5, 3, 8192, 32'h0, 32'h0005_0005);
    stage_frame(5, 1024, 1'b0);
    stage_frame(5, 1024, 1'b0);
    repeat (20) @(posedge clk);
    abort(5);
    settle(5, 200);
    if (abort_count[5] != 1) begin
      fail("abort of tag 5 was not passed to the builders once");
    end

    // ABORT WITH FRAMES IN FLIGHT
    $display("test abort in flight");
    ack_hold[0] <= 1'b1;
    lane_ok[0]  <= 1'b1;
    base = dispatch_log_tag.size();
    open_tag(6, 4, 8192, 32'h0, 32'h0006_0006);
    for (int i = 0; i < 4; i++) begin
      stage_frame(6, 1024, 1'b0);
    end
    wait_dispatched(base + 2, 500);
    abort(6);
    repeat (30) @(posedge clk);
    if (done_count[6] != 0 || abort_count[6] != 1) begin
      fail("abort with frames in flight ended the tag early or was not passed on");
    end
    ack_hold[0] <= 1'b0;
    settle(6, 2000);
    wait_closed(0, 500);

    // ABORT WHOSE LAST RETIRE MEETS THE FLUSH
    // The line manager takes long over the flush, so the retire that ends the
    // tag arrives while the flushed lines are still out.
    $display("test abort meets retire");
    ack_hold[0] <= 1'b1;
    flush_extra = 300;
    base = dispatch_log_tag.size();
    open_tag(12, 4, 16384, 32'h0, 32'h000C_000C);
    for (int i = 0; i < 8; i++) begin
      stage_frame(12, 1024, 1'b0);
    end
    wait_dispatched(base + 6, 500);
    repeat (10) @(posedge clk);
    abort(12);
    repeat (10) @(posedge clk);
    ack_hold[0] <= 1'b0;
    settle(12, 3000);
    flush_extra = 0;
    wait_closed(0, 500);

    // REJECTED OPEN, THEN ANOTHER INITIATOR
    $display("test rejected open");
    lane_ok[0] <= 1'b0;
    repeat (4) @(posedge clk);
    reject_budget[0] = 1;
    opens = open_log_dest.size();
    open_tag(7, 5, 2048, 32'h0, 32'h0007_0007);
    open_tag(8, 6, 1024, 32'h0, 32'h0008_0008);
    stage_frame(7, 1024, 1'b0);
    stage_frame(7, 1024, 1'b1);
    stage_frame(8, 1024, 1'b1);
    repeat (20) @(posedge clk);
    lane_ok[0] <= 1'b1;
    settle(7, 4000);
    settle(8, 4000);
    if (open_log_dest.size() < opens + 2) begin
      fail("no second open after the rejection");
    end else begin
      // the lane last opened to initiator 4 by rotation
      if (open_log_dest[opens] != 5) begin
        fail($sformatf("first open went to %0d, not to the next initiator in the rotation", open_log_dest[opens]));
      end
      if (open_log_dest[opens + 1] != 6) begin
        fail($sformatf("open after rejection went to %0d, not to the next waiting initiator", open_log_dest[opens + 1]));
      end
      if (open_log_cycle[opens + 1] - reject_cycle[0] < 64) begin
        fail($sformatf("open %0d cycles after the rejection", open_log_cycle[opens + 1] - reject_cycle[0]));
      end
    end
    wait_closed(0, 500);

    // REMOTE CLOSE
    $display("test remote close");
    ack_hold[0] <= 1'b1;
    base  = dispatch_log_tag.size();
    open_tag(9, 7, 2048, 32'h0, 32'h0009_0009);
    stage_frame(9, 1024, 1'b0);
    stage_frame(9, 1024, 1'b1);
    wait_dispatched(base + 2, 500);
    repeat (10) @(posedge clk);
    opens = open_log_dest.size();
    remote_close[0] = 1'b1;
    repeat (3) @(posedge clk);
    if (conn_active[0]) begin
      fail("connection still active after a remote close");
    end
    ack_hold[0] <= 1'b0;
    settle(9, 2000);
    if (open_log_dest.size() <= opens || open_log_dest[opens] != 7) begin
      fail("lane did not reopen to the initiator of its waiting frames");
    end
    wait_closed(0, 500);

    // BURST LIMIT 512
    $display("test burst 512");
    cfg_max_burst <= 24'd512;
    max_frames_in_conn[0] = 0;
    open_tag(10, 0, 3072, 32'h0, 32'h000A_000A);
    for (int i = 0; i < 3; i++) begin
      stage_frame(10, 1024, i == 2);
    end
    settle(10, 4000);
    if (max_frames_in_conn[0] != 1) begin
      fail($sformatf("%0d frames in one connection with a 512-byte burst", max_frames_in_conn[0]));
    end
    wait_closed(0, 500);
    cfg_max_burst <= 24'd0;

    // ABORT BEHIND THE LAST ACK
    // The abort was taken at the pins while the tag was still live and
    // reaches the scheduler after the ACK of its last frame has ended it.
    $display("test abort after end");
    lane_ok[0] <= 1'b1;
    open_tag(13, 2, 1024, 32'h0, 32'h000D_000D);
    stage_frame(13, 1024, 1'b1);
    while (!(tag_end_valid && tag_end_tag == 6'd13)) begin
      @(posedge clk);
    end
    abort(13);
    repeat (40) @(posedge clk);
    if (end_count[13] != 1 || done_count[13] != 1 || abort_count[13] != 0) begin
      fail($sformatf("abort after the end of tag 13: %0d ends, %0d done, %0d aborts passed on",
                     end_count[13], done_count[13], abort_count[13]));
    end
    wait_closed(0, 500);

    // FILL LEAD
    // The second frame is staged once the lane has sent the first and holds
    // its connection only for the retire. The lane is then short of FILL_LEAD
    // with no frame on the way, so the frame waits for a second connection.
    $display("test fill lead");
    lane_ok[0] <= 1'b1;
    max_frames_in_conn[0] = 0;
    opens = open_log_dest.size();
    base  = dispatch_log_tag.size();
    ret_hold[0] <= 1'b1;
    open_tag(14, 5, 2048, 32'h0, 32'h000E_000E);
    stage_frame(14, 1024, 1'b0);
    wait_dispatched(base + 1, 1000);
    while (lane_queue[0].size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    stage_frame(14, 1024, 1'b1);
    repeat (100) @(posedge clk);
    if (dispatch_log_tag.size() != base + 1) begin
      fail("frame dispatched after the lane ran short of FILL_LEAD in its connection");
    end
    ret_hold[0] <= 1'b0;
    settle(14, 2000);
    if (max_frames_in_conn[0] != 1 || open_log_dest.size() < opens + 2) begin
      fail($sformatf("fill lead: %0d frames in one connection, %0d opens", max_frames_in_conn[0],
                     open_log_dest.size() - opens));
    end
    wait_closed(0, 500);

    // PORTS
    // LANE_MAP 0 puts lanes 0 and 1 on port 0 and lanes 2 and 3 on port 1.
    // Initiator 3 is reached through both ports, initiator 4 through port 1
    // only. Lane 2 comes up only after lane 0 has sent tag 21, so lane 0 is
    // connected to initiator 3 while a tag of 3 on port 1 waits.
    $display("test ports");
    lane_ok <= 4'b0001;
    base  = dispatch_log_tag.size();
    opens = open_log_dest.size();
    open_tag(20, 3, 2048, 32'h0, 32'h0014_0014, 1'b1);
    open_tag(21, 3, 2048, 32'h0, 32'h0015_0015, 1'b0);
    open_tag(22, 4, 2048, 32'h0, 32'h0016_0016, 1'b1);
    for (int i = 0; i < 2; i++) begin
      stage_frame(20, 1024, i == 1);
      stage_frame(21, 1024, i == 1);
      stage_frame(22, 1024, i == 1);
    end
    settle(21, 4000);
    wait_closed(0, 500);
    repeat (200) @(posedge clk);
    if (dispatch_log_tag.size() != base + 2) begin
      fail("a tag of port 1 was sent while no lane of port 1 was up");
    end
    lane_ok <= 4'b0101;
    settle(20, 4000);
    settle(22, 4000);
    for (int i = base; i < dispatch_log_tag.size(); i++) begin
      if (dispatch_log_lane[i] != (dispatch_log_tag[i] == 21 ? 0 : 2)) begin
        fail($sformatf("tag %0d sent on lane %0d", dispatch_log_tag[i], dispatch_log_lane[i]));
      end
    end
    for (int i = opens; i < open_log_dest.size(); i++) begin
      if (open_log_lane[i] == 0 && open_log_dest[i] == 4) begin
        fail("lane 0 opened to an initiator with no tag of its port");
      end
    end
    wait_closed(0, 500);
    wait_closed(2, 500);

    // Under LANE_MAP 1 lane 1 is on port 1.
    lane_ok <= 4'b0000;
    repeat (4) @(posedge clk);
    cfg_lane_map <= 2'd1;
    repeat (4) @(posedge clk);
    lane_ok <= 4'b0011;
    base = dispatch_log_tag.size();
    open_tag(23, 5, 1024, 32'h0, 32'h0017_0017, 1'b1);
    open_tag(24, 5, 1024, 32'h0, 32'h0018_0018, 1'b0);
    stage_frame(23, 1024, 1'b1);
    stage_frame(24, 1024, 1'b1);
    settle(23, 4000);
    settle(24, 4000);
    for (int i = base; i < dispatch_log_tag.size(); i++) begin
      if (dispatch_log_lane[i] != (dispatch_log_tag[i] == 23 ? 1 : 0)) begin
        fail($sformatf("LANE_MAP 1: tag %0d sent on lane %0d", dispatch_log_tag[i], dispatch_log_lane[i]));
      end
    end
    wait_closed(0, 500);
    wait_closed(1, 500);
    lane_ok <= 4'b0000;
    repeat (4) @(posedge clk);
    cfg_lane_map <= 2'd0;
    repeat (4) @(posedge clk);

    // STARVATION
    // Initiators 0 to 4 always have frames staged, and a burst of 1024 bytes
    // gives one frame a connection. Initiator 7 gets a single short frame
    // while the lane is connected to initiator 0, just past 7 in its
    // rotation, and the lane must try it within eight attempts, two of them
    // rejected.
    $display("test starve");
    cfg_max_burst <= 24'd1024;
    for (int i = 0; i < 5; i++) begin
      open_tag(30 + i, i, 24'hFF_FF00, 32'h0, {16'h001E, 16'(i)});
    end
    starve_fill = 1'b1;
    lane_ok <= 4'b0001;
    repeat (800) @(posedge clk);
    while (!conn_active[0] || conn_init[0] != 3'd0) begin
      @(posedge clk);
    end
    opens = open_log_dest.size();
    reject_budget[0] = 2;
    open_tag(35, 7, 256, 32'h0, 32'h0023_0023);
    stage_frame(35, 256, 1'b1);
    settle(35, 6000);
    attempts = 0;
    hit = 0;
    for (int i = opens; i < open_log_dest.size() && hit == 0; i++) begin
      if (open_log_lane[i] == 0) begin
        attempts++;
        hit = open_log_dest[i] == 7;
      end
    end
    $display("starve: initiator 7 tried at attempt %0d", attempts);
    if (hit == 0 || attempts > 8) begin
      fail($sformatf("initiator 7 not tried within eight attempts (%0d, tried %0d)", attempts, hit));
    end
    starve_fill = 1'b0;
    repeat (10) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      abort(30 + i);
    end
    for (int i = 0; i < 5; i++) begin
      settle(30 + i, 4000);
    end
    cfg_max_burst <= 24'd0;
    wait_closed(0, 500);

    test_open_at_drop(ANSWER_OPENED, 0, 40, 2);
    test_open_at_drop(ANSWER_OPENED, 3, 41, 3);
    test_open_at_drop(ANSWER_REJECTED, 0, 42, 4);
    test_open_at_drop(ANSWER_REJECTED, 3, 43, 5);
    test_open_at_drop(ANSWER_NONE, 0, 44, 6);
    test_event_stream();

    // END CHECKS
    repeat (20) @(posedge clk);
    foreach (done_count[t]) begin
      if (done_count[t] > 1) begin
        fail($sformatf("tag %0d ended %0d times", t, done_count[t]));
      end
    end
    if (free_lines.size() != NUM_LINES) begin
      fail($sformatf("%0d of %0d lines returned", free_lines.size(), NUM_LINES));
    end
    $display("frames dispatched %0d, forwarded context reads %0d", dispatch_log_tag.size(), forwards);
    $display("%0d first pops, %0d of them with a newer frame of the tag in app_pending a cycle before", first_pops,
             pops_behind_newer);
    $display("%0d commit checks and %0d flush cycles held by app_pending", commits_held, flushes_held);
    if (commits_held == 0 || flushes_held == 0) begin
      fail("app_pending held back no commit or no flush, case not reached");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
