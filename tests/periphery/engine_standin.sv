// Stand-in for dpd_engine in the periphery smoke test: same ports, trivial arithmetic.
// It takes a block, reads every sample once as the updates would, then separates with
// credits, giving word n = x(n) ^ x(n-1) ^ {8{y(n)}} with x(-1) from block_x_prev.
module dpd_engine #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          test_enable,
  input  logic          block_ready,
  input  logic          block_bank,
  input  logic [3:0]    block_m,
  input  logic          block_keep_p,
  input  logic [255:0]  block_x_prev,
  output logic          block_take,
  output logic          block_release,
  output logic          ref_rd_en,
  output logic          ref_rd_bank,
  output logic [7:0]    ref_rd_addr,
  input  logic [255:0]  ref_rd_data,
  output logic          fb_rd_en,
  output logic          fb_rd_bank,
  output logic [7:0]    fb_rd_addr,
  input  logic [31:0]   fb_rd_data,
  output logic          sep_word_valid,
  output logic [255:0]  sep_word,
  input  logic          sep_word_taken,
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

  localparam int SPACING = 16 / LANES;

  typedef enum logic [1:0] {IDLE, UPDATE, SEPARATE, FINISH} state_t;

  state_t       state;
  logic         bank;
  logic [8:0]   count;
  logic [2:0]   credits;
  logic [3:0]   since_issue;
  logic [2:0]   read_valid;
  logic [255:0] previous;
  logic [15:0]  blocks_taken;
  logic         keep_p;
  logic [3:0]   m;

  assign engine_busy    = state != IDLE;
  assign weights_stable = state == IDLE || state == SEPARATE || state == FINISH;
  assign ref_rd_bank    = bank;
  assign fb_rd_bank     = bank;
  assign fb_rd_addr     = ref_rd_addr;
  assign fb_rd_en       = ref_rd_en;

  assign flag_exponent_saturated  = 1'b0;
  assign flag_denominator_clamped = 1'b0;
  assign flag_matrix_saturated    = 1'b0;

  always_comb begin
    ref_rd_en   = 1'b0;
    ref_rd_addr = count[7:0];
    if (state == UPDATE) begin
      ref_rd_en = !count[8];
    end
    if (state == SEPARATE) begin
      ref_rd_en = !count[8] && credits != 3'd0 && since_issue >= 4'(SPACING - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state                 <= IDLE;
      bank                  <= 1'b0;
      count                 <= '0;
      credits               <= 3'd4;
      since_issue           <= '0;
      read_valid            <= '0;
      block_take            <= 1'b0;
      block_release         <= 1'b0;
      block_done            <= 1'b0;
      sep_word_valid        <= 1'b0;
      p_valid               <= 1'b0;
      blocks_taken          <= '0;
      flag_p_restarted      <= 1'b0;
      flag_weight_saturated <= 1'b0;
      weights               <= '0;
    end else begin
      block_take            <= 1'b0;
      block_release         <= 1'b0;
      block_done            <= 1'b0;
      sep_word_valid        <= 1'b0;
      flag_p_restarted      <= 1'b0;
      flag_weight_saturated <= 1'b0;
      credits <= credits - 3'(state == SEPARATE && ref_rd_en) + 3'(sep_word_taken);
      read_valid <= {read_valid[1:0], state == SEPARATE && ref_rd_en};
      since_issue <= ref_rd_en ? 4'd0 : (since_issue == 4'd15 ? since_issue : since_issue + 4'd1);

      case (state)
        IDLE: begin
          if (block_ready && !block_take) begin
            block_take <= 1'b1;
            bank       <= block_bank;
            keep_p     <= block_keep_p;
            m          <= block_m;
            count      <= '0;
            p_valid    <= 1'b0;
            state      <= UPDATE;
          end
        end
        UPDATE: begin
          count <= count + 9'd1;
          if (count == 9'd300) begin
            count <= '0;
            state <= SEPARATE;
            blocks_taken <= blocks_taken + 16'd1;
            flag_p_restarted <= keep_p;
            flag_weight_saturated <= m == 4'd12;
            for (int word = 0; word < 32; word++) begin
              weights[32*word +: 32] <= {blocks_taken + 16'd1, 16'(word)};
            end
          end
        end
        SEPARATE: begin
          if (ref_rd_en) begin
            count <= count + 9'd1;
          end
          if (count[8] && read_valid == 3'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          block_release <= 1'b1;
          block_done    <= 1'b1;
          p_valid       <= 1'b1;
          state         <= IDLE;
        end
      endcase

      if (read_valid[2]) begin
        sep_word_valid <= 1'b1;
        sep_word       <= ref_rd_data ^ previous ^ {8{fb_rd_data}};
        previous       <= ref_rd_data;
      end
      if (state == UPDATE && count == 9'd300) begin
        previous <= block_x_prev;
      end
    end
  end

endmodule
