// Two-flop synchronizer for independent levels.
module prp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  always_ff @(posedge clock) begin
    sync_stage1_q <= data_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign data_out = sync_stage2_q;

endmodule
