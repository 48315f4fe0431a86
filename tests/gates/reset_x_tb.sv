// Gate-level netlist out of reset, where no control output may stay unknown
`timescale 1ps / 1ps

module reset_x_tb;
  localparam int CLK_HALF = 444;
  // cfg_clk rises with every second clk edge, within the 0 to 80 ps window behind it
  localparam int CFG_LAG = 40;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int TAIL_CYCLES = 60;
  localparam int HANDSHAKE_LIMIT = 32;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Data buses stay unknown while their valid is low
  logic         ref_valid = 1'b0;
  logic [255:0] ref_data = 'x;
  logic         fb_valid = 1'b0;
  logic [31:0]  fb_data = 'x;
  logic         sep_ready = 1'b1;
  logic         sep_valid;
  logic [255:0] sep_data;

  logic         s_axi_awvalid = 1'b0;
  logic [7:0]   s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [7:0]   s_axi_araddr = 'x;
  logic         s_axi_rready = 1'b1;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [7:0]   scan_out;

  dpd_separator dut (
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
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #CLK_HALF clk = !clk;

  initial begin
    #CFG_LAG;
    forever #(2 * CLK_HALF) cfg_clk = !cfg_clk;
  end

  // Resets, each held for four rising edges of its own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
  end

  // Control outputs, sampled at every falling clk edge once their domain is out of reset.
  // scan_out is left out, because in functional mode it shows the last flop of each chain,
  // which holds data that a reset need not clear.
  int checks = 0;
  int unknown = 0;
  int reported = 0;

  task automatic expect_known(input string name, input logic [1:0] value, input int width = 1);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (reported < 20) begin
        if (width == 1) $display("ERROR: %s is %b at %0t ps", name, value[0], $time);
        else $display("ERROR: %s is %b at %0t ps", name, value, $time);
        reported++;
      end
    end
  endtask

  // The flops start unknown, which shows in the outputs before the first reset edge
  int unknown_at_start;

  initial begin
    @(negedge clk);
    unknown_at_start = $isunknown(sep_valid) + $isunknown(s_axi_awready) + $isunknown(s_axi_wready)
                     + $isunknown(s_axi_bvalid) + $isunknown(s_axi_bresp) + $isunknown(s_axi_arready)
                     + $isunknown(s_axi_rvalid) + $isunknown(s_axi_rresp);
  end

  always @(negedge clk) begin
    if (rst_n) begin
      expect_known("sep_valid", {1'b0, sep_valid});
    end
    if (cfg_rst_n) begin
      expect_known("s_axi_awready", {1'b0, s_axi_awready});
      expect_known("s_axi_wready", {1'b0, s_axi_wready});
      expect_known("s_axi_bvalid", {1'b0, s_axi_bvalid});
      expect_known("s_axi_bresp", s_axi_bresp, 2);
      expect_known("s_axi_arready", {1'b0, s_axi_arready});
      expect_known("s_axi_rvalid", {1'b0, s_axi_rvalid});
      expect_known("s_axi_rresp", s_axi_rresp, 2);
    end
  end

  // One register write and one read after the idle stretch, so that the handshakes run
  // from the reset state too. Inputs change at the falling cfg_clk edge, and ready is
  // sampled 100 ps later, which is what the next rising edge takes.
  int waited;
  logic address_taken;
  logic data_taken;
  logic [31:0] info;

  initial begin
    wait (rst_n && cfg_rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);

    @(negedge cfg_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 8'h04;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'hF;
    for (waited = 0; (s_axi_awvalid || s_axi_wvalid) && waited < HANDSHAKE_LIMIT; waited++) begin
      #100;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
    end
    if (s_axi_awvalid || s_axi_wvalid) begin
      $display("ERROR: write to CONTROL not accepted within %0d cfg_clk cycles", HANDSHAKE_LIMIT);
    end
    for (waited = 0; s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT; waited++) @(negedge cfg_clk);
    if (s_axi_bvalid !== 1'b1) $display("ERROR: no write response within %0d cfg_clk cycles", HANDSHAKE_LIMIT);

    @(negedge cfg_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 8'h00;
    for (waited = 0; s_axi_arvalid && waited < HANDSHAKE_LIMIT; waited++) begin
      #100;
      address_taken = s_axi_arready === 1'b1;
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 'x;
      end
    end
    if (s_axi_arvalid) $display("ERROR: read of INFO not accepted within %0d cfg_clk cycles", HANDSHAKE_LIMIT);
    for (waited = 0; s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT; waited++) @(negedge cfg_clk);
    if (s_axi_rvalid !== 1'b1) $display("ERROR: no read data within %0d cfg_clk cycles", HANDSHAKE_LIMIT);
    info = s_axi_rdata;

    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("- %0d checks of control outputs, %0d unknown, INFO read as %h", checks, unknown, info);
    $display("- control outputs unknown before the reset: %0d of 8", unknown_at_start);
    $display("- unknown bits at the end: sep_data %0d, s_axi_rdata %0d, scan_out %0d",
             count_unknown(sep_data), count_unknown(256'(s_axi_rdata)),
             count_unknown(256'(scan_out)));
    if (unknown == 0 && checks > 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  function automatic int count_unknown(input logic [255:0] value);
    int count = 0;
    for (int b = 0; b < 256; b++) begin
      if ($isunknown(value[b])) count++;
    end
    return count;
  endfunction

endmodule
