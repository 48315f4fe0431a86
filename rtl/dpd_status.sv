// Core status word with its sticky flags and counts, read by the register bank
module dpd_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        start_accepted,
  input  logic        start_refused,
  input  logic        block_done,
  input  logic        flag_exponent_saturated,
  input  logic        flag_denominator_clamped,
  input  logic        flag_matrix_saturated,
  input  logic        flag_weight_saturated,
  input  logic        flag_p_restarted,

  input  logic        capture_busy,
  input  logic        engine_busy,
  input  logic        weights_stable,
  input  logic        p_valid,
  input  logic        start_ready,

  output logic [31:0] status
);

  logic [5:0] sticky;
  logic [5:0] sticky_set;
  logic [7:0] blocks_done;
  logic [7:0] starts_accepted;

  assign sticky_set = {
    flag_p_restarted,
    flag_weight_saturated,
    flag_matrix_saturated,
    flag_denominator_clamped,
    flag_exponent_saturated,
    start_refused
  };

  // A flag set in the same cycle as a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else if (clear) begin
      sticky <= sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_done     <= 8'd0;
      starts_accepted <= 8'd0;
    end else begin
      if (block_done) begin
        blocks_done <= blocks_done + 8'd1;
      end
      if (start_accepted) begin
        starts_accepted <= starts_accepted + 8'd1;
      end
    end
  end

  // The fields clear only at the edge after the reset asserts. The word is forced to its reset
  // value while the reset is low, so that no read shows CORE_RESET beside stale fields.
  assign status = !rst_n ? 32'h0000_0009 : {
    starts_accepted,
    blocks_done,
    2'b00,
    sticky,
    2'b00,
    start_ready,
    p_valid,
    weights_stable,
    engine_busy,
    capture_busy,
    1'b0
  };

endmodule
