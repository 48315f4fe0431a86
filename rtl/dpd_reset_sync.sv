// Two-flop reset synchronizer, bypassed in test mode
module dpd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // The pin drives the resets directly in test mode so that scan can control them
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
