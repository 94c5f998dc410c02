// Lane queue testbench: one queue against a model of its contract, with the release 1.0 queue in lockstep.

module sdp_fb_queue_tb;
  import sdp_pkg::*;

  localparam int SLOTS         = 12;      // entries of the circular queue
  localparam int DISP_LIMIT    = 12;      // disp_ready below this lq_count (16 in release 1.0)
  localparam int IMP_LIMIT     = 12;      // imp_ready below this lq_count (15 in release 1.0)
  localparam int RANDOM_CYCLES = 20000;
  localparam int RANDOM_SEED   = 1;       // each case reseeds, so that no case depends on those before it
  localparam int SHOWN         = 30;      // error lines printed for each case
  localparam int WATCHDOG      = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   shown = 0;
  bit   frozen = 1'b0;
  bit   keep_going = 1'b0;
  string case_name = "start";

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // After its first error a case drives and checks nothing more, since
  // stimulus made from a model that no longer matches the queue could break
  // the queue's own assertions and end the run before the other cases.
  // +keep_going drives on, to list the differences that follow.
  function automatic void fail(input string what);
    errors++;
    shown++;
    frozen = !keep_going;
    if (shown <= SHOWN) begin
      $display("ERROR at cycle %0d in %s: %s", cycle, case_name, what);
    end
  endfunction

  // QUEUE UNDER TEST
  logic                      disp_valid = 1'b0;
  logic                      disp_ready;
  frame_desc_t               disp_desc = '0;
  logic                      imp_valid = 1'b0;
  logic                      imp_ready;
  frame_desc_t               imp_desc = '0;
  logic                      exp_valid;
  logic                      exp_ready = 1'b0;
  frame_desc_t               exp_desc;
  logic                      xfer_valid;
  logic [5:0]                xfer_tag;
  logic                      abort_valid = 1'b0;
  logic [5:0]                abort_tag = '0;
  logic                      ret_valid;
  logic                      ret_ready = 1'b0;
  logic [5:0]                ret_tag;
  logic [2:0]                ret_count;
  logic [3:0][LINE_BITS-1:0] ret_lines;
  logic                      lane_ok = 1'b0;
  logic                      import_ok = 1'b0;
  logic                      settled = 1'b0;
  logic                      rewind = 1'b0;
  logic                      start = 1'b0;
  logic                      ack_take = 1'b0;
  logic                      fill_take = 1'b0;
  logic [4:0]                lq_count;
  logic [12:0]               waiting;
  logic [2:0]                sent;
  logic [2:0]                retire_count;
  logic                      abort_busy;
  logic                      wait_valid;
  logic [2:0]                wait_init;
  logic                      send_valid;
  logic [2:0]                send_init;
  logic                      send_cdp;
  logic [15:0]               send_ssp_tag;
  logic [15:0]               send_tptt;
  logic [31:0]               send_offset;
  logic [7:0]                send_dwords_m1;
  logic                      send_lead;
  logic                      cand_valid;
  logic [3:0][LINE_BITS-1:0] cand_lines;
  logic [6:0]                cand_words_m1;

  sdp_fb_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_desc      (disp_desc),
    .imp_valid      (imp_valid),
    .imp_ready      (imp_ready),
    .imp_desc       (imp_desc),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_desc       (exp_desc),
    .xfer_valid     (xfer_valid),
    .xfer_tag       (xfer_tag),
    .abort_valid    (abort_valid),
    .abort_tag      (abort_tag),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_tag        (ret_tag),
    .ret_count      (ret_count),
    .ret_lines      (ret_lines),
    .lane_ok        (lane_ok),
    .import_ok      (import_ok),
    .settled        (settled),
    .rewind         (rewind),
    .start          (start),
    .ack_take       (ack_take),
    .fill_take      (fill_take),
    .lq_count       (lq_count),
    .waiting        (waiting),
    .sent           (sent),
    .retire_count   (retire_count),
    .abort_busy     (abort_busy),
    .wait_valid     (wait_valid),
    .wait_init      (wait_init),
    .send_valid     (send_valid),
    .send_init      (send_init),
    .send_cdp       (send_cdp),
    .send_ssp_tag   (send_ssp_tag),
    .send_tptt      (send_tptt),
    .send_offset    (send_offset),
    .send_dwords_m1 (send_dwords_m1),
    .send_lead      (send_lead),
    .cand_valid     (cand_valid),
    .cand_lines     (cand_lines),
    .cand_words_m1  (cand_words_m1)
  );

  // RELEASE 1.0 LOCKSTEP
  bit lockstep_strict;
  int lockstep_mismatches;

  initial begin
    lockstep_strict = $test$plusargs("lockstep_strict");
  end

  sdp_fb_queue_lockstep #(
    .LANE (0)
  ) u_lockstep (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cycle          (cycle),
    .strict         (lockstep_strict),
    .disp_valid     (disp_valid),
    .disp_desc      (disp_desc),
    .imp_valid      (imp_valid),
    .imp_desc       (imp_desc),
    .exp_ready      (exp_ready),
    .abort_valid    (abort_valid),
    .abort_tag      (abort_tag),
    .ret_ready      (ret_ready),
    .lane_ok        (lane_ok),
    .import_ok      (import_ok),
    .settled        (settled),
    .rewind         (rewind),
    .start          (start),
    .ack_take       (ack_take),
    .fill_take      (fill_take),
    .disp_ready     (disp_ready),
    .imp_ready      (imp_ready),
    .exp_valid      (exp_valid),
    .exp_desc       (exp_desc),
    .xfer_valid     (xfer_valid),
    .xfer_tag       (xfer_tag),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_count      (ret_count),
    .ret_lines      (ret_lines),
    .lq_count       (lq_count),
    .waiting        (waiting),
    .sent           (sent),
    .retire_count   (retire_count),
    .abort_busy     (abort_busy),
    .wait_valid     (wait_valid),
    .wait_init      (wait_init),
    .send_valid     (send_valid),
    .send_init      (send_init),
    .send_cdp       (send_cdp),
    .send_ssp_tag   (send_ssp_tag),
    .send_tptt      (send_tptt),
    .send_offset    (send_offset),
    .send_dwords_m1 (send_dwords_m1),
    .send_lead      (send_lead),
    .cand_valid     (cand_valid),
    .cand_lines     (cand_lines),
    .cand_words_m1  (cand_words_m1),
    .mismatches     (lockstep_mismatches)
  );

  // FRAMES
  // A frame's id is its SSP TAG and is also spread over its lines, so that a
  // retire names the frame.
  int          next_id = 0;
  int          where [int];           // 1 in the lane, 2 retired, 3 exported
  int          entered_at [int];
  bit          acked [int];
  int          aborted_at [64];
  int          offset_of [64];

  function automatic frame_desc_t frame(input int tag, input int initiator, input int dwords);
    frame_desc_t d;
    int          id;
    id          = next_id++;
    d           = '0;
    d.tag       = 6'(tag);
    d.initiator = 3'(initiator);
    d.num_lines = 3'((dwords + 63) / 64);
    d.lines[0]  = LINE_BITS'(id);
    d.lines[1]  = LINE_BITS'(id >> LINE_BITS);
    d.lines[2]  = LINE_BITS'(tag);
    d.lines[3]  = LINE_BITS'(id * 5);
    d.dwords_m1 = 8'(dwords - 1);
    d.offset    = 32'(offset_of[tag]);
    d.ssp_tag   = 16'(id);
    d.tptt      = 16'(id) ^ 16'h5A3C;
    d.lead      = 1'b0;
    d.cdp       = 1'b0;
    offset_of[tag] += dwords * 4;
    return d;
  endfunction

  function automatic int id_of_lines(input logic [3:0][LINE_BITS-1:0] lines);
    return int'({lines[1], lines[0]});
  endfunction

  // MODEL OF THE QUEUE
  // Entries in send order. Each carries the circular-queue slot that it was
  // written to, the append count modulo SLOTS, which the cases use to reach
  // the wrap.
  typedef struct {
    frame_desc_t desc;                // desc.cdp is the entry's mark
    bit          drop;
    bit          lead;
    int          slot;
  } entry_t;

  typedef struct packed {
    logic [5:0]                tag;
    logic [2:0]                num_lines;
    logic [3:0][LINE_BITS-1:0] lines;
  } retire_t;

  entry_t      m_queue [$];
  int          m_sent;
  int          m_fill;
  bit          m_held;
  bit          m_held_drop;
  frame_desc_t m_held_desc;
  bit          m_abort;
  logic [5:0]  m_abort_tag;
  int          m_abort_left;
  retire_t     m_retire [$];
  bit          m_xfer;
  logic [5:0]  m_xfer_tag;
  int          m_writes;

  function automatic void model_reset();
    m_queue.delete();
    m_retire.delete();
    m_sent       = 0;
    m_fill       = 0;
    m_held       = 1'b0;
    m_held_drop  = 1'b0;
    m_held_desc  = '0;
    m_abort      = 1'b0;
    m_abort_tag  = '0;
    m_abort_left = 0;
    m_xfer       = 1'b0;
    m_xfer_tag   = '0;
    m_writes     = 0;
  endfunction

  // Expected outputs and moves of the current cycle
  bit          cdp_now [16];
  bit          drop_now [16];
  bit          any_drop;
  bit          head_drop;
  bit          e_abort_run;
  bit          e_abort_busy;
  int          e_lq_count;
  bit          e_exp_valid;
  frame_desc_t e_head;
  bit          e_imp_ready;
  bit          e_disp_ready;
  bit          e_send_valid;
  frame_desc_t e_send;
  bit          e_send_lead;
  bit          e_wait_valid;
  logic [2:0]  e_wait_init;
  bit          e_cand_valid;
  frame_desc_t e_cand;
  int          e_waiting;
  bit          exp_fire;
  bit          abort_step;
  bit          app_rotate;
  bit          app_import;
  bit          app_disp;
  bit          disp_load;
  bit          held_drop_now;
  bit          pop;

  function automatic bit first_of_tag(input int i);
    for (int j = 0; j < i; j++) begin
      if (m_queue[j].desc.tag == m_queue[i].desc.tag) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void evaluate();
    int count;
    count    = m_queue.size();
    any_drop = 1'b0;
    for (int i = 0; i < count; i++) begin
      cdp_now[i]  = m_queue[i].desc.cdp || (rewind && i < m_sent && first_of_tag(i));
      drop_now[i] = m_queue[i].drop || (m_abort && m_queue[i].desc.tag == m_abort_tag);
      any_drop    = any_drop || m_queue[i].drop;
    end
    head_drop    = count != 0 && drop_now[0];
    e_abort_run  = m_abort_left != 0;
    e_abort_busy = e_abort_run || any_drop || m_abort || m_held_drop;
    e_lq_count   = count + int'(m_held);
    e_head       = '0;
    if (count != 0) begin
      e_head     = m_queue[0].desc;
      e_head.cdp = cdp_now[0];
    end

    e_exp_valid  = settled && count != 0 && !e_abort_busy;
    e_imp_ready  = import_ok && !e_abort_busy && e_lq_count < IMP_LIMIT;
    e_disp_ready = !m_held && !e_abort_busy && e_lq_count < DISP_LIMIT;

    exp_fire      = e_exp_valid && exp_ready;
    abort_step    = e_abort_run && (!head_drop || m_retire.size() != 4);
    app_rotate    = abort_step && !head_drop;
    app_import    = imp_valid && e_imp_ready;
    app_disp      = m_held && !e_abort_run && !app_import;
    disp_load     = disp_valid && e_disp_ready;
    held_drop_now = m_held_drop || (m_abort && m_held && m_held_desc.tag == m_abort_tag);
    pop           = ack_take || exp_fire || abort_step;

    e_send_valid = count > m_sent;
    e_send       = '0;
    e_send_lead  = 1'b0;
    if (e_send_valid) begin
      e_send      = m_queue[m_sent].desc;
      e_send.cdp  = m_queue[m_sent].desc.cdp;   // the registered flag, without a rewind's mark
      e_send_lead = m_queue[m_sent].lead;
    end
    e_wait_valid = e_send_valid || m_held;
    e_wait_init  = e_send_valid ? e_send.initiator : m_held_desc.initiator;
    e_cand_valid = count > m_fill;
    e_cand       = e_cand_valid ? m_queue[m_fill].desc : '0;

    // dwords of the frames not yet started, headers included
    e_waiting = m_held ? int'(m_held_desc.dwords_m1) + 7 : 0;
    for (int i = m_sent; i < count; i++) begin
      e_waiting += int'(m_queue[i].desc.dwords_m1) + 7;
    end
  endfunction

  function automatic void expect_out(input string name, input logic [127:0] got, input logic [127:0] want,
                                     input bit valid);
    if (valid && got !== want) begin
      fail($sformatf("model: %s is %0h, expected %0h", name, got, want));
    end
  endfunction

  function automatic void check_outputs();
    retire_t r;
    r = m_retire.size() != 0 ? m_retire[0] : '0;
    expect_out("disp_ready", 128'(disp_ready), 128'(e_disp_ready), 1'b1);
    expect_out("imp_ready", 128'(imp_ready), 128'(e_imp_ready), 1'b1);
    expect_out("exp_valid", 128'(exp_valid), 128'(e_exp_valid), 1'b1);
    expect_out("exp_desc", 128'(exp_desc), 128'(e_head), e_exp_valid);
    expect_out("xfer_valid", 128'(xfer_valid), 128'(m_xfer), 1'b1);
    expect_out("xfer_tag", 128'(xfer_tag), 128'(m_xfer_tag), m_xfer);
    expect_out("ret_valid", 128'(ret_valid), 128'(m_retire.size() != 0), 1'b1);
    expect_out("ret_tag", 128'(ret_tag), 128'(r.tag), m_retire.size() != 0);
    expect_out("ret_count", 128'(ret_count), 128'(r.num_lines), m_retire.size() != 0);
    expect_out("ret_lines", 128'(ret_lines), 128'(r.lines), m_retire.size() != 0);
    expect_out("lq_count", 128'(lq_count), 128'(e_lq_count), 1'b1);
    expect_out("waiting", 128'(waiting), 128'(e_waiting), 1'b1);
    expect_out("sent", 128'(sent), 128'(m_sent), 1'b1);
    expect_out("retire_count", 128'(retire_count), 128'(m_retire.size()), 1'b1);
    expect_out("abort_busy", 128'(abort_busy), 128'(e_abort_busy), 1'b1);
    expect_out("wait_valid", 128'(wait_valid), 128'(e_wait_valid), 1'b1);
    expect_out("wait_init", 128'(wait_init), 128'(e_wait_init), e_wait_valid);
    expect_out("send_valid", 128'(send_valid), 128'(e_send_valid), 1'b1);
    expect_out("send_init", 128'(send_init), 128'(e_send.initiator), e_send_valid);
    expect_out("send_cdp", 128'(send_cdp), 128'(e_send.cdp), e_send_valid);
    expect_out("send_ssp_tag", 128'(send_ssp_tag), 128'(e_send.ssp_tag), e_send_valid);
    expect_out("send_tptt", 128'(send_tptt), 128'(e_send.tptt), e_send_valid);
    expect_out("send_offset", 128'(send_offset), 128'(e_send.offset), e_send_valid);
    expect_out("send_dwords_m1", 128'(send_dwords_m1), 128'(e_send.dwords_m1), e_send_valid);
    expect_out("send_lead", 128'(send_lead), 128'(e_send_lead), e_send_valid);
    expect_out("cand_valid", 128'(cand_valid), 128'(e_cand_valid), 1'b1);
    expect_out("cand_lines", 128'(cand_lines), 128'(e_cand.lines), e_cand_valid);
    expect_out("cand_words_m1", 128'(cand_words_m1), 128'(e_cand.dwords_m1[7:1]), e_cand_valid);
  endfunction

  function automatic void append(input frame_desc_t desc, input bit drop, input bit lead);
    entry_t e;
    e.desc = desc;
    e.drop = drop;
    e.lead = lead;
    e.slot = m_writes % SLOTS;
    m_queue.push_back(e);
    m_writes++;
  endfunction

  function automatic void model_step();
    entry_t head;
    int     count;
    bit     abort_start;
    count       = m_queue.size();
    abort_start = !e_abort_run && any_drop;

    for (int i = 0; i < count; i++) begin
      m_queue[i].desc.cdp = cdp_now[i];
      m_queue[i].drop     = drop_now[i];
    end

    if (m_retire.size() != 0 && ret_ready) begin
      void'(m_retire.pop_front());
    end
    if (pop) begin
      head = m_queue.pop_front();
      if (ack_take || (abort_step && head.drop)) begin
        m_retire.push_back('{tag: head.desc.tag, num_lines: head.desc.num_lines, lines: head.desc.lines});
      end
    end
    m_xfer = exp_fire;
    if (exp_fire) begin
      m_xfer_tag = head.desc.tag;
    end

    if (app_rotate) begin
      append(head.desc, 1'b0, 1'b0);
    end else if (app_import) begin
      append(imp_desc, 1'b0, 1'b0);
    end else if (app_disp) begin
      append(m_held_desc, held_drop_now, m_held_desc.lead);
    end

    if (rewind) begin
      foreach (m_queue[i]) begin
        m_queue[i].lead = 1'b0;
      end
      m_sent = 0;
      m_fill = 0;
    end else begin
      m_sent += int'(start) - int'(ack_take);
      m_fill += int'(fill_take) - int'(ack_take);
    end

    m_held_drop = m_held && !app_disp && held_drop_now;
    m_held      = disp_load || (m_held && !app_disp);
    if (disp_load) begin
      m_held_desc = disp_desc;
    end

    if (abort_start) begin
      m_abort_left = count;
    end else if (abort_step) begin
      m_abort_left--;
    end
    m_abort = abort_valid && !lane_ok;
    if (abort_valid) begin
      m_abort_tag = abort_tag;
    end
  endfunction

  // The slots of entries lo to hi run across the end of the circular queue
  function automatic bit wraps(input int lo, input int hi);
    for (int i = lo + 1; i <= hi && i < m_queue.size(); i++) begin
      if (m_queue[i].slot < m_queue[i-1].slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ENVIRONMENT
  // The builder, scheduler, fill engine, link and partner lane around the
  // queue, reduced to what the queue sees. Scenarios set the knobs.
  bit  lane_up;
  bit  conn_want;
  int  conn_init_knob;
  int  resp_rate;
  bit  nak_next;
  int  nak_rate;
  int  fill_rate;
  int  start_rate;
  int  ret_rate;
  int  exp_rate;
  bit  partner_ok;
  int  fill_budget;
  int  start_budget;
  bit  disp_any;
  int  imp_rate;
  int  abort_when;
  int  abort_next_tag;
  frame_desc_t disp_list [$];
  frame_desc_t imp_list [$];
  frame_desc_t partner_list [$];

  localparam int ABORT_NONE   = 0;
  localparam int ABORT_NOW    = 1;
  localparam int ABORT_POP    = 2;
  localparam int ABORT_APPEND = 3;
  localparam int ABORT_LOAD   = 4;

  // builder registers
  bit  ok_d;
  bit  live_d;
  bit  conn_active;
  int  ignore;
  bit  fill_pending;
  bit  cancel_q;
  bit  exporting;
  bit  imp_moving;
  bit  disp_taken;

  // decisions of the current cycle
  bit  live;
  bit  response;
  bit  nak_take;
  bit  fill_set;

  function automatic void defaults();
    lane_up        = 1'b1;
    conn_want      = 1'b1;
    conn_init_knob = 0;
    resp_rate      = 30;
    nak_next       = 1'b0;
    nak_rate       = 0;
    fill_rate      = 60;
    start_rate     = 80;
    ret_rate       = 70;
    exp_rate       = 60;
    partner_ok     = 1'b1;
    fill_budget    = -1;
    start_budget   = -1;
    disp_any       = 1'b0;
    imp_rate       = 70;
    abort_when     = ABORT_NONE;
    disp_list.delete();
    imp_list.delete();
    partner_list.delete();
  endfunction

  function automatic void env_reset();
    ok_d         = 1'b0;
    live_d       = 1'b0;
    conn_active  = 1'b0;
    ignore       = 0;
    fill_pending = 1'b0;
    cancel_q     = 1'b0;
    exporting    = 1'b0;
    imp_moving   = 1'b0;
    disp_taken   = 1'b0;
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int partner_count();
    return partner_list.size() + imp_list.size();
  endfunction

  // Inputs of one cycle, set at the falling edge
  task automatic drive();
    bit abort_fire;
    rewind      = 1'b0;
    start       = 1'b0;
    ack_take    = 1'b0;
    fill_take   = 1'b0;
    abort_valid = 1'b0;

    if (frozen && !rst) begin
      settled    = !lane_ok && !ok_d;
      disp_valid = 1'b0;
      imp_valid  = 1'b0;
      exp_ready  = 1'b0;
      ret_ready  = 1'b0;
      return;
    end
    if (rst) begin
      lane_ok    = 1'b0;
      settled    = 1'b0;
      import_ok  = 1'b0;
      disp_valid = 1'b0;
      imp_valid  = 1'b0;
      exp_ready  = 1'b0;
      ret_ready  = 1'b0;
      return;
    end

    lane_ok   = lane_up && !exporting;
    settled   = !lane_ok && !ok_d;
    live      = conn_active && lane_ok;
    import_ok = lane_ok || imp_moving;
    evaluate();

    // responses in order, those of the frames behind a NAK skipped
    response = live && m_sent + ignore != 0 && chance(resp_rate);
    nak_take = response && ignore == 0 && m_sent != 0 && (nak_next || chance(nak_rate));
    ack_take = response && ignore == 0 && m_sent != 0 && !nak_take;
    rewind   = nak_take || (live_d && !live) || (ok_d && !lane_ok);

    // fill engine
    fill_take = fill_pending && fill_budget != 0 && chance(fill_rate);
    fill_set  = e_cand_valid && lane_ok && !e_abort_busy && !rewind && !cancel_q && !fill_pending;

    start = live && !rewind && !e_abort_busy && e_send_valid && int'(e_send.initiator) == conn_init_knob
            && m_sent < m_fill && m_sent + ignore + m_retire.size() < 4 && start_budget != 0
            && chance(start_rate);

    ret_ready = chance(ret_rate);
    exp_ready = partner_ok && chance(exp_rate);

    // dispatch, held until taken, under the lane and port caps
    if (disp_valid && disp_taken) begin
      disp_valid = 1'b0;
    end
    if (!disp_valid && disp_list.size() != 0 && (conn_active || disp_any)
        && e_lq_count < LQ_CAP && e_lq_count + partner_count() < PORT_CAP) begin
      disp_valid = 1'b1;
      disp_desc  = disp_list.pop_front();
    end

    // the partner's move into this lane
    imp_valid = imp_list.size() != 0 && chance(imp_rate);
    if (imp_valid) begin
      imp_desc = imp_list[0];
    end

    evaluate();
    case (abort_when)
      ABORT_NOW:    abort_fire = 1'b1;
      ABORT_POP:    abort_fire = !lane_ok && exp_fire;
      ABORT_APPEND: abort_fire = !lane_ok && (app_import || app_disp);
      ABORT_LOAD:   abort_fire = !lane_ok && disp_load;
      default:      abort_fire = 1'b0;
    endcase
    if (abort_fire) begin
      abort_valid = 1'b1;
      abort_tag   = 6'(abort_next_tag);
      abort_when  = ABORT_NONE;
    end
  endtask

  function automatic void env_step();
    if (nak_take) begin
      ignore = m_sent - 1;
    end else if (rewind) begin
      ignore = 0;
    end else if (response && ignore != 0) begin
      ignore--;
    end
    if (nak_take) begin
      nak_next = 1'b0;
    end
    if (fill_take && fill_budget > 0) begin
      fill_budget--;
    end
    if (start && start_budget > 0) begin
      start_budget--;
    end
    fill_pending = !rewind && (fill_set || (fill_pending && !fill_take));
    cancel_q     = rewind;
    ok_d         = lane_ok;
    live_d       = live;
    conn_active  = conn_want && lane_ok;
    disp_taken   = disp_valid && disp_ready;
    if (app_import) begin
      void'(imp_list.pop_front());
    end
    imp_moving = app_import || (imp_moving && imp_list.size() != 0);
  endfunction

  function automatic void env_step_after();
    exporting = exp_fire || (exporting && (m_queue.size() != 0 || m_held || disp_valid));
  endfunction

  // SCOREBOARD
  // Every frame that enters leaves once, retired after its ACK or after an
  // abort of its tag while the lane was not ok, or exported.
  function automatic void enter(input int id);
    if (where.exists(id) && where[id] == 1) begin
      fail($sformatf("frame %0d entered twice", id));
    end
    where[id]      = 1;
    entered_at[id] = cycle;
    acked[id]      = 1'b0;
  endfunction

  function automatic void scoreboard();
    int id;
    if (disp_valid && disp_ready) begin
      enter(int'(disp_desc.ssp_tag));
    end
    if (imp_valid && imp_ready) begin
      enter(int'(imp_desc.ssp_tag));
    end
    if (ack_take && m_queue.size() != 0) begin
      acked[int'(m_queue[0].desc.ssp_tag)] = 1'b1;
    end
    if (abort_valid && !lane_ok) begin
      aborted_at[abort_tag] = cycle;
    end
    if (ret_valid && ret_ready) begin
      id = id_of_lines(ret_lines);
      if (!where.exists(id) || where[id] != 1) begin
        fail($sformatf("retire of frame %0d, which is not in the lane", id));
      end else if (!acked[id] && !(aborted_at[ret_tag] >= entered_at[id])) begin
        fail($sformatf("frame %0d retired without an ACK or an abort of tag %0d", id, ret_tag));
      end else begin
        where[id] = 2;
        retired++;
      end
    end
    if (exp_valid && exp_ready) begin
      id = int'(exp_desc.ssp_tag);
      if (!where.exists(id) || where[id] != 1) begin
        fail($sformatf("export of frame %0d, which is not in the lane", id));
      end else begin
        where[id] = 3;
        exported_ids.push_back(id);
        exported_cdp.push_back(exp_desc.cdp);
        partner_list.push_back(exp_desc);
      end
    end
    if (start) begin
      started_ids.push_back(int'(send_ssp_tag));
      started_cdp.push_back(send_cdp);
    end
  endfunction

  // the frames in the lane by the scoreboard against the model
  function automatic void check_held_frames();
    int in_lane;
    int held;
    in_lane = 0;
    held    = m_queue.size() + int'(m_held) + m_retire.size();
    foreach (where[id]) begin
      in_lane += int'(where[id] == 1);
    end
    if (in_lane != held) begin
      fail($sformatf("%0d frames entered and did not leave, the queue holds %0d", in_lane, held));
    end
  endfunction

  // CASE RECORDS
  int          retired;
  int          exported_ids [$];
  bit          exported_cdp [$];
  int          started_ids [$];
  bit          started_cdp [$];
  int          n_appends;
  int          n_imports;
  int          n_pops;
  int          n_acks;
  int          n_rewinds;
  int          n_naks;
  int          n_exports;
  int          n_aborts;
  int          n_drops;
  int          max_count;
  bit          seen_full;
  bit          seen_sent_wrap;
  bit          seen_write_wrap_sent;
  bit          seen_nak4_wrap;
  bit          seen_import_busy;
  bit          seen_abort_pop;
  bit          seen_abort_append;
  bit          seen_abort_load;
  int          abort_wrap_passes;
  bit          seen_export_wrap;
  bit          seen_pass_lane_ok;
  int          n_abort_rewinds;
  int          n_full_rotates;

  function automatic void clear_records();
    retired   = 0;
    n_appends = 0;
    n_imports = 0;
    n_pops    = 0;
    n_acks    = 0;
    n_rewinds = 0;
    n_naks    = 0;
    n_exports = 0;
    n_aborts  = 0;
    n_drops   = 0;
    max_count = 0;
    exported_ids.delete();
    exported_cdp.delete();
    started_ids.delete();
    started_cdp.delete();
    seen_full            = 1'b0;
    seen_sent_wrap       = 1'b0;
    seen_write_wrap_sent = 1'b0;
    seen_nak4_wrap       = 1'b0;
    seen_import_busy     = 1'b0;
    seen_abort_pop       = 1'b0;
    seen_abort_append    = 1'b0;
    seen_abort_load      = 1'b0;
    abort_wrap_passes    = 0;
    seen_export_wrap     = 1'b0;
    seen_pass_lane_ok    = 1'b0;
    n_abort_rewinds      = 0;
    n_full_rotates       = 0;
  endfunction

  // marked entries on both sides of the end of the circular queue
  function automatic bit marks_wrap();
    int first;
    int last;
    first = -1;
    last  = -1;
    foreach (m_queue[i]) begin
      if (m_queue[i].drop) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    return first >= 0 && wraps(first, last);
  endfunction

  function automatic void record();
    int count;
    count = m_queue.size();
    if (e_lq_count > max_count) begin
      max_count = e_lq_count;
    end
    if (e_lq_count > PORT_CAP) begin
      fail($sformatf("bench broke the caps: %0d frames on the lane", e_lq_count));
    end
    n_appends += int'(app_disp);
    n_imports += int'(app_import);
    n_pops    += int'(pop);
    n_acks    += int'(ack_take);
    n_rewinds += int'(rewind);
    n_naks    += int'(nak_take);
    n_exports += int'(exp_fire);
    n_drops   += int'(abort_step && head_drop);
    if (!e_abort_run && any_drop) begin
      n_aborts++;
      if (marks_wrap()) begin
        abort_wrap_passes++;
      end
    end
    seen_full      = seen_full || count == SLOTS;
    seen_sent_wrap = seen_sent_wrap || (m_sent >= 2 && wraps(0, m_sent - 1));
    if ((app_disp || app_import || app_rotate) && m_writes % SLOTS == 0 && m_writes != 0 && m_sent != 0
        && !(pop && m_sent == 1)) begin
      seen_write_wrap_sent = 1'b1;
    end
    seen_nak4_wrap    = seen_nak4_wrap || (nak_take && m_sent == 4 && wraps(0, 3));
    seen_import_busy  = seen_import_busy || (app_import && m_sent != 0 && m_fill > m_sent && count > m_fill);
    seen_abort_pop    = seen_abort_pop || (abort_valid && !lane_ok && exp_fire);
    seen_abort_append = seen_abort_append || (abort_valid && !lane_ok && (app_import || app_disp));
    seen_abort_load   = seen_abort_load || (abort_valid && !lane_ok && disp_load);
    seen_export_wrap  = seen_export_wrap || (exp_fire && wraps(0, count - 1));
    seen_pass_lane_ok = seen_pass_lane_ok || (!e_abort_run && any_drop && lane_ok);
    n_abort_rewinds  += int'(rewind && abort_step);
    n_full_rotates   += int'(app_rotate && count == SLOTS);
  endfunction

  // CLOCK EDGE
  // Check every output against the model, then advance the model and the
  // environment, before the edge moves the queue.
  always @(posedge clk) begin
    if (rst) begin
      model_reset();
      env_reset();
    end else begin
      evaluate();
      if (!frozen) begin
        check_outputs();
        record();
        scoreboard();
      end
      env_step();
      model_step();
      env_step_after();
    end
  end

  // SCENARIO HELPERS
  int    case_errors;
  int    case_mismatches;
  int    case_number = 0;
  int    seed_offset = 0;
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      drive();
    end
  endtask

  task automatic reset_queue();
    rst = 1'b1;
    tick(3);
    defaults();
    where.delete();
    entered_at.delete();
    acked.delete();
    for (int t = 0; t < 64; t++) begin
      aborted_at[t] = -1;
      offset_of[t]  = 32'h1000 * t;
    end
    rst = 1'b0;
  endtask

  task automatic begin_case(input string name);
    case_name       = name;
    case_errors     = errors;
    case_mismatches = lockstep_mismatches;
    shown           = 0;
    $display("case %s from cycle %0d", name, cycle);
    case_number++;
    void'($urandom(RANDOM_SEED + 1000 * case_number + seed_offset));
    reset_queue();
    frozen = 1'b0;
    clear_records();
  endtask

  task automatic end_case(input bit reached, input string detail);
    int model_errors;
    int differences;
    if (!frozen) begin
      check_held_frames();
    end
    model_errors = errors - case_errors;
    differences  = lockstep_mismatches - case_mismatches;
    if (model_errors != 0 || differences != 0) begin
      $display("CASE %s FAIL: %0d model errors, %0d lockstep differences (%s)", case_name, model_errors,
               differences, detail);
      if (frozen) begin
        $display("case %s stopped at its first error", case_name);
      end
      cases_failed++;
    end else if (!reached) begin
      $display("CASE %s FAIL: case not reached (%s)", case_name, detail);
      cases_failed++;
    end else begin
      $display("CASE %s PASS: %s", case_name, detail);
      cases_passed++;
    end
  endtask

  // appends and retires single frames until the next append lands in slot
  task automatic advance_to_slot(input int slot, input int tag, input int initiator);
    conn_init_knob = initiator;
    for (int t = 0; t < 2000 && (m_writes % SLOTS != slot || e_lq_count != 0 || m_retire.size() != 0); t++) begin
      if (e_lq_count == 0 && disp_list.size() == 0 && !disp_valid && m_writes % SLOTS != slot) begin
        disp_list.push_back(frame(tag, initiator, 8));
      end
      tick();
    end
    if (m_writes % SLOTS != slot) begin
      fail($sformatf("could not bring the write position to slot %0d", slot));
    end
  endtask

  task automatic wait_empty(input int limit);
    for (int t = 0; t < limit && (e_lq_count != 0 || m_retire.size() != 0 || disp_valid
                                  || disp_list.size() != 0 || imp_list.size() != 0 || e_abort_busy); t++) begin
      tick();
    end
    if (e_lq_count != 0 || m_retire.size() != 0) begin
      fail($sformatf("queue not empty after %0d cycles: %0d frames, %0d retires", limit, e_lq_count, m_retire.size()));
    end
  endtask

  // The frames of drop_tag must be retired without an ACK, and the starts
  // from index first must be the other frames in order, each marked when it
  // was the first of its tag among the sent frames at the head.
  function automatic int check_restart(input int first, input int ids [$], input int tags [$], input int sent,
                                       input int drop_tag);
    int kept [$];
    bit marks [$];
    bit mark;
    int matched;
    foreach (ids[k]) begin
      if (tags[k] == drop_tag) begin
        if (!where.exists(ids[k]) || where[ids[k]] != 2 || acked[ids[k]]) begin
          fail($sformatf("frame %0d of tag %0d was not dropped", ids[k], drop_tag));
        end
        continue;
      end
      mark = k < sent;
      for (int j = 0; j < k; j++) begin
        mark = mark && tags[j] != tags[k];
      end
      kept.push_back(ids[k]);
      marks.push_back(mark);
    end

    if (started_ids.size() - first != kept.size()) begin
      fail($sformatf("%0d starts after the failure, expected %0d", started_ids.size() - first, kept.size()));
    end
    matched = 0;
    for (int k = 0; k < kept.size() && first + k < started_ids.size(); k++) begin
      if (started_ids[first + k] != kept[k] || started_cdp[first + k] != marks[k]) begin
        fail($sformatf("start %0d after the failure is frame %0d cdp %0d, expected frame %0d cdp %0d", k,
                       started_ids[first + k], started_cdp[first + k], kept[k], marks[k]));
      end else begin
        matched++;
      end
    end
    return matched;
  endfunction

  // CASES
  task automatic case_traffic();
    int          total;
    frame_desc_t d;
    begin_case("traffic");
    total          = 30;
    conn_init_knob = 1;
    for (int k = 0; k < total; k++) begin
      d      = frame(1 + k % 3, 1, 1 + (k * 37) % 256);
      d.lead = k != 0;
      disp_list.push_back(d);
    end
    wait_empty(8000);
    end_case(retired == total && n_acks == total && m_writes > 2 * SLOTS,
             $sformatf("%0d frames appended, sent and retired by ACK, %0d writes", retired, m_writes));
  endtask

  task automatic case_full();
    int  own;
    bit  drained;
    begin_case("full");
    conn_init_knob = 2;
    resp_rate      = 0;
    for (int k = 0; k < 6; k++) begin
      partner_list.push_back(frame(8 + k % 2, 2, 40 + k));
    end
    for (int k = 0; k < 6; k++) begin
      disp_list.push_back(frame(4 + k % 2, 2, 100 + 20 * k));
    end
    for (int t = 0; t < 500 && !(e_lq_count == LQ_CAP && m_sent == 4); t++) begin
      tick();
    end
    own = e_lq_count;

    // the partner fails and moves its six frames over
    imp_list = partner_list;
    partner_list.delete();
    for (int t = 0; t < 500 && m_queue.size() != SLOTS; t++) begin
      tick();
    end
    tick(20);
    resp_rate = 30;
    wait_empty(4000);
    drained = seen_full && e_lq_count == 0;
    end_case(own == LQ_CAP && drained && retired == 12,
             $sformatf("%0d own and 6 imported frames, %0d at most, %0d retired", own, max_count, retired));
  endtask

  task automatic case_wrap_sent();
    int retired_before;
    begin_case("wrap_sent");
    advance_to_slot(10, 10, 3);
    retired_before = retired;
    resp_rate = 0;
    disp_list.push_back(frame(11, 3, 30));
    disp_list.push_back(frame(12, 3, 30));
    for (int t = 0; t < 300 && m_sent != 2; t++) begin
      tick();
    end
    for (int k = 0; k < 4; k++) begin
      disp_list.push_back(frame(11 + k % 2, 3, 30));
    end
    for (int t = 0; t < 300 && m_sent != 4; t++) begin
      tick();
    end
    tick(10);
    resp_rate = 30;
    wait_empty(3000);
    end_case(seen_write_wrap_sent && seen_sent_wrap && retired - retired_before == 6,
             $sformatf("write position wrapped under 2 sent frames, 4 sent across it, %0d retired", retired - retired_before));
  endtask

  task automatic case_nak_wrap();
    int tags [6] = '{21, 22, 21, 23, 21, 22};
    int ids [6];
    bit want [6];
    int first;
    int resent;
    bit cdp_ok;
    begin_case("nak_wrap");
    advance_to_slot(10, 20, 4);
    resp_rate = 0;
    foreach (tags[k]) begin
      disp_list.push_back(frame(tags[k], 4, 20 + k));
      ids[k] = next_id - 1;
    end
    for (int t = 0; t < 300 && m_sent != 4; t++) begin
      tick();
    end
    tick(5);
    first    = started_ids.size();
    nak_next = 1'b1;
    resp_rate = 30;
    wait_empty(3000);

    // the first resent frame of each tag is marked and the rest are not
    want   = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    resent = 0;
    cdp_ok = started_ids.size() == first + 6;
    for (int k = 0; k < 6 && cdp_ok; k++) begin
      if (started_ids[first + k] != ids[k] || started_cdp[first + k] != want[k]) begin
        fail($sformatf("nak_wrap: start %0d after the NAK is frame %0d cdp %0d, expected frame %0d cdp %0d", k,
                       started_ids[first + k], started_cdp[first + k], ids[k], want[k]));
      end
      resent++;
    end
    if (!cdp_ok) begin
      fail($sformatf("nak_wrap: %0d starts after the NAK, expected 6", started_ids.size() - first));
    end
    end_case(seen_nak4_wrap && resent == 6,
             $sformatf("NAK with 4 sent across the wrap, %0d frames resent, CHANGING DATA POINTER on 1, 2, 4", resent));
  endtask

  task automatic case_import();
    frame_desc_t d;
    begin_case("import_sending");
    conn_init_knob = 5;
    resp_rate      = 0;
    fill_budget    = 3;
    start_budget   = 2;
    for (int k = 0; k < 5; k++) begin
      disp_list.push_back(frame(30 + k % 2, 5, 64));
    end
    for (int k = 0; k < 3; k++) begin
      d     = frame(40 + k % 2, 5, 32);
      d.cdp = k == 0;
      partner_list.push_back(d);
    end
    for (int t = 0; t < 300 && !(m_sent == 2 && m_fill == 3 && m_queue.size() == 5); t++) begin
      tick();
    end
    imp_list = partner_list;
    partner_list.delete();
    for (int t = 0; t < 100 && imp_list.size() != 0; t++) begin
      tick();
    end
    fill_budget  = -1;
    start_budget = -1;
    resp_rate    = 30;
    wait_empty(3000);
    end_case(seen_import_busy && n_imports == 3 && retired == 8,
             $sformatf("%0d frames imported behind 2 sent and 1 filled, %0d retired", n_imports, retired));
  endtask

  task automatic case_abort();
    int tags_a [6] = '{51, 52, 51, 52, 51, 52};
    int tags_b [3] = '{53, 54, 53};
    int first_pass;
    begin_case("abort");

    // parked queue across the wrap, exported, with an abort in a pop cycle
    advance_to_slot(8, 50, 6);
    resp_rate = 0;
    foreach (tags_a[k]) begin
      disp_list.push_back(frame(tags_a[k], 6, 16));
    end
    for (int t = 0; t < 300 && !(m_queue.size() == 6 && m_sent == 4); t++) begin
      tick();
    end
    partner_ok = 1'b0;
    lane_up    = 1'b0;
    tick(4);
    partner_ok     = 1'b1;
    exp_rate       = 100;
    abort_next_tag = 51;
    abort_when     = ABORT_POP;
    wait_empty(500);
    first_pass = abort_wrap_passes;
    lane_up    = 1'b1;
    exp_rate   = 60;
    resp_rate  = 30;
    tick(4);

    // a partner's move into the lane, the lane failing under it, an abort
    // in an import's append cycle, then one in a dispatch's load cycle
    partner_list.delete();
    advance_to_slot(10, 50, 6);
    conn_want = 1'b0;
    disp_any  = 1'b1;
    foreach (tags_b[k]) begin
      disp_list.push_back(frame(tags_b[k], 6, 24));
    end
    for (int t = 0; t < 100 && m_queue.size() != 3; t++) begin
      tick();
    end
    partner_ok = 1'b0;
    imp_rate   = 40;
    for (int k = 0; k < 5; k++) begin
      imp_list.push_back(frame(55, 6, 12));
    end
    for (int t = 0; t < 100 && !imp_moving; t++) begin
      tick();
    end
    lane_up        = 1'b0;
    abort_next_tag = 53;
    abort_when     = ABORT_APPEND;
    for (int t = 0; t < 200 && (abort_when != ABORT_NONE || e_abort_busy); t++) begin
      tick();
    end
    disp_list.push_back(frame(54, 6, 24));
    disp_list.push_back(frame(54, 6, 24));
    abort_next_tag = 54;
    abort_when     = ABORT_LOAD;
    for (int t = 0; t < 200 && (abort_when != ABORT_NONE || e_abort_busy || imp_list.size() != 0); t++) begin
      tick();
    end

    // the lane returns and sends what is left
    tick(10);
    lane_up   = 1'b1;
    disp_any  = 1'b0;
    conn_want = 1'b1;
    resp_rate = 30;
    wait_empty(3000);
    end_case(seen_abort_pop && seen_abort_append && seen_abort_load && first_pass >= 1 && abort_wrap_passes >= 2,
             $sformatf("%0d abort passes, %0d across the wrap, %0d frames dropped, %0d exported", n_aborts,
                       abort_wrap_passes, n_drops, n_exports));
  endtask

  task automatic case_export();
    int tags [5] = '{60, 61, 62, 60, 61};
    int ids [5];
    int late;
    bit want [6];
    bit order_ok;
    begin_case("export");
    advance_to_slot(8, 50, 7);
    resp_rate = 0;
    foreach (tags[k]) begin
      disp_list.push_back(frame(tags[k], 7, 50 + k));
      ids[k] = next_id - 1;
    end
    for (int t = 0; t < 400 && !(m_queue.size() == 5 && m_sent == 4); t++) begin
      tick();
    end

    // the lane fails with 4 sent, one more frame committed on the way
    partner_ok = 1'b0;
    lane_up    = 1'b0;
    disp_any   = 1'b1;
    disp_list.push_back(frame(61, 7, 10));
    late = next_id - 1;
    tick(3);
    partner_ok = 1'b1;
    wait_empty(500);

    want     = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    order_ok = exported_ids.size() == 6;
    for (int k = 0; k < 6 && order_ok; k++) begin
      if (exported_ids[k] != (k < 5 ? ids[k] : late) || exported_cdp[k] != want[k]) begin
        fail($sformatf("export %0d is frame %0d cdp %0d, expected frame %0d cdp %0d", k, exported_ids[k],
                       exported_cdp[k], k < 5 ? ids[k] : late, want[k]));
        order_ok = 1'b0;
      end
    end
    if (exported_ids.size() != 6) begin
      fail($sformatf("%0d frames exported, expected 6", exported_ids.size()));
    end
    end_case(seen_export_wrap && n_exports == 6,
             $sformatf("%0d frames exported in order across the wrap, marks on the 3 first tags", n_exports));
  endtask

  task automatic case_reset();
    int  after;
    bit  busy_at_reset;
    begin_case("reset");
    conn_init_knob = 2;
    for (int k = 0; k < 20; k++) begin
      disp_list.push_back(frame(3 + k % 2, 2, 100));
    end
    for (int t = 0; t < 1000 && !(m_sent >= 2 && m_queue.size() > m_fill && m_retire.size() != 0); t++) begin
      tick();
    end
    busy_at_reset = m_sent >= 2 && m_queue.size() > m_fill;

    rst       = 1'b1;
    lane_up   = 1'b0;
    conn_want = 1'b0;
    tick(3);
    disp_list.delete();
    where.delete();
    rst = 1'b0;
    tick(3);
    if (lq_count != 0 || ret_valid || send_valid || cand_valid || exp_valid || xfer_valid || abort_busy
        || waiting != 0 || sent != 0 || retire_count != 0 || wait_valid) begin
      fail("queue not idle after reset");
    end

    lane_up   = 1'b1;
    conn_want = 1'b1;
    retired   = 0;
    for (int k = 0; k < 20; k++) begin
      disp_list.push_back(frame(5 + k % 3, 2, 1 + k * 13));
    end
    wait_empty(5000);
    after = retired;
    end_case(busy_at_reset && after == 20,
             $sformatf("reset with frames sent, filled and waiting, %0d frames after it", after));
  endtask

  task automatic case_abort_rewind();
    int tags [$] = '{71, 72, 71, 73, 72, 74, 75, 72};
    int ids [$];
    int first;
    int restarted;
    bit at_ring_end;
    begin_case("abort_rewind");

    // eight frames from slot 7, four sent, the last two moved over by the
    // partner, which stays down
    advance_to_slot(7, 70, 1);
    resp_rate = 0;
    for (int k = 0; k < 6; k++) begin
      disp_list.push_back(frame(tags[k], 1, 20 + 3 * k));
      ids.push_back(next_id - 1);
    end
    for (int t = 0; t < 300 && !(m_queue.size() == 6 && m_sent == 4); t++) begin
      tick();
    end
    partner_ok = 1'b0;
    for (int k = 6; k < 8; k++) begin
      imp_list.push_back(frame(tags[k], 1, 12 + k));
      ids.push_back(next_id - 1);
    end
    for (int t = 0; t < 100 && m_queue.size() != 8; t++) begin
      tick();
    end
    first = started_ids.size();

    // lane down, abort taken, lane back before the pass starts
    lane_up = 1'b0;
    tick(3);
    abort_next_tag = 72;
    abort_when     = ABORT_NOW;
    tick();
    lane_up = 1'b1;

    // The lane falls again in the cycle that pops the last slot of the
    // ring, so the rewind moves the send position past the end.
    for (int t = 0; t < 40 && !(e_abort_run && m_queue.size() > 1 && m_queue[0].slot == SLOTS - 2); t++) begin
      tick();
    end
    lane_up = 1'b0;
    tick();
    at_ring_end = rewind && abort_step && m_queue.size() != 0 && m_queue[0].slot == SLOTS - 1;
    for (int t = 0; t < 100 && e_abort_busy; t++) begin
      tick();
    end

    // the lane returns and resends what is left
    tick(5);
    lane_up   = 1'b1;
    resp_rate = 30;
    wait_empty(3000);
    restarted = check_restart(first, ids, tags, 4, 72);
    end_case(seen_pass_lane_ok && n_abort_rewinds != 0 && at_ring_end && n_drops == 3 && restarted == 5,
             $sformatf("rewind with an abort step in %0d cycles, one at the ring end, %0d dropped, %0d restarted",
                       n_abort_rewinds, n_drops, restarted));
  endtask

  task automatic case_full_rotate();
    int tags [$] = '{81, 82, 83, 84, 85, 81, 86, 85, 86, 87, 85, 86};
    int ids [$];
    int first;
    int restarted;
    begin_case("full_rotate");

    // six own frames from slot 5 with four sent, then six from the partner
    advance_to_slot(5, 80, 2);
    resp_rate = 0;
    for (int k = 0; k < 6; k++) begin
      disp_list.push_back(frame(tags[k], 2, 30 + 7 * k));
      ids.push_back(next_id - 1);
    end
    for (int t = 0; t < 300 && !(m_queue.size() == 6 && m_sent == 4); t++) begin
      tick();
    end
    partner_ok = 1'b0;
    for (int k = 6; k < 12; k++) begin
      imp_list.push_back(frame(tags[k], 2, 16 + k));
      ids.push_back(next_id - 1);
    end
    for (int t = 0; t < 200 && m_queue.size() != SLOTS; t++) begin
      tick();
    end
    first = started_ids.size();

    // the lane fails and 85 is aborted with the queue full
    lane_up = 1'b0;
    tick(3);
    abort_next_tag = 85;
    abort_when     = ABORT_NOW;
    for (int t = 0; t < 100 && (abort_when != ABORT_NONE || e_abort_busy); t++) begin
      tick();
    end

    // the lane returns and resends what is left
    tick(5);
    lane_up   = 1'b1;
    resp_rate = 30;
    wait_empty(3000);
    restarted = check_restart(first, ids, tags, 4, 85);
    end_case(n_full_rotates != 0 && n_drops == 3 && restarted == 9,
             $sformatf("%0d abort steps rotated a full queue, %0d frames dropped, %0d restarted in order with 4 marks",
                       n_full_rotates, n_drops, restarted));
  endtask

  // random legal traffic under the caps
  task automatic case_random();
    int          down_left;
    int          partner_left;
    int          gap;
    int          tag;
    frame_desc_t d;
    begin_case("random");
    nak_rate  = 3;
    resp_rate = 25;
    fill_rate = 50;
    ret_rate  = 60;
    conn_want = 1'b0;
    down_left    = 0;
    partner_left = 0;
    gap          = 0;
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      // the lane goes down now and then, and its partner fails under it
      if (lane_up && chance(1) && chance(30)) begin
        lane_up   = 1'b0;
        down_left = 20 + $urandom_range(200);
      end else if (!lane_up) begin
        down_left--;
        lane_up = down_left <= 0;
      end
      if (partner_left == 0 && chance(1) && chance(20)) begin
        partner_left = 20 + $urandom_range(300);
        if (lane_ok) begin
          imp_list = partner_list;
          partner_list.delete();
        end
      end else if (partner_left > 0) begin
        partner_left--;
      end
      partner_ok = partner_left == 0 && imp_list.size() == 0;

      // the partner's own traffic within the caps
      if (partner_ok && partner_list.size() < LQ_CAP && e_lq_count + partner_count() + int'(disp_valid) < PORT_CAP
          && chance(3)) begin
        tag = 16 + $urandom_range(15);
        d   = frame(tag, tag % 4, 1 + $urandom_range(255));
        d.cdp = chance(20);
        partner_list.push_back(d);
      end
      if (partner_ok && partner_list.size() != 0 && chance(3)) begin
        void'(partner_list.pop_front());
      end

      // connections to the initiator at the send position
      if (!lane_ok) begin
        conn_want = 1'b0;
      end else if (!conn_want && !conn_active) begin
        if (gap > 0) begin
          gap--;
        end else begin
          conn_init_knob = e_wait_valid ? int'(e_wait_init) : $urandom_range(3);
          conn_want      = 1'b1;
        end
      end else if (conn_active) begin
        if (chance(1) && chance(10)) begin
          conn_want = 1'b0;
          gap       = $urandom_range(10);
        end else if (m_sent == 0 && ignore == 0 && !(e_wait_valid && int'(e_wait_init) == conn_init_knob)
                     && disp_list.size() == 0 && !disp_valid && chance(10)) begin
          conn_want = 1'b0;
          gap       = $urandom_range(10);
        end
      end
      if (conn_active && disp_list.size() == 0 && chance(25)) begin
        tag = conn_init_knob + 4 * $urandom_range(3);
        d   = frame(tag, conn_init_knob, 1 + $urandom_range(255));
        d.lead = chance(50);
        disp_list.push_back(d);
      end

      // aborts, mostly of a tag in the queue while the lane is down
      if (abort_when == ABORT_NONE && (lane_ok ? chance(1) && chance(10) : m_queue.size() != 0 && chance(2))) begin
        abort_next_tag = m_queue.size() != 0 ? int'(m_queue[$urandom_range(m_queue.size() - 1)].desc.tag)
                                             : $urandom_range(63);
        abort_when     = ABORT_NOW;
      end
      tick();
    end
    $display("random: %0d cycles, %0d appends, %0d pops, %0d rewinds, %0d imports, %0d exports, %0d aborts",
             RANDOM_CYCLES, n_appends, n_pops, n_rewinds, n_imports, n_exports, n_aborts);
    $display("random: %0d ACKs, %0d NAKs, %0d frames dropped, %0d frames at most", n_acks, n_naks, n_drops, max_count);
    end_case(n_appends != 0 && n_pops != 0 && n_rewinds != 0 && n_naks != 0 && n_imports != 0 && n_exports != 0
             && n_aborts != 0 && n_drops != 0,
             $sformatf("seed %0d, %0d cycles, at most %0d frames", RANDOM_SEED + 1000 * case_number + seed_offset,
                       RANDOM_CYCLES, max_count));
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed_offset=%d", seed_offset));
    keep_going = $test$plusargs("keep_going");
    rst = 1'b1;
    defaults();
    case_traffic();
    case_full();
    case_wrap_sent();
    case_nak_wrap();
    case_import();
    case_abort();
    case_export();
    case_reset();
    case_random();
    case_abort_rewind();
    case_full_rotate();
    u_lockstep.report();
    $display("%0d cases passed, %0d failed, %0d model errors, %0d lockstep differences", cases_passed, cases_failed,
             errors, lockstep_mismatches);
    if (cases_failed == 0 && errors == 0 && lockstep_mismatches == 0) begin
      $display("UNIT PASS");
    end else begin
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
