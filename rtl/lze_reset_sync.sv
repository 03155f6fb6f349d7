// ----------------------------------------------------------------------------
// lze_reset_sync.sv
// Two-stage reset synchronizer with test hold
// ----------------------------------------------------------------------------

module lze_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Both stages are plain flip-flops, so assertion waits for two clock edges
  // and no flip-flop of the design needs an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2 | test_mode;

endmodule
