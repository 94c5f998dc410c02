// Release 1.0 lane queue run beside a lane queue on the same inputs, with every output compared.
module sdp_fb_queue_lockstep
  import sdp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  int                        cycle,
  input  bit                        strict,       // compare payloads also while their valid is low

  // QUEUE INPUTS
  input  logic                      disp_valid,
  input  frame_desc_t               disp_desc,
  input  logic                      imp_valid,
  input  frame_desc_t               imp_desc,
  input  logic                      exp_ready,
  input  logic                      abort_valid,
  input  logic [5:0]                abort_tag,
  input  logic                      ret_ready,
  input  logic                      lane_ok,
  input  logic                      import_ok,
  input  logic                      settled,
  input  logic                      rewind,
  input  logic                      start,
  input  logic                      ack_take,
  input  logic                      fill_take,

  // QUEUE OUTPUTS
  input  logic                      disp_ready,
  input  logic                      imp_ready,
  input  logic                      exp_valid,
  input  frame_desc_t               exp_desc,
  input  logic                      xfer_valid,
  input  logic [5:0]                xfer_tag,
  input  logic                      ret_valid,
  input  logic [5:0]                ret_tag,
  input  logic [2:0]                ret_count,
  input  logic [3:0][LINE_BITS-1:0] ret_lines,
  input  logic [4:0]                lq_count,
  input  logic [12:0]               waiting,
  input  logic [2:0]                sent,
  input  logic [2:0]                retire_count,
  input  logic                      abort_busy,
  input  logic                      wait_valid,
  input  logic [2:0]                wait_init,
  input  logic                      send_valid,
  input  logic [2:0]                send_init,
  input  logic                      send_cdp,
  input  logic [15:0]               send_ssp_tag,
  input  logic [15:0]               send_tptt,
  input  logic [31:0]               send_offset,
  input  logic [7:0]                send_dwords_m1,
  input  logic                      send_lead,
  input  logic                      cand_valid,
  input  logic [3:0][LINE_BITS-1:0] cand_lines,
  input  logic [6:0]                cand_words_m1,

  output int                        mismatches
);

  localparam int SHOWN = 20;   // lines printed for each signal

  logic                      ref_disp_ready;
  logic                      ref_imp_ready;
  logic                      ref_exp_valid;
  frame_desc_t               ref_exp_desc;
  logic                      ref_xfer_valid;
  logic [5:0]                ref_xfer_tag;
  logic                      ref_ret_valid;
  logic [5:0]                ref_ret_tag;
  logic [2:0]                ref_ret_count;
  logic [3:0][LINE_BITS-1:0] ref_ret_lines;
  logic [4:0]                ref_lq_count;
  logic [12:0]               ref_waiting;
  logic [2:0]                ref_sent;
  logic [2:0]                ref_retire_count;
  logic                      ref_abort_busy;
  logic                      ref_wait_valid;
  logic [2:0]                ref_wait_init;
  logic                      ref_send_valid;
  logic [2:0]                ref_send_init;
  logic                      ref_send_cdp;
  logic [15:0]               ref_send_ssp_tag;
  logic [15:0]               ref_send_tptt;
  logic [31:0]               ref_send_offset;
  logic [7:0]                ref_send_dwords_m1;
  logic                      ref_send_lead;
  logic                      ref_cand_valid;
  logic [3:0][LINE_BITS-1:0] ref_cand_lines;
  logic [6:0]                ref_cand_words_m1;

  sdp_fb_queue_r10 u_r10 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_ready     (ref_disp_ready),
    .disp_desc      (disp_desc),
    .imp_valid      (imp_valid),
    .imp_ready      (ref_imp_ready),
    .imp_desc       (imp_desc),
    .exp_valid      (ref_exp_valid),
    .exp_ready      (exp_ready),
    .exp_desc       (ref_exp_desc),
    .xfer_valid     (ref_xfer_valid),
    .xfer_tag       (ref_xfer_tag),
    .abort_valid    (abort_valid),
    .abort_tag      (abort_tag),
    .ret_valid      (ref_ret_valid),
    .ret_ready      (ret_ready),
    .ret_tag        (ref_ret_tag),
    .ret_count      (ref_ret_count),
    .ret_lines      (ref_ret_lines),
    .lane_ok        (lane_ok),
    .import_ok      (import_ok),
    .settled        (settled),
    .rewind         (rewind),
    .start          (start),
    .ack_take       (ack_take),
    .fill_take      (fill_take),
    .lq_count       (ref_lq_count),
    .waiting        (ref_waiting),
    .sent           (ref_sent),
    .retire_count   (ref_retire_count),
    .abort_busy     (ref_abort_busy),
    .wait_valid     (ref_wait_valid),
    .wait_init      (ref_wait_init),
    .send_valid     (ref_send_valid),
    .send_init      (ref_send_init),
    .send_cdp       (ref_send_cdp),
    .send_ssp_tag   (ref_send_ssp_tag),
    .send_tptt      (ref_send_tptt),
    .send_offset    (ref_send_offset),
    .send_dwords_m1 (ref_send_dwords_m1),
    .send_lead      (ref_send_lead),
    .cand_valid     (ref_cand_valid),
    .cand_lines     (ref_cand_lines),
    .cand_words_m1  (ref_cand_words_m1)
  );

  // COMPARE
  // A payload output counts only while its valid is high, as every user of
  // the queue takes it only then. With strict set it is compared in every
  // cycle, stale entries included.
  int count_of [string];
  int first_of [string];

  function automatic void compare(input string name, input logic [127:0] got, input logic [127:0] want,
                                  input bit valid);
    if (!(valid || strict) || got === want) begin
      return;
    end
    mismatches++;
    if (!count_of.exists(name)) begin
      count_of[name] = 0;
      first_of[name] = cycle;
    end
    count_of[name]++;
    if (count_of[name] <= SHOWN) begin
      $display("ERROR at cycle %0d: lane %0d lockstep %s is %0h, release 1.0 gives %0h", cycle, LANE, name, got, want);
    end
  endfunction

  // The copy's depth is pinned when it is generated; check that it holds.
  initial begin
    mismatches = 0;
    if (u_r10.LQ_DEPTH != 16) begin
      $display("ERROR: lane %0d lockstep reference has LQ_DEPTH %0d, release 1.0 has 16", LANE, u_r10.LQ_DEPTH);
      mismatches = 1;
    end
  end

  // Two differences are by design (plan, Lane queue). Both readies fall at 12
  // entries, where release 1.0 kept them up, and the caps never present a
  // request then, so a ready counts only with its request. send_cdp leaves out
  // the cdp mark of a rewind cycle, in which no frame starts.
  always @(posedge clk) begin
    if (rst === 1'b0) begin
      compare("disp_ready", 128'(disp_ready), 128'(ref_disp_ready), disp_valid);
      compare("imp_ready", 128'(imp_ready), 128'(ref_imp_ready), imp_valid);
      compare("exp_valid", 128'(exp_valid), 128'(ref_exp_valid), 1'b1);
      compare("exp_desc", 128'(exp_desc), 128'(ref_exp_desc), ref_exp_valid);
      compare("xfer_valid", 128'(xfer_valid), 128'(ref_xfer_valid), 1'b1);
      compare("xfer_tag", 128'(xfer_tag), 128'(ref_xfer_tag), ref_xfer_valid);
      compare("ret_valid", 128'(ret_valid), 128'(ref_ret_valid), 1'b1);
      compare("ret_tag", 128'(ret_tag), 128'(ref_ret_tag), ref_ret_valid);
      compare("ret_count", 128'(ret_count), 128'(ref_ret_count), ref_ret_valid);
      compare("ret_lines", 128'(ret_lines), 128'(ref_ret_lines), ref_ret_valid);
      compare("lq_count", 128'(lq_count), 128'(ref_lq_count), 1'b1);
      compare("waiting", 128'(waiting), 128'(ref_waiting), 1'b1);
      compare("sent", 128'(sent), 128'(ref_sent), 1'b1);
      compare("retire_count", 128'(retire_count), 128'(ref_retire_count), 1'b1);
      compare("abort_busy", 128'(abort_busy), 128'(ref_abort_busy), 1'b1);
      compare("wait_valid", 128'(wait_valid), 128'(ref_wait_valid), 1'b1);
      compare("wait_init", 128'(wait_init), 128'(ref_wait_init), ref_wait_valid);
      compare("send_valid", 128'(send_valid), 128'(ref_send_valid), 1'b1);
      compare("send_init", 128'(send_init), 128'(ref_send_init), ref_send_valid);
      compare("send_cdp", 128'(send_cdp), 128'(ref_send_cdp), ref_send_valid && !rewind);
      compare("send_ssp_tag", 128'(send_ssp_tag), 128'(ref_send_ssp_tag), ref_send_valid);
      compare("send_tptt", 128'(send_tptt), 128'(ref_send_tptt), ref_send_valid);
      compare("send_offset", 128'(send_offset), 128'(ref_send_offset), ref_send_valid);
      compare("send_dwords_m1", 128'(send_dwords_m1), 128'(ref_send_dwords_m1), ref_send_valid);
      compare("send_lead", 128'(send_lead), 128'(ref_send_lead), ref_send_valid);
      compare("cand_valid", 128'(cand_valid), 128'(ref_cand_valid), 1'b1);
      compare("cand_lines", 128'(cand_lines), 128'(ref_cand_lines), ref_cand_valid);
      compare("cand_words_m1", 128'(cand_words_m1), 128'(ref_cand_words_m1), ref_cand_valid);
    end
  end

  // SUMMARY
  function automatic void report();
    foreach (count_of[name]) begin
      $display("lane %0d lockstep: %s differs in %0d cycles from cycle %0d", LANE, name, count_of[name], first_of[name]);
    end
  endfunction

endmodule
