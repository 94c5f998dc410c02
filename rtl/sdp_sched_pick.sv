// Rotating pick of the first request at or after a start index.
module sdp_sched_pick #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] start,
  output logic                  found,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] any_first;

  // FIRST SET BIT
  // Log-depth prefix OR, so the 64-wide search stays near seven gate levels.
  function automatic logic [WIDTH-1:0] first_one(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] && (i >= int'(start));
    end
  end

  assign upper_first = first_one(upper);
  assign any_first   = first_one(request);
  assign grant       = (|upper) ? upper_first : any_first;
  assign found       = |request;

  // INDEX OF THE GRANT
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_BITS{grant[i]}} & INDEX_BITS'(i));
    end
  end

endmodule
