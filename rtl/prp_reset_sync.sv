// Reset synchronizer from an asynchronous active-low pin to a synchronous active-high reset.
module prp_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  output logic reset
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // Plain flops, because the kit has no scan flop with an asynchronous reset
  always_ff @(posedge clock) begin
    sync_stage1_q <= reset_pin_n;
    sync_stage2_q <= sync_stage1_q;
  end

  assign reset = ~sync_stage2_q;

endmodule
