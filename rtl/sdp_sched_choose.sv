// Initiator choice for a lane that opens: the next in the lane's own rotation with a frame for it.
module sdp_sched_choose
  import sdp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [3:0]                      req,
  input  logic [3:0][2:0]                 last_init,   // initiator each lane tried last
  input  logic [3:0]                      lane_port,
  input  logic [3:0]                      claim_valid,
  input  logic [3:0][2:0]                 claim_init,
  input  logic [NUM_TAGS-1:0]             ready,
  input  logic [NUM_TAGS-1:0][2:0]        tag_init,
  input  logic [NUM_TAGS-1:0]             tag_port,
  input  logic [NUM_TAGS-1:0]             inflight_nz,
  input  logic [NUM_TAGS-1:0][1:0]        bound_lane,
  output logic [3:0]                      done,
  output logic                            found,
  output logic [2:0]                      init
);

  logic       busy;
  logic [1:0] lane;
  logic       port;
  logic [1:0] lane_ptr;
  logic [1:0] next_lane;
  logic [3:0] step;
  logic [2:0] cand;
  logic       cand_avail;
  logic       cand_claimed;

  // candidate stage
  logic       probe_valid;
  logic       probe_avail;
  logic [2:0] probe_init;

  // AVAILABLE FRAMES
  // An initiator counts only if one of its staged tags of the lane's port
  // may go on this lane.
  always_comb begin
    cand_avail = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      cand_avail = cand_avail | (ready[t] && tag_init[t] == cand && tag_port[t] == port
                                 && (!inflight_nz[t] || bound_lane[t] == lane));
    end
  end

  // An initiator that another lane of the port is opening to or connected
  // to is passed over: that lane takes its frames, and a second connection
  // would close empty. A lane of the other port serves none of them.
  always_comb begin
    cand_claimed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      cand_claimed = cand_claimed | (claim_valid[k] && claim_init[k] == cand && lane_port[k] == port);
    end
  end

  // LANE ROTATION
  always_comb begin
    next_lane = lane_ptr;
    for (int i = 3; i >= 0; i--) begin
      if (req[2'(lane_ptr + 2'(i))]) begin
        next_lane = 2'(lane_ptr + 2'(i));
      end
    end
  end

  // INITIATOR ROTATION
  // The eight initiators are probed one a cycle, starting after the lane's
  // last one, and the first with a frame is the answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      lane        <= '0;
      port        <= 1'b0;
      lane_ptr    <= '0;
      step        <= '0;
      cand        <= '0;
      probe_valid <= 1'b0;
      done        <= '0;
      found       <= 1'b0;
      init        <= '0;
    end else begin
      done        <= '0;
      probe_valid <= 1'b0;
      if (!busy) begin
        // a lane that was just answered leaves its request up for one more cycle
        if (|req && done == 0) begin
          busy     <= 1'b1;
          lane     <= next_lane;
          port     <= lane_port[next_lane];
          lane_ptr <= next_lane + 2'd1;
          step     <= '0;
          cand     <= last_init[next_lane] + 3'd1;
        end
      end else if (probe_valid && probe_avail) begin
        busy       <= 1'b0;
        done[lane] <= 1'b1;
        found      <= 1'b1;
        init       <= probe_init;
      end else if (step == 4'd8) begin
        busy       <= 1'b0;
        done[lane] <= 1'b1;
        found      <= 1'b0;
      end else begin
        step        <= step + 4'd1;
        cand        <= cand + 3'd1;
        probe_valid <= 1'b1;
      end
    end
  end

  // probe data is guarded by probe_valid
  always_ff @(posedge clk) begin
    probe_avail <= cand_avail && !cand_claimed;
    probe_init  <= cand;
  end

endmodule
