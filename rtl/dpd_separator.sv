// DPD observation separator, top level
module dpd_separator #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         ref_valid,
  input  logic [255:0] ref_data,
  input  logic         fb_valid,
  input  logic [31:0]  fb_data,
  output logic         sep_valid,
  input  logic         sep_ready,
  output logic [255:0] sep_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets and test
  logic core_rst_n;
  logic cfg_sync_rst_n;
  logic test_enable;

  dpd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  dpd_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_n),
    .sync_rst_n (cfg_sync_rst_n)
  );

  assign test_enable = test_mode || scan_en;

  // scan_in is read only once scan chains are inserted
  assign scan_out = 8'd0;

  // Register bank
  logic [31:0]   status;
  logic [1023:0] weights;
  logic          start_pulse;
  logic          clear_pulse;
  logic          cfg_keep_p;
  logic [11:0]   cfg_delay;
  logic [3:0]    cfg_forget;

  dpd_axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .cfg_clk       (cfg_clk),
    .rst_n         (cfg_sync_rst_n),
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
    .status        (status),
    .weights       (weights),
    .start_pulse   (start_pulse),
    .clear_pulse   (clear_pulse),
    .keep_p        (cfg_keep_p),
    .delay         (cfg_delay),
    .forget        (cfg_forget)
  );

  // Commands into the core
  logic start;
  logic clear;

  dpd_command_edge u_start_edge (
    .clk   (clk),
    .rst_n (core_rst_n),
    .pulse (start_pulse),
    .rise  (start)
  );

  dpd_command_edge u_clear_edge (
    .clk   (clk),
    .rst_n (core_rst_n),
    .pulse (clear_pulse),
    .rise  (clear)
  );

  // Capture writer
  logic         start_accepted;
  logic         start_refused;
  logic         capture_busy;
  logic         start_ready;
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
  logic         block_take;
  logic         block_release;

  dpd_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .cfg_delay      (cfg_delay),
    .cfg_forget     (cfg_forget),
    .cfg_keep_p     (cfg_keep_p),
    .start_accepted (start_accepted),
    .start_refused  (start_refused),
    .capture_busy   (capture_busy),
    .start_ready    (start_ready),
    .ref_valid      (ref_valid),
    .ref_data       (ref_data),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .ref_wr_en      (ref_wr_en),
    .ref_wr_bank    (ref_wr_bank),
    .ref_wr_addr    (ref_wr_addr),
    .ref_wr_data    (ref_wr_data),
    .fb_wr_en       (fb_wr_en),
    .fb_wr_bank     (fb_wr_bank),
    .fb_wr_addr     (fb_wr_addr),
    .fb_wr_data     (fb_wr_data),
    .block_ready    (block_ready),
    .block_bank     (block_bank),
    .block_m        (block_m),
    .block_keep_p   (block_keep_p),
    .block_x_prev   (block_x_prev),
    .block_take     (block_take),
    .block_release  (block_release)
  );

  // Engine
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

  dpd_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .test_enable              (test_enable),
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

  // Reference banks
  // Capture writes and engine reads never meet in one bank, so each macro takes whichever of
  // the two is aimed at it. The read data select follows the wrappers' three-cycle latency.
  logic [1:0]   ref_capture_sel;
  logic [1:0]   ref_engine_sel;
  logic [1:0]   ref_ce;
  logic [7:0]   ref_addr [2];
  logic [127:0] ref_rdata_lo [2];
  logic [127:0] ref_rdata_hi [2];
  logic [2:0]   ref_rd_bank_delay;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ref_capture_sel[bank] = ref_wr_en && ref_wr_bank == 1'(bank);
      ref_engine_sel[bank]  = ref_rd_en && ref_rd_bank == 1'(bank);
      ref_ce[bank]          = ref_capture_sel[bank] || ref_engine_sel[bank];
      ref_addr[bank]        = ref_capture_sel[bank] ? ref_wr_addr : ref_rd_addr;
    end
  end

  dpd_ram_ref u_ref_ram_b0_lo (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (ref_ce[0]),
    .we    (ref_capture_sel[0]),
    .addr  (ref_addr[0]),
    .wdata (ref_wr_data[127:0]),
    .rdata (ref_rdata_lo[0])
  );

  dpd_ram_ref u_ref_ram_b0_hi (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (ref_ce[0]),
    .we    (ref_capture_sel[0]),
    .addr  (ref_addr[0]),
    .wdata (ref_wr_data[255:128]),
    .rdata (ref_rdata_hi[0])
  );

  dpd_ram_ref u_ref_ram_b1_lo (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (ref_ce[1]),
    .we    (ref_capture_sel[1]),
    .addr  (ref_addr[1]),
    .wdata (ref_wr_data[127:0]),
    .rdata (ref_rdata_lo[1])
  );

  dpd_ram_ref u_ref_ram_b1_hi (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (ref_ce[1]),
    .we    (ref_capture_sel[1]),
    .addr  (ref_addr[1]),
    .wdata (ref_wr_data[255:128]),
    .rdata (ref_rdata_hi[1])
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ref_rd_bank_delay <= 3'd0;
    end else begin
      ref_rd_bank_delay <= {ref_rd_bank_delay[1:0], ref_rd_bank};
    end
  end

  assign ref_rd_data = {ref_rdata_hi[ref_rd_bank_delay[2]], ref_rdata_lo[ref_rd_bank_delay[2]]};

  // Feedback banks
  logic [1:0]  fb_capture_sel;
  logic [1:0]  fb_engine_sel;
  logic [1:0]  fb_ce;
  logic [7:0]  fb_addr [2];
  logic [31:0] fb_rdata [2];
  logic [2:0]  fb_rd_bank_delay;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      fb_capture_sel[bank] = fb_wr_en && fb_wr_bank == 1'(bank);
      fb_engine_sel[bank]  = fb_rd_en && fb_rd_bank == 1'(bank);
      fb_ce[bank]          = fb_capture_sel[bank] || fb_engine_sel[bank];
      fb_addr[bank]        = fb_capture_sel[bank] ? fb_wr_addr : fb_rd_addr;
    end
  end

  dpd_ram_fb u_fb_ram_b0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (fb_ce[0]),
    .we    (fb_capture_sel[0]),
    .addr  (fb_addr[0]),
    .wdata (fb_wr_data),
    .rdata (fb_rdata[0])
  );

  dpd_ram_fb u_fb_ram_b1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .ce    (fb_ce[1]),
    .we    (fb_capture_sel[1]),
    .addr  (fb_addr[1]),
    .wdata (fb_wr_data),
    .rdata (fb_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fb_rd_bank_delay <= 3'd0;
    end else begin
      fb_rd_bank_delay <= {fb_rd_bank_delay[1:0], fb_rd_bank};
    end
  end

  assign fb_rd_data = fb_rdata[fb_rd_bank_delay[2]];

  // Output buffer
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

  // Status
  dpd_status u_status (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .clear                    (clear),
    .start_accepted           (start_accepted),
    .start_refused            (start_refused),
    .block_done               (block_done),
    .flag_exponent_saturated  (flag_exponent_saturated),
    .flag_denominator_clamped (flag_denominator_clamped),
    .flag_matrix_saturated    (flag_matrix_saturated),
    .flag_weight_saturated    (flag_weight_saturated),
    .flag_p_restarted         (flag_p_restarted),
    .capture_busy             (capture_busy),
    .engine_busy              (engine_busy),
    .weights_stable           (weights_stable),
    .p_valid                  (p_valid),
    .start_ready              (start_ready),
    .status                   (status)
  );

endmodule
