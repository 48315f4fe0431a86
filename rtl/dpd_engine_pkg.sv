// Command codes and arithmetic common to the engine's sequencer and lanes
package dpd_engine_pkg;

  // What a lane does with the operands it loads in a cycle
  typedef enum logic [2:0] {
    KIND_IDLE     = 3'd0,
    KIND_PASS_A   = 3'd1,
    KIND_DENOM    = 3'd2,
    KIND_ERROR    = 3'd3,
    KIND_SEPARATE = 3'd4,
    KIND_GAIN     = 3'd5,
    KIND_PASS_B   = 3'd6,
    KIND_WEIGHT   = 3'd7
  } lane_kind_e;

  // Scale control of the write-back path, {left, amount}
  typedef logic [6:0] scale_t;

  localparam scale_t SCALE_GAIN = {1'b0, 6'd16};

  // Clamped shift for RNE(G 2^t), beyond which the result is zero or saturates anyway
  function automatic scale_t scale_control(input logic signed [11:0] exponent);
    if (exponent >= 0) begin
      return {1'b1, exponent > 34 ? 6'd34 : 6'(exponent)};
    end
    return {1'b0, exponent < -33 ? 6'd33 : 6'(-exponent)};
  endfunction

  // m from 6 to 12 as a one-hot select, bit k standing for m = 6 + k
  function automatic logic [6:0] forget_select(input logic [3:0] forget);
    return 7'd1 << (forget - 4'd6);
  endfunction

  // Position of the leading one, as a tree of two-way choices
  function automatic logic [5:0] leading_one(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0]  position [64];
    for (int i = 0; i < 64; i++) begin
      found[i]    = value[i];
      position[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        position[i] = found[2*i+1] ? position[2*i+1] | (6'd1 << level) : position[2*i];
        found[i]    = found[2*i+1] | found[2*i];
      end
    end
    return position[0];
  endfunction

endpackage
