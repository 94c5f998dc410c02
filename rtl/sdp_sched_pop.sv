// Committed frames: line pops, descriptor assembly and hand-over to the lanes.
module sdp_sched_pop
  import sdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // COMMITTED FRAME
  input  logic                 push,
  input  logic [5:0]           push_tag,
  input  logic [1:0]           push_lane,
  input  logic [2:0]           push_init,
  input  logic [2:0]           push_num_lines,
  input  logic [7:0]           push_dwords_m1,
  input  logic [31:0]          push_offset,
  input  logic                 push_lead,
  output logic [1:0]           job_count,

  // LINE MANAGER
  output logic                 pop_valid,
  output logic [5:0]           pop_tag,
  input  logic [LINE_BITS-1:0] pop_line,

  // TAG TABLE
  output logic [5:0]           label_tag,
  input  logic [31:0]          label,        // SSP TAG, target port transfer tag

  // LANES
  output frame_desc_t          disp_desc,
  output logic [3:0]           disp_valid,
  input  logic [3:0]           disp_ready,

  // TAG SEARCH
  input  logic [5:0]           find_tag,
  output logic                 find_hit
);

  logic [1:0]                     slot_valid;
  logic [1:0][5:0]                slot_tag;
  logic [1:0][1:0]                slot_lane;
  logic [1:0][2:0]                slot_init;
  logic [1:0][2:0]                slot_num_lines;
  logic [1:0][7:0]                slot_dwords_m1;
  logic [1:0][31:0]               slot_offset;
  logic [1:0]                     slot_lead;
  logic [1:0][3:0][LINE_BITS-1:0] slot_lines;

  logic       head;
  logic       tail;
  logic [2:0] issued;
  logic       capture;
  logic [1:0] capture_index;
  logic       head_done;
  logic       accept;
  logic       handover;
  logic       desc_clk;

  logic [5:0]                desc_tag;
  logic [2:0]                desc_init;
  logic [2:0]                desc_num_lines;
  logic [3:0][LINE_BITS-1:0] desc_lines;
  logic [7:0]                desc_dwords_m1;
  logic [31:0]               desc_offset;
  logic [31:0]               desc_label;
  logic                      desc_lead;

  assign job_count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign pop_valid = slot_valid[head] && (issued != slot_num_lines[head]);
  assign pop_tag   = slot_tag[head];
  assign label_tag = slot_tag[head];
  assign accept    = |(disp_valid & disp_ready);
  assign handover  = head_done && (disp_valid == 0 || accept);

  assign find_hit = (slot_valid[0] && slot_tag[0] == find_tag)
                 || (slot_valid[1] && slot_tag[1] == find_tag)
                 || (disp_valid != 0 && desc_tag == find_tag);

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid    <= '0;
      head          <= 1'b0;
      tail          <= 1'b0;
      issued        <= '0;
      capture       <= 1'b0;
      capture_index <= '0;
      head_done     <= 1'b0;
      disp_valid    <= '0;
    end else begin
      capture       <= pop_valid;
      capture_index <= issued[1:0];
      if (pop_valid) begin
        issued <= issued + 3'd1;
      end
      if (capture && 3'(capture_index) == slot_num_lines[head] - 3'd1) begin
        head_done <= 1'b1;
      end
      if (push) begin
        slot_valid[tail] <= 1'b1;
        tail             <= !tail;
      end
      if (accept) begin
        disp_valid <= '0;
      end
      if (handover) begin
        slot_valid[head]            <= 1'b0;
        head                        <= !head;
        issued                      <= '0;
        head_done                   <= 1'b0;
        disp_valid                  <= '0;
        disp_valid[slot_lane[head]] <= 1'b1;
      end
    end
  end

  // SLOTS
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                     slot_clk;
    logic                     write_here;
    logic                     capture_here;
    logic [5:0]               tag;
    logic [1:0]               lane;
    logic [2:0]               init;
    logic [2:0]               num_lines;
    logic [7:0]               dwords_m1;
    logic [31:0]              offset;
    logic                     lead;
    logic [3:0][LINE_BITS-1:0] lines;

    assign write_here   = push && tail == 1'(s);
    assign capture_here = capture && head == 1'(s);

    sdp_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (write_here || capture_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // slot fields are guarded by slot_valid
    always_ff @(posedge slot_clk) begin
      if (write_here) begin
        tag       <= push_tag;
        lane      <= push_lane;
        init      <= push_init;
        num_lines <= push_num_lines;
        dwords_m1 <= push_dwords_m1;
        offset    <= push_offset;
        lead      <= push_lead;
      end
      if (capture_here) begin
        lines[capture_index] <= pop_line;
      end
    end

    assign slot_tag[s]       = tag;
    assign slot_lane[s]      = lane;
    assign slot_init[s]      = init;
    assign slot_num_lines[s] = num_lines;
    assign slot_dwords_m1[s] = dwords_m1;
    assign slot_offset[s]    = offset;
    assign slot_lead[s]      = lead;
    assign slot_lines[s]     = lines;
  end

  // DESCRIPTOR
  sdp_clock_gate u_cg_desc (
    .clk         (clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  // the descriptor is guarded by disp_valid
  always_ff @(posedge desc_clk) begin
    desc_tag       <= slot_tag[head];
    desc_init      <= slot_init[head];
    desc_num_lines <= slot_num_lines[head];
    desc_lines     <= slot_lines[head];
    desc_dwords_m1 <= slot_dwords_m1[head];
    desc_offset    <= slot_offset[head];
    desc_label     <= label;
    desc_lead      <= slot_lead[head];
  end

  assign disp_desc = '{
    tag:       desc_tag,
    initiator: desc_init,
    num_lines: desc_num_lines,
    lines:     desc_lines,
    dwords_m1: desc_dwords_m1,
    offset:    desc_offset,
    ssp_tag:   desc_label[31:16],
    tptt:      desc_label[15:0],
    lead:      desc_lead,
    cdp:       1'b0
  };

endmodule
