module xpic_model_test;

  import xpic_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", what, got, expected);
    end
  endtask

  function automatic int dac_nonzero(logic [191:0] dac);
    return dac != '0;
  endfunction

  initial begin
    line_t line;
    line_t stepped;
    line_t weights;
    history_t hx;
    history_t hy;
    logic [47:0] u;
    logic [191:0] beams;
    logic [191:0] dac;
    pilot_t signs;
    window_t window;
    corr_t corr;
    logic [22:0] state;
    int wrong;

    // ROUNDING AND SATURATION
    expect_equal("round 1.5", round_shift(3, 1), 2);
    expect_equal("round -1.5", round_shift(-3, 1), -1);
    expect_equal("round -2.5", round_shift(-5, 1), -2);
    expect_equal("round 1023/1024", round_shift(511, 10), 0);
    expect_equal("round 512/1024", round_shift(512, 10), 1);
    expect_equal("sat high", sat12(5000), 2047);
    expect_equal("sat low", sat12(-5000), -2048);

    // FIR
    line = '0;
    line = set_tap(line, 0, 0, cplx(1024, 0));
    line = set_tap(line, 0, 1, cplx(0, 512));
    line = set_tap(line, 3, 0, cplx(-1024, 0));
    line = set_tap(line, 2, 0, cplx(2047, 2047));
    hx = '0;
    hy = '0;
    hx = shift_history(hx, cplx(100, -7));
    hx = shift_history(hx, cplx(3, 5));
    hy = shift_history(hy, cplx(0, 0));
    hy = shift_history(hy, cplx(11, 0));
    u = fir(line, hx, hy);
    // X: 1.0 * (3+5j) + 0.5j * (100-7j) = 3 + 3.5 + j(5 + 50)
    expect_equal("fir X I", re(u[23:0]), 7);
    expect_equal("fir X Q", im(u[23:0]), 55);
    // Y: (2047+2047j)/1024 * (3+5j) - 11, both parts past full scale or not
    expect_equal("fir Y I", re(u[47:24]), round_shift(2047*3 - 2047*5 - 11*1024, 10));
    expect_equal("fir Y Q", im(u[47:24]), sat12(round_shift(2047*5 + 2047*3, 10)));

    // CO-BEAM
    weights = '0;
    weights[24*((2*1+0)*2+0) +: 24] = cplx(1024, 0);
    weights[24*((2*0+1)*2+1) +: 24] = cplx(0, 1024);
    beams = '0;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++)
        beams[(2*b+p)*24 +: 24] = cplx(100*b + 10*p + 1, -(b + 1));
    dac = cobeam(beams, weights);
    // beam 1 X minus 0.5 * beam 0 X: 100.5 - 1.5j, halves rounded up
    expect_equal("cobeam beam 1 X I", re(dac[(2)*24 +: 24]), 101);
    expect_equal("cobeam beam 1 X Q", im(dac[(2)*24 +: 24]), -1);
    // beam 0 Y minus 0.5j * beam 1 Y (111 - 2j): 11 - 1j - (1 + 55.5j), rounded up at the half
    expect_equal("cobeam beam 0 Y I", re(dac[(1)*24 +: 24]), 10);
    expect_equal("cobeam beam 0 Y Q", im(dac[(1)*24 +: 24]), round_shift(-2048 - 2048*55 - 1024, 11));

    // BEAM MUTE
    dac = cobeam(beams, weights, 4'b0001);
    expect_equal("muted beam 0 X I", re(dac[0 +: 24]), 0);
    expect_equal("muted beam 0 Y Q", im(dac[24 +: 24]), 0);
    // beam 1 X without the term from beam 0: 101 - 2j
    expect_equal("beam 1 X I, beam 0 muted", re(dac[(2)*24 +: 24]), 101);
    expect_equal("beam 1 X Q, beam 0 muted", im(dac[(2)*24 +: 24]), -2);
    dac = cobeam(beams, weights, 4'b0010);
    expect_equal("muted beam 1 X I", re(dac[(2)*24 +: 24]), 0);
    expect_equal("muted beam 1 Y I", re(dac[(3)*24 +: 24]), 0);
    // beam 0 Y without the term from beam 1: 11 - 1j
    expect_equal("beam 0 Y I, beam 1 muted", re(dac[(1)*24 +: 24]), 11);
    expect_equal("beam 0 Y Q, beam 1 muted", im(dac[(1)*24 +: 24]), -1);
    expect_equal("beam 2 X I, beam 1 muted", re(dac[(4)*24 +: 24]), 201);
    expect_equal("all beams muted", dac_nonzero(cobeam(beams, weights, 4'b1111)), 0);
    expect_equal("mute clear", cobeam(beams, weights, 4'b0000) == cobeam(beams, weights), 1);

    // PILOT: first steps of frame 0 worked by hand
    signs = pilot(16'h0000);
    state = {7'h55, 16'h0000};
    expect_equal("pilot bit 0", signs[0], state[22] ^ state[17]);
    expect_equal("pilot bit 0 value", signs[0], 1);
    signs = pilot(16'h1234);
    state = {7'h55, 16'h1234};
    wrong = 0;
    for (int n = 0; n < 1024; n++) begin
      if (signs[n] != (state[22] ^ state[17]))
        wrong++;
      state = {state[21:0], state[22] ^ state[17]};
    end
    expect_equal("pilot sequence", wrong, 0);

    // CORRELATOR: a window equal to the pilot gives 2A on the main lag
    signs = pilot(16'h0042);
    for (int n = 0; n < 256; n++)
      for (int j = 0; j < 4; j++)
        window[32*n + 8*j +: 8] = signs[4*n+j] ? -8'sd50 : 8'sd50;
    corr = correlate(window, 16'h0042);
    expect_equal("corr h11[0] I", corr_re(corr, 0, 0), 256 * 100);
    expect_equal("corr h11[0] Q", corr_im(corr, 0, 0), 0);
    expect_equal("corr h22[0] I", corr_re(corr, 3, 0), 256 * 100);
    wrong = 0;
    for (int n = 1; n < 256; n++)
      wrong += (signs[4*n] ? -50 : 50) * (signs[4*(n-1)] ? -1 : 1) +
               (signs[4*n+1] ? -50 : 50) * (signs[4*(n-1)+1] ? -1 : 1);
    expect_equal("corr h11[1] I", corr_re(corr, 0, 1), wrong);

    // LMS: the target holds the main tap, the others step against their sign
    line = '0;
    line = set_tap(line, 0, 0, cplx(1024, 0));
    line = set_tap(line, 3, 0, cplx(2047, -2048));
    line[495:480] = 16'h0100;
    stepped = lms_step(line, corr, 256 * 100, 3);
    expect_equal("lms h11[0] at target", re(tap(stepped, 0, 0)), 1024);
    expect_equal("lms h22[0] I at target", re(tap(stepped, 3, 0)), 2047);
    expect_equal("lms h22[0] Q zero error", im(tap(stepped, 3, 0)), -2048);
    stepped = lms_step(line, corr, 0, 3);
    expect_equal("lms h11[0] no target", re(tap(stepped, 0, 0)), 1016);
    expect_equal("lms pending", pending(stepped), 1);
    expect_equal("lms epoch kept", epoch(stepped), 16'h0100);
    expect_equal("lms h11[1]", re(tap(stepped, 0, 1)), -8 * sign(corr_re(corr, 0, 1)));

    // EPOCH AND PENDING RULE
    expect_equal("window at epoch", window_usable(1, 1, line, 16'h0100, 16'h0104), 1);
    expect_equal("window before epoch", window_usable(1, 1, line, 16'h00FF, 16'h0104), 0);
    expect_equal("epoch one ahead", window_usable(1, 1, line, 16'h00FE, 16'h00FF), 0);
    expect_equal("epoch two ahead", window_usable(1, 1, line, 16'h00FD, 16'h00FE), 0);
    expect_equal("pending line", window_usable(1, 1, stepped, 16'h0100, 16'h0104), 0);
    expect_equal("not reported", window_usable(0, 1, line, 16'h0100, 16'h0104), 0);
    expect_equal("lms disabled", window_usable(1, 0, line, 16'h0100, 16'h0104), 0);
    line[495:480] = 16'hFFFE;
    expect_equal("across the wrap", window_usable(1, 1, line, 16'h0001, 16'h0003), 1);
    stepped = prefetch_writeback(stepped, 16'h0123);
    expect_equal("prefetch clears pending", pending(stepped), 0);
    expect_equal("prefetch writes epoch", epoch(stepped), 16'h0123);

    // The comparison itself must see a wrong value
    if (round_shift(3, 1) == 1 || fir(line, hx, hy) == u + 48'd1) begin
      errors++;
      $display("FAIL a wrong value passed");
    end

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
    $finish;
  end

endmodule
