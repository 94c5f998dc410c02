// Connection control of one lane: open, dispatch window, close and back-off.
module sdp_sched_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] cfg_max_burst,
  input  logic [23:0] cfg_connect_limit,

  // LANE STATUS
  input  logic        lane_ok,
  input  logic        lq_done,
  input  logic        lq_wait_valid,
  input  logic [2:0]  lq_wait_init,
  input  logic        opened,
  input  logic        rejected,
  input  logic        closed,

  // DISPATCH PIPELINE
  input  logic        scan_hit,      // this lane was scanned
  input  logic        scan_work,     // and its initiator had a frame it may send
  input  logic        check_hit,     // a pick for this lane was checked
  input  logic        check_fits,    // and it fitted in MAX_BURST
  input  logic        commit,
  input  logic [10:0] commit_bytes,
  input  logic        busy,          // a frame for this lane is not yet in lq_count

  // OPENING CHOICE
  output logic        choose_req,
  input  logic        choose_done,
  input  logic        choose_found,
  input  logic [2:0]  choose_init,
  output logic [2:0]  last_init,     // initiator of the last open made by rotation
  output logic        claim,         // opening or connected to dest

  // STATE
  output logic        want,
  output logic        first,
  output logic [24:0] room,          // MAX_BURST less bytes sent, two's complement
  output logic        open_req,
  output logic        close_req,
  output logic [2:0]  dest,
  output logic        conn_active,
  output logic [2:0]  conn_init
);

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    OPENING,
    ACTIVE,
    CLOSING
  } lane_state_t;

  lane_state_t state;
  logic [5:0]  backoff;
  logic [23:0] cycles;
  logic [23:0] bytes_sent;
  logic        limit_hit;
  logic        no_work;
  logic        burst_block;
  logic        foreign;
  logic        stop;
  logic        close_now;
  logic [24:0] sum_sent;

  assign foreign     = lq_wait_valid && (lq_wait_init != conn_init);
  assign want        = (state == ACTIVE) && lane_ok && !limit_hit && !foreign && !close_now;
  assign stop        = limit_hit || foreign || no_work || burst_block;
  assign close_now   = (state == ACTIVE) && stop && lq_done && !busy;
  assign choose_req  = (state == CHOOSE);
  assign claim       = (state == OPENING) || (state == ACTIVE);
  assign conn_active = (state == ACTIVE) || (state == CLOSING);
  assign sum_sent    = {1'b0, bytes_sent} + 25'(commit_bytes);

  // CONNECTION STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      open_req   <= 1'b0;
      close_req  <= 1'b0;
      dest       <= '0;
      conn_init  <= '0;
      backoff    <= '0;
      last_init  <= 3'd7;
    end else begin
      open_req  <= 1'b0;
      close_req <= 1'b0;
      if (backoff != 0) begin
        backoff <= backoff - 6'd1;
      end
      case (state)
        IDLE: begin
          if (lane_ok && backoff == 0) begin
            if (lq_wait_valid) begin
              open_req <= 1'b1;
              dest     <= lq_wait_init;
              state    <= OPENING;
            end else begin
              state <= CHOOSE;
            end
          end
        end
        CHOOSE: begin
          if (!lane_ok) begin
            state <= IDLE;
          end else if (choose_done) begin
            if (lq_wait_valid) begin
              open_req <= 1'b1;
              dest     <= lq_wait_init;
              state    <= OPENING;
            end else if (choose_found) begin
              open_req  <= 1'b1;
              dest      <= choose_init;
              last_init <= choose_init;
              state     <= OPENING;
            end else begin
              state <= IDLE;
            end
          end
        end
        OPENING: begin
          if (!lane_ok) begin
            state <= IDLE;
          end else if (opened) begin
            state     <= ACTIVE;
            conn_init <= dest;
          end else if (rejected) begin
            state   <= IDLE;
            backoff <= 6'd63;
          end
        end
        ACTIVE: begin
          if (!lane_ok || closed) begin
            state <= IDLE;
          end else if (close_now) begin
            close_req <= 1'b1;
            state     <= CLOSING;
          end
        end
        CLOSING: begin
          if (!lane_ok || closed) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONNECTION COUNTS
  // The room register takes the commit's bytes off its own value, since a
  // second commit on this lane can come two cycles later, before a fresh
  // MAX_BURST difference would be ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles      <= '0;
      bytes_sent  <= '0;
      room        <= '0;
      first       <= 1'b0;
      limit_hit   <= 1'b0;
      no_work     <= 1'b0;
      burst_block <= 1'b0;
    end else begin
      if (state == OPENING && opened) begin
        cycles      <= '0;
        bytes_sent  <= '0;
        room        <= {1'b0, cfg_max_burst};
        first       <= 1'b1;
        limit_hit   <= 1'b0;
        no_work     <= 1'b0;
        burst_block <= 1'b0;
      end else begin
        limit_hit <= (cfg_connect_limit != 0) && (cycles >= cfg_connect_limit);
        if (state == ACTIVE && cycles != '1) begin
          cycles <= cycles + 24'd1;
        end
        if (commit) begin
          bytes_sent <= sum_sent[24] ? '1 : sum_sent[23:0];
          room       <= room - 25'(commit_bytes);
          first      <= 1'b0;
        end else begin
          room <= {1'b0, cfg_max_burst} - {1'b0, bytes_sent};
        end
        if (scan_hit) begin
          no_work <= !scan_work;
        end
        if (check_hit) begin
          burst_block <= !check_fits;
        end
      end
    end
  end

endmodule
