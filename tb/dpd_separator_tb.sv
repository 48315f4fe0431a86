// Self-checking top-level testbench of dpd_separator

module dpd_separator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpd_reference_pkg::*;

  localparam longint INF = 64'sd1 <<< 60;
  localparam int MAXB = 32;
  localparam int HISTORY = 8192;

  localparam logic [7:0] A_INFO = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h04;
  localparam logic [7:0] A_DELAY = 8'h08;
  localparam logic [7:0] A_FORGET = 8'h0C;
  localparam logic [7:0] A_COMMAND = 8'h10;
  localparam logic [7:0] A_STATUS = 8'h14;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // random streams
  localparam int R_MAIN = 0;
  localparam int R_STREAM = 1;
  localparam int R_READY = 2;
  localparam int R_PLAN = 3;

  // capture states
  localparam int CAP_IDLE = 0;
  localparam int CAP_WRITTEN = 1;
  localparam int CAP_ARMED = 2;
  localparam int CAP_OPEN = 3;

  // ports
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic ref_valid = 0;
  logic [255:0] ref_data = '0;
  logic fb_valid = 0;
  logic [31:0] fb_data = '0;
  logic sep_valid;
  logic sep_ready = 0;
  logic [255:0] sep_data;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dpd_separator dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .sep_valid(sep_valid),
    .sep_ready(sep_ready),
    .sep_data(sep_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, with cfg_clk rising on every second rising edge of clk
  real period_ns = 0.0;
  longint cyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: the clk period is missing (+period_ns)");
      $display("BENCH FAIL");
      $finish;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      cfg_clk = ~cfg_clk;
      cyc++;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // random numbers (xorshift, one state per stimulus source)
  longint unsigned rng_state[4] = '{64'h1, 64'h2, 64'h3, 64'h4};

  function automatic longint unsigned next_random(input int which);
    longint unsigned x;
    x = rng_state[which];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[which] = x;
    return x;
  endfunction

  function automatic int pick(input int which, input int n);
    if (n <= 1)
      return 0;
    return int'(next_random(which) % longint'(n));
  endfunction

  function automatic int pick_range(input int which, input int lo, input int hi);
    return lo + pick(which, hi - lo + 1);
  endfunction

  // errors and the verdict
  int errors = 0;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR at clk cycle %0d: %s", cyc, msg);
    if (errors >= 5)
      finish_run();
  endfunction

  function automatic longint lmax(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint lmin(input longint a, input longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint ladd(input longint a, input longint b);
    return (a >= INF) ? INF : a + b;
  endfunction

  function automatic longint s16(input logic [15:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint s32(input logic [31:0] v);
    return longint'($signed(v));
  endfunction

  // loop bounds held in variables, so that the simulator keeps the loops rolled
  int n8 = 8;
  int n16 = 16;
  int n256 = 256;
  int nmax_blocks = MAXB;
  int nhist = HISTORY;

  // block records
  int nblk = 0;
  int blk_epoch[MAXB];
  bit blk_alive[MAXB];
  int blk_m[MAXB];
  int blk_d[MAXB];
  bit blk_keep[MAXB];
  longint blk_acc_lo[MAXB];
  longint blk_acc_hi[MAXB];
  longint blk_t0[MAXB];
  longint blk_cap[MAXB];
  longint blk_first[MAXB];
  longint blk_port[MAXB][256];
  int blk_words[MAXB];
  bit blk_ready_high[MAXB];
  bit blk_modeled[MAXB];
  bit blk_restart[MAXB];
  bit blk_spread[MAXB];
  bit blk_grown[MAXB];
  int blk_end_exponent[MAXB];
  bit blk_damaged[MAXB];
  longint blk_last_shown[MAXB];
  bit blk_last_direct[MAXB];
  bit blk_edge_polled[MAXB];
  bit blk_capture_polled[MAXB];
  int blk_sp_low[MAXB];
  int blk_t_low[MAXB];
  int blk_t_high[MAXB];
  int blk_overflow_updates[MAXB];
  int blk_overflow_terms[MAXB];
  logic [3:0] blk_flag[MAXB][256];
  longint blk_wi[MAXB][256][16];
  longint blk_wq[MAXB][256][16];
  logic [255:0] blk_x[MAXB][256];
  logic [31:0] blk_y[MAXB][256];
  logic [255:0] blk_xm1[MAXB];
  logic [255:0] blk_out[MAXB][256];

  dpd_reference model = new();

  // resets seen at the pins, as clk edge numbers
  longint core_fall[$];
  longint core_rise[$];
  longint cfgr_fall[$];
  longint cfgr_rise[$];

  // command history for the sticky flags
  longint clear_t[$];
  bit clear_with_refusal[$];
  longint refused_t[$];

  // register bank as software sees it
  logic [31:0] reg_value[3] = '{32'd0, 32'd0, 32'd8};
  logic [31:0] reg_old[3] = '{32'd0, 32'd0, 32'd8};
  longint reg_change_t[3] = '{-64'sd100, -64'sd100, -64'sd100};

  logic [31:0] data_unused;
  longint t_unused;

  int words_checked = 0;
  int status_checked = 0;
  int status_in_reset = 0;
  int status_skipped = 0;
  int edges_checked = 0;

  // STATUS reads, each with the clk edge whose state it shows
  longint status_t[$];
  logic [31:0] status_v[$];
  int weights_checked = 0;
  int registers_checked = 0;

  int lanes = 0;
  int upd = 0;
  int sep_gap = 0;
  int sep_gap_min = 1 << 30;
  int sep_gap_max = 0;

  function automatic int epoch_now();
    return core_fall.size() - 1;
  endfunction

  function automatic int epoch_at(input longint t);
    int e;
    e = 0;
    for (int k = 0; k < core_fall.size(); k++)
      if (core_fall[k] <= t)
        e = k;
    return e;
  endfunction

  function automatic void init_blocks();
    for (int b = 0; b < nmax_blocks; b++) begin
      blk_epoch[b] = -1;
      blk_alive[b] = 0;
      blk_m[b] = 0;
      blk_d[b] = 0;
      blk_keep[b] = 0;
      blk_acc_lo[b] = INF;
      blk_acc_hi[b] = INF;
      blk_t0[b] = INF;
      blk_cap[b] = INF;
      blk_first[b] = INF;
      blk_words[b] = 0;
      blk_ready_high[b] = 0;
      blk_modeled[b] = 0;
      blk_restart[b] = 0;
      blk_spread[b] = 0;
      blk_grown[b] = 0;
      blk_end_exponent[b] = 0;
      blk_damaged[b] = 0;
      blk_last_shown[b] = INF;
      blk_last_direct[b] = 0;
      blk_edge_polled[b] = 0;
      blk_capture_polled[b] = 0;
      blk_sp_low[b] = 0;
      blk_t_low[b] = 0;
      blk_t_high[b] = 0;
      blk_overflow_updates[b] = 0;
      blk_overflow_terms[b] = 0;
      blk_xm1[b] = '0;
      for (int n = 0; n < n256; n++) begin
        blk_port[b][n] = INF;
        blk_flag[b][n] = '0;
        blk_x[b][n] = '0;
        blk_y[b][n] = '0;
        blk_out[b][n] = '0;
        for (int j = 0; j < n16; j++) begin
          blk_wi[b][n][j] = 0;
          blk_wq[b][n][j] = 0;
        end
      end
    end
  endfunction

  // timing windows derived at the ports
  function automatic int prev_block(input int b);
    for (int k = b - 1; k >= 0; k--)
      if (blk_epoch[k] == blk_epoch[b])
        return k;
    return -1;
  endfunction

  function automatic longint issue_lo(input int b);
    return (b < 0) ? 0 : blk_port[b][251];
  endfunction

  function automatic longint issue_hi(input int b);
    return (b < 0) ? 0 : blk_port[b][255];
  endfunction

  function automatic longint ustart_lo(input int b);
    longint lo;
    lo = lmax(blk_cap[b], issue_lo(prev_block(b)));
    if (blk_first[b] < INF)
      lo = lmax(lo, blk_first[b] - 64 - 256 * upd);
    return lo;
  endfunction

  function automatic longint ustart_hi(input int b);
    longint hi;
    hi = ladd(lmax(blk_cap[b], issue_hi(prev_block(b))), 64);
    if (blk_first[b] < INF)
      hi = lmin(hi, blk_first[b] - 256 * upd);
    return hi;
  endfunction

  // Each change of a register field is known only to lie within a window of clk
  // edges, from what the ports have shown. A read may return any value that
  // some order of the changes inside its own window allows.
  typedef struct {
    longint lo;
    longint hi;
    int v;
  } change_t;

  change_t changes[$];

  function automatic void change_add(input longint lo, input longint hi, input int v);
    change_t w;
    if (lo >= INF)
      return;
    w.lo = lo;
    w.hi = hi;
    w.v = v;
    changes.push_back(w);
  endfunction

  // events of one chain happen in order
  function automatic void change_chain(input int from);
    for (int k = from + 1; k < changes.size(); k++)
      if (changes[k].lo < changes[k - 1].lo)
        changes[k].lo = changes[k - 1].lo;
    for (int k = changes.size() - 2; k >= from; k--)
      if (changes[k].hi > changes[k + 1].hi)
        changes[k].hi = changes[k + 1].hi;
  endfunction

  function automatic void change_values(input int v0, input longint a, input longint b, ref int vals[$]);
    longint last_lo;
    bit any;
    vals.delete();
    last_lo = -INF;
    any = 0;
    foreach (changes[k])
      if (changes[k].hi < a) begin
        any = 1;
        if (changes[k].lo > last_lo)
          last_lo = changes[k].lo;
      end
    if (!any)
      vals.push_back(v0);
    foreach (changes[k]) begin
      if (changes[k].hi < a) begin
        if (changes[k].hi >= last_lo)
          vals.push_back(changes[k].v);
      end else if (changes[k].lo <= b) begin
        vals.push_back(changes[k].v);
      end
    end
  endfunction

  function automatic bit change_allows(input int v0, input longint a, input longint b, input int val);
    int vals[$];
    change_values(v0, a, b, vals);
    foreach (vals[k])
      if (vals[k] == val)
        return 1;
    return 0;
  endfunction

  function automatic string change_text(input int v0, input longint a, input longint b);
    int vals[$];
    string s;
    change_values(v0, a, b, vals);
    s = "";
    foreach (vals[k])
      s = {s, $sformatf(" %0d", vals[k])};
    return s;
  endfunction

  // STATUS
  function automatic void status_field(input string name, input int v0, input longint a, input longint b,
                                       input int seen);
    if (!change_allows(v0, a, b, seen))
      fail($sformatf("STATUS.%s read %0d between cycles %0d and %0d, expected one of%s",
                     name, seen, a, b, change_text(v0, a, b)));
  endfunction

  function automatic void sticky_clears(input int e, input bit for_refused);
    for (int k = 0; k < clear_t.size(); k++)
      if (epoch_at(clear_t[k]) == e && !(for_refused && clear_with_refusal[k]))
        change_add(clear_t[k], clear_t[k] + 24, 0);
  endfunction

  function automatic void check_status(input longint a, input longint b, input logic [31:0] val);
    int e;
    int count;
    longint lo;
    longint hi;
    e = epoch_at(b);
    if (a < core_rise[e] + 8) begin
      if (a >= core_fall[e] + 8 && b <= core_rise[e]) begin
        status_in_reset++;
        if (val[0] !== 1'b1 || val[2:1] !== 2'b00 || val[3] !== 1'b1 || val[5:4] !== 2'b00 || val[31:6] !== '0)
          fail($sformatf("STATUS read %h while the core is in reset", val));
      end else begin
        status_skipped++;
      end
      return;
    end
    status_checked++;
    if (val[7:6] !== 2'b00 || val[15:14] !== 2'b00)
      fail($sformatf("STATUS reserved bits set: %h", val));
    if (val[0] !== 1'b0)
      fail($sformatf("STATUS.CORE_RESET set out of reset: %h", val));

    changes.delete();
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e) begin
        change_add(blk_acc_lo[k], blk_acc_hi[k], 1);
        change_add(blk_cap[k], ladd(blk_cap[k], 6), 0);
      end
    change_chain(0);
    status_field("CAPTURE_BUSY", 0, a, b, val[1]);

    changes.delete();
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e) begin
        change_add(ustart_lo(k), ustart_hi(k), 1);
        change_add(issue_lo(k), ladd(issue_hi(k), 4), 0);
      end
    change_chain(0);
    status_field("ENGINE_BUSY", 0, a, b, val[2]);

    changes.delete();
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e) begin
        change_add(ustart_lo(k), ustart_hi(k), 0);
        change_add(ladd(ustart_lo(k), 256 * upd), ladd(ustart_hi(k), 256 * upd), 1);
      end
    change_chain(0);
    status_field("WEIGHTS_STABLE", 1, a, b, val[3]);
    status_field("P_VALID", 0, a, b, val[4]);

    changes.delete();
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e) begin
        change_add(blk_acc_lo[k], blk_acc_hi[k], 0);
        lo = lmax(blk_cap[k], issue_lo(prev_block(k)));
        hi = ladd(lmax(blk_cap[k], issue_hi(prev_block(k))), 6);
        change_add(lo, hi, 1);
      end
    change_chain(0);
    status_field("START_READY", 1, a, b, val[5]);

    changes.delete();
    foreach (refused_t[k])
      if (epoch_at(refused_t[k]) == e)
        change_add(refused_t[k], refused_t[k] + 24, 1);
    sticky_clears(e, 1);
    status_field("START_REFUSED", 0, a, b, val[8]);

    for (int f = 0; f < 4; f++) begin
      changes.delete();
      for (int k = 0; k < nblk; k++)
        if (blk_epoch[k] == e && blk_modeled[k])
          for (int u = 0; u < n256; u++)
            if (blk_flag[k][u][f])
              change_add(ladd(ustart_lo(k), upd * u), ladd(ustart_hi(k), upd * (u + 1)), 1);
      sticky_clears(e, 0);
      case (f)
        0: status_field("EXPONENT_SATURATED", 0, a, b, val[9]);
        1: status_field("DENOMINATOR_CLAMPED", 0, a, b, val[10]);
        2: status_field("MATRIX_SATURATED", 0, a, b, val[11]);
        default: status_field("WEIGHT_SATURATED", 0, a, b, val[12]);
      endcase
    end

    changes.delete();
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e && blk_modeled[k] && blk_restart[k])
        change_add(ustart_lo(k), ustart_hi(k), 1);
    sticky_clears(e, 0);
    status_field("P_RESTARTED", 0, a, b, val[13]);

    changes.delete();
    count = 0;
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e) begin
        count++;
        change_add(issue_lo(k), ladd(issue_hi(k), 4), count % 256);
      end
    change_chain(0);
    status_field("BLOCKS_DONE", 0, a, b, val[23:16]);

    changes.delete();
    count = 0;
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e) begin
        count++;
        change_add(blk_acc_lo[k], blk_acc_hi[k], count % 256);
      end
    change_chain(0);
    status_field("STARTS_ACCEPTED", 0, a, b, val[31:24]);
  endfunction

  // Exact STATUS edges, judged once the run is over. A read shows the core's state after
  // the clk edge that follows its address handshake. With an empty output buffer the last
  // word shows on sep_data one cycle after its hand-over, which is when ENGINE_BUSY falls,
  // and BLOCKS_DONE has counted the block 9 + 16/L cycles before that.
  function automatic bit status_sample_near(input longint lo, input longint hi);
    foreach (status_t[k])
      if (status_t[k] >= lo && status_t[k] <= hi)
        return 1;
    return 0;
  endfunction

  function automatic int block_order(input int b);
    int count;
    count = 0;
    for (int k = 0; k <= b; k++)
      if (blk_epoch[k] == blk_epoch[b])
        count++;
    return count;
  endfunction

  function automatic bit later_block_waiting(input int b, input longint t);
    for (int k = b + 1; k < nblk; k++)
      if (blk_epoch[k] == blk_epoch[b] && blk_cap[k] <= t)
        return 1;
    return 0;
  endfunction

  function automatic bit later_start_taken(input int b, input longint t);
    for (int k = b + 1; k < nblk; k++)
      if (blk_epoch[k] == blk_epoch[b] && blk_acc_lo[k] + 3 <= t)
        return 1;
    return 0;
  endfunction

  function automatic void check_status_edges();
    longint ts;
    longint last;
    logic [31:0] v;
    int done;
    for (int b = 0; b < nblk; b++) begin
      if (blk_capture_polled[b] && !(status_sample_near(blk_cap[b] - 6, blk_cap[b])
                                     && status_sample_near(blk_cap[b] + 1, blk_cap[b] + 8)))
        fail($sformatf("block %0d: no STATUS read fell on both sides of the capture's end at %0d", b, blk_cap[b]));
      if (blk_edge_polled[b] && !blk_last_direct[b])
        fail($sformatf("block %0d: its last word waited in the output buffer, so its hand-over is unknown", b));
      else if (blk_edge_polled[b]
               && !(status_sample_near(blk_last_shown[b] - 8, blk_last_shown[b] - 1)
                    && status_sample_near(blk_last_shown[b], blk_last_shown[b] + 7)))
        fail($sformatf("block %0d: no STATUS read fell on both sides of the last word at %0d", b, blk_last_shown[b]));
    end
    foreach (status_t[n]) begin
      ts = status_t[n];
      v = status_v[n];
      for (int b = 0; b < nblk; b++) begin
        if (blk_epoch[b] != epoch_at(ts) || ts < core_rise[blk_epoch[b]] + 8)
          continue;

        // the capture's end, one edge after its 256th feedback sample
        if (blk_cap[b] < INF && ts > blk_acc_hi[b] && ts <= blk_cap[b]) begin
          edges_checked++;
          if (v[1] !== 1'b1)
            fail($sformatf("STATUS at edge %0d: CAPTURE_BUSY low before block %0d's capture ended at %0d", ts, b, blk_cap[b]));
        end
        if (blk_cap[b] < INF && ts > blk_cap[b] && ts <= blk_cap[b] + 16 && !later_start_taken(b, ts)) begin
          edges_checked++;
          if (v[1] !== 1'b0)
            fail($sformatf("STATUS at edge %0d: CAPTURE_BUSY still high after block %0d's capture ended at %0d", ts, b, blk_cap[b]));
        end

        // START_READY rises with it when the other bank was released before
        if (blk_cap[b] < INF && ts > blk_acc_hi[b] && ts <= blk_cap[b] + 16 && !later_start_taken(b, ts)
            && (prev_block(b) < 0 || blk_last_shown[prev_block(b)] < blk_cap[b])) begin
          edges_checked++;
          if (v[5] !== (ts > blk_cap[b]))
            fail($sformatf("STATUS at edge %0d: START_READY %0d around block %0d's capture end at %0d", ts, v[5], b, blk_cap[b]));
        end

        // the last word's hand-over
        if (!blk_last_direct[b])
          continue;
        last = blk_last_shown[b];
        if (ts >= last - 24 && ts < last) begin
          edges_checked++;
          if (v[2] !== 1'b1)
            fail($sformatf("STATUS at edge %0d: ENGINE_BUSY low before block %0d's last word first shown at %0d", ts, b, last));
        end
        if (ts >= last && ts <= last + 8 && !later_block_waiting(b, ts)) begin
          edges_checked++;
          if (v[2] !== 1'b0)
            fail($sformatf("STATUS at edge %0d: ENGINE_BUSY still high after block %0d's last word first shown at %0d", ts, b, last));
        end
        if (ts >= last - 40 && ts <= last + 8) begin
          edges_checked++;
          done = block_order(b) - ((ts >= last - 9 - sep_gap) ? 0 : 1);
          if (int'(v[23:16]) != done % 256)
            fail($sformatf("STATUS at edge %0d: BLOCKS_DONE %0d, expected %0d with block %0d's last word first shown at %0d",
                           ts, v[23:16], done % 256, b, last));
        end
      end
    end
  endfunction

  // weight versions, numbered block * 512 + update, and -1 for zero
  function automatic longint weight_part(input int version, input int j, input bit q);
    if (version < 0)
      return 0;
    return q ? blk_wq[version / 512][version % 512][j] : blk_wi[version / 512][version % 512][j];
  endfunction

  function automatic void weight_versions(input longint a, input longint b, ref int vals[$]);
    int e;
    e = epoch_at(b);
    changes.delete();
    for (int k = 0; k < nblk; k++)
      if (blk_epoch[k] == e && blk_modeled[k] && ustart_lo(k) < INF)
        for (int u = 0; u < n256; u++)
          change_add(ustart_lo(k) + upd * u, ladd(ustart_hi(k), upd * (u + 1)), k * 512 + u);
    change_chain(0);
    change_values(-1, a, b, vals);
  endfunction

  bit held_valid = 0;
  int held_j = 0;
  int held_versions[$];

  function automatic void check_weight(input int j, input bit q, input longint a, input longint b,
                                       input logic [31:0] val);
    int vals[$];
    int e;
    bit found;
    found = 0;
    weights_checked++;
    if (q && held_valid && held_j == j) begin
      foreach (held_versions[k])
        if (weight_part(held_versions[k], j, 1) == s32(val))
          found = 1;
      if (!found)
        fail($sformatf("WEIGHT_Q(%0d) read %h does not pair with the WEIGHT_I read before it", j, val));
      held_valid = 0;
      return;
    end
    e = epoch_at(b);
    if (a < core_rise[e] + 8) begin
      if (a >= core_fall[e] + 8 && b <= core_rise[e] && val !== 32'd0)
        fail($sformatf("weight %0d read %h during a core reset", j, val));
      held_valid = 0;
      return;
    end
    weight_versions(a, b, vals);
    if (!q) begin
      held_versions.delete();
      foreach (vals[k])
        if (weight_part(vals[k], j, 0) == s32(val)) begin
          found = 1;
          held_versions.push_back(vals[k]);
        end
      held_valid = 1;
      held_j = j;
    end else begin
      foreach (vals[k])
        if (weight_part(vals[k], j, 1) == s32(val))
          found = 1;
      held_valid = 0;
    end
    if (!found)
      fail($sformatf("WEIGHT_%s(%0d) read %h between cycles %0d and %0d, not a value the weight had then (%0d candidates, first %h)",
                     q ? "Q" : "I", j, val, a, b, vals.size(), 32'(weight_part(vals[0], j, q))));
  endfunction

  // stimulus settings
  bit ref_hold = 1;
  longint ref_inject_t = -1;
  int gap_mode = 0;
  int gap_percent = 100;
  int gap_period = 1;
  int gap_mask = 1;
  int amp_before = 16384;
  int amp_after = 16384;
  int step_at = 256;
  int zero_from = 256;
  int zero_to = 256;
  bit [7:0] silent = '0;
  int late_chain = -1;
  int late_from = 0;
  bit correlated = 0;
  int chain_scale[8] = '{256, 256, 256, 256, 256, 256, 256, 256};
  longint gain_i[16];
  longint gain_q[16];
  int noise = 4;
  bit disc = 0;

  // stream state
  bit hist_v[HISTORY];
  logic [31:0] hist_y[HISTORY];
  logic [255:0] last_ref = '0;
  longint last_ref_t = -1;
  int cap_block = -1;
  int cap_state = CAP_IDLE;
  int ref_count = 0;
  int fb_count = 0;
  longint fb_open = 0;
  int fb_delay = 0;

  function automatic bit gap_open(input longint t);
    case (gap_mode)
      0: return 1;
      1: return pick(R_STREAM, 100) < gap_percent;
      default: return gap_mask[int'(t % longint'(gap_period))];
    endcase
  endfunction

  function automatic longint sample_value(input int amp);
    longint v;
    v = pick_range(R_STREAM, -amp, amp);
    if (v > 32767)
      v = 32767;
    if (v < -32767)
      v = -32767;
    return v;
  endfunction

  // samples of a planned block
  localparam int NO_STEP = -100000;
  int plan_block = -1;
  logic [255:0] plan_x[256];
  int plan_hit = -1;
  dpd_reference plan_copy;

  function automatic logic [255:0] make_reference(input int idx);
    logic [255:0] x;
    int amp;
    int a;
    longint xi;
    longint xq;
    x = '0;
    if (idx >= 0 && cap_block >= 0 && cap_block == plan_block)
      return plan_x[idx];
    if (idx >= zero_from && idx < zero_to)
      return x;
    amp = (idx >= step_at) ? amp_after : amp_before;
    for (int c = 0; c < n8; c++) begin
      a = amp * chain_scale[c] / 256;
      if (silent[c] || a == 0 || (c == late_chain && idx >= 0 && idx < late_from)) begin
        xi = 0;
        xq = 0;
      end else if (correlated && c == 1) begin
        xi = s16(x[15:0]) + sample_value(a / 16);
        xq = s16(x[31:16]) + sample_value(a / 16);
        xi = (xi > 32767) ? 32767 : (xi < -32767) ? -32767 : xi;
        xq = (xq > 32767) ? 32767 : (xq < -32767) ? -32767 : xq;
      end else begin
        do begin
          xi = sample_value(a);
          xq = sample_value(a);
        end while (disc && xi * xi + xq * xq > longint'(a) * a);
      end
      x[32 * c +: 16] = xi[15:0];
      x[32 * c + 16 +: 16] = xq[15:0];
    end
    return x;
  endfunction

  // the channel seen by the feedback receiver, gains in units of 2^-14
  function automatic logic [31:0] make_feedback(input logic [255:0] x, input logic [255:0] xp, input int idx);
    longint acc_i;
    longint acc_q;
    longint xi;
    longint xq;
    longint pi;
    longint pq;
    longint yi;
    longint yq;
    if (idx >= zero_from && idx < zero_to)
      return '0;
    acc_i = 0;
    acc_q = 0;
    for (int c = 0; c < n8; c++) begin
      xi = s16(x[32 * c +: 16]);
      xq = s16(x[32 * c + 16 +: 16]);
      pi = s16(xp[32 * c +: 16]);
      pq = s16(xp[32 * c + 16 +: 16]);
      acc_i += gain_i[2 * c] * xi - gain_q[2 * c] * xq + gain_i[2 * c + 1] * pi - gain_q[2 * c + 1] * pq;
      acc_q += gain_i[2 * c] * xq + gain_q[2 * c] * xi + gain_i[2 * c + 1] * pq + gain_q[2 * c + 1] * pi;
    end
    yi = sat(scale(acc_i, 14) + pick_range(R_STREAM, -noise, noise), 16);
    yq = sat(scale(acc_q, 14) + pick_range(R_STREAM, -noise, noise), 16);
    return {yq[15:0], yi[15:0]};
  endfunction

  function automatic logic [255:0] junk256();
    return {next_random(R_STREAM), next_random(R_STREAM), next_random(R_STREAM), next_random(R_STREAM)};
  endfunction

  // x(-1) of a window opening now
  function automatic logic [255:0] window_xm1();
    longint r;
    r = core_rise[epoch_now()];
    if (last_ref_t < 0 || last_ref_t <= r)
      return '0;
    if (last_ref_t <= r + 2)
      fail("stimulus: the sample before the window falls in the cycles right after a core reset");
    return last_ref;
  endfunction

  function automatic void regressor(input logic [255:0] x, input logic [255:0] xp,
                                    output longint ui[16], output longint uq[16]);
    for (int c = 0; c < n8; c++) begin
      ui[2 * c] = s16(x[32 * c +: 16]);
      uq[2 * c] = s16(x[32 * c + 16 +: 16]);
      ui[2 * c + 1] = s16(xp[32 * c +: 16]);
      uq[2 * c + 1] = s16(xp[32 * c + 16 +: 16]);
    end
  endfunction

  // A pi element whose only set bit below the half bit is bit 18, at a pi shift of 20 or more
  function automatic bit lone_sticky(input longint x, input int sp);
    if (sp < 20 || !x[18] || !x[sp - 1] || x[sp])
      return 0;
    for (int k = 0; k < sp - 1; k++)
      if (k != 18 && x[k])
        return 0;
    return 1;
  endfunction

  function automatic longint rne_shift(input longint x, input int m);
    longint q;
    longint r;
    q = x >>> m;
    r = x - (q <<< m);
    if (r > (64'sd1 <<< (m - 1)) || (r == (64'sd1 <<< (m - 1)) && q[0]))
      q++;
    return q;
  endfunction

  // Moves one part of chain c's current sample by up to 4096 LSB, looking for a pass A
  // whose pi rounding meets lone_sticky. Returns the step, or NO_STEP when none does.
  function automatic int plan_search(input longint op_i[16][16], input longint op_q[16][16],
                                     input longint a_i[16], input longint a_q[16],
                                     input longint base, input int c, input bit q, input int m);
    longint ci[16];
    longint cq[16];
    longint bi[16];
    longint bq[16];
    longint bmax;
    int sp;
    for (int i = 0; i < n16; i++) begin
      ci[i] = q ? -op_q[i][2 * c] : op_i[i][2 * c];
      cq[i] = q ? op_i[i][2 * c] : op_q[i][2 * c];
    end
    for (int d = -4096; d < 4096; d++) begin
      if (base + d > 32767 || base + d < -32767)
        continue;
      bmax = 0;
      for (int i = 0; i < n16; i++) begin
        bi[i] = a_i[i] + ci[i] * d;
        bq[i] = a_q[i] + cq[i] * d;
        bi[i] = bi[i] + rne_shift(bi[i], m);
        bq[i] = bq[i] + rne_shift(bq[i], m);
        bmax = lmax(bmax, lmax(magnitude(bi[i]), magnitude(bq[i])));
      end
      if (bmax == 0)
        continue;
      sp = msb(bmax) - 14;
      if (sp < 20)
        continue;
      for (int i = 0; i < n16; i++)
        if (lone_sticky(bi[i], sp) || lone_sticky(bq[i], sp))
          return d;
    end
    return NO_STEP;
  endfunction

  // Plans the samples of block b, which must start from delta I, on a copy of the
  // reference. The eight chains sum to zero in every sample, which leaves the common mode
  // of the current taps unexcited, so that its part of P grows to dominate the matrix. From
  // sample 48 on, every eighth sample drives the common mode at a high level, which gives
  // a pi shift above 19, and one of them is tuned so that its pi rounding meets lone_sticky.
  function automatic void plan_samples(input int b);
    longint ui[16];
    longint uq[16];
    longint mp_i[16][16];
    longint mp_q[16][16];
    longint op_i[16][16];
    longint op_q[16][16];
    longint a_i[16];
    longint a_q[16];
    logic [255:0] x;
    logic [255:0] xp;
    longint sum_i;
    longint sum_q;
    longint v;
    int d;
    plan_copy = new();
    void'(plan_copy.begin_block(0));
    xp = (last_ref_t < 0 || last_ref_t <= core_rise[epoch_now()]) ? '0 : last_ref;
    plan_hit = -1;
    for (int n = 0; n < n256; n++) begin
      x = '0;
      if (n >= 48 && n % 8 == 0 && plan_hit < 0) begin
        for (int c = 0; c < n8; c++) begin
          x[32 * c +: 16] = 16'(pick_range(R_MAIN, 16000, 32000));
          x[32 * c + 16 +: 16] = 16'(pick_range(R_MAIN, -2000, 2000));
        end
        regressor(x, xp, ui, uq);
        plan_copy.operands(mp_i, mp_q, op_i, op_q);
        plan_copy.pass_a(op_i, op_q, ui, uq, a_i, a_q);
        for (int k = 0; k < n16 && plan_hit < 0; k++) begin
          v = s16(x[32 * (k / 2) + 16 * (k % 2) +: 16]);
          d = plan_search(op_i, op_q, a_i, a_q, v, k / 2, k % 2, blk_m[b]);
          if (d != NO_STEP) begin
            v += d;
            x[32 * (k / 2) + 16 * (k % 2) +: 16] = v[15:0];
            plan_hit = n;
          end
        end
      end else begin
        sum_i = 0;
        sum_q = 0;
        for (int c = 0; c < n8 - 1; c++) begin
          x[32 * c +: 16] = 16'(pick_range(R_MAIN, -4000, 4000));
          x[32 * c + 16 +: 16] = 16'(pick_range(R_MAIN, -4000, 4000));
          sum_i += s16(x[32 * c +: 16]);
          sum_q += s16(x[32 * c + 16 +: 16]);
        end
        x[32 * 7 +: 16] = 16'(-sum_i);
        x[32 * 7 + 16 +: 16] = 16'(-sum_q);
      end
      plan_x[n] = x;
      regressor(x, xp, ui, uq);
      plan_copy.update(ui, uq, 0, 0, blk_m[b]);
      xp = x;
    end
    plan_block = b;
  endfunction

  function automatic bit same_matrix(input dpd_reference a, input dpd_reference b);
    if (a.exponent != b.exponent || a.shift != b.shift)
      return 0;
    for (int i = 0; i < n16; i++)
      for (int j = 0; j < n16; j++)
        if (a.mat_i[i][j] != b.mat_i[i][j] || a.mat_q[i][j] != b.mat_q[i][j])
          return 0;
    return 1;
  endfunction

  // Pass B terms of the last update in lane 1's rows whose Q part G 2^t lies in [2^34, 2^35)
  // in magnitude at t = 12. Such a term needs one bit more than the 35 that the write-back path
  // keeps, and bit 22 is then the only bit of G above bit 21 that differs from its sign.
  function automatic int overflow_terms(input dpd_reference r);
    longint g;
    longint term;
    int count;
    count = 0;
    if (r.last_t != 12 || lanes == 0)
      return 0;
    for (int i = 1; i < n16; i += lanes)
      for (int j = 0; j < n16; j++) begin
        if (j == i)
          continue;
        if (j > i)
          g = r.last_k_q[i] * r.last_pi_i[j] - r.last_k_i[i] * r.last_pi_q[j];
        else
          g = r.last_pi_q[i] * r.last_k_i[j] - r.last_pi_i[i] * r.last_k_q[j];
        term = g <<< 12;
        if ((term >= (ONE <<< 34) && term < (ONE <<< 35)) || (term >= -(ONE <<< 35) && term < -(ONE <<< 34)))
          count++;
      end
    return count;
  endfunction

  function automatic logic [255:0] full_scale_sample();
    logic [255:0] x;
    for (int k = 0; k < n16; k++)
      x[16 * k +: 16] = 16'(pick_range(R_PLAN, -32767, 32767));
    return x;
  endfunction

  function automatic logic [255:0] halve_sample(input logic [255:0] x, input int times);
    longint v;
    for (int k = 0; k < n16; k++) begin
      v = s16(x[16 * k +: 16]) >>> times;
      x[16 * k +: 16] = v[15:0];
    end
    return x;
  endfunction

  // Plans block b from delta I. Its first samples are zero, which grows P evenly, and full-scale
  // samples then leave the grown matrix indefinite within a few updates, after which most
  // denominators are clamped (Ed = 0) and t = E' - 6 + 2 sp. From the first clamp on we halve
  // candidate samples, which lowers sp, until overflow_terms finds a term, in two updates.
  localparam int OVERFLOW_PLANS = 2;
  int overflow_plan[$];

  task automatic plan_overflow(input int b, input int m, input int zeros);
    longint ui[16];
    longint uq[16];
    logic [255:0] x;
    logic [255:0] xp;
    logic [255:0] base;
    logic [255:0] candidate;
    dpd_reference trial;
    bit clamped;
    bit found;
    plan_copy = new model;
    void'(plan_copy.begin_block(1));
    overflow_plan.delete();
    xp = '0;
    clamped = 0;
    for (int n = 0; n < n256; n++) begin
      x = (n < zeros) ? '0 : full_scale_sample();
      found = 0;
      if (clamped && overflow_plan.size() < OVERFLOW_PLANS) begin
        for (int k = 0; k < 8 && !found; k++) begin
          base = (k == 0) ? x : full_scale_sample();
          for (int h = 0; h <= 12 && !found; h++) begin
            candidate = halve_sample(base, h);
            regressor(candidate, xp, ui, uq);
            trial = new plan_copy;
            trial.update(ui, uq, 0, 0, m);
            if (overflow_terms(trial) > 0) begin
              x = candidate;
              found = 1;
            end
          end
        end
      end
      if (found)
        overflow_plan.push_back(n);
      plan_x[n] = x;
      regressor(x, xp, ui, uq);
      plan_copy.update(ui, uq, 0, 0, m);
      if (plan_copy.flag_denominator)
        clamped = 1;
      xp = x;

      // Trial copies are freed only when simulation time advances (Verilator defers the
      // deletes), so each update's search gets a clk cycle of its own to bound the memory.
      @(negedge clk);
    end
    plan_block = b;
  endtask

  function automatic void run_model(input int b);
    longint ui[16];
    longint uq[16];
    logic [255:0] xp;
    bit kept;
    int terms;
    kept = model.begin_block(blk_keep[b]);
    blk_restart[b] = blk_keep[b] && !kept;
    blk_spread[b] = model.spread_at_start;
    blk_grown[b] = model.grown_at_start;
    blk_damaged[b] = model.damaged_at_start;
    xp = blk_xm1[b];
    for (int n = 0; n < n256; n++) begin
      regressor(blk_x[b][n], xp, ui, uq);
      model.update(ui, uq, s16(blk_y[b][n][15:0]), s16(blk_y[b][n][31:16]), blk_m[b]);
      blk_flag[b][n] = {model.flag_weight, model.flag_matrix, model.flag_denominator, model.flag_exponent};
      terms = overflow_terms(model);
      if (terms > 0) begin
        blk_overflow_updates[b]++;
        blk_overflow_terms[b] += terms;
      end
      for (int j = 0; j < n16; j++) begin
        blk_wi[b][n][j] = model.w_i[j];
        blk_wq[b][n][j] = model.w_q[j];
      end
      xp = blk_x[b][n];
    end
    model.end_block();
    blk_end_exponent[b] = model.grown_exponent;
    blk_sp_low[b] = model.sp_low;
    blk_t_low[b] = model.t_low;
    blk_t_high[b] = model.t_high;
    xp = blk_xm1[b];
    for (int n = 0; n < n256; n++) begin
      regressor(blk_x[b][n], xp, ui, uq);
      blk_out[b][n] = model.separate(ui, uq, s16(blk_y[b][n][15:0]), s16(blk_y[b][n][31:16]));
      xp = blk_x[b][n];
    end
    blk_modeled[b] = 1;
  endfunction

  // reference and feedback streams
  always @(negedge clk) begin : streams
    longint t;
    bit rv;
    bit fv;
    int idx;
    int h;
    logic [255:0] x;
    logic [31:0] y;
    logic [31:0] fd;
    t = cyc + 1;
    rv = (!ref_hold && gap_open(t)) || t == ref_inject_t;
    idx = -1;
    x = junk256();
    y = '0;
    if (rv) begin
      if (cap_state == CAP_ARMED) begin
        blk_t0[cap_block] = t;
        blk_xm1[cap_block] = window_xm1();
        fb_delay = blk_d[cap_block];
        fb_open = t + fb_delay;
        ref_count = 0;
        fb_count = 0;
        cap_state = CAP_OPEN;
      end
      if (cap_state == CAP_OPEN && ref_count < 256)
        idx = ref_count;
      x = make_reference(idx);
      y = make_feedback(x, (idx == 0) ? blk_xm1[cap_block] : last_ref, idx);
      if (idx >= 0) begin
        blk_x[cap_block][idx] = x;
        ref_count++;
      end
      last_ref = x;
      last_ref_t = t;
    end
    h = int'(t % HISTORY);
    hist_v[h] = rv;
    hist_y[h] = y;
    ref_valid = rv;
    ref_data = x;

    if (cap_state == CAP_WRITTEN || cap_state == CAP_ARMED || (cap_state == CAP_OPEN && t < fb_open)) begin
      fv = pick(R_STREAM, 2) == 1;
      fd = 32'(next_random(R_STREAM));
    end else begin
      h = int'((t - fb_delay + HISTORY) % HISTORY);
      fv = (t >= fb_delay) && hist_v[h];
      fd = fv ? hist_y[h] : 32'(next_random(R_STREAM));
      if (cap_state == CAP_OPEN && fv) begin
        blk_y[cap_block][fb_count] = fd;
        fb_count++;
        if (fb_count == 256) begin
          blk_cap[cap_block] = t;
          cap_state = CAP_IDLE;
          run_model(cap_block);
        end
      end
    end
    fb_valid = fv;
    fb_data = fd;
  end

  // separated output, sep_ready and the checks of every word
  int ready_mode = 0;
  int ready_percent = 100;
  longint ready_from = 0;

  // sep_valid and sep_ready of 32 cycles from trace_from, one row per core reset
  localparam int TRACE_ROWS = 16;
  longint trace_from = -1;
  int trace_row = 0;
  bit trace_valid[TRACE_ROWS][32];
  bit trace_ready[TRACE_ROWS][32];
  int out_block = 0;
  int out_word = 0;
  bit prev_valid = 0;
  bit prev_ready = 0;
  logic [255:0] prev_data = '0;

  function automatic string word_diff(input logic [255:0] seen, input logic [255:0] want);
    string s;
    s = "";
    for (int c = 0; c < n8; c++)
      if (seen[32 * c +: 32] !== want[32 * c +: 32])
        s = {s, $sformatf(" chain %0d I %0d Q %0d (expected %0d %0d)", c,
                          s16(seen[32 * c +: 16]), s16(seen[32 * c + 16 +: 16]),
                          s16(want[32 * c +: 16]), s16(want[32 * c + 16 +: 16]))};
    return s;
  endfunction

  function automatic void check_output(input longint t, input bit sv, input logic [255:0] sd, input bit rdy);
    int e;
    int b;
    longint earliest;
    longint latest;
    e = epoch_now();
    if (t <= core_fall[e])
      return;
    if (t <= core_rise[e] + 2) begin
      if (sv !== 1'b0)
        fail("sep_valid high during a core reset");
      return;
    end
    if (prev_valid && !prev_ready) begin
      if (sv !== 1'b1)
        fail("sep_valid fell before its word was taken");
      else if (sd !== prev_data)
        fail("sep_data changed while sep_ready was low");
    end
    b = out_block;
    if (sv !== 1'b1) begin
      if (sv !== 1'b0)
        fail("sep_valid unknown");
      if (b < nblk && blk_alive[b] && blk_modeled[b] && blk_words[b] == 0 && t > ustart_hi(b) + 256 * upd + 66)
        fail($sformatf("block %0d: no output word within 64 cycles of its last update", b));
      if (b < nblk && blk_alive[b] && blk_words[b] > 0 && blk_ready_high[b]
          && t > blk_port[b][blk_words[b] - 1] + sep_gap + 2)
        fail($sformatf("block %0d: word %0d late with sep_ready high", b, blk_words[b]));
      return;
    end
    if (b >= nblk || !blk_alive[b] || !blk_modeled[b]) begin
      fail("sep_valid high with no block due");
      return;
    end
    if (blk_words[b] == 0 && blk_first[b] == INF) begin
      earliest = ustart_lo(b) + 256 * upd;
      latest = ustart_hi(b) + 256 * upd + 64;
      if (t < earliest)
        fail($sformatf("block %0d: first word at cycle %0d, before its updates can have ended (%0d)", b, t, earliest));
      if (t > latest)
        fail($sformatf("block %0d: first word at cycle %0d, later than %0d", b, t, latest));
      blk_first[b] = t;
      blk_ready_high[b] = 1;
    end
    if (blk_words[b] == 255 && blk_last_shown[b] == INF) begin
      blk_last_shown[b] = t;
      blk_last_direct[b] = t > blk_port[b][254];
    end
    words_checked++;
    if (sd !== blk_out[b][blk_words[b]])
      fail($sformatf("block %0d word %0d:%s", b, blk_words[b], word_diff(sd, blk_out[b][blk_words[b]])));
    if (!rdy)
      blk_ready_high[b] = 0;
    if (rdy) begin
      blk_port[b][blk_words[b]] = t + 1;
      if (blk_words[b] > 0 && blk_ready_high[b]) begin
        int gap;
        gap = int'(t + 1 - blk_port[b][blk_words[b] - 1]);
        if (gap < sep_gap_min)
          sep_gap_min = gap;
        if (gap > sep_gap_max)
          sep_gap_max = gap;
        if (gap != sep_gap)
          fail($sformatf("block %0d: words %0d and %0d left %0d cycles apart with sep_ready high",
                         b, blk_words[b] - 1, blk_words[b], gap));
      end
      blk_words[b]++;
      if (blk_words[b] == 256)
        out_block = b + 1;
    end
  endfunction

  always @(negedge clk) begin : output_side
    bit sv;
    bit rdy;
    logic [255:0] sd;
    sv = sep_valid;
    sd = sep_data;
    case (ready_mode)
      0: rdy = 1;
      1: rdy = pick(R_READY, 100) < ready_percent;
      2: rdy = 0;
      default: rdy = cyc >= ready_from;
    endcase
    sep_ready = rdy;
    if (trace_from >= 0 && cyc >= trace_from && cyc < trace_from + 32) begin
      trace_valid[trace_row][cyc - trace_from] = (sv === 1'b1);
      trace_ready[trace_row][cyc - trace_from] = rdy;
    end
    check_output(cyc, sv, sd, rdy);
    prev_valid = (sv === 1'b1);
    prev_ready = rdy;
    prev_data = sd;
  end

  // AXI4-Lite master, driving a quarter into the cfg_clk cycle and sampling three quarters in
  bit wr_expect_b = 0;
  bit rd_expect_r = 0;

  task automatic cfg_drive_point();
    do
      @(negedge clk);
    while (cfg_clk !== 1'b1);
  endtask

  task automatic cfg_sample_point();
    do
      @(negedge clk);
    while (cfg_clk !== 1'b0);
  endtask

  function automatic bit in_cfg_reset_zone(input longint edge_t, input longint lead, input longint trail);
    for (int k = 0; k < cfgr_fall.size(); k++)
      if (edge_t >= cfgr_fall[k] - lead && edge_t <= ladd(cfgr_rise[k], trail))
        return 1;
    return 0;
  endfunction

  // Two flops synchronize cfg_rst_n, so the bank is in reset in the cfg_clk cycles from the
  // second edge that samples the pin low to the first that samples it high. The clk edges from
  // cfgr_fall + 4 to cfgr_rise + 2 sample those cycles.
  function automatic bit in_bank_reset(input int k, input longint edge_t);
    return edge_t >= cfgr_fall[k] + 4 && edge_t <= ladd(cfgr_rise[k], 2);
  endfunction

  bit mon_b_hold = 0;
  bit mon_r_hold = 0;
  logic [1:0] mon_bresp = '0;
  logic [1:0] mon_rresp = '0;
  logic [31:0] mon_rdata = '0;

  always @(negedge clk) begin : axi_monitor
    longint e;
    if (cfg_clk == 1'b0 && cyc > 0) begin
      e = cyc + 1;
      for (int k = 0; k < cfgr_fall.size(); k++)
        if (in_bank_reset(k, e)
            && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail($sformatf("an AXI4-Lite ready or response valid is high at edge %0d, %0d clk edges after the first cfg_clk edge that sampled cfg_rst_n low, with the register bank in reset",
                         e, e - cfgr_fall[k]));
      if (in_cfg_reset_zone(e, 2, 8)) begin
        mon_b_hold = 0;
        mon_r_hold = 0;
      end else begin
        if (mon_b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== mon_bresp))
          fail("write response changed before it was taken");
        if (mon_r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== mon_rresp || s_axi_rdata !== mon_rdata))
          fail("read response changed before it was taken");
        if (s_axi_bvalid === 1'b1 && !wr_expect_b)
          fail("write response with no write waiting for it");
        if (s_axi_rvalid === 1'b1 && !rd_expect_r)
          fail("read response with no read waiting for it");
        if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1)
          fail("s_axi_bvalid unknown");
        if (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1)
          fail("s_axi_rvalid unknown");
        mon_b_hold = (s_axi_bvalid === 1'b1) && !s_axi_bready;
        mon_r_hold = (s_axi_rvalid === 1'b1) && !s_axi_rready;
        if (s_axi_bvalid === 1'b1 && s_axi_bready)
          wr_expect_b = 0;
        if (s_axi_rvalid === 1'b1 && s_axi_rready)
          rd_expect_r = 0;
      end
      mon_bresp = s_axi_bresp;
      mon_rresp = s_axi_rresp;
      mon_rdata = s_axi_rdata;
    end
  end

  task automatic write_transfer(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_wait, input int w_wait, input int b_wait,
                                output logic [1:0] resp, output longint t_hs, output bit ok);
    bit aw_done;
    bit w_done;
    int n;
    aw_done = 0;
    w_done = 0;
    n = 0;
    ok = 0;
    resp = 2'b11;
    t_hs = INF;
    while (!(aw_done && w_done)) begin
      cfg_drive_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      s_axi_awvalid = !aw_done && n >= aw_wait;
      s_axi_awaddr = s_axi_awvalid ? addr : 8'(next_random(R_MAIN));
      s_axi_wvalid = !w_done && n >= w_wait;
      s_axi_wdata = s_axi_wvalid ? data : 32'(next_random(R_MAIN));
      s_axi_wstrb = s_axi_wvalid ? strb : 4'(next_random(R_MAIN));
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      n++;
      if (n > 300) begin
        fail($sformatf("write to %h never accepted", addr));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    t_hs = cyc + 1;
    wr_expect_b = 1;
    n = 0;
    forever begin
      cfg_drive_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (cfg_rst_n !== 1'b1)
        return;
      s_axi_bready = n >= b_wait;
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1)
        return;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        ok = 1;
        return;
      end
      n++;
      if (n > 300) begin
        fail($sformatf("no write response from %h", addr));
        return;
      end
    end
  endtask

  task automatic read_transfer(input logic [7:0] addr, input int ar_wait, input int r_wait,
                               output logic [31:0] data, output logic [1:0] resp,
                               output longint t_ar, output longint t_r, output bit ok);
    int n;
    n = 0;
    ok = 0;
    data = '0;
    resp = 2'b11;
    t_ar = INF;
    t_r = INF;
    forever begin
      cfg_drive_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axi_arvalid = 0;
        return;
      end
      s_axi_arvalid = n >= ar_wait;
      s_axi_araddr = s_axi_arvalid ? addr : 8'(next_random(R_MAIN));
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axi_arvalid = 0;
        return;
      end
      n++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        break;
      if (n > 300) begin
        fail($sformatf("read of %h never accepted", addr));
        s_axi_arvalid = 0;
        return;
      end
    end
    t_ar = cyc + 1;
    rd_expect_r = 1;
    n = 0;
    forever begin
      cfg_drive_point();
      s_axi_arvalid = 0;
      if (cfg_rst_n !== 1'b1)
        return;
      s_axi_rready = n >= r_wait;
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1)
        return;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        t_r = cyc + 1;
        ok = 1;
        return;
      end
      n++;
      if (n > 300) begin
        fail($sformatf("no read data from %h", addr));
        return;
      end
    end
  endtask

  // register reads and writes, each checked
  function automatic int reg_index(input logic [7:0] addr);
    case (addr[7:2])
      6'd1: return 0;
      6'd2: return 1;
      6'd3: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic void check_read(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] resp,
                                     input longint t_ar, input longint t_r);
    int w;
    int k;
    w = int'(addr[7:2]);
    if (w >= 6 && w < 32) begin
      if (resp !== SLVERR || data !== '0)
        fail($sformatf("read of unmapped %h answered %b with %h", addr, resp, data));
      return;
    end
    if (resp !== OKAY) begin
      fail($sformatf("read of %h answered %b", addr, resp));
      return;
    end
    k = reg_index(addr);
    registers_checked++;
    if (w == 0) begin
      if (lanes != 0 && data !== 32'(lanes))
        fail($sformatf("INFO read %h, expected %0d lanes", data, lanes));
    end else if (k >= 0) begin
      if (data !== reg_value[k]
          && !(data === reg_old[k] && reg_change_t[k] >= t_ar - 4 && reg_change_t[k] <= t_r + 2))
        fail($sformatf("register %h read %h, expected %h", addr, data, reg_value[k]));
    end else if (w == 4) begin
      if (data !== '0)
        fail($sformatf("COMMAND read %h", data));
    end else if (w == 5) begin
      check_status(t_ar - 8, t_r, data);
      status_t.push_back(t_ar + 1);
      status_v.push_back(data);
    end else begin
      check_weight((w - 32) / 2, w[0], t_ar - 2, t_r, data);
    end
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] v;
    for (int k = 0; k < 4; k++)
      v[8 * k +: 8] = strb[k] ? data[8 * k +: 8] : old[8 * k +: 8];
    return v;
  endfunction

  // expected response of a write, which also updates the register view when it is taken
  function automatic logic [1:0] write_effect(input logic [7:0] addr, input logic [31:0] data,
                                              input logic [3:0] strb, input longint t_hs, input bit apply);
    logic [31:0] v;
    int k;
    k = reg_index(addr);
    if (addr[7:2] == 6'd4)
      return (strb[0] && data[0] && rst_n === 1'b0 && cyc >= core_fall[epoch_now()] + 8) ? SLVERR : OKAY;
    if (k < 0)
      return SLVERR;
    v = merge_bytes(reg_value[k], data, strb);
    if (k == 0)
      v = {31'd0, v[0]};
    if (k == 1 && v[31:12] != '0)
      return SLVERR;
    if (k == 2 && (v[31:4] != '0 || v[3:0] < 6 || v[3:0] > 12))
      return SLVERR;
    if (apply) begin
      reg_old[k] = reg_value[k];
      reg_value[k] = v;
      reg_change_t[k] = t_hs;
    end
    return OKAY;
  endfunction

  // Every transfer runs in one of two channel processes, and callers only post
  // requests, so that the simulator builds each transfer and its checks once.
  bit wr_request = 0;
  bit wr_checked = 0;
  logic [7:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  int wr_aw_wait = 0;
  int wr_w_wait = 0;
  logic [1:0] wr_resp = '0;
  longint wr_t_hs = 0;
  bit wr_ok = 0;
  bit rd_request = 0;
  bit rd_checked = 0;
  logic [7:0] rd_addr = '0;
  int rd_ar_wait = 0;
  int rd_r_wait = 0;
  logic [31:0] rd_data = '0;
  logic [1:0] rd_resp = '0;
  longint rd_t_ar = 0;
  longint rd_t_r = 0;
  bit rd_ok = 0;
  bit wr_pair = 0;
  logic [7:0] wr_addr2 = '0;
  logic [31:0] wr_data2 = '0;
  logic [1:0] wr_resp2 = '0;
  longint wr_t_hs2 = 0;
  bit rd_pair = 0;
  logic [7:0] rd_addr2 = '0;
  logic [31:0] rd_data2 = '0;
  logic [1:0] rd_resp2 = '0;
  longint rd_t_ar2 = 0;
  longint rd_t_r2 = 0;

  // A second transfer waits at the port while the first response is held back,
  // because the bank takes one write and one read at a time.
  task automatic write_pair_transfer(input int hold, output bit ok);
    bit b1_taken;
    bit aw2_done;
    bit w2_done;
    longint b1_t;
    int n;
    ok = 0;
    n = 0;
    aw2_done = 0;
    w2_done = 0;
    while (!(aw2_done && w2_done)) begin
      cfg_drive_point();
      s_axi_awvalid = !aw2_done;
      s_axi_awaddr = wr_addr;
      s_axi_wvalid = !w2_done;
      s_axi_wdata = wr_data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 0;
      cfg_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw2_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w2_done = 1;
      n++;
      if (n > 300) begin
        fail("write never accepted");
        return;
      end
    end
    wr_t_hs = cyc + 1;
    wr_expect_b = 1;
    n = 0;
    b1_taken = 0;
    aw2_done = 0;
    w2_done = 0;
    b1_t = INF;
    wr_t_hs2 = INF;
    forever begin
      cfg_drive_point();
      s_axi_awvalid = !aw2_done;
      s_axi_awaddr = wr_addr2;
      s_axi_wvalid = !w2_done;
      s_axi_wdata = wr_data2;
      s_axi_wstrb = 4'hF;
      s_axi_bready = b1_taken ? (aw2_done && w2_done) : (n >= hold);
      cfg_sample_point();
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (!b1_taken) begin
          b1_taken = 1;
          b1_t = cyc + 1;
          wr_resp = s_axi_bresp;
        end else begin
          wr_resp2 = s_axi_bresp;
          ok = 1;
          return;
        end
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw2_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w2_done = 1;
      if (aw2_done && w2_done && wr_t_hs2 == INF) begin
        wr_t_hs2 = cyc + 1;
        if (wr_t_hs2 < b1_t)
          fail("a second write was taken while the first write's response waited");
        wr_expect_b = 1;
      end
      n++;
      if (n > hold + 300) begin
        fail("second write not completed");
        return;
      end
    end
  endtask

  task automatic read_pair_transfer(input int hold, output bit ok);
    bit r1_taken;
    bit ar2_done;
    longint r1_t;
    int n;
    ok = 0;
    n = 0;
    forever begin
      cfg_drive_point();
      s_axi_arvalid = 1;
      s_axi_araddr = rd_addr;
      s_axi_rready = 0;
      cfg_sample_point();
      n++;
      if (s_axi_arready === 1'b1)
        break;
      if (n > 300) begin
        fail("read never accepted");
        return;
      end
    end
    rd_t_ar = cyc + 1;
    rd_expect_r = 1;
    n = 0;
    r1_taken = 0;
    ar2_done = 0;
    r1_t = INF;
    forever begin
      cfg_drive_point();
      s_axi_arvalid = !ar2_done;
      s_axi_araddr = rd_addr2;
      s_axi_rready = r1_taken ? ar2_done : (n >= hold);
      cfg_sample_point();
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (!r1_taken) begin
          r1_taken = 1;
          r1_t = cyc + 1;
          rd_data = s_axi_rdata;
          rd_resp = s_axi_rresp;
          rd_t_r = r1_t;
        end else begin
          rd_data2 = s_axi_rdata;
          rd_resp2 = s_axi_rresp;
          rd_t_r2 = cyc + 1;
          ok = 1;
          return;
        end
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar2_done = 1;
        rd_t_ar2 = cyc + 1;
        if (rd_t_ar2 < r1_t)
          fail("a second read was taken while the first read's data waited");
        rd_expect_r = 1;
      end
      n++;
      if (n > hold + 300) begin
        fail("second read not completed");
        return;
      end
    end
  endtask

  initial begin : write_channel
    logic [1:0] want;
    forever begin
      while (!wr_request)
        @(negedge clk);
      if (wr_pair)
        write_pair_transfer(wr_aw_wait, wr_ok);
      else
        write_transfer(wr_addr, wr_data, wr_strb, wr_aw_wait, wr_w_wait, pick(R_MAIN, 3), wr_resp, wr_t_hs, wr_ok);
      if (wr_checked && wr_ok) begin
        want = write_effect(wr_addr, wr_data, wr_strb, wr_t_hs, 0);
        if (wr_resp !== want)
          fail($sformatf("write of %h with strobes %b to %h answered %b, expected %b",
                         wr_data, wr_strb, wr_addr, wr_resp, want));
        else
          void'(write_effect(wr_addr, wr_data, wr_strb, wr_t_hs, 1));
        if (wr_addr[7:2] == 6'd4 && wr_strb[0] && wr_data[1] && wr_resp === OKAY) begin
          clear_t.push_back(wr_t_hs);
          clear_with_refusal.push_back(0);
        end
        if (wr_pair) begin
          want = write_effect(wr_addr2, wr_data2, 4'hF, wr_t_hs2, 0);
          if (wr_resp2 !== want)
            fail($sformatf("second write of %h to %h answered %b, expected %b", wr_data2, wr_addr2, wr_resp2, want));
          else
            void'(write_effect(wr_addr2, wr_data2, 4'hF, wr_t_hs2, 1));
        end
      end
      wr_pair = 0;
      wr_request = 0;
    end
  end

  // STATUS reads back to back, with ARVALID and RREADY held high throughout
  int train_reads = 0;
  longint train_t_ar[$];
  longint train_t_r[$];
  logic [31:0] train_data[$];

  task automatic status_train(output bit ok);
    int taken;
    int answered;
    int n;
    ok = 0;
    taken = 0;
    answered = 0;
    n = 0;
    train_t_ar.delete();
    train_t_r.delete();
    train_data.delete();
    while (answered < train_reads) begin
      cfg_drive_point();
      s_axi_arvalid = taken < train_reads;
      s_axi_araddr = A_STATUS;
      s_axi_rready = 1;
      cfg_sample_point();
      if (s_axi_rvalid === 1'b1) begin
        if (answered >= taken)
          fail("STATUS train: read data with no read taken");
        else if (s_axi_rresp !== OKAY)
          fail($sformatf("STATUS train: read answered %b", s_axi_rresp));
        train_data.push_back(s_axi_rdata);
        train_t_r.push_back(cyc + 1);
        answered++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        train_t_ar.push_back(cyc + 1);
        rd_expect_r = 1;
        taken++;
      end
      n++;
      if (n > 8 * train_reads + 100) begin
        fail("STATUS train: reads not completed");
        s_axi_arvalid = 0;
        return;
      end
    end
    cfg_drive_point();
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    ok = 1;
  endtask

  initial begin : read_channel
    bit ok;
    forever begin
      while (!rd_request)
        @(negedge clk);
      if (train_reads > 0) begin
        status_train(ok);
        if (ok)
          foreach (train_data[k])
            check_read(A_STATUS, train_data[k], OKAY, train_t_ar[k], train_t_r[k]);
        train_reads = 0;
        rd_request = 0;
        continue;
      end
      if (rd_pair)
        read_pair_transfer(rd_ar_wait, rd_ok);
      else
        read_transfer(rd_addr, rd_ar_wait, rd_r_wait, rd_data, rd_resp, rd_t_ar, rd_t_r, rd_ok);
      if (rd_checked && rd_ok) begin
        check_read(rd_addr, rd_data, rd_resp, rd_t_ar, rd_t_r);
        if (rd_pair)
          check_read(rd_addr2, rd_data2, rd_resp2, rd_t_ar2, rd_t_r2);
      end
      rd_pair = 0;
      rd_request = 0;
    end
  end

  task automatic post_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int aw_wait, input int w_wait, input bit checked);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_aw_wait = aw_wait;
    wr_w_wait = w_wait;
    wr_checked = checked;
    wr_request = 1;
    while (wr_request)
      @(negedge clk);
  endtask

  task automatic post_read(input logic [7:0] addr, input int ar_wait, input int r_wait, input bit checked);
    rd_addr = addr;
    rd_ar_wait = ar_wait;
    rd_r_wait = r_wait;
    rd_checked = checked;
    rd_request = 1;
    while (rd_request)
      @(negedge clk);
  endtask

  task automatic write_pair(input logic [7:0] addr, input logic [31:0] data,
                            input logic [7:0] addr2, input logic [31:0] data2, input int hold);
    wr_addr2 = addr2;
    wr_data2 = data2;
    wr_pair = 1;
    post_write(addr, data, 4'hF, hold, 0, 1);
  endtask

  task automatic read_pair(input logic [7:0] addr, input logic [7:0] addr2, input int hold);
    rd_addr2 = addr2;
    rd_pair = 1;
    post_read(addr, hold, 0, 1);
  endtask

  // unchecked transfers
  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_wait, input int w_wait,
                           output logic [1:0] resp, output longint t_hs, output bit ok);
    post_write(addr, data, strb, aw_wait, w_wait, 0);
    resp = wr_resp;
    t_hs = wr_t_hs;
    ok = wr_ok;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint t_r, output bit ok);
    post_read(addr, 0, 0, 0);
    data = rd_data;
    resp = rd_resp;
    t_r = rd_t_r;
    ok = rd_ok;
  endtask

  // checked transfers
  task automatic reg_read_timed(input logic [7:0] addr, input int ar_wait, input int r_wait,
                                output logic [31:0] data, output longint t_r);
    post_read(addr, ar_wait, r_wait, 1);
    data = rd_data;
    t_r = rd_t_r;
  endtask

  task automatic read_train(input int reads);
    train_reads = reads;
    rd_request = 1;
    while (rd_request)
      @(negedge clk);
  endtask

  task automatic reg_read(input logic [7:0] addr);
    post_read(addr, pick(R_MAIN, 3), pick(R_MAIN, 3), 1);
  endtask

  task automatic reg_write_full(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_wait, input int w_wait, output logic [1:0] resp, output longint t_hs,
                                output bit ok);
    post_write(addr, data, strb, aw_wait, w_wait, 1);
    resp = wr_resp;
    t_hs = wr_t_hs;
    ok = wr_ok;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    post_write(addr, data, 4'hF, pick(R_MAIN, 4), pick(R_MAIN, 4), 1);
  endtask

  task automatic reg_write_strobed(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    post_write(addr, data, strb, pick(R_MAIN, 4), pick(R_MAIN, 4), 1);
  endtask

  task automatic configure(input int m, input int d, input bit keep);
    int order;
    order = pick(R_MAIN, 3);
    for (int k = 0; k < 3; k++)
      case ((k + order) % 3)
        0: reg_write(A_FORGET, 32'(m));
        1: reg_write(A_DELAY, 32'(d));
        default: reg_write(A_CONTROL, 32'(keep));
      endcase
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // One accepted start. The ports do not show the cycle in which a start is taken,
  // so the reference stream stays low until STATUS has counted it.
  task automatic start_block(output int b, input bit release_stream);
    logic [1:0] resp;
    logic [31:0] data;
    longint t_hs;
    longint t_r;
    int accepted;
    bit ok;
    if (nblk >= MAXB) begin
      fail("testbench: too many blocks");
      finish_run();
    end
    ref_hold = 1;
    wait_cycles(2);
    b = nblk;
    nblk++;
    blk_epoch[b] = epoch_now();
    blk_alive[b] = 1;
    blk_m[b] = int'(reg_value[2][3:0]);
    blk_d[b] = int'(reg_value[1][11:0]);
    blk_keep[b] = reg_value[0][0];
    cap_block = b;
    cap_state = CAP_WRITTEN;
    accepted = 0;
    for (int k = 0; k <= b; k++)
      if (blk_epoch[k] == blk_epoch[b])
        accepted++;
    axi_write(A_COMMAND, 32'h1, 4'hF, pick(R_MAIN, 3), pick(R_MAIN, 3), resp, t_hs, ok);
    if (!ok || resp !== OKAY) begin
      fail($sformatf("START answered %b", resp));
      finish_run();
    end
    blk_acc_lo[b] = t_hs;
    reg_read_timed(A_STATUS, 0, 0, data, t_r);
    blk_acc_hi[b] = t_r;
    if (int'(data[31:24]) != accepted % 256 || data[1] !== 1'b1) begin
      fail($sformatf("START not shown as accepted by the first STATUS read after its response: %h", data));
      finish_run();
    end
    cap_state = CAP_ARMED;
    if (release_stream) begin
      wait_cycles(pick(R_MAIN, 12));
      ref_hold = 0;
    end
  endtask

  task automatic wait_capture(input int b);
    while (blk_cap[b] == INF)
      @(negedge clk);
  endtask

  task automatic wait_words(input int b, input int words);
    while (blk_words[b] < words)
      @(negedge clk);
  endtask

  // back-to-back STATUS reads across a capture's end and a block's last word
  task automatic poll_capture_end(input int b);
    logic [31:0] data;
    longint t_r;
    while (blk_cap[b] == INF && !(cap_block == b && cap_state == CAP_OPEN && fb_count >= 244))
      @(negedge clk);
    blk_capture_polled[b] = 1;
    while (blk_cap[b] == INF || cyc < blk_cap[b] + 12)
      reg_read_timed(A_STATUS, 0, 0, data, t_r);
  endtask

  task automatic poll_last_word(input int b);
    logic [31:0] data;
    longint t_r;
    wait_words(b, 250);
    blk_edge_polled[b] = 1;
    while (blk_last_shown[b] == INF || cyc < blk_last_shown[b] + 12)
      reg_read_timed(A_STATUS, 0, 0, data, t_r);
  endtask

  // random register traffic while the engine runs
  task automatic weight_pair(input int j, input int spacing);
    reg_read(8'h80 + 8'(8 * j));
    wait_cycles(spacing);
    reg_read(8'h84 + 8'(8 * j));
  endtask

  task automatic random_access(input int kind_mask);
    int kind;
    int j;
    kind = pick(R_MAIN, 8);
    j = pick(R_MAIN, 16);
    if (!kind_mask[kind % 4])
      kind = 0;
    case (kind % 4)
      0: reg_read(A_STATUS);
      1: weight_pair(j, pick(R_MAIN, 3) == 0 ? pick(R_MAIN, 200) : 0);
      2: reg_read(8'(4 * pick_range(R_MAIN, 0, 3)));
      default: reg_read(8'h80 + 8'(4 * pick(R_MAIN, 32)));
    endcase
  endtask

  task automatic busy_until_words(input int b, input int words, input int kind_mask, input int lo, input int hi);
    while (blk_words[b] < words) begin
      random_access(kind_mask);
      for (int k = pick_range(R_MAIN, lo, hi); k > 0 && blk_words[b] < words; k--)
        @(negedge clk);
    end
  endtask

  task automatic busy_for(input int cycles, input int kind_mask, input int lo, input int hi);
    longint end_cycle;
    end_cycle = cyc + cycles;
    while (cyc < end_cycle) begin
      random_access(kind_mask);
      for (int k = pick_range(R_MAIN, lo, hi); k > 0 && cyc < end_cycle; k--)
        @(negedge clk);
    end
  endtask

  // resets driven by the testbench
  task automatic core_reset_begin();
    rst_n = 0;
    core_fall.push_back(cyc + 1);
    core_rise.push_back(INF);
    for (int k = 0; k < nblk; k++)
      blk_alive[k] = 0;
    out_block = nblk;
    cap_state = CAP_IDLE;
    cap_block = -1;
    model.core_reset();
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    core_rise[core_rise.size() - 1] = cyc + 1;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_begin();
    wait_cycles(length);
    core_reset_end();
  endtask

  function automatic longint next_cfg_edge();
    return (cfg_clk == 1'b1) ? cyc + 2 : cyc + 1;
  endfunction

  task automatic cfg_reset_begin();
    longint t;
    cfg_rst_n = 0;
    t = next_cfg_edge();
    cfgr_fall.push_back(t);
    cfgr_rise.push_back(INF);
    for (int k = 0; k < 3; k++) begin
      reg_old[k] = reg_value[k];
      reg_change_t[k] = t;
    end
    reg_value = '{32'd0, 32'd0, 32'd8};
    wr_expect_b = 0;
    rd_expect_r = 0;
    held_valid = 0;
  endtask

  task automatic cfg_reset_end();
    cfg_rst_n = 1;
    cfgr_rise[cfgr_rise.size() - 1] = next_cfg_edge();
  endtask

  // low for the given number of cfg_clk edges
  task automatic cfg_reset_pulse(input int cycles);
    longint first;
    cfg_reset_begin();
    first = cfgr_fall[cfgr_fall.size() - 1];
    while (cyc < first + 2 * (cycles - 1))
      @(negedge clk);
    cfg_reset_end();
  endtask

  // refused starts
  task automatic start_refused(input bit with_clear);
    logic [1:0] resp;
    longint t_hs;
    bit ok;
    axi_write(A_COMMAND, with_clear ? 32'h3 : 32'h1, 4'hF, pick(R_MAIN, 3), pick(R_MAIN, 3), resp, t_hs, ok);
    if (!ok || resp !== OKAY)
      fail($sformatf("refused START answered %b", resp));
    refused_t.push_back(t_hs);
    if (with_clear) begin
      clear_t.push_back(t_hs);
      clear_with_refusal.push_back(1);
    end
  endtask

  // channel settings
  task automatic set_channel(input int kind, input int source = R_MAIN);
    for (int j = 0; j < n16; j++) begin
      gain_i[j] = (j % 2 == 0) ? pick_range(source, -1600, 1600) : pick_range(source, -400, 400);
      gain_q[j] = (j % 2 == 0) ? pick_range(source, -1600, 1600) : pick_range(source, -400, 400);
    end
    for (int c = 0; c < n8; c++)
      chain_scale[c] = 256;
    correlated = 0;
    silent = '0;
    late_chain = -1;
    amp_before = 16384;
    amp_after = 16384;
    step_at = 256;
    zero_from = 256;
    zero_to = 256;
    noise = 4;
    disc = 0;
    // Chains 0 and 1 are nearly equal and cancel at the receiver, so that a
    // separated output passes full scale. Chain 7 is weak behind a gain of 12,
    // beyond the weights' range of 8.
    if (kind == 1) begin
      correlated = 1;
      chain_scale[0] = 512;
      chain_scale[1] = 512;
      gain_i[0] = 24576;
      gain_q[0] = 0;
      gain_i[2] = -22938;
      gain_q[2] = 0;
      chain_scale[7] = 4;
      gain_i[14] = 196608;
      gain_q[14] = 0;
    end
  endtask

  function automatic void print_model(input int b);
    int f[4];
    f = '{0, 0, 0, 0};
    for (int n = 0; n < n256; n++)
      for (int k = 0; k < 4; k++)
        if (blk_flag[b][n][k])
          f[k]++;
    $display("block %0d: m %0d D %0d keep %0d restart %0d (spread %0d, grown %0d, damaged %0d), pi shift from %0d, pass B t %0d to %0d, updates with exponent %0d denominator %0d matrix %0d weight %0d saturated, next exponent %0d",
             b, blk_m[b], blk_d[b], blk_keep[b], blk_restart[b], blk_spread[b], blk_grown[b], blk_damaged[b], blk_sp_low[b],
             blk_t_low[b], blk_t_high[b], f[0], f[1], f[2], f[3], blk_end_exponent[b]);
  endfunction

  // both resets at their minimum length, then an access in the first cycle after
  task automatic bring_up();
    logic [31:0] data;
    longint t_r;
    core_fall.push_back(1);
    core_rise.push_back(INF);
    cfgr_fall.push_back(1);
    cfgr_rise.push_back(INF);
    while (cyc < 4)
      @(negedge clk);
    core_reset_end();
    while (cyc < 7)
      @(negedge clk);
    cfg_reset_end();
    reg_read_timed(A_INFO, 0, 0, data, t_r);
    if (data[3:0] != 4'd2 && data[3:0] != 4'd4)
      fail($sformatf("INFO reads %h, not 2 or 4 lanes", data));
    lanes = int'(data[3:0]);
    if (lanes == 0)
      lanes = 4;
    upd = 512 / lanes + 48;
    sep_gap = 16 / lanes;
    if (data !== 32'(lanes))
      fail($sformatf("INFO reads %h", data));
    $display("FIGURE lanes %0d", lanes);
    wait_cycles(8);
    reg_read(A_STATUS);
    reg_read(A_CONTROL);
    reg_read(A_DELAY);
    reg_read(A_FORGET);
    reg_read(8'h80 + 8'(4 * pick(R_MAIN, 32)));
  endtask

  function automatic void report_figures(input int b);
    int update_cycles;
    update_cycles = int'((blk_first[b] - blk_cap[b]) / 256);
    $display("FIGURE update_cycles %0d", update_cycles);
    if (update_cycles != upd)
      fail($sformatf("update length %0d cycles, expected %0d", update_cycles, upd));
    if (sep_gap_max > 0) begin
      $display("FIGURE separation_cycles %0d", sep_gap_max);
      if (sep_gap_min != sep_gap || sep_gap_max != sep_gap)
        fail($sformatf("separation spacing %0d to %0d cycles, expected %0d", sep_gap_min, sep_gap_max, sep_gap));
    end
  endfunction

  // runs
  task automatic run_workload();
    int b0;
    int b1;
    int b2;
    set_channel(0);
    ready_mode = 0;
    ref_hold = 0;
    wait_cycles(pick_range(R_MAIN, 20, 60));
    start_block(b0, 1);
    poll_capture_end(b0);
    configure(10, 5, 0);
    start_block(b1, 1);
    wait_capture(b1);
    configure(7, 2, 0);
    busy_until_words(b0, 256, 4'b0101, 2000, 4000);
    start_block(b2, 1);
    wait_capture(b2);
    busy_until_words(b1, 256, 4'b0101, 2000, 4000);
    busy_until_words(b2, 200, 4'b0101, 2000, 4000);
    poll_last_word(b2);
    wait_words(b2, 256);
    reg_read(A_STATUS);
    for (int b = 0; b < 3; b++)
      print_model(b);
    report_figures(b0);
  endtask

  task automatic run_stalls();
    int b0;
    int b1;
    set_channel(0);
    silent = 8'h20;
    // chain 1 starts late, so that the previous-sample tap of an odd chain holds
    // the largest matrix entry alone for a few updates
    late_chain = 1;
    late_from = 100;
    configure(7, 2, 0);
    ref_hold = 0;
    start_block(b0, 1);
    wait_capture(b0);
    configure(9, 11, 0);
    start_block(b1, 1);
    wait_capture(b1);
    busy_for(30000, 4'b0001, 1500, 3000);
    ready_mode = 2;
    while (blk_first[b0] == INF)
      @(negedge clk);
    wait_cycles(3000);
    while (blk_words[b0] < 256) begin
      ready_mode = 1;
      ready_percent = pick_range(R_MAIN, 10, 60);
      wait_cycles(pick_range(R_MAIN, 60, 200));
      ready_mode = 2;
      wait_cycles(pick_range(R_MAIN, 400, 1200));
    end
    ready_mode = 1;
    ready_percent = 70;
    busy_until_words(b1, 100, 4'b0001, 1500, 3000);
    ready_mode = 2;
    wait_cycles(2000);
    ready_mode = 1;
    ready_percent = 50;
    wait_words(b1, 256);
    reg_read(A_STATUS);
    print_model(b0);
    print_model(b1);
  endtask

  task automatic run_levels();
    int b0;
    int b1;
    int b2;
    set_channel(0);
    ready_mode = 1;
    ready_percent = 80;
    configure(6, 3, 0);
    step_at = 128;
    amp_after = 4096;
    late_chain = 3;
    late_from = 170;
    ref_hold = 0;
    start_block(b0, 1);
    wait_capture(b0);
    step_at = 200;
    amp_before = 1036;
    amp_after = 24;
    zero_from = 64;
    zero_to = 192;
    configure(12, 1, 0);
    start_block(b1, 1);
    wait_capture(b1);
    busy_until_words(b0, 256, 4'b0011, 2000, 5000);
    set_channel(1);
    configure(9, 0, 0);
    start_block(b2, 1);
    wait_capture(b2);
    busy_until_words(b1, 256, 4'b0011, 2000, 5000);
    busy_until_words(b2, 256, 4'b0011, 2000, 5000);
    wait_cycles(30);
    reg_read(A_STATUS);
    reg_write(A_COMMAND, 32'h2);
    wait_cycles(40);
    reg_read(A_STATUS);
    for (int b = 0; b < 3; b++)
      print_model(b);
    begin
      bit saturated;
      saturated = 0;
      for (int n = 0; n < n256; n++)
        if (blk_flag[b2][n][3])
          saturated = 1;
      if (!saturated)
        fail("stimulus: the weight saturation case did not saturate in the reference");
    end
  endtask

  // One chain silent at m = 12. Its diagonal grows only 1.06 times a block, so the matrix
  // never reaches twice delta here, and the restarts come from the spread rule alone. At
  // 8600 LSB the ratio of the largest to the smallest diagonal passes 2^12 in the second
  // block and not in the first (7600 to 9600 LSB do the same).
  task automatic run_keep_p();
    int b[3];
    set_channel(0);
    silent = 8'h08;
    amp_before = 8600;
    amp_after = 8600;
    ready_mode = 1;
    ready_percent = 60;
    configure(12, 6, 1);
    ref_hold = 0;
    for (int k = 0; k < 3; k++) begin
      // the kept block ends at three LSB, so that pi needs a left shift
      step_at = (k == 1) ? 192 : 256;
      amp_after = (k == 1) ? 3 : 8600;
      start_block(b[k], 1);
      wait_capture(b[k]);
      if (k > 0)
        busy_until_words(b[k - 1], 256, 4'b0101, 2000, 5000);
      if (k == 0) begin
        busy_for(2000, 4'b0001, 200, 400);
        reg_write(A_COMMAND, 32'h2);
        wait_cycles(40);
        reg_read(A_STATUS);
      end
    end
    busy_until_words(b[2], 256, 4'b0101, 2000, 5000);
    wait_cycles(30);
    reg_read(A_STATUS);
    for (int k = 0; k < 3; k++)
      print_model(b[k]);
    if (!(blk_restart[b[0]] && !blk_restart[b[1]] && blk_restart[b[2]]))
      fail("stimulus: the silent chain did not give the restart pattern 1, 0, 1");
    if (!blk_spread[b[2]] || blk_grown[b[2]])
      fail("stimulus: the third block did not restart on the spread rule alone");
    if (blk_sp_low[b[1]] >= 0)
      fail("stimulus: the kept block's pi needed no left shift");
  endtask

  // Each all-zero block grows delta I evenly past twice delta, so the next block starts from
  // delta I again. The third block grows P 7.3 times through 128 zero samples, then meets it
  // at full scale, which clamps its denominators and saturates its matrix and weights, and
  // ends at one to three LSB, which runs pass B with a large right shift.
  task automatic run_extremes();
    int b[3];
    set_channel(0);
    amp_before = 0;
    amp_after = 0;
    noise = 0;
    ready_mode = 1;
    ready_percent = 90;
    configure(6, 1, 1);
    ref_hold = 0;
    for (int k = 0; k < 3; k++) begin
      if (k == 2) begin
        zero_from = 0;
        zero_to = 128;
        amp_before = 32767;
        amp_after = 3;
        step_at = 224;
        noise = 1;
      end
      start_block(b[k], 1);
      wait_capture(b[k]);
      if (k > 0)
        busy_until_words(b[k - 1], 256, 4'b0101, 2000, 5000);
    end
    busy_until_words(b[2], 256, 4'b0101, 2000, 5000);
    weight_sweep();
    wait_cycles(30);
    reg_read(A_STATUS);
    reg_write(A_COMMAND, 32'h2);
    wait_cycles(40);
    reg_read(A_STATUS);
    for (int k = 0; k < 3; k++)
      print_model(b[k]);
    if (!(blk_restart[b[0]] && blk_restart[b[1]] && blk_grown[b[1]] && blk_restart[b[2]] && blk_grown[b[2]]))
      fail("stimulus: the all-zero blocks did not restart P at twice delta");
    begin
      int flags[4];
      flags = '{0, 0, 0, 0};
      for (int n = 0; n < n256; n++)
        for (int f = 0; f < 4; f++)
          if (blk_flag[b[2]][n][f])
            flags[f]++;
      if (flags[1] == 0 || flags[2] == 0 || flags[3] == 0)
        fail("stimulus: the third block did not clamp its denominator and saturate its matrix and weights");
    end
  endtask

  // Kept matrices through all-zero stretches at m = 6, with KEEP_P set. A zero block grows a
  // kept matrix 52.9 times (5.7 in the exponent). From a block at 0.708 of full scale the next
  // exponent is -33, so three zero blocks take it past delta's -21, and the block after them
  // starts from delta I. The two lower levels put the exponent after one zero block at -21 and
  // -20, on either side of the limit, so that the block after the first keeps P and the block
  // after the second does not. Each level block follows a zero block, because an earlier
  // full-level block would still shape its matrix. STATUS is read and cleared between each
  // block's last update and the next block's first, so that every read shows one block's
  // P_RESTARTED and flags.
  localparam int STRETCH_BLOCKS = 12;

  task automatic stretch_status(input int b, input bit zero, input bit restart);
    logic [31:0] data;
    longint t_r;
    while (blk_first[b] == INF)
      @(negedge clk);
    reg_read_timed(A_STATUS, 0, 0, data, t_r);
    if (data[13] !== restart)
      fail($sformatf("block %0d: STATUS.P_RESTARTED %0d after its updates, expected %0d", b, data[13], restart));
    if (data[10] !== 1'b0 || data[12] !== 1'b0)
      fail($sformatf("block %0d: STATUS %h after its updates, with DENOMINATOR_CLAMPED or WEIGHT_SATURATED set", b, data));
    if (!zero && data[12:9] !== 4'd0)
      fail($sformatf("block %0d with samples: STATUS %h after its updates, with a saturation flag set", b, data));
    reg_write(A_COMMAND, 32'h2);
  endtask

  task automatic run_zero_stretch();
    int b[STRETCH_BLOCKS];
    int level[STRETCH_BLOCKS] = '{23199, 0, 0, 0, 23199, 23199, 0, 2500, 0, 1700, 0, 23199};
    bit restart[STRETCH_BLOCKS] = '{1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1};
    set_channel(0);
    disc = 1;
    ready_mode = 0;
    configure(6, 0, 1);
    ref_hold = 0;
    for (int k = 0; k < STRETCH_BLOCKS; k++) begin
      amp_before = level[k];
      amp_after = level[k];
      noise = (level[k] == 0) ? 0 : 4;
      start_block(b[k], 1);
      wait_capture(b[k]);
      if (k > 0) begin
        stretch_status(b[k - 1], level[k - 1] == 0, restart[k - 1]);
        wait_words(b[k - 1], 256);
      end
    end
    stretch_status(b[STRETCH_BLOCKS - 1], 0, restart[STRETCH_BLOCKS - 1]);
    poll_last_word(b[STRETCH_BLOCKS - 1]);
    wait_words(b[STRETCH_BLOCKS - 1], 256);
    reg_read(A_STATUS);
    for (int k = 0; k < STRETCH_BLOCKS; k++)
      print_model(b[k]);

    // the reference against the rule
    for (int k = 0; k < STRETCH_BLOCKS; k++) begin
      if (blk_restart[b[k]] != restart[k])
        fail($sformatf("stimulus: block %0d restart %0d in the reference, expected %0d", b[k], blk_restart[b[k]], restart[k]));
      for (int n = 0; n < n256; n++)
        if (blk_flag[b[k]][n] != 4'd0) begin
          fail($sformatf("reference: block %0d set a saturation flag in update %0d", b[k], n));
          break;
        end
    end
    if (blk_end_exponent[b[3]] <= DELTA_EXPONENT || blk_end_exponent[b[8]] != DELTA_EXPONENT
        || blk_end_exponent[b[10]] != DELTA_EXPONENT + 1)
      fail($sformatf("stimulus: next exponents %0d, %0d and %0d after the stretches, expected above %0d, %0d and %0d",
                     blk_end_exponent[b[3]], blk_end_exponent[b[8]], blk_end_exponent[b[10]],
                     DELTA_EXPONENT, DELTA_EXPONENT, DELTA_EXPONENT + 1));
  endtask

  // A block from delta I whose first OVERFLOW_ZEROS samples are zero, which grows P 9.3 times
  // at m = 6, and the rest at full scale. It is planned by plan_overflow, with the gains drawn
  // from the planning stream and no noise, so that no stimulus depends on the DUT's timing.
  localparam int OVERFLOW_ZEROS = 144;

  task automatic run_overflow();
    int b;
    string list;
    set_channel(0, R_PLAN);
    amp_before = 0;
    amp_after = 0;
    noise = 0;
    ready_mode = 0;
    configure(6, 1, 1);
    ref_hold = 0;
    plan_overflow(0, 6, OVERFLOW_ZEROS);
    start_block(b, 1);
    wait_capture(b);

    // the block's updates and separation, with room for the start and the pipeline
    wait_cycles(256 * (upd + sep_gap) + 1000);
    weight_sweep();
    reg_read(A_STATUS);
    print_model(b);
    list = "";
    foreach (overflow_plan[k])
      list = {list, $sformatf(" %0d", overflow_plan[k])};
    $display("block %0d: pass B at t = 12 with a lane 1 Q term in [2^34, 2^35) in %0d updates (%0d terms), planned in updates%s",
             b, blk_overflow_updates[b], blk_overflow_terms[b], list);
    if (b != 0 || !blk_restart[b])
      fail("stimulus: the planned block did not start from delta I");
    if (!same_matrix(model, plan_copy))
      fail("stimulus: the planned block's final matrix differs from its plan");
    if (overflow_plan.size() < OVERFLOW_PLANS || blk_overflow_updates[b] < OVERFLOW_PLANS)
      fail($sformatf("stimulus: the reference met t = 12 with a lane 1 Q term in [2^34, 2^35) in %0d updates, fewer than %0d",
                     blk_overflow_updates[b], OVERFLOW_PLANS));
  endtask

  task automatic run_gapped();
    int b0;
    int b1;
    int b2;
    set_channel(0);
    ready_mode = 1;
    ready_percent = 60;
    gap_mode = 1;
    gap_percent = 60;
    configure(8, 37, 0);
    ref_hold = 0;
    wait_cycles(pick(R_MAIN, 40));
    start_block(b0, 1);
    wait_capture(b0);
    gap_mode = 2;
    gap_period = 7;
    gap_mask = 7'b1011010 | (1 << pick(R_MAIN, 7));
    configure(11, 4095, 0);
    wait_cycles(pick(R_MAIN, 40));
    start_block(b1, 1);
    wait_capture(b1);
    busy_until_words(b0, 256, 4'b0101, 2000, 5000);

    // a planned block, with its exact weights read once its updates are over
    configure(6, 2, 0);
    start_block(b2, 0);
    plan_samples(b2);
    ref_hold = 0;
    wait_capture(b2);
    if (!same_matrix(model, plan_copy))
      fail("stimulus: the planned block's final matrix differs from its plan");
    busy_until_words(b1, 256, 4'b0101, 2000, 5000);
    while (blk_first[b2] == INF)
      @(negedge clk);
    weight_sweep();
    busy_until_words(b2, 256, 4'b0101, 2000, 5000);
    print_model(b0);
    print_model(b1);
    print_model(b2);
    $display("planned block %0d: pi rounding with a lone sticky bit 18 in update %0d", b2, plan_hit);
    if (plan_hit < 0)
      fail("stimulus: no planned sample met the pi rounding case");
  endtask

  task automatic weight_patterns(input longint end_cycle);
    int j;
    int k;
    while (cyc < end_cycle) begin
      j = pick(R_MAIN, 16);
      k = (j + 1 + pick(R_MAIN, 15)) % 16;
      case (pick(R_MAIN, 6))
        0: weight_pair(j, pick(R_MAIN, 200));
        1: weight_pair(j, 0);
        2: begin
          reg_read(8'h80 + 8'(8 * j));
          reg_read(A_STATUS);
          reg_read(8'h84 + 8'(8 * j));
        end
        3: begin
          reg_read(8'h80 + 8'(8 * j));
          reg_read(8'h80 + 8'(8 * k));
          reg_read(8'h84 + 8'(8 * j));
        end
        4: reg_write(A_FORGET, 32'(pick_range(R_MAIN, 6, 12)));
        default: begin
          reg_write(A_DELAY, 32'(pick(R_MAIN, 4096)));
          reg_write(A_CONTROL, 32'(pick(R_MAIN, 2)));
        end
      endcase
      wait_cycles(pick(R_MAIN, 120));
    end
  endtask

  task automatic weight_sweep();
    for (int j = 0; j < n16; j++) begin
      reg_read(8'h80 + 8'(8 * j));
      reg_read(8'h84 + 8'(8 * j));
    end
  endtask

  task automatic run_registers();
    int b0;
    int b1;
    logic [1:0] resp;
    logic [31:0] data;
    longint t_hs;
    longint t_r;
    bit ok;
    set_channel(0);
    ready_mode = 0;
    ref_hold = 0;

    // map, responses and strobes at idle
    reg_read(8'h01);
    reg_read(8'h02);
    reg_read(8'h03);
    reg_read(8'h13);
    reg_write(A_INFO, 32'h3);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(8'h80, 32'h1234);
    reg_write(8'hFC, 32'h1);
    reg_write(8'h18, 32'h1);
    reg_write(8'h7C, 32'h1);
    reg_read(8'h18);
    reg_read(8'h40);
    reg_read(8'h7C);
    reg_read(A_COMMAND);
    reg_write(A_FORGET, 32'd5);
    reg_write(A_FORGET, 32'd13);
    reg_write(A_FORGET, 32'h16);
    reg_write(A_FORGET, 32'h8000_0009);
    reg_write_strobed(A_FORGET, 32'h0000_0106, 4'b0001);
    reg_read(A_FORGET);
    reg_write_strobed(A_FORGET, 32'h0000_0C00, 4'b0010);
    reg_write(A_FORGET, 32'd12);
    reg_read(A_FORGET);
    reg_write(A_DELAY, 32'h1000);
    reg_write(A_DELAY, 32'hFFF);
    reg_write_strobed(A_DELAY, 32'h0000_1234, 4'b0001);
    reg_read(A_DELAY);
    reg_write_strobed(A_DELAY, 32'h0000_1000, 4'b0010);
    reg_write_strobed(A_DELAY, 32'h0000_0A00, 4'b0010);
    reg_write_strobed(A_DELAY, 32'h1234_0000, 4'b1100);
    reg_read(A_DELAY);
    reg_write_strobed(A_CONTROL, 32'h1, 4'b0010);
    reg_read(A_CONTROL);
    reg_write_strobed(A_CONTROL, 32'h1, 4'b0001);
    reg_read(A_CONTROL);
    reg_write(A_CONTROL, 32'hFFFF_FFFE);
    reg_read(A_CONTROL);
    reg_write(A_CONTROL, 32'h8000_0101);
    reg_read(A_CONTROL);
    reg_write_strobed(A_CONTROL, 32'hFFFF_FFFE, 4'b1110);
    reg_read(A_CONTROL);
    reg_write(A_CONTROL, 32'h0);
    reg_write_strobed(A_COMMAND, 32'h1, 4'b1110);
    reg_write(A_COMMAND, 32'h2);
    wait_cycles(40);
    reg_read(A_STATUS);

    // a read and a write together
    fork
      reg_write(A_FORGET, 32'd11);
      reg_read(A_FORGET);
    join
    fork
      reg_write(A_DELAY, 32'd3);
      reg_read(A_STATUS);
    join
    reg_read(A_FORGET);
    read_pair(A_FORGET, A_DELAY, 6);
    read_pair(A_STATUS, 8'h30, 3);
    write_pair(A_FORGET, 32'd7, A_DELAY, 32'd19, 6);
    write_pair(A_DELAY, 32'h2000, A_FORGET, 32'd10, 4);
    reg_read(A_FORGET);
    configure(9, 3, 0);

    // a start while the capture is busy, then COMMAND bits that make no pulse
    start_block(b0, 0);
    wait_cycles(20);
    start_refused(0);
    wait_cycles(40);
    reg_read(A_STATUS);
    reg_write(A_COMMAND, 32'hFFFF_FFFC);
    reg_write_strobed(A_COMMAND, 32'h3, 4'b1110);
    wait_cycles(40);
    reg_read(A_STATUS);
    wait_cycles(pick(R_MAIN, 12));
    ref_hold = 0;
    wait_capture(b0);

    // coefficient reads and register writes while block 0 updates
    weight_patterns(blk_cap[b0] + 12000);
    reg_write(A_COMMAND, 32'h2);
    configure(11, 7, 0);
    start_block(b1, 1);
    wait_capture(b1);

    // no bank is free now
    wait_cycles(20);
    start_refused(0);
    wait_cycles(40);
    reg_read(A_STATUS);
    reg_write(A_COMMAND, 32'h2);
    wait_cycles(40);
    reg_read(A_STATUS);
    start_refused(1);
    wait_cycles(40);
    reg_read(A_STATUS);
    weight_patterns(blk_cap[b0] + 256 * upd - 3000);
    while (blk_first[b0] == INF)
      @(negedge clk);
    weight_sweep();
    reg_read(A_STATUS);
    wait_words(b0, 256);
    weight_patterns(blk_port[b0][255] + 256 * upd - 2000);
    while (blk_first[b1] == INF)
      @(negedge clk);
    weight_sweep();
    poll_last_word(b1);
    wait_words(b1, 256);
    reg_read(A_STATUS);
    print_model(b0);
    print_model(b1);
  endtask

  task automatic run_core_reset();
    int b0;
    int b1;
    int b2;
    int b3;
    int b4;
    logic [1:0] resp;
    logic [31:0] data;
    longint t_hs;
    longint t_r;
    bit ok;
    int held_index;
    set_channel(0);
    ready_mode = 1;
    ready_percent = 70;
    configure(7, 4, 1);
    ref_hold = 0;
    start_block(b0, 1);
    wait_capture(b0);
    start_block(b1, 1);
    wait_capture(b1);
    busy_for(20 * upd, 4'b0011, 200, 600);

    // Core reset alone in mid-traffic, with a read in flight. The WEIGHT_I read before it
    // leaves a copy in the holding register, which the WEIGHT_Q read after it must return.
    held_index = pick(R_MAIN, 16);
    reg_read(8'h80 + 8'(8 * held_index));
    fork
      reg_read(A_STATUS);
      begin
        wait_cycles(pick(R_MAIN, 6));
        core_reset_pulse(4 + pick(R_MAIN, 2));
      end
    join
    reg_read_timed(A_STATUS, 0, 0, data, t_r);
    reg_read(8'h84 + 8'(8 * held_index));
    if (rd_data == '0)
      fail("stimulus: the Q part copied before the core reset was zero");
    wait_cycles(30);
    reg_read(A_STATUS);
    reg_read(A_CONTROL);
    reg_read(A_DELAY);
    reg_read(A_FORGET);
    weight_pair(pick(R_MAIN, 16), 0);
    busy_for(1500, 4'b0011, 100, 300);

    // a long core reset, shown in STATUS, with START refused by SLVERR
    core_reset_begin();
    wait_cycles(30);
    reg_read(A_STATUS);
    reg_write(A_COMMAND, 32'h3);
    reg_write(A_COMMAND, 32'h2);
    reg_write(A_FORGET, 32'd10);
    reg_read(A_FORGET);
    weight_pair(pick(R_MAIN, 16), 0);
    ref_hold = 1;
    wait_cycles(4);
    ref_inject_t = cyc + 1;
    core_reset_end();
    wait_cycles(40);
    reg_read(A_STATUS);

    // Keep-P after a core reset starts from delta I. The only sample since came in
    // the first cycle after the reset pin rose, while the core was still in reset,
    // so x(-1) is zero.
    start_block(b2, 1);
    wait_capture(b2);
    start_block(b3, 1);
    wait_capture(b3);
    busy_until_words(b2, 256, 4'b0011, 1500, 4000);
    busy_until_words(b3, 90 + pick(R_MAIN, 60), 4'b0011, 1500, 4000);

    // A core reset while bank 1 separates and the output buffer is full. One
    // sample in the third cycle after it becomes x(-1).
    ready_mode = 2;
    wait_cycles(pick_range(R_MAIN, 20, 60));
    ref_hold = 1;
    core_reset_pulse(4);
    ref_inject_t = cyc + 4;
    ready_mode = 1;
    wait_cycles(20);
    reg_read(A_STATUS);
    wait_cycles(300);
    reg_read(A_STATUS);
    start_block(b4, 1);
    wait_capture(b4);
    busy_until_words(b4, 256, 4'b0011, 2000, 5000);
    wait_cycles(30);
    reg_read(A_STATUS);
    print_model(b2);
    print_model(b3);
    print_model(b4);
    if (!blk_restart[b2] || !blk_restart[b4])
      fail("stimulus: keep-P blocks after a core reset did not restart in the reference");

    reset_entry_sweep();
  endtask

  // STATUS reads and the output port around the entry of minimum-length core resets, with f the
  // first clk edge that samples rst_n low. A train of back-to-back reads shows every sixth
  // cycle, so f moves by one cycle against the train from reset to reset, and six resets
  // together show every cycle from f - 3 on. Six resets find a start armed and six a block held
  // in separation by a low sep_ready, which rises in cycle f so that the port would hand over
  // any word it shows.
  localparam int ENTRY_FIRST = -3;
  localparam int ENTRY_LAST = 12;
  localparam int ENTRY_PHASES = 6;

  int entry_shown[$];
  logic [31:0] entry_value[$];
  int entry_row[$];

  task automatic entry_reset(input int phase, input int row);
    longint f;
    cfg_drive_point();
    f = cyc + 14 + phase;
    trace_row = row;
    trace_from = f - 4;
    fork
      begin
        read_train(8);
        foreach (train_data[n]) begin
          entry_shown.push_back(int'(train_t_ar[n] + 1 - f));
          entry_value.push_back(train_data[n]);
          entry_row.push_back(row);
        end
      end
      begin
        while (cyc < f - 1)
          @(negedge clk);
        ready_from = f;
        core_reset_pulse(4);
      end
    join
    wait_cycles(40);
    trace_from = -1;
  endtask

  function automatic void entry_judge(input string setting, input int first_row, input int rows);
    int enter;
    int leave;
    bit seen[ENTRY_LAST - ENTRY_FIRST + 1];
    bit first_seen;
    logic [31:0] first_value;
    enter = 1000;
    leave = -1000;
    foreach (seen[o])
      seen[o] = 0;
    foreach (entry_shown[n])
      if (entry_row[n] >= first_row && entry_row[n] < first_row + rows && entry_value[n][0] === 1'b1) begin
        if (entry_shown[n] < enter)
          enter = entry_shown[n];
        if (entry_shown[n] > leave)
          leave = entry_shown[n];
      end
    if (leave < enter) begin
      fail($sformatf("core reset entry, %s: no STATUS read showed CORE_RESET", setting));
      return;
    end
    $display("core reset entry, %s: STATUS shows CORE_RESET in cycles f + %0d to f + %0d of a reset sampled low at edges f to f + 3",
             setting, enter, leave);

    // every read, against the interface's rule
    foreach (entry_shown[n]) begin
      int o;
      logic [31:0] v;
      if (entry_row[n] < first_row || entry_row[n] >= first_row + rows)
        continue;
      o = entry_shown[n];
      v = entry_value[n];
      if (o >= ENTRY_FIRST && o <= ENTRY_LAST)
        seen[o - ENTRY_FIRST] = 1;
      if (o >= enter && o <= leave) begin
        if (v !== 32'h0000_0009)
          fail($sformatf("core reset entry, %s: STATUS showing cycle f + %0d read %h, expected 00000009", setting, o, v));
      end else if (o > leave) begin
        if (v !== 32'h0000_0028)
          fail($sformatf("core reset entry, %s: STATUS showing cycle f + %0d, after the reset, read %h, expected 00000028",
                         setting, o, v));
      end
    end

    // all reads before the reset of one row see the same state
    for (int row = first_row; row < first_row + rows; row++) begin
      first_seen = 0;
      foreach (entry_shown[n])
        if (entry_row[n] == row && entry_shown[n] < enter) begin
          if (!first_seen) begin
            first_value = entry_value[n];
            first_seen = 1;
          end else if (entry_value[n] !== first_value)
            fail($sformatf("core reset entry, %s: STATUS showing cycle f + %0d read %h before the reset, earlier %h",
                           setting, entry_shown[n], entry_value[n], first_value));
        end
    end

    for (int o = ENTRY_FIRST; o <= leave + 2 && o <= ENTRY_LAST; o++)
      if (!seen[o - ENTRY_FIRST])
        fail($sformatf("core reset entry, %s: no STATUS read showed cycle f + %0d", setting, o));

    // the output port in every cycle that STATUS shows in reset
    for (int row = first_row; row < first_row + rows; row++)
      for (int o = enter; o <= leave; o++)
        if (trace_valid[row][o + 4]) begin
          if (trace_ready[row][o + 4])
            fail($sformatf("core reset entry, %s, reset %0d: a word was taken at edge f + %0d, with sep_valid high in cycle f + %0d, which STATUS shows in reset",
                           setting, row, o + 1, o));
          else
            fail($sformatf("core reset entry, %s, reset %0d: sep_valid high in cycle f + %0d, which STATUS shows in reset",
                           setting, row, o));
        end
  endfunction

  task automatic reset_entry_sweep();
    int b;
    int row;
    ready_mode = 2;
    ref_hold = 1;
    row = 0;

    // a start armed
    for (int phase = 0; phase < ENTRY_PHASES; phase++) begin
      start_block(b, 0);
      entry_reset(phase, row);
      row++;
    end
    entry_judge("start armed", 0, ENTRY_PHASES);

    // a block whose words wait on a low sep_ready
    for (int phase = 0; phase < ENTRY_PHASES; phase++) begin
      ready_mode = 2;
      start_block(b, 1);
      while (blk_first[b] == INF)
        @(negedge clk);
      wait_cycles(100);
      ref_hold = 1;
      ready_mode = 3;
      ready_from = INF;
      entry_reset(phase, row);
      row++;
    end
    entry_judge("words waiting", ENTRY_PHASES, ENTRY_PHASES);
    for (int row = ENTRY_PHASES; row < 2 * ENTRY_PHASES; row++)
      for (int c = 0; c < 4; c++)
        if (!trace_valid[row][c])
          fail($sformatf("stimulus: no word waited on sep_valid in cycle f - %0d", 4 - c));
  endtask

  // A master that is not reset offers a write (address and data together) and a read in one
  // cfg_clk cycle near the entry of a minimum-length configuration reset, and holds them until
  // they are taken. Edges are counted in clk edges, and cfg_clk rises on every second one.
  task automatic free_master(input longint offer, input int j);
    longint aw_t;
    longint w_t;
    longint ar_t;
    int b_count;
    int r_count;
    int n;
    int last;
    longint e;
    aw_t = INF;
    w_t = INF;
    ar_t = INF;
    b_count = 0;
    r_count = 0;
    while (cyc < offer)
      @(negedge clk);
    if (cfg_clk !== 1'b1)
      fail("testbench: the free master's offer is not at a cfg_clk edge");

    // drive at the start of each cfg_clk cycle, sample just before its end
    last = 1000;
    for (n = 0; n < last; n++) begin
      if (n > 0)
        cfg_drive_point();
      s_axi_awvalid = aw_t == INF;
      s_axi_awaddr = A_COMMAND;
      s_axi_wvalid = w_t == INF;
      s_axi_wdata = 32'h0;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = ar_t == INF;
      s_axi_araddr = A_INFO;
      s_axi_bready = 1;
      s_axi_rready = 1;
      cfg_sample_point();
      e = cyc + 1;
      if (s_axi_bvalid === 1'b1) begin
        b_count++;
        if (aw_t == INF || w_t == INF)
          fail($sformatf("free master, offer in cycle k + %0d: write response at edge %0d before the write was taken", j, e));
        else if (b_count == 1 && s_axi_bresp !== OKAY)
          fail($sformatf("free master, offer in cycle k + %0d: write answered %b", j, s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        r_count++;
        if (ar_t == INF)
          fail($sformatf("free master, offer in cycle k + %0d: read data at edge %0d before the read was taken", j, e));
        else if (r_count == 1 && (s_axi_rresp !== OKAY || s_axi_rdata !== 32'(lanes)))
          fail($sformatf("free master, offer in cycle k + %0d: INFO read answered %b with %h", j, s_axi_rresp, s_axi_rdata));
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_t = e;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_t = e;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_t = e;
        rd_expect_r = 1;
      end
      if (aw_t < INF && w_t < INF && e == lmax(aw_t, w_t))
        wr_expect_b = 1;

      // watch for a second answer for 16 cfg_clk cycles after the transfers end
      if (last == 1000 && b_count > 0 && r_count > 0 && cfgr_rise[$] < INF)
        last = n + 16;
      if (n > 60 && last == 1000)
        break;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    $display("free master, offer in cfg_clk cycle k + %0d: address, data and read taken at cfg_clk edges k + %0d, %0d and %0d, answered %0d and %0d times (cfg_rst_n sampled low at edges k to k + %0d)",
             j, (aw_t - cfgr_fall[$]) / 2, (w_t - cfgr_fall[$]) / 2, (ar_t - cfgr_fall[$]) / 2, b_count, r_count,
             (cfgr_rise[$] - cfgr_fall[$]) / 2 - 1);

    foreach (cfgr_fall[k]) begin
      if (in_bank_reset(k, aw_t) || in_bank_reset(k, w_t) || in_bank_reset(k, ar_t))
        fail($sformatf("free master, offer in cycle k + %0d: a transfer was taken at an edge at which the register bank is in reset (address %0d, data %0d, read %0d)",
                       j, aw_t, w_t, ar_t));
    end
    if (aw_t == INF || w_t == INF || ar_t == INF)
      fail($sformatf("free master, offer in cycle k + %0d: a transfer was never taken (address %0d, data %0d, read %0d)", j, aw_t, w_t, ar_t));
    // A transfer taken before the bank's reset is in progress when the reset comes, and the
    // interface lets the reset drop its answer. Every other transfer is answered exactly once.
    if (aw_t < INF && w_t < INF && (b_count > 1 || (b_count == 0 && lmax(aw_t, w_t) >= cfgr_fall[$] + 4)))
      fail($sformatf("free master, offer in cycle k + %0d: the write taken at edge %0d (cfg_clk edge k + %0d) was answered %0d times",
                     j, lmax(aw_t, w_t), (lmax(aw_t, w_t) - cfgr_fall[$]) / 2, b_count));
    if (ar_t < INF && (r_count > 1 || (r_count == 0 && ar_t >= cfgr_fall[$] + 4)))
      fail($sformatf("free master, offer in cycle k + %0d: the read taken at edge %0d (cfg_clk edge k + %0d) was answered %0d times",
                     j, ar_t, (ar_t - cfgr_fall[$]) / 2, r_count));
  endtask

  // the offer from three cfg_clk cycles before the first edge that samples the pin low to
  // four after it
  task automatic free_master_sweep();
    longint k;
    for (int j = -3; j <= 4; j++) begin
      cfg_drive_point();
      k = cyc + 10;
      fork
        begin
          while (cyc < k - 1)
            @(negedge clk);
          cfg_reset_pulse(4);
        end
        free_master(k + 2 * j, j);
      join
      if (cfgr_fall[$] != k)
        fail("testbench: the configuration reset is not at the planned edge");
      wait_cycles(20);
      reg_read(A_CONTROL);
      reg_read(A_FORGET);
    end
  endtask

  task automatic run_cfg_reset();
    int b0;
    int b1;
    logic [1:0] resp;
    logic [31:0] data;
    longint t_hs;
    longint t_r;
    bit ok;
    int held_index;
    set_channel(0);
    ready_mode = 1;
    ready_percent = 80;
    configure(11, 9, 1);
    ref_hold = 0;
    start_block(b0, 1);
    wait_capture(b0);
    busy_for(10 * upd, 4'b0011, 200, 600);

    // configuration reset alone while a write waits for its data and a read is in flight
    fork
      axi_write(A_FORGET, 32'd6, 4'hF, 0, 20, resp, t_hs, ok);
      begin
        wait_cycles(2);
        reg_read(A_FORGET);
      end
      begin
        wait_cycles(5);
        cfg_reset_pulse(4);
      end
    join
    if (ok)
      fail("a write cut by the configuration reset still completed");
    fork
      reg_read_timed(A_FORGET, 0, 0, data, t_r);
      reg_write_full(A_DELAY, 32'd21, 4'hF, 0, 0, resp, t_hs, ok);
    join
    reg_read(A_CONTROL);
    reg_read(A_DELAY);
    reg_read(A_STATUS);

    // A configuration reset empties the holding register, so WEIGHT_Q reads the weight
    // as it is then. Two updates pass in between, so that the copy would be stale.
    held_index = pick(R_MAIN, 16);
    reg_read(8'h80 + 8'(8 * held_index));
    wait_cycles(upd);
    cfg_reset_pulse(4);
    wait_cycles(upd);
    reg_read(8'h84 + 8'(8 * held_index));
    busy_until_words(b0, 256, 4'b0011, 2000, 5000);

    // a block whose capture outlives a configuration reset keeps its latched D and m
    configure(6, 300, 0);
    start_block(b1, 1);
    wait_cycles(100);
    cfg_reset_pulse(4);
    reg_read(A_DELAY);
    wait_capture(b1);
    busy_until_words(b1, 256, 4'b0011, 2000, 5000);
    reg_read(A_STATUS);
    print_model(b0);
    print_model(b1);

    free_master_sweep();
    reg_read(A_STATUS);
  endtask

  // each reset in each cycle of the start transfer
  task automatic sweep_status(input logic [1:0] start_resp, input bit start_ok, input bit must_accept,
                              input bit never_taken, output bit accepted);
    logic [31:0] data;
    longint t_r;
    logic [1:0] resp;
    longint t_ar;
    bit ok;
    axi_read(A_STATUS, data, resp, t_r, ok);
    accepted = 0;
    if (!ok || resp !== OKAY) begin
      fail("STATUS read failed in the start sweep");
      return;
    end
    accepted = data[31:24] != 8'd0;
    if (data[0] !== 1'b0 || data[2] !== 1'b0 || data[23:16] !== 8'd0 || data[31:24] > 8'd1)
      fail($sformatf("start sweep: STATUS %h", data));
    if (data[1] !== data[24] || data[5] !== !data[1])
      fail($sformatf("start sweep: STATUS %h, CAPTURE_BUSY and START_READY do not match the accepted count", data));
    if (start_ok && start_resp === SLVERR && accepted)
      fail("start sweep: START answered SLVERR and was still taken");
    if (must_accept && !accepted)
      fail("start sweep: START answered OKAY and was lost");
    if (never_taken && accepted)
      fail("start sweep: a start was taken although its write never reached the port");
  endtask

  task automatic run_start_sweep();
    int b0;
    int b1;
    logic [1:0] resp;
    longint t_hs;
    bit ok;
    bit accepted;
    longint issue;
    set_channel(0);
    ready_mode = 0;
    configure(8, 0, 0);
    ref_hold = 1;

    // The write's address and data reach the port at edge issue, and the reset pin falls at issue + k.
    for (int k = -8; k <= 10; k++) begin
      cfg_drive_point();
      issue = cyc + 9;
      fork
        axi_write(A_COMMAND, 32'h1, 4'hF, 3, 3, resp, t_hs, ok);
        begin
          while (cyc < issue + k - 1)
            @(negedge clk);
          core_reset_pulse(4);
        end
      join
      wait_cycles(40);
      if (!ok || (resp !== OKAY && resp !== SLVERR))
        fail($sformatf("start sweep: START with a core reset at offset %0d answered %b", k, resp));
      sweep_status(resp, ok, 0, 0, accepted);
      $display("start sweep, core reset at %0d: response %b, start %s", k, resp, accepted ? "taken" : "not taken");
      if (accepted) begin
        core_reset_pulse(4);
        wait_cycles(20);
      end
    end

    for (int k = -8; k <= 12; k++) begin
      configure(7, 5, 1);
      cfg_drive_point();
      issue = cyc + 9;
      fork
        axi_write(A_COMMAND, 32'h1, 4'hF, 3, 3, resp, t_hs, ok);
        begin
          while (cyc < issue + k - 1)
            @(negedge clk);
          cfg_reset_pulse(4);
        end
      join
      wait_cycles(30);
      sweep_status(resp, ok, ok && resp === OKAY, t_hs == INF, accepted);
      $display("start sweep, configuration reset at %0d: %s, start %s", k,
               ok ? "answered" : (t_hs == INF ? "dropped before the handshake" : "response dropped"),
               accepted ? "taken" : "not taken");
      reg_read(A_CONTROL);
      reg_read(A_DELAY);
      reg_read(A_FORGET);
      if (ok && resp !== OKAY)
        fail($sformatf("start sweep: START with a configuration reset at offset %0d answered %b", k, resp));
      if (accepted) begin
        core_reset_pulse(4);
        wait_cycles(20);
      end
    end

    // both resets together at their minimum length from a busy state
    configure(10, 3, 0);
    ref_hold = 0;
    ready_mode = 1;
    ready_percent = 50;
    start_block(b0, 1);
    wait_capture(b0);
    busy_for(pick_range(R_MAIN, 400, 8000), 4'b0011, 100, 400);
    fork
      reg_read(A_STATUS);
      begin
        wait_cycles(pick(R_MAIN, 5));
        fork
          core_reset_pulse(4);
          cfg_reset_pulse(4);
        join
      end
    join
    fork
      reg_read_timed(A_INFO, 0, 0, data_unused, t_unused);
      reg_write_full(A_FORGET, 32'd9, 4'hF, 0, 0, resp, t_hs, ok);
    join
    wait_cycles(30);
    reg_read(A_STATUS);
    reg_read(A_CONTROL);
    reg_read(A_DELAY);
    reg_read(A_FORGET);
    weight_pair(pick(R_MAIN, 16), 0);
    configure(9, 6, 1);
    start_block(b1, 1);
    wait_capture(b1);
    busy_until_words(b1, 256, 4'b0011, 2000, 5000);
    reg_read(A_STATUS);
    print_model(b1);
  endtask

  // watchdog and sequence
  longint max_cycles = 0;

  initial begin : watchdog
    wait (max_cycles > 0);
    while (cyc < max_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
    finish_run();
  end

  initial begin : main_sequence
    string test;
    int seed;
    int budget;
    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < 4; k++)
      rng_state[k] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 3 + k + 1);
    for (int k = 0; k < 4; k++)
      void'(next_random(k));
    init_blocks();
    for (int k = 0; k < nhist; k++) begin
      hist_v[k] = 0;
      hist_y[k] = '0;
    end
    for (int j = 0; j < n16; j++) begin
      gain_i[j] = 0;
      gain_q[j] = 0;
    end
    case (test)
      "workload": budget = 3;
      "stalls": budget = 3;
      "levels": budget = 3;
      "keep_p": budget = 3;
      "gapped": budget = 3;
      "registers": budget = 2;
      "core_reset": budget = 11;
      "cfg_reset": budget = 2;
      "start_sweep": budget = 2;
      "extremes": budget = 3;
      "zero_stretch": budget = STRETCH_BLOCKS + 2;
      "overflow": budget = 3;
      default: begin
        fail($sformatf("unknown test '%s'", test));
        finish_run();
      end
    endcase
    max_cycles = 20000;
    bring_up();
    max_cycles = 60000 + budget * 270 * upd;
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "levels": run_levels();
      "keep_p": run_keep_p();
      "gapped": run_gapped();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "extremes": run_extremes();
      "zero_stretch": run_zero_stretch();
      "overflow": run_overflow();
      default: run_start_sweep();
    endcase
    wait_cycles(50);
    for (int b = 0; b < nblk; b++)
      if (blk_alive[b] && blk_words[b] != 256)
        fail($sformatf("block %0d: %0d of 256 words seen", b, blk_words[b]));
    check_status_edges();
    $display("run %s ended at clk cycle %0d", test, cyc);
    $display("checked %0d shown output words, %0d STATUS reads (%0d in reset, %0d across a reset edge, %0d exact edge checks), %0d weight reads, %0d reads in all",
             words_checked, status_checked, status_in_reset, status_skipped, edges_checked, weights_checked, registers_checked);
    finish_run();
  end

endmodule
