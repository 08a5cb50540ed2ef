package xpic_model_pkg;

  parameter int TAPS = 3;
  parameter int FRAME_SAMPLES = 256;
  parameter int BEAMS = 4;

  typedef logic [23:0] cplx_t;           // I in 11:0, Q in 23:12
  typedef logic [511:0] line_t;          // tap line or weight line
  typedef logic [TAPS*24-1:0] history_t; // lag k at 24k
  typedef logic [31:0] fb_sample_t;      // X I, X Q, Y I, Y Q from bit 0
  typedef logic [FRAME_SAMPLES*32-1:0] window_t;
  typedef logic [FRAME_SAMPLES*4-1:0] pilot_t;
  typedef logic [4*TAPS*64-1:0] corr_t;  // element e, lag k at 64(eN+k): I low, Q high, 32 bits each

  // ARITHMETIC

  function automatic longint sat12(longint value);
    /*verilator no_inline_task*/
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    /*verilator no_inline_task*/
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint re(cplx_t value);
    /*verilator no_inline_task*/
    return longint'($signed(value[11:0]));
  endfunction

  function automatic longint im(cplx_t value);
    /*verilator no_inline_task*/
    return longint'($signed(value[23:12]));
  endfunction

  function automatic cplx_t cplx(longint i, longint q);
    /*verilator no_inline_task*/
    logic [63:0] i_bits;
    logic [63:0] q_bits;
    i_bits = i;
    q_bits = q;
    return {q_bits[11:0], i_bits[11:0]};
  endfunction

  function automatic longint sign(longint value);
    /*verilator no_inline_task*/
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic logic [15:0] age(logic [15:0] tfn, logic [15:0] frame);
    /*verilator no_inline_task*/
    return tfn - frame;
  endfunction

  // TAP LINE AND WEIGHT LINE

  function automatic cplx_t tap(line_t line, int element, int lag);
    /*verilator no_inline_task*/
    return line[24*(element*TAPS+lag) +: 24];
  endfunction

  function automatic line_t set_tap(line_t line, int element, int lag, cplx_t value);
    /*verilator no_inline_task*/
    line[24*(element*TAPS+lag) +: 24] = value;
    return line;
  endfunction

  function automatic logic [15:0] epoch(line_t line);
    /*verilator no_inline_task*/
    return line[495:480];
  endfunction

  function automatic logic pending(line_t line);
    /*verilator no_inline_task*/
    return line[496];
  endfunction

  function automatic cplx_t weight(line_t line, int beam, int pol, int side);
    /*verilator no_inline_task*/
    return line[24*((2*beam+pol)*2+side) +: 24];
  endfunction

  // Host half-word index h: word h/2, low half when h is even
  function automatic logic [31:0] half_word(line_t line, int h);
    /*verilator no_inline_task*/
    return line[32*h +: 32];
  endfunction

  // MATRIX PRECOMPENSATOR

  function automatic logic [47:0] fir(line_t taps, history_t x_hist, history_t y_hist);
    /*verilator no_inline_task*/
    longint acc_i[2];
    longint acc_q[2];
    cplx_t h;
    cplx_t x;
    int out_pol;
    int in_pol;
    for (out_pol = 0; out_pol < 2; out_pol++) begin
      acc_i[out_pol] = 0;
      acc_q[out_pol] = 0;
      for (in_pol = 0; in_pol < 2; in_pol++)
        for (int k = 0; k < TAPS; k++) begin
          h = tap(taps, 2*out_pol+in_pol, k);
          x = (in_pol == 0) ? x_hist[24*k +: 24] : y_hist[24*k +: 24];
          acc_i[out_pol] += re(h)*re(x) - im(h)*im(x);
          acc_q[out_pol] += re(h)*im(x) + im(h)*re(x);
        end
    end
    return {cplx(sat12(round_shift(acc_i[1], 10)), sat12(round_shift(acc_q[1], 10))),
            cplx(sat12(round_shift(acc_i[0], 10)), sat12(round_shift(acc_q[0], 10)))};
  endfunction

  function automatic history_t shift_history(history_t hist, cplx_t sample);
    /*verilator no_inline_task*/
    return {hist[TAPS*24-25:0], sample};
  endfunction

  // CO-BEAM CANCELLER AND DAC STAGE

  // A muted beam sends nothing and leaks nothing into its neighbours
  function automatic logic [191:0] cobeam(logic [191:0] u, line_t weights, logic [3:0] mute = 4'b0000);
    /*verilator no_inline_task*/
    logic [191:0] dac;
    cplx_t own;
    cplx_t left;
    cplx_t right;
    cplx_t w_left;
    cplx_t w_right;
    longint y_i;
    longint y_q;
    for (int b = 0; b < BEAMS; b++)
      if (mute[b])
        u[b*48 +: 48] = '0;
    for (int b = 0; b < BEAMS; b++)
      for (int p = 0; p < 2; p++) begin
        own = u[(2*b+p)*24 +: 24];
        left = u[(2*((b+BEAMS-1)%BEAMS)+p)*24 +: 24];
        right = u[(2*((b+1)%BEAMS)+p)*24 +: 24];
        w_left = mute[b] ? '0 : weight(weights, b, p, 0);
        w_right = mute[b] ? '0 : weight(weights, b, p, 1);
        y_i = 2048*re(own) - (re(w_left)*re(left) - im(w_left)*im(left))
                           - (re(w_right)*re(right) - im(w_right)*im(right));
        y_q = 2048*im(own) - (re(w_left)*im(left) + im(w_left)*re(left))
                           - (re(w_right)*im(right) + im(w_right)*re(right));
        dac[(2*b+p)*24 +: 24] = cplx(sat12(round_shift(y_i, 11)), sat12(round_shift(y_q, 11)));
      end
    return dac;
  endfunction

  // PILOT SEQUENCE

  // Bit 4n+j is the sign of sample n, component j (X I, X Q, Y I, Y Q); 1 means -1
  function automatic pilot_t pilot(logic [15:0] frame);
    /*verilator no_inline_task*/
    logic [22:0] state;
    logic bit_out;
    pilot_t signs;
    state = {7'h55, frame};
    for (int n = 0; n < FRAME_SAMPLES*4; n++) begin
      bit_out = state[22] ^ state[17];
      state = {state[21:0], bit_out};
      signs[n] = bit_out;
    end
    return signs;
  endfunction

  // PILOT CORRELATOR

  function automatic longint fb_part(fb_sample_t sample, int index);
    /*verilator no_inline_task*/
    return longint'($signed(sample[8*index +: 8]));
  endfunction

  function automatic corr_t correlate(window_t window, logic [15:0] frame);
    /*verilator no_inline_task*/
    pilot_t signs;
    corr_t corr;
    longint sum_i;
    longint sum_q;
    longint f_i;
    longint f_q;
    longint a;
    longint b;
    int in_pol;
    int pilot_pol;
    signs = pilot(frame);
    for (int e = 0; e < 4; e++) begin
      in_pol = e / 2;
      pilot_pol = e % 2;
      for (int k = 0; k < TAPS; k++) begin
        sum_i = 0;
        sum_q = 0;
        for (int n = k; n < FRAME_SAMPLES; n++) begin
          f_i = fb_part(window[32*n +: 32], 2*in_pol);
          f_q = fb_part(window[32*n +: 32], 2*in_pol+1);
          a = signs[4*(n-k) + 2*pilot_pol] ? -1 : 1;
          b = signs[4*(n-k) + 2*pilot_pol + 1] ? -1 : 1;
          sum_i += f_i*a + f_q*b;
          sum_q += f_q*a - f_i*b;
        end
        corr[64*(e*TAPS+k) +: 64] = {sum_q[31:0], sum_i[31:0]};
      end
    end
    return corr;
  endfunction

  function automatic longint corr_re(corr_t corr, int element, int lag);
    /*verilator no_inline_task*/
    return longint'($signed(corr[64*(element*TAPS+lag) +: 32]));
  endfunction

  function automatic longint corr_im(corr_t corr, int element, int lag);
    /*verilator no_inline_task*/
    return longint'($signed(corr[64*(element*TAPS+lag) + 32 +: 32]));
  endfunction

  // SIGN-ERROR LMS

  function automatic line_t lms_step(line_t line, corr_t corr, longint target, int step_shift);
    /*verilator no_inline_task*/
    longint err_i;
    longint err_q;
    cplx_t old_tap;
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < TAPS; k++) begin
        err_i = corr_re(corr, e, k);
        err_q = corr_im(corr, e, k);
        if ((e == 0 || e == 3) && k == 0)
          err_i -= target;
        old_tap = tap(line, e, k);
        line = set_tap(line, e, k,
                       cplx(sat12(re(old_tap) - (64'sd1 <<< step_shift)*sign(err_i)),
                            sat12(im(old_tap) - (64'sd1 <<< step_shift)*sign(err_q))));
      end
    line[496] = 1'b1;
    return line;
  endfunction

  // Window use rule, apart from the report of d(F)
  function automatic bit window_usable(bit fb_use, bit lms_enable, line_t line,
                                       logic [15:0] frame, logic [15:0] tfn);
    /*verilator no_inline_task*/
    logic [15:0] epoch_age;
    epoch_age = age(tfn, epoch(line));
    return fb_use && lms_enable && !pending(line) && epoch_age < 16'd65534 &&
           age(tfn, frame) <= epoch_age;
  endfunction

  // Prefetch of a line: the bank gets the stored taps, a pending line is released
  function automatic line_t prefetch_writeback(line_t line, logic [15:0] switch_frame);
    /*verilator no_inline_task*/
    if (pending(line)) begin
      line[496] = 1'b0;
      line[495:480] = switch_frame;
    end
    return line;
  endfunction

  // DWELL SCHEDULE

  function automatic logic [4:0] entry_dwell(logic [31:0] entry);
    /*verilator no_inline_task*/
    return entry[4:0];
  endfunction

  function automatic bit entry_last(logic [31:0] entry);
    /*verilator no_inline_task*/
    return entry[7];
  endfunction

  function automatic int entry_frames(logic [31:0] entry);
    /*verilator no_inline_task*/
    return int'(entry[31:16]) + 1;
  endfunction

  function automatic logic [31:0] make_entry(int dwell, int frames, bit last);
    /*verilator no_inline_task*/
    logic [31:0] entry;
    entry = 32'd0;
    entry[4:0] = dwell[4:0];
    entry[7] = last;
    entry[31:16] = 16'(frames - 1);
    return entry;
  endfunction

  // FEEDBACK CHANNEL

  function automatic longint quantize8(longint value, int shift);
    /*verilator no_inline_task*/
    value = round_shift(value, shift);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // One beam's DAC pair through a cross-polar leakage (1.0 = 256) to the 8-bit lane format
  function automatic fb_sample_t channel(cplx_t x, cplx_t y, cplx_t leak, int shift);
    /*verilator no_inline_task*/
    longint xi;
    longint xq;
    longint yi;
    longint yq;
    logic [7:0] parts[4];
    xi = 256*re(x) + re(leak)*re(y) - im(leak)*im(y);
    xq = 256*im(x) + re(leak)*im(y) + im(leak)*re(y);
    yi = 256*re(y) + re(leak)*re(x) - im(leak)*im(x);
    yq = 256*im(y) + re(leak)*im(x) + im(leak)*re(x);
    parts[0] = 8'(quantize8(xi, shift + 8));
    parts[1] = 8'(quantize8(xq, shift + 8));
    parts[2] = 8'(quantize8(yi, shift + 8));
    parts[3] = 8'(quantize8(yq, shift + 8));
    return {parts[3], parts[2], parts[1], parts[0]};
  endfunction

endpackage
