// Initiator choice for a lane that opens: most staged frames, rotating among equals.
module sdp_sched_choose
  import sdp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [3:0]                      req,
  input  logic [3:0]                      excl_valid,
  input  logic [3:0][2:0]                 excl_init,
  input  logic [3:0]                      claim_valid,
  input  logic [3:0][2:0]                 claim_init,
  input  logic [NUM_INITS-1:0][6:0]       staged_count,
  input  logic [NUM_TAGS-1:0]             ready,
  input  logic [NUM_TAGS-1:0][2:0]        tag_init,
  input  logic [NUM_TAGS-1:0]             inflight_nz,
  input  logic [NUM_TAGS-1:0][1:0]        bound_lane,
  output logic [3:0]                      done,
  output logic                            found,
  output logic [2:0]                      init
);

  logic       busy;
  logic [1:0] lane;
  logic [1:0] lane_ptr;
  logic [3:0] step;
  logic [2:0] start;
  logic [2:0] cand;
  logic       cand_avail;
  logic       cand_claimed;

  // candidate stage
  logic       probe_valid;
  logic       probe_avail;
  logic       probe_claimed;
  logic [2:0] probe_init;
  logic [6:0] probe_count;

  // best so far
  logic       best_found;
  logic [2:0] best_init;
  logic [6:0] best_count;
  logic       excl_seen;

  logic [1:0] next_lane;
  logic       probe_excluded;

  assign cand = start + step[2:0];

  // AVAILABLE FRAMES
  // An initiator counts only if one of its staged tags may go on this lane.
  always_comb begin
    cand_avail = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      cand_avail = cand_avail | (ready[t] && tag_init[t] == cand && (!inflight_nz[t] || bound_lane[t] == lane));
    end
  end

  // An initiator that another lane is opening to or connected to is skipped:
  // that lane takes its frames, and a second connection would close empty.
  always_comb begin
    cand_claimed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      cand_claimed = cand_claimed | (claim_valid[k] && claim_init[k] == cand);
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

  assign probe_excluded = excl_valid[lane] && probe_init == excl_init[lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      lane        <= '0;
      lane_ptr    <= '0;
      step        <= '0;
      start       <= '0;
      probe_valid <= 1'b0;
      best_found  <= 1'b0;
      best_init   <= '0;
      best_count  <= '0;
      excl_seen   <= 1'b0;
      done        <= '0;
      found       <= 1'b0;
      init        <= '0;
    end else begin
      done <= '0;
      if (!busy) begin
        // a lane that was just answered leaves its request up for one more cycle
        if (|req && done == 0) begin
          busy       <= 1'b1;
          lane       <= next_lane;
          lane_ptr   <= next_lane + 2'd1;
          step       <= '0;
          best_found <= 1'b0;
          excl_seen  <= 1'b0;
        end
      end else begin
        step        <= step + 4'd1;
        probe_valid <= step < 4'd8;
        if (probe_valid && probe_avail && !probe_claimed) begin
          if (probe_excluded) begin
            excl_seen <= 1'b1;
          end else if (!best_found || probe_count > best_count) begin
            best_found <= 1'b1;
            best_init  <= probe_init;
            best_count <= probe_count;
          end
        end
        if (step == 4'd9) begin
          busy        <= 1'b0;
          done[lane]  <= 1'b1;
          found       <= best_found || excl_seen;
          init        <= best_found ? best_init : excl_init[lane];
          if (best_found) begin
            start <= best_init + 3'd1;
          end
        end
      end
    end
  end

  // probe data is guarded by probe_valid
  always_ff @(posedge clk) begin
    probe_avail   <= cand_avail;
    probe_claimed <= cand_claimed;
    probe_init    <= cand;
    probe_count   <= staged_count[cand];
  end

endmodule
