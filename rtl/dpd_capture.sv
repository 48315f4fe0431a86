// Capture writer. An accepted start arms the next bank and latches D, m and the keep-P bit for
// it. The reference window opens on the first valid reference sample after that and the
// feedback window D cycles later, each taking 256 valid samples into the bank's SRAMs. The
// bank then waits for the engine, which takes it, reads it and finally releases it.
module dpd_capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [11:0]  cfg_delay,
  input  logic [3:0]   cfg_forget,
  input  logic         cfg_keep_p,
  output logic         start_accepted,
  output logic         start_refused,
  output logic         capture_busy,
  output logic         start_ready,

  input  logic         ref_valid,
  input  logic [255:0] ref_data,
  input  logic         fb_valid,
  input  logic [31:0]  fb_data,

  output logic         ref_wr_en,
  output logic         ref_wr_bank,
  output logic [7:0]   ref_wr_addr,
  output logic [255:0] ref_wr_data,
  output logic         fb_wr_en,
  output logic         fb_wr_bank,
  output logic [7:0]   fb_wr_addr,
  output logic [31:0]  fb_wr_data,

  output logic         block_ready,
  output logic         block_bank,
  output logic [3:0]   block_m,
  output logic         block_keep_p,
  output logic [255:0] block_x_prev,
  input  logic         block_take,
  input  logic         block_release
);

  logic         next_bank;
  logic         capture_bank;
  logic         engine_bank;
  logic [1:0]   bank_free;
  logic [1:0]   bank_full;
  logic [3:0]   bank_m [2];
  logic         bank_keep_p [2];
  logic [255:0] x_prev [2];

  logic         ref_waiting;
  logic         ref_open;
  logic         ref_done;
  logic [7:0]   ref_count;
  logic         ref_seen;
  logic [255:0] ref_hold;

  logic [11:0]  delay;
  logic [11:0]  delay_count;
  logic         fb_open;
  logic         fb_done;
  logic [7:0]   fb_count;
  logic [31:0]  fb_hold;

  logic         ref_first;
  logic         ref_take;
  logic         fb_take;
  logic         capture_complete;

  // Start acceptance
  assign start_ready    = !capture_busy && bank_free[next_bank];
  assign start_accepted = start && start_ready;
  assign start_refused  = start && !start_ready;

  // Window decisions on the pin cycle
  assign ref_first        = ref_waiting && ref_valid;
  assign ref_take         = (ref_waiting || ref_open) && ref_valid;
  assign fb_take          = (fb_open || (ref_first && delay == 12'd0)) && fb_valid;
  assign capture_complete = ref_done && fb_done;

  // Pin registers
  // Each keeps the last valid sample, so the reference one still holds x(-1) in the cycle
  // in which the window's first sample arrives.
  always_ff @(posedge clk) begin
    if (ref_valid) begin
      ref_hold <= ref_data;
    end
    if (fb_valid) begin
      fb_hold <= fb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_seen <= 1'b0;
    end else if (ref_valid) begin
      ref_seen <= 1'b1;
    end
  end

  // Capture control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_bank <= 1'b0;
      next_bank    <= 1'b0;
      delay        <= 12'd0;
      ref_waiting  <= 1'b0;
      ref_open     <= 1'b0;
      ref_done     <= 1'b0;
      ref_count    <= 8'd0;
      delay_count  <= 12'd0;
      fb_open      <= 1'b0;
      fb_done      <= 1'b0;
      fb_count     <= 8'd0;
    end else begin
      if (start_accepted) begin
        capture_busy <= 1'b1;
        capture_bank <= next_bank;
        next_bank    <= !next_bank;
        delay        <= cfg_delay;
        ref_waiting  <= 1'b1;
      end

      // The feedback window may open in the cycle that is D cycles after the first reference
      // sample. fb_take covers D = 0 in that cycle itself, so delay_count starts at D - 1.
      if (ref_first) begin
        ref_waiting <= 1'b0;
        ref_open    <= 1'b1;
        if (delay[11:1] == 11'd0) begin
          fb_open <= 1'b1;
        end else begin
          delay_count <= delay - 12'd1;
        end
      end

      if (ref_take) begin
        ref_count <= ref_count + 8'd1;
        if (ref_count == 8'd255) begin
          ref_open <= 1'b0;
          ref_done <= 1'b1;
        end
      end

      if (delay_count != 12'd0) begin
        delay_count <= delay_count - 12'd1;
        if (delay_count == 12'd1) begin
          fb_open <= 1'b1;
        end
      end

      if (fb_take) begin
        fb_count <= fb_count + 8'd1;
        if (fb_count == 8'd255) begin
          fb_open <= 1'b0;
          fb_done <= 1'b1;
        end
      end

      if (capture_complete) begin
        capture_busy <= 1'b0;
        ref_done     <= 1'b0;
        fb_done      <= 1'b0;
      end
    end
  end

  // SRAM writes, one cycle behind the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_wr_en <= 1'b0;
      fb_wr_en  <= 1'b0;
    end else begin
      ref_wr_en <= ref_take;
      fb_wr_en  <= fb_take;
    end
  end

  always_ff @(posedge clk) begin
    ref_wr_addr <= ref_count;
    fb_wr_addr  <= fb_count;
  end

  assign ref_wr_bank = capture_bank;
  assign ref_wr_data = ref_hold;
  assign fb_wr_bank  = capture_bank;
  assign fb_wr_data  = fb_hold;

  // Bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free   <= 2'b11;
      bank_full   <= 2'b00;
      engine_bank <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (start_accepted && next_bank == 1'(bank)) begin
          bank_free[bank] <= 1'b0;
        end
        if (block_release && engine_bank == 1'(bank)) begin
          bank_free[bank] <= 1'b1;
        end
        if (capture_complete && capture_bank == 1'(bank)) begin
          bank_full[bank] <= 1'b1;
        end
        if (block_take && engine_bank == 1'(bank)) begin
          bank_full[bank] <= 1'b0;
        end
      end
      if (block_release) begin
        engine_bank <= !engine_bank;
      end
    end
  end

  // Settings and x(-1) of each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_m[0]      <= 4'd8;
      bank_m[1]      <= 4'd8;
      bank_keep_p[0] <= 1'b0;
      bank_keep_p[1] <= 1'b0;
    end else if (start_accepted) begin
      bank_m[next_bank]      <= cfg_forget;
      bank_keep_p[next_bank] <= cfg_keep_p;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_first) begin
      x_prev[capture_bank] <= ref_seen ? ref_hold : 256'd0;
    end
  end

  // Handover
  // The engine's bank moves on at release, not at take, so that block_bank, the settings and
  // x(-1) stay on the block being processed until its last separation read.
  assign block_ready  = bank_full[engine_bank];
  assign block_bank   = engine_bank;
  assign block_m      = bank_m[engine_bank];
  assign block_keep_p = bank_keep_p[engine_bank];
  assign block_x_prev = x_prev[engine_bank];

endmodule
