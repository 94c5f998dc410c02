// Shared sizes, types and lane pairing of the read data pacer.
package sdp_pkg;

  // SIZES
  localparam int NUM_TAGS  = 64;
  localparam int NUM_INITS = 8;
  localparam int NUM_LANES = 4;
  localparam int LINE_BITS = 7;   // up to 8 x 14 lines
  localparam int LQ_DEPTH  = 12;  // lane queue entries, the most that LQ_CAP and PORT_CAP allow on a lane
  localparam int LQ_CAP    = 6;   // dispatch stops at this many entries on a lane
  localparam int PORT_CAP  = 12;  // and at this many on the lane and its partner together
  localparam int FILL_LEAD = 192; // dwords a lane must still have to send to take another frame

  // PACKET TYPES
  localparam logic [1:0] PKT_DATA   = 2'd0;
  localparam logic [1:0] PKT_OPEN   = 2'd1;
  localparam logic [1:0] PKT_CONFIG = 2'd2;
  localparam logic [1:0] PKT_ABORT  = 2'd3;

  // INGRESS EVENTS
  localparam logic [1:0] EV_OPEN  = 2'd0;
  localparam logic [1:0] EV_FRAME = 2'd1;
  localparam logic [1:0] EV_ABORT = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;        // EV_OPEN, EV_FRAME or EV_ABORT
    logic [5:0]  tag;
    logic [2:0]  initiator;   // EV_OPEN
    logic        port;        // EV_OPEN: 0 is the port that holds lane 0
    logic [23:0] length;      // EV_OPEN: transfer bytes
    logic [31:0] offset;      // EV_OPEN: first data offset
    logic [15:0] ssp_tag;     // EV_OPEN
    logic [15:0] tptt;        // EV_OPEN
    logic [10:0] bytes;       // EV_FRAME: payload bytes, 4 to 1024
    logic        final_frame; // EV_FRAME: last frame of the transfer
  } ing_event_t;

  // FRAME DESCRIPTOR
  typedef struct packed {
    logic [5:0]                  tag;
    logic [2:0]                  initiator;
    logic [2:0]                  num_lines;  // 1 to 4
    logic [3:0][LINE_BITS-1:0]   lines;      // lines[0] first
    logic [7:0]                  dwords_m1;  // payload dwords minus one
    logic [31:0]                 offset;
    logic [15:0]                 ssp_tag;
    logic [15:0]                 tptt;
    logic                        lead;       // dispatched under the fill lead, after the connection's first frame
    logic                        cdp;        // changing data pointer
  } frame_desc_t;

  // LANE PAIRING
  // LANE_MAP 0: 0/1 and 2/3, 1: 0/2 and 1/3, 2: 0/3 and 1/2
  function automatic logic [1:0] partner_of(input logic [1:0] lane, input logic [1:0] lane_map);
    logic [1:0] partner;
    case (lane_map)
      2'd1:    partner = lane ^ 2'd2;
      2'd2:    partner = lane ^ 2'd3;
      default: partner = lane ^ 2'd1;
    endcase
    return partner;
  endfunction

  // port 0 is the pair that holds lane 0
  function automatic logic port_of(input logic [1:0] lane, input logic [1:0] lane_map);
    return (lane != 2'd0) && (partner_of(lane, lane_map) != 2'd0);
  endfunction

endpackage
