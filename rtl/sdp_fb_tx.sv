// Frame header, dword serializer and the two-entry lane output skid buffer.
module sdp_fb_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        send_ok,

  // FRAME START
  input  logic        start,
  input  logic [23:0] start_dest,
  input  logic        start_cdp,
  input  logic [15:0] start_ssp_tag,
  input  logic [15:0] start_tptt,
  input  logic [31:0] start_offset,
  input  logic [7:0]  start_dwords_m1,
  input  logic [23:0] port_addr,

  // PAYLOAD WORDS
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_pop,

  output logic        busy,
  output logic        frame_end,
  output logic        advance,     // a dword leaves the serializer

  // LANE PINS
  input  logic        lane_tready,
  output logic [31:0] lane_tdata,
  output logic        lane_tvalid,
  output logic        lane_tlast
);

  localparam logic [2:0] PAYLOAD = 3'd6;   // header dwords 0 to 5

  // CURRENT FRAME
  logic [23:0] dest;
  logic        cdp;
  logic [15:0] ssp_tag;
  logic [15:0] tptt;
  logic [31:0] offset;
  logic        frame_clk;

  sdp_clock_gate u_cg_frame (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // guarded by busy
  always_ff @(posedge frame_clk) begin
    dest    <= start_dest;
    cdp     <= start_cdp;
    ssp_tag <= start_ssp_tag;
    tptt    <= start_tptt;
    offset  <= start_offset;
  end

  // SERIALIZER
  logic [2:0]  index;       // header dword, PAYLOAD after the header
  logic [7:0]  dwords_left; // payload dwords after this one
  logic        half;
  logic        header;
  logic [31:0] header_dword;
  logic        new_valid;
  logic [31:0] new_data;
  logic        new_last;
  logic        accept;

  // frame bytes 4i+k in bits [8k+7:8k], SAS fields most significant byte first
  always_comb begin
    case (index)
      3'd0:    header_dword = {dest[7:0], dest[15:8], dest[23:16], 8'h01};
      3'd1:    header_dword = {port_addr[7:0], port_addr[15:8], port_addr[23:16], 8'h00};
      3'd2:    header_dword = {15'd0, cdp, 16'd0};
      3'd3:    header_dword = 32'd0;
      3'd4:    header_dword = {tptt[7:0], tptt[15:8], ssp_tag[7:0], ssp_tag[15:8]};
      default: header_dword = {offset[7:0], offset[15:8], offset[23:16], offset[31:24]};
    endcase
  end

  assign header    = index != PAYLOAD;
  assign new_valid = busy && (header || word_valid);
  assign new_data  = header ? header_dword : (half ? word[63:32] : word[31:0]);
  assign new_last  = !header && dwords_left == 0;
  assign advance   = send_ok && accept && new_valid;
  assign word_pop  = advance && !header && (half || dwords_left == 0);
  assign frame_end = advance && new_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      index       <= '0;
      dwords_left <= '0;
      half        <= 1'b0;
    end else if (!send_ok) begin
      busy <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      index       <= '0;
      dwords_left <= start_dwords_m1;
      half        <= 1'b0;
    end else if (advance) begin
      if (header) begin
        index <= index + 3'd1;
      end else begin
        dwords_left <= dwords_left - 8'd1;
        half        <= !half;
        busy        <= !new_last;
      end
    end
  end

  // OUTPUT SKID BUFFER
  // The pins are driven by the output register alone. The skid register
  // catches the dword that the serializer sends while the output register
  // holds, so the serializer's own ready is a flop and lane_tready only
  // loads the output register's enable.
  logic        out_free;
  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;

  assign out_free = !lane_tvalid || lane_tready;
  assign accept   = !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_tvalid <= 1'b0;
      lane_tlast  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_last   <= 1'b0;
    end else begin
      if (!send_ok) begin
        lane_tvalid <= 1'b0;
        lane_tlast  <= 1'b0;
        skid_valid  <= 1'b0;
        skid_last   <= 1'b0;
      end else if (out_free) begin
        lane_tvalid <= skid_valid || advance;
        lane_tlast  <= skid_valid ? skid_last : frame_end;
        skid_valid  <= 1'b0;
      end else if (advance) begin
        skid_valid <= 1'b1;
        skid_last  <= frame_end;
      end
    end
  end

  // guarded by lane_tvalid and skid_valid
  always_ff @(posedge clk) begin
    if (out_free) begin
      lane_tdata <= skid_valid ? skid_data : new_data;
    end
    if (!out_free && advance) begin
      skid_data <= new_data;
    end
  end

  // INVARIANTS
  // a frame never pauses for want of payload
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (send_ok && busy && accept && !header) |-> word_valid);

endmodule
