// Unit test of dpd_axi_regs: responses, byte strobes, command pulses, weight readback and resets
`timescale 1ns / 1ps

module axi_regs_tb;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          awvalid = 1'b0;
  logic          awready;
  logic [7:0]    awaddr = '0;
  logic          wvalid = 1'b0;
  logic          wready;
  logic [31:0]   wdata = '0;
  logic [3:0]    wstrb = '0;
  logic          bvalid;
  logic          bready = 1'b0;
  logic [1:0]    bresp;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [7:0]    araddr = '0;
  logic          rvalid;
  logic          rready = 1'b0;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic [31:0]   status = '0;
  logic [1023:0] weights = '0;
  logic          start_pulse;
  logic          clear_pulse;
  logic          keep_p;
  logic [11:0]   delay;
  logic [3:0]    forget;
  logic [31:0]   two_lane_rdata;

  always #1 clk = !clk;

  dpd_axi_regs #(
    .LANES (4)
  ) dut (
    .cfg_clk       (clk),
    .rst_n         (rst_n),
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
    .status        (status),
    .weights       (weights),
    .start_pulse   (start_pulse),
    .clear_pulse   (clear_pulse),
    .keep_p        (keep_p),
    .delay         (delay),
    .forget        (forget)
  );

  // Second copy with two lanes, for INFO only
  dpd_axi_regs #(
    .LANES (2)
  ) dut_two_lanes (
    .cfg_clk       (clk),
    .rst_n         (rst_n),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (rready),
    .s_axi_rdata   (two_lane_rdata),
    .s_axi_rresp   (),
    .status        (status),
    .weights       (weights),
    .start_pulse   (),
    .clear_pulse   (),
    .keep_p        (),
    .delay         (),
    .forget        ()
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Command pulse monitor
  int start_count = 0;
  int clear_count = 0;
  logic start_before = 1'b0;
  logic clear_before = 1'b0;

  always @(posedge clk) begin
    if (start_pulse && !start_before) begin
      start_count++;
    end
    if (clear_pulse && !clear_before) begin
      clear_count++;
    end
    if (start_pulse && start_before) begin
      fail("START pulse longer than one cycle");
    end
    if (clear_pulse && clear_before) begin
      fail("CLEAR pulse longer than one cycle");
    end
    start_before = start_pulse;
    clear_before = clear_pulse;
  end

  // Ready and valid outputs stay low in every cycle with the reset low, the first one included,
  // so that no handshake completes at an edge at which the bank resets
  always @(posedge clk) begin
    if (!rst_n && (awready || wready || arready || bvalid || rvalid)) begin
      fail("handshake output high in reset");
    end
  end

  // Bus master
  int max_gap = 3;

  task automatic send_address(input logic [7:0] address);
    logic taken;
    awvalid = 1'b1;
    awaddr  = address;
    do begin
      #0.1;
      taken = awready;
      @(negedge clk);
    end while (!taken);
    awvalid = 1'b0;
    awaddr  = 8'($urandom);
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    logic taken;
    wvalid = 1'b1;
    wdata  = data;
    wstrb  = strobe;
    do begin
      #0.1;
      taken = wready;
      @(negedge clk);
    end while (!taken);
    wvalid = 1'b0;
    wdata  = $urandom;
    wstrb  = 4'($urandom);
  endtask

  task automatic take_response(output logic [1:0] response);
    logic taken;
    repeat ($urandom % (max_gap + 1)) @(negedge clk);
    bready = 1'b1;
    do begin
      #0.1;
      taken = bvalid;
      response = bresp;
      @(negedge clk);
    end while (!taken);
    bready = 1'b0;
  endtask

  // order 0: together, 1: address first, 2: data first
  task automatic write_order(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int order, output logic [1:0] response);
    int gap;
    gap = 1 + $urandom % (max_gap + 1);
    @(negedge clk);
    fork
      begin
        if (order == 2) begin
          repeat (gap) @(negedge clk);
        end
        send_address(address);
      end
      begin
        if (order == 1) begin
          repeat (gap) @(negedge clk);
        end
        send_data(data, strobe);
      end
    join
    take_response(response);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    write_order(address, data, strobe, $urandom % 3, response);
    if (response !== expected) begin
      fail($sformatf("write 0x%02h data 0x%08h strobe %b: response %b, expected %b",
                     address, data, strobe, response, expected));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    logic taken;
    @(negedge clk);
    arvalid = 1'b1;
    araddr  = address;
    do begin
      #0.1;
      taken = arready;
      @(negedge clk);
    end while (!taken);
    arvalid = 1'b0;
    araddr  = 8'($urandom);
    repeat ($urandom % (max_gap + 1)) @(negedge clk);
    rready = 1'b1;
    do begin
      #0.1;
      taken = rvalid;
      data = rdata;
      response = rresp;
      @(negedge clk);
    end while (!taken);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("read 0x%02h: 0x%08h %b, expected 0x%08h %b",
                     address, data, response, expected, expected_response));
    end
  endtask

  task automatic expect_settings(input logic keep, input logic [11:0] d, input logic [3:0] m);
    expect_read(8'h04, {31'd0, keep}, OKAY);
    expect_read(8'h08, {20'd0, d}, OKAY);
    expect_read(8'h0C, {28'd0, m}, OKAY);
    if (keep_p !== keep || delay !== d || forget !== m) begin
      fail("register outputs differ from the values read");
    end
  endtask

  task automatic expect_pulses(input int starts, input int clears);
    repeat (3) @(negedge clk);
    if (start_count != starts || clear_count != clears) begin
      fail($sformatf("%0d START and %0d CLEAR pulses, expected %0d and %0d",
                     start_count, clear_count, starts, clears));
    end
  endtask

  function automatic logic [31:0] weight_i(int index);
    return weights[64*index +: 32];
  endfunction

  function automatic logic [31:0] weight_q(int index);
    return weights[64*index+32 +: 32];
  endfunction

  task automatic new_weights;
    for (int part = 0; part < 32; part++) begin
      weights[32*part +: 32] = $urandom;
    end
  endtask

  task automatic reset_bank(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  logic [31:0] held_q;
  int          starts;
  int          clears;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Reset values and INFO
    expect_read(8'h00, 32'd4, OKAY);
    if (two_lane_rdata !== 32'd2) begin
      fail("INFO of the two-lane copy is not 2");
    end
    expect_settings(1'b0, 12'd0, 4'd8);
    expect_read(8'h10, 32'd0, OKAY);
    status = 32'hA5C3_3F2E;
    expect_read(8'h14, 32'hA5C3_3F2E, OKAY);

    // CONTROL
    write(8'h04, 32'h0000_0001, 4'b1111, OKAY);
    expect_settings(1'b1, 12'd0, 4'd8);
    write(8'h04, 32'hFFFF_FFFE, 4'b1111, OKAY);
    expect_settings(1'b0, 12'd0, 4'd8);
    write(8'h04, 32'h0000_0001, 4'b1110, OKAY);
    expect_settings(1'b0, 12'd0, 4'd8);
    write(8'h07, 32'h0000_0001, 4'b0001, OKAY);
    expect_settings(1'b1, 12'd0, 4'd8);

    // DELAY, judged on the resulting value
    write(8'h08, 32'h0000_0ABC, 4'b1111, OKAY);
    expect_settings(1'b1, 12'hABC, 4'd8);
    write(8'h08, 32'h0000_1000, 4'b1111, SLVERR);
    write(8'h08, 32'h8000_0000, 4'b1111, SLVERR);
    expect_settings(1'b1, 12'hABC, 4'd8);
    write(8'h08, 32'hFFFF_F123, 4'b0001, OKAY);
    expect_settings(1'b1, 12'hA23, 4'd8);
    write(8'h08, 32'h0000_0500, 4'b0010, OKAY);
    expect_settings(1'b1, 12'h523, 4'd8);
    write(8'h08, 32'h0000_1600, 4'b0010, SLVERR);
    write(8'h08, 32'h0100_0000, 4'b1000, SLVERR);
    write(8'h08, 32'h0001_0000, 4'b0100, SLVERR);
    expect_settings(1'b1, 12'h523, 4'd8);
    write(8'h08, 32'h00FF_FFFF, 4'b1000, OKAY);
    write(8'h0A, 32'hFFFF_FFFF, 4'b0000, OKAY);
    expect_settings(1'b1, 12'h523, 4'd8);
    write(8'h08, 32'h0000_0FFF, 4'b0011, OKAY);
    expect_settings(1'b1, 12'hFFF, 4'd8);

    // FORGET, 6 to 12 only
    for (int m = 0; m < 16; m++) begin
      logic [3:0] expected_m;
      expected_m = m < 6 ? 4'd8 : m > 12 ? 4'd12 : 4'(m);
      write(8'h0C, 32'(m), 4'b1111, (m >= 6 && m <= 12) ? OKAY : SLVERR);
      expect_settings(1'b1, 12'hFFF, expected_m);
    end
    write(8'h0C, 32'h0000_0016, 4'b1111, SLVERR);
    write(8'h0C, 32'h0000_0107, 4'b1111, SLVERR);
    write(8'h0C, 32'h0000_0107, 4'b0001, OKAY);
    expect_settings(1'b1, 12'hFFF, 4'd7);
    write(8'h0C, 32'h0000_0100, 4'b0010, SLVERR);
    write(8'h0C, 32'hFF00_0000, 4'b1000, SLVERR);
    write(8'h0C, 32'h0000_0000, 4'b1110, OKAY);
    write(8'h0C, 32'h0000_0009, 4'b0000, OKAY);
    expect_settings(1'b1, 12'hFFF, 4'd7);
    write(8'h0C, 32'h0000_00F9, 4'b0001, SLVERR);
    expect_settings(1'b1, 12'hFFF, 4'd7);

    // Read-only and unmapped addresses
    write(8'h00, 32'h0000_0001, 4'b1111, SLVERR);
    write(8'h14, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write(8'h80, 32'h0000_0001, 4'b1111, SLVERR);
    write(8'hFC, 32'h0000_0001, 4'b1111, SLVERR);
    write(8'h18, 32'h0000_0003, 4'b1111, SLVERR);
    write(8'h7C, 32'h0000_0003, 4'b1111, SLVERR);
    write(8'h44, 32'h0000_0003, 4'b0001, SLVERR);
    expect_settings(1'b1, 12'hFFF, 4'd7);
    expect_pulses(0, 0);
    expect_read(8'h18, 32'd0, SLVERR);
    expect_read(8'h40, 32'd0, SLVERR);
    expect_read(8'h7C, 32'd0, SLVERR);
    expect_read(8'h13, 32'd0, OKAY);

    // COMMAND pulses
    status = 32'h0000_0000;
    write(8'h10, 32'h0000_0001, 4'b1111, OKAY);
    expect_pulses(1, 0);
    write(8'h10, 32'h0000_0002, 4'b0001, OKAY);
    expect_pulses(1, 1);
    write(8'h10, 32'h0000_0003, 4'b0001, OKAY);
    expect_pulses(2, 2);
    write(8'h10, 32'h0000_0003, 4'b1110, OKAY);
    write(8'h10, 32'h0000_0000, 4'b1111, OKAY);
    write(8'h10, 32'hFFFF_FF00, 4'b1111, OKAY);
    expect_pulses(2, 2);
    max_gap = 0;
    for (int repeat_index = 0; repeat_index < 5; repeat_index++) begin
      write(8'h10, 32'h0000_0001, 4'b0001, OKAY);
    end
    max_gap = 3;
    expect_pulses(7, 2);

    // START while the core is in reset
    status = 32'h0000_0001;
    write(8'h10, 32'h0000_0001, 4'b0001, SLVERR);
    write(8'h10, 32'h0000_0003, 4'b1111, SLVERR);
    expect_pulses(7, 2);
    write(8'h10, 32'h0000_0002, 4'b0001, OKAY);
    write(8'h10, 32'h0000_0001, 4'b0000, OKAY);
    expect_pulses(7, 3);
    status = 32'h0000_0000;
    expect_settings(1'b1, 12'hFFF, 4'd7);

    // Write address and data in either order
    for (int order = 0; order < 3; order++) begin
      for (int trial = 0; trial < 20; trial++) begin
        logic [11:0] value;
        value = 12'($urandom);
        write_order(8'h08, {20'd0, value}, 4'b1111, order, response);
        if (response !== OKAY) begin
          fail("DELAY write refused");
        end
        expect_read(8'h08, {20'd0, value}, OKAY);
      end
    end

    // Weights
    new_weights();
    for (int index = 0; index < 16; index++) begin
      expect_read(8'h80 + 8'(8 * index), weight_i(index), OKAY);
      expect_read(8'h84 + 8'(8 * index), weight_q(index), OKAY);
    end
    for (int index = 0; index < 16; index++) begin
      expect_read(8'h84 + 8'(8 * index), weight_q(index), OKAY);
    end

    // I read latches Q
    for (int index = 0; index < 16; index++) begin
      expect_read(8'h80 + 8'(8 * index), weight_i(index), OKAY);
      held_q = weight_q(index);
      new_weights();
      expect_read(8'h14, status, OKAY);
      expect_read(8'h84 + 8'(8 * index), held_q, OKAY);
      expect_read(8'h84 + 8'(8 * index), weight_q(index), OKAY);
    end

    // Only the latest weight read counts
    expect_read(8'h88, weight_i(1), OKAY);
    expect_read(8'h90, weight_i(2), OKAY);
    new_weights();
    expect_read(8'h8C, weight_q(1), OKAY);
    expect_read(8'h98, weight_i(3), OKAY);
    expect_read(8'h94, weight_q(2), OKAY);
    expect_read(8'hA0, weight_i(4), OKAY);
    expect_read(8'hA4, weight_q(4), OKAY);
    new_weights();
    expect_read(8'hA4, weight_q(4), OKAY);

    // Weights read as zero while STATUS shows CORE_RESET. The copy made before it is kept.
    expect_read(8'hA8, weight_i(5), OKAY);
    held_q = weight_q(5);
    status = 32'h0000_0009;
    expect_read(8'hAC, held_q, OKAY);
    expect_read(8'hB0, 32'd0, OKAY);
    expect_read(8'hB4, 32'd0, OKAY);
    expect_read(8'hBC, 32'd0, OKAY);
    status = 32'h0000_0000;
    expect_read(8'hBC, weight_q(7), OKAY);

    // Weight changing in the cycle of the I read
    for (int trial = 0; trial < 40; trial++) begin
      int index;
      logic [31:0] i_word;
      logic [31:0] q_word;
      logic [63:0] pair_before;
      logic [63:0] pair_after;
      index = $urandom % 16;
      pair_before = weights[64*index +: 64];
      fork
        read(8'h80 + 8'(8 * index), i_word, response);
        begin
          repeat ($urandom % 4) @(posedge clk);
          #0.5;
          new_weights();
        end
      join
      pair_after = weights[64*index +: 64];
      new_weights();
      read(8'h84 + 8'(8 * index), q_word, response);
      if ({q_word, i_word} !== pair_before && {q_word, i_word} !== pair_after) begin
        fail("I and Q words of one weight from different updates");
      end
    end

    // Read and write at the same time
    for (int trial = 0; trial < 20; trial++) begin
      logic [11:0] old_value;
      logic [11:0] new_value;
      old_value = delay;
      new_value = 12'($urandom);
      fork
        write(8'h08, {20'd0, new_value}, 4'b1111, OKAY);
        read(8'h08, data, response);
      join
      if (response !== OKAY || (data !== {20'd0, old_value} && data !== {20'd0, new_value})) begin
        fail("read during a write gave neither the old nor the new value");
      end
      expect_read(8'h08, {20'd0, new_value}, OKAY);
    end

    // Configuration reset drops a transfer and restores the settings
    write(8'h04, 32'h0000_0001, 4'b0001, OKAY);
    write(8'h08, 32'h0000_0123, 4'b0011, OKAY);
    write(8'h0C, 32'h0000_000B, 4'b0001, OKAY);
    starts = start_count;
    clears = clear_count;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr  = 8'h10;
    @(negedge clk);
    awvalid = 1'b0;
    reset_bank(4);
    repeat (6) @(negedge clk);
    if (bvalid) begin
      fail("response to a dropped write");
    end
    expect_settings(1'b0, 12'd0, 4'd8);
    write(8'h10, 32'h0000_0003, 4'b0001, OKAY);
    expect_pulses(starts + 1, clears + 1);

    // Reset while a pulse is high
    fork
      write(8'h10, 32'h0000_0001, 4'b0001, OKAY);
      begin
        @(posedge start_pulse);
        #0.5;
        rst_n = 1'b0;
      end
    join_any
    repeat (4) @(negedge clk);
    if (start_pulse || clear_pulse) begin
      fail("command pulse high in reset");
    end
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    rst_n = 1'b1;
    starts = start_count;

    // Transfers offered in the first cycle of a reset are not taken
    @(negedge clk);
    if (!awready || !wready || !arready) begin
      fail("bank not idle before the reset");
    end
    rst_n   = 1'b0;
    awvalid = 1'b1;
    awaddr  = 8'h04;
    wvalid  = 1'b1;
    wdata   = 32'h0000_0001;
    wstrb   = 4'b0001;
    arvalid = 1'b1;
    araddr  = 8'h00;
    #0.1;
    if (awready || wready || arready) begin
      fail("ready high in the first cycle of a reset");
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    repeat (6) @(negedge clk);
    if (bvalid || rvalid) begin
      fail("response to a transfer offered in reset");
    end
    bready = 1'b0;
    rready = 1'b0;
    expect_settings(1'b0, 12'd0, 4'd8);

    // A response waiting when the reset asserts is withdrawn at once
    fork
      write_order(8'h04, 32'h0000_0001, 4'b0001, 0, response);
      begin
        wait (bvalid);
        @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        if (bvalid) begin
          fail("write response valid in the first cycle of a reset");
        end
      end
    join_any
    repeat (4) @(negedge clk);
    disable fork;
    bready = 1'b0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    fork
      read(8'h08, data, response);
      begin
        wait (rvalid);
        @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        if (rvalid) begin
          fail("read data valid in the first cycle of a reset");
        end
      end
    join_any
    repeat (4) @(negedge clk);
    disable fork;
    arvalid = 1'b0;
    rready = 1'b0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Transfers that begin in the first cycle after a reset
    reset_bank(4);
    awvalid = 1'b1;
    awaddr  = 8'h08;
    wvalid  = 1'b1;
    wdata   = 32'h0000_0777;
    wstrb   = 4'b0011;
    arvalid = 1'b1;
    araddr  = 8'h0C;
    fork
      begin
        logic taken;
        do begin
          #0.1;
          taken = awready;
          @(negedge clk);
        end while (!taken);
        awvalid = 1'b0;
      end
      begin
        logic taken;
        do begin
          #0.1;
          taken = wready;
          @(negedge clk);
        end while (!taken);
        wvalid = 1'b0;
      end
      begin
        logic taken;
        do begin
          #0.1;
          taken = arready;
          @(negedge clk);
        end while (!taken);
        arvalid = 1'b0;
        rready = 1'b1;
        do begin
          #0.1;
          taken = rvalid;
          data = rdata;
          response = rresp;
          @(negedge clk);
        end while (!taken);
        rready = 1'b0;
        if (data !== 32'd8 || response !== OKAY) begin
          fail("read in the first cycle after reset");
        end
      end
    join
    take_response(response);
    if (response !== OKAY) begin
      fail("write in the first cycle after reset");
    end
    expect_settings(1'b0, 12'h777, 4'd8);
    expect_pulses(starts, clear_count);

    $display("register bank: %0d START and %0d CLEAR pulses seen", start_count, clear_count);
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
