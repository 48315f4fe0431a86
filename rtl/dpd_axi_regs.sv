// AXI4-Lite register bank on cfg_clk. We hold one write and one read at a time. A write is
// carried out in the cycle after both its address and its data are held, and a read is answered
// in the cycle after its address is taken. START and CLEAR leave as pulses one cfg_clk cycle
// long, and status and weights are read straight from the clk side, because the two clocks are
// related and timed together.
module dpd_axi_regs #(
  parameter int LANES = 4
) (
  input  logic          cfg_clk,
  input  logic          rst_n,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [7:0]    s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  input  logic [31:0]   status,
  input  logic [1023:0] weights,

  output logic          start_pulse,
  output logic          clear_pulse,
  output logic          keep_p,
  output logic [11:0]   delay,
  output logic [3:0]    forget
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] INFO    = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] DELAY   = 6'h02;
  localparam logic [5:0] FORGET  = 6'h03;
  localparam logic [5:0] COMMAND = 6'h04;
  localparam logic [5:0] STATUS  = 6'h05;

  // Handshake outputs
  // Each register clears only at the edge after the bank's reset asserts, so the reset also masks
  // the port. Otherwise a transfer could complete at the edge at which the bank resets, and its
  // response would be lost.
  logic write_address_ready;
  logic write_data_ready;
  logic write_response_valid;
  logic read_address_ready;
  logic read_data_valid;

  assign s_axi_awready = write_address_ready && rst_n;
  assign s_axi_wready  = write_data_ready && rst_n;
  assign s_axi_bvalid  = write_response_valid && rst_n;
  assign s_axi_arready = read_address_ready && rst_n;
  assign s_axi_rvalid  = read_data_valid && rst_n;

  // Write channel
  logic        write_address_held;
  logic [5:0]  write_word;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        write_address_take;
  logic        write_data_take;
  logic        write_fire;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        bvalid_next;

  assign write_address_take = s_axi_awvalid && s_axi_awready;
  assign write_data_take    = s_axi_wvalid && s_axi_wready;
  assign write_fire         = write_address_held && write_data_held;

  always_comb begin
    write_address_held_next = (write_address_held || write_address_take) && !write_fire;
    write_data_held_next    = (write_data_held || write_data_take) && !write_fire;
    bvalid_next             = write_fire || (s_axi_bvalid && !s_axi_bready);
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      write_address_held   <= 1'b0;
      write_data_held      <= 1'b0;
      write_address_ready  <= 1'b0;
      write_data_ready     <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      write_address_held   <= write_address_held_next;
      write_data_held      <= write_data_held_next;
      write_address_ready  <= !write_address_held_next && !bvalid_next;
      write_data_ready     <= !write_data_held_next && !bvalid_next;
      write_response_valid <= bvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_address_take) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (write_data_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write decode
  // FORGET and DELAY are judged on the value that the strobed bytes would leave
  logic [31:0] strobe_mask;
  logic [31:0] delay_merged;
  logic [31:0] forget_merged;
  logic        start_request;
  logic        clear_request;
  logic        write_error;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      strobe_mask[8*byte_index +: 8] = {8{write_strobe[byte_index]}};
    end
  end

  assign delay_merged   = ({20'd0, delay} & ~strobe_mask) | (write_data & strobe_mask);
  assign forget_merged  = ({28'd0, forget} & ~strobe_mask) | (write_data & strobe_mask);
  assign start_request  = write_strobe[0] && write_data[0];
  assign clear_request  = write_strobe[0] && write_data[1];

  always_comb begin
    case (write_word)
      CONTROL: write_error = 1'b0;
      DELAY:   write_error = delay_merged[31:12] != 20'd0;
      FORGET:  write_error = forget_merged[31:4] != 28'd0
                             || forget_merged[3:0] < 4'd6
                             || forget_merged[3:0] > 4'd12;
      COMMAND: write_error = start_request && status[0];
      default: write_error = 1'b1;
    endcase
  end

  // Writable registers
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      keep_p      <= 1'b0;
      delay       <= 12'd0;
      forget      <= 4'd8;
      start_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      start_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      if (write_fire) begin
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end
      if (write_fire && !write_error) begin
        if (write_word == CONTROL && write_strobe[0]) begin
          keep_p <= write_data[0];
        end
        if (write_word == DELAY) begin
          delay <= delay_merged[11:0];
        end
        if (write_word == FORGET) begin
          forget <= forget_merged[3:0];
        end
        if (write_word == COMMAND) begin
          start_pulse <= start_request;
          clear_pulse <= clear_request;
        end
      end
    end
  end

  // Read channel
  logic       read_pending;
  logic [5:0] read_word;
  logic       read_pending_next;
  logic       rvalid_next;

  always_comb begin
    read_pending_next = s_axi_arvalid && s_axi_arready;
    rvalid_next       = read_pending || (s_axi_rvalid && !s_axi_rready);
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      read_address_ready <= 1'b0;
      read_data_valid    <= 1'b0;
    end else begin
      read_pending       <= read_pending_next;
      read_address_ready <= !read_pending_next && !rvalid_next;
      read_data_valid    <= rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_pending_next) begin
      read_word <= s_axi_araddr[7:2];
    end
  end

  // Weight readback
  // Reading WEIGHT_I(j) copies the Q part of weight j into q_hold in the same cycle. A
  // WEIGHT_Q(j) read returns the copy only if the last weight read was WEIGHT_I(j). The core
  // clears its weights one clk edge late, so both parts read as zero while STATUS shows
  // CORE_RESET.
  logic        weight_read;
  logic        weight_q_read;
  logic [3:0]  weight_index;
  logic [31:0] weight_i;
  logic [31:0] weight_q;
  logic        q_hold_valid;
  logic [3:0]  q_hold_index;
  logic [31:0] q_hold;
  logic        q_hold_hit;

  assign weight_read   = read_pending && read_word[5];
  assign weight_q_read = read_word[0];
  assign weight_index  = read_word[4:1];
  assign weight_i      = status[0] ? 32'd0 : weights[64*weight_index +: 32];
  assign weight_q      = status[0] ? 32'd0 : weights[64*weight_index+32 +: 32];
  assign q_hold_hit    = q_hold_valid && q_hold_index == weight_index;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      q_hold_valid <= 1'b0;
      q_hold_index <= 4'd0;
      q_hold       <= 32'd0;
    end else if (weight_read) begin
      q_hold_valid <= !weight_q_read;
      q_hold_index <= weight_index;
      q_hold       <= weight_q;
    end
  end

  // Read data
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word[5]) begin
      if (!weight_q_read) begin
        read_value = weight_i;
      end else if (q_hold_hit) begin
        read_value = q_hold;
      end else begin
        read_value = weight_q;
      end
    end else begin
      case (read_word)
        INFO:    read_value = 32'(LANES);
        CONTROL: read_value = {31'd0, keep_p};
        DELAY:   read_value = {20'd0, delay};
        FORGET:  read_value = {28'd0, forget};
        COMMAND: read_value = 32'd0;
        STATUS:  read_value = status;
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
    end else if (read_pending) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
