// Unit test of dpd_output_buffer with a credit-keeping producer in place of the engine
`timescale 1ns / 1ps

module output_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid;
  logic [255:0] word;
  logic         word_taken;
  logic         sep_valid;
  logic         sep_ready = 1'b0;
  logic [255:0] sep_data;

  always #1 clk = !clk;

  dpd_output_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word       (word),
    .word_taken (word_taken),
    .sep_valid  (sep_valid),
    .sep_ready  (sep_ready),
    .sep_data   (sep_data)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [255:0] word_of(int number);
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32*part +: 32] = 32'(number) * 32'h9E37_79B9 + 32'(part);
    end
    return value;
  endfunction

  // Producer: four credits, a word every spacing cycles, latency cycles from issue to word
  int spacing = 4;
  int latency = 13;
  int credits;
  int issued;
  int since_issue;
  logic [31:0] pipe_valid;
  int          pipe_sequence [32];
  logic        producer_run = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 4;
      since_issue <= 1000;
      pipe_valid  <= '0;
    end else begin
      logic issue;
      issue = producer_run && credits > 0 && since_issue >= spacing - 1;
      credits <= credits - int'(issue) + int'(word_taken);
      since_issue <= issue ? 0 : since_issue + 1;
      pipe_valid <= {pipe_valid[30:0], issue};
      for (int stage = 31; stage > 0; stage--) begin
        pipe_sequence[stage] <= pipe_sequence[stage-1];
      end
      pipe_sequence[0] <= issued;
      if (issue) begin
        issued <= issued + 1;
      end
    end
  end

  assign word_valid = pipe_valid[latency-1];
  assign word       = word_of(pipe_sequence[latency-1]);

  // Consumer and checks
  int expected;
  int received;
  int last_take_cycle;
  int cycle;
  int spacing_errors;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         check_spacing = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && hold_valid && !(sep_valid && sep_data == hold_data)) begin
      fail("sep_valid fell or sep_data changed before the word was taken");
    end
    hold_valid <= rst_n && sep_valid && !sep_ready;
    hold_data  <= sep_data;
    if (rst_n && sep_valid && sep_ready) begin
      if (sep_data !== word_of(expected)) begin
        fail($sformatf("word %0d expected, another seen", expected));
      end
      expected <= expected + 1;
      received <= received + 1;
      if (check_spacing && cycle - last_take_cycle != spacing) begin
        spacing_errors <= spacing_errors + 1;
      end
      last_take_cycle <= cycle;
    end
    if (rst_n && credits > 4) begin
      fail("more than four credits");
    end
    if (!rst_n && sep_valid) begin
      fail("sep_valid high in reset");
    end
  end

  // sep_ready moves mid-cycle; the outputs must not follow it before the next edge
  task automatic set_ready(logic value);
    logic         valid_before;
    logic [255:0] data_before;
    valid_before = sep_valid;
    data_before  = sep_data;
    sep_ready = value;
    #0.2;
    if (sep_valid !== valid_before || sep_data !== data_before) begin
      fail("an output moved with sep_ready between clock edges");
    end
  endtask

  task automatic run_cycles(int count, int ready_percent, int low_stretch);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      if (low_stretch > 0 && step % 997 < low_stretch) begin
        set_ready(1'b0);
      end else begin
        set_ready(($urandom % 100) < ready_percent);
      end
    end
  endtask

  task automatic drain;
    producer_run = 1'b0;
    repeat (60) begin
      @(negedge clk);
      set_ready(1'b1);
    end
  endtask

  // The reset meets a word that waits on sep_valid with sep_ready high, which the port must not
  // give away at the edge at which the buffer resets
  task automatic core_reset;
    @(negedge clk);
    set_ready(1'b0);
    while (!sep_valid) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    sep_ready = 1'b1;
    #0.2;
    if (sep_valid) begin
      fail("sep_valid high in the first cycle of the reset");
    end
    repeat (4) @(negedge clk);
    expected = issued;
    rst_n = 1'b1;
  endtask

  initial begin
    expected = 0;
    issued = 0;
    received = 0;
    cycle = 0;
    spacing_errors = 0;
    repeat (4) @(negedge clk);
    if (sep_valid) begin
      fail("sep_valid high in reset");
    end
    rst_n = 1'b1;

    // Ready held high, engine-like rate
    producer_run = 1'b1;
    repeat (40) begin
      @(negedge clk);
      set_ready(1'b1);
    end
    check_spacing = 1'b1;
    run_cycles(2000, 100, 0);
    check_spacing = 1'b0;
    if (spacing_errors != 0) begin
      fail($sformatf("%0d words left at other than %0d cycles apart", spacing_errors, spacing));
    end

    drain();

    // Random ready and long low stretches
    producer_run = 1'b1;
    run_cycles(4000, 50, 0);
    run_cycles(4000, 80, 400);
    drain();

    // Back-to-back words from a short pipeline
    spacing = 1;
    latency = 3;
    producer_run = 1'b1;
    run_cycles(4000, 30, 0);
    run_cycles(4000, 90, 100);

    // Reset in mid-traffic, then traffic again
    core_reset();
    run_cycles(2000, 60, 0);
    drain();
    spacing = 2;
    latency = 13;
    producer_run = 1'b1;
    run_cycles(3000, 70, 50);
    drain();

    if (received < 3000) begin
      fail($sformatf("only %0d words received", received));
    end
    if (sep_valid || expected != issued) begin
      fail($sformatf("%0d words issued since the last reset, %0d received", issued, expected));
    end
    $display("output buffer: %0d words checked", received);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
