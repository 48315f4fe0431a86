// Unit test of dpd_engine against the reference model's vectors
`timescale 1ns / 1ps

module dpd_engine_tb #(
  parameter int LANES = 4
);

  localparam int PERIOD     = 512 / LANES + 48;
  localparam int SPACING    = 16 / LANES;
  localparam int MAX_BLOCKS = 32;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.444 clk = !clk;

  // Vectors, written by the reference model through tests/engine/run.sh
  string        folder;
  int           blocks;
  int           stall_percent;
  logic [255:0] ref_words [MAX_BLOCKS * 256];
  logic [31:0]  fb_words [MAX_BLOCKS * 256];
  logic [255:0] x_prev_words [MAX_BLOCKS];
  logic [255:0] sep_words [MAX_BLOCKS * 256];
  logic [1023:0] weight_words [MAX_BLOCKS * 256];
  logic [31:0]  block_fields [MAX_BLOCKS];

  // Block fields: [3:0] m, [4] keep-P bit, [5] P_VALID after, [10:6] sticky flags after
  // (exponent, denominator, matrix, weight, restart)

  // DUT
  logic          block_ready;
  logic          block_bank;
  logic [3:0]    block_m;
  logic          block_keep_p;
  logic [255:0]  block_x_prev;
  logic          block_take;
  logic          block_release;
  logic          ref_rd_en;
  logic          ref_rd_bank;
  logic [7:0]    ref_rd_addr;
  logic [255:0]  ref_rd_data;
  logic          fb_rd_en;
  logic          fb_rd_bank;
  logic [7:0]    fb_rd_addr;
  logic [31:0]   fb_rd_data;
  logic          sep_word_valid;
  logic [255:0]  sep_word;
  logic          sep_word_taken;
  logic          engine_busy;
  logic          weights_stable;
  logic          p_valid;
  logic          flag_exponent_saturated;
  logic          flag_denominator_clamped;
  logic          flag_matrix_saturated;
  logic          flag_weight_saturated;
  logic          flag_p_restarted;
  logic          block_done;
  logic [1023:0] weights;

  dpd_engine #(
    .LANES (LANES)
  ) dut (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .test_enable              (1'b0),
    .block_ready              (block_ready),
    .block_bank               (block_bank),
    .block_m                  (block_m),
    .block_keep_p             (block_keep_p),
    .block_x_prev             (block_x_prev),
    .block_take               (block_take),
    .block_release            (block_release),
    .ref_rd_en                (ref_rd_en),
    .ref_rd_bank              (ref_rd_bank),
    .ref_rd_addr              (ref_rd_addr),
    .ref_rd_data              (ref_rd_data),
    .fb_rd_en                 (fb_rd_en),
    .fb_rd_bank               (fb_rd_bank),
    .fb_rd_addr               (fb_rd_addr),
    .fb_rd_data               (fb_rd_data),
    .sep_word_valid           (sep_word_valid),
    .sep_word                 (sep_word),
    .sep_word_taken           (sep_word_taken),
    .engine_busy              (engine_busy),
    .weights_stable           (weights_stable),
    .p_valid                  (p_valid),
    .flag_exponent_saturated  (flag_exponent_saturated),
    .flag_denominator_clamped (flag_denominator_clamped),
    .flag_matrix_saturated    (flag_matrix_saturated),
    .flag_weight_saturated    (flag_weight_saturated),
    .flag_p_restarted         (flag_p_restarted),
    .block_done               (block_done),
    .weights                  (weights)
  );

  // Output buffer of the periphery, in front of a random sep_ready
  logic         sep_valid;
  logic         sep_ready;
  logic [255:0] sep_data;

  dpd_output_buffer u_output_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .word_valid (sep_word_valid),
    .word       (sep_word),
    .word_taken (sep_word_taken),
    .sep_valid  (sep_valid),
    .sep_ready  (sep_ready),
    .sep_data   (sep_data)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Capture side stand-in. Every block is captured in advance, and as with the capture writer
  // the engine's bank and its settings move on at release.
  int engine_block = 0;
  logic taken = 1'b0;

  assign block_ready  = core_rst_n && engine_block < blocks && !taken;
  assign block_bank   = 1'(engine_block % 2);
  assign block_m      = block_fields[engine_block][3:0];
  assign block_keep_p = block_fields[engine_block][4];
  assign block_x_prev = x_prev_words[engine_block];

  always @(posedge clk) begin
    if (block_take) begin
      if (!block_ready) begin
        fail("block_take without block_ready");
      end
      taken <= 1'b1;
    end
    if (block_release) begin
      taken        <= 1'b0;
      engine_block <= engine_block + 1;
    end
  end

  // Sample reads, three cycles from request to data, from the bank of the engine's block
  logic [2:0]   read_valid = '0;
  logic [7:0]   read_addr [3];
  logic [255:0] ref_data_q;
  logic [31:0]  fb_data_q;

  always @(posedge clk) begin
    read_valid   <= {read_valid[1:0], ref_rd_en};
    read_addr[0] <= ref_rd_addr;
    read_addr[1] <= read_addr[0];
    read_addr[2] <= read_addr[1];
    if (ref_rd_en) begin
      if (!fb_rd_en || fb_rd_addr != ref_rd_addr || fb_rd_bank != ref_rd_bank) begin
        fail("feedback read does not follow the reference read");
      end
      if (ref_rd_bank != 1'(engine_block % 2)) begin
        fail($sformatf("read of bank %0d during block %0d", ref_rd_bank, engine_block));
      end
    end
  end

  assign ref_rd_data = read_valid[2] ? ref_words[256 * engine_block + read_addr[2]] : 'x;
  assign fb_rd_data  = read_valid[2] ? fb_words[256 * engine_block + read_addr[2]] : 'x;

  // Update period, and the weights after every update
  // Each update reads the next sample at the same point of its table, so consecutive reads
  // of a block's updates are exactly one update apart. The weights are sampled seven cycles
  // after that read, when the update's weight writes are done.
  int      reads_in_block = 0;
  longint  last_read_cycle;
  longint  take_cycle;
  int      check_at [$];
  int      check_index [$];
  int      update_periods = 0;

  always @(posedge clk) begin
    if (block_take) begin
      reads_in_block <= 0;
      take_cycle     <= cycle;
    end
    if (ref_rd_en) begin
      reads_in_block <= reads_in_block + 1;
      if (reads_in_block >= 2 && reads_in_block <= 255) begin
        if (cycle - last_read_cycle != PERIOD) begin
          fail($sformatf("update %0d took %0d cycles", reads_in_block - 1,
                         cycle - last_read_cycle));
        end
        update_periods <= update_periods + 1;
      end
      if (reads_in_block >= 1 && reads_in_block <= 256) begin
        check_at.push_back(int'(cycle) + (reads_in_block == 256 ? 3 : 7));
        check_index.push_back(256 * engine_block + reads_in_block - 1);
      end
      if (reads_in_block == 256 && cycle - take_cycle != 5 + 256 * PERIOD) begin
        fail($sformatf("%0d cycles from take to the first separation read",
                       cycle - take_cycle));
      end
      last_read_cycle <= cycle;
    end
    if (check_at.size() > 0 && cycle == check_at[0]) begin
      int index;
      index = check_index.pop_front();
      void'(check_at.pop_front());
      for (int j = 0; j < 16; j++) begin
        if (weights[64*j +: 64] !== weight_words[index][64*j +: 64]) begin
          fail($sformatf("block %0d update %0d: weight %0d is %h, expected %h", index / 256,
                         index % 256, j, weights[64*j +: 64], weight_words[index][64*j +: 64]));
        end
      end
    end
  end

  // Output words, in order, and their spacing while sep_ready stays high
  int     words = 0;
  longint last_word_cycle = 0;

  always @(posedge clk) begin
    sep_ready <= $urandom_range(99) >= stall_percent;
    if (sep_valid && sep_ready) begin
      if (words >= blocks * 256) begin
        fail("more words than samples");
      end else if (sep_data !== sep_words[words]) begin
        fail($sformatf("block %0d word %0d is %h, expected %h", words / 256, words % 256,
                       sep_data, sep_words[words]));
      end
      if (stall_percent == 0 && words % 256 != 0 && cycle - last_word_cycle != SPACING) begin
        fail($sformatf("words %0d cycles apart", cycle - last_word_cycle));
      end
      last_word_cycle <= cycle;
      words <= words + 1;
    end
  end

  // Status and flags at the end of each block
  logic [4:0] sticky = '0;
  int         done_blocks = 0;

  always @(posedge clk) begin
    if (flag_exponent_saturated) sticky[0] <= 1'b1;
    if (flag_denominator_clamped) sticky[1] <= 1'b1;
    if (flag_matrix_saturated) sticky[2] <= 1'b1;
    if (flag_weight_saturated) sticky[3] <= 1'b1;
    if (flag_p_restarted) sticky[4] <= 1'b1;
    if (block_done) begin
      if (!p_valid || !weights_stable || !engine_busy) begin
        fail("P_VALID, WEIGHTS_STABLE or ENGINE_BUSY low at the end of a block");
      end
      if (sticky !== block_fields[done_blocks][10:6]) begin
        fail($sformatf("block %0d flags %b, expected %b", done_blocks, sticky,
                       block_fields[done_blocks][10:6]));
      end
      done_blocks <= done_blocks + 1;
    end
  end

  // Run
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: no +vectors=FOLDER");
      $finish;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 2;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({folder, "/ref.hex"}, ref_words);
    $readmemh({folder, "/fb.hex"}, fb_words);
    $readmemh({folder, "/x_prev.hex"}, x_prev_words);
    $readmemh({folder, "/sep.hex"}, sep_words);
    $readmemh({folder, "/weights.hex"}, weight_words);
    $readmemh({folder, "/blocks.hex"}, block_fields);

    repeat (4) @(posedge clk);
    core_rst_n <= 1'b1;

    fork
      begin
        wait (words == blocks * 256);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (blocks * 256 * (PERIOD + 8 * SPACING) + 2000) @(posedge clk);
        fail("watchdog: the blocks did not finish");
      end
    join_any

    if (engine_busy || !weights_stable || !p_valid) begin
      fail("engine not idle after the last block");
    end
    $display("- %0d blocks, %0d words, %0d update periods of %0d cycles checked, L = %0d",
             blocks, words, update_periods, PERIOD, LANES);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
