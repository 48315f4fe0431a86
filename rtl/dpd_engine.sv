// Processing engine of the separator. It runs the 256 RLS updates of a captured block and then
// its separation. L lanes share a static schedule from the sequencer, read the matrix from one
// of two single-port memories and write the new matrix to the other, and hand their products to
// the normalizer, the gain step and the separation combiner.
module dpd_engine
  import dpd_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          test_enable,

  // Next block, from the capture writer
  input  logic          block_ready,
  input  logic          block_bank,
  input  logic [3:0]    block_m,
  input  logic          block_keep_p,
  input  logic [255:0]  block_x_prev,
  output logic          block_take,
  output logic          block_release,

  // Reads of the block's reference and feedback samples
  output logic          ref_rd_en,
  output logic          ref_rd_bank,
  output logic [7:0]    ref_rd_addr,
  input  logic [255:0]  ref_rd_data,
  output logic          fb_rd_en,
  output logic          fb_rd_bank,
  output logic [7:0]    fb_rd_addr,
  input  logic [31:0]   fb_rd_data,

  // Separated words
  output logic          sep_word_valid,
  output logic [255:0]  sep_word,
  input  logic          sep_word_taken,

  // Status and weights
  output logic          engine_busy,
  output logic          weights_stable,
  output logic          p_valid,
  output logic          flag_exponent_saturated,
  output logic          flag_denominator_clamped,
  output logic          flag_matrix_saturated,
  output logic          flag_weight_saturated,
  output logic          flag_p_restarted,
  output logic          block_done,
  output logic [1023:0] weights
);

  localparam int OWN     = 16 / LANES;
  localparam int ENTRIES = 4 / LANES;

  // Sequencer
  lane_kind_e        cmd_kind [LANES];
  logic [3:0]        cmd_index [LANES];
  logic              cmd_first [LANES];
  logic              cmd_upper [LANES];
  logic              cmd_diagonal [LANES];
  logic              entry_half [LANES];
  logic              entry_diagonal [LANES];
  logic              lane_delta [LANES];
  logic signed [5:0] lane_shift [LANES];
  logic [3:0]        lane_forget [LANES];
  scale_t            lane_scale_update [LANES];
  scale_t            lane_scale_weight [LANES];
  logic              lane_track_clear [LANES];
  logic [3:0]        broadcast_index;
  logic              sample_rd_en;
  logic              sample_rd_bank;
  logic [7:0]        sample_rd_addr;
  logic              regressor_load;
  logic              regressor_first;
  logic              scale_load;
  logic              scale_shift;
  logic              magnitude_step;
  logic              magnitude_first;
  logic              pi_write;
  logic [2:0]        pi_group;
  logic signed [5:0] pi_shift;
  logic signed [5:0] eps_shift;
  logic signed [9:0] e_pi;
  logic [8:0]        ed;
  logic              matrix_rd_en;
  logic [5:0]        matrix_rd_addr;
  logic              matrix_wr_en;
  logic [5:0]        matrix_wr_addr;
  logic              matrix_bank;
  logic [31:0]       max_key_i [LANES];
  logic [31:0]       max_key_q [LANES];
  logic signed [31:0] min_diagonal [LANES];

  dpd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .block_ready             (block_ready),
    .block_bank              (block_bank),
    .block_m                 (block_m),
    .block_keep_p            (block_keep_p),
    .block_take              (block_take),
    .block_release           (block_release),
    .block_done              (block_done),
    .sample_rd_en            (sample_rd_en),
    .sample_rd_bank          (sample_rd_bank),
    .sample_rd_addr          (sample_rd_addr),
    .regressor_load          (regressor_load),
    .regressor_first         (regressor_first),
    .sep_word_taken          (sep_word_taken),
    .cmd_kind                (cmd_kind),
    .cmd_index               (cmd_index),
    .cmd_first               (cmd_first),
    .cmd_upper               (cmd_upper),
    .cmd_diagonal            (cmd_diagonal),
    .entry_half              (entry_half),
    .entry_diagonal          (entry_diagonal),
    .lane_delta              (lane_delta),
    .lane_shift              (lane_shift),
    .lane_forget             (lane_forget),
    .lane_scale_update       (lane_scale_update),
    .lane_scale_weight       (lane_scale_weight),
    .lane_track_clear        (lane_track_clear),
    .broadcast_index         (broadcast_index),
    .scale_load              (scale_load),
    .scale_shift             (scale_shift),
    .magnitude_step          (magnitude_step),
    .magnitude_first         (magnitude_first),
    .pi_write                (pi_write),
    .pi_group                (pi_group),
    .pi_shift                (pi_shift),
    .eps_shift               (eps_shift),
    .e_pi                    (e_pi),
    .ed                      (ed),
    .matrix_rd_en            (matrix_rd_en),
    .matrix_rd_addr          (matrix_rd_addr),
    .matrix_wr_en            (matrix_wr_en),
    .matrix_wr_addr          (matrix_wr_addr),
    .matrix_bank             (matrix_bank),
    .max_key_i               (max_key_i),
    .max_key_q               (max_key_q),
    .min_diagonal            (min_diagonal),
    .flag_matrix_saturated   (flag_matrix_saturated),
    .engine_busy             (engine_busy),
    .weights_stable          (weights_stable),
    .p_valid                 (p_valid),
    .flag_exponent_saturated (flag_exponent_saturated),
    .flag_p_restarted        (flag_p_restarted)
  );

  assign ref_rd_en   = sample_rd_en;
  assign ref_rd_bank = sample_rd_bank;
  assign ref_rd_addr = sample_rd_addr;
  assign fb_rd_en    = sample_rd_en;
  assign fb_rd_bank  = sample_rd_bank;
  assign fb_rd_addr  = sample_rd_addr;

  // Regressor
  logic [31:0] u [16];
  logic [31:0] y;
  logic [31:0] broadcast_u;

  dpd_regressor u_regressor (
    .clk             (clk),
    .test_enable     (test_enable),
    .load            (regressor_load),
    .load_first      (regressor_first),
    .ref_data        (ref_rd_data),
    .fb_data         (fb_rd_data),
    .first_previous  (block_x_prev),
    .broadcast_index (broadcast_index),
    .u               (u),
    .y               (y),
    .broadcast_u     (broadcast_u)
  );

  // Matrix memories
  // The read bank serves pass A and pass B reads, the other bank takes the pass B writes. Only
  // the bank that was read gives data, so the two are ORed.
  logic [255:0] matrix_wdata;
  logic [255:0] matrix_rdata [2];
  logic [255:0] matrix_word;

  dpd_ram_matrix u_matrix_ram_0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (!matrix_bank ? matrix_rd_en : matrix_wr_en),
    .we    (matrix_bank && matrix_wr_en),
    .addr  (!matrix_bank ? matrix_rd_addr : matrix_wr_addr),
    .wdata (matrix_wdata),
    .rdata (matrix_rdata[0])
  );

  dpd_ram_matrix u_matrix_ram_1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (matrix_bank ? matrix_rd_en : matrix_wr_en),
    .we    (!matrix_bank && matrix_wr_en),
    .addr  (matrix_bank ? matrix_rd_addr : matrix_wr_addr),
    .wdata (matrix_wdata),
    .rdata (matrix_rdata[1])
  );

  assign matrix_word = matrix_rdata[0] | matrix_rdata[1];

  // Vector registers and broadcasts
  logic [31:0] pi [16];
  logic [31:0] k [16];
  logic [31:0] eps;
  logic [63:0] w [16];
  logic [15:0] reciprocal;
  logic [31:0] broadcast_pi;
  logic [31:0] broadcast_k;

  assign broadcast_pi = pi[broadcast_index];
  assign broadcast_k  = k[broadcast_index];

  // Lanes
  logic signed [47:0] acc_i [LANES];
  logic signed [47:0] acc_q [LANES];
  lane_kind_e         acc_kind [LANES];
  logic [3:0]         acc_index [LANES];
  logic [63:0]        result [LANES];
  lane_kind_e         result_kind [LANES];
  logic [3:0]         result_index [LANES];
  logic [63:0]        result_held [LANES];
  logic               matrix_saturated [LANES];
  logic               weight_saturated [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] entry [ENTRIES];
    logic [31:0] own_u [OWN];
    logic [31:0] own_pi [OWN];
    logic [31:0] own_k [OWN];
    logic [63:0] own_w [OWN];

    // Lane l takes entry l of each word, at L = 2 also entry l + 2
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign entry[e] = matrix_word[64 * (l + LANES * e) +: 64];
    end

    // and the vector elements L r + l
    for (genvar r = 0; r < OWN; r++) begin : g_own
      assign own_u[r]  = u[LANES * r + l];
      assign own_pi[r] = pi[LANES * r + l];
      assign own_k[r]  = k[LANES * r + l];
      assign own_w[r]  = w[LANES * r + l];
    end

    dpd_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .cmd_kind         (cmd_kind[l]),
      .cmd_index        (cmd_index[l]),
      .cmd_first        (cmd_first[l]),
      .cmd_upper        (cmd_upper[l]),
      .cmd_diagonal     (cmd_diagonal[l]),
      .entry_half       (entry_half[l]),
      .entry_diagonal   (entry_diagonal[l]),
      .delta            (lane_delta[l]),
      .shift            (lane_shift[l]),
      .forget           (lane_forget[l]),
      .scale_update     (lane_scale_update[l]),
      .scale_weight     (lane_scale_weight[l]),
      .track_clear      (lane_track_clear[l]),
      .entry            (entry),
      .broadcast_u      (broadcast_u),
      .broadcast_pi     (broadcast_pi),
      .broadcast_k      (broadcast_k),
      .own_u            (own_u),
      .own_pi           (own_pi),
      .own_k            (own_k),
      .own_w            (own_w),
      .eps              (eps),
      .reciprocal       (reciprocal),
      .acc_i            (acc_i[l]),
      .acc_q            (acc_q[l]),
      .acc_kind         (acc_kind[l]),
      .acc_index        (acc_index[l]),
      .result           (result[l]),
      .result_kind      (result_kind[l]),
      .result_index     (result_index[l]),
      .result_held      (result_held[l]),
      .matrix_saturated (matrix_saturated[l]),
      .weight_saturated (weight_saturated[l]),
      .max_key_i        (max_key_i[l]),
      .max_key_q        (max_key_q[l]),
      .min_diagonal     (min_diagonal[l])
    );
  end

  // New matrix word
  // At L = 2 the first half of a word waits one cycle in the lanes' held results.
  for (genvar l = 0; l < LANES; l++) begin : g_word
    if (LANES == 4) begin : g_entry
      assign matrix_wdata[64 * l +: 64] = result[l];
    end else begin : g_entries
      assign matrix_wdata[64 * l +: 64]       = result_held[l];
      assign matrix_wdata[64 * (l + 2) +: 64] = result[l];
    end
  end

  // Gain K, one clock gate per group of lanes
  for (genvar g = 0; g < OWN; g++) begin : g_gain
    logic        group_clock;
    logic [31:0] group_k [LANES];

    dpd_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (result_kind[0] == KIND_GAIN && result_index[0] == 4'(g)),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int l = 0; l < LANES; l++) begin
        group_k[l] <= {result[l][47:32], result[l][15:0]};
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_element
      assign k[LANES * g + l] = group_k[l];
    end
  end

  // Normalizer
  logic signed [40:0] total_i;
  logic signed [40:0] total_q;
  logic               denominator_done;
  logic               error_done;

  dpd_normalizer #(
    .LANES (LANES)
  ) u_normalizer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .forget          (lane_forget),
    .acc_i           (acc_i),
    .acc_q           (acc_q),
    .scale_load      (scale_load),
    .scale_shift     (scale_shift),
    .magnitude_step  (magnitude_step),
    .magnitude_first (magnitude_first),
    .pi_write        (pi_write),
    .pi_group        (pi_group),
    .error_ready     (error_done),
    .error_i         (total_i),
    .error_q         (total_q),
    .pi              (pi),
    .eps             (eps),
    .pi_shift        (pi_shift),
    .eps_shift       (eps_shift)
  );

  // Gain step
  dpd_gain_step u_gain_step (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (denominator_done),
    .total      (total_i[37:0]),
    .e_pi       (e_pi),
    .reciprocal (reciprocal),
    .ed         (ed),
    .clamped    (flag_denominator_clamped)
  );

  // Separation combiner
  dpd_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .kind             (acc_kind[0]),
    .index            (acc_index[0]),
    .acc_i            (acc_i),
    .acc_q            (acc_q),
    .y                (y),
    .total_i          (total_i),
    .total_q          (total_q),
    .denominator_done (denominator_done),
    .error_done       (error_done),
    .word_valid       (sep_word_valid),
    .word             (sep_word)
  );

  // Weights
  dpd_weights #(
    .LANES (LANES)
  ) u_weights (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .kind        (result_kind[0]),
    .index       (result_index[0]),
    .result      (result),
    .w           (w),
    .weights     (weights)
  );

  // Saturation flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag_matrix_saturated <= 1'b0;
      flag_weight_saturated <= 1'b0;
    end else begin
      flag_matrix_saturated <= 1'b0;
      flag_weight_saturated <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (matrix_saturated[l]) begin
          flag_matrix_saturated <= 1'b1;
        end
        if (weight_saturated[l]) begin
          flag_weight_saturated <= 1'b1;
        end
      end
    end
  end

endmodule
