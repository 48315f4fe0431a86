// Sequencer of the engine. A cycle counter runs through the static table of an update, and
// every lane command, memory access and strobe is decoded from its value, so an update always
// takes exactly 512/L + 48 cycles. After a block's 256 updates the separation issues one sample
// per 16/L cycles while it holds one of four output credits. The sequencer also keeps the matrix
// exponent and shift, the keep-P state and the handover of blocks with the capture writer.
module dpd_sequencer
  import dpd_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // Block handover
  input  logic               block_ready,
  input  logic               block_bank,
  input  logic [3:0]         block_m,
  input  logic               block_keep_p,
  output logic               block_take,
  output logic               block_release,
  output logic               block_done,

  // Sample reads
  output logic               sample_rd_en,
  output logic               sample_rd_bank,
  output logic [7:0]         sample_rd_addr,
  output logic               regressor_load,
  output logic               regressor_first,

  // Output credits
  input  logic               sep_word_taken,

  // Lane commands, one copy per lane
  output lane_kind_e         cmd_kind [LANES],
  output logic [3:0]         cmd_index [LANES],
  output logic               cmd_first [LANES],
  output logic               cmd_upper [LANES],
  output logic               cmd_diagonal [LANES],
  output logic               entry_half [LANES],
  output logic               entry_diagonal [LANES],
  output logic               lane_delta [LANES],
  output logic signed [5:0]  lane_shift [LANES],
  output logic [3:0]         lane_forget [LANES],
  output scale_t             lane_scale_update [LANES],
  output scale_t             lane_scale_weight [LANES],
  output logic               lane_track_clear [LANES],
  output logic [3:0]         broadcast_index,

  // Normalizer and gain step
  output logic               scale_load,
  output logic               scale_shift,
  output logic               magnitude_step,
  output logic               magnitude_first,
  output logic               pi_write,
  output logic [2:0]         pi_group,
  input  logic signed [5:0]  pi_shift,
  input  logic signed [5:0]  eps_shift,
  output logic signed [9:0]  e_pi,
  input  logic [8:0]         ed,

  // Matrix memories
  output logic               matrix_rd_en,
  output logic [5:0]         matrix_rd_addr,
  output logic               matrix_wr_en,
  output logic [5:0]         matrix_wr_addr,
  output logic               matrix_bank,

  // Pass B trackers
  input  logic [31:0]        max_key_i [LANES],
  input  logic [31:0]        max_key_q [LANES],
  input  logic signed [31:0] min_diagonal [LANES],
  input  logic               flag_matrix_saturated,

  // Status
  output logic               engine_busy,
  output logic               weights_stable,
  output logic               p_valid,
  output logic               flag_exponent_saturated,
  output logic               flag_p_restarted
);

  // Schedule
  localparam int PASS            = 256 / LANES;
  localparam int STEPS           = 16 / LANES;
  localparam int PERIOD          = 2 * PASS + 48;

  localparam int NORMALIZE_START = PASS + 6;
  localparam int DENOM_START     = PASS + 7;
  localparam int ERROR_START     = PASS + 8 + STEPS;
  localparam int EXPONENT_CYCLE  = PASS + 13 + 2 * STEPS;
  localparam int GAIN_START      = PASS + 21 + STEPS;
  // At L = 4 pass B starts one cycle later, so that the first group of K, delayed by the lanes'
  // result register, is written before pass B reads it.
  localparam int PASS_B_START    = PASS + 22 + 2 * STEPS + (LANES == 4 ? 1 : 0);
  localparam int WEIGHT_START    = PASS_B_START + PASS;
  localparam int REDUCE_CYCLE    = WEIGHT_START + 5;
  localparam int SHIFT_CYCLE     = WEIGHT_START + 8;
  localparam int EXPONENT_UPDATE = WEIGHT_START + 9;
  localparam int SAMPLE_READ     = PERIOD - 4;
  localparam int BANK_SWAP       = PERIOD - 2;
  localparam int WORD_LATENCY    = 10 + STEPS;

  localparam logic signed [9:0] DELTA_EXPONENT = -10'sd21;

  typedef struct packed {
    lane_kind_e kind;
    logic [3:0] index;
    logic       first;
    logic [3:0] column;
  } op_t;

  // Lane work for the operands loaded in a cycle. In pass A at L = 2 each group of 16 words is
  // read twice, lane l taking entry l and then entry l + 2. In pass B at L = 2 each word is read
  // in two consecutive cycles, so that its four new entries are written together.
  function automatic op_t decode_op(input int cycle);
    op_t op;
    int  step;
    op = '{kind: KIND_IDLE, default: '0};
    if (cycle >= 2 && cycle < PASS + 2) begin
      step      = cycle - 2;
      op.kind   = KIND_PASS_A;
      op.index  = 4'(step / 16);
      op.column = 4'(step % 16);
      op.first  = step % 16 == 0;
    end else if (cycle >= DENOM_START && cycle < DENOM_START + STEPS) begin
      op.kind  = KIND_DENOM;
      op.index = 4'(cycle - DENOM_START);
    end else if (cycle >= ERROR_START && cycle < ERROR_START + STEPS) begin
      op.kind  = KIND_ERROR;
      op.index = 4'(cycle - ERROR_START);
    end else if (cycle >= GAIN_START && cycle < GAIN_START + STEPS) begin
      op.kind  = KIND_GAIN;
      op.index = 4'(cycle - GAIN_START);
    end else if (cycle >= PASS_B_START && cycle < WEIGHT_START) begin
      step    = cycle - PASS_B_START;
      op.kind = KIND_PASS_B;
      if (LANES == 4) begin
        op.index  = 4'(step / 16);
        op.column = 4'(step % 16);
      end else begin
        op.index  = 4'((step / 32) * 2 + step % 2);
        op.column = 4'((step / 2) % 16);
      end
    end else if (cycle >= WEIGHT_START && cycle < WEIGHT_START + STEPS) begin
      op.kind  = KIND_WEIGHT;
      op.index = 4'(cycle - WEIGHT_START);
    end
    return op;
  endfunction

  // Matrix word of a pass A or pass B read at the macro in a cycle
  function automatic logic [5:0] pass_a_word(input int cycle);
    if (LANES == 4) begin
      return 6'(cycle);
    end
    return 6'((cycle / 32) * 16 + cycle % 16);
  endfunction

  function automatic logic [5:0] pass_b_word(input int step);
    return LANES == 4 ? 6'(step) : 6'(step / 2);
  endfunction

  // Block state
  logic       running;
  logic       lead_in;
  logic [8:0] cycle;
  logic [7:0] update;
  logic       delta;
  logic       separating;
  logic       take;
  logic       separate_op;
  logic       last_cycle;
  logic       last_update;
  logic [8:0] cycle_next;
  logic       table_next;

  assign take        = block_ready && !running && !separating && !separate_op;
  assign block_take  = take;
  assign last_cycle  = running && cycle == 9'(PERIOD - 1);
  assign last_update = !lead_in && update == 8'd255;
  assign cycle_next  = take ? 9'(SAMPLE_READ) : !running || last_cycle ? 9'd0 : cycle + 9'd1;
  assign table_next  = running && !(last_cycle && last_update) && !(lead_in && !last_cycle);

  // A block starts from delta I unless it asks to keep P and the last matrix may be kept
  logic spread;
  logic grown;
  logic damaged;
  logic keep_now;

  assign keep_now = block_keep_p && p_valid && !spread && !grown && !damaged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      lead_in          <= 1'b0;
      cycle            <= 9'd0;
      update           <= 8'd0;
      delta            <= 1'b0;
      p_valid          <= 1'b0;
      flag_p_restarted <= 1'b0;
      sample_rd_bank   <= 1'b0;
    end else begin
      flag_p_restarted <= take && block_keep_p && !keep_now;
      cycle            <= cycle_next;
      if (take) begin
        running        <= 1'b1;
        lead_in        <= 1'b1;
        update         <= 8'd0;
        delta          <= !keep_now;
        p_valid        <= 1'b0;
        sample_rd_bank <= block_bank;
      end else if (last_cycle) begin
        lead_in <= 1'b0;
        if (!lead_in) begin
          delta  <= 1'b0;
          update <= update + 8'd1;
        end
        if (last_update) begin
          running <= 1'b0;
          p_valid <= 1'b1;
        end
      end
    end
  end

  // Separation issue
  // A sample needs an output credit, and samples are 16/L cycles apart. Its read data reach the
  // regressor three cycles after the read, and its lane commands follow. A credit that comes
  // back through sep_word_taken is spent in the same cycle, because at L = 4 the four credits
  // take exactly 16 cycles to go round only that way. block_done is registered to keep the
  // block's count 9 + 16/L cycles ahead of ENGINE_BUSY falling, now that the output word takes
  // one cycle more.
  logic [8:0] sample;
  logic [2:0] credits;
  logic [2:0] spacing;
  logic       issue;
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_separate;
  logic [2:0] read_last;
  logic       update_read;
  logic [3:0] separate_index;
  logic       separate_next;
  logic [4:0] word_wait;

  assign issue       = separating && !sample[8] && (credits != 3'd0 || sep_word_taken)
                    && spacing == 3'd0;
  assign update_read = running && cycle == 9'(SAMPLE_READ) && (lead_in || update != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      separating <= 1'b0;
      sample     <= 9'd0;
      credits    <= 3'd4;
      spacing    <= 3'd0;
      word_wait  <= 5'd0;
      block_done <= 1'b0;
    end else begin
      credits    <= credits - 3'(issue) + 3'(sep_word_taken);
      block_done <= issue && sample[7:0] == 8'd255;
      if (last_cycle && last_update) begin
        separating <= 1'b1;
        sample     <= 9'd0;
      end else if (read_valid[2] && read_separate[2] && read_last[2]) begin
        separating <= 1'b0;
      end
      if (issue) begin
        sample    <= sample + 9'd1;
        spacing   <= 3'(STEPS - 1);
        word_wait <= 5'(WORD_LATENCY);
      end else begin
        if (spacing != 3'd0) begin
          spacing <= spacing - 3'd1;
        end
        if (word_wait != 5'd0) begin
          word_wait <= word_wait - 5'd1;
        end
      end
    end
  end

  assign sample_rd_en   = update_read || issue;
  assign sample_rd_addr = issue ? sample[7:0] : lead_in ? 8'd0 : update + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 3'd0;
      read_first    <= 3'd0;
      read_separate <= 3'd0;
      read_last     <= 3'd0;
    end else begin
      read_valid    <= {read_valid[1:0], sample_rd_en};
      read_first    <= {read_first[1:0], sample_rd_addr == 8'd0};
      read_separate <= {read_separate[1:0], issue};
      read_last     <= {read_last[1:0], sample_rd_addr == 8'd255};
    end
  end

  assign regressor_load  = read_valid[2];
  assign regressor_first = read_first[2];
  assign block_release   = read_valid[2] && read_separate[2] && read_last[2];

  assign separate_next = (read_valid[2] && read_separate[2])
                      || (separate_op && separate_index != 4'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      separate_op    <= 1'b0;
      separate_index <= 4'd0;
    end else begin
      separate_op    <= separate_next;
      separate_index <= read_valid[2] && read_separate[2] ? 4'd0 : separate_index + 4'd1;
    end
  end

  // Lane commands for the next cycle
  op_t op_next;
  op_t entry_next;

  always_comb begin
    op_next = '{kind: KIND_IDLE, default: '0};
    if (table_next) begin
      op_next = decode_op(int'(cycle_next));
    end else if (separate_next) begin
      op_next.kind  = KIND_SEPARATE;
      op_next.index = read_valid[2] && read_separate[2] ? 4'd0 : separate_index + 4'd1;
    end
    // The entry whose read data leave the macros in the next cycle belongs to the command of the
    // cycle after it (pass A), or to the command issued one cycle before it (pass B).
    entry_next = '{kind: KIND_IDLE, default: '0};
    if (table_next && int'(cycle_next) + 1 < PASS + 2) begin
      entry_next = decode_op(int'(cycle_next) + 1);
    end else if (table_next && int'(cycle_next) + 1 >= PASS_B_START + 2) begin
      entry_next = decode_op(int'(cycle_next) - 1);
    end
  end

  // Per-lane copies
  // Each lane has its own copy of every control register, so that no register fans out to all
  // lanes. The keep attribute marks the copies that synthesis must not merge.
  (* keep *) lane_kind_e        kind_copy [LANES];
  (* keep *) logic [3:0]        index_copy [LANES];
  (* keep *) logic              first_copy [LANES];
  (* keep *) logic              upper_copy [LANES];
  (* keep *) logic              diagonal_copy [LANES];
  (* keep *) logic              half_copy [LANES];
  (* keep *) logic              entry_diagonal_copy [LANES];
  (* keep *) logic              delta_copy [LANES];
  (* keep *) logic signed [5:0] shift_copy [LANES];
  (* keep *) logic [3:0]        forget_copy [LANES];
  (* keep *) scale_t            scale_update_copy [LANES];
  (* keep *) scale_t            scale_weight_copy [LANES];
  (* keep *) logic              track_clear_copy [LANES];

  // Matrix exponent and shift
  logic signed [7:0]  matrix_exponent;
  logic signed [5:0]  matrix_shift;
  logic signed [9:0]  e_work;
  logic signed [11:0] e_k;

  assign e_k = 12'(e_pi) - 12'(ed);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        kind_copy[l]        <= KIND_IDLE;
        track_clear_copy[l] <= 1'b0;
      end else begin
        kind_copy[l]        <= op_next.kind;
        track_clear_copy[l] <= table_next && cycle_next == 9'd1;
      end
      index_copy[l]          <= op_next.index;
      first_copy[l]          <= op_next.first;
      upper_copy[l]          <= op_next.column >= 4'(LANES * op_next.index + l);
      diagonal_copy[l]       <= op_next.column == 4'(LANES * op_next.index + l);
      half_copy[l]           <= entry_next.index[0];
      entry_diagonal_copy[l] <= entry_next.column == 4'(LANES * entry_next.index + l);
      if (take) begin
        forget_copy[l] <= block_m;
      end
      if (running && !lead_in && cycle == 9'd0) begin
        delta_copy[l] <= delta;
        shift_copy[l] <= delta ? 6'sd0 : matrix_shift;
      end
      if (running && cycle == 9'(EXPONENT_CYCLE)) begin
        scale_update_copy[l] <= scale_control(e_k + 12'(e_pi) - 12'(e_work));
        scale_weight_copy[l] <= scale_control(e_k + 12'(eps_shift) - 12'sd3);
      end
    end
  end

  assign cmd_kind          = kind_copy;
  assign cmd_index         = index_copy;
  assign cmd_first         = first_copy;
  assign cmd_upper         = upper_copy;
  assign cmd_diagonal      = diagonal_copy;
  assign entry_half        = half_copy;
  assign entry_diagonal    = entry_diagonal_copy;
  assign lane_delta        = delta_copy;
  assign lane_shift        = shift_copy;
  assign lane_forget       = forget_copy;
  assign lane_scale_update = scale_update_copy;
  assign lane_scale_weight = scale_weight_copy;
  assign lane_track_clear  = track_clear_copy;

  always_ff @(posedge clk) begin
    broadcast_index <= op_next.column;
  end

  // Normalizer strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_load      <= 1'b0;
      scale_shift     <= 1'b0;
      magnitude_step  <= 1'b0;
      magnitude_first <= 1'b0;
      pi_write        <= 1'b0;
    end else begin
      magnitude_first <= cycle_next == 9'd21;
      scale_load     <= table_next && cycle_next >= 9'd20 && cycle_next < 9'(PASS + 5)
                     && cycle_next[3:0] == 4'd4;
      magnitude_step <= table_next && cycle_next >= 9'd21 && cycle_next < 9'(PASS + 6)
                     && cycle_next[3:0] == 4'd5;
      scale_shift    <= table_next && cycle_next >= 9'(NORMALIZE_START)
                     && cycle_next < 9'(NORMALIZE_START + STEPS);
      pi_write       <= table_next && cycle_next >= 9'(NORMALIZE_START)
                     && cycle_next < 9'(NORMALIZE_START + STEPS);
    end
  end

  always_ff @(posedge clk) begin
    pi_group <= 3'(cycle_next - 9'(NORMALIZE_START));
  end

  // Exponents of the update
  // The update works with E' = E - s, and pi has E' - 3 + sp.
  always_ff @(posedge clk) begin
    if (running && !lead_in && cycle == 9'd0) begin
      e_work <= delta ? DELTA_EXPONENT : 10'(matrix_exponent) - 10'(matrix_shift);
    end
    if (running && cycle == 9'(NORMALIZE_START)) begin
      e_pi <= e_work - 10'sd3 + 10'(pi_shift);
    end
  end

  // Next shift from the largest new entry, and the spread note
  // The lanes' trackers are reduced over three cycles, to each lane's larger part, then the
  // largest across lanes, then its magnitude.
  logic [31:0]        lane_key [LANES];
  logic signed [31:0] lane_low [LANES];
  logic [31:0]        key_tree [LANES];
  logic signed [31:0] diagonal_tree [LANES];
  logic [31:0]        best_key;
  logic signed [31:0] lowest_diagonal;
  logic [30:0]        largest;
  logic signed [6:0]  shift_request;
  logic signed [9:0]  e_next;

  always_ff @(posedge clk) begin
    if (running && !lead_in && cycle == 9'(REDUCE_CYCLE)) begin
      for (int l = 0; l < LANES; l++) begin
        lane_key[l] <= max_key_i[l] > max_key_q[l] ? max_key_i[l] : max_key_q[l];
        lane_low[l] <= min_diagonal[l];
      end
    end
  end

  always_comb begin
    key_tree      = lane_key;
    diagonal_tree = lane_low;
    for (int span = 1; span < LANES; span = span * 2) begin
      for (int l = 0; l + span < LANES; l = l + 2 * span) begin
        if (key_tree[l + span] > key_tree[l]) begin
          key_tree[l] = key_tree[l + span];
        end
        if (diagonal_tree[l + span] < diagonal_tree[l]) begin
          diagonal_tree[l] = diagonal_tree[l + span];
        end
      end
    end
  end

  assign e_next  = e_work - 10'(shift_request);

  always_ff @(posedge clk) begin
    if (running && !lead_in && cycle == 9'(REDUCE_CYCLE + 1)) begin
      best_key        <= key_tree[0];
      lowest_diagonal <= diagonal_tree[0];
    end
    if (running && !lead_in && cycle == 9'(REDUCE_CYCLE + 2)) begin
      largest <= best_key[31:1] + 31'(best_key[0]);
    end
    if (running && !lead_in && cycle == 9'(SHIFT_CYCLE)) begin
      shift_request <= largest == 31'd0 ? 7'sd0 : 7'sd29 - 7'(leading_one(64'(largest)));
    end
  end

  // The exponent saturates at the end of its range, and the shift follows it. A matrix whose
  // next exponent, before that clamp, lies above delta's has grown to twice delta. It is not
  // kept, so that P restarts before a stretch without excitation can take it far.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread                  <= 1'b0;
      grown                   <= 1'b0;
      matrix_exponent         <= DELTA_EXPONENT[7:0];
      matrix_shift            <= 6'sd0;
      flag_exponent_saturated <= 1'b0;
    end else begin
      flag_exponent_saturated <= 1'b0;
      if (running && !lead_in && cycle == 9'(SHIFT_CYCLE)) begin
        spread <= lowest_diagonal <= 32'sd0
               || (44'(lowest_diagonal) <<< 12) < 44'(largest);
      end
      if (running && !lead_in && cycle == 9'(EXPONENT_UPDATE)) begin
        grown           <= e_next > DELTA_EXPONENT;
        matrix_exponent <= e_work[7:0];
        if (e_next < -10'sd128) begin
          matrix_shift            <= 6'(e_work + 10'sd128);
          flag_exponent_saturated <= 1'b1;
        end else if (e_next > 10'sd127) begin
          matrix_shift            <= 6'(e_work - 10'sd127);
          flag_exponent_saturated <= 1'b1;
        end else begin
          matrix_shift <= 6'(shift_request);
        end
      end
    end
  end

  // Damage note
  // A saturation in any update of a block bars its matrix from being kept. The note is judged at
  // take and cleared when the first update begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      damaged <= 1'b0;
    end else if (running && !lead_in && cycle == 9'd0 && update == 8'd0) begin
      damaged <= 1'b0;
    end else if (flag_exponent_saturated || flag_matrix_saturated) begin
      damaged <= 1'b1;
    end
  end

  // Matrix accesses, driven a cycle before they reach the macro
  // The banks swap before the next update's first read, and pass B writes the other bank.
  int         read_cycle;
  int         write_step;

  assign read_cycle = int'(cycle) + 1;
  assign write_step = int'(cycle) - 5 - PASS_B_START;

  always_comb begin
    matrix_rd_en   = 1'b0;
    matrix_rd_addr = 6'd0;
    if (running && !lead_in && read_cycle < PASS) begin
      matrix_rd_en   = !delta;
      matrix_rd_addr = pass_a_word(read_cycle);
    end else if (running && !lead_in && read_cycle >= PASS_B_START && read_cycle < WEIGHT_START) begin
      matrix_rd_en   = !delta;
      matrix_rd_addr = pass_b_word(read_cycle - PASS_B_START);
    end else if (last_cycle && !last_update) begin
      matrix_rd_en   = !(lead_in && delta);
      matrix_rd_addr = 6'd0;
    end
    matrix_wr_en   = running && !lead_in && write_step >= 0 && write_step < PASS
                  && (LANES == 4 || write_step % 2 == 1);
    matrix_wr_addr = pass_b_word(write_step);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_bank <= 1'b0;
    end else if (running && !lead_in && cycle == 9'(BANK_SWAP)) begin
      matrix_bank <= !matrix_bank;
    end
  end

  // Status
  // Weights of the last update are written up to three cycles after it ends.
  logic [2:0] running_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_delay <= 3'd0;
    end else begin
      running_delay <= {running_delay[1:0], running};
    end
  end

  assign weights_stable = !running && running_delay == 3'd0;
  assign engine_busy    = running || separating || word_wait != 5'd0;

endmodule
