// The bench's +num_banks must equal the bank count compiled into the top.
// The bench alone misses a count below the top's, since it then holds fewer
// credits than the top has lines and every run still passes.
module bench_banks_check #(
  parameter int NUM_BANKS = 12
);

  initial begin
    int banks;
    banks = 12;
    void'($value$plusargs("num_banks=%d", banks));
    if (banks != NUM_BANKS) begin
      $fatal(1, "the bench is told +num_banks=%0d, the top has %0d banks", banks, NUM_BANKS);
    end
  end

endmodule

bind sdp_top bench_banks_check #(.NUM_BANKS(NUM_BANKS)) u_bench_banks ();
