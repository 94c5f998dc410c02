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
  input  logic [7:0]  lq_inits,      // initiators of the frames held, registered
  input  logic        lq_filled,     // and all of them in the ring
  input  logic        lq_shut,       // no further frame joins this connection
  input  logic        hold,          // the partner has frames to move here
  input  logic        cap_full,      // the lane or its port holds all the frames it may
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
  input  logic        pending,       // busy, registered
  input  logic        lead_ok,       // the lane has FILL_LEAD dwords to send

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
  output logic [2:0]  conn_init,
  output logic        conn_busy      // opening, open or closing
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
  logic        limit_stop;
  logic        no_work;
  logic        burst_block;
  logic        lead_stop;
  logic        foreign;
  logic [7:0]  own_init;
  logic        stop;
  logic        close_now;
  logic [24:0] sum_sent;

  // Any frame of another initiator stops dispatch, wherever it stands in
  // the queue, so no frame of the connection lands behind it. So do frames
  // moved in from the partner, which may end the sending of the connection.
  assign own_init    = 8'd1 << conn_init;
  assign foreign     = (lq_inits & ~own_init) != 0 || lq_shut;
  // CONNECT_LIMIT, like MAX_BURST, lets the first frame of a connection through
  assign limit_stop  = limit_hit && !first;
  assign want        = (state == ACTIVE) && lane_ok && !hold && !limit_stop && !foreign && !lead_stop && !close_now;
  // At the caps a lane with nothing left to send closes, as no frame can
  // join the connection until its partner's frames are answered.
  assign stop        = limit_stop || foreign || burst_block || lead_stop || cap_full || (first && no_work);
  assign close_now   = (state == ACTIVE) && stop && lq_done && !busy;
  assign choose_req  = (state == CHOOSE);
  assign claim       = (state == OPENING) || (state == ACTIVE);
  assign conn_active = (state == ACTIVE) || (state == CLOSING);
  // OPENING, ACTIVE and CLOSING are the only codes with bit 1 or 2 set, so the
  // guard reads two of the state flops.
  assign conn_busy   = state[1] || state[2];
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
              if (lq_filled && !hold) begin
                open_req <= 1'b1;
                dest     <= lq_wait_init;
                state    <= OPENING;
              end
            end else if (!cap_full) begin
              state <= CHOOSE;
            end
          end
        end
        CHOOSE: begin
          if (!lane_ok) begin
            state <= IDLE;
          end else if (choose_done) begin
            if (lq_wait_valid) begin
              state <= IDLE;
            end else if (choose_found && !cap_full) begin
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
  // After the first frame, dispatch ends for the connection once the lane
  // runs short of FILL_LEAD dwords with no frame on its way to the queue.
  // The pending term gives lead_ok a cycle to count a frame just handed over.
  // A connection that opens to frames waiting to be sent again has had its
  // first frame, so its new frames are dispatched under the fill lead.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles      <= '0;
      bytes_sent  <= '0;
      room        <= '0;
      first       <= 1'b0;
      limit_hit   <= 1'b0;
      no_work     <= 1'b0;
      burst_block <= 1'b0;
      lead_stop   <= 1'b0;
    end else begin
      if (state == OPENING && opened) begin
        cycles      <= '0;
        bytes_sent  <= '0;
        room        <= {1'b0, cfg_max_burst};
        first       <= !lq_wait_valid;
        limit_hit   <= 1'b0;
        no_work     <= 1'b0;
        burst_block <= 1'b0;
        lead_stop   <= 1'b0;
      end else begin
        limit_hit <= (cfg_connect_limit != 0) && (cycles >= cfg_connect_limit);
        if (state == ACTIVE && !first && !lead_ok && !busy && !pending) begin
          lead_stop <= 1'b1;
        end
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
