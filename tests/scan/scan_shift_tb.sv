// Scan shift through all eight chains of the gate-level netlist at once
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 200;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dpd_separator dut (
    .clk(clk),
    .cfg_clk(clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .ref_valid(1'b0),
    .ref_data('0),
    .fb_valid(1'b0),
    .fb_data('0),
    .sep_valid(),
    .sep_ready(1'b0),
    .sep_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int value;
  int cycles;
  int failed;
  logic [31:0] state;
  bit expected;

  initial begin
    cycles = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("ERROR: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      length[chain] = value;
      cycles = (length[chain] + EXTRA_CYCLES > cycles) ? length[chain] + EXTRA_CYCLES : cycles;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d shift cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Pseudo-random stream of every chain, a 32-bit Galois LFSR each
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // Shift: inputs change and outputs are sampled mid-cycle, away from
    // the rising edge. Each link inverts, so a chain of odd length returns
    // its stream inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 < length[chain]) continue;
        expected = pattern[chain][cycle + 1 - length[chain]] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > EXTRA_CYCLES) begin
        $display("chain %0d: PASS (%0d flops, %0d bits checked after %0d cycles)",
                 chain, length[chain], checked[chain], cycles);
      end else begin
        $display("chain %0d: FAIL (%0d flops, %0d of %0d bits wrong, first at cycle %0d)",
                 chain, length[chain], errors[chain], checked[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d chains)", failed);
    $finish;
  end
endmodule
