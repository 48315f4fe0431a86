// Unit test of dpd_capture: windows, delay, gaps, x(-1) per bank, latched settings and refusals
`timescale 1ns / 1ps

module capture_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [11:0]  cfg_delay = '0;
  logic [3:0]   cfg_forget = 4'd8;
  logic         cfg_keep_p = 1'b0;
  logic         start_accepted;
  logic         start_refused;
  logic         capture_busy;
  logic         start_ready;
  logic         ref_valid = 1'b0;
  logic [255:0] ref_data = '0;
  logic         fb_valid = 1'b0;
  logic [31:0]  fb_data = '0;
  logic         ref_wr_en;
  logic         ref_wr_bank;
  logic [7:0]   ref_wr_addr;
  logic [255:0] ref_wr_data;
  logic         fb_wr_en;
  logic         fb_wr_bank;
  logic [7:0]   fb_wr_addr;
  logic [31:0]  fb_wr_data;
  logic         block_ready;
  logic         block_bank;
  logic [3:0]   block_m;
  logic         block_keep_p;
  logic [255:0] block_x_prev;
  logic         block_take = 1'b0;
  logic         block_release = 1'b0;

  always #1 clk = !clk;

  dpd_capture dut (.*);

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR at %0t (cycle %0d): %s", $time, cycle, message);
    end
  endtask

  // Pin history, one entry per cycle; a cycle starts at a falling edge, where the pins are
  // driven, and ends at the rising edge that samples them
  localparam int CYCLES = 1000000;
  int           cycle = 0;
  logic         history_reset [CYCLES];
  logic         history_ref_valid [CYCLES];
  logic [255:0] history_ref_data [CYCLES];
  logic         history_fb_valid [CYCLES];
  logic [31:0]  history_fb_data [CYCLES];

  always @(posedge clk) begin
    history_reset[cycle] = !rst_n;
  end

  // Streams
  // mode 0: feedback repeats the reference valid pattern delay_lag cycles later, with data
  // tagged from the reference sample; mode 1: independent streams
  int  ref_percent = 100;
  int  fb_percent = 100;
  int  stream_mode = 0;
  int  delay_lag = 0;
  bit  streams_on = 1'b1;

  function automatic logic [31:0] tag(logic [255:0] sample);
    return sample[31:0] ^ sample[255:224] ^ 32'h5A5A_0F0F;
  endfunction

  always @(negedge clk) begin
    logic [255:0] sample;
    cycle++;
    for (int part = 0; part < 8; part++) begin
      sample[32*part +: 32] = $urandom;
    end
    ref_valid = streams_on && ($urandom % 100) < ref_percent;
    ref_data  = sample;
    if (stream_mode == 0) begin
      if (delay_lag == 0) begin
        fb_valid = ref_valid;
        fb_data  = ref_valid ? tag(ref_data) : 32'($urandom);
      end else if (cycle >= delay_lag) begin
        fb_valid = history_ref_valid[cycle-delay_lag] && streams_on;
        fb_data  = tag(history_ref_data[cycle-delay_lag]);
      end else begin
        fb_valid = 1'b0;
      end
    end else begin
      fb_valid = streams_on && ($urandom % 100) < fb_percent;
      fb_data  = $urandom;
    end
    history_ref_valid[cycle] = ref_valid;
    history_ref_data[cycle]  = ref_data;
    history_fb_valid[cycle]  = fb_valid;
    history_fb_data[cycle]   = fb_data;
  end

  // Settings wander all the time; only their values at acceptance may matter
  always @(negedge clk) begin
    if ($urandom % 8 == 0) begin
      cfg_forget = 4'(6 + $urandom % 7);
      cfg_keep_p = 1'($urandom);
      cfg_delay  = 12'($urandom);
    end
  end

  // SRAM image of what the writer stores
  logic [255:0] ref_memory [2][256];
  logic [31:0]  fb_memory [2][256];
  int           ref_writes [2];
  int           fb_writes [2];

  // Blocks accepted and not yet released, oldest first
  typedef struct {
    int          accept_cycle;
    logic [11:0] delay;
    logic [3:0]  m;
    logic        keep_p;
    int          bank;
    int          last_cycle;
  } block_t;

  block_t blocks [$];
  int     next_bank = 0;
  int     engine_bank = 0;
  int     engine_owns = 0;

  // Expected capture of a block from the pin history
  task automatic expected_block(input block_t block, output logic [255:0] ref_samples [256],
                                output logic [31:0] fb_samples [256], output logic [255:0] x_prev,
                                output int last_cycle, output bit complete);
    int window;
    int count;
    int c;
    int reset_end;
    complete = 1'b0;
    last_cycle = 0;
    x_prev = '0;
    c = block.accept_cycle + 1;
    while (c < cycle && !history_ref_valid[c]) begin
      c++;
    end
    if (c >= cycle) begin
      return;
    end
    window = c;
    reset_end = block.accept_cycle;
    while (reset_end > 0 && !history_reset[reset_end-1]) begin
      reset_end--;
    end
    for (int back = window - 1; back >= reset_end; back--) begin
      if (history_ref_valid[back]) begin
        x_prev = history_ref_data[back];
        break;
      end
    end
    count = 0;
    for (c = window; c < cycle && count < 256; c++) begin
      if (history_ref_valid[c]) begin
        ref_samples[count] = history_ref_data[c];
        count++;
        last_cycle = c;
      end
    end
    if (count < 256) begin
      return;
    end
    count = 0;
    for (c = window + int'(block.delay); c < cycle && count < 256; c++) begin
      if (history_fb_valid[c]) begin
        fb_samples[count] = history_fb_data[c];
        count++;
        if (c > last_cycle) begin
          last_cycle = c;
        end
      end
    end
    complete = count == 256;
  endtask

  // Write monitor
  always @(posedge clk) begin
    if (rst_n && ref_wr_en) begin
      if (engine_owns > 0 && ref_wr_bank == 1'(engine_bank)) begin
        fail("reference write into the bank the engine holds");
      end
      if (ref_wr_addr != 8'(ref_writes[ref_wr_bank])) begin
        fail("reference writes out of order");
      end
      ref_memory[ref_wr_bank][ref_wr_addr] = ref_wr_data;
      ref_writes[ref_wr_bank]++;
    end
    if (rst_n && fb_wr_en) begin
      if (engine_owns > 0 && fb_wr_bank == 1'(engine_bank)) begin
        fail("feedback write into the bank the engine holds");
      end
      if (fb_wr_addr != 8'(fb_writes[fb_wr_bank])) begin
        fail("feedback writes out of order");
      end
      fb_memory[fb_wr_bank][fb_wr_addr] = fb_wr_data;
      fb_writes[fb_wr_bank]++;
    end
  end

  // Capture state and start acceptance against the bank rules, checked in mid-cycle
  int accepted = 0;
  int refused_busy = 0;
  int refused_bank = 0;
  bit model_busy = 1'b0;

  always @(negedge clk) begin
    #0.5;
    if (rst_n && model_busy && (!capture_busy || cycle % 32 == 0)) begin
      logic [255:0] ref_samples [256];
      logic [31:0]  fb_samples [256];
      logic [255:0] x_prev;
      int           last_cycle;
      bit           complete;
      int           newest;
      newest = blocks.size() - 1;
      expected_block(blocks[newest], ref_samples, fb_samples, x_prev, last_cycle, complete);
      if (!capture_busy && cycle > blocks[newest].accept_cycle + 1) begin
        if (!complete || cycle < last_cycle + 2) begin
          fail("capture_busy low before both windows are full");
        end
        blocks[newest].last_cycle = last_cycle;
        model_busy = 1'b0;
      end else if (complete && cycle > last_cycle + 3) begin
        fail("capture_busy still high after both windows filled");
      end
    end
    if (rst_n && start_ready !== (!model_busy && blocks.size() < 2)) begin
      fail($sformatf("start_ready %b differs from the bank rules (busy %b, model busy %b, %0d blocks)", start_ready, capture_busy, model_busy, blocks.size()));
    end
    if (rst_n && start) begin
      bit expect_accept;
      expect_accept = !model_busy && blocks.size() < 2;
      if (start_accepted !== expect_accept || start_refused !== !expect_accept) begin
        fail($sformatf("start %s, expected %s", start_accepted ? "accepted" : "refused",
                       expect_accept ? "acceptance" : "refusal"));
      end
      if (start_accepted) begin
        block_t block;
        block.accept_cycle = cycle;
        block.delay = cfg_delay;
        block.m = cfg_forget;
        block.keep_p = cfg_keep_p;
        block.bank = next_bank;
        block.last_cycle = -1;
        blocks.push_back(block);
        next_bank = 1 - next_bank;
        ref_writes[block.bank] = 0;
        fb_writes[block.bank] = 0;
        model_busy = 1'b1;
        accepted++;
      end else if (model_busy) begin
        refused_busy++;
      end else begin
        refused_bank++;
      end
    end
  end

  // Engine stand-in: takes blocks in order, checks them, holds them, releases them
  int hold_low = 0;
  int hold_high = 400;
  int checked = 0;
  int pairs_checked = 0;
  int nonzero_x_prev = 0;
  int zero_x_prev = 0;

  task automatic check_block(input block_t block);
    logic [255:0] ref_samples [256];
    logic [31:0]  fb_samples [256];
    logic [255:0] x_prev;
    int           last_cycle;
    bit           complete;
    expected_block(block, ref_samples, fb_samples, x_prev, last_cycle, complete);
    if (!complete) begin
      fail("block offered before its windows are full");
      return;
    end
    if (block_bank !== 1'(block.bank)) begin
      fail("block offered from the wrong bank");
    end
    if (block_m !== block.m || block_keep_p !== block.keep_p) begin
      fail("settings differ from those at acceptance");
    end
    if (block_x_prev !== x_prev) begin
      fail("x(-1) differs from the last reference sample before the window");
    end
    if (x_prev == '0) begin
      zero_x_prev++;
    end else begin
      nonzero_x_prev++;
    end
    if (ref_writes[block.bank] != 256 || fb_writes[block.bank] != 256) begin
      fail($sformatf("%0d reference and %0d feedback writes", ref_writes[block.bank], fb_writes[block.bank]));
    end
    for (int n = 0; n < 256; n++) begin
      if (ref_memory[block.bank][n] !== ref_samples[n]) begin
        fail($sformatf("reference sample %0d wrong", n));
      end
      if (fb_memory[block.bank][n] !== fb_samples[n]) begin
        fail($sformatf("feedback sample %0d wrong", n));
      end
      if (stream_mode == 0 && int'(block.delay) == delay_lag) begin
        if (fb_memory[block.bank][n] !== tag(ref_memory[block.bank][n])) begin
          fail($sformatf("feedback sample %0d not paired with its reference sample", n));
        end
        pairs_checked++;
      end
    end
    checked++;
  endtask

  int reset_count = 0;
  int release_cycle = -100;

  task automatic next_cycle;
    @(negedge clk);
    #0.6;
  endtask

  initial begin
    forever begin
      next_cycle();
      if (rst_n && block_ready) begin
        int generation;
        block_t block;
        logic [255:0] x_prev;
        logic [3:0]   m;
        logic         keep;
        int           hold;
        if (blocks.size() == 0 || (model_busy && blocks.size() == 1)) begin
          fail("block_ready with no captured block");
        end else begin
          block = blocks[0];
          if (block.last_cycle < 0 || cycle < block.last_cycle + 1
              || cycle > (block.last_cycle > release_cycle ? block.last_cycle : release_cycle) + 4) begin
            fail($sformatf("block_ready at cycle %0d, last sample in cycle %0d, last release in cycle %0d",
                           cycle, block.last_cycle, release_cycle));
          end
          check_block(block);
          generation = reset_count;
          x_prev = block_x_prev;
          m = block_m;
          keep = block_keep_p;
          repeat ($urandom % 5) next_cycle();
          if (generation != reset_count) begin
            continue;
          end
          block_take = 1'b1;
          engine_bank = block.bank;
          engine_owns = 1;
          next_cycle();
          block_take = 1'b0;
          hold = hold_low + $urandom % (hold_high - hold_low + 1);
          for (int wait_cycle = 0; wait_cycle < hold && generation == reset_count; wait_cycle++) begin
            if (block_ready) begin
              fail("block_ready high while the engine holds a block");
            end
            if (block_bank !== 1'(block.bank) || block_x_prev !== x_prev || block_m !== m || block_keep_p !== keep) begin
              fail("block outputs changed before release");
            end
            next_cycle();
          end
          if (generation == reset_count) begin
            block_release = 1'b1;
            release_cycle = cycle;
            void'(blocks.pop_front());
            next_cycle();
            block_release = 1'b0;
          end
          engine_owns = 0;
        end
      end
    end
  end

  task automatic send_start;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_count++;
    repeat (length) @(negedge clk);
    blocks.delete();
    model_busy = 1'b0;
    next_bank = 0;
    engine_bank = 0;
    if (capture_busy || block_ready || block_bank) begin
      fail("capture state not cleared by reset");
    end
    rst_n = 1'b1;
  endtask

  // Random starts for a while
  task automatic traffic(input int count, input int start_gap);
    repeat (count) begin
      repeat ($urandom % start_gap) @(negedge clk);
      send_start();
    end
  endtask

  task automatic settle;
    int guard;
    guard = 0;
    while ((blocks.size() != 0 || model_busy) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 20000) begin
      fail("blocks never completed");
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Dense streams, D = 0, 1, 2
    for (int d = 0; d < 3; d++) begin
      delay_lag = d;
      force cfg_delay = 12'(d);
      traffic(6, 600);
      settle();
    end

    // Gapped streams with the feedback pattern delayed by D
    for (int trial = 0; trial < 8; trial++) begin
      delay_lag = 1 + $urandom % 300;
      ref_percent = 10 + $urandom % 90;
      force cfg_delay = 12'(delay_lag);
      traffic(5, 1500);
      settle();
    end

    // Starts refused while busy and while no bank is free
    delay_lag = 40;
    ref_percent = 70;
    force cfg_delay = 12'd40;
    hold_low = 1500;
    hold_high = 3000;
    traffic(40, 100);
    settle();
    hold_low = 0;
    hold_high = 400;

    // Independent streams, random D including long ones
    stream_mode = 1;
    release cfg_delay;
    for (int trial = 0; trial < 6; trial++) begin
      ref_percent = 20 + $urandom % 81;
      fb_percent = 20 + $urandom % 81;
      traffic(4, 3000);
      settle();
    end
    force cfg_delay = 12'd4095;
    traffic(2, 10);
    settle();

    // Reset in mid-capture, then a start before any reference sample
    stream_mode = 0;
    delay_lag = 3;
    force cfg_delay = 12'd3;
    ref_percent = 50;
    traffic(2, 50);
    repeat (200) @(negedge clk);
    streams_on = 1'b0;
    core_reset(4);
    send_start();
    repeat (20) @(negedge clk);
    streams_on = 1'b1;
    settle();
    traffic(3, 400);
    settle();
    core_reset(4);
    traffic(3, 400);
    settle();

    $display("capture writer: %0d blocks checked (%0d with x(-1) zero), %0d pairs, %0d accepted, %0d refused busy, %0d refused no bank",
             checked, zero_x_prev, pairs_checked, accepted, refused_busy, refused_bank);
    if (checked < 40 || zero_x_prev < 1 || nonzero_x_prev < 20 || refused_busy < 5 || refused_bank < 5) begin
      fail("some case was not reached");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
