// Separation combiner. It sums the lanes' products over the 16/L cycles of a pass, one cycle
// behind the lanes, plainly for the denominator and from Y 2^16 down for the error and for
// separation. For separation it also keeps each chain's pair sum SC_c. In the cycle after the
// last step it registers Y 2^16 - (SC_0 + ... + SC_7) + SC_c for every chain, and one cycle
// later it saturates and rounds those sums into the output word.
module dpd_combiner
  import dpd_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Lane 0's accumulator tag and every lane's product
  input  lane_kind_e         kind,
  input  logic [3:0]         index,
  input  logic signed [47:0] acc_i [LANES],
  input  logic signed [47:0] acc_q [LANES],
  input  logic [31:0]        y,

  output logic signed [40:0] total_i,
  output logic signed [40:0] total_q,
  output logic               denominator_done,
  output logic               error_done,
  output logic               word_valid,
  output logic [255:0]       word
);

  localparam int STEPS = 16 / LANES;
  localparam int PAIRS = LANES / 2;

  typedef logic signed [37:0] pair_t;

  // Every product of these passes fits in 37 bits
  function automatic logic signed [36:0] product(input logic signed [47:0] value);
    return value[36:0];
  endfunction

  // Pair stage, the two products of each chain with the step's tag and Y
  // The tag has its own registers here, apart from the lane's copy of the same value.
  pair_t                 pair_i [PAIRS];
  pair_t                 pair_q [PAIRS];
  (* keep *) lane_kind_e pair_kind;
  (* keep *) logic [3:0] pair_index;
  logic [31:0]           pair_y;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_i[p] <= 38'(product(acc_i[2*p])) + 38'(product(acc_i[2*p+1]));
      pair_q[p] <= 38'(product(acc_q[2*p])) + 38'(product(acc_q[2*p+1]));
    end
    pair_index <= index;
    pair_y     <= y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_kind <= KIND_IDLE;
    end else begin
      pair_kind <= kind;
    end
  end

  // Total stage
  // Separation starts from Y 2^16 + 2^15, the bias of the output words' rounding.
  logic               step;
  logic               first;
  logic               last;
  logic signed [40:0] base_i;
  logic signed [40:0] base_q;

  assign step  = pair_kind == KIND_DENOM || pair_kind == KIND_ERROR || pair_kind == KIND_SEPARATE;
  assign first = pair_index == 4'd0;
  assign last  = pair_index == 4'(STEPS - 1);

  // Subtracting adds the inverted pairs and one for each, so that one adder does every step
  logic        subtract;
  logic [40:0] invert;

  assign subtract = pair_kind != KIND_DENOM;
  assign invert   = {41{subtract}};

  always_comb begin
    if (!first) begin
      base_i = total_i;
      base_q = total_q;
    end else if (pair_kind == KIND_DENOM) begin
      base_i = '0;
      base_q = '0;
    end else begin
      base_i = 41'($signed({pair_y[15:0], pair_kind == KIND_SEPARATE, 15'd0}));
      base_q = 41'($signed({pair_y[31:16], pair_kind == KIND_SEPARATE, 15'd0}));
    end
  end

  logic signed [40:0] next_i;
  logic signed [40:0] next_q;

  if (PAIRS == 2) begin : g_two_pairs
    assign next_i = base_i + (41'(pair_i[0]) ^ invert) + (41'(pair_i[1]) ^ invert)
                  + 41'({subtract, 1'b0});
    assign next_q = base_q + (41'(pair_q[0]) ^ invert) + (41'(pair_q[1]) ^ invert)
                  + 41'({subtract, 1'b0});
  end else begin : g_one_pair
    assign next_i = base_i + (41'(pair_i[0]) ^ invert) + 41'(subtract);
    assign next_q = base_q + (41'(pair_q[0]) ^ invert) + 41'(subtract);
  end

  always_ff @(posedge clk) begin
    if (step) begin
      total_i <= next_i;
      total_q <= next_q;
    end
  end

  // Chain sums of a separated sample, one clock gate per step
  pair_t chain_i [8];
  pair_t chain_q [8];

  for (genvar s = 0; s < STEPS; s++) begin : g_chain
    logic  step_clock;
    pair_t step_i [PAIRS];
    pair_t step_q [PAIRS];

    dpd_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (pair_kind == KIND_SEPARATE && pair_index == 4'(s)),
      .test_enable (test_enable),
      .gated_clk   (step_clock)
    );

    always_ff @(posedge step_clock) begin
      step_i <= pair_i;
      step_q <= pair_q;
    end

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign chain_i[PAIRS * s + p] = step_i[p];
      assign chain_q[PAIRS * s + p] = step_q[p];
    end
  end

  // Output sums
  // The next sample's first step overwrites total and chain at the edge that takes these sums,
  // so the word cannot be given two cycles as a multicycle path. Only bits 41:16 and an OR of
  // the bits below are kept, which is all that saturation and rounding look at.
  typedef struct packed {
    logic [41:16] upper;
    logic         sticky;
  } sum_t;

  function automatic sum_t output_sum(input logic signed [40:0] total, input pair_t chain);
    logic signed [41:0] biased;
    biased = 42'(total) + 42'(chain);
    return '{upper: biased[41:16], sticky: biased[15:0] != 16'd0};
  endfunction

  logic sum_pending;
  logic word_pending;
  logic sum_clock;
  logic word_clock;
  sum_t sum_i [8];
  sum_t sum_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending      <= 1'b0;
      word_pending     <= 1'b0;
      word_valid       <= 1'b0;
      denominator_done <= 1'b0;
      error_done       <= 1'b0;
    end else begin
      sum_pending      <= pair_kind == KIND_SEPARATE && last;
      word_pending     <= sum_pending;
      word_valid       <= word_pending;
      denominator_done <= pair_kind == KIND_DENOM && last;
      error_done       <= pair_kind == KIND_ERROR && last;
    end
  end

  dpd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_pending),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int c = 0; c < 8; c++) begin
      sum_i[c] <= output_sum(total_i, chain_i[c]);
      sum_q[c] <= output_sum(total_q, chain_q[c]);
    end
  end

  // Output word
  // With the bias already in the sum, RNE(x / 2^16) is the upper part of the sum, less one
  // when the sum sits on a tie with an odd result. Clearing that bit never moves the sum
  // across a limit.
  function automatic logic [15:0] output_sample(input sum_t sum);
    if (sum.upper[41:31] != 11'h000 && sum.upper[41:31] != 11'h7FF) begin
      return sum.upper[41] ? 16'h8000 : 16'h7FFF;
    end
    return {sum.upper[31:17], sum.upper[16] && sum.sticky};
  endfunction

  dpd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_pending),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int c = 0; c < 8; c++) begin
      word[32*c +: 16]      <= output_sample(sum_i[c]);
      word[32*c + 16 +: 16] <= output_sample(sum_q[c]);
    end
  end

endmodule
