// Normalizer of pi and of the error. As each group of pass A rows completes, we scale the lanes'
// sums by 1 + 2^-m into B, shift them into a queue and OR their magnitudes together. The
// leading one of that OR gives the shift sp. The queue then comes out one group per cycle
// through the rounding shifters into PI. The error F takes the same path through the first
// shifter into EPS.
module dpd_normalizer
  import dpd_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [3:0]         forget [LANES],

  // Pass A sums
  input  logic signed [47:0] acc_i [LANES],
  input  logic signed [47:0] acc_q [LANES],

  // Sequencer strobes
  input  logic               scale_load,
  input  logic               scale_shift,
  input  logic               magnitude_step,
  input  logic               magnitude_first,
  input  logic               pi_write,
  input  logic [2:0]         pi_group,

  // Error from the combiner
  input  logic               error_ready,
  input  logic signed [40:0] error_i,
  input  logic signed [40:0] error_q,

  output logic [31:0]        pi [16],
  output logic [31:0]        eps,
  output logic signed [5:0]  pi_shift,
  output logic signed [5:0]  eps_shift
);

  localparam int GROUPS = 16 / LANES;

  typedef logic signed [40:0] wide_t;

  // Decoded form of a shift sp, from -14 to 25
  typedef struct packed {
    logic        left;
    logic [4:0]  amount;
    logic [40:0] below;
  } control_t;

  // B = A + RNE(A / 2^m), with m as a one-hot select so that the shift is a single AND-OR
  function automatic wide_t scale(input logic signed [47:0] value, input logic [6:0] select,
                                  input logic [11:0] below);
    wide_t sum;
    wide_t shifted;
    wide_t quotient;
    logic  guard;
    sum      = value[40:0];
    quotient = '0;
    guard    = 1'b0;
    for (int k = 0; k < 7; k++) begin
      shifted  = sum >>> (6 + k);
      quotient = quotient | (shifted & {41{select[k]}});
      guard    = guard | (select[k] & sum[5 + k]);
    end
    return sum + quotient + 41'(guard & ((|(sum[11:0] & below)) | quotient[0]));
  endfunction

  // A value with the leading one of |x|, without the carry of a negation. For negative x the
  // inverted bits lose one only when |x| is a power of two, and then we shift them up.
  function automatic wide_t magnitude_bits(input wide_t value);
    wide_t inverted;
    inverted = ~value;
    if (!value[40]) begin
      return value;
    end
    if ((inverted[40:1] & ~inverted[39:0]) == 40'd0) begin
      return {inverted[39:0], 1'b1};
    end
    return inverted;
  endfunction

  function automatic logic signed [5:0] shift_for(input wide_t bits);
    if (bits == 41'd0) begin
      return 6'sd0;
    end
    return 6'(leading_one(64'(bits))) - 6'sd14;
  endfunction

  function automatic control_t control_for(input logic signed [5:0] shift);
    control_t control;
    control.left   = shift <= 6'sd0;
    control.amount = control.left ? 5'(-shift) : 5'(shift);
    for (int b = 0; b < 41; b++) begin
      control.below[b] = !control.left && 7'(b + 2) <= 7'(shift);
    end
    return control;
  endfunction

  // sat16(RNE(x / 2^sp)). The shift sp puts |x| / 2^sp below 2^15, so the quotient has 16 bits
  // and only the rounding of 2^15 - 1 up and the value -2^15 need the symmetric limit.
  function automatic logic [15:0] normalize16(input wide_t value, input control_t control);
    wide_t       quotient;
    logic        round;
    logic [15:0] rounded;
    if (control.left) begin
      return value[15:0] << control.amount;
    end
    quotient = value >>> control.amount;
    round    = value[control.amount - 5'd1] && ((|(value & control.below)) || quotient[0]);
    if (quotient[15:0] == 16'h7FFF) begin
      return 16'h7FFF;
    end
    rounded = quotient[15:0] + 16'(round);
    return rounded == 16'h8000 ? 16'h8001 : rounded;
  endfunction

  // The block's m decoded once for each lane, into a shift select and the scaling's sticky mask
  logic [6:0]  forget_shift [LANES];
  logic [11:0] forget_below [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      forget_shift[l] <= forget_select(forget[l]);
      for (int b = 0; b < 12; b++) begin
        forget_below[l][b] <= b + 1 < int'(forget[l]);
      end
    end
  end

  // Queue of B, one group of lanes per slot
  wide_t queue_i [GROUPS][LANES];
  wide_t queue_q [GROUPS][LANES];
  logic  queue_clock;

  dpd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (scale_load || scale_shift),
    .test_enable (test_enable),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      queue_i[g] <= queue_i[g + 1];
      queue_q[g] <= queue_q[g + 1];
    end
    for (int l = 0; l < LANES; l++) begin
      queue_i[GROUPS - 1][l] <= scale(acc_i[l], forget_shift[l], forget_below[l]);
      queue_q[GROUPS - 1][l] <= scale(acc_q[l], forget_shift[l], forget_below[l]);
    end
  end

  // Largest part of pi, from the newest group
  wide_t    magnitude;
  wide_t    magnitude_next;
  control_t pi_control;

  always_comb begin
    magnitude_next = magnitude_first ? '0 : magnitude;
    for (int l = 0; l < LANES; l++) begin
      magnitude_next = magnitude_next | magnitude_bits(queue_i[GROUPS - 1][l])
                                      | magnitude_bits(queue_q[GROUPS - 1][l]);
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_step) begin
      magnitude <= magnitude_next;
      pi_shift  <= shift_for(magnitude_next);
    end
  end

  assign pi_control = control_for(pi_shift);

  // Error
  logic     eps_phase;
  control_t eps_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eps_phase <= 1'b0;
    end else begin
      eps_phase <= error_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (error_ready) begin
      eps_shift <= shift_for(magnitude_bits(error_i) | magnitude_bits(error_q));
    end
  end

  assign eps_control = control_for(eps_shift);

  // PI, one clock gate per group
  logic [31:0] normalized [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      normalized[l] = {normalize16(queue_q[0][l], pi_control),
                       normalize16(queue_i[0][l], pi_control)};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pi
    logic        group_clock;
    logic [31:0] group_pi [LANES];

    dpd_clock_gate u_pi_gate (
      .clk         (clk),
      .enable      (pi_write && pi_group == 3'(g)),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_pi <= normalized;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_element
      assign pi[LANES * g + l] = group_pi[l];
    end
  end

  // EPS
  logic eps_clock;

  dpd_clock_gate u_eps_gate (
    .clk         (clk),
    .enable      (eps_phase),
    .test_enable (test_enable),
    .gated_clk   (eps_clock)
  );

  always_ff @(posedge eps_clock) begin
    eps <= {normalize16(error_q, eps_control), normalize16(error_i, eps_control)};
  end

endmodule
