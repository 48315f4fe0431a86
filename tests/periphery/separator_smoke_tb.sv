// Smoke test of the dpd_separator periphery around the engine stand-in: register access across
// the two clocks, capture into both banks, bank muxes, output flow, status and resets
`timescale 1ns / 1ps

module separator_smoke_tb;

  localparam int LANES = 2;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ref_valid = 1'b0;
  logic [255:0] ref_data = '0;
  logic         fb_valid = 1'b0;
  logic [31:0]  fb_data = '0;
  logic         sep_valid;
  logic         sep_ready = 1'b0;
  logic [255:0] sep_data;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [7:0]   awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [7:0]   araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic [7:0]   scan_out;

  // cfg_clk is clk divided by two, rising with every second rising edge of clk
  always #1 clk = !clk;
  always #2 cfg_clk = !cfg_clk;

  dpd_separator #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .sep_valid     (sep_valid),
    .sep_ready     (sep_ready),
    .sep_data      (sep_data),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Register access on cfg_clk
  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    logic taken;
    @(negedge cfg_clk);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = 4'b1111;
    bready  = 1'b1;
    fork
      begin
        do begin
          #0.1;
          taken = awready;
          @(negedge cfg_clk);
        end while (!taken);
        awvalid = 1'b0;
      end
      begin
        logic data_taken;
        do begin
          #0.1;
          data_taken = wready;
          @(negedge cfg_clk);
        end while (!data_taken);
        wvalid = 1'b0;
      end
    join
    do begin
      #0.1;
      taken = bvalid;
      response = bresp;
      @(negedge cfg_clk);
    end while (!taken);
    bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    logic taken;
    @(negedge cfg_clk);
    arvalid = 1'b1;
    araddr  = address;
    rready  = 1'b1;
    do begin
      #0.1;
      taken = arready;
      @(negedge cfg_clk);
    end while (!taken);
    arvalid = 1'b0;
    do begin
      #0.1;
      taken = rvalid;
      data = rdata;
      response = rresp;
      @(negedge cfg_clk);
    end while (!taken);
    rready = 1'b0;
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("write 0x%02h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    read(8'h14, status, response);
  endtask

  // Streams; the feedback repeats the reference pattern lag cycles later
  localparam int CYCLES = 200000;
  int           cycle = 0;
  logic         history_ref_valid [CYCLES];
  logic [255:0] history_ref_data [CYCLES];
  bit           streams_on = 1'b0;
  int           lag = 0;
  int           ref_percent = 60;
  int           reset_end_cycle = 0;

  function automatic logic [31:0] tag(logic [255:0] sample);
    return sample[63:32] ^ 32'hC3C3_1234;
  endfunction

  always @(negedge clk) begin
    cycle++;
    ref_valid = streams_on && ($urandom % 100) < ref_percent;
    for (int part = 0; part < 8; part++) begin
      ref_data[32*part +: 32] = $urandom;
    end
    history_ref_valid[cycle] = ref_valid;
    history_ref_data[cycle]  = ref_data;
    fb_valid = cycle > lag && history_ref_valid[cycle-lag];
    fb_data  = fb_valid ? tag(history_ref_data[cycle-lag]) : 32'($urandom);
  end

  // Expected words of blocks, in order
  logic [255:0] expected_words [$];
  int           received = 0;
  int           ready_percent = 70;

  task automatic expect_block(input int from_cycle, input logic [255:0] x_prev);
    logic [255:0] previous;
    int           n;
    previous = x_prev;
    n = 0;
    for (int c = from_cycle; n < 256; c++) begin
      while (c >= cycle) begin
        @(negedge clk);
      end
      if (history_ref_valid[c]) begin
        expected_words.push_back(history_ref_data[c] ^ previous ^ {8{tag(history_ref_data[c])}});
        previous = history_ref_data[c];
        n++;
      end
    end
  endtask

  always @(negedge clk) begin
    sep_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && sep_valid && sep_ready) begin
      if (expected_words.size() == 0) begin
        fail("word with none expected");
      end else begin
        if (sep_data !== expected_words[0]) begin
          fail($sformatf("word %0d of the stream differs", received));
        end
        void'(expected_words.pop_front());
      end
      received++;
    end
  end

  // Reset state at the ports
  // Each domain is in reset from the second edge of its own clock that samples its reset pin
  // low to the second edge that samples it high. In every cycle in between, sep_valid is low
  // and STATUS reads CORE_RESET and WEIGHTS_STABLE only, or the AXI4-Lite readies and response
  // valids are low.
  logic [1:0] core_pin_low = 2'b00;
  logic [1:0] cfg_pin_low  = 2'b00;
  int         core_reset_cycles = 0;
  int         cfg_reset_cycles = 0;

  always @(posedge clk) begin
    if (core_pin_low[1]) begin
      core_reset_cycles++;
      if (sep_valid !== 1'b0 || dut.status !== 32'h0000_0009) begin
        fail($sformatf("core reset cycle with sep_valid %b and STATUS 0x%08h", sep_valid,
                       dut.status));
      end
    end
    core_pin_low <= {core_pin_low[0], !rst_n};
  end

  always @(posedge cfg_clk) begin
    if (cfg_pin_low[1]) begin
      cfg_reset_cycles++;
      if ({awready, wready, arready, bvalid, rvalid} !== 5'd0) begin
        fail($sformatf("configuration reset cycle with ready and valid outputs %b",
                       {awready, wready, arready, bvalid, rvalid}));
      end
    end
    cfg_pin_low <= {cfg_pin_low[0], !cfg_rst_n};
  end

  // Start a block with the streams held off until the capture is armed, so that the window
  // opens on the first sample after the streams resume
  task automatic run_block(output int window_cycle, output logic [255:0] x_prev);
    logic [31:0] status;
    int          last;
    streams_on = 1'b0;
    repeat (lag + 4) @(negedge clk);
    last = 0;
    for (int c = cycle; c > 0; c--) begin
      if (history_ref_valid[c]) begin
        last = c;
        break;
      end
    end
    x_prev = last > reset_end_cycle ? history_ref_data[last] : '0;
    expect_write(8'h10, 32'd1, OKAY);
    read_status(status);
    if (!status[1]) begin
      fail("CAPTURE_BUSY low after START");
    end
    @(negedge clk);
    window_cycle = cycle + 1;
    streams_on = 1'b1;
  endtask

  task automatic wait_idle;
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      repeat (50) @(negedge cfg_clk);
      read_status(status);
      guard++;
    end while ((status[1] || status[2] || expected_words.size() != 0) && guard < 400);
    if (guard == 400) begin
      fail("blocks never finished");
    end
  endtask

  logic [31:0]  data;
  logic [1:0]   response;
  logic [31:0]  status;
  logic [255:0] x_prev;
  int           window;
  int           window_second;
  logic [255:0] x_prev_second;

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reset_end_cycle = cycle;
    if (scan_out !== 8'd0) begin
      fail("scan_out not low");
    end

    read(8'h00, data, response);
    if (data !== 32'(LANES) || response !== OKAY) begin
      fail("INFO");
    end
    read_status(status);
    if (status !== 32'h0000_0028) begin
      fail($sformatf("STATUS after reset 0x%08h", status));
    end

    // First block: x(-1) zero, D = 0
    lag = 0;
    expect_write(8'h08, 32'd0, OKAY);
    expect_write(8'h0C, 32'd7, OKAY);
    run_block(window, x_prev);
    if (x_prev !== '0) begin
      fail("test setup: x(-1) should be zero");
    end
    expect_block(window, x_prev);
    wait_idle();

    // Two blocks back to back with D = 37 and a refused start between them
    lag = 37;
    expect_write(8'h08, 32'd37, OKAY);
    expect_write(8'h04, 32'd1, OKAY);
    ref_percent = 100;
    run_block(window, x_prev);
    expect_write(8'h10, 32'd1, OKAY);
    expect_block(window, x_prev);
    ref_percent = 40;
    run_block(window_second, x_prev_second);
    expect_write(8'h08, 32'd5, OKAY);
    expect_block(window_second, x_prev_second);
    wait_idle();
    read_status(status);
    if (status[8] !== 1'b1 || status[13] !== 1'b1 || status[31:24] !== 8'd3 || status[23:16] !== 8'd3) begin
      fail($sformatf("STATUS after three blocks 0x%08h", status));
    end

    // CLEAR leaves the counts
    expect_write(8'h10, 32'd2, OKAY);
    read_status(status);
    if (status[13:8] !== 6'd0 || status[31:24] !== 8'd3) begin
      fail($sformatf("STATUS after CLEAR 0x%08h", status));
    end
    read(8'h80 + 8'd16, data, response);
    if (data !== {16'd3, 16'd4}) begin
      fail("weight readback");
    end

    // Configuration reset in mid-capture: the block keeps its own D
    lag = 5;
    expect_write(8'h08, 32'd5, OKAY);
    run_block(window, x_prev);
    repeat (20) @(negedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    expect_block(window, x_prev);
    wait_idle();
    read(8'h08, data, response);
    if (data !== 32'd0) begin
      fail("DELAY not reset by the configuration reset");
    end

    // Core reset in mid-separation, with a word waiting and sep_ready high from the first cycle
    // of the reset on
    lag = 0;
    run_block(window, x_prev);
    repeat (700) @(negedge clk);
    ready_percent = 0;
    wait (sep_valid);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    ready_percent = 100;
    repeat (4) @(negedge clk);
    expected_words.delete();
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail("CORE_RESET not shown");
    end
    expect_write(8'h10, 32'd1, SLVERR);
    if (sep_valid) begin
      fail("sep_valid high in reset");
    end
    rst_n = 1'b1;
    ready_percent = 70;
    reset_end_cycle = cycle + 2;
    repeat (4) @(negedge clk);
    read_status(status);
    if (status !== 32'h0000_0028) begin
      fail($sformatf("STATUS after core reset 0x%08h", status));
    end
    read(8'h0C, data, response);
    if (data !== 32'd8) begin
      fail("FORGET changed");
    end
    run_block(window, x_prev);
    expect_block(window, x_prev);
    wait_idle();

    $display("separator smoke: %0d words checked, %0d core and %0d configuration reset cycles",
             received, core_reset_cycles, cfg_reset_cycles);
    if (received < 5 * 256 || expected_words.size() != 0) begin
      fail("words missing");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
