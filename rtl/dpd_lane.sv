// One multiply-accumulate lane of the engine. Each cycle it loads a 20-bit and a 16-bit complex
// operand, the matrix entries renormalized in the cycle before. Stage 1 forms the Booth partial
// products of the four real products and compresses each part to a carry-save pair, and stage 2
// adds the pair to the 48-bit accumulator. Products of pass B, of the gain and of the weight
// terms go on through the write-back path, which rounds the product by a power of two,
// subtracts it from the scaled entry or adds it to a weight, and saturates. In pass B we also
// track the largest new entry and the smallest diagonal.
module dpd_lane
  import dpd_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // Operand stage command
  input  lane_kind_e         cmd_kind,
  input  logic [3:0]         cmd_index,
  input  logic               cmd_first,
  input  logic               cmd_upper,
  input  logic               cmd_diagonal,

  // Matrix entry whose read data leave the macros in this cycle, a cycle before its command
  input  logic               entry_half,
  input  logic               entry_diagonal,

  // Settings of the update (delta and shift valid from the update's cycle 1) and of the block
  input  logic               delta,
  input  logic signed [5:0]  shift,
  input  logic [3:0]         forget,
  input  scale_t             scale_update,
  input  scale_t             scale_weight,
  input  logic               track_clear,

  // Operand sources
  input  logic [63:0]        entry [4/LANES],
  input  logic [31:0]        broadcast_u,
  input  logic [31:0]        broadcast_pi,
  input  logic [31:0]        broadcast_k,
  input  logic [31:0]        own_u [16/LANES],
  input  logic [31:0]        own_pi [16/LANES],
  input  logic [31:0]        own_k [16/LANES],
  input  logic [63:0]        own_w [16/LANES],
  input  logic [31:0]        eps,
  input  logic [15:0]        reciprocal,

  // Accumulator, after stage 2
  output logic signed [47:0] acc_i,
  output logic signed [47:0] acc_q,
  output lane_kind_e         acc_kind,
  output logic [3:0]         acc_index,

  // Write-back result registered in stage 7, and held for one cycle after it
  output logic [63:0]        result,
  output lane_kind_e         result_kind,
  output logic [3:0]         result_index,
  output logic [63:0]        result_held,
  output logic               matrix_saturated,
  output logic               weight_saturated,

  // Pass B trackers
  output logic [31:0]        max_key_i,
  output logic [31:0]        max_key_q,
  output logic signed [31:0] min_diagonal
);

  localparam int OWN = 16 / LANES;
  localparam int SELECT_BITS = $clog2(OWN);

  typedef logic [47:0] row_t;

  // Arithmetic
  // RNE(y / 2^r) is floor((y + 2^(r-1) - 1 + y[r]) / 2^r) for r >= 1.

  // The 20-bit operand sat20(RNE((y + carry) / 2^12)), where y + carry is the renormalized
  // entry. Bit 12 of y + carry is found without the carry chain, and the bias only reaches the
  // upper bits as the carry out of the low twelve, so the upper part is an increment.
  function automatic logic signed [19:0] operand20(input logic signed [31:0] value,
                                                   input logic carry);
    logic        bit12;
    logic [12:0] low;
    logic [20:0] rounded;
    bit12   = value[12] ^ (carry && value[11:0] == 12'hFFF);
    low     = 13'(value[11:0]) + 13'd2047 + 13'(carry) + 13'(bit12);
    rounded = 21'($signed(value[31:12])) + 21'(low[12]);
    // The rounded value lies in [-2^19, 2^19], so only its two ends need clamping
    if (rounded[20:19] == 2'b01) begin
      return 20'sd524287;
    end
    if (rounded[20:19] == 2'b11 && rounded[18:0] == 19'd0) begin
      return -20'sd524287;
    end
    return rounded[19:0];
  endfunction

  function automatic logic signed [19:0] widen16(input logic [15:0] value);
    return 20'($signed(value));
  endfunction

  // floor(y / 2^r) and the bit that rounds it to nearest even. The rounding bit is added in
  // the next stage, where it costs no extra adder.
  function automatic logic [32:0] below_guard(input logic [5:0] amount);
    logic [32:0] below;
    for (int b = 0; b < 33; b++) begin
      below[b] = 6'(b + 1) < amount;
    end
    return below;
  endfunction

  function automatic logic [35:0] shift_round(input logic signed [31:0] value,
                                              input logic [5:0] amount,
                                              input logic [32:0] below);
    logic signed [32:0] extended;
    logic signed [32:0] quotient;
    logic               guard;
    logic               sticky;
    extended = 33'(value);
    quotient = extended >>> amount;
    guard  = amount != 6'd0 && extended[amount > 6'd32 ? 6'd32 : amount - 6'd1];
    sticky = |(extended & below);
    return {guard & (sticky | quotient[0]), 35'(quotient)};
  endfunction

  // floor(M' / 2^m) and its rounding bit, with m as a one-hot select
  function automatic logic [26:0] shift_forget(input logic signed [31:0] value,
                                               input logic [6:0] select,
                                               input logic [32:0] below);
    logic signed [31:0] shifted;
    logic signed [31:0] quotient;
    logic               guard;
    quotient = '0;
    guard    = 1'b0;
    for (int k = 0; k < 7; k++) begin
      shifted  = value >>> (6 + k);
      quotient = quotient | (shifted & {32{select[k]}});
      guard    = guard | (select[k] & value[5 + k]);
    end
    return {guard & ((|(33'(value) & below)) | quotient[0]), quotient[25:0]};
  endfunction

  // G 2^t for t >= 0. A result beyond 35 bits is clamped, which saturates the same way later.
  function automatic logic signed [34:0] shift_left(input logic signed [31:0] value,
                                                    input logic [5:0] amount);
    logic [31:0] high;
    for (int b = 0; b < 32; b++) begin
      high[b] = b >= 34 - int'(amount);
    end
    if (|((value ^ {32{value[31]}}) & high)) begin
      return value[31] ? -35'sh3FFFFFFFF : 35'sh3FFFFFFFF;
    end
    return 35'(value) <<< amount;
  endfunction

  // Order key of a part's magnitude, {|x| or |x| - 1, sign}, with |x| = key[31:1] + key[0]
  function automatic logic [31:0] magnitude_key(input logic signed [31:0] value);
    return {value[30:0] ^ {31{value[31]}}, value[31]};
  endfunction

  // Booth radix-4 rows of a * b, or of -a * b. The sign extension of every row is folded into
  // a constant row, and each row's negation bit goes into the free low bits of the next row.
  function automatic void booth_rows(input logic [19:0] a, input logic [15:0] b,
                                     input logic negate, output row_t rows [8],
                                     output logic [7:0] negative);
    logic [16:0] digits;
    logic [20:0] single;
    logic [20:0] double;
    logic [21:0] partial;
    logic        one;
    logic        two;
    digits = {b, 1'b0};
    single = {a[19], a};
    double = {a, 1'b0};
    for (int k = 0; k < 8; k++) begin
      one = digits[2*k+1] ^ digits[2*k];
      two = (digits[2*k+2] & !digits[2*k+1] & !digits[2*k])
          | (!digits[2*k+2] & digits[2*k+1] & digits[2*k]);
      negative[k] = digits[2*k+2] ^ negate;
      partial[20:0] = ({21{one}} & single) | ({21{two}} & double);
      partial[21] = partial[20];
      partial = partial ^ {22{negative[k]}};
      rows[k] = row_t'({!partial[21], partial[20:0]}) << (2 * k);
    end
  endfunction

  function automatic row_t sign_constant();
    row_t constant;
    constant = '0;
    for (int k = 0; k < 8; k++) begin
      constant = constant - (row_t'(1) << (22 + 2 * k));
    end
    return constant;
  endfunction

  function automatic void compress(input row_t x, input row_t y, input row_t z,
                                   output row_t sum, output row_t carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // a0 b0 + (-1)^n1 a1 b1 as a carry-save pair, 17 rows through six levels of 3:2 compressors
  function automatic void product_pair(input logic [19:0] a0, input logic [15:0] b0,
                                       input logic [19:0] a1, input logic [15:0] b1,
                                       input logic negate1, output row_t sum,
                                       output row_t carry);
    row_t       first [8];
    row_t       second [8];
    logic [7:0] negative0;
    logic [7:0] negative1;
    row_t       level0 [17];
    row_t       level1 [12];
    row_t       level2 [8];
    row_t       level3 [6];
    row_t       level4 [4];
    row_t       level5 [3];
    booth_rows(a0, b0, 1'b0, first, negative0);
    booth_rows(a1, b1, negate1, second, negative1);
    for (int k = 0; k < 8; k++) begin
      level0[k]     = first[k];
      level0[8 + k] = second[k];
    end
    for (int k = 0; k < 7; k++) begin
      level0[k + 1][2*k]     = negative0[k];
      level0[8 + k + 1][2*k] = negative1[k];
    end
    level0[16]     = sign_constant();
    level0[16][14] = negative0[7] ^ negative1[7];
    level0[16][15] = negative0[7] & negative1[7];
    for (int t = 0; t < 5; t++) begin
      compress(level0[3*t], level0[3*t+1], level0[3*t+2], level1[2*t], level1[2*t+1]);
    end
    level1[10] = level0[15];
    level1[11] = level0[16];
    for (int t = 0; t < 4; t++) begin
      compress(level1[3*t], level1[3*t+1], level1[3*t+2], level2[2*t], level2[2*t+1]);
    end
    for (int t = 0; t < 2; t++) begin
      compress(level2[3*t], level2[3*t+1], level2[3*t+2], level3[2*t], level3[2*t+1]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int t = 0; t < 2; t++) begin
      compress(level3[3*t], level3[3*t+1], level3[3*t+2], level4[2*t], level4[2*t+1]);
    end
    compress(level4[0], level4[1], level4[2], level5[0], level5[1]);
    level5[2] = level4[3];
    compress(level5[0], level5[1], level5[2], sum, carry);
  endfunction

  // Renormalizer, in the cycle before the operand stage
  // M' is M 2^s, or RNE(M / 2) = (M >>> 1) + carry for s = -1. The first update of a block that
  // starts from delta I reads 2^29 on the diagonal and zero elsewhere instead of the memory. The
  // entry comes straight from the macros' read data, and the half select, delta and shift that
  // go with it are valid in the same cycle, one cycle ahead of the command that uses it.
  logic [63:0]        entry_word;
  logic signed [31:0] shifted_i;
  logic signed [31:0] shifted_q;
  logic               carry_i;
  logic               carry_q;

  if (LANES == 4) begin : g_one_entry
    assign entry_word = entry[0];
  end else begin : g_two_entries
    assign entry_word = entry[entry_half];
  end

  always_comb begin
    if (delta) begin
      shifted_i = entry_diagonal ? 32'sh2000_0000 : 32'sd0;
      carry_i   = 1'b0;
    end else if (shift[5]) begin
      shifted_i = $signed(entry_word[31:0]) >>> 1;
      carry_i   = entry_word[0] & entry_word[1];
    end else begin
      shifted_i = entry_word[31:0] << shift[4:0];
      carry_i   = 1'b0;
    end
    if (delta) begin
      shifted_q = 32'sd0;
      carry_q   = 1'b0;
    end else if (shift[5]) begin
      shifted_q = $signed(entry_word[63:32]) >>> 1;
      carry_q   = entry_word[32] & entry_word[33];
    end else begin
      shifted_q = entry_word[63:32] << shift[4:0];
      carry_q   = 1'b0;
    end
  end

  logic signed [31:0] renormal_i;
  logic signed [31:0] renormal_q;
  logic               renormal_carry_i;
  logic               renormal_carry_q;

  always_ff @(posedge clk) begin
    renormal_i       <= shifted_i;
    renormal_q       <= shifted_q;
    renormal_carry_i <= carry_i;
    renormal_carry_q <= carry_q;
  end

  // m drives every shifter select of the write-back path, so each part has its own copy of it,
  // as a one-hot select.
  (* keep *) logic [6:0] forget_i;
  (* keep *) logic [6:0] forget_q;

  always_ff @(posedge clk) begin
    forget_i <= forget_select(forget);
    forget_q <= forget_select(forget);
  end

  // Operand select
  // The weights' operands AW are rounded to 20 bits like the matrix entries, each by its own
  // rounding, so that the source select comes after both.
  logic [63:0]        own_weight;
  logic signed [19:0] entry_a_i;
  logic signed [19:0] entry_a_q;
  logic signed [19:0] weight_a_i;
  logic signed [19:0] weight_a_q;
  logic signed [19:0] next_a_i;
  logic signed [19:0] next_a_q;
  logic [31:0]        next_u;

  assign own_weight = own_w[cmd_index[SELECT_BITS-1:0]];
  assign entry_a_i  = operand20(renormal_i, renormal_carry_i);
  assign entry_a_q  = operand20(renormal_q, renormal_carry_q);
  assign weight_a_i = operand20(own_weight[31:0], 1'b0);
  assign weight_a_q = operand20(own_weight[63:32], 1'b0);

  always_comb begin
    case (cmd_kind)
      KIND_DENOM: begin
        next_a_i = widen16(own_pi[cmd_index[SELECT_BITS-1:0]][15:0]);
        next_a_q = widen16(own_pi[cmd_index[SELECT_BITS-1:0]][31:16]);
      end
      KIND_GAIN: begin
        next_a_i = 20'(reciprocal);
        next_a_q = 20'sd0;
      end
      KIND_PASS_B: begin
        next_a_i = widen16(cmd_upper ? broadcast_pi[15:0] : broadcast_k[15:0]);
        next_a_q = widen16(cmd_upper ? broadcast_pi[31:16] : broadcast_k[31:16]);
      end
      KIND_WEIGHT: begin
        next_a_i = widen16(eps[15:0]);
        next_a_q = widen16(eps[31:16]);
      end
      KIND_ERROR, KIND_SEPARATE: begin
        next_a_i = weight_a_i;
        next_a_q = weight_a_q;
      end
      default: begin
        next_a_i = entry_a_i;
        next_a_q = entry_a_q;
      end
    endcase
  end

  always_comb begin
    case (cmd_kind)
      KIND_DENOM, KIND_ERROR, KIND_SEPARATE: next_u = own_u[cmd_index[SELECT_BITS-1:0]];
      KIND_GAIN:                             next_u = own_pi[cmd_index[SELECT_BITS-1:0]];
      KIND_PASS_B: begin
        next_u = cmd_upper ? own_k[cmd_index[SELECT_BITS-1:0]]
                           : own_pi[cmd_index[SELECT_BITS-1:0]];
      end
      KIND_WEIGHT:                           next_u = own_k[cmd_index[SELECT_BITS-1:0]];
      default:                               next_u = broadcast_u;
    endcase
  end

  // Operand registers
  logic [19:0]        op_a_i;
  logic [19:0]        op_a_q;
  logic [15:0]        op_u_i;
  logic [15:0]        op_u_q;
  logic signed [31:0] entry_scaled_i;
  logic signed [31:0] entry_scaled_q;
  lane_kind_e         op_kind;
  logic [3:0]         op_index;
  logic               op_first;
  logic               op_diagonal;
  logic               op_conjugate;

  always_ff @(posedge clk) begin
    op_a_i         <= next_a_i;
    op_a_q         <= next_a_q;
    op_u_i         <= next_u[15:0];
    op_u_q         <= next_u[31:16];
    entry_scaled_i <= renormal_i + 32'(renormal_carry_i);
    entry_scaled_q <= renormal_q + 32'(renormal_carry_q);
    op_index       <= cmd_index;
    op_first       <= cmd_first;
    op_diagonal    <= cmd_diagonal;
    op_conjugate   <= cmd_kind != KIND_PASS_A && cmd_kind != KIND_GAIN;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind <= KIND_IDLE;
    end else begin
      op_kind <= cmd_kind;
    end
  end

  // Stage 1, partial products to carry-save pairs
  // conj(A) U flips the sign of both products with the Q part of A.
  row_t       pair_i_sum;
  row_t       pair_i_carry;
  row_t       pair_q_sum;
  row_t       pair_q_carry;
  row_t       mul_i_sum;
  row_t       mul_i_carry;
  row_t       mul_q_sum;
  row_t       mul_q_carry;
  lane_kind_e mul_kind;
  logic [3:0] mul_index;
  logic       mul_diagonal;

  // One accumulate control for each part, to halve its load
  (* keep *) logic accumulate_i;
  (* keep *) logic accumulate_q;

  always_comb begin
    product_pair(op_a_i, op_u_i, op_a_q, op_u_q, !op_conjugate, pair_i_sum, pair_i_carry);
    product_pair(op_a_i, op_u_q, op_a_q, op_u_i, op_conjugate, pair_q_sum, pair_q_carry);
  end

  always_ff @(posedge clk) begin
    mul_i_sum    <= pair_i_sum;
    mul_i_carry  <= pair_i_carry;
    mul_q_sum    <= pair_q_sum;
    mul_q_carry  <= pair_q_carry;
    mul_index    <= op_index;
    mul_diagonal <= op_diagonal;
  end

  // Pass A sums a row over 16 cycles, and every other job takes the product alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_kind     <= KIND_IDLE;
      accumulate_i <= 1'b0;
      accumulate_q <= 1'b0;
    end else begin
      mul_kind     <= op_kind;
      accumulate_i <= op_kind == KIND_PASS_A && !op_first;
      accumulate_q <= op_kind == KIND_PASS_A && !op_first;
    end
  end

  // Stage 2, accumulate
  // The scale controls are static for a whole pass, so their sticky masks are decoded here.
  scale_t      acc_scale;
  logic [32:0] acc_below;
  logic [32:0] forget_below;
  logic   acc_diagonal;
  logic   acc_pass_b;
  logic   acc_weight;

  always_ff @(posedge clk) begin
    acc_i        <= (accumulate_i ? acc_i : 48'sd0) + $signed(mul_i_sum) + $signed(mul_i_carry);
    acc_q        <= (accumulate_q ? acc_q : 48'sd0) + $signed(mul_q_sum) + $signed(mul_q_carry);
    acc_index    <= mul_index;
    acc_diagonal <= mul_diagonal;
    acc_scale    <= mul_kind == KIND_PASS_B ? scale_update
                  : mul_kind == KIND_WEIGHT ? scale_weight : SCALE_GAIN;
    acc_below    <= below_guard(mul_kind == KIND_PASS_B ? scale_update[5:0]
                              : mul_kind == KIND_WEIGHT ? scale_weight[5:0] : SCALE_GAIN[5:0]);
    forget_below <= below_guard(6'(forget));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_kind   <= KIND_IDLE;
      acc_pass_b <= 1'b0;
      acc_weight <= 1'b0;
    end else begin
      acc_kind   <= mul_kind;
      acc_pass_b <= mul_kind == KIND_PASS_B;
      acc_weight <= mul_kind == KIND_WEIGHT;
    end
  end

  // Stage 5, scale the entry by 1 + 2^-m and shift the product by t
  // The base is M' + floor(M' / 2^m) in pass B, the weight in the weight terms, and zero for the
  // gain. Both rounding bits wait for the next stage's adder.
  logic [63:0]        stage_weight;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic [26:0]        entry_part_i;
  logic [26:0]        entry_part_q;
  logic [35:0]        entry_round_i;
  logic [35:0]        entry_round_q;
  logic [35:0]        product_round_i;
  logic [35:0]        product_round_q;
  logic signed [32:0] wb_base_i;
  logic signed [32:0] wb_base_q;
  logic [35:0]        wb_term_i;
  logic [35:0]        wb_term_q;
  logic [1:0]         wb_low_i;
  logic [1:0]         wb_low_q;
  lane_kind_e         wb_kind;
  logic [3:0]         wb_index;
  logic               wb_diagonal;
  logic               wb_pass_b;
  logic               wb_weight;

  assign stage_weight = own_w[acc_index[SELECT_BITS-1:0]];

  always_comb begin
    base_i = '0;
    base_q = '0;
    if (acc_pass_b) begin
      base_i = entry_scaled_i;
      base_q = entry_scaled_q;
    end else if (acc_weight) begin
      base_i = stage_weight[31:0];
      base_q = stage_weight[63:32];
    end
    entry_part_i    = shift_forget(entry_scaled_i, forget_i, forget_below);
    entry_part_q    = shift_forget(entry_scaled_q, forget_q, forget_below);
    entry_round_i   = {entry_part_i[26], 35'($signed(entry_part_i[25:0]))};
    entry_round_q   = {entry_part_q[26], 35'($signed(entry_part_q[25:0]))};
    product_round_i = shift_round(acc_i[31:0], acc_scale[5:0], acc_below);
    product_round_q = shift_round(acc_q[31:0], acc_scale[5:0], acc_below);
    if (acc_scale[6]) begin
      product_round_i = {1'b0, shift_left(acc_i[31:0], acc_scale[5:0])};
      product_round_q = {1'b0, shift_left(acc_q[31:0], acc_scale[5:0])};
    end
    if (!acc_pass_b) begin
      entry_round_i = '0;
      entry_round_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    wb_base_i         <= 33'(base_i) + 33'($signed(entry_round_i[25:0]));
    wb_base_q         <= 33'(base_q) + 33'($signed(entry_round_q[25:0]));
    wb_low_i          <= 2'(entry_round_i[35]) + 2'(acc_pass_b ^ product_round_i[35]);
    wb_low_q          <= 2'(entry_round_q[35]) + 2'(acc_pass_b ^ product_round_q[35]);
    wb_term_i         <= acc_pass_b ? ~36'($signed(product_round_i[34:0]))
                                    : 36'($signed(product_round_i[34:0]));
    wb_term_q         <= acc_pass_b ? ~36'($signed(product_round_q[34:0]))
                                    : 36'($signed(product_round_q[34:0]));
    wb_index          <= acc_index;
    wb_diagonal       <= acc_diagonal;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_kind   <= KIND_IDLE;
      wb_pass_b <= 1'b0;
      wb_weight <= 1'b0;
    end else begin
      wb_kind   <= acc_kind;
      wb_pass_b <= acc_pass_b;
      wb_weight <= acc_weight;
    end
  end

  // Stage 6, subtract from the entry or add to the weight, and saturate
  // In pass B, H - RNE(G 2^t) = H + ~q + 1 - r, so the product arrives inverted and the low
  // term carries the entry's rounding bit plus 1 - r. The diagonal's imaginary part is written
  // as zero and never counts as saturated.
  function automatic logic [32:0] saturate32(input logic signed [35:0] value);
    logic minimum;
    minimum = value[35:31] == 5'b11111 && value[30:0] == 31'd0;
    if (value[35:31] != 5'b00000 && value[35:31] != 5'b11111 || minimum) begin
      return {1'b1, value[35] ? 32'h80000001 : 32'h7FFFFFFF};
    end
    return {1'b0, value[31:0]};
  endfunction

  logic [32:0] new_i;
  logic [32:0] new_q;
  logic        zero_imaginary;

  assign new_i = saturate32(36'(wb_base_i) + wb_term_i + 36'(wb_low_i));
  assign new_q = saturate32(36'(wb_base_q) + wb_term_q + 36'(wb_low_q));

  assign zero_imaginary = wb_pass_b && wb_diagonal;

  // Stage 7, register the result, then track the largest parts and the smallest diagonal
  logic held_pass_b;
  logic held_diagonal;

  always_ff @(posedge clk) begin
    result        <= {zero_imaginary ? 32'd0 : new_q[31:0], new_i[31:0]};
    result_index  <= wb_index;
    result_held   <= result;
    held_diagonal <= wb_diagonal;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_kind      <= KIND_IDLE;
      held_pass_b      <= 1'b0;
      matrix_saturated <= 1'b0;
      weight_saturated <= 1'b0;
    end else begin
      result_kind      <= wb_kind;
      held_pass_b      <= wb_pass_b;
      matrix_saturated <= wb_pass_b && (new_i[32] || (new_q[32] && !wb_diagonal));
      weight_saturated <= wb_weight && (new_i[32] || new_q[32]);
    end
  end

  always_ff @(posedge clk) begin
    if (track_clear) begin
      max_key_i    <= 32'd0;
      max_key_q    <= 32'd0;
      min_diagonal <= 32'sh7FFFFFFF;
    end else if (held_pass_b) begin
      if (magnitude_key(result[31:0]) > max_key_i) begin
        max_key_i <= magnitude_key(result[31:0]);
      end
      if (magnitude_key(result[63:32]) > max_key_q) begin
        max_key_q <= magnitude_key(result[63:32]);
      end
      if (held_diagonal && $signed(result[31:0]) < min_diagonal) begin
        min_diagonal <= result[31:0];
      end
    end
  end

endmodule
