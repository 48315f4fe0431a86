// Unit test of dpd_gain_step over every mantissa Dm, then random sums and exponents
`timescale 1ns / 1ps

module dpd_gain_step_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [37:0] total = '0;
  logic signed [9:0]  e_pi = '0;
  logic [15:0]        reciprocal;
  logic [8:0]         ed;
  logic               clamped;

  always #0.444 clk = !clk;

  dpd_gain_step dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .total      (total),
    .e_pi       (e_pi),
    .reciprocal (reciprocal),
    .ed         (ed),
    .clamped    (clamped)
  );

  int errors = 0;
  int cases = 0;

  function automatic int msb(longint value);
    int position = -1;
    for (int b = 0; b < 63; b++) begin
      if (value >= (longint'(1) << b)) begin
        position = b;
      end
    end
    return position;
  endfunction

  // Dm and Ed as the specification, section Denominator, defines them
  task automatic reference(input longint s, input int exponent, output int dm, output int d_exp);
    int     es;
    int     ea;
    int     q;
    longint one;
    longint part;
    longint v;
    if (s <= 0) begin
      dm    = 32768;
      d_exp = 0;
      return;
    end
    es   = msb(s) + exponent - 15;
    ea   = es > 0 ? es : 0;
    q    = exponent - ea + 8;
    one  = ea <= 23 ? longint'(1) << (23 - ea) : 0;
    part = q >= 0 ? s << q : (q > -62 ? s >>> -q : 0);
    v    = one + part;
    if (v >= (longint'(1) << 24)) begin
      dm    = int'(v >>> 9);
      d_exp = ea + 1;
    end else begin
      dm    = int'(v >>> 8);
      d_exp = ea;
    end
  endtask

  task automatic check(input longint s, input int exponent);
    int dm;
    int d_exp;
    int expected;
    reference(s, exponent, dm, d_exp);
    expected = int'((64'd1 << 31) - 1) / dm;
    @(negedge clk);
    total = 38'(s);
    e_pi  = 10'(exponent);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (clamped !== (s < 0)) begin
      errors++;
    end
    repeat (9) @(negedge clk);
    cases++;
    if (reciprocal !== 16'(expected) || ed !== 9'(d_exp)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: S %0d E_pi %0d gives R %0d Ed %0d, expected R %0d Ed %0d (Dm %0d)",
                 s, exponent, reciprocal, ed, expected, d_exp, dm);
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // E_pi = -8 makes Dm = 2^15 + S / 2^8, so these sums sweep every mantissa
    for (int k = 0; k < 32768; k++) begin
      check(longint'(k) * 256, -8);
    end

    // Sums across their range, exponents across theirs, and the clamped cases
    for (int n = 0; n < 20000; n++) begin
      longint s;
      int     exponent;
      s        = longint'({$urandom, $urandom} >> (29 + $urandom_range(33)));
      exponent = $urandom_range(294) - 145;
      if (n % 50 == 0) begin
        s = -s;
      end
      check(s, exponent);
    end

    $display("- %0d divisions checked", cases);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
