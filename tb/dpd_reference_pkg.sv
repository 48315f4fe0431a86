// Testbench reference of the separator arithmetic, bit-exact to the specification's number formats

package dpd_reference_pkg;

  localparam longint ONE = 64'sd1;
  localparam longint HUGE = ONE <<< 61;
  localparam int DELTA_EXPONENT = -21;

  function automatic longint magnitude(input longint x);
    return (x < 0) ? -x : x;
  endfunction

  // position of the leading one, for x >= 1
  function automatic int msb(input longint x);
    int i;
    i = 62;
    while (i >= 0 && !x[i])
      i--;
    return i;
  endfunction

  // symmetric saturation to b bits
  function automatic longint sat(input longint x, input int bits);
    longint limit;
    limit = (ONE <<< (bits - 1)) - 1;
    if (x > limit)
      return limit;
    if (x < -limit)
      return -limit;
    return x;
  endfunction

  function automatic longint clamp16(input longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  // RNE(x / 2^sh), or an exact left shift for sh <= 0. A left shift that would
  // leave the 64-bit range is clamped to 2^61, which every later saturation still
  // sees as far out of range.
  function automatic longint scale(input longint x, input int sh);
    longint q;
    longint r;
    longint half;
    if (x == 0)
      return 0;
    if (sh <= 0) begin
      if (-sh > 60 - msb(magnitude(x)))
        return (x > 0) ? HUGE : -HUGE;
      return x <<< (-sh);
    end
    if (sh >= 62)
      return 0;
    q = x >>> sh;
    r = x - (q <<< sh);
    half = ONE <<< (sh - 1);
    if (r > half || (r == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  class dpd_reference;

    // loop bounds held in variables, so that the simulator keeps the loops rolled
    int taps = 16;
    int chains = 8;

    // matrix mantissas, exponent and the shift for the next update
    longint mat_i[16][16];
    longint mat_q[16][16];
    int exponent;
    int shift;
    bit from_delta;
    bit p_valid;
    bit spread;
    bit grown;
    int grown_exponent;
    bit damaged;
    bit damaged_at_start;
    bit spread_at_start;
    bit grown_at_start;

    longint w_i[16];
    longint w_q[16];

    // smallest pi shift and range of the pass B exponent t within a block
    int sp_low;
    int t_low;
    int t_high;

    // pi, gain and pass B exponent of the last update
    longint last_pi_i[16];
    longint last_pi_q[16];
    longint last_k_i[16];
    longint last_k_q[16];
    int last_t;

    // flags of the last update
    bit flag_exponent;
    bit flag_denominator;
    bit flag_matrix;
    bit flag_weight;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int j = 0; j < taps; j++) begin
        w_i[j] = 0;
        w_q[j] = 0;
      end
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          mat_i[i][j] = 0;
          mat_q[i][j] = 0;
        end
      exponent = DELTA_EXPONENT;
      shift = 0;
      from_delta = 1;
      p_valid = 0;
      spread = 0;
      grown = 0;
      grown_exponent = DELTA_EXPONENT;
      damaged = 0;
      flag_exponent = 0;
      flag_denominator = 0;
      flag_matrix = 0;
      flag_weight = 0;
    endfunction

    // keep-P decision at a block's first update, 1 when P is kept
    function bit begin_block(input bit keep);
      bit kept;
      kept = keep && p_valid && !spread && !grown && !damaged;
      spread_at_start = spread;
      grown_at_start = grown;
      damaged_at_start = damaged;
      p_valid = 0;
      damaged = 0;
      from_delta = !kept;
      sp_low = 1000;
      t_low = 1000;
      t_high = -1000;
      return kept;
    endfunction

    function void end_block();
      p_valid = 1;
    endfunction

    // renormalized entries M' and their 20-bit operands, as the next update reads them
    function void operands(output longint mp_i[16][16], output longint mp_q[16][16],
                           output longint op_i[16][16], output longint op_q[16][16]);
      int s_cur;
      s_cur = from_delta ? 0 : shift;
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          longint raw_i;
          longint raw_q;
          if (from_delta) begin
            raw_i = (i == j) ? (ONE <<< 29) : 0;
            raw_q = 0;
          end else begin
            raw_i = mat_i[i][j];
            raw_q = mat_q[i][j];
          end
          if (s_cur >= 0) begin
            mp_i[i][j] = raw_i <<< s_cur;
            mp_q[i][j] = raw_q <<< s_cur;
          end else begin
            mp_i[i][j] = scale(raw_i, 1);
            mp_q[i][j] = scale(raw_q, 1);
          end
          op_i[i][j] = sat(scale(mp_i[i][j], 12), 20);
          op_q[i][j] = sat(scale(mp_q[i][j], 12), 20);
        end
    endfunction

    // pass A sums A_i, before the scaling by 1/lambda
    function void pass_a(input longint op_i[16][16], input longint op_q[16][16],
                         input longint ui[16], input longint uq[16],
                         output longint a_i[16], output longint a_q[16]);
      for (int i = 0; i < taps; i++) begin
        a_i[i] = 0;
        a_q[i] = 0;
        for (int j = 0; j < taps; j++) begin
          a_i[i] += op_i[i][j] * ui[j] - op_q[i][j] * uq[j];
          a_q[i] += op_i[i][j] * uq[j] + op_q[i][j] * ui[j];
        end
      end
    endfunction

    function void update(input longint ui[16], input longint uq[16],
                         input longint yi, input longint yq, input int m);
      longint op_i[16][16];
      longint op_q[16][16];
      longint mp_i[16][16];
      longint mp_q[16][16];
      longint pi_i[16];
      longint pi_q[16];
      longint b_i[16];
      longint b_q[16];
      longint k_i[16];
      longint k_q[16];
      longint aw_i[16];
      longint aw_q[16];
      longint a_i[16];
      longint a_q[16];
      longint bmax;
      longint s_sum;
      longint one;
      longint sum_term;
      longint v;
      longint dm;
      longint r;
      longint f_i;
      longint f_q;
      longint fmax;
      longint eps_i;
      longint eps_q;
      longint g_i;
      longint g_q;
      longint h_i;
      longint h_q;
      longint n_i;
      longint n_q;
      longint nmax;
      longint dmin;
      longint d_i;
      longint d_q;
      longint limit32;
      int s_cur;
      int e_cur;
      int e_upd;
      int sp;
      int e_pi;
      int es;
      int ea;
      int q;
      int ed;
      int e_k;
      int se;
      int e_e;
      int t;
      int s_req;
      int e_next;

      flag_exponent = 0;
      flag_denominator = 0;
      flag_matrix = 0;
      flag_weight = 0;
      limit32 = (ONE <<< 31) - 1;

      // renormalized reads and 20-bit operands
      s_cur = from_delta ? 0 : shift;
      e_cur = from_delta ? DELTA_EXPONENT : exponent;
      e_upd = e_cur - s_cur;
      operands(mp_i, mp_q, op_i, op_q);
      from_delta = 0;

      // pass A
      pass_a(op_i, op_q, ui, uq, a_i, a_q);
      bmax = 0;
      for (int i = 0; i < taps; i++) begin
        b_i[i] = a_i[i] + scale(a_i[i], m);
        b_q[i] = a_q[i] + scale(a_q[i], m);
        if (magnitude(b_i[i]) > bmax)
          bmax = magnitude(b_i[i]);
        if (magnitude(b_q[i]) > bmax)
          bmax = magnitude(b_q[i]);
      end
      sp = (bmax == 0) ? 0 : msb(bmax) - 14;
      for (int i = 0; i < taps; i++) begin
        pi_i[i] = sat(scale(b_i[i], sp), 16);
        pi_q[i] = sat(scale(b_q[i], sp), 16);
      end
      e_pi = e_upd - 3 + sp;
      if (sp < sp_low)
        sp_low = sp;

      // denominator
      s_sum = 0;
      for (int j = 0; j < taps; j++)
        s_sum += ui[j] * pi_i[j] + uq[j] * pi_q[j];
      if (s_sum <= 0) begin
        dm = 32768;
        ed = 0;
        if (s_sum < 0)
          flag_denominator = 1;
      end else begin
        es = msb(s_sum) + e_pi - 15;
        ea = (es > 0) ? es : 0;
        q = e_pi - ea + 8;
        one = (ea <= 23) ? (ONE <<< (23 - ea)) : 0;
        if (q >= 0)
          sum_term = s_sum <<< q;
        else if (q <= -63)
          sum_term = 0;
        else
          sum_term = s_sum >>> (-q);
        v = one + sum_term;
        if (v >= (ONE <<< 24)) begin
          ed = ea + 1;
          dm = v >>> 9;
        end else begin
          ed = ea;
          dm = v >>> 8;
        end
      end

      // gain step and gain
      r = ((ONE <<< 31) - 1) / dm;
      for (int i = 0; i < taps; i++) begin
        k_i[i] = sat(scale(r * pi_i[i], 16), 16);
        k_q[i] = sat(scale(r * pi_q[i], 16), 16);
      end
      e_k = e_pi - ed;

      // a-priori error
      for (int j = 0; j < taps; j++) begin
        aw_i[j] = sat(scale(w_i[j], 12), 20);
        aw_q[j] = sat(scale(w_q[j], 12), 20);
      end
      f_i = yi <<< 16;
      f_q = yq <<< 16;
      for (int j = 0; j < taps; j++) begin
        f_i -= aw_i[j] * ui[j] + aw_q[j] * uq[j];
        f_q -= aw_i[j] * uq[j] - aw_q[j] * ui[j];
      end
      fmax = (magnitude(f_i) > magnitude(f_q)) ? magnitude(f_i) : magnitude(f_q);
      se = (fmax == 0) ? 0 : msb(fmax) - 14;
      eps_i = sat(scale(f_i, se), 16);
      eps_q = sat(scale(f_q, se), 16);
      e_e = se - 31;

      // pass B with the Hermitian rule
      t = e_k + e_pi - e_upd;
      if (t < t_low)
        t_low = t;
      if (t > t_high)
        t_high = t;
      last_pi_i = pi_i;
      last_pi_q = pi_q;
      last_k_i = k_i;
      last_k_q = k_q;
      last_t = t;
      nmax = 0;
      dmin = HUGE;
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          if (j >= i) begin
            g_i = k_i[i] * pi_i[j] + k_q[i] * pi_q[j];
            g_q = k_q[i] * pi_i[j] - k_i[i] * pi_q[j];
          end else begin
            g_i = pi_i[i] * k_i[j] + pi_q[i] * k_q[j];
            g_q = pi_q[i] * k_i[j] - pi_i[i] * k_q[j];
          end
          h_i = mp_i[i][j] + scale(mp_i[i][j], m);
          h_q = mp_q[i][j] + scale(mp_q[i][j], m);
          n_i = h_i - scale(g_i, -t);
          n_q = h_q - scale(g_q, -t);
          if (magnitude(n_i) > limit32)
            flag_matrix = 1;
          if (i != j && magnitude(n_q) > limit32)
            flag_matrix = 1;
          n_i = sat(n_i, 32);
          n_q = (i == j) ? 0 : sat(n_q, 32);
          mat_i[i][j] = n_i;
          mat_q[i][j] = n_q;
          if (magnitude(n_i) > nmax)
            nmax = magnitude(n_i);
          if (magnitude(n_q) > nmax)
            nmax = magnitude(n_q);
          if (i == j && n_i < dmin)
            dmin = n_i;
        end

      // weights
      for (int i = 0; i < taps; i++) begin
        d_i = k_i[i] * eps_i + k_q[i] * eps_q;
        d_q = k_q[i] * eps_i - k_i[i] * eps_q;
        d_i = w_i[i] + scale(d_i, -(e_k + e_e + 28));
        d_q = w_q[i] + scale(d_q, -(e_k + e_e + 28));
        if (magnitude(d_i) > limit32 || magnitude(d_q) > limit32)
          flag_weight = 1;
        w_i[i] = sat(d_i, 32);
        w_q[i] = sat(d_q, 32);
      end

      // shift and exponent of the next update
      s_req = (nmax == 0) ? 0 : 29 - msb(nmax);
      e_next = e_upd - s_req;

      // Judged before the exponent's clamp. An exponent above delta's means that the largest
      // entry has reached twice delta.
      grown_exponent = e_next;
      grown = e_next > DELTA_EXPONENT;
      if (e_next > 127) begin
        e_next = 127;
        flag_exponent = 1;
      end else if (e_next < -128) begin
        e_next = -128;
        flag_exponent = 1;
      end
      exponent = e_upd;
      shift = e_upd - e_next;
      spread = (dmin <= 0) || ((dmin <<< 12) < nmax);

      // a saturated exponent or entry anywhere in the block bars keeping its matrix
      if (flag_exponent || flag_matrix)
        damaged = 1;
    endfunction

    // one output word from the current weights
    function logic [255:0] separate(input longint ui[16], input longint uq[16],
                                    input longint yi, input longint yq);
      longint t_i[16];
      longint t_q[16];
      longint aw_i;
      longint aw_q;
      longint tot_i;
      longint tot_q;
      longint out_i;
      longint out_q;
      logic [255:0] word;
      tot_i = 0;
      tot_q = 0;
      for (int j = 0; j < taps; j++) begin
        aw_i = sat(scale(w_i[j], 12), 20);
        aw_q = sat(scale(w_q[j], 12), 20);
        t_i[j] = aw_i * ui[j] + aw_q * uq[j];
        t_q[j] = aw_i * uq[j] - aw_q * ui[j];
        tot_i += t_i[j];
        tot_q += t_q[j];
      end
      for (int c = 0; c < chains; c++) begin
        out_i = clamp16(scale((yi <<< 16) - tot_i + t_i[2 * c] + t_i[2 * c + 1], 16));
        out_q = clamp16(scale((yq <<< 16) - tot_q + t_q[2 * c] + t_q[2 * c + 1], 16));
        word[32 * c +: 16] = out_i[15:0];
        word[32 * c + 16 +: 16] = out_q[15:0];
      end
      return word;
    endfunction

  endclass

endpackage
