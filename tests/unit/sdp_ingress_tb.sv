// Unit testbench: ingress, configuration and line manager with a scheduler model.
`timescale 1ns/1ps

module sdp_ingress_tb;
  import sdp_pkg::*;

  parameter int NUM_BANKS = 12;
  localparam int NUM_LINES = 8 * NUM_BANKS;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT SIGNALS
  logic         rst_ingress;
  logic         rst_cfg;
  logic         rst_linemgr;
  logic         rst_sched;
  logic         rst_rdissue;
  logic         rst_xbar;
  logic [NUM_BANKS-1:0] rst_bank;
  logic [3:0]   rst_fb;
  logic         lane_reset;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         crd_valid;
  logic [2:0]   crd_lines;
  logic [5:0]   crd_tag;
  logic         crd_tag_done;
  logic         crd_init;
  logic [7:0]   crd_drops;

  logic         cfg_wr_valid;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         cfg_wr_bad;
  logic [16:0]  cfg_quantum;
  logic [23:0]  cfg_max_burst;
  logic [23:0]  cfg_connect_limit;
  logic [1:0]   cfg_lane_map;
  logic [1:0][23:0] cfg_port_addr;
  logic [7:0][23:0] cfg_init_addr;

  logic                      free_valid;
  logic [LINE_BITS-1:0]      free_line;
  logic                      alloc;
  logic                      app_valid;
  logic [5:0]                app_tag;
  logic [LINE_BITS-1:0]      app_line;
  logic [3:0]                app_pending;
  logic [3:0][5:0]           app_pending_tag;
  logic                      irel_valid;
  logic [5:0]                irel_tag;
  logic [2:0]                irel_count;
  logic [3:0][LINE_BITS-1:0] irel_lines;
  logic                      start;
  logic                      lines_withheld = 1'b0;
  logic                      conn_busy;
  int                        busy_from = 1;   // conn_busy is high in these cycles
  int                        busy_to = 0;
  logic                      ingress_free_valid;

  logic       ev_valid;
  logic       ev_ready = 1'b0;
  ing_event_t ev;
  logic       tag_end_valid;
  logic [5:0] tag_end_tag;
  logic       done_valid;
  logic [5:0] done_tag;

  logic                 wr_valid;
  logic [LINE_BITS-1:0] wr_line;
  logic [4:0]           wr_word;
  logic [127:0]         wr_data;

  logic                      pop_valid = 1'b0;
  logic [5:0]                pop_tag = '0;
  logic [LINE_BITS-1:0]      pop_line;
  logic                      flush_valid = 1'b0;
  logic                      flush_ready;
  logic [5:0]                flush_tag = '0;
  logic                      flush_done = 1'b0;
  logic                      rel_valid = 1'b0;
  logic                      rel_ready;
  logic [5:0]                rel_tag = '0;
  logic [2:0]                rel_count = '0;
  logic [3:0][LINE_BITS-1:0] rel_lines = '0;
  logic                      rel_done = 1'b0;

  // UNITS
  // The line offer can be withheld from the ingress, as when no line is free,
  // so that a DATA beat stops at decode and the beats behind it wait.
  assign ingress_free_valid = free_valid && !lines_withheld;

  // A lane's connection as the scheduler reports it. The bench's cycle count
  // steps at the rising edge, so conn_busy holds for whole cycles and a beat
  // offered at a falling edge is taken in the cycle that edge lies in.
  assign conn_busy = (cycle >= busy_from) && (cycle <= busy_to);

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

  // conn_busy is driven freely here, also where no lane could start to open
  sdp_ingress #(
    .NUM_BANKS        (NUM_BANKS),
    .CONN_START_CHECK (1'b0)
  ) u_ingress (
    .clk           (clk),
    .rst           (rst_ingress),
    .scan_en       (scan_en),
    .conn_busy     (conn_busy),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .crd_drops     (crd_drops),
    .start         (start),
    .free_valid    (ingress_free_valid),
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
    .start        (start),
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

  // CHECKING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [63:0] data_word(input int id, input int word);
    return {16'(id), 16'(word), 32'(id * 32'h9E37_79B1 + word * 32'h85EB_CA6B)};
  endfunction

  // Staging memory, as the read issue unit would write it
  logic [63:0] staging [NUM_LINES][32];

  always @(posedge clk) begin
    if (wr_valid) begin
      staging[wr_line][wr_word]     = wr_data[63:0];
      staging[wr_line][wr_word + 1] = wr_data[127:64];
    end
  end

  // Every unit leaves reset in the same cycle. lane_reset follows a cycle
  // later, with the output flops that the units reset.
  logic rst_ingress_d;

  always @(posedge clk) begin
    rst_ingress_d <= rst_ingress;
  end

  always @(posedge clk) begin
    if (cycle > 8) begin
      if ((rst_cfg !== rst_ingress) || (rst_linemgr !== rst_ingress) || (rst_sched !== rst_ingress)
          || (rst_rdissue !== rst_ingress) || (rst_xbar !== rst_ingress) || (lane_reset !== rst_ingress_d)
          || (rst_bank !== {NUM_BANKS{rst_ingress}}) || (rst_fb !== {4{rst_ingress}})) begin
        fail("reset outputs differ");
      end
      if (lane_reset && (s_axis_tready || crd_valid)) begin
        fail("tready or crd_valid high in reset");
      end
    end
  end

  // BUFFER MANAGER MODEL
  // Credits come back on crd pulses and are reloaded by crd_init.
  int  credits = 0;
  int  stalls = 0;
  bit  count_stalls = 0;
  int  done_pending [NUM_TAGS];   // crd_tag_done pulses the scheduler has asked for
  int  init_pulses = 0;
  int  init_cycle = 0;
  int  pulse_lines_of [NUM_TAGS];
  int  pulse_dones_of [NUM_TAGS];

  always @(posedge clk) begin
    if (crd_init) begin
      credits     = NUM_LINES;
      init_pulses = init_pulses + 1;
      init_cycle  = cycle;
    end
    if (crd_valid) begin
      credits = credits + int'(crd_lines);
      pulse_lines_of[crd_tag] = pulse_lines_of[crd_tag] + int'(crd_lines);
      if (crd_tag_done) begin
        pulse_dones_of[crd_tag] = pulse_dones_of[crd_tag] + 1;
        if (done_pending[crd_tag] == 0) begin
          fail($sformatf("crd_tag_done for tag %0d that did not end", crd_tag));
        end else begin
          done_pending[crd_tag] = done_pending[crd_tag] - 1;
        end
      end
      if ((crd_lines == 3'd0) && !crd_tag_done) begin
        fail("credit pulse of no lines without done");
      end
    end
    if (count_stalls && s_axis_tvalid && !s_axis_tready) begin
      stalls = stalls + 1;
    end
  end

  // EXPECTED EVENTS
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  tag;
    logic [15:0] id;
    logic [10:0] bytes;
    logic        final_frame;
    logic [2:0]  initiator;
    logic        port;
    logic [23:0] length;
    logic [31:0] offset;
    logic [15:0] ssp_tag;
    logic [15:0] tptt;
  } expect_t;

  expect_t expected [$];

  // SCHEDULER MODEL
  typedef struct packed {
    logic [5:0]                tag;
    logic [15:0]               id;
    logic [10:0]               bytes;
    logic                      final_frame;
    logic [2:0]                num_lines;
    logic [2:0]                popped;
    logic [3:0][LINE_BITS-1:0] lines;
    logic [31:0]               due;
  } frame_t;

  frame_t staged [$];
  frame_t inflight [$];
  frame_t current;
  frame_t manual;
  bit     current_active = 0;
  bit     manual_active = 0;
  int     manual_pops [$];          // cycles at which a line of the manual frame is popped
  logic [NUM_TAGS-1:0] hold = '0;   // tags left for manual dispatch
  logic [NUM_TAGS-1:0] aborted = '0;
  int     staged_of [NUM_TAGS];
  int     inflight_of [NUM_TAGS];
  int     events_seen = 0;
  int     frames_checked = 0;
  int     release_delay = 12;
  int     release_jitter = 0;
  bit     release_hold = 0;
  bit     ev_random = 0;
  int     flush_queue [$];
  int     same_cycle_hits = 0;
  int     same_cycle_single = 0;
  int     manual_issued = 0;         // pops issued for the manual frame
  int     pops_held = 0;             // first pops held back by app_pending
  int     flushes_held = 0;

  // A frame's first pop and a flush of its tag may start only in the cycle
  // after one in which app_pending does not show the tag. Read at the rising
  // edge that drives the pop or flush, it gives that cycle.
  function automatic bit shown(input logic [5:0] tag);
    for (int i = 0; i < 4; i++) begin
      if (app_pending[i] && (app_pending_tag[i] == tag)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int lines_for(input int bytes);
    return (bytes + 255) / 256;
  endfunction

  task automatic check_frame_data(input frame_t frame);
    int words;
    words = 2 * ((int'(frame.bytes) + 15) / 16);
    for (int w = 0; w < words; w++) begin
      logic [63:0] got;
      got = staging[frame.lines[w / 32]][w % 32];
      if (got !== data_word(int'(frame.id), w)) begin
        fail($sformatf("frame %0d of tag %0d word %0d: got %h, want %h", frame.id, frame.tag, w, got,
                       data_word(int'(frame.id), w)));
        break;
      end
    end
    frames_checked++;
  endtask

  task automatic take_event();
    expect_t want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected event kind %0d tag %0d", ev.kind, ev.tag));
      return;
    end
    want = expected.pop_front();
    events_seen++;
    if ((ev.kind !== want.kind) || (ev.tag !== want.tag)) begin
      fail($sformatf("event kind %0d tag %0d, want kind %0d tag %0d", ev.kind, ev.tag, want.kind, want.tag));
      return;
    end
    case (want.kind)
      EV_OPEN: begin
        if ((ev.initiator !== want.initiator) || (ev.port !== want.port) || (ev.length !== want.length)
            || (ev.offset !== want.offset) || (ev.ssp_tag !== want.ssp_tag) || (ev.tptt !== want.tptt)) begin
          fail($sformatf("EV_OPEN fields of tag %0d", want.tag));
        end
      end
      EV_FRAME: begin
        frame_t frame;
        if ((ev.bytes !== want.bytes) || (ev.final_frame !== want.final_frame)) begin
          fail($sformatf("EV_FRAME tag %0d: %0d bytes final %0d, want %0d final %0d", want.tag, ev.bytes,
                         ev.final_frame, want.bytes, want.final_frame));
        end
        frame             = '0;
        frame.tag         = want.tag;
        frame.id          = want.id;
        frame.bytes       = want.bytes;
        frame.final_frame = want.final_frame;
        frame.num_lines   = 3'(lines_for(int'(want.bytes)));
        staged.push_back(frame);
        staged_of[want.tag]++;
      end
      default: begin
        // abort: staged frames of the tag are dropped and flushed from the chain
        for (int i = staged.size() - 1; i >= 0; i--) begin
          if (staged[i].tag == want.tag) begin
            staged.delete(i);
          end
        end
        staged_of[want.tag] = 0;
        aborted[want.tag]   = 1'b1;
        flush_queue.push_back(int'(want.tag));
      end
    endcase
  endtask

  // Events
  always @(posedge clk) begin
    if (rst_sched) begin
      ev_ready <= 1'b0;
    end else begin
      if (ev_valid && ev_ready) begin
        take_event();
      end
      ev_ready <= ev_random ? ($urandom_range(3) != 0) : 1'b1;
    end
  end

  // Pops: scheduled manual pops first, then frames in staged order. A popped
  // line is read two edges after the pop is driven.
  int issued = 0;
  int owner_issue = 0;
  int owner_wait = 0;
  bit manual_due;

  always @(posedge clk) begin
    if (rst_sched) begin
      pop_valid      <= 1'b0;
      owner_issue    = 0;
      owner_wait     = 0;
      current_active = 0;
      manual_issued  = 0;
    end else begin
      if (owner_wait == 1) begin
        current.lines[current.popped] = pop_line;
        current.popped++;
        if (current.popped == current.num_lines) begin
          check_frame_data(current);
          current.due = 32'(cycle + release_delay + $urandom_range(release_jitter));
          inflight.push_back(current);
          inflight_of[current.tag]++;
          current_active = 0;
        end
      end else if (owner_wait == 2) begin
        manual.lines[manual.popped] = pop_line;
        manual.popped++;
        if (manual.popped == manual.num_lines) begin
          check_frame_data(manual);
          manual.due = 32'(cycle + release_delay);
          inflight.push_back(manual);
          inflight_of[manual.tag]++;
          manual_active = 0;
          manual_issued = 0;
        end
      end
      owner_wait  = owner_issue;
      owner_issue = 0;
      pop_valid <= 1'b0;
      if (!current_active) begin
        for (int i = 0; i < staged.size(); i++) begin
          if (!hold[staged[i].tag] && !current_active) begin
            if (shown(staged[i].tag)) begin
              pops_held++;
              break;
            end
            current        = staged[i];
            current_active = 1;
            issued         = 0;
            staged.delete(i);
            staged_of[current.tag]--;
          end
        end
      end
      manual_due = (manual_pops.size() != 0) && (manual_pops[0] <= cycle);
      if (manual_due && (manual_issued == 0) && shown(manual.tag)) begin
        manual_due = 0;
        pops_held++;
      end
      if (manual_due) begin
        void'(manual_pops.pop_front());
        pop_valid <= 1'b1;
        pop_tag   <= manual.tag;
        owner_issue = 2;
        manual_issued++;
      end else if (current_active && (issued < int'(current.num_lines))) begin
        pop_valid <= 1'b1;
        pop_tag   <= current.tag;
        owner_issue = 1;
        issued++;
      end
    end
  end

  // A pop and an append of one tag meet in one cycle, or the append follows the
  // pop of the chain's only line by one cycle.
  int next_cycle_hits = 0;

  always @(posedge clk) begin
    if (pop_valid && app_valid && (pop_tag == app_tag)) begin
      same_cycle_hits++;
      if (u_linemgr.head[pop_tag] == u_linemgr.tail[pop_tag]) begin
        same_cycle_single++;
      end
    end
    if (u_linemgr.pend_valid && u_linemgr.pend_last && u_linemgr.pend_append) begin
      next_cycle_hits++;
    end
  end

  // APPEND QUEUE AS SHOWN
  // Every good DATA packet, in the order the ingress decodes it, with the
  // lines seen on app_valid so far. The lines come oldest frame first. A
  // frame must be shown in app_pending from the cycle its EV_FRAME is taken
  // until its last line is on app_valid, and entries beyond those frames may
  // only be frames whose events still wait in the event queue.
  typedef struct {
    logic [5:0] tag;
    int         lines;
    int         seen;
    bit         taken;
  } append_t;

  append_t appends [$];
  bit      append_check = 0;
  int      append_errors = 0;
  int      appends_checked = 0;
  int      shown_most = 0;

  task automatic append_fail(input string message);
    if (append_errors < 10) begin
      fail(message);
    end else begin
      errors++;
    end
    append_errors++;
  endtask

  always @(posedge clk) begin
    if (rst_ingress || !append_check) begin
      appends.delete();
    end else begin
      int  open;
      int  taken;
      int  count;
      int  waiting;
      bit  found;
      bit  gap;

      // lines seen in this cycle
      if (app_valid) begin
        found = 0;
        foreach (appends[i]) begin
          if (!found && (appends[i].seen < appends[i].lines)) begin
            found = 1;
            if (appends[i].tag != app_tag) begin
              append_fail($sformatf("line %0d appended to tag %0d, the oldest frame appending is of tag %0d",
                                    app_line, app_tag, appends[i].tag));
            end
            appends[i].seen++;
          end
        end
        if (!found) begin
          append_fail($sformatf("line %0d appended to tag %0d with no frame appending", app_line, app_tag));
        end
      end

      // events taken in this cycle
      if (ev_valid && ev_ready && (ev.kind == EV_FRAME)) begin
        found = 0;
        foreach (appends[i]) begin
          if (!found && !appends[i].taken) begin
            found = 1;
            appends[i].taken = 1;
          end
        end
        if (!found) begin
          append_fail($sformatf("EV_FRAME of tag %0d taken with no DATA packet sent", ev.tag));
        end
      end

      // frames still appending against app_pending, oldest first
      count = 0;
      gap   = 0;
      for (int i = 0; i < 4; i++) begin
        if (app_pending[i]) begin
          if (gap) append_fail($sformatf("app_pending %b has a hole", app_pending));
          count++;
        end else begin
          gap = 1;
        end
      end
      open  = 0;
      taken = 0;
      foreach (appends[i]) begin
        if (appends[i].seen < appends[i].lines) begin
          if (open < count) begin
            if (app_pending_tag[open] != appends[i].tag) begin
              append_fail($sformatf("app_pending entry %0d shows tag %0d, the frame appending is of tag %0d", open,
                                    app_pending_tag[open], appends[i].tag));
            end
          end else if (appends[i].taken) begin
            append_fail($sformatf("frame of tag %0d taken, %0d of %0d lines appended, not shown in app_pending",
                                  appends[i].tag, appends[i].seen, appends[i].lines));
          end
          open++;
          taken += appends[i].taken ? 1 : 0;
        end
      end
      if (count > open) begin
        append_fail($sformatf("app_pending shows %0d frames, %0d are appending", count, open));
      end
      waiting = $countones(u_ingress.entry_valid) - ((ev_valid && ev_ready) ? 1 : 0);
      if (count - taken > waiting) begin
        append_fail($sformatf("app_pending shows %0d frames whose events are not taken, %0d events wait",
                              count - taken, waiting));
      end
      if (count > shown_most) shown_most = count;

      while ((appends.size() != 0) && appends[0].taken && (appends[0].seen == appends[0].lines)) begin
        void'(appends.pop_front());
        appends_checked++;
      end
    end
  end

  // Releases and flushes, one request at a time
  bit release_busy = 0;

  assign tag_end_valid = (rel_valid && rel_ready && rel_done) || (flush_valid && flush_ready && flush_done);
  assign tag_end_tag   = flush_valid ? flush_tag : rel_tag;

  always @(posedge clk) begin
    if (rst_sched) begin
      rel_valid    <= 1'b0;
      flush_valid  <= 1'b0;
      release_busy = 0;
    end else begin
      if (rel_valid && rel_ready) begin
        rel_valid    <= 1'b0;
        release_busy = 0;
        if (rel_done) begin
          done_pending[rel_tag]++;
          aborted[rel_tag] = 1'b0;
        end
      end
      if (flush_valid && flush_ready) begin
        flush_valid  <= 1'b0;
        release_busy = 0;
        if (flush_done) begin
          done_pending[flush_tag]++;
          aborted[flush_tag] = 1'b0;
        end
      end
      if (!release_busy && (flush_queue.size() != 0) && shown(6'(flush_queue[0]))) begin
        flushes_held++;
      end else if (!release_busy) begin
        if (flush_queue.size() != 0) begin
          int tag;
          tag = flush_queue.pop_front();
          flush_valid  <= 1'b1;
          flush_tag    <= 6'(tag);
          flush_done   <= inflight_of[tag] == 0;
          release_busy = 1;
        end else if (!release_hold && (inflight.size() != 0) && (int'(inflight[0].due) <= cycle)) begin
          frame_t frame;
          frame = inflight.pop_front();
          inflight_of[frame.tag]--;
          rel_valid    <= 1'b1;
          rel_tag      <= frame.tag;
          rel_count    <= frame.num_lines;
          rel_lines    <= frame.lines;
          rel_done     <= (frame.final_frame || aborted[frame.tag]) && (inflight_of[frame.tag] == 0)
                          && (staged_of[frame.tag] == 0);
          release_busy = 1;
        end
      end
    end
  end

  // STIMULUS
  int  next_id = 1;
  int  remaining_of [NUM_TAGS];

  // The stimulus thread acts at falling edges only, so the rising edge sees settled inputs.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_beat(input logic [127:0] data, input logic [15:0] keep, input logic [7:0] user,
                           input logic last);
    bit taken;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tkeep  = keep;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    do begin
      taken = s_axis_tready;
      @(negedge clk);
    end while (!taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic send_open(input int tag, input int length, input bit good,
                           input int beats = 1, input int initiator = 0, input bit port = 0);
    logic [127:0] data;
    expect_t      want;
    data          = '0;
    data[23:0]    = 24'(length);
    data[26:24]   = 3'(initiator);
    data[27]      = port;
    data[31:28]   = 4'hA;   // reserved
    data[63:32]   = 32'(32'hFFFF_FC00 + tag);
    data[79:64]   = 16'(16'h5A00 + tag);
    data[95:80]   = 16'(16'hA500 + tag);
    data[127:96]  = 32'hDEAD_BEEF;
    for (int b = 0; b < beats; b++) begin
      send_beat(data, 16'hFFFF, {PKT_OPEN, 6'(tag)}, b == beats - 1);
    end
    if (good) begin
      want           = '0;
      want.kind      = EV_OPEN;
      want.tag       = 6'(tag);
      want.initiator = data[26:24];
      want.port      = data[27];
      want.length    = data[23:0];
      want.offset    = data[63:32];
      want.ssp_tag   = data[79:64];
      want.tptt      = data[95:80];
      expected.push_back(want);
      remaining_of[tag] = length;
    end
  endtask

  task automatic send_abort(input int tag, input bit good, input int beats = 1);
    expect_t want;
    for (int b = 0; b < beats; b++) begin
      send_beat('0, 16'hFFFF, {PKT_ABORT, 6'(tag)}, b == beats - 1);
    end
    if (good) begin
      want      = '0;
      want.kind = EV_ABORT;
      want.tag  = 6'(tag);
      expected.push_back(want);
    end
  endtask

  // A DATA packet of the given bytes; last_keep overrides the last beat's tkeep.
  task automatic send_data(input int tag, input int bytes, input bit good, input logic [15:0] last_keep = '0);
    int           beats;
    int           id;
    int           need;
    logic [15:0]  keep;
    expect_t      want;
    beats = (bytes + 15) / 16;
    need  = (beats + 15) / 16;
    id    = next_id;
    next_id++;
    while (credits < need) begin
      idle();
      @(negedge clk);
    end
    credits = credits - need;
    for (int b = 0; b < beats; b++) begin
      keep = 16'hFFFF;
      if (b == beats - 1) begin
        keep = (bytes % 16 == 0) ? 16'hFFFF : 16'((1 << (bytes % 16)) - 1);
        if (last_keep != '0) begin
          keep = last_keep;
        end
      end
      send_beat({data_word(id, 2 * b + 1), data_word(id, 2 * b)}, keep, {PKT_DATA, 6'(tag)}, b == beats - 1);
    end
    if (good) begin
      want             = '0;
      want.kind        = EV_FRAME;
      want.tag         = 6'(tag);
      want.id          = 16'(id);
      want.bytes       = 11'(bytes);
      remaining_of[tag] = remaining_of[tag] - bytes;
      want.final_frame = remaining_of[tag] == 0;
      expected.push_back(want);
      appends.push_back('{tag: 6'(tag), lines: lines_for(bytes), seen: 0, taken: 0});
    end
  endtask

  // A whole transfer: its TAG_OPEN and every DATA packet
  task automatic send_transfer(input int tag, input int length);
    int left;
    send_open(tag, length, 1);
    left = length;
    while (left > 0) begin
      send_data(tag, (left > 1024) ? 1024 : left, 1);
      left = left - ((left > 1024) ? 1024 : left);
    end
  endtask

  task automatic send_config(input int address, input int value, input bit last);
    logic [127:0] data;
    data        = '0;
    data[7:0]   = 8'(address);
    data[63:32] = 32'(value);
    send_beat(data, 16'hFFFF, {PKT_CONFIG, 6'd0}, last);
  endtask

  // Wait until every event is taken and every frame released
  task automatic drain(input int limit = 4000);
    int waited;
    waited = 0;
    idle();
    while (((expected.size() != 0) || (staged.size() != 0) || (inflight.size() != 0) || current_active
            || manual_active || release_busy || (flush_queue.size() != 0) || irel_valid || crd_valid
            || u_linemgr.flush_active) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    if (waited >= limit) begin
      fail($sformatf("drain timed out: %0d events, %0d staged, %0d in flight", expected.size(),
                     staged.size(), inflight.size()));
    end
  endtask

  task automatic check_done_pending();
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (done_pending[t] != 0) begin
        fail($sformatf("tag %0d ended without crd_tag_done", t));
        done_pending[t] = 0;
      end
    end
  endtask

  task automatic check_conservation(input string where);
    int free_lines;
    free_lines = $countones(u_linemgr.free_map) + int'(u_linemgr.free_valid);
    if ((credits != NUM_LINES) || (free_lines != NUM_LINES)) begin
      fail($sformatf("%s: %0d credits, %0d free lines, want %0d", where, credits, free_lines, NUM_LINES));
    end
    if (u_linemgr.chain_busy != '0) begin
      fail($sformatf("%s: chains not empty (%h)", where, u_linemgr.chain_busy));
    end
  endtask

  task automatic apply_reset();
    append_check = 0;
    rst_n = 1'b0;
    idle();
    wait_cycles(10);
    for (int t = 0; t < NUM_TAGS; t++) begin
      done_pending[t] = 0;
      remaining_of[t] = 0;
      staged_of[t]    = 0;
      inflight_of[t]  = 0;
    end
    expected.delete();
    staged.delete();
    inflight.delete();
    flush_queue.delete();
    manual_pops.delete();
    manual_active = 0;
    hold          = '0;
    aborted       = '0;
    credits       = 0;
    if (s_axis_tready || crd_valid || !lane_reset) begin
      fail("ports not held in reset");
    end
    init_pulses = 0;
    rst_n = 1'b1;
    append_check = 1;
  endtask

  // TESTS
  task automatic test_reset_start();
    int release_cycle;
    int ready_cycle;
    apply_reset();
    release_cycle = cycle;
    // The beat is offered while tready is still low, so it goes in the first cycle it can.
    send_open(1, 64, 1);
    ready_cycle = cycle;
    if (init_pulses != 1) begin
      fail($sformatf("%0d crd_init pulses", init_pulses));
    end
    if (init_cycle - release_cycle > 8) begin
      fail($sformatf("crd_init %0d cycles after rst_n rose", init_cycle - release_cycle));
    end
    if (ready_cycle != init_cycle + 2) begin
      fail($sformatf("first beat taken in cycle %0d, crd_init in %0d", ready_cycle, init_cycle));
    end
    if ($isunknown({s_axis_tready, crd_valid, crd_lines, crd_tag, crd_tag_done, crd_init, crd_drops, lane_reset,
                    ev_valid, app_valid, irel_valid, wr_valid, cfg_wr_valid, cfg_wr_bad, free_valid, alloc,
                    flush_ready, rel_ready, cfg_quantum, cfg_max_burst, cfg_connect_limit,
                    cfg_lane_map, cfg_port_addr, cfg_init_addr})) begin
      fail("control output unknown after reset");
    end
    send_data(1, 64, 1);
    drain();
    if (init_pulses != 1) begin
      fail("crd_init pulsed again");
    end
  endtask

  task automatic test_config();
    int drops;
    drops = int'(crd_drops);
    if ((cfg_quantum != 17'd4096) || (cfg_lane_map != 2'd0)) fail("configuration reset values");
    send_config(8'h00, 100, 0);
    send_config(8'h01, 32'h0012_3456, 0);
    send_config(8'h06, 5, 0);
    send_config(8'h03, 3, 0);
    send_config(8'h02, 32'h00AB_CDEF, 0);
    send_config(8'h0F, 32'h0055_AA55, 0);
    send_config(8'h10, 7, 0);
    send_config(8'h05, 32'h0011_2233, 1);
    send_config(8'h03, 2, 1);
    send_config(8'h00, 32'h0001_2345, 1);
    idle();
    wait_cycles(6);
    if (cfg_max_burst != 24'h12_3456) fail("MAX_BURST");
    if (cfg_connect_limit != 24'hAB_CDEF) fail("CONNECT_LIMIT");
    if (cfg_init_addr[7] != 24'h55_AA55) fail("INIT_ADDR 7");
    if (cfg_port_addr[1] != 24'h11_2233) fail("PORT1_ADDR");
    if (cfg_lane_map != 2'd2) fail("LANE_MAP");
    if (cfg_quantum != 17'h1_2345) fail("QUANTUM");
    if (int'(crd_drops) != drops + 3) fail($sformatf("CONFIG drops %0d, want %0d", int'(crd_drops) - drops, 3));
    send_config(8'h00, 1023, 1);
    idle();
    wait_cycles(4);
    if (cfg_quantum != 17'd1024) fail("QUANTUM under 1,024 not raised");
  endtask

  // The scheduler takes events at random here, so the event queue fills.
  task automatic test_good_packets();
    int lengths [10] = '{1024, 4, 16, 20, 256, 260, 1040, 2060, 4096, 12};
    ev_random = 1;
    for (int i = 0; i < 10; i++) begin
      send_transfer(2 + i, lengths[i]);
    end
    for (int i = 0; i < 12; i++) begin
      send_transfer(32 + i, 4 * (i + 1));
    end
    drain();
    ev_random = 0;
    check_done_pending();
    check_conservation("good packets");
  endtask

  task automatic test_back_to_back();
    int order [$];
    int length_of [16];
    int sent_of [16];
    int pick;
    ev_random     = 0;
    release_delay = 30;
    for (int t = 0; t < 16; t++) begin
      length_of[t] = 4 * (1 + $urandom_range(900));
      if (t % 3 == 0) length_of[t] = 4096;
      if (t % 5 == 1) length_of[t] = 4 * (1 + $urandom_range(3));
      sent_of[t] = 0;
    end
    count_stalls = 1;
    for (int t = 0; t < 16; t++) begin
      send_open(16 + t, length_of[t], 1, 1, t % 8, t / 8);
    end
    // Interleave the tags' packets, keeping each tag's order
    for (int step = 0; step < 400; step++) begin
      pick = $urandom_range(15);
      for (int k = 0; k < 16; k++) begin
        int t;
        t = (pick + k) % 16;
        if (sent_of[t] < length_of[t]) begin
          int bytes;
          bytes = length_of[t] - sent_of[t];
          if (bytes > 1024) bytes = 1024;
          send_data(16 + t, bytes, 1);
          sent_of[t] = sent_of[t] + bytes;
          break;
        end
      end
    end
    count_stalls = 0;
    drain();
    if (stalls != 0) fail($sformatf("%0d ingress stalls in back-to-back traffic", stalls));
    check_done_pending();
    check_conservation("back to back");
    release_delay = 12;
  endtask

  task automatic expect_drops(input int drops_before, input int count, input string what);
    wait_cycles(6);
    if (int'(crd_drops) != ((drops_before + count) % 256)) begin
      fail($sformatf("%s: %0d drops, want %0d", what, (int'(crd_drops) - drops_before + 256) % 256, count));
    end
  endtask

  task automatic expect_returned(input int tag, input int lines, input string what);
    if ((pulse_lines_of[tag] != lines) || (pulse_dones_of[tag] != 0)) begin
      fail($sformatf("%s: %0d lines and %0d done pulses for tag %0d, want %0d lines", what,
                     pulse_lines_of[tag], pulse_dones_of[tag], tag, lines));
    end
    pulse_lines_of[tag] = 0;
  endtask

  task automatic test_drops();
    int drops_before;
    send_open(40, 2048, 1);
    drain();
    for (int t = 0; t < NUM_TAGS; t++) begin
      pulse_lines_of[t] = 0;
      pulse_dones_of[t] = 0;
    end

    drops_before = int'(crd_drops);
    send_data(40, 1008, 0);
    drain();
    expect_drops(drops_before, 1, "short DATA");
    expect_returned(40, 4, "short DATA");

    drops_before = int'(crd_drops);
    send_data(40, 1040, 0);
    drain();
    expect_drops(drops_before, 1, "long DATA");
    expect_returned(40, 5, "long DATA");

    drops_before = int'(crd_drops);
    send_data(40, 1024, 0, 16'h00FF);
    send_data(40, 1024, 0, 16'h0FF0);
    drain();
    expect_drops(drops_before, 2, "bad tkeep");
    expect_returned(40, 8, "bad tkeep");

    drops_before = int'(crd_drops);
    send_data(41, 300, 0);
    drain();
    expect_drops(drops_before, 1, "DATA for a closed tag");
    expect_returned(41, 2, "DATA for a closed tag");

    drops_before = int'(crd_drops);
    send_open(40, 1024, 0);
    send_open(42, 0, 0);
    send_open(42, 6, 0);
    send_open(42, 64, 0, 2);
    send_abort(43, 0);
    send_abort(40, 0, 2);
    drain();
    expect_drops(drops_before, 6, "TAG_OPEN and TAG_ABORT");

    // The tag is unchanged by the drops: its two frames still go through
    send_data(40, 1024, 1);
    send_data(40, 1024, 1);
    drain();
    check_done_pending();
    check_conservation("drops");
  endtask

  // Dropped packets between good ones, and during a run of scheduler releases,
  // so that ingress returns meet releases
  task automatic test_mixed();
    int drops_before;
    int bad;
    drops_before = int'(crd_drops);
    release_delay  = 0;
    release_jitter = 40;
    bad = 0;
    for (int t = 44; t < 48; t++) begin
      send_open(t, 16384, 1);
    end
    for (int n = 0; n < 8; n++) begin
      for (int t = 44; t < 48; t++) begin
        send_data(t, 1024, 1);
        send_data(63, 4 * (1 + $urandom_range(40)), 0);
        bad++;
      end
    end
    hold[62] = 1'b1;
    send_open(62, 8192, 1);
    for (int n = 0; n < 3; n++) begin
      send_data(62, 1024, 1);
    end
    release_hold = 1;
    for (int n = 0; n < 4; n++) begin
      for (int t = 44; t < 48; t++) begin
        send_data(t, 1024, 1);
      end
    end
    idle();
    while (inflight.size() < 16) @(negedge clk);
    release_hold = 0;
    send_abort(62, 1);
    for (int n = 0; n < 12; n++) begin
      send_data(63, 16, 0);
      bad++;
    end
    drain();
    hold[62] = 1'b0;
    release_delay  = 12;
    release_jitter = 0;
    expect_drops(drops_before, bad, "mixed traffic");
    check_done_pending();
    check_conservation("mixed traffic");
  endtask

  task automatic test_abort();
    int drops_before;
    for (int t = 0; t < NUM_TAGS; t++) begin
      pulse_lines_of[t] = 0;
      pulse_dones_of[t] = 0;
    end

    // Staged frames only: the flush returns them with done on its last pulse
    hold[9] = 1'b1;
    send_open(9, 3072, 1);
    send_data(9, 1024, 1);
    send_data(9, 1024, 1);
    send_abort(9, 1);
    drops_before = int'(crd_drops);
    send_data(9, 1024, 0);
    send_abort(9, 0);
    drain();
    hold[9] = 1'b0;
    expect_drops(drops_before, 2, "after abort");
    if ((pulse_lines_of[9] != 12) || (pulse_dones_of[9] != 1)) begin
      fail($sformatf("abort of tag 9: %0d lines, %0d done pulses", pulse_lines_of[9], pulse_dones_of[9]));
    end

    // Empty chain: one pulse of no lines with done
    send_open(11, 512, 1);
    send_abort(11, 1);
    drain();
    if ((pulse_lines_of[11] != 0) || (pulse_dones_of[11] != 1)) begin
      fail($sformatf("abort of empty tag 11: %0d lines, %0d done pulses", pulse_lines_of[11],
                     pulse_dones_of[11]));
    end

    // A frame in flight: the flush carries no done, the frame's release does
    release_delay = 200;
    hold[10] = 1'b1;
    send_open(10, 2048, 1);
    send_data(10, 1024, 1);
    while (staged_of[10] == 0) @(negedge clk);
    for (int i = 0; i < staged.size(); i++) begin
      if (staged[i].tag == 6'd10) begin
        manual = staged[i];
        staged.delete(i);
        break;
      end
    end
    staged_of[10]--;
    manual_active = 1;
    for (int k = 1; k <= 4; k++) manual_pops.push_back(cycle + k);
    send_data(10, 1024, 1);
    send_abort(10, 1);
    drain();
    release_delay = 12;
    hold[10] = 1'b0;
    if ((pulse_lines_of[10] != 8) || (pulse_dones_of[10] != 1)) begin
      fail($sformatf("abort of tag 10: %0d lines, %0d done pulses", pulse_lines_of[10], pulse_dones_of[10]));
    end

    // The tags can be opened again
    send_transfer(9, 100);
    send_transfer(10, 1100);
    drain();
    check_done_pending();
    check_conservation("abort");
  endtask

  // Pop the last lines of frame A while frame B of the same tag is appended,
  // sweeping the pop across the append cycle.
  task automatic test_same_cycle(input bit single);
    int tag;
    int t0;
    for (int k = 0; k < 16; k++) begin
      tag = 48 + (k % 8);
      hold[tag] = 1'b1;
      send_open(tag, 1152, 1);
      send_data(tag, 1024, 1);
      idle();
      while (staged_of[tag] == 0) @(negedge clk);
      for (int i = 0; i < staged.size(); i++) begin
        if (staged[i].tag == 6'(tag)) begin
          manual = staged[i];
          staged.delete(i);
          break;
        end
      end
      staged_of[tag]--;
      manual_active = 1;
      if (single) begin
        for (int j = 1; j <= 3; j++) manual_pops.push_back(cycle + j);
        wait_cycles(6);
      end
      // Every other pass a short transfer of another tag takes a line first, so B
      // never gets the line that a stale next pointer of A's tail still names.
      if (k % 2 == 1) begin
        send_transfer(60, 16);
      end
      t0 = cycle;
      if (single) begin
        manual_pops.push_back(t0 + k);
      end else begin
        for (int j = 0; j < 4; j++) manual_pops.push_back(t0 + k + j);
      end
      send_data(tag, 128, 1);
      idle();
      while (manual_active) @(negedge clk);
      hold[tag] = 1'b0;
      drain();
    end
    check_done_pending();
    check_conservation(single ? "same cycle, one line" : "same cycle, several lines");
  endtask

  // ONE-BEAT PACKETS BEHIND A FOUR-LINE FRAME
  // With ev_ready held high, a DATA packet of four lines is followed back to
  // back by one-beat packets: TAG_OPENs, TAG_ABORTs and one-beat transfers of
  // their own tags. The four lines and those of the short frames append behind
  // their events, so a frame's event is taken while older frames still
  // append, and a flush must wait for the lines of its tag. s_axis_tready
  // must not fall with a beat waiting.
  task automatic test_one_beat_run();
    int beats;
    int took;
    int events_before;
    int first_cycle;
    int pops_before;
    int flushes_before;
    drain();
    ev_random      = 0;
    stalls         = 0;
    shown_most     = 0;
    events_before  = events_seen;
    pops_before    = pops_held;
    flushes_before = flushes_held;
    hold[15]       = 1'b1;
    count_stalls   = 1;
    first_cycle    = cycle;
    send_open(12, 1024, 1);
    send_open(2, 16, 1);
    send_open(3, 16, 1);
    send_open(15, 16, 1);
    send_data(12, 1024, 1);
    send_data(2, 16, 1);
    // a staged frame under abort: its flush waits for the frame's line
    send_data(15, 16, 1);
    send_abort(15, 1);
    send_data(3, 16, 1);
    for (int i = 0; i < 3; i++) begin
      send_open(5 + i, 64, 1);
      send_abort(5 + i, 1);
      send_open(8 + i, 16, 1);
      send_data(8 + i, 16, 1);
    end
    send_open(11, 16, 1);
    send_data(11, 16, 1);
    count_stalls = 0;
    idle();
    beats = 4 + 64 + 4 + 3 * 4 + 2;
    took  = cycle - first_cycle;
    $display("one-beat run: %0d beats in %0d cycles, %0d stalls, up to %0d frames shown, %0d pops and %0d flushes held",
             beats, took, stalls, shown_most, pops_held - pops_before, flushes_held - flushes_before);
    drain();
    hold[15] = 1'b0;
    if (stalls != 0) fail($sformatf("one-beat run: s_axis_tready low with a beat waiting in %0d cycles", stalls));
    if (took != beats) begin
      fail($sformatf("one-beat run: %0d beats took %0d cycles", beats, took));
    end
    if (shown_most < 3) fail($sformatf("one-beat run: at most %0d frames shown, case not reached", shown_most));
    if (pops_held == pops_before) fail("one-beat run: no pop waited for app_pending, case not reached");
    if (flushes_held == flushes_before) fail("one-beat run: no flush waited for app_pending, case not reached");
    if (events_seen - events_before != 23) begin
      fail($sformatf("one-beat run: %0d events, want 23", events_seen - events_before));
    end
    check_done_pending();
    check_conservation("one-beat run");
  endtask

  task automatic test_mid_reset();
    // The packets take longer than 40 cycles, so the reset cuts them.
    fork
      begin
        send_open(30, 4096, 1);
        send_data(30, 1024, 1);
        send_data(30, 1024, 1);
      end
    join_none
    wait_cycles(40);
    disable fork;
    apply_reset();
    while (init_pulses == 0) @(negedge clk);
    wait_cycles(1);
    if (!s_axis_tready) fail("tready low after the second reset");
    send_transfer(30, 2000);
    send_transfer(31, 64);
    drain();
    check_done_pending();
    check_conservation("after reset in traffic");
  endtask

  // LANE_MAP GUARD
  // Decode cycles of LANE_MAP writes and of accepted TAG_OPENs
  int map_decode_cycle = 0;
  int open_decode_cycle = 0;

  always @(posedge clk) begin
    if (cfg_wr_valid && (cfg_wr_addr == 8'h03)) begin
      map_decode_cycle = cycle - 1;
    end
    if (u_ingress.state_open) begin
      open_decode_cycle = cycle;
    end
  end

  // Writes made with no tag live, which every release applies
  task automatic set_config_idle(input int lane_map, input int quantum, input string where);
    drain();
    if (u_ingress.tag_live != '0) begin
      fail($sformatf("%s: tags %h still live", where, u_ingress.tag_live));
    end
    send_config(8'h03, lane_map, 0);
    send_config(8'h00, quantum, 1);
    idle();
    wait_cycles(6);
    if ((cfg_lane_map != 2'(lane_map)) || (cfg_quantum != 17'(quantum))) begin
      fail($sformatf("%s: idle writes not applied", where));
    end
  endtask

  // The tag's only frame stays in flight until the release is let go.
  task automatic open_held(input int tag);
    release_hold = 1;
    send_transfer(tag, 64);
    idle();
    while (inflight_of[tag] == 0) @(negedge clk);
  endtask

  // Returns at the falling edge inside the cycle of the tag's crd_tag_done
  // pulse, so a beat offered now is taken in that cycle.
  task automatic release_until_done(input int tag, output int pulse_cycle);
    int waited;
    waited = 0;
    release_hold = 0;
    while (!(crd_valid && crd_tag_done && (crd_tag == 6'(tag))) && (waited < 200)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("no crd_tag_done pulse for tag %0d", tag));
    end
    pulse_cycle = cycle;
  endtask

  task automatic check_config(input int lane_map, input int quantum, input string where);
    if (cfg_lane_map != 2'(lane_map)) begin
      fail($sformatf("%s: LANE_MAP %0d, want %0d", where, cfg_lane_map, lane_map));
    end
    if (cfg_quantum != 17'(quantum)) begin
      fail($sformatf("%s: QUANTUM %0d, want %0d", where, cfg_quantum, quantum));
    end
  endtask

  // A LANE_MAP beat taken while a tag is live waits behind a DATA beat held at
  // decode, in the skid register (a QUANTUM beat behind it) or in the pin
  // register (a QUANTUM beat ahead of it). The tag's pulse comes while it
  // waits, and decode is let go hold_after cycles later.
  task automatic test_map_waiting(input bit in_skid, input int hold_after);
    string where;
    int    drops_before;
    int    pulse_cycle;
    bit    reached;
    where = $sformatf("LANE_MAP held in the %0s register, %0d cycles past the pulse", in_skid ? "skid" : "pin",
                      hold_after);
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    open_held(20);

    // Closed tag: the DATA beat waits for a line, then is dropped
    lines_withheld = 1'b1;
    send_data(63, 16, 0);
    if (in_skid) begin
      send_config(8'h03, 1, 1);
      send_config(8'h00, 8192, 1);
    end else begin
      send_config(8'h00, 8192, 1);
      send_config(8'h03, 1, 1);
    end
    idle();
    wait_cycles(2);

    release_until_done(20, pulse_cycle);
    if (in_skid) begin
      reached = u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
                && (u_ingress.skid_beat.data[7:0] == 8'h03);
    end else begin
      reached = u_ingress.pin_valid && u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
                && (u_ingress.pin_beat.data[7:0] == 8'h03);
    end
    reached = reached && u_ingress.beat_valid && !s_axis_tready;
    if (!reached) begin
      fail($sformatf("%s: beat not waiting there at the pulse, case not reached", where));
    end
    wait_cycles(hold_after);
    lines_withheld = 1'b0;
    drain();

    if (map_decode_cycle <= pulse_cycle) begin
      fail($sformatf("%s: decoded in cycle %0d, pulse in %0d, case not reached", where, map_decode_cycle,
                     pulse_cycle));
    end
    check_config(0, 8192, where);
    expect_drops(drops_before, 2, where);
  endtask

  // A two-beat CONFIG packet whose first beat is taken in the pulse cycle and
  // second in the cycle after. Only a LANE_MAP beat in the pulse cycle is refused.
  task automatic test_map_straddle(input bit map_first);
    string where;
    int    drops_before;
    int    pulse_cycle;
    int    first_take;
    int    second_take;
    where = map_first ? "LANE_MAP in the pulse cycle, QUANTUM after" : "QUANTUM in the pulse cycle, LANE_MAP after";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    open_held(21);

    release_until_done(21, pulse_cycle);
    if (map_first) begin
      send_config(8'h03, 2, 0);
      first_take = cycle - 1;
      send_config(8'h00, 12288, 1);
    end else begin
      send_config(8'h00, 12288, 0);
      first_take = cycle - 1;
      send_config(8'h03, 2, 1);
    end
    second_take = cycle - 1;
    idle();
    if ((first_take != pulse_cycle) || (second_take != pulse_cycle + 1)) begin
      fail($sformatf("%s: beats taken in cycles %0d and %0d, pulse in %0d, case not reached", where,
                     first_take, second_take, pulse_cycle));
    end
    drain();

    check_config(map_first ? 0 : 2, 12288, where);
    expect_drops(drops_before, map_first ? 1 : 0, where);
  endtask

  // A one-beat LANE_MAP packet taken delay cycles after the pulse cycle of a
  // tag ended by the release of its final frame
  task automatic test_map_at_pulse(input int delay, input int value);
    string where;
    int    drops_before;
    int    pulse_cycle;
    int    take;
    bit    refused;
    where = $sformatf("LANE_MAP %0d taken at pulse + %0d", value, delay);
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    open_held(22);

    release_until_done(22, pulse_cycle);
    wait_cycles(delay);
    send_config(8'h03, value, 1);
    take = cycle - 1;
    idle();
    if (take != pulse_cycle + delay) begin
      fail($sformatf("%s: taken in cycle %0d, pulse in %0d, case not reached", where, take, pulse_cycle));
    end
    drain();

    refused = (delay == 0) || (value == 3);
    check_config(refused ? 0 : value, 4096, where);
    expect_drops(drops_before, refused ? 1 : 0, where);
  endtask

  // TAG_OPEN and LANE_MAP back to back: the open is decoded in the cycle
  // before the write, and the write is refused.
  task automatic test_map_after_open();
    string where;
    int    drops_before;
    int    open_take;
    int    map_take;
    where = "LANE_MAP right after a TAG_OPEN";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);

    send_open(23, 64, 1);
    open_take = cycle - 1;
    send_config(8'h03, 1, 1);
    map_take = cycle - 1;
    idle();
    wait_cycles(6);
    if ((map_take != open_take + 1) || (map_decode_cycle != open_decode_cycle + 1)) begin
      fail($sformatf("%s: taken in cycles %0d and %0d, decoded in %0d and %0d, case not reached", where,
                     open_take, map_take, open_decode_cycle, map_decode_cycle));
    end
    send_data(23, 64, 1);
    drain();

    check_config(0, 4096, where);
    expect_drops(drops_before, 1, where);
  endtask

  // A one-beat LANE_MAP packet taken lead cycles before the pulse of a tag
  // ended by the release of its final frame, with nothing stalled. A first
  // release of the same tag measures the delay from the release to the pulse.
  task automatic test_map_before_pulse(input int lead);
    string where;
    int    drops_before;
    int    release_cycle;
    int    pulse_cycle;
    int    delay;
    int    take;
    where = $sformatf("LANE_MAP taken %0d cycles before the pulse", lead);
    set_config_idle(0, 4096, where);
    open_held(24);
    release_cycle = cycle;
    release_until_done(24, pulse_cycle);
    delay = pulse_cycle - release_cycle;
    drain();
    if (delay <= lead) begin
      fail($sformatf("%s: the pulse comes %0d cycles after the release, case not reached", where, delay));
    end

    drops_before = int'(crd_drops);
    open_held(24);
    release_cycle = cycle;
    release_hold = 0;
    wait_cycles(delay - lead);
    send_config(8'h03, 1, 1);
    take = cycle - 1;
    idle();
    release_until_done(24, pulse_cycle);
    if ((take != pulse_cycle - lead) || (pulse_cycle - release_cycle != delay)) begin
      fail($sformatf("%s: taken in cycle %0d, pulse in %0d, case not reached", where, take, pulse_cycle));
    end
    drain();

    check_config(0, 4096, where);
    expect_drops(drops_before, 1, where);
  endtask

  // A LANE_MAP beat waits in the pin register behind a DATA beat held at
  // decode while the tag's pulse comes, and moves to the skid register when a
  // later beat is taken. Its record of the pulse must move with it.
  task automatic test_map_moved_to_skid();
    string where;
    int    drops_before;
    int    pulse_cycle;
    where = "LANE_MAP moved from the pin to the skid register after the pulse";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    open_held(25);

    lines_withheld = 1'b1;
    send_data(63, 16, 0);
    send_config(8'h03, 1, 1);
    idle();
    wait_cycles(2);
    release_until_done(25, pulse_cycle);
    if (!(u_ingress.pin_valid && !u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
          && (u_ingress.pin_beat.data[7:0] == 8'h03) && u_ingress.beat_valid)) begin
      fail($sformatf("%s: beat not alone in the pin register at the pulse, case not reached", where));
    end
    wait_cycles(2);
    send_config(8'h00, 8192, 1);
    idle();
    wait_cycles(2);
    if (!(u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
          && (u_ingress.skid_beat.data[7:0] == 8'h03))) begin
      fail($sformatf("%s: beat not moved to the skid register, case not reached", where));
    end
    lines_withheld = 1'b0;
    drain();

    check_config(0, 8192, where);
    expect_drops(drops_before, 2, where);
  endtask

  task automatic test_map_guard();
    test_map_waiting(1, 0);
    test_map_waiting(1, 3);
    test_map_waiting(0, 0);
    test_map_waiting(0, 3);
    test_map_straddle(0);
    test_map_straddle(1);
    test_map_at_pulse(0, 1);
    test_map_at_pulse(1, 1);
    test_map_at_pulse(0, 3);
    test_map_after_open();
    test_map_before_pulse(1);
    test_map_before_pulse(2);
    test_map_before_pulse(3);
    test_map_moved_to_skid();
    check_done_pending();
    check_conservation("LANE_MAP guard");
  endtask

  // LANE_MAP GUARD AND BUSY CONNECTIONS
  // From release 1.4 a LANE_MAP write is also refused when conn_busy is high
  // in any cycle from the beat's take to the write. No tag is live here
  // unless a test opens one. A plain write first gives the cycles from the
  // take to the decode.
  int map_lead = -1;

  task automatic busy_cycles(input int from, input int to);
    busy_from = from;
    busy_to   = to;
  endtask

  task automatic measure_map_lead();
    int take;
    set_config_idle(0, 4096, "plain LANE_MAP write");
    send_config(8'h03, 2, 1);
    take = cycle - 1;
    idle();
    drain();
    map_lead = map_decode_cycle - take;
    $display("LANE_MAP write decoded %0d cycles after its take", map_lead);
    check_config(2, 4096, "plain LANE_MAP write");
    if (map_lead < 1) begin
      fail($sformatf("plain LANE_MAP write decoded %0d cycles after its take", map_lead));
    end
  endtask

  // A one-beat LANE_MAP packet, with conn_busy high from `from` to `to`
  // cycles after its take
  task automatic test_busy_window(input int from, input int to, input int value, input bit refused);
    string where;
    int    drops_before;
    int    planned;
    int    take;
    bit    meets;
    where = $sformatf("LANE_MAP %0d, conn_busy from take + %0d to take + %0d (decode at take + %0d)", value, from,
                      to, map_lead);
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    planned = cycle;
    busy_cycles(planned + from, planned + to);
    send_config(8'h03, value, 1);
    take = cycle - 1;
    idle();
    wait_cycles(map_lead + 4);
    busy_cycles(1, 0);
    meets = (planned + to >= take) && (planned + from <= map_decode_cycle);
    if ((take != planned) || (map_decode_cycle - take != map_lead) || (meets != refused)) begin
      fail($sformatf("%s: taken in cycle %0d, planned for %0d, decoded in %0d, case not reached", where, take,
                     planned, map_decode_cycle));
    end
    drain();
    check_config(refused || (value == 3) ? 0 : value, 4096, where);
    expect_drops(drops_before, refused || (value == 3) ? 1 : 0, where);
  endtask

  // conn_busy high for one cycle while the beat waits behind a DATA beat held
  // at decode, in the skid register (a QUANTUM beat behind it) or in the pin
  // register (a QUANTUM beat ahead of it)
  task automatic test_busy_waiting(input bit in_skid);
    string where;
    int    drops_before;
    int    busy_cycle;
    bit    reached;
    where = $sformatf("conn_busy while LANE_MAP waits in the %0s register", in_skid ? "skid" : "pin");
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    lines_withheld = 1'b1;
    send_data(63, 16, 0);
    if (in_skid) begin
      send_config(8'h03, 1, 1);
      send_config(8'h00, 8192, 1);
    end else begin
      send_config(8'h00, 8192, 1);
      send_config(8'h03, 1, 1);
    end
    idle();
    wait_cycles(2);
    busy_cycle = cycle + 1;
    busy_cycles(busy_cycle, busy_cycle);
    wait_cycles(1);
    if (in_skid) begin
      reached = u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
                && (u_ingress.skid_beat.data[7:0] == 8'h03);
    end else begin
      reached = u_ingress.pin_valid && u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
                && (u_ingress.pin_beat.data[7:0] == 8'h03);
    end
    reached = reached && conn_busy && u_ingress.beat_valid && !s_axis_tready;
    if (!reached) begin
      fail($sformatf("%s: beat not waiting there while busy, case not reached", where));
    end
    wait_cycles(3);
    lines_withheld = 1'b0;
    drain();
    busy_cycles(1, 0);
    if (map_decode_cycle <= busy_cycle + 1) begin
      fail($sformatf("%s: decoded in cycle %0d, busy in %0d, case not reached", where, map_decode_cycle,
                     busy_cycle));
    end
    check_config(0, 8192, where);
    expect_drops(drops_before, 2, where);
  endtask

  // conn_busy high while the beat waits alone in the pin register, and low
  // again before a later beat moves it to the skid register
  task automatic test_busy_moved_to_skid();
    string where;
    int    drops_before;
    where = "conn_busy while LANE_MAP waits in the pin register, then moved to the skid register";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    lines_withheld = 1'b1;
    send_data(63, 16, 0);
    send_config(8'h03, 1, 1);
    idle();
    wait_cycles(2);
    busy_cycles(cycle + 1, cycle + 1);
    wait_cycles(1);
    if (!(conn_busy && u_ingress.pin_valid && !u_ingress.skid_valid && (u_ingress.pin_beat.user[7:6] == PKT_CONFIG)
          && (u_ingress.pin_beat.data[7:0] == 8'h03) && u_ingress.beat_valid)) begin
      fail($sformatf("%s: beat not alone in the pin register while busy, case not reached", where));
    end
    wait_cycles(2);
    send_config(8'h00, 8192, 1);
    idle();
    wait_cycles(2);
    if (!(u_ingress.skid_valid && (u_ingress.skid_beat.user[7:6] == PKT_CONFIG)
          && (u_ingress.skid_beat.data[7:0] == 8'h03))) begin
      fail($sformatf("%s: beat not moved to the skid register, case not reached", where));
    end
    lines_withheld = 1'b0;
    drain();
    busy_cycles(1, 0);
    check_config(0, 8192, where);
    expect_drops(drops_before, 2, where);
  endtask

  // Two beats of one packet taken in consecutive cycles, conn_busy high in
  // the first beat's cycle only: the record stays with the first beat.
  task automatic test_busy_straddle(input bit map_first);
    string where;
    int    drops_before;
    int    first_take;
    int    second_take;
    where = map_first ? "conn_busy at LANE_MAP's take, QUANTUM after" : "conn_busy at QUANTUM's take, LANE_MAP after";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    busy_cycles(cycle, cycle);
    if (map_first) begin
      send_config(8'h03, 2, 0);
      first_take = cycle - 1;
      send_config(8'h00, 12288, 1);
    end else begin
      send_config(8'h00, 12288, 0);
      first_take = cycle - 1;
      send_config(8'h03, 2, 1);
    end
    second_take = cycle - 1;
    idle();
    if ((first_take != busy_from) || (second_take != busy_to + 1)) begin
      fail($sformatf("%s: beats taken in cycles %0d and %0d, busy in %0d, case not reached", where,
                     first_take, second_take, busy_from));
    end
    drain();
    busy_cycles(1, 0);
    check_config(map_first ? 0 : 2, 12288, where);
    expect_drops(drops_before, map_first ? 1 : 0, where);
  endtask

  // A tag live and conn_busy high at the take: one refusal, counted once
  task automatic test_busy_and_live();
    string where;
    int    drops_before;
    int    pulse_cycle;
    int    take;
    where = "LANE_MAP with a tag live and conn_busy";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    open_held(26);
    busy_cycles(cycle - 2, cycle + 2);
    send_config(8'h03, 1, 1);
    take = cycle - 1;
    idle();
    if ((take < busy_from) || (take > busy_to) || (u_ingress.tag_live == '0)) begin
      fail($sformatf("%s: taken in cycle %0d, case not reached", where, take));
    end
    wait_cycles(map_lead + 4);
    busy_cycles(1, 0);
    release_until_done(26, pulse_cycle);
    drain();
    check_config(0, 4096, where);
    expect_drops(drops_before, 1, where);
  endtask

  // Another register written while conn_busy is high from its take to its
  // write: it takes its value unchanged and counts nothing.
  task automatic test_busy_other_register();
    string where;
    int    drops_before;
    int    take;
    where = "QUANTUM with conn_busy from take to write";
    set_config_idle(0, 4096, where);
    drops_before = int'(crd_drops);
    busy_cycles(cycle - 2, cycle + map_lead + 4);
    send_config(8'h00, 12288, 1);
    take = cycle - 1;
    idle();
    if ((take < busy_from) || (take + map_lead > busy_to)) begin
      fail($sformatf("%s: taken in cycle %0d, case not reached", where, take));
    end
    drain();
    busy_cycles(1, 0);
    check_config(0, 12288, where);
    expect_drops(drops_before, 0, where);
  endtask

  task automatic test_busy_guard();
    measure_map_lead();
    test_busy_window(0, 0, 1, 1);
    test_busy_window(-1, -1, 1, 0);
    test_busy_window(-4, -1, 2, 0);
    for (int k = 1; k <= map_lead; k++) begin
      test_busy_window(k, k, 2, 1);
    end
    test_busy_window(map_lead + 1, map_lead + 1, 1, 0);
    test_busy_window(map_lead + 1, map_lead + 6, 2, 0);
    test_busy_window(-3, map_lead + 3, 1, 1);
    test_busy_window(0, 0, 3, 1);
    test_busy_window(-1, -1, 3, 0);
    test_busy_waiting(1);
    test_busy_waiting(0);
    test_busy_moved_to_skid();
    test_busy_straddle(0);
    test_busy_straddle(1);
    test_busy_and_live();
    test_busy_other_register();
    check_done_pending();
    check_conservation("LANE_MAP guard with busy connections");
  endtask

  initial begin
    test_reset_start();
    test_config();
    test_good_packets();
    test_back_to_back();
    test_drops();
    test_mixed();
    test_abort();
    same_cycle_hits = 0;
    same_cycle_single = 0;
    test_same_cycle(1);
    $display("same cycle, one line: %0d pops met an append, %0d appends followed the pop of the only line",
             same_cycle_single, next_cycle_hits);
    if (same_cycle_single == 0) fail("no pop met an append on a one-line chain");
    if (next_cycle_hits == 0) fail("no append followed the pop of a chain's only line");
    same_cycle_hits = 0;
    next_cycle_hits = 0;
    test_same_cycle(0);
    $display("same cycle, several lines: %0d pops met an append, %0d appends followed the pop of the only line",
             same_cycle_hits, next_cycle_hits);
    if (same_cycle_hits == 0) fail("no pop met an append on a longer chain");
    test_one_beat_run();
    test_mid_reset();
    test_map_guard();
    test_busy_guard();
    $display("%0d lines, %0d events, %0d frames checked, %0d followed through app_pending", NUM_LINES, events_seen,
             frames_checked, appends_checked);
    if (appends_checked == 0) fail("no frame followed through app_pending");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
