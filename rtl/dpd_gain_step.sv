// Gain step. From the denominator sum S and the exponent of pi it forms the 16-bit mantissa Dm
// and exponent Ed of d = 1 + S 2^(E_pi - 15), then divides 2^31 - 1 by Dm with a radix-4
// restoring division, two quotient bits per cycle. R is ready ten cycles after start.
module dpd_gain_step
  import dpd_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [37:0] total,
  input  logic signed [9:0]  e_pi,
  output logic [15:0]        reciprocal,
  output logic [8:0]         ed,
  output logic               clamped
);

  // Stage 1, exponents
  // For es >= 0 the sum term is S normalized to bit 23, otherwise S 2^(E_pi + 8). Both are
  // (S 2^23) shifted right by 15 - E_pi + Ea.
  logic               positive;
  logic [5:0]         msb;
  logic signed [10:0] es;
  logic [8:0]         ea;
  logic signed [10:0] right;

  assign positive = total > 38'sd0;
  assign msb      = leading_one(64'(total[35:0]));
  assign es       = 11'(msb) + 11'(e_pi) - 11'sd15;
  assign ea       = es < 0 ? 9'd0 : es[8:0];
  assign right    = 11'sd15 - 11'(e_pi) + 11'(ea);

  logic [35:0] s_value;
  logic [5:0]  s_right;
  logic [8:0]  s_ea;
  logic [8:0]  s_ea_next;
  logic [23:0] s_one;
  logic        s_positive;
  logic        s_valid;

  always_ff @(posedge clk) begin
    s_value    <= total[35:0];
    s_right    <= right > 11'sd63 ? 6'd63 : 6'(right);
    s_ea       <= ea;
    s_ea_next  <= ea + 9'd1;
    s_one      <= ea <= 9'd23 ? 24'd1 << (5'd23 - 5'(ea)) : 24'd0;
    s_positive <= positive;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      clamped <= 1'b0;
    end else begin
      s_valid <= start;
      clamped <= start && total < 38'sd0;
    end
  end

  // Stage 2, V = one + floor(S 2^q), then Dm and Ed
  logic [57:0] shifted;
  logic [24:0] v_value;
  logic [15:0] dm_next;

  assign shifted = {s_value[34:0], 23'd0} >> s_right;

  always_comb begin
    v_value = shifted[24:0] + 25'(s_one);
    dm_next = v_value[24] ? v_value[24:9] : v_value[23:8];
  end

  // Division, two quotient bits per cycle
  // Each step appends two one bits of 2^31 - 1 to the remainder and takes the largest multiple
  // of Dm that fits. The first pair of bits only needs a comparison with a constant, which
  // leaves that cycle free to form 3 Dm for the later steps.
  logic [15:0] divisor;
  logic [17:0] triple;
  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [2:0]  steps_left;
  logic        dividing;
  logic        first_step;

  logic        first_three;
  logic [17:0] first_two_rest;
  logic [17:0] first_three_rest;
  logic [17:0] widened;
  logic [18:0] minus_one;
  logic [18:0] minus_two;
  logic [18:0] minus_three;
  logic [1:0]  digit;
  logic [15:0] next_remainder;

  always_comb begin
    first_three      = divisor <= 16'd43690;
    first_two_rest   = 18'h1FFFF - {1'b0, divisor, 1'b0};
    first_three_rest = 18'h1FFFF - {2'b00, divisor} - {1'b0, divisor, 1'b0};
    widened          = {remainder, 2'b11};
    minus_one        = {1'b0, widened} - {3'b000, divisor};
    minus_two        = {1'b0, widened} - {2'b00, divisor, 1'b0};
    minus_three      = {1'b0, widened} - {1'b0, triple};
    if (first_step) begin
      digit          = first_three ? 2'd3 : 2'd2;
      next_remainder = first_three ? first_three_rest[15:0] : first_two_rest[15:0];
    end else if (!minus_three[18]) begin
      digit          = 2'd3;
      next_remainder = minus_three[15:0];
    end else if (!minus_two[18]) begin
      digit          = 2'd2;
      next_remainder = minus_two[15:0];
    end else if (!minus_one[18]) begin
      digit          = 2'd1;
      next_remainder = minus_one[15:0];
    end else begin
      digit          = 2'd0;
      next_remainder = widened[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      divisor <= s_positive ? dm_next : 16'h8000;
      ed      <= !s_positive ? 9'd0 : v_value[24] ? s_ea_next : s_ea;
    end
    if (dividing) begin
      remainder <= next_remainder;
      quotient  <= {quotient[13:0], digit};
    end
    if (first_step) begin
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing   <= 1'b0;
      first_step <= 1'b0;
      steps_left <= 3'd0;
    end else if (s_valid) begin
      dividing   <= 1'b1;
      first_step <= 1'b1;
      steps_left <= 3'd7;
    end else if (dividing) begin
      dividing   <= steps_left != 3'd0;
      first_step <= 1'b0;
      steps_left <= steps_left - 3'd1;
    end
  end

  assign reciprocal = quotient;

endmodule
