`timescale 1ns/1ps

module xpic_tb;

  import xpic_model_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int LMS_WINDOW_CYCLES = 1100; // longest correlation and line update assumed after a window
  localparam int ID_VALUE = 32'h58500001;

  // CLOCKS

  localparam real LANE_PHASE [4] = '{1.3, 6.1, 12.9, 17.4};
  localparam real LANE_HALF [4] = '{10.000, 10.003, 9.998, 10.001};
  localparam real CFG_PHASE = 3.7;
  localparam real CFG_HALF = 10.0;

  real core_period = 6.45;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fb_clk_l [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CFG_PHASE);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // Lane clocks run at slightly different rates so that their phases drift
  for (genvar g = 0; g < 4; g++) begin : lane_clock
    initial begin
      #(LANE_PHASE[g]);
      forever #(LANE_HALF[g]) fb_clk_l[g] = ~fb_clk_l[g];
    end
  end

  // DESIGN

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fb_rst_n_l [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic tx_valid = 1'b0;
  logic tx_ready;
  logic [191:0] tx_data = '0;
  logic dac_valid;
  logic [191:0] dac_data;
  logic [15:0] fb_data_l [4];
  logic fb_valid_l [4];
  logic fb_frame_l [4];
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [28:0] scan_in = '0;
  logic [28:0] scan_out;

  xpic_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .dac_valid  (dac_valid),
    .dac_data   (dac_data),
    .fb_clk0    (fb_clk_l[0]),
    .fb_clk1    (fb_clk_l[1]),
    .fb_clk2    (fb_clk_l[2]),
    .fb_clk3    (fb_clk_l[3]),
    .fb_rst_n0  (fb_rst_n_l[0]),
    .fb_rst_n1  (fb_rst_n_l[1]),
    .fb_rst_n2  (fb_rst_n_l[2]),
    .fb_rst_n3  (fb_rst_n_l[3]),
    .fb_data0   (fb_data_l[0]),
    .fb_data1   (fb_data_l[1]),
    .fb_data2   (fb_data_l[2]),
    .fb_data3   (fb_data_l[3]),
    .fb_valid0  (fb_valid_l[0]),
    .fb_valid1  (fb_valid_l[1]),
    .fb_valid2  (fb_valid_l[2]),
    .fb_valid3  (fb_valid_l[3]),
    .fb_frame0  (fb_frame_l[0]),
    .fb_frame1  (fb_frame_l[1]),
    .fb_frame2  (fb_frame_l[2]),
    .fb_frame3  (fb_frame_l[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESULT BOOKKEEPING

  string test_name = "workload";
  string run_name;
  bit mute_run = 1'b0;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    if (errors >= 30)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", errors, run_name);
    end
    $finish;
  endtask

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // MODEL STATE

  line_t tap_store [BEAMS][32];
  line_t weight_store [32];
  logic [31:0] schedule [256];

  bit ambiguous [BEAMS][32];             // order of a step and a prefetch not yet known
  line_t ambiguous_line [BEAMS][32];     // line if the prefetch came before the step
  line_t prestep_line [BEAMS][32];
  longint step_cycle [BEAMS][32];

  logic [15:0] start_frame_reg = 16'd0;
  logic [15:0] round_trip_reg = 16'd45410;
  logic [7:0] ctrl_reg = 8'd0;           // bit 3 always 0
  bit lms_enable_beam [BEAMS];
  int step_shift [BEAMS];
  longint target [BEAMS];

  bit running = 1'b0;
  bit disabling = 1'b0;
  bit first_transfer = 1'b0;
  logic [15:0] tfn = 16'd0;
  int sample_index = 0;
  int current_entry = 0;
  int frames_left = 0;
  bit switch_next = 1'b0;
  int next_entry = 0;
  int tx_page = 0;
  int frames_since_enable = 0;
  logic [15:0] fpf = 16'd0;
  int fb_page = 0;
  bit switch_armed_tx = 1'b0;
  bit switch_armed_fb = 1'b0;
  logic [15:0] switch_frame = 16'd0;
  bit switch_busy = 1'b0;
  bit refused_seen = 1'b0;

  line_t bank_taps [BEAMS];
  line_t bank_alt [BEAMS];
  bit bank_alt_valid [BEAMS];
  line_t bank_weights;
  line_t shadow_taps [BEAMS];
  line_t shadow_alt [BEAMS];
  bit shadow_alt_valid [BEAMS];
  line_t shadow_weights;
  history_t hist_x [BEAMS];
  history_t hist_y [BEAMS];

  int serial_now = 0;
  int session_first_serial = 1;
  logic [15:0] frame_of [int];
  int dwell_of [int];
  window_t fb_window [BEAMS][int];
  bit win_use [int];
  bit win_aborted [int];
  bit win_done [int];
  int header_count [int];
  int done_count [int];
  int updates [BEAMS];
  int skipped [BEAMS];
  int steps_of_dwell [BEAMS][32];
  logic [15:0] last_step_frame [BEAMS][32];

  // TRANSMIT SOURCE SETTINGS

  int tx_valid_percent = 100;
  bit tx_pilot_mode = 1'b0;
  int pilot_amplitude = 64;
  bit tx_zero_mode = 1'b0;
  bit tx_impulse_mode = 1'b0;            // zero but one sample of each polarization a frame
  localparam int IMPULSE_Y_INDEX = 40;
  localparam int IMPULSE_X_INDEX = 150;
  localparam int IMPULSE_AMPLITUDE = 16;
  int tap_range = 700;

  // FEEDBACK SETTINGS

  bit fb_on = 1'b0;
  int fb_delay = 3;
  cplx_t leak [BEAMS];
  int fb_shift = 0;
  int lane_idle_percent = 12;
  int lane_skew_limit = 4;
  real resets_quiet_until = 0.0;
  bit any_reset_active = 1'b0;
  int resets_active = 0;
  int push_offset = 0;
  int last_used_serial [BEAMS];
  longint last_complete_cycle = -100000;
  int orders_decided = 0;

  // FIGURES

  longint last_transfer_cycle = -1;
  longint max_transfer_gap = 0;
  longint transfers_total = 0;
  longint max_latency = 0;
  bit measure_gap = 1'b0;

  // HELPERS

  function automatic longint rand_range(longint low, longint high);
    /*verilator no_inline_task*/
    return low + longint'($urandom_range(0, 32'(high - low)));
  endfunction

  function automatic cplx_t random_cplx(int range);
    /*verilator no_inline_task*/
    return cplx(rand_range(-range, range), rand_range(-range, range));
  endfunction

  function automatic int other_page(int page);
    /*verilator no_inline_task*/
    return 1 - page;
  endfunction

  function automatic bit page_in_use(int page);
    return running && (page == tx_page || page == fb_page);
  endfunction

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // REGISTER PORT HOST

  bit reg_lock = 1'b0;
  bit host_hold_ack = 1'b0;

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    wait (!reg_lock);
    reg_lock = 1'b1;
    @(posedge cfg_clk);
    if (reg_ack)
      fail($sformatf("reg_ack high before a request to %h", addr));
    if (we)
      post_write(1'b0, addr, wdata);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < 3000);
    if (!reg_ack)
      fail($sformatf("no reg_ack for address %h", addr));
    rdata = reg_rdata;
    if (we)
      post_write(1'b1, addr, wdata);
    reg_req <= 1'b0;
    reg_we <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 3000);
    if (reg_ack)
      fail($sformatf("reg_ack stuck high after address %h", addr));
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, value, addr, expected, mask));
  endtask

  function automatic logic [15:0] beam_addr(int beam, int offset);
    /*verilator no_inline_task*/
    return 16'h8000 + 16'(beam * 16'h1000) + 16'(offset);
  endfunction

  // Write side effects run in one process, so that the many host call sites stay small
  typedef struct {
    bit made;
    logic [15:0] addr;
    logic [31:0] data;
  } write_event_t;

  write_event_t write_events [$];
  event write_event;

  task automatic post_write(bit made, logic [15:0] addr, logic [31:0] wdata);
    write_events.push_back('{made, addr, wdata});
    ->write_event;
    #0;
  endtask

  always @(write_event)
    while (write_events.size() != 0) begin
      write_event_t item;
      item = write_events.pop_front();
      if (item.made)
        write_made(item.addr, item.data);
      else
        write_requested(item.addr, item.data);
    end

  // Side effects that must exist before the core makes the access
  task automatic write_requested(logic [15:0] addr, logic [31:0] wdata);
    if (addr == 16'h0001 && wdata[0] && !ctrl_reg[0])
      model_enable(int'(wdata[2]));
    if (addr == 16'h0001 && !wdata[0])
      disabling = 1'b1;
  endtask

  task automatic write_made(logic [15:0] addr, logic [31:0] wdata);
    int word;
    int beam;
    int offset;
    case (addr) inside
      16'h0001: begin
        if (!wdata[0] && ctrl_reg[0])
          running = 1'b0;
        disabling = 1'b0;
        ctrl_reg = {wdata[7:4], 1'b0, wdata[2:0]};
      end
      16'h0002: start_frame_reg = wdata[15:0];
      16'h0003: round_trip_reg = wdata[15:0];
      16'h0004: begin
        if (switch_busy) begin
          refused_seen = 1'b1;
        end else begin
          switch_frame = wdata[15:0];
          switch_armed_tx = 1'b1;
          switch_armed_fb = 1'b1;
          switch_busy = 1'b1;
        end
      end
      [16'h1000:16'h11FF]: begin
        word = int'(addr - 16'h1000);
        weight_store[word / 16][32*(word % 16) +: 32] = wdata;
      end
      [16'h2000:16'h20FF]: begin
        word = int'(addr - 16'h2000);
        if (page_in_use(word / 128))
          refused_seen = 1'b1;
        else
          schedule[word] = wdata;
      end
      [16'h8000:16'hBFFF]: begin
        beam = int'(addr[13:12]);
        offset = int'(addr[11:0]);
        if (offset == 0) begin
          lms_enable_beam[beam] = wdata[0];
          step_shift[beam] = int'(wdata[7:4]);
        end else if (offset == 1) begin
          target[beam] = longint'($signed(wdata[19:0]));
        end else if (offset >= 12'h800 && offset <= 12'h9FF) begin
          word = offset - 12'h800;
          tap_store[beam][word / 16][32*(word % 16) +: 32] = wdata;
        end
      end
      default: ;
    endcase
  endtask

  // Tap line read back, compared with the model
  task automatic check_tap_line(int beam, int dwell, string what);
    line_t line;
    logic [31:0] value;
    for (int h = 0; h < 16; h++) begin
      reg_read(beam_addr(beam, 12'h800 + 16*dwell + h), value);
      line[32*h +: 32] = value;
    end
    // With no output since the prefetch, the stored line alone shows the order
    if (ambiguous[beam][dwell]) begin
      if (line === ambiguous_line[beam][dwell])
        tap_store[beam][dwell] = line;
      ambiguous[beam][dwell] = 1'b0;
    end
    if (line !== tap_store[beam][dwell]) begin
      fail($sformatf("%s: beam %0d dwell %0d tap line differs", what, beam, dwell));
      for (int e = 0; e < 4; e++)
        for (int k = 0; k < TAPS; k++)
          if (tap(line, e, k) !== tap(tap_store[beam][dwell], e, k))
            $display("    h%0d%0d[%0d] read %0d,%0dj, model %0d,%0dj", e/2+1, e%2+1, k,
                     re(tap(line, e, k)), im(tap(line, e, k)),
                     re(tap(tap_store[beam][dwell], e, k)), im(tap(tap_store[beam][dwell], e, k)));
      $display("    epoch %h pending %0d, model epoch %h pending %0d", epoch(line), pending(line),
               epoch(tap_store[beam][dwell]), pending(tap_store[beam][dwell]));
    end
  endtask

  // A window that the lanes have just completed may still be in the correlator
  function automatic bit counter_matches(logic [15:0] value, int model_count);
    if (value == 16'(model_count))
      return 1'b1;
    return value == 16'(model_count - 1) && cycle - last_complete_cycle < LMS_WINDOW_CYCLES + 400;
  endfunction

  task automatic check_counters(string what);
    logic [31:0] value;
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 3), value);
      if (!counter_matches(value[15:0], updates[b]))
        fail($sformatf("%s: beam %0d UPDATES %0d, model %0d", what, b, value[15:0], updates[b]));
      reg_read(beam_addr(b, 4), value);
      if (!counter_matches(value[15:0], skipped[b]))
        fail($sformatf("%s: beam %0d SKIPPED %0d, model %0d", what, b, value[15:0], skipped[b]));
    end
  endtask

  // LOADING

  function automatic line_t random_tap_line(int range, bit unity);
    /*verilator no_inline_task*/
    line_t line;
    for (int w = 0; w < 16; w++)
      line[32*w +: 32] = $urandom;
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < TAPS; k++) begin
        line = set_tap(line, e, k, random_cplx(range));
        if (unity && (e == 0 || e == 3))
          line = set_tap(line, e, k, k == 0 ? cplx(1024, 0) : cplx(0, 0));
        if (unity && (e == 1 || e == 2))
          line = set_tap(line, e, k, cplx(0, 0));
      end
    line[496] = 1'b0;
    return line;
  endfunction

  task automatic load_tap_line(int beam, int dwell, line_t line);
    for (int h = 0; h < 16; h++)
      reg_write(beam_addr(beam, 12'h800 + 16*dwell + h), line[32*h +: 32]);
  endtask

  task automatic load_weight_line(int dwell, line_t line);
    for (int h = 0; h < 16; h++)
      reg_write(16'h1000 + 16'(16*dwell + h), line[32*h +: 32]);
  endtask

  function automatic line_t random_weight_line(int range);
    /*verilator no_inline_task*/
    line_t line;
    for (int w = 0; w < 16; w++)
      line[32*w +: 32] = $urandom;
    for (int i = 0; i < 16; i++)
      line[24*i +: 24] = random_cplx(range);
    return line;
  endfunction

  function automatic line_t zero_weight_line();
    /*verilator no_inline_task*/
    line_t line;
    for (int w = 0; w < 16; w++)
      line[32*w +: 32] = $urandom;
    line[383:0] = '0;
    return line;
  endfunction

  task automatic load_schedule(int page, int dwells[$], int lengths[$]);
    for (int i = 0; i < dwells.size(); i++) begin
      logic [31:0] entry;
      entry = make_entry(dwells[i], lengths[i], i == dwells.size() - 1);
      entry[15:8] = 8'($urandom);
      entry[6:5] = 2'($urandom);
      reg_write(16'h2000 + 16'(128*page + i), entry);
    end
  endtask

  task automatic beam_setup(bit lms, int shift, longint target_value);
    for (int b = 0; b < BEAMS; b++) begin
      reg_write(beam_addr(b, 0), {24'd0, 4'(shift), 3'd0, lms});
      reg_write(beam_addr(b, 1), 32'(target_value));
    end
  endtask

  task automatic enable(int page, bit lms);
    reg_write(16'h0001, {24'd0, ctrl_reg[7:4], 1'b0, 1'(page), lms, 1'b1});
  endtask

  task automatic disable_transmit();
    reg_write(16'h0001, {24'd0, ctrl_reg[7:4], 1'b0, ctrl_reg[2:1], 1'b0});
  endtask

  // TRANSMIT POINTER MODEL

  task automatic model_enable(int page);
    running = 1'b1;
    first_transfer = 1'b1;
    tfn = start_frame_reg;
    sample_index = 0;
    tx_page = page;
    fb_page = page;
    current_entry = 128*page;
    frames_left = entry_frames(schedule[current_entry]);
    switch_next = 1'b0;
    frames_since_enable = 0;
    fpf = start_frame_reg;
    session_first_serial = serial_now + 1;
    load_bank_now(entry_dwell(schedule[current_entry]), start_frame_reg);
    for (int b = 0; b < BEAMS; b++) begin
      bank_taps[b] = shadow_taps[b];
      bank_alt[b] = shadow_alt[b];
      bank_alt_valid[b] = shadow_alt_valid[b];
      bank_choice[b] = 0;
    end
    bank_weights = shadow_weights;
  endtask

  // A prefetch: the shadow bank gets the stored line, a pending line is released
  task automatic load_bank_now(int dwell, logic [15:0] switch_at);
    line_t line;
    for (int b = 0; b < BEAMS; b++) begin
      line = tap_store[b][dwell];
      shadow_taps[b] = line;
      shadow_alt_valid[b] = 1'b0;
      if (ambiguous[b][dwell]) begin
        ambiguous_line[b][dwell] = prefetch_writeback(ambiguous_line[b][dwell], switch_at);
        tap_store[b][dwell] = prefetch_writeback(line, switch_at);
        if (ambiguous_line[b][dwell] == tap_store[b][dwell])
          ambiguous[b][dwell] = 1'b0;
      end else if (pending(line) && cycle - step_cycle[b][dwell] < LMS_WINDOW_CYCLES) begin
        // The step may still be on its way: the bank holds either line until the outputs tell
        shadow_alt[b] = prestep_line[b][dwell];
        shadow_alt_valid[b] = 1'b1;
        ambiguous_line[b][dwell] = line;
        ambiguous[b][dwell] = 1'b1;
        tap_store[b][dwell] = prefetch_writeback(line, switch_at);
      end else begin
        tap_store[b][dwell] = prefetch_writeback(line, switch_at);
      end
    end
    shadow_weights = weight_store[dwell];
  endtask

  function automatic int entry_after(int entry);
    if (entry_last(schedule[entry]))
      return 128 * (entry / 128);
    return entry + 1;
  endfunction

  task automatic fpf_move(logic [15:0] to_frame);
    if (switch_armed_fb && age(to_frame, switch_frame) < age(to_frame, fpf)) begin
      fb_page = other_page(fb_page);
      switch_armed_fb = 1'b0;
      switch_busy = 1'b0;
    end
    fpf = to_frame;
  endtask

  task automatic frame_start();
    int dwell;
    if (!first_transfer) begin
      tfn = tfn + 16'd1;
      if (frames_since_enable < 65535)
        frames_since_enable++;
      if (switch_next) begin
        for (int b = 0; b < BEAMS; b++) begin
          bank_taps[b] = shadow_taps[b];
          bank_alt[b] = shadow_alt[b];
          bank_alt_valid[b] = shadow_alt_valid[b];
          bank_choice[b] = 0;
        end
        bank_weights = shadow_weights;
        current_entry = next_entry;
        tx_page = current_entry / 128;
        frames_left = entry_frames(schedule[current_entry]);
        switch_next = 1'b0;
      end else begin
        frames_left--;
      end
      if (age(tfn, fpf) > round_trip_reg)
        fpf_move(tfn - round_trip_reg);
    end
    first_transfer = 1'b0;
    serial_now++;
    frame_of[serial_now] = tfn;
    dwell_of[serial_now] = int'(entry_dwell(schedule[current_entry]));
    for (int b = 0; b < BEAMS; b++)
      fb_window[b][serial_now] = '0;
    if (switch_armed_tx && tfn + 16'd1 == switch_frame) begin
      next_entry = 128 * other_page(tx_page);
      switch_armed_tx = 1'b0;
      switch_next = 1'b1;
    end else if (frames_left == 1) begin
      next_entry = entry_after(current_entry);
      switch_next = 1'b1;
    end
    if (switch_next)
      load_bank_now(int'(entry_dwell(schedule[next_entry])), tfn + 16'd1);
    if (fb_on && serial_now - fb_delay >= session_first_serial)
      schedule_push(serial_now - fb_delay);
  endtask

  // EXPECTED DAC WORDS

  typedef struct {
    longint due;
    int serial;
    int index;
    logic [191:0] data;
    logic [191:0] alt;
    logic [3:0] alt_mask;
    logic [191:0] u;
    logic [191:0] u_alt;
    line_t weights;
    logic [3:0] mute;
  } expect_t;

  expect_t expected [$];
  bit alt_match_main [BEAMS];
  bit alt_match_alt [BEAMS];
  int alt_serial [BEAMS];
  int alt_samples [BEAMS];

  // BEAM MUTE PER TRANSFER

  // A transfer in cycle t takes CTRL.mute as it is in cycle t + 9, so a write made in
  // cycle w reaches the transfers from cycle w - 8 on. Such transfers may already be in
  // flight when the write becomes known, so every word is settled when its dac_valid is due.
  typedef struct {
    longint made;                        // cycle w of the core's write
    logic [3:0] old_value;
    logic [3:0] new_value;
    longint last_old;                    // last transfer with the old value, -1 if none
    longint first_new;
    logic [2:0] slots;                   // a transfer in the slot from w - 12, w - 8, w - 4
    bit partial;                         // made in partial-rate traffic
    bit first_tells;                     // first new word differs with the old value
  } mute_write_t;

  mute_write_t mute_writes [$];
  logic [3:0] mute_base = 4'd0;          // value for every transfer before the queued writes
  logic [3:0] mute_sent = 4'd0;          // value of the latest write sent to the core
  logic [3:0] mute_made = 4'd0;          // value of the latest write made by the core
  int reset_count = 0;
  int mute_log_writes = 0;
  int mute_offsets [4];                  // writes by first new transfer minus (w - 8), at full rate
  bit mute_life [16];                    // w - t seen for a transfer in cycle t
  int mute_bites [2];                    // transfers in w - 8 and w - 9 whose words differ with the value
  int cfg_req_edges = 0;
  int mute_partial_cases [4];            // partial-rate writes by the slots around w - 8
  bit mute_replay = 1'b0;                // a cut CTRL write is replayed by the sequence itself

  function automatic logic [3:0] mute_for(longint transfer);
    logic [3:0] value;
    value = mute_base;
    foreach (mute_writes[i])
      if (mute_writes[i].made <= transfer + 8)
        value = mute_writes[i].new_value;
    return value;
  endfunction

  task automatic mute_clear();
    mute_writes.delete();
    mute_base = '0;
    mute_sent = '0;
    mute_made = '0;
    reset_count++;
  endtask

  // The request crosses at the second cfg_clk edge that samples reg_req high, and the
  // core makes the write in the cycle that ends with the sixth core_clk edge after it.
  // The host drives the port at the edge itself, so the port is sampled 0.1 ns before it.
  initial
    forever begin
      bit request;
      bit write_ctrl;
      logic [3:0] value;
      @(negedge cfg_clk);
      #(CFG_HALF - 0.1);
      request = cfg_rst_n === 1'b1 && reg_req === 1'b1;
      write_ctrl = reg_we === 1'b1 && reg_addr === 16'h0001;
      value = reg_wdata[7:4];
      @(posedge cfg_clk);
      cfg_req_edges = request ? cfg_req_edges + 1 : 0;
      if (cfg_req_edges == 2 && write_ctrl && value != mute_sent)
        mute_write_sent(value);
    end

  task automatic mute_write_sent(logic [3:0] value);
    int resets_before;
    resets_before = reset_count;
    mute_sent = value;
    fork
      begin
        wait_core(6);
        if (reset_count != resets_before || core_in_reset) begin
          if (!mute_replay)
            fail("bench set-up: CTRL.mute write in flight at a core reset");
        end else begin
          mute_writes.push_back('{cycle, mute_made, value, -1, -1, mute_slots(cycle),
                                  tx_valid_percent > 0 && tx_valid_percent < 100, 1'b0});
          mute_made = value;
        end
      end
    join_none
  endtask

  // Transfers of the three slots from cycle w - 12 are all known in cycle w
  function automatic logic [2:0] mute_slots(longint made);
    logic [2:0] slots;
    longint transfer;
    slots = '0;
    foreach (expected[i]) begin
      transfer = expected[i].due - 16;
      if (transfer >= made - 12 && transfer < made)
        slots[(transfer - made + 12) / 4] = 1'b1;
    end
    return slots;
  endfunction

  task automatic mute_write_done(mute_write_t write);
    longint offset;
    offset = write.first_new - (write.made - 8);
    if (mute_log_writes < 200)
      $display("[%0t] CTRL.mute %b to %b made in cycle %0d: last old transfer in cycle %0d, first new in cycle %0d",
               $time, write.old_value, write.new_value, write.made, write.last_old, write.first_new);
    mute_log_writes++;
    if (write.last_old >= 0 && write.first_new - write.last_old == 4 && offset >= 0 && offset < 4) begin
      mute_offsets[offset]++;
      for (int d = (12 - offset) % 4; d < 16; d += 4)
        mute_life[d] = 1'b1;
    end
    if (write.partial && write.first_tells) begin
      if (write.slots[1:0] == 2'b10)
        mute_partial_cases[0]++;
      if (write.slots[2:1] == 2'b01)
        mute_partial_cases[1]++;
      if (write.slots[1:0] == 2'b01)
        mute_partial_cases[2]++;
      if (write.slots[1:0] == 2'b00)
        mute_partial_cases[3]++;
    end
  endtask

  // Folds writes that no later transfer can straddle, then gives the item its own value
  task automatic mute_settle(inout expect_t item);
    longint transfer;
    logic [3:0] value;
    logic [47:0] pair;
    transfer = item.due - 16;
    while (mute_writes.size() != 0 && mute_writes[0].made <= transfer + 7) begin
      if (mute_writes[0].first_new < 0) begin
        mute_writes[0].first_new = transfer;
        mute_writes[0].first_tells = cobeam(item.u, item.weights, mute_writes[0].old_value) !=
                                     cobeam(item.u, item.weights, mute_writes[0].new_value);
      end
      mute_write_done(mute_writes[0]);
      mute_base = mute_writes[0].new_value;
      void'(mute_writes.pop_front());
    end
    foreach (mute_writes[i]) begin
      if (transfer <= mute_writes[i].made - 9) begin
        mute_writes[i].last_old = transfer;
      end else if (mute_writes[i].first_new < 0) begin
        mute_writes[i].first_new = transfer;
        mute_writes[i].first_tells = cobeam(item.u, item.weights, mute_writes[i].old_value) !=
                                     cobeam(item.u, item.weights, mute_writes[i].new_value);
      end
      if ((transfer == mute_writes[i].made - 8 || transfer == mute_writes[i].made - 9) &&
          cobeam(item.u, item.weights, mute_writes[i].old_value) != cobeam(item.u, item.weights, mute_writes[i].new_value))
        mute_bites[mute_writes[i].made - transfer - 8]++;
    end
    value = mute_for(transfer);
    if (value == item.mute)
      return;
    item.mute = value;
    item.data = cobeam(item.u, item.weights, value);
    item.alt = cobeam(item.u_alt, item.weights, value);
    for (int b = 0; b < BEAMS; b++)
      if (fb_window[b].exists(item.serial)) begin
        pair = item.data[b*48 +: 48];
        fb_window[b][item.serial][32*item.index +: 32] =
          item.alt_mask[b] ? 'x : channel(pair[23:0], pair[47:24], leak[b], fb_shift);
      end
  endtask

  bit alt_weights_by_beam = 1'b0;        // weights may be set where no undecided beam's sample meets them

  // A nonzero weight whose neighbour sample is from an undecided bank
  function automatic bit weights_on(line_t weights, logic [3:0] beams);
    for (int b = 0; b < BEAMS; b++)
      for (int p = 0; p < 2; p++)
        if ((beams[(b + BEAMS - 1) % BEAMS] && weight(weights, b, p, 0) != '0) ||
            (beams[(b + 1) % BEAMS] && weight(weights, b, p, 1) != '0))
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic on_transfer(logic [191:0] word);
    logic [191:0] u;
    logic [191:0] u_alt;
    logic [47:0] pair;
    expect_t item;
    if (sample_index == 0)
      frame_start();
    u_alt = '0;
    item.alt_mask = '0;
    for (int b = 0; b < BEAMS; b++) begin
      hist_x[b] = shift_history(hist_x[b], word[(2*b)*24 +: 24]);
      hist_y[b] = shift_history(hist_y[b], word[(2*b+1)*24 +: 24]);
      pair = fir(bank_taps[b], hist_x[b], hist_y[b]);
      u[b*48 +: 48] = pair;
      if (bank_alt_valid[b]) begin
        u_alt[b*48 +: 48] = fir(bank_alt[b], hist_x[b], hist_y[b]);
        item.alt_mask[b] = 1'b1;
      end else begin
        u_alt[b*48 +: 48] = pair;
      end
    end
    if (item.alt_mask != 0 &&
        (alt_weights_by_beam ? weights_on(bank_weights, item.alt_mask) : bank_weights[383:0] != '0))
      fail("bench set-up: an undecided step needs zero co-beam weights");
    item.due = cycle + 16;
    item.serial = serial_now;
    item.index = sample_index;
    item.u = u;
    item.u_alt = u_alt;
    item.weights = bank_weights;
    item.mute = mute_for(cycle);
    item.data = cobeam(u, bank_weights, item.mute);
    item.alt = cobeam(u_alt, bank_weights, item.mute);
    expected.push_back(item);
    // The feedback follows the expected output, so a wrong word does not also disturb adaptation
    for (int b = 0; b < BEAMS; b++)
      fb_window[b][serial_now][32*sample_index +: 32] =
        item.alt_mask[b] ? 'x : channel(item.data[b*48 +: 24], item.data[b*48+24 +: 24], leak[b], fb_shift);
    sample_index = (sample_index + 1) % FRAME_SAMPLES;
  endtask

  // Outputs that a bank of either order explains; the first samples decide the order
  int bank_choice [BEAMS];               // 0 undecided, 1 stepped taps, 2 previous taps

  task automatic resolve_alt(expect_t item);
    logic [47:0] got;
    int dwell;
    for (int b = 0; b < BEAMS; b++) begin
      if (!item.alt_mask[b])
        continue;
      got = dac_data[b*48 +: 48];
      dwell = dwell_of[item.serial];
      if (alt_serial[b] != item.serial && bank_choice[b] == 0) begin
        alt_serial[b] = item.serial;
        alt_match_main[b] = 1'b1;
        alt_match_alt[b] = 1'b1;
        alt_samples[b] = 0;
      end
      if (bank_choice[b] == 1 && got !== item.data[b*48 +: 48])
        fail($sformatf("beam %0d frame %h sample %0d: dac %h, model %h (stepped taps)", b,
                       frame_of[item.serial], item.index, got, item.data[b*48 +: 48]));
      if (bank_choice[b] == 2 && got !== item.alt[b*48 +: 48])
        fail($sformatf("beam %0d frame %h sample %0d: dac %h, model %h (previous taps)", b,
                       frame_of[item.serial], item.index, got, item.alt[b*48 +: 48]));
      if (bank_choice[b] == 0) begin
        alt_match_main[b] &= (got === item.data[b*48 +: 48]);
        alt_match_alt[b] &= (got === item.alt[b*48 +: 48]);
        alt_samples[b]++;
        if (!alt_match_main[b] && !alt_match_alt[b]) begin
          fail($sformatf("beam %0d frame %h sample %0d: output matches neither the stepped nor the previous taps",
                         b, frame_of[item.serial], item.index));
          bank_choice[b] = 1;
          ambiguous[b][dwell] = 1'b0;
        end else if (alt_samples[b] >= 8 && alt_match_main[b] != alt_match_alt[b]) begin
          bank_choice[b] = alt_match_alt[b] ? 2 : 1;
          if (alt_match_alt[b]) begin
            tap_store[b][dwell] = ambiguous_line[b][dwell];
            bank_taps[b] = bank_alt[b];
          end
          bank_alt_valid[b] = 1'b0;
          ambiguous[b][dwell] = 1'b0;
          orders_decided++;
          $display("[%0t] beam %0d dwell %0d: the prefetch for frame %h came %s the line update", $time, b,
                   dwell, frame_of[item.serial], alt_match_alt[b] ? "before" : "after");
        end
      end
      if (bank_choice[b] != 0)
        fb_window[b][item.serial][32*item.index +: 32] = channel(got[23:0], got[47:24], leak[b], fb_shift);
    end
  endtask

  // TRANSMIT DRIVE AND MONITOR

  // The core reset reaches the logic four core_clk cycles after its port falls,
  // because its assertion is synchronized; outputs are judged only after that.
  longint core_reset_grace_until = 5;
  bit core_in_reset = 1'b1;
  logic [191:0] last_dac = '0;
  bit last_dac_known = 1'b0;
  longint last_ready_cycle = -1;

  logic [15:0] pilot_cache_frame = 16'd0;
  pilot_t pilot_cache = pilot(16'd0);

  function automatic logic [191:0] next_tx_word();
    logic [191:0] word;
    logic [15:0] frame;
    pilot_t signs;
    if (tx_zero_mode)
      return '0;
    if (!tx_pilot_mode && !tx_impulse_mode) begin
      for (int i = 0; i < 6; i++)
        word[32*i +: 32] = $urandom;
      return word;
    end
    frame = (sample_index == 0) ? (first_transfer ? tfn : tfn + 16'd1) : tfn;
    if (frame != pilot_cache_frame) begin
      pilot_cache = pilot(frame);
      pilot_cache_frame = frame;
    end
    signs = pilot_cache;
    // Y is A(-b + ja) at an X pilot of a + jb, so Im c_h21[0] is exactly 2A. X is set likewise for c_h12[0].
    if (tx_impulse_mode) begin
      word = '0;
      for (int b = 0; b < BEAMS; b++) begin
        if (sample_index == IMPULSE_Y_INDEX)
          word[(2*b+1)*24 +: 24] = cplx(signs[4*sample_index + 1] ? IMPULSE_AMPLITUDE : -IMPULSE_AMPLITUDE,
                                        signs[4*sample_index] ? -IMPULSE_AMPLITUDE : IMPULSE_AMPLITUDE);
        if (sample_index == IMPULSE_X_INDEX)
          word[(2*b)*24 +: 24] = cplx(signs[4*sample_index + 3] ? IMPULSE_AMPLITUDE : -IMPULSE_AMPLITUDE,
                                      signs[4*sample_index + 2] ? -IMPULSE_AMPLITUDE : IMPULSE_AMPLITUDE);
      end
      return word;
    end
    for (int b = 0; b < BEAMS; b++)
      for (int p = 0; p < 2; p++)
        word[(2*b+p)*24 +: 24] = cplx(signs[4*sample_index + 2*p] ? -pilot_amplitude : pilot_amplitude,
                                      signs[4*sample_index + 2*p + 1] ? -pilot_amplitude : pilot_amplitude);
    return word;
  endfunction

  always @(posedge core_clk) begin
    // Before the core reset has reached the logic, tx_ready is not defined.
    if (tx_valid && tx_ready && cycle > core_reset_grace_until) begin
      transfers_total++;
      if (measure_gap && last_transfer_cycle >= 0 && cycle - last_transfer_cycle > max_transfer_gap)
        max_transfer_gap = cycle - last_transfer_cycle;
      last_transfer_cycle = cycle;
      if (core_in_reset || !core_rst_n) begin
        fail("transfer while the core is in reset");
      end else if (!running) begin
        fail("transfer while transmit is not enabled");
      end else begin
        on_transfer(tx_data);
      end
    end
    if (tx_ready === 1'b1) begin
      if (!running && !disabling && !core_in_reset && cycle > core_reset_grace_until)
        fail("tx_ready while transmit is not enabled");
      if (last_ready_cycle >= 0 && cycle - last_ready_cycle != 4 && running && !core_in_reset &&
          cycle - last_ready_cycle < 64)
        fail($sformatf("tx_ready %0d cycles after the last one", cycle - last_ready_cycle));
      last_ready_cycle = cycle;
    end else if (running && !disabling && ctrl_reg[0] && !core_in_reset && last_ready_cycle >= 0 &&
                 cycle - last_ready_cycle > 4 && cycle - last_ready_cycle < 64) begin
      fail("tx_ready missed a slot while running");
      last_ready_cycle = -1;
    end
    if (tx_ready !== 1'b1 && tx_ready !== 1'b0 && !core_in_reset)
      fail("tx_ready unknown");
    tx_valid <= ($urandom_range(0, 99) < tx_valid_percent);
    tx_data <= next_tx_word();
  end

  // Before the pointer runs, the source still offers words
  bit source_on = 1'b1;

  always @(posedge core_clk) begin
    expect_t item;
    if (core_in_reset) begin
      expected.delete();
      if (dac_valid === 1'b1 && cycle > core_reset_grace_until)
        fail("dac_valid while the core is in reset");
      if (cycle <= core_reset_grace_until) begin
        last_dac_known = 1'b0;
      end else if (!last_dac_known) begin
        last_dac = dac_data;
        last_dac_known = 1'b1;
      end else if (dac_data !== last_dac) begin
        fail("dac_data changed while the core is in reset");
        last_dac = dac_data;
      end
    end else if (dac_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("dac_valid without a transfer");
      end else begin
        item = expected.pop_front();
        mute_settle(item);
        if (item.due != cycle)
          fail($sformatf("dac_valid %0d cycles after its transfer", cycle - item.due + 16));
        if (cycle - item.due + 16 > max_latency)
          max_latency = cycle - item.due + 16;
        if (item.alt_mask != 0) begin
          resolve_alt(item);
          for (int b = 0; b < BEAMS; b++)
            if (!item.alt_mask[b] && dac_data[b*48 +: 48] !== item.data[b*48 +: 48])
              fail($sformatf("frame %h sample %0d beam %0d: dac %h, model %h", frame_of[item.serial],
                             item.index, b, dac_data[b*48 +: 48], item.data[b*48 +: 48]));
        end else if (dac_data !== item.data) begin
          for (int b = 0; b < BEAMS; b++)
            for (int p = 0; p < 2; p++)
              if (dac_data[(2*b+p)*24 +: 24] !== item.data[(2*b+p)*24 +: 24])
                fail($sformatf("frame %h sample %0d beam %0d pol %0d: dac %0d,%0dj, model %0d,%0dj",
                               frame_of[item.serial], item.index, b, p,
                               re(dac_data[(2*b+p)*24 +: 24]), im(dac_data[(2*b+p)*24 +: 24]),
                               re(item.data[(2*b+p)*24 +: 24]), im(item.data[(2*b+p)*24 +: 24])));
        end
        for (int b = 0; b < BEAMS; b++)
          if (item.mute[b] && dac_data[b*48 +: 48] !== '0)
            fail($sformatf("frame %h sample %0d: beam %0d muted, dac %h", frame_of[item.serial], item.index, b,
                           dac_data[b*48 +: 48]));
      end
      last_dac = dac_data;
      last_dac_known = 1'b1;
    end else begin
      if (expected.size() != 0 && expected[0].due < cycle && !core_in_reset) begin
        fail($sformatf("no dac_valid for frame %h sample %0d", frame_of[expected[0].serial],
                       expected[0].index));
        void'(expected.pop_front());
      end
      if (dac_valid !== 1'b0 && !core_in_reset)
        fail("dac_valid unknown");
      if (last_dac_known && dac_data !== last_dac) begin
        fail("dac_data changed without dac_valid");
        last_dac = dac_data;
      end
    end
  end

  // FEEDBACK LANES

  typedef struct packed {
    bit header;
    int serial;
    int index;
    logic [31:0] data;
  } lane_item_t;

  lane_item_t lane_queue [4][$];
  localparam int DECOY_INDEX = -2;
  longint lane_sent [4];
  int lane_position [4];          // index of the last item each lane sent, -1 for its header
  longint lane_edges [4];         // fb_clk rising edges seen by each lane
  longint lane_start_edge [4];    // a lane sends nothing before this edge
  longint lane_limit [4];         // a lane sends no more items than this in all
  longint lane_extra [4];         // items sent that the lane drops by rule, left out of the skew
  realtime lane_edge_time [4];
  realtime lane_send_time [4];    // edge after which the last item was launched
  realtime lane_header_time [4];  // edge after which the last header was launched
  longint lane_header_edge [4];

  task automatic schedule_push(int serial);
    if (push_offset == 0)
      push_feedback(serial);
    else
      fork
        begin
          wait_core(push_offset);
          push_feedback(serial);
        end
      join_none
  endtask

  int last_pushed = 0;

  task automatic push_feedback(int serial);
    if (!frame_of.exists(serial))
      return;
    last_pushed = serial;
    push_frame_head(serial, FRAME_SAMPLES);
  endtask

  // Header and the first samples of a frame on every lane
  task automatic push_frame_head(int serial, int count);
    lane_item_t item;
    for (int g = 0; g < 4; g++) begin
      item.header = 1'b1;
      item.serial = serial;
      item.index = -1;
      item.data = {16'($urandom), frame_of[serial]};
      lane_queue[g].push_back(item);
      for (int n = 0; n < count; n++) begin
        item.header = 1'b0;
        item.index = n;
        item.data = fb_window[g][serial][32*n +: 32];
        lane_queue[g].push_back(item);
      end
    end
  endtask

  function automatic bit lane_may_send(int g);
    longint slowest;
    slowest = lane_sent[0] - lane_extra[0];
    for (int i = 1; i < 4; i++)
      if (lane_sent[i] - lane_extra[i] < slowest)
        slowest = lane_sent[i] - lane_extra[i];
    if (lane_queue[g].size() == 0 || lane_edges[g] < lane_start_edge[g] || lane_sent[g] >= lane_limit[g])
      return 1'b0;
    if (lane_sent[g] - lane_extra[g] - slowest >= lane_skew_limit)
      return 1'b0;
    return $urandom_range(0, 99) >= lane_idle_percent;
  endfunction

  task automatic lane_delivered(int g, lane_item_t item);
    int s;
    s = item.serial;
    lane_position[g] = item.index;
    if (s < 0)
      return;
    if (item.header) begin
      if (!header_count.exists(s))
        header_count[s] = 0;
      header_count[s]++;
      if (resets_active > 0 || any_reset_active || $realtime < resets_quiet_until)
        win_aborted[s] = 1'b1;
      if (header_count[s] == 4)
        on_header(s);
    end else if (item.index == FRAME_SAMPLES - 1) begin
      if (!done_count.exists(s))
        done_count[s] = 0;
      done_count[s]++;
      if (done_count[s] == 4)
        on_window_complete(s);
    end
  endtask

  for (genvar g = 0; g < 4; g++) begin : lane
    initial begin
      lane_item_t item;
      bit send;
      fb_valid_l[g] = 1'b0;
      fb_frame_l[g] = 1'b0;
      fb_data_l[g] = '0;
      forever begin
        @(posedge fb_clk_l[g]);
        lane_edges[g]++;
        lane_edge_time[g] = $realtime;
        #(1.0 + $urandom_range(0, 3500) / 1000.0);
        send = lane_may_send(g);
        if (send) begin
          item = lane_queue[g].pop_front();
          lane_sent[g]++;
          lane_send_time[g] = lane_edge_time[g];
          if (item.header) begin
            lane_header_time[g] = lane_edge_time[g];
            lane_header_edge[g] = lane_edges[g];
          end
          if (item.index == DECOY_INDEX)
            lane_extra[g]++;
        end
        fb_valid_l[g] = send;
        fb_frame_l[g] = send ? item.header : 1'($urandom);
        fb_data_l[g] = send ? item.data[15:0] : 16'($urandom);
        if (send)
          lane_delivered(g, item);
        @(negedge fb_clk_l[g]);
        #(1.0 + $urandom_range(0, 3500) / 1000.0);
        fb_data_l[g] = (send && !item.header) ? item.data[31:16] : 16'($urandom);
      end
    end
  end

  // FEEDBACK POINTER AND LMS MODEL

  task automatic on_header(int s);
    logic [15:0] frame;
    frame = frame_of[s];
    win_use[s] = 1'b0;
    if (win_aborted.exists(s))
      return;
    if (!running || core_in_reset || frames_since_enable < int'(round_trip_reg))
      return;
    if (age(tfn, frame) > age(tfn, fpf))
      return;
    fpf_move(frame);
    win_use[s] = 1'b1;
  endtask

  task automatic on_window_complete(int s);
    int dwell;
    bit usable;
    line_t line;
    corr_t corr;
    if (win_aborted.exists(s) || core_in_reset)
      return;
    win_done[s] = 1'b1;
    last_complete_cycle = cycle;
    dwell = dwell_of[s];
    for (int b = 0; b < BEAMS; b++) begin
      line = tap_store[b][dwell];
      usable = window_usable(win_use.exists(s) && win_use[s], lms_enable_beam[b], line, frame_of[s], tfn);
      if (ambiguous[b][dwell] &&
          usable != window_usable(win_use.exists(s) && win_use[s], lms_enable_beam[b],
                                  ambiguous_line[b][dwell], frame_of[s], tfn))
        fail($sformatf("bench timing: window %h of beam %0d depends on an undecided step", frame_of[s], b));
      if (usable) begin
        if (steps_of_dwell[b][dwell] > 0 && age(frame_of[s], last_step_frame[b][dwell]) < 16'd2)
          fail($sformatf("model: dwell %0d stepped twice within a round trip", dwell));
        corr = correlate(fb_window[b][s], frame_of[s]);
        prestep_line[b][dwell] = line;
        tap_store[b][dwell] = lms_step(line, corr, target[b], step_shift[b]);
        if (ambiguous[b][dwell])
          ambiguous_line[b][dwell] = lms_step(ambiguous_line[b][dwell], corr, target[b], step_shift[b]);
        step_cycle[b][dwell] = cycle;
        last_used_serial[b] = s;
        steps_of_dwell[b][dwell]++;
        last_step_frame[b][dwell] = tfn;
        updates[b]++;
        if ($isunknown(fb_window[b][s]))
          fail($sformatf("bench timing: window %h of beam %0d was sent from undecided taps", frame_of[s], b));
      end else begin
        skipped[b]++;
      end
    end
  endtask

  // Windows that have started and not completed are lost on a reset or lane restart
  task automatic abort_open_windows();
    foreach (header_count[s])
      if (!done_count.exists(s) || done_count[s] < 4)
        win_aborted[s] = 1'b1;
  endtask

  // RESETS

  task automatic model_core_reset();
    running = 1'b0;
    disabling = 1'b0;
    ctrl_reg = '0;
    mute_clear();
    start_frame_reg = 16'd0;
    round_trip_reg = 16'd45410;
    tfn = 16'd0;
    switch_armed_tx = 1'b0;
    switch_armed_fb = 1'b0;
    switch_busy = 1'b0;
    switch_next = 1'b0;
    sample_index = 0;
    for (int b = 0; b < BEAMS; b++) begin
      hist_x[b] = '0;
      hist_y[b] = '0;
      lms_enable_beam[b] = 1'b0;
      step_shift[b] = 0;
      target[b] = 0;
      updates[b] = 0;
      skipped[b] = 0;
      bank_alt_valid[b] = 1'b0;
    end
    abort_open_windows();
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_now(length);
  endtask

  task automatic core_reset_now(int length);
    any_reset_active = 1'b1;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_grace_until = cycle + 3;
    model_core_reset();
    #(length * core_period);
    core_rst_n = 1'b1;
    any_reset_active = 1'b0;
    resets_quiet_until = $realtime + 200.0;
    wait_core(4);
    core_in_reset = 1'b0;
    last_ready_cycle = -1;
  endtask

  task automatic pulse_lane_reset(int g, int length);
    any_reset_active = 1'b1;
    @(posedge fb_clk_l[g]);
    #7.0;
    fb_rst_n_l[g] = 1'b0;
    abort_open_windows();
    repeat (length) @(posedge fb_clk_l[g]);
    #7.0;
    fb_rst_n_l[g] = 1'b1;
    any_reset_active = 1'b0;
    resets_quiet_until = $realtime + 200.0;
  endtask

  task automatic pulse_cfg_reset(int length);
    @(posedge cfg_clk);
    #3.0;
    cfg_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (length) @(posedge cfg_clk);
    #3.0;
    cfg_rst_n = 1'b1;
  endtask

  task automatic bench_init();
    for (int b = 0; b < BEAMS; b++) begin
      leak[b] = '0;
      lane_sent[b] = 0;
      lane_extra[b] = 0;
      lane_edges[b] = 0;
      lane_start_edge[b] = 0;
      lane_limit[b] = 64'h7FFFFFFFFFFFFFFF;
    end
  endtask

  task automatic power_on();
    bench_init();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int g = 0; g < 4; g++)
      fb_rst_n_l[g] = 1'b0;
    core_in_reset = 1'b1;
    model_core_reset();
    wait_core(40);
    #1.7 cfg_rst_n = 1'b1;
    #4.1 fb_rst_n_l[0] = 1'b1;
    #2.3 fb_rst_n_l[2] = 1'b1;
    #5.9 core_rst_n = 1'b1;
    #3.1 fb_rst_n_l[1] = 1'b1;
    #6.7 fb_rst_n_l[3] = 1'b1;
    wait_core(10);
    core_in_reset = 1'b0;
  endtask

  task automatic check_reset_values(string what);
    reg_expect(16'h0000, 32'hFFFFFFFF, ID_VALUE, {what, " ID"});
    reg_expect(16'h0001, 32'h000000FF, 32'd0, {what, " CTRL"});
    reg_expect(16'h0002, 32'h0000FFFF, 32'd0, {what, " START_FRAME"});
    reg_expect(16'h0003, 32'h0000FFFF, 32'd45410, {what, " ROUND_TRIP"});
    reg_expect(16'h0004, 32'h0001FFFF, 32'd0, {what, " PAGE_SWITCH"});
    reg_expect(16'h0006, 32'h0000FFFF, 32'd0, {what, " TX_FRAME"});
    reg_expect(16'h0007, 32'h0000FFFF, 32'd0, {what, " FB_FRAME"});
    reg_expect(16'h00F0, 32'hFFFFFFFF, 32'd0, {what, " unlisted address"});
    for (int b = 0; b < BEAMS; b++) begin
      reg_expect(beam_addr(b, 0), 32'h000000F1, 32'd0, {what, " BEAM_CTRL"});
      reg_expect(beam_addr(b, 1), 32'h000FFFFF, 32'd0, {what, " TARGET"});
      reg_expect(beam_addr(b, 3), 32'h0000FFFF, 32'd0, {what, " UPDATES"});
      reg_expect(beam_addr(b, 4), 32'h0000FFFF, 32'd0, {what, " SKIPPED"});
    end
  endtask

  task automatic wait_frames(int count);
    int target_serial;
    longint limit;
    target_serial = serial_now + count;
    limit = cycle + longint'(count + 2) * 2000;
    while (serial_now < target_serial && cycle < limit)
      @(posedge core_clk);
    if (serial_now < target_serial)
      fail("transmit stalled");
  endtask

  task automatic wait_sample(int index);
    longint limit;
    limit = cycle + 4000;
    while (sample_index != index && cycle < limit)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // Mid-window on lane 0, so that no header falls near a reset edge
  task automatic wait_mid_window();
    longint limit;
    limit = cycle + 20000;
    while (!(lane_position[0] >= 40 && lane_position[0] <= 110) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit)
      fail("feedback lanes idle");
  endtask

  task automatic drain_feedback();
    longint limit;
    limit = cycle + 30000;
    fb_on = 1'b0;
    while (cycle < limit && (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 ||
                             lane_queue[2].size() != 0 || lane_queue[3].size() != 0))
      @(posedge core_clk);
    wait_core(LMS_WINDOW_CYCLES + 400);
  endtask

  task automatic stop_transmit();
    tx_valid_percent = 0;
    wait_core(40);
  endtask

  // SCENARIO HELPERS

  task automatic load_unity_lines(int dwells[$], logic [15:0] epoch_value);
    line_t line;
    foreach (dwells[i]) begin
      for (int b = 0; b < BEAMS; b++) begin
        line = random_tap_line(0, 1'b1);
        line[495:480] = epoch_value;
        load_tap_line(b, dwells[i], line);
      end
      load_weight_line(dwells[i], zero_weight_line());
    end
  endtask

  task automatic load_random_lines(int dwells[$], int range, int weight_range);
    line_t line;
    foreach (dwells[i]) begin
      for (int b = 0; b < BEAMS; b++) begin
        line = random_tap_line(range, 1'b0);
        load_tap_line(b, dwells[i], line);
      end
      load_weight_line(dwells[i], random_weight_line(weight_range));
    end
  endtask

  task automatic adaptive_setup();
    tx_pilot_mode = 1'b1;
    pilot_amplitude = 64;
    fb_shift = 0;
    beam_setup(1'b1, 4, 32768);
  endtask

  task automatic clear_sticky();
    reg_write(16'h0005, 32'h00007F00);
    for (int b = 0; b < BEAMS; b++)
      reg_write(beam_addr(b, 2), 32'h7);
  endtask

  task automatic finish_feedback_checks(string what, int dwells[$]);
    stop_transmit();
    drain_feedback();
    check_counters(what);
    foreach (dwells[i])
      for (int b = 0; b < BEAMS; b++)
        check_tap_line(b, dwells[i], what);
  endtask

  task automatic restore_after_core_reset(logic [15:0] start, logic [15:0] round_trip, bit lms);
    reg_expect(16'h0001, 32'hFF, 32'd0, "CTRL after core reset");
    reg_write(16'h0002, {16'd0, start});
    reg_write(16'h0003, {16'd0, round_trip});
    if (lms)
      adaptive_setup();
    else
      beam_setup(1'b0, 0, 0);
  endtask

  task automatic all_resets_together();
    resets_active = 6;
    fork
      begin #($urandom_range(0, 30)); pulse_core_reset(CORE_RESET_CYCLES); end
      begin #($urandom_range(0, 30)); pulse_cfg_reset(CFG_RESET_CYCLES); end
      begin #($urandom_range(0, 30)); pulse_lane_reset(0, LANE_RESET_CYCLES); end
      begin #($urandom_range(0, 30)); pulse_lane_reset(1, LANE_RESET_CYCLES); end
      begin #($urandom_range(0, 30)); pulse_lane_reset(2, LANE_RESET_CYCLES); end
      begin #($urandom_range(0, 30)); pulse_lane_reset(3, LANE_RESET_CYCLES); end
    join
    resets_active = 0;
  endtask

  // WORKLOAD

  task automatic test_workload();
    int dwells[$] = '{5, 17, 17, 30};
    int lengths[$] = '{2, 3, 2, 1};
    int used[$] = '{5, 17, 30};
    logic [31:0] value;
    int serial_mark;
    check_reset_values("after power-on");
    load_schedule(0, dwells, lengths);
    load_random_lines(used, 300, 900);
    beam_setup(1'b0, 0, 0);
    reg_write(16'h0002, 32'h1234);
    reg_write(16'h0003, 32'd3);
    reg_write(16'h0001, 32'd0);
    tx_valid_percent = 100;
    fb_delay = 2;
    fb_on = 1'b1;
    enable(0, 1'b0);
    measure_gap = 1'b1;
    wait_frames(3);

    // dwell 17 line rewritten while in use: the next entry of 17 reloads it
    serial_mark = serial_now;
    load_tap_line(2, 17, random_tap_line(2047, 1'b0));
    load_weight_line(17, random_weight_line(2047));
    if (serial_now - serial_mark > 1)
      fail("bench timing: line rewrite reached the next prefetch");
    reg_read(16'h0006, value);
    if (value[15:0] !== tfn && value[15:0] !== tfn - 16'd1)
      fail($sformatf("TX_FRAME %h while the frame count is %h", value[15:0], tfn));
    reg_expect(16'h0005, 32'h11, 32'h10, "STATUS running on page 0");
    wait_frames(8);

    measure_gap = 1'b0;
    stop_transmit();
    $display("FIGURE cycles_per_sample %0d", max_transfer_gap);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_transfer_gap != 4)
      fail($sformatf("%0d cycles between transfers at full rate", max_transfer_gap));
    reg_expect(16'h0006, 32'hFFFF, {16'd0, tfn}, "TX_FRAME at the end");
    drain_feedback();
    check_counters("workload");
    for (int b = 0; b < BEAMS; b++)
      if (skipped[b] < 6)
        fail("feedback windows did not complete");
    disable_transmit();
    wait_core(20);
    reg_expect(16'h0005, 32'h10, 32'h00, "STATUS running after disable");
  endtask

  // ADAPTATION

  task automatic test_adapt();
    int dwells[$] = '{3, 20};
    int lengths[$] = '{4, 4};
    int steps;
    longint deviation;
    line_t line;
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, 16'hFFF0);

    // beam 3 inverted, so that its co-polar correlations are negative
    foreach (dwells[i]) begin
      line = tap_store[3][dwells[i]];
      line = set_tap(line, 0, 0, cplx(-1024, 0));
      line = set_tap(line, 3, 0, cplx(-1024, 0));
      load_tap_line(3, dwells[i], line);
    end
    adaptive_setup();
    for (int b = 0; b < BEAMS; b++) begin
      reg_expect(beam_addr(b, 0), 32'h000000F1, 32'h00000041, "BEAM_CTRL read back");
      reg_expect(beam_addr(b, 1), 32'h000FFFFF, 32'h00008000, "TARGET read back");
    end
    leak[2] = cplx(26, 0);
    leak[3] = cplx(-18, 12);
    reg_write(16'h0002, 32'hFFF0);
    reg_write(16'h0003, 32'd4);
    fb_delay = 3;
    fb_on = 1'b1;
    lane_idle_percent = 15;
    enable(0, 1'b1);
    for (int f = 0; f < 40; f++) begin
      wait_frames(1);
      // Ideal channel on beams 0 and 1: the main taps hold within one step of the target
      for (int b = 0; b < 2; b++)
        foreach (dwells[i])
          for (int e = 0; e < 4; e += 3) begin
            deviation = re(tap(tap_store[b][dwells[i]], e, 0)) - 1024;
            if (deviation > 16 || deviation < -16)
              fail($sformatf("beam %0d dwell %0d h%0d%0d[0] at %0d, target tap 1024, step 16", b,
                             dwells[i], e/2+1, e%2+1, 1024 + deviation));
          end
    end
    finish_feedback_checks("adapt", dwells);
    for (int b = 0; b < BEAMS; b++)
      foreach (dwells[i]) begin
        steps = steps_of_dwell[b][dwells[i]];
        // one step per dwell per round trip: windows at entry starts, two entries apart
        if (steps < 3 || steps > 6)
          fail($sformatf("beam %0d dwell %0d stepped %0d times in 40 frames", b, dwells[i], steps));
      end
    if (re(tap(tap_store[2][3], 1, 0)) >= 0)
      fail("beam 2 cross-polar tap did not move against the leakage");
    foreach (dwells[i])
      if (re(tap(tap_store[3][dwells[i]], 0, 0)) <= -1024 || re(tap(tap_store[3][dwells[i]], 3, 0)) <= -1024)
        fail($sformatf("beam 3 dwell %0d: inverted main taps did not move up towards the target", dwells[i]));

    // steps of the largest shifts, one window at a time
    largest_steps();

    // every smaller shift on single-sample windows
    single_sample_steps();
  endtask

  // SINGLE-SAMPLE WINDOWS

  // Transmit is zero but for one sample on each polarization and the lines start as unity lines,
  // so the first window of each line has every correlation at 0 or +-32.
  task automatic single_sample_steps();
    int dwells[$] = '{1, 2, 4, 7, 9, 11, 13, 15};
    int lengths[$] = '{1, 1, 1, 1, 1, 1, 1, 1};
    logic [15:0] start;
    int first [BEAMS];
    int stepped_before [BEAMS];
    int shift;
    int serial;
    string label;
    string shifts [BEAMS];

    disable_transmit();
    start = 16'h5A00;
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, start - 16'd40);
    reg_write(16'h0002, {16'd0, start});
    for (int b = 0; b < BEAMS; b++) begin
      first[b] = updates[b];
      shifts[b] = "";
    end
    fb_delay = 2;
    fb_on = 1'b1;
    tx_valid_percent = 0;
    tx_impulse_mode = 1'b1;
    enable(0, 1'b1);

    for (int i = 0; i < 13; i++) begin
      // step k of beam b with shift (k + 2b) mod 10
      for (int b = 0; b < BEAMS; b++) begin
        shift = (updates[b] - first[b] + 2 * b) % 10;
        reg_write(beam_addr(b, 0), {24'd0, 4'(shift), 3'd0, 1'b1});
        stepped_before[b] = updates[b];
      end
      serial = last_pushed;
      tx_valid_percent = 100;
      wait_frames(1);
      tx_valid_percent = 0;
      if (last_pushed == serial)
        continue;

      serial = last_pushed;
      wait_lanes_empty();
      wait_core(LMS_WINDOW_CYCLES);
      label = $sformatf("single-sample steps, window %h", frame_of[serial]);
      expect_counters_exact(label);
      if (win_use.exists(serial) && win_use[serial])
        for (int b = 0; b < BEAMS; b++)
          check_tap_line(b, dwell_of[serial], label);
      for (int b = 0; b < BEAMS; b++)
        if (updates[b] != stepped_before[b])
          shifts[b] = $sformatf("%s %0d", shifts[b], step_shift[b]);
    end

    fb_on = 1'b0;
    tx_impulse_mode = 1'b0;
    for (int b = 0; b < BEAMS; b++) begin
      $display("beam %0d stepped single-sample windows with shifts%s", b, shifts[b]);
      if (updates[b] - first[b] < 8)
        fail($sformatf("beam %0d stepped only %0d single-sample windows", b, updates[b] - first[b]));
    end
  endtask

  // The other lanes first send only the last sample of the frame, so one pop frees a single
  // place in the full deskew buffer while the elastic buffer still holds six samples.
  task automatic staged_catch_up_trial(int h, logic [15:0] frame);
    longint base [4];
    string what;
    what = $sformatf("lane %0d ahead by 22 samples, the others catching up by one", h);
    trial_mark();
    level_skew();
    for (int g = 0; g < 4; g++)
      base[g] = lane_sent[g];
    push_untracked_frame(frame);
    push_untracked_frame(frame + 16'd1);
    for (int g = 0; g < 4; g++)
      lane_limit[g] = base[g] + FRAME_SAMPLES;
    wait_lanes_sent(base, FRAME_SAMPLES);
    wait_core(40);

    lane_skew_limit = 1000;
    lane_limit[h] += 22;
    wait_lane_sent(h, lane_limit[h]);
    wait_core(40);

    for (int g = 0; g < 4; g++)
      if (g != h) begin
        lane_limit[g]++;
        wait_lane_sent(g, lane_limit[g]);
      end
    wait_core(40);

    for (int g = 0; g < 4; g++)
      lane_limit[g] = NEVER;
    lane_skew_limit = 4;
    wait_lanes_sent(base, 2 * (FRAME_SAMPLES + 1));
    wait_core(LMS_WINDOW_CYCLES);
    expect_windows(2, what);
    expect_aligned(what);
    expect_restarts(4'd0, what);
  endtask

  // LANE RESET TIMING

  logic [15:0] trial_skipped [BEAMS];

  task automatic trial_begin();
    drain_feedback();
    trial_mark();
  endtask

  task automatic trial_mark();
    logic [31:0] value;
    clear_sticky();
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 4), value);
      trial_skipped[b] = value[15:0];
    end
  endtask

  // Two frames were sent on all lanes around a reset of lane g. If lane g kept the
  // first header, both windows complete; if not, the other lanes fill their deskew
  // buffers behind that header, lane g is reported unaligned and only the second
  // frame completes.
  task automatic trial_end(int g, bit kept, string what);
    logic [31:0] value;
    drain_feedback();
    lane_start_edge[g] = 0;
    // the model counts no window whose header comes this close to a reset
    if (kept)
      for (int b = 0; b < BEAMS; b++)
        skipped[b]++;
    reg_read(16'h0005, value);
    if (value[8 + g] !== !kept)
      fail($sformatf("lane %0d, %s: lane_unaligned %0d, expected %0d", g, what, value[8 + g], !kept));
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 4), value);
      if (value[15:0] - trial_skipped[b] != 16'(kept ? 2 : 1))
        fail($sformatf("lane %0d, %s: beam %0d completed %0d windows, expected %0d", g, what, b,
                       value[15:0] - trial_skipped[b], kept ? 2 : 1));
    end
  endtask

  // A header launched k edges after fb_rst_n rises. The release takes two edges and the
  // core state two more to reach the write side, so the first sample taken is the one
  // launched after the fourth edge.
  task automatic lane_release_trial(int g, int k);
    int first;
    trial_begin();
    lane_start_edge[g] = 64'h7FFFFFFFFFFFFFFF;
    pulse_lane_reset(g, LANE_RESET_CYCLES);
    lane_start_edge[g] = lane_edges[g] + k;
    first = serial_now - 2;
    push_feedback(first);
    push_feedback(first + 1);
    trial_end(g, k >= 4, $sformatf("header %0d edges after the release", k));
  endtask

  // A header launched two edges before the edge that fb_rst_n falls 7 ns after. It is
  // written into the elastic buffer 7 ns before the reset, which clears it before its
  // write pointer can cross to core_clk.
  task automatic lane_assert_trial(int g);
    int first;
    longint header_edge;
    trial_begin();
    header_edge = lane_edges[g] + 2;
    lane_start_edge[g] = header_edge;
    first = serial_now - 2;
    push_feedback(first);
    push_feedback(first + 1);
    do begin
      @(posedge fb_clk_l[g]);
      #0.5;
    end while (lane_edges[g] < header_edge + 1);
    pulse_lane_reset(g, LANE_RESET_CYCLES);
    trial_end(g, 1'b0, "header two edges before the reset");
  endtask

  task automatic wait_lane_sent(int g, longint count);
    longint limit;
    limit = cycle + 4000;
    while (lane_sent[g] < count && cycle < limit)
      @(posedge core_clk);
    if (lane_sent[g] < count)
      fail($sformatf("lane %0d sent %0d items, expected %0d", g, lane_sent[g], count));
  endtask

  // The other lanes stop at sample 228 of frame A while lane g sends the rest, so its deskew
  // and elastic buffers (24 samples) overflow and the next sample it writes, header B, carries
  // the gap flag. Lane g then stays idle until FB_FRAME has shown that the lanes aligned at B.
  task automatic lane_overflow_trial(int g);
    int first;
    longint base;
    longint limit;
    logic [31:0] value;
    // the trial before has drained the lanes
    trial_mark();

    // two frames that the lanes have not sent yet, then TFN held still
    limit = cycle + 5000;
    while (serial_now - 2 <= last_pushed && cycle < limit)
      @(posedge core_clk);
    tx_valid_percent = 0;
    first = serial_now - 2;
    if (first <= last_pushed)
      fail("bench set-up: no new frames for the overflow");
    base = lane_sent[0];
    for (int h = 1; h < 4; h++)
      if (lane_sent[h] != base)
        fail("bench set-up: lanes not drained before the overflow");
    lane_skew_limit = 1000;
    for (int h = 0; h < 4; h++)
      lane_limit[h] = (h == g) ? base + 1 + FRAME_SAMPLES : base + 1 + 228;
    win_aborted[first] = 1'b1;
    push_feedback(first);
    push_feedback(first + 1);
    wait_lane_sent(g, base + 1 + FRAME_SAMPLES);
    wait_core(40);

    // the other lanes catch up and send header B, then lane g sends its own
    for (int h = 0; h < 4; h++)
      if (h != g)
        lane_limit[h] = base + 2 + FRAME_SAMPLES;
    for (int h = 0; h < 4; h++)
      wait_lane_sent(h, lane_limit[h]);
    wait_core(40);
    lane_limit[g] = base + 2 + FRAME_SAMPLES;
    wait_lane_sent(g, lane_limit[g]);
    wait_core(100);
    if (fpf !== frame_of[first + 1])
      fail("bench set-up: header B after the overflow not taken by the model");
    reg_expect(16'h0007, 32'hFFFF, {16'd0, fpf}, $sformatf("lane %0d overflow: FB_FRAME at header B", g));

    for (int h = 0; h < 4; h++)
      lane_limit[h] = 64'h7FFFFFFFFFFFFFFF;
    lane_skew_limit = 4;
    drain_feedback();
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 2), value);
      if (value[0] !== (b == g))
        fail($sformatf("lane %0d overflow: beam %0d lane restart %0d", g, b, value[0]));
      reg_read(beam_addr(b, 4), value);
      if (value[15:0] - trial_skipped[b] != 16'd1)
        fail($sformatf("lane %0d overflow: beam %0d completed %0d windows, expected 1", g, b,
                       value[15:0] - trial_skipped[b]));
    end
    reg_expect(16'h0005, 32'h1F00, 32'h0, $sformatf("lane %0d overflow: STATUS", g));
    tx_valid_percent = 100;
  endtask

  // RESETS IN TRAFFIC

  task automatic test_resets();
    int dwells[$] = '{1, 14};
    int lengths[$] = '{2, 1};
    logic [31:0] value;
    load_schedule(0, dwells, lengths);
    load_random_lines(dwells, 300, 900);
    beam_setup(1'b0, 0, 0);
    reg_write(16'h0002, 32'd100);
    reg_write(16'h0003, 32'd3);
    fb_delay = 2;
    fb_on = 1'b1;
    enable(0, 1'b0);
    wait_frames(3);

    // configuration reset alone; transmit must not notice
    wait_mid_window();
    pulse_cfg_reset(CFG_RESET_CYCLES);
    reg_expect(16'h0002, 32'hFFFF, 32'd100, "first access after cfg_rst_n");
    reg_expect(16'h0005, 32'h10, 32'h10, "running after cfg_rst_n");
    wait_frames(2);

    // each lane reset alone
    for (int g = 0; g < 4; g++) begin
      clear_sticky();
      wait_mid_window();
      pulse_lane_reset(g, LANE_RESET_CYCLES);
      wait_frames(3);
      reg_read(beam_addr(g, 2), value);
      if (!value[0])
        fail($sformatf("lane %0d reset: no restart reported", g));
      check_counters($sformatf("after lane %0d reset", g));
    end

    // lane reset timing, one lane at a time with the others idle
    fb_on = 1'b0;
    lane_idle_percent = 0;
    for (int g = 0; g < 4; g++) begin
      lane_assert_trial(g);
      lane_release_trial(g, 3);
      lane_release_trial(g, 4);
    end
    for (int g = 0; g < 4; g++)
      lane_overflow_trial(g);
    lane_idle_percent = 12;
    check_counters("after lane releases");
    fb_on = 1'b1;

    // core reset alone, register access right after it
    wait_mid_window();
    pulse_core_reset(CORE_RESET_CYCLES);
    restore_after_core_reset(16'd7, 16'd3, 1'b0);
    check_counters("after core reset");
    enable(0, 1'b0);
    wait_frames(5);
    check_counters("after core reset and enable");

    // every reset together, at its minimum length
    wait_mid_window();
    all_resets_together();
    restore_after_core_reset(16'hABC0, 16'd3, 1'b0);
    enable(0, 1'b0);
    wait_frames(5);
    finish_feedback_checks("resets", dwells);

    // lane release in test mode, restart behind a waiting header
    lane_receiver_trials();
  endtask

  // REGISTER HANDSHAKE ACROSS RESETS

  longint ack_rise_time;
  longint req_rise_time;

  task automatic handshake_write(logic [15:0] addr, logic [31:0] wdata, int hold, output bit acked);
    int waited;
    bit seen;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= wdata;
    req_rise_time = longint'($realtime);
    ack_rise_time = -1;
    waited = 0;
    seen = 1'b0;
    acked = 1'b0;
    while (waited < 400) begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1 && !seen) begin
        seen = 1'b1;
        acked = 1'b1;
        ack_rise_time = longint'($realtime);
      end else if (seen && reg_ack !== 1'b1) begin
        fail("reg_ack fell before reg_req");
      end
      if (seen) begin
        if (hold == 0)
          break;
        hold--;
      end
    end
    if (!seen)
      fail("handshake: no reg_ack");
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack === 1'b1 && waited < 400);
  endtask

  task automatic test_handshake();
    logic [31:0] value;
    logic [15:0] written;
    logic [15:0] old;
    bit acked;
    realtime fall_time;
    realtime release_time;
    wait_cfg(4);

    // core reset at each core cycle of a write
    for (int k = 0; k < 48; k++) begin
      written = 16'($urandom_range(1, 65535));
      fork
        handshake_write(16'h0002, {16'd0, written}, 4, acked);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge core_clk);
          fall_time = $realtime;
          pulse_core_reset(CORE_RESET_CYCLES);
          release_time = $realtime - 4 * core_period;
        end
      join
      reg_read(16'h0002, value);
      if (ack_rise_time >= 0 && ack_rise_time < release_time) begin
        // An access made before the reset may still be acknowledged until the core's
        // reset state has crossed to cfg_clk: 4 core cycles plus 5 cfg cycles.
        if (ack_rise_time > fall_time + 4 * core_period + 100.0 && ack_rise_time < release_time)
          fail($sformatf("offset %0d: reg_ack rose while the core was in reset", k));
        if (value[15:0] !== 16'd0)
          fail($sformatf("offset %0d: access acknowledged before the reset was made again", k));
      end else if (value[15:0] !== written) begin
        fail($sformatf("offset %0d: access not acknowledged before the reset was not made after it (%h)",
                       k, value[15:0]));
      end
    end

    // configuration reset at each cfg cycle of a write
    reg_write(16'h0003, 32'd1234);
    for (int j = 0; j < 14; j++) begin
      old = 16'($urandom_range(1, 65535));
      reg_write(16'h0002, {16'd0, old});
      written = ~old;
      fork
        handshake_write(16'h0002, {16'd0, written}, 0, acked);
        begin
          @(posedge reg_req);
          repeat (j) @(posedge cfg_clk);
          pulse_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      if (reg_ack !== 1'b0)
        fail($sformatf("cfg offset %0d: reg_ack high after cfg_rst_n", j));
      reg_read(16'h0002, value);
      if (value[15:0] !== old && value[15:0] !== written)
        fail($sformatf("cfg offset %0d: START_FRAME torn to %h", j, value[15:0]));
      reg_expect(16'h0003, 32'hFFFF, 32'd1234, "ROUND_TRIP after cfg_rst_n");
      reg_expect(16'h0001, 32'hFF, 32'd0, "CTRL after cfg_rst_n");
    end

    // both resets in each cfg cycle of a read
    for (int j = 0; j < 10; j++) begin
      fork
        begin
          @(posedge cfg_clk);
          reg_req <= 1'b1;
          reg_we <= 1'b0;
          reg_addr <= 16'h0000;
        end
        begin
          @(posedge reg_req);
          repeat (j) @(posedge cfg_clk);
          fork
            pulse_cfg_reset(CFG_RESET_CYCLES);
            pulse_core_reset(CORE_RESET_CYCLES);
          join
        end
      join
      reg_req <= 1'b0;
      wait_cfg(2);
      reg_expect(16'h0000, 32'hFFFFFFFF, ID_VALUE, "ID after both resets");
      reg_expect(16'h0003, 32'hFFFF, 32'd45410, "ROUND_TRIP after both resets");
    end
  endtask

  // ENABLE MID-STREAM

  task automatic test_enable();
    int page1[$] = '{7, 11, 7, 25};
    int lengths1[$] = '{1, 1, 2, 1};
    int page0[$] = '{2, 19};
    int lengths0[$] = '{1025, 2};
    int used[$] = '{7, 11, 25, 2, 19};
    logic [15:0] switch_at;
    load_schedule(1, page1, lengths1);
    load_schedule(0, page0, lengths0);
    load_random_lines(used, 400, 1200);
    beam_setup(1'b0, 0, 0);
    reg_write(16'h0002, 32'hFFFE);
    reg_write(16'h0003, 32'd2);
    tx_valid_percent = 100;
    wait_core(2000 + $urandom_range(0, 997));
    if (transfers_total != 0)
      fail("words accepted before the enable");
    enable(1, 1'b0);
    wait_frames(3);
    reg_expect(16'h0005, 32'h1F, 32'h13, "STATUS with both pointers on page 1");

    // page switch in the middle of an entry
    wait_sample(100);
    switch_at = tfn + 16'd3;
    reg_write(16'h0004, {16'd0, switch_at});
    reg_expect(16'h0004, 32'h1FFFF, {15'd0, 1'b1, switch_at}, "PAGE_SWITCH armed");
    wait_frames(5);
    reg_expect(16'h0005, 32'h1, 32'h0, "transmit page after the switch");

    // disable mid-frame with zero samples in the taps, then a new origin
    tx_zero_mode = 1'b1;
    wait_core(8 * TAPS + 8);
    disable_transmit();
    wait_core(40);
    tx_zero_mode = 1'b0;
    reg_expect(16'h0005, 32'h10, 32'h00, "running after disable");
    wait_core(700 + $urandom_range(0, 300));
    reg_write(16'h0002, 32'h0100);
    enable(0, 1'b0);
    wait_frames(4);
    stop_transmit();
    reg_expect(16'h0006, 32'hFFFF, {16'd0, tfn}, "TX_FRAME after the new origin");

    // unlisted addresses next to the registers
    check_unlisted("enable");
  endtask

  // UNLISTED ADDRESSES AND LONG PAGES

  // Bit 7 of the offset set on a listed register: reads 0, writes ignored
  task automatic check_unlisted(string what);
    logic [31:0] value;
    logic [31:0] sticky;
    logic [2:0] flags [BEAMS];

    // top registers
    for (int a = 0; a < 8; a++)
      reg_expect(16'h0080 + 16'(a), 32'hFFFFFFFF, 32'd0, $sformatf("%s: read of %h", what, 16'h0080 + a));
    reg_read(16'h0005, sticky);
    reg_write(16'h0081, ~32'(ctrl_reg));
    reg_write(16'h0082, {16'd0, ~start_frame_reg});
    reg_write(16'h0083, {16'd0, ~round_trip_reg});
    reg_write(16'h0085, 32'h00007F00);
    reg_expect(16'h0001, 32'hFF, 32'(ctrl_reg), {what, ": CTRL after a write to 0081"});
    reg_expect(16'h0002, 32'hFFFF, {16'd0, start_frame_reg}, {what, ": START_FRAME after a write to 0082"});
    reg_expect(16'h0003, 32'hFFFF, {16'd0, round_trip_reg}, {what, ": ROUND_TRIP after a write to 0083"});
    reg_expect(16'h0005, sticky & 32'h7F00, sticky, {what, ": STATUS after a write to 0085"});

    // partition registers, with a sticky flag set in every BEAM_STATUS
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 2), value);
      flags[b] = value[2:0];
      if (flags[b] == 3'd0)
        fail($sformatf("%s: bench set-up: beam %0d BEAM_STATUS has no flag set", what, b));
      for (int a = 0; a < 5; a++)
        reg_expect(beam_addr(b, 12'h080 + a), 32'hFFFFFFFF, 32'd0,
                   $sformatf("%s: beam %0d read of %h", what, b, 12'h080 + a));
      reg_write(beam_addr(b, 12'h080), ~{24'd0, 4'(step_shift[b]), 3'd0, lms_enable_beam[b]});
      reg_write(beam_addr(b, 12'h081), ~32'(target[b]));
      reg_write(beam_addr(b, 12'h082), 32'h7);
      reg_expect(beam_addr(b, 0), 32'hF1, {24'd0, 4'(step_shift[b]), 3'd0, lms_enable_beam[b]},
                 $sformatf("%s: beam %0d BEAM_CTRL after a write to 080", what, b));
      reg_expect(beam_addr(b, 1), 32'hFFFFF, 32'(target[b]),
                 $sformatf("%s: beam %0d TARGET after a write to 081", what, b));
      reg_expect(beam_addr(b, 2), 32'(flags[b]), 32'(flags[b]),
                 $sformatf("%s: beam %0d BEAM_STATUS after a write to 082", what, b));
    end
  endtask

  // Nineteen one-frame entries, so that the feedback pointer steps from entry 16 to 17
  task automatic long_page_session(logic [15:0] start);
    int dwells[$];
    int lengths[$];
    int used[$] = '{12, 29};

    disable_transmit();
    for (int e = 0; e < 19; e++) begin
      dwells.push_back(e == 17 || e == 18 ? 29 : 12);
      lengths.push_back(1);
    end
    load_schedule(1, dwells, lengths);
    reg_write(16'h0002, {16'd0, start});

    tx_valid_percent = 100;
    fb_on = 1'b1;
    enable(1, 1'b1);
    wait_frames(21);
    finish_feedback_checks("long page", used);
  endtask

  // LANES AT FULL RATE, OUTAGE AND RESTART

  task automatic test_lanes();
    int dwells[$] = '{4, 9, 13};
    int lengths[$] = '{4, 4, 8};
    logic [31:0] value;
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, 16'h0200);
    adaptive_setup();
    for (int b = 0; b < BEAMS; b++)
      leak[b] = cplx(8 * b + 6, 5 - 3 * b);
    reg_write(16'h0002, 32'h0200);
    reg_write(16'h0003, 32'd4);
    fb_delay = 3;
    fb_on = 1'b1;
    lane_idle_percent = 15;
    enable(0, 1'b1);
    wait_frames(4);
    clear_sticky();

    // reset synchronizers bypassed for the second half, with every reset high
    wait_frames(10);
    test_mode = 1'b1;
    wait_frames(10);
    for (int b = 0; b < BEAMS; b++)
      reg_expect(beam_addr(b, 2), 32'h7, 32'h0, $sformatf("BEAM_STATUS %0d at the full lane rate", b));
    reg_expect(16'h0005, 32'h1F00, 32'h0, "STATUS lanes at the full rate");
    check_counters("full lane rate");
    test_mode = 1'b0;

    // outage of several round trips
    fb_on = 1'b0;
    wait_frames(14);
    fb_on = 1'b1;
    wait_frames(10);

    // one lane restarts: all lanes realign at a following header
    wait_mid_window();
    pulse_lane_reset(1, LANE_RESET_CYCLES);
    wait_frames(8);
    reg_read(beam_addr(1, 2), value);
    if (!value[0])
      fail("lane 1 restart not reported");

    // silent transmit: every correlation is exactly zero, so only the main taps step
    tx_zero_mode = 1'b1;
    wait_frames(10);
    finish_feedback_checks("lanes", dwells);
    mismatch_trials();
  endtask

  // LANE RECEIVER AND DESKEW TRIALS

  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;

  // Items sent as extras are left out of the skew, like decoy headers
  task automatic push_lane_frame(int g, logic [15:0] frame, bit extra);
    lane_queue[g].push_back(untracked_item(1'b1, frame, extra ? DECOY_INDEX : -1));
    for (int n = 0; n < FRAME_SAMPLES; n++)
      lane_queue[g].push_back(untracked_item(1'b0, frame, extra ? DECOY_INDEX : n));
  endtask

  // Drained lanes stand at the same place in their frames, so the skew count starts level
  task automatic level_skew();
    for (int h = 0; h < 4; h++)
      if (lane_queue[h].size() != 0)
        fail("bench set-up: lanes not drained before a trial");
    for (int h = 1; h < 4; h++)
      lane_extra[h] = lane_sent[h] - lane_sent[0] + lane_extra[0];
  endtask

  task automatic expect_windows(int count, string what);
    logic [15:0] value;
    for (int b = 0; b < BEAMS; b++) begin
      read_skipped(b, value);
      if (value - trial_skipped[b] != 16'(count))
        fail($sformatf("%s: beam %0d completed %0d windows, expected %0d", what, b, value - trial_skipped[b],
                       count));
    end
  endtask

  task automatic expect_restarts(logic [3:0] lanes, string what);
    logic [31:0] value;
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 2), value);
      if (value[0] !== lanes[b])
        fail($sformatf("%s: beam %0d lane restart %0d, expected %0d", what, b, value[0], lanes[b]));
    end
  endtask

  task automatic wait_lanes_sent(longint base [4], longint count);
    for (int h = 0; h < 4; h++)
      wait_lane_sent(h, base[h] + count);
  endtask

  // With test_mode at 1 the lane reset synchronizer is bypassed, so the release
  // reaches the lane two fb_clk edges sooner than the four of normal operation.
  task automatic test_mode_release_trial(int g, logic [15:0] frame);
    longint base [4];
    string what;
    what = $sformatf("lane %0d test mode release", g);
    trial_mark();
    level_skew();
    test_mode = 1'b1;
    lane_start_edge[g] = NEVER;
    pulse_lane_reset(g, LANE_RESET_CYCLES);
    lane_start_edge[g] = lane_edges[g] + 3;
    for (int h = 0; h < 4; h++)
      base[h] = lane_sent[h];
    push_untracked_frame(frame);
    push_untracked_frame(frame + 16'd1);
    wait_lanes_sent(base, 2 * (FRAME_SAMPLES + 1));
    test_mode = 1'b0;
    wait_core(LMS_WINDOW_CYCLES);
    expect_windows(2, what);
    expect_aligned(what);
    expect_restarts(4'(1 << g), what);
  endtask

  // Lane g restarts with header A waiting at its head, and the rest of A must then
  // be dropped. Frame B is newer than A across the 16-bit wrap, so A is dropped as
  // the oldest head and the lanes align at B.
  task automatic waiting_header_trial(int g, logic [15:0] frame);
    longint base [4];
    logic [15:0] newer;
    string what;
    what = $sformatf("lane %0d restart behind header %h", g, frame);
    newer = frame + 16'd32;
    trial_mark();
    level_skew();
    for (int h = 0; h < 4; h++) begin
      base[h] = lane_sent[h];
      lane_limit[h] = base[h];
    end

    // header A and five samples, then a lane reset
    push_lane_frame(g, frame, 1'b1);
    lane_limit[g] = base[g] + 6;
    wait_lane_sent(g, lane_limit[g]);
    wait_core(40);
    lane_start_edge[g] = NEVER;
    pulse_lane_reset(g, LANE_RESET_CYCLES);
    lane_start_edge[g] = lane_edges[g] + 5;

    // rest of A, all dropped by the lane
    lane_limit[g] = base[g] + FRAME_SAMPLES + 1;
    wait_lane_sent(g, lane_limit[g]);
    wait_core(60);
    expect_aligned({what, ", rest of the frame sent"});

    // newer frame on every lane
    for (int h = 0; h < 4; h++)
      lane_limit[h] = NEVER;
    push_untracked_frame(newer);
    for (int h = 0; h < 4; h++)
      wait_lane_sent(h, base[h] + ((h == g) ? 2 : 1) * (FRAME_SAMPLES + 1));
    wait_core(LMS_WINDOW_CYCLES);
    expect_windows(1, what);
    expect_aligned(what);
    expect_restarts(4'(1 << g), what);
  endtask

  // The other lanes stop short of the end of frame Y while lane h sends the last
  // tail samples of Y, the next header and more, lead items in all. The deskew
  // buffer holds 16 and the elastic buffer 8, so with a lead of 24 or less none
  // may be lost when the others catch up.
  task automatic deskew_full_trial(int h, logic [15:0] frame, int tail, int lead);
    longint base [4];
    string what;
    what = $sformatf("lane %0d ahead by %0d samples", h, lead);
    trial_mark();
    level_skew();
    for (int g = 0; g < 4; g++)
      base[g] = lane_sent[g];
    push_untracked_frame(frame);
    push_untracked_frame(frame + 16'd1);
    for (int g = 0; g < 4; g++)
      lane_limit[g] = base[g] + FRAME_SAMPLES + 1 - tail;
    wait_lanes_sent(base, FRAME_SAMPLES + 1 - tail);
    wait_core(40);

    lane_skew_limit = 1000;
    lane_limit[h] += lead;
    wait_lane_sent(h, lane_limit[h]);
    wait_core(40);

    for (int g = 0; g < 4; g++)
      lane_limit[g] = NEVER;
    lane_skew_limit = 4;
    wait_lanes_sent(base, 2 * (FRAME_SAMPLES + 1));
    wait_core(LMS_WINDOW_CYCLES);
    expect_windows(2, what);
    expect_aligned(what);
    expect_restarts(4'd0, what);
  endtask

  // Transmit is stopped and the lanes drained. With the LMS off every completed window counts in SKIPPED.
  task automatic lane_receiver_trials();
    beam_setup(1'b0, 0, 0);
    lane_idle_percent = 0;
    for (int g = 0; g < 4; g++)
      test_mode_release_trial(g, 16'hFFF8 + 16'(2 * g));
    for (int g = 0; g < 4; g++)
      waiting_header_trial(g, 16'hFFF0 + 16'(g));
    lane_idle_percent = 12;
  endtask

  task automatic deskew_trials();
    beam_setup(1'b0, 0, 0);
    for (int h = 0; h < 4; h++) begin
      deskew_full_trial(h, 16'hFFE0 + 16'(4 * h), 1, 22);
      deskew_full_trial(h, 16'hFFE2 + 16'(4 * h), 16, 24);
    end
  endtask

  // PAGES AND CORE RESET WITH FEEDBACK IN FLIGHT

  task automatic test_pages();
    int page0[$] = '{2, 6};
    int page1[$] = '{9, 12};
    int lengths[$] = '{4, 4};
    int rewrite[$] = '{17, 2};
    int all[$] = '{2, 6, 9, 12, 17};
    logic [31:0] value;
    logic [15:0] switch_at;
    int last_serial;
    load_schedule(0, page0, lengths);
    load_schedule(1, page1, lengths);
    load_unity_lines(all, 16'h0300);
    adaptive_setup();
    leak[1] = cplx(20, -9);
    reg_write(16'h0002, 32'h0300);
    reg_write(16'h0003, 32'd4);
    fb_delay = 3;
    fb_on = 1'b1;
    enable(0, 1'b1);
    wait_frames(6);

    // a schedule write to the page in use is refused
    clear_sticky();
    reg_read(16'h2000, value);
    reg_write(16'h2000, value ^ 32'h0000001F);
    reg_expect(16'h2000, 32'hFFFFFFFF, value, "schedule entry after a refused write");
    reg_expect(16'h0005, 32'h2000, 32'h2000, "refused after a write to the page in use");
    clear_sticky();

    // page switch at an entry boundary, a second write while busy is refused
    switch_at = start_frame_reg + 16'(4 * ((int'(tfn - start_frame_reg) + 6) / 4));
    reg_write(16'h0004, {16'd0, switch_at});
    reg_expect(16'h0004, 32'h1FFFF, {15'd0, 1'b1, switch_at}, "PAGE_SWITCH busy");
    reg_expect(16'h0005, 32'h4, 32'h4, "STATUS switch busy");
    reg_write(16'h0004, {16'd0, switch_at + 16'd8});
    reg_expect(16'h0004, 32'h1FFFF, {15'd0, 1'b1, switch_at}, "PAGE_SWITCH after a refused write");
    reg_expect(16'h0005, 32'h2000, 32'h2000, "refused after a second page switch");
    clear_sticky();
    for (int i = 0; i < 60; i++) begin
      wait_core(400);
      reg_read(16'h0004, value);
      if (!value[16])
        break;
    end
    if (value[16])
      fail("page switch still busy after the round trip");
    if (switch_busy)
      fail("page switch released before the feedback pointer reached it");
    reg_expect(16'h0005, 32'h3, 32'h3, "both pointers on page 1");

    // the idle page is rewritten, then taken into use
    load_schedule(0, rewrite, lengths);
    reg_expect(16'h0005, 32'h2000, 32'h0, "no refusal for the idle page");
    switch_at = start_frame_reg + 16'(4 * ((int'(tfn - start_frame_reg) + 6) / 4));
    reg_write(16'h0004, {16'd0, switch_at});
    wait_frames(14);

    // core reset with feedback in flight: nothing is used in the hold-off
    wait_mid_window();
    last_serial = serial_now;
    pulse_core_reset(CORE_RESET_CYCLES);
    restore_after_core_reset(frame_of[last_serial - fb_delay + 1], 16'd4, 1'b1);
    fork
      for (int s = last_serial - fb_delay + 1; s <= last_serial; s++) begin
        wait_core(1000);
        push_feedback(s);
      end
    join_none
    enable(0, 1'b1);
    while (frames_since_enable < 4) begin
      for (int b = 0; b < BEAMS; b++)
        reg_expect(beam_addr(b, 3), 32'hFFFF, 32'd0, "UPDATES in the hold-off");
      reg_read(16'h0005, value);
      if (!value[3] && frames_since_enable < 4)
        fail("STATUS hold-off clear within the hold-off");
    end
    wait_frames(12);
    finish_feedback_checks("pages", all);
    window_report_checks();
    mid_entry_switch_checks();
  endtask

  // PAGE SWITCH INSIDE AN ENTRY AND FRAME MISMATCH

  // Switch frame 0x3006 lies inside the second entry of page 0 and after the hold-off
  task automatic mid_entry_switch_checks();
    int page0[$] = '{2, 6};
    int page1[$] = '{9, 12};
    int lengths0[$] = '{3, 6};
    int lengths1[$] = '{4, 4};
    int all[$] = '{2, 6, 9, 12};
    int first;

    // new session, switch armed inside an entry
    disable_transmit();
    load_schedule(0, page0, lengths0);
    load_schedule(1, page1, lengths1);
    reg_write(16'h0002, 32'h3000);
    reg_write(16'h0003, 32'd4);
    fb_delay = 3;
    fb_on = 1'b1;
    tx_valid_percent = 100;
    enable(0, 1'b1);
    first = session_first_serial;
    reg_write(16'h0004, 32'h3006);

    // both pointers moved, switch frame used on the new page
    wait_frames(first + 12 - serial_now);
    reg_expect(16'h0004, 32'h10000, 32'h0, "PAGE_SWITCH busy after a switch inside an entry");
    reg_expect(16'h0005, 32'h3, 32'h3, "both pointers on page 1 after a switch inside an entry");
    if (!win_use.exists(first + 6) || !win_use[first + 6] || dwell_of[first + 6] != 9)
      fail("bench set-up: the window of the switch frame was not reported for use on dwell 9");
    finish_feedback_checks("page switch inside an entry", all);
  endtask

  // Frame B reaches lane g with another frame number, between frames A and C on every lane.
  // The header check then fails in run state, so B's window is dropped while the lanes realign.
  task automatic mismatch_trial(int g, logic [15:0] frame);
    longint base [4];
    string what;
    what = $sformatf("lane %0d header mismatch", g);
    trial_mark();
    level_skew();
    for (int h = 0; h < 4; h++)
      base[h] = lane_sent[h];

    // frames A, B and C
    push_untracked_frame(frame);
    for (int h = 0; h < 4; h++)
      push_lane_frame(h, (h == g) ? frame + 16'h0101 : frame + 16'd1, 1'b0);
    push_untracked_frame(frame + 16'd2);
    wait_lanes_sent(base, 3 * (FRAME_SAMPLES + 1));

    // only A and C complete
    wait_core(LMS_WINDOW_CYCLES);
    expect_windows(2, what);
    reg_expect(16'h0005, 32'h1F00, 32'h1000, {what, ", STATUS"});
    expect_restarts(4'd0, what);
  endtask

  // Frame numbers half the 16-bit range from TFN are reported behind the feedback pointer
  task automatic mismatch_trials();
    beam_setup(1'b0, 0, 0);
    for (int g = 0; g < 4; g++)
      mismatch_trial(g, tfn + 16'h8000 + 16'(4 * g));
  endtask

  // PILOT WINDOW REPORTS

  // The feedback pointer walks a one-frame entry in 8 cycles, so the first window after this
  // hold-off is reported about 920 cycles after its header. Its 256th sample arrives about 800
  // cycles after the header and its correlation ends about 260 cycles later.
  localparam int LATE_ROUND_TRIP = 118;

  task automatic wait_window_done(int serial, string what);
    longint limit;
    limit = cycle + 40000;
    while (!win_done.exists(serial) && cycle < limit)
      @(posedge core_clk);
    if (!win_done.exists(serial))
      fail($sformatf("%s: window %h did not complete", what, frame_of[serial]));
    wait_core(LMS_WINDOW_CYCLES + 400);
  endtask

  task automatic window_report_checks();
    int held_dwell;
    int other_dwell;
    int dwells[$];
    int lengths[$];
    int used[$];
    int first;
    int late;
    int updates_before [BEAMS];

    // dwell of the held report
    if (!win_use.exists(last_pushed) || !win_use[last_pushed])
      fail("bench set-up: the last window of the session was not reported for use");
    held_dwell = dwell_of[last_pushed];
    other_dwell = (held_dwell == 6) ? 9 : 6;
    used = '{held_dwell, other_dwell};
    disable_transmit();

    // two dwells in turn
    // The late window's line is then not prefetched next to its step, so no output order is undecided.
    for (int i = 0; i < LATE_ROUND_TRIP + 4; i++) begin
      dwells.push_back(used[i % 2]);
      lengths.push_back(1);
    end
    load_schedule(1, dwells, lengths);
    reg_write(16'h0002, 32'h2400);
    reg_write(16'h0003, LATE_ROUND_TRIP);
    tx_valid_percent = 100;
    enable(1, 1'b1);
    first = session_first_serial;

    // windows in the hold-off
    wait_frames(3);
    push_feedback(first);
    push_feedback(first + 1);
    wait_window_done(first + 1, "hold-off after enable");
    for (int b = 0; b < BEAMS; b++)
      if (!window_usable(1'b1, lms_enable_beam[b], tap_store[b][held_dwell], frame_of[first], tfn))
        fail($sformatf("bench set-up: beam %0d dwell %0d could not take a step in the hold-off", b, held_dwell));
    check_counters("windows in the hold-off after enable");

    // report during the correlation
    late = first + LATE_ROUND_TRIP - 3;
    wait_frames(first + LATE_ROUND_TRIP - serial_now);
    updates_before = updates;
    lane_idle_percent = 0;
    push_feedback(late);
    wait_window_done(late, "late report");
    lane_idle_percent = 12;
    for (int b = 0; b < BEAMS; b++)
      if (updates[b] != updates_before[b] + 1)
        fail($sformatf("bench set-up: beam %0d did not use the window of the late report", b));
    finish_feedback_checks("report during the correlation", used);
  endtask

  // REALIGNMENT AFTER LANE AND CORE RESETS

  task automatic test_realign();
    int dwells[$] = '{8, 21};
    int lengths[$] = '{4, 4};
    logic [31:0] value;
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, 16'h7000);
    adaptive_setup();

    // inverted pilot, so that every lag-0 co-polar correlation is negative
    pilot_amplitude = -64;
    for (int b = 0; b < BEAMS; b++)
      leak[b] = cplx(15 - 4 * b, 3 * b);
    reg_write(16'h0002, 32'h7000);
    reg_write(16'h0003, 32'd4);
    fb_delay = 3;
    fb_on = 1'b1;
    enable(0, 1'b1);
    wait_frames(6);
    for (int g = 0; g < 4; g++) begin
      clear_sticky();
      wait_mid_window();
      pulse_lane_reset(g, LANE_RESET_CYCLES);
      wait_frames(5);
      reg_read(beam_addr(g, 2), value);
      if (!value[0])
        fail($sformatf("lane %0d restart not reported", g));
    end
    check_counters("after lane resets");
    wait_mid_window();
    pulse_core_reset(CORE_RESET_CYCLES);
    restore_after_core_reset(tfn + 16'd9, 16'd4, 1'b1);
    enable(0, 1'b1);
    wait_frames(12);
    finish_feedback_checks("realign", dwells);
    header_report_checks();
  endtask

  // PILOT WINDOW REPORTS

  // Pending flag cleared by the host, so that the next window of the dwell can be used
  task automatic release_line(int dwell, logic [15:0] epoch_value);
    logic [31:0] word;
    for (int b = 0; b < BEAMS; b++) begin
      word = tap_store[b][dwell][480 +: 32];
      word[15:0] = epoch_value;
      word[16] = 1'b0;
      reg_write(beam_addr(b, 12'h800 + 16*dwell + 15), word);
    end
  endtask

  task automatic header_report_checks();
    int older;
    int newer;
    int touched[$];

    // new origin with bit 10 set in every frame number, no feedback
    disable_transmit();
    reg_write(16'h0002, 32'h7540);
    fb_on = 1'b0;
    tx_valid_percent = 100;
    enable(0, 1'b1);
    wait_frames(5);
    stop_transmit();

    // the last two frames sent were never fed back
    newer = serial_now - 1;
    older = serial_now - 2;
    touched = '{dwell_of[older]};
    if (dwell_of[newer] != dwell_of[older])
      touched.push_back(dwell_of[newer]);
    release_line(dwell_of[older], frame_of[older]);
    release_line(dwell_of[newer], frame_of[older]);

    // report of a frame behind the feedback pointer
    push_frame_head(newer, 12);
    push_feedback(older);
    wait_lanes_empty();
    wait_core(LMS_WINDOW_CYCLES + 400);
    expect_counters_exact($sformatf("frame %h after frame %h", frame_of[older], frame_of[newer]));

    // report kept through a disable
    push_frame_head(newer, 12);
    wait_lanes_empty();
    wait_core(200);
    disable_transmit();
    if (!win_use[newer])
      fail("bench set-up: the kept report does not allow the window");
    for (int trial = 0; trial < 3; trial++) begin
      release_line(dwell_of[newer], frame_of[older]);
      done_count.delete(newer);

      // each trial starts one lane clock later, so that the headers meet different core cycles
      repeat (trial) @(posedge fb_clk_l[0]);
      push_feedback(newer);
      wait_lanes_empty();
      wait_core(LMS_WINDOW_CYCLES + 400);
      expect_counters_exact($sformatf("window %0d of frame %h on the kept report", trial, frame_of[newer]));
    end
    foreach (touched[i])
      for (int b = 0; b < BEAMS; b++)
        check_tap_line(b, touched[i], "after the report windows");

    // window of another frame on the kept report
    other_frame_windows(older, newer, touched);

    // kept report in the hold-off of a new session
    kept_report_in_holdoff(older, newer, touched);
  endtask

  // A new origin two frames ahead, so that the frame of the kept report returns in the hold-off
  // of the new session. The hold-off rule allows no window there, whatever the partition kept.
  task automatic kept_report_in_holdoff(int older, int newer, int touched[$]);
    logic [31:0] status;
    release_line(dwell_of[newer], frame_of[older]);
    reg_write(16'h0002, {16'd0, frame_of[newer] + 16'd2});
    enable(0, 1'b1);
    wait_core(100);
    reg_read(16'h0005, status);
    if (status[4:3] !== 2'b11)
      fail($sformatf("bench set-up: STATUS %h, not running in the hold-off", status));
    done_count.delete(newer);
    win_use[newer] = 1'b0;
    push_feedback(newer);
    wait_lanes_empty();
    wait_core(LMS_WINDOW_CYCLES + 400);
    reg_read(16'h0005, status);
    if (status[3] !== 1'b1)
      fail($sformatf("bench set-up: STATUS %h, hold-off over before the window was judged", status));
    expect_counters_exact($sformatf("frame %h of the kept report in the hold-off", frame_of[newer]));
    foreach (touched[i])
      for (int b = 0; b < BEAMS; b++)
        check_tap_line(b, touched[i], "after the window in the hold-off");
    stop_transmit();
  endtask

  // KEPT REPORT AND OTHER FRAMES

  // The kept report names the newer frame with use high. A window of the older frame must still be
  // skipped, so both lines are released with an epoch that would let the older window step either one.
  task automatic other_frame_windows(int older, int newer, int touched[$]);
    if (win_use[older])
      fail("bench set-up: the older window is marked for use");
    for (int trial = 0; trial < 2; trial++) begin
      release_line(dwell_of[older], frame_of[older]);
      release_line(dwell_of[newer], frame_of[older]);
      done_count.delete(older);

      repeat (trial) @(posedge fb_clk_l[0]);
      push_feedback(older);
      wait_lanes_empty();
      wait_core(LMS_WINDOW_CYCLES + 400);
      expect_counters_exact($sformatf("window %0d of frame %h on the kept report of frame %h",
                                      trial, frame_of[older], frame_of[newer]));
    end
    foreach (touched[i])
      for (int b = 0; b < BEAMS; b++)
        check_tap_line(b, touched[i], "after the windows of another frame");
  endtask

  // HOST WRITE AND DWELL SWITCH AGAINST THE LINE UPDATE

  task automatic test_collide();
    int long_entry[$] = '{8};
    int long_length[$] = '{16};
    int short_entry[$] = '{10};
    int short_length[$] = '{1};
    int all[$] = '{8, 10};
    line_t line_before;
    line_t candidate;
    line_t read_back;
    line_t hosted;
    corr_t corr;
    logic [31:0] values[$];
    logic [31:0] value;
    int count;
    int s;
    longint completed;
    longint measured;
    bit found;
    load_schedule(0, long_entry, long_length);
    load_schedule(1, short_entry, short_length);
    load_unity_lines(all, 16'h0040);
    adaptive_setup();
    leak[1] = cplx(30, 10);
    reg_write(16'h0002, 32'h0040);
    reg_write(16'h0003, 32'd3);
    fb_delay = 2;
    fb_on = 1'b1;
    enable(0, 1'b1);

    // host writes to beam 1's line around its update
    measured = -1;
    for (int round = 0; round < 4; round++) begin
      count = updates[1];
      while (updates[1] == count && cycle < 400000)
        @(posedge core_clk);
      completed = cycle;
      s = last_used_serial[1];
      line_before = prestep_line[1][8];
      corr = correlate(fb_window[1][s], frame_of[s]);
      if (measured < 0) begin
        do reg_read(beam_addr(1, 3), value); while (value[15:0] != 16'(updates[1]) && cycle < completed + 5000);
        measured = cycle - completed;
        $display("line update seen %0d cycles after the window", measured);
        wait_frames(2);
        check_tap_line(1, 8, "first update");
        continue;
      end
      if (measured > 200)
        wait_core(int'(measured) - 200);
      values.delete();
      for (int i = 0; i < 24; i++) begin
        values.push_back($urandom);
        reg_write(beam_addr(1, 12'h800 + 16 * 8 + 2), values[i]);
      end
      wait_core(LMS_WINDOW_CYCLES);
      for (int h = 0; h < 16; h++) begin
        reg_read(beam_addr(1, 12'h800 + 16 * 8 + h), value);
        read_back[32*h +: 32] = value;
      end
      found = 1'b0;
      for (int j = 0; j <= values.size(); j++) begin
        hosted = line_before;
        if (j > 0)
          hosted[64 +: 32] = values[j-1];
        candidate = lms_step(hosted, corr, target[1], step_shift[1]);
        if (j < values.size())
          candidate[64 +: 32] = values[values.size()-1];
        if (candidate == read_back)
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("round %0d: line after host writes during the update is no ordered outcome", round));
      tap_store[1][8] = read_back;
      wait_frames(1);
    end
    stop_transmit();
    drain_feedback();
    check_counters("host writes");
    check_tap_line(1, 8, "host writes");
    tx_zero_mode = 1'b1;
    tx_valid_percent = 100;
    wait_core(8 * TAPS + 8);
    disable_transmit();
    tx_zero_mode = 1'b0;

    // one-frame entries: a prefetch of the line every frame, feedback phase swept
    reg_write(16'h0002, 32'h0900);
    count = updates[0];
    orders_decided = 0;
    fb_on = 1'b1;
    enable(1, 1'b1);
    for (int round = 0; round < 12; round++) begin
      push_offset = 80 * round;
      wait_frames(3);
    end
    push_offset = 0;
    finish_feedback_checks("dwell switches", all);
    $display("%0d line updates with one-frame entries, %0d orders decided from the outputs",
             updates[0] - count, orders_decided);
    if (updates[0] - count < 5 || orders_decided < 5)
      fail("too few line updates met a prefetch");

    // second prefetch right behind the first samples
    enable_phases(16);

    // every line at its own address
    check_line_addresses();
  endtask

  // LMS STEPS AND TAP STORE ADDRESSING

  task automatic wait_lanes_empty();
    longint limit;
    limit = cycle + 30000;
    while (cycle < limit && (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 ||
                             lane_queue[2].size() != 0 || lane_queue[3].size() != 0))
      @(posedge core_clk);
    if (cycle >= limit)
      fail("feedback lanes did not drain");
  endtask

  task automatic expect_counters_exact(string what);
    logic [31:0] value;
    for (int b = 0; b < BEAMS; b++) begin
      reg_read(beam_addr(b, 3), value);
      if (value[15:0] !== 16'(updates[b]))
        fail($sformatf("%s: beam %0d UPDATES %0d, model %0d", what, b, value[15:0], updates[b]));
      reg_read(beam_addr(b, 4), value);
      if (value[15:0] !== 16'(skipped[b]))
        fail($sformatf("%s: beam %0d SKIPPED %0d, model %0d", what, b, value[15:0], skipped[b]));
    end
  endtask

  // Transmit pauses after the first sample of each frame until the window pushed at that
  // frame start has been used, so that every step is read back before the next one.
  task automatic single_window_steps(int windows, string what);
    int serial;
    string label;
    for (int i = 0; i < windows; i++) begin
      serial = last_pushed;
      tx_valid_percent = 100;
      wait_frames(1);
      tx_valid_percent = 0;
      if (last_pushed == serial)
        continue;
      serial = last_pushed;
      wait_lanes_empty();
      wait_core(LMS_WINDOW_CYCLES);
      label = $sformatf("%s, window %h", what, frame_of[serial]);
      expect_counters_exact(label);
      if (win_use.exists(serial) && win_use[serial])
        for (int b = 0; b < BEAMS; b++)
          check_tap_line(b, dwell_of[serial], label);
    end
  endtask

  // Each of four one-frame dwells is stepped from every fourth window, after the prefetch
  // that released its previous step. Dwells 22 and 23 differ in one address bit.
  task automatic largest_steps();
    int dwells[$] = '{22, 23, 20, 18};
    int lengths[$] = '{1, 1, 1, 1};
    logic [15:0] start;
    line_t line;
    int count;

    disable_transmit();
    start = 16'h3E00;
    load_schedule(1, dwells, lengths);
    foreach (dwells[i]) begin
      for (int b = 0; b < BEAMS; b++) begin
        line = random_tap_line(tap_range, 1'b0);
        line[495:480] = start - 16'(rand_range(8, 30000));
        load_tap_line(b, dwells[i], line);
      end
      load_weight_line(dwells[i], zero_weight_line());
    end

    // shift 11 on even beams, 10 on odd beams
    for (int b = 0; b < BEAMS; b++)
      reg_write(beam_addr(b, 0), {24'd0, 4'(11 - b % 2), 3'd0, 1'b1});
    reg_write(16'h0002, {16'd0, start});
    count = updates[0];
    fb_delay = 2;
    fb_on = 1'b1;
    tx_valid_percent = 0;
    enable(1, 1'b1);
    single_window_steps(12, "largest steps");
    fb_on = 1'b0;
    $display("%0d windows stepped each beam with shifts 10 and 11", updates[0] - count);
    if (updates[0] - count < 6)
      fail($sformatf("only %0d windows stepped beam 0 with the largest steps", updates[0] - count));
  endtask

  // With a one-frame first entry, the prefetch of the second frame is requested while the
  // first samples of the enable arrive. A cfg_clk cycle is about 3.1 core cycles, so the
  // extra cfg_clk cycles before each enable move it through every phase of the slot.
  task automatic enable_phases(int trials);
    logic [31:0] value;
    for (int b = 0; b < BEAMS; b++)
      reg_write(beam_addr(b, 2), 32'h4);
    tx_valid_percent = 100;
    for (int t = 0; t < trials; t++) begin
      disable_transmit();
      wait_core(64);
      wait_cfg(t % 4);
      enable(1, 1'b1);
      wait_core(64);
      for (int b = 0; b < BEAMS; b++) begin
        reg_read(beam_addr(b, 2), value);
        if (value[2])
          fail($sformatf("enable %0d: beam %0d reports a late prefetch", t, b));
      end
    end
    stop_transmit();
  endtask

  // The low half of word 5 holds no tap, epoch or flag, so it can be written in lines in use
  task automatic check_line_addresses();
    logic [31:0] value;
    for (int b = 0; b < BEAMS; b++)
      for (int d = 0; d < 32; d++)
        reg_write(beam_addr(b, 12'h800 + 16*d + 10), {8'(32*b + d), 24'($urandom)});
    for (int b = 0; b < BEAMS; b++)
      for (int d = 0; d < 32; d++) begin
        reg_read(beam_addr(b, 12'h800 + 16*d + 10), value);
        if (value !== tap_store[b][d][320 +: 32])
          fail($sformatf("beam %0d dwell %0d: word 5 low half reads %h, written %h", b, d, value,
                         tap_store[b][d][320 +: 32]));
      end
  endtask

  // RESETS ACROSS ONE SAMPLE'S CROSSING

  // Reset starts are swept in whole core cycles from (SWEEP_FIRST + 0.5) cycles after a
  // sample's write into the elastic buffer, which covers the write, both write pointer
  // stages, the read and both read pointer stages.
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST = 11;

  function automatic realtime edge_gap(realtime t, realtime first, realtime spacing);
    realtime phase;
    phase = t - first - spacing * $floor((t - first) / spacing);
    return (phase < spacing - phase) ? phase : spacing - phase;
  endfunction

  // A reset edge is kept 0.35 ns clear of every clock toggle, so that it never shares a time step with one
  function automatic realtime clear_of_edges(realtime t, int g);
    realtime moved;
    moved = t;
    while (edge_gap(moved, 0.0, core_period / 2.0) < 0.35 || edge_gap(moved, CFG_PHASE, CFG_HALF) < 0.35 ||
           edge_gap(moved, LANE_PHASE[g], LANE_HALF[g]) < 0.35)
      moved += 0.3;
    return moved;
  endfunction

  function automatic lane_item_t untracked_item(bit header, logic [15:0] frame, int index);
    lane_item_t item;
    item.header = header;
    item.serial = -1;
    item.index = index;
    item.data = header ? {16'($urandom), frame} : $urandom;
    return item;
  endfunction

  // Frames that the model does not follow: the run counts their windows itself
  task automatic push_untracked_frame(logic [15:0] frame);
    for (int g = 0; g < 4; g++) begin
      lane_queue[g].push_back(untracked_item(1'b1, frame, -1));
      for (int n = 0; n < FRAME_SAMPLES; n++)
        lane_queue[g].push_back(untracked_item(1'b0, frame, n));
    end
  endtask

  task automatic read_skipped(int beam, output logic [15:0] count);
    logic [31:0] value;
    reg_read(beam_addr(beam, 4), value);
    count = value[15:0];
  endtask

  task automatic expect_aligned(string what);
    logic [31:0] value;
    reg_read(16'h0005, value);
    if (value[12:8] != 5'd0) begin
      fail($sformatf("%s: STATUS lane_unaligned %b frame_mismatch %0d", what, value[11:8], value[12]));
      reg_write(16'h0005, 32'h00001F00);
    end
  endtask

  // Lane g holds back the last sample of each frame. The sweep lets it go, resets the lane
  // at the swept offset after its write and, in the three fb_clk cycles after the release,
  // sends headers of the next frame, which the lane must drop, then the next frame itself
  // in the fourth. A window that the held sample completes shows that the lane received it.
  task automatic lane_sweep(int g);
    logic [31:0] value;
    logic [15:0] count;
    logic [15:0] mark;
    logic [15:0] frame;
    longint settle;
    longint released;
    realtime written;
    realtime start;
    realtime offset;
    bit must_drop;
    int kept;
    clear_sticky();
    kept = 0;
    frame = tfn - 16'd1;
    push_untracked_frame(frame);
    lane_limit[g] = lane_sent[g] + FRAME_SAMPLES;
    settle = cycle;
    for (int k = SWEEP_FIRST; k <= SWEEP_LAST + 1; k++) begin
      wait_lane_sent(g, lane_limit[g]);
      while (cycle < settle)
        @(posedge core_clk);
      read_skipped(g, count);
      if (k > SWEEP_FIRST) begin
        if (count - mark > 16'd1 || (must_drop && count != mark))
          fail($sformatf("lane %0d reset %0.2f ns after the write: %0d windows completed, expected 0%s", g, offset,
                         count - mark, must_drop ? "" : " or 1"));
        kept += int'(count - mark);
        if (count != mark)
          $display("[%0t] lane %0d reset %6.2f ns after the write: sample received", $time, g, offset);
        else
          $display("[%0t] lane %0d reset %6.2f ns after the write: sample dropped", $time, g, offset);
        if (lane_header_edge[g] != released + 4)
          fail($sformatf("bench timing: lane %0d header %0d edges after the release", g,
                         lane_header_edge[g] - released));
        expect_aligned($sformatf("lane %0d reset %0.2f ns after the write", g, offset));
        reg_read(beam_addr(g, 2), value);
        if (!value[0])
          fail($sformatf("lane %0d reset %0.2f ns after the write: no lane restart", g, offset));
        reg_write(beam_addr(g, 2), 32'h1);
      end
      mark = count;
      if (k > SWEEP_LAST)
        break;

      // the held sample goes, the lane resets at the offset after its write
      frame = tfn - 16'd1;
      push_untracked_frame(frame);
      lane_limit[g]++;
      wait_lane_sent(g, lane_limit[g]);
      written = lane_send_time[g] + 4.0 * LANE_HALF[g];
      start = clear_of_edges(written + (k + 0.5) * core_period, g);
      offset = start - written;
      must_drop = offset < 2.0 * core_period;
      #(start - $realtime);
      fb_rst_n_l[g] = 1'b0;
      #(2.0 * LANE_RESET_CYCLES * LANE_HALF[g]);
      fb_rst_n_l[g] = 1'b1;

      for (int i = 0; i < 3; i++)
        lane_queue[g].push_front(untracked_item(1'b1, frame, DECOY_INDEX));
      released = lane_edges[g];
      lane_start_edge[g] = released + 1;
      lane_limit[g] = lane_sent[g] + 3 + FRAME_SAMPLES;
      settle = cycle + LMS_WINDOW_CYCLES;
    end

    // the last frame completes with no reset
    lane_limit[g] = 64'h7FFFFFFFFFFFFFFF;
    lane_start_edge[g] = 0;
    wait_lane_sent(g, lane_sent[g] + 1);
    wait_core(LMS_WINDOW_CYCLES);
    read_skipped(g, count);
    if (count - mark != 16'd1)
      fail($sformatf("lane %0d: %0d windows after the last reset, expected 1", g, count - mark));
    expect_aligned($sformatf("lane %0d after the sweep", g));
    for (int b = 0; b < BEAMS; b++)
      if (b != g) begin
        reg_read(beam_addr(b, 2), value);
        if (value[0])
          fail($sformatf("lane %0d sweep: lane restart reported on lane %0d", g, b));
      end
    $display("lane %0d: %0d of %0d swept samples received", g, kept, SWEEP_LAST - SWEEP_FIRST + 1);
  endtask

  // Every lane sends a header and its frame, then the frame that follows the reset. The
  // header carries a newer frame number, so if any lane kept it through the reset the
  // lanes would align past the following frame and lose its window.
  task automatic core_sweep_trial(int k, logic [15:0] frame);
    longint base [4];
    logic [15:0] count;
    logic [31:0] value;
    longint limit;
    realtime written;
    realtime start;
    for (int h = 0; h < 4; h++)
      base[h] = lane_sent[h];
    push_untracked_frame(frame + 16'd1);
    push_untracked_frame(frame);
    wait_lane_sent(0, base[0] + 1);
    written = lane_header_time[0] + 4.0 * LANE_HALF[0];
    start = clear_of_edges(written + (k + 0.5) * core_period, 0);
    #(start - $realtime);
    core_reset_now(CORE_RESET_CYCLES);

    reg_expect(16'h0001, 32'hFF, 32'd0, "CTRL, first access after the core reset");
    reg_write(16'h0002, {16'd0, frame - 16'd40});
    enable(0, 1'b0);
    for (int h = 0; h < 4; h++)
      wait_lane_sent(h, base[h] + 2 * (FRAME_SAMPLES + 1));
    limit = cycle + LMS_WINDOW_CYCLES;
    for (int b = 0; b < BEAMS; b++) begin
      do
        read_skipped(b, count);
      while (count == 16'd0 && cycle < limit);
      if (count != 16'd1)
        fail($sformatf("core reset %0.2f ns after the write on lane 0: beam %0d SKIPPED %0d, expected 1",
                       start - written, b, count));
    end
    reg_read(16'h0005, value);
    if (value[12:8] != 5'd0 || !value[4])
      fail($sformatf("core reset %0.2f ns after the write on lane 0: STATUS %h", start - written, value));
    $display("[%0t] core reset %6.2f ns after the write on lane 0: next frame received", $time, start - written);
  endtask

  task automatic test_elastic_reset_sweep();
    int dwells[$] = '{6};
    int lengths[$] = '{2000};
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, 16'h0100);
    beam_setup(1'b0, 0, 0);
    reg_write(16'h0002, 32'h0100);
    reg_write(16'h0003, 32'd3);
    fb_on = 1'b0;
    lane_idle_percent = 0;
    enable(0, 1'b0);
    wait_frames(2);

    // each lane reset across its own crossing
    for (int g = 0; g < 4; g++)
      lane_sweep(g);

    // core reset across lane 0's crossing
    for (int k = SWEEP_FIRST; k <= SWEEP_LAST; k++)
      core_sweep_trial(k, 16'h4000 + 16'(16 * (k - SWEEP_FIRST)));

    // adaptation after the last core reset follows the model
    pulse_core_reset(CORE_RESET_CYCLES);
    restore_after_core_reset(16'h0200, 16'd3, 1'b1);
    for (int b = 0; b < BEAMS; b++)
      leak[b] = cplx(12 - 5 * b, 2 * b - 3);
    fb_delay = 2;
    fb_on = 1'b1;
    lane_idle_percent = 12;
    enable(0, 1'b1);
    wait_frames(8);
    finish_feedback_checks("after the reset sweeps", dwells);
    for (int b = 0; b < BEAMS; b++)
      if (updates[b] == 0)
        fail($sformatf("beam %0d: no tap update after the reset sweeps", b));

    // one lane far ahead with its deskew buffer full
    deskew_trials();

    // one place freed at a time
    for (int h = 0; h < 4; h++)
      staged_catch_up_trial(h, 16'h0010 + 16'(4 * h));
  endtask

  // CONFIGURATION RESET ACROSS THE HANDSHAKE

  realtime ack_rise_at = 0.0;

  always @(posedge reg_ack)
    ack_rise_at = $realtime;

  // One write raised at a cfg_clk edge, with cfg_rst_n falling at start for its minimum
  // length. The host lowers reg_req once it sees reg_ack, and with the reset.
  task automatic cfg_reset_write(logic [15:0] addr, logic [31:0] wdata, realtime delay,
                                 output bit sampled, output bit acked, output realtime offset);
    realtime raised;
    realtime start;
    wait (!reg_lock);
    reg_lock = 1'b1;
    @(posedge cfg_clk);
    raised = $realtime;
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= wdata;
    start = clear_of_edges(raised + delay, 0);
    offset = start - raised;
    acked = 1'b0;
    while (raised + 2.0 * CFG_HALF * $ceil(($realtime - raised + 1.0) / (2.0 * CFG_HALF)) < start) begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        reg_req <= 1'b0;
      end
    end
    #(start - $realtime);
    acked |= (reg_ack === 1'b1);
    sampled = start > raised + 2.0 * CFG_HALF;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    #0.1;
    if (reg_ack !== 1'b0)
      fail($sformatf("%h, cfg_rst_n %0.2f ns after reg_req: reg_ack high in the reset", addr, offset));
    #(2.0 * CFG_RESET_CYCLES * CFG_HALF - 0.1);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("%h, cfg_rst_n %0.2f ns after reg_req: reg_ack high after the reset", addr, offset));
    reg_lock = 1'b0;
  endtask

  // The sweep runs from the cfg_clk cycle of reg_req to one cycle after reg_ack, in core cycles
  task automatic cfg_sweep(logic [15:0] addr, logic [31:0] mask, string what);
    logic [31:0] old;
    logic [31:0] wdata;
    logic [31:0] value;
    logic [31:0] again;
    realtime raised;
    realtime span;
    realtime offset;
    bit sampled;
    bit acked;
    int made;
    int trials;

    // undisturbed handshake, for its length
    @(posedge cfg_clk);
    raised = $realtime;
    reg_write(addr, $urandom & mask);
    span = ack_rise_at - raised - 2.0 * CFG_HALF;
    made = 0;
    trials = 0;
    for (int m = 0; 1.5 + m * core_period < span + 2.0 * CFG_HALF + core_period; m++) begin
      old = $urandom & mask;
      wdata = ~old & mask;
      reg_write(addr, old);
      cfg_reset_write(addr, wdata, 1.5 + m * core_period, sampled, acked, offset);
      reg_expect(16'h0000, 32'hFFFFFFFF, ID_VALUE, $sformatf("%s, cfg_rst_n %0.2f ns after reg_req: first access",
                                                             what, offset));
      reg_read(addr, value);
      value &= mask;
      if (!sampled && value !== old)
        fail($sformatf("%s, cfg_rst_n %0.2f ns after reg_req, before its cfg_clk edge: %h made (old %h)", what,
                       offset, value, old));
      else if (acked && value !== wdata)
        fail($sformatf("%s, cfg_rst_n %0.2f ns after reg_req, after reg_ack: %h, expected %h", what, offset,
                       value, wdata));
      else if (value !== old && value !== wdata)
        fail($sformatf("%s, cfg_rst_n %0.2f ns after reg_req: %h is neither %h nor %h", what, offset, value, old,
                       wdata));
      wait_core(60);
      reg_read(addr, again);
      if ((again & mask) !== value)
        fail($sformatf("%s, cfg_rst_n %0.2f ns after reg_req: %h changed to %h later", what, offset, value,
                       again & mask));
      made += (value === wdata);
      trials++;
    end
    $display("%s: handshake %0.2f ns to reg_ack, %0d resets, write made in %0d", what, span, trials, made);
  endtask

  task automatic test_cfg_reset_sweep();
    int dwells[$] = '{3, 27};
    int lengths[$] = '{2, 3};
    load_schedule(0, dwells, lengths);
    load_random_lines(dwells, 300, 900);
    beam_setup(1'b0, 0, 0);
    reg_write(16'h0002, 32'h0800);
    reg_write(16'h0003, 32'd3);
    fb_delay = 2;
    fb_on = 1'b1;
    enable(0, 1'b0);
    wait_frames(2);

    // a top register, a partition register and a word of the weight store
    cfg_sweep(16'h0002, 32'h0000FFFF, "START_FRAME");
    cfg_sweep(beam_addr(2, 1), 32'h000FFFFF, "beam 2 TARGET");
    cfg_sweep(16'h1000 + 16'(16 * 31 + 5), 32'hFFFFFFFF, "weight store, dwell 31");

    // the accesses that the model has not seen are written again through it
    reg_write(16'h0002, 32'h0800);
    reg_write(beam_addr(2, 1), 32'd0);
    reg_write(16'h1000 + 16'(16 * 31 + 5), 32'd0);
    reg_expect(16'h0005, 32'h1F10, 32'h10, "STATUS after the configuration resets");
    wait_frames(2);
    finish_feedback_checks("cfg_reset_sweep", dwells);
  endtask

  // ALL RESETS FROM A RANDOM START

  // The lane stops at the release, so that every header it sent was launched in the reset
  task automatic all_resets_lane(int g);
    #($urandom_range(0, 30));
    pulse_lane_reset(g, LANE_RESET_CYCLES);
    lane_limit[g] = lane_sent[g];
  endtask

  // The design runs from its start state with every reset high. Then all six fall within
  // 30 ns, each for its minimum length, while the transmit source offers words, every lane
  // sends headers and the register port is asked for ID as soon as cfg_rst_n is high.
  task automatic test_all_resets();
    int dwells[$] = '{12, 29};
    int lengths[$] = '{3, 2};
    logic [31:0] value;
    realtime core_release;
    bench_init();
    core_reset_grace_until = 64'h7FFFFFFFFFFFFFFF;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int g = 0; g < 4; g++)
      fb_rst_n_l[g] = 1'b1;
    lane_idle_percent = 0;

    // frames one newer than the first that the lanes carry after the resets
    for (int i = 0; i < 40; i++)
      push_untracked_frame(16'h0011);
    tx_valid_percent = 0;
    wait_core(24 + $urandom_range(0, 16));

    tx_valid_percent = 100;
    fork
      begin
        #($urandom_range(0, 30));
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        @(posedge core_rst_n);
        core_release = $realtime;
      end
      begin
        #($urandom_range(0, 30));
        @(posedge cfg_clk);
        #3.0;
        cfg_rst_n = 1'b0;
        reg_req <= 1'b0;
        #0.1;
        if (reg_ack !== 1'b0)
          fail("reg_ack high in the configuration reset");
        repeat (CFG_RESET_CYCLES) begin
          @(posedge cfg_clk);
          if (reg_ack !== 1'b0)
            fail("reg_ack high in the configuration reset");
        end
        #3.0;
        cfg_rst_n = 1'b1;
        reg_read(16'h0000, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID read as %h, first access after all resets", value));
      end
      all_resets_lane(0);
      all_resets_lane(1);
      all_resets_lane(2);
      all_resets_lane(3);
    join
    if (ack_rise_at < core_release)
      fail("reg_ack rose while the core was in reset");
    for (int g = 0; g < 4; g++) begin
      lane_queue[g].delete();
      lane_limit[g] = 64'h7FFFFFFFFFFFFFFF;
    end

    // reset values, then traffic against the model
    check_reset_values("after all resets");
    reg_expect(16'h0005, 32'h7F17, 32'h0, "STATUS after all resets");
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, 16'h0010);
    adaptive_setup();
    for (int b = 0; b < BEAMS; b++)
      leak[b] = cplx(4 * b - 9, 7 - 2 * b);
    reg_write(16'h0002, 32'h0010);
    reg_write(16'h0003, 32'd3);
    fb_delay = 2;
    fb_on = 1'b1;
    lane_idle_percent = 12;
    enable(0, 1'b1);
    wait_frames(8);
    finish_feedback_checks("all_resets", dwells);

    // feedback pointer past entry 16
    long_page_session(16'h0200);
  endtask

  // BEAM MUTE

  task automatic mute_write(logic [3:0] value);
    reg_write(16'h0001, {24'd0, value, 1'($urandom), ctrl_reg[2:0]});
  endtask

  task automatic expect_ctrl(string what);
    reg_expect(16'h0001, 32'hFF, {24'd0, ctrl_reg}, {what, ": CTRL"});
  endtask

  // Runs after the test's own sequence, from whatever state it left
  task automatic test_mute();
    int dwells[$] = '{15, 23};
    int lengths[$] = '{1, 2};
    logic [3:0] value;
    int writes;
    int hit;

    // new origin on page 1 with own lines, every slot carrying a random word
    tx_pilot_mode = 1'b0;
    tx_valid_percent = 100;
    fb_on = 1'b0;
    if (running) begin
      tx_zero_mode = 1'b1;
      wait_core(8 * TAPS + 8);
      disable_transmit();
      wait_core(40);
    end
    tx_zero_mode = 1'b0;
    for (int b = 0; b < BEAMS; b++)
      leak[b] = '0;
    load_schedule(1, dwells, lengths);
    load_random_lines(dwells, 500, 1500);
    beam_setup(1'b0, 0, 0);
    reg_write(16'h0002, 32'h4321);
    reg_write(16'h0003, 32'd3);
    mute_write(4'd0);
    enable(1, 1'b0);
    wait_frames(2);

    // each beam alone in mid-traffic, then all four
    for (int b = 0; b < BEAMS; b++) begin
      mute_write(4'(1 << b));
      expect_ctrl($sformatf("beam %0d muted", b));
      wait_core(300 + $urandom_range(0, 200));
      mute_write(4'd0);
      expect_ctrl($sformatf("beam %0d unmuted", b));
      wait_core(100 + $urandom_range(0, 100));
    end
    mute_write(4'hF);
    expect_ctrl("all beams muted");
    wait_frames(1);
    mute_write(4'd0);
    wait_core(200);

    // writes at every phase of the slot, until each phase has been seen four times
    for (writes = 0; writes < 96; writes++) begin
      hit = 0;
      for (int i = 0; i < 4; i++)
        hit += (mute_offsets[i] >= 4);
      if (hit == 4)
        break;
      do
        value = 4'($urandom);
      while (value == ctrl_reg[7:4]);
      wait_core($urandom_range(0, 9));
      mute_write(value);
      if (writes % 8 == 0)
        expect_ctrl("mute sweep");
    end
    mute_write(4'd0);
    wait_core(100);

    // configuration reset while muted: the value stays
    mute_write(4'b0101);
    wait_core(200);
    pulse_cfg_reset(CFG_RESET_CYCLES);
    expect_ctrl("first access after cfg_rst_n while muted");
    wait_frames(1);
    expect_ctrl("one frame after cfg_rst_n while muted");

    // core reset while muted: cleared, and the first transfer after it is unmuted
    mute_write(4'b1011);
    wait_core(300);
    pulse_core_reset(CORE_RESET_CYCLES);
    restore_after_core_reset(16'h0040, 16'd3, 1'b0);
    enable(1, 1'b0);
    wait_frames(1);
    expect_ctrl("after the core reset");
    mute_write(4'b0110);
    wait_core(300);
    stop_transmit();
    mute_write(4'd0);

    $display("mute writes %0d; by first new transfer minus (w - 8): 0: %0d, 1: %0d, 2: %0d, 3: %0d",
             mute_log_writes, mute_offsets[0], mute_offsets[1], mute_offsets[2], mute_offsets[3]);
    $display("mute boundary transfers whose words tell the values apart: in w - 8 %0d, in w - 9 %0d",
             mute_bites[0], mute_bites[1]);
    hit = 0;
    foreach (mute_life[d])
      hit += mute_life[d];
    $display("mute writes landed in %0d of the 16 cycles of a transfer's life", hit);
    for (int i = 0; i < 4; i++)
      if (mute_offsets[i] == 0)
        fail($sformatf("no mute write with its first new transfer %0d cycles after w - 8", i));
    if (mute_bites[0] == 0 || mute_bites[1] == 0)
      fail("no mute write straddled by transfers in both w - 8 and w - 9");

    mute_partial_traffic();
    mute_neighbour_lms();
    mute_replayed_write();
  endtask

  // BEAM MUTE IN GAPS, UNDER ADAPTATION AND ACROSS A CORE RESET

  // Writes land in and next to the empty slots of random-rate traffic
  task automatic mute_partial_traffic();
    string cases[4] = '{"an empty slot before the first new transfer", "an empty slot after the first new transfer",
                        "a transfer before an empty first slot", "two empty slots before the first new transfer"};
    logic [3:0] value;
    int writes;
    int covered;

    $display("[%0t] mute: partial-rate traffic", $time);
    tx_pilot_mode = 1'b0;
    tx_zero_mode = 1'b0;
    for (writes = 0; writes < 160; writes++) begin
      covered = 0;
      foreach (mute_partial_cases[i])
        covered += (mute_partial_cases[i] >= 4);
      if (covered == 4)
        break;
      tx_valid_percent = $urandom_range(20, 75);
      do
        value = 4'($urandom);
      while (value == ctrl_reg[7:4]);
      wait_core($urandom_range(0, 13));
      mute_write(value);
      if (writes % 10 == 0)
        expect_ctrl("partial-rate traffic");
    end
    tx_valid_percent = 100;
    mute_write(4'd0);
    wait_core(40);

    $display("partial-rate mute writes %0d; %s %0d, %s %0d, %s %0d, %s %0d", writes,
             cases[0], mute_partial_cases[0], cases[1], mute_partial_cases[1],
             cases[2], mute_partial_cases[2], cases[3], mute_partial_cases[3]);
    foreach (mute_partial_cases[i])
      if (mute_partial_cases[i] < 4)
        fail($sformatf("partial-rate traffic: %0d mute writes with %s", mute_partial_cases[i], cases[i]));
  endtask

  // Lane 0 past the judgement of the last window and well before the next one
  task automatic wait_window_middle();
    longint limit;
    limit = cycle + 20000;
    while (!(lane_position[0] >= 120 && lane_position[0] <= 180) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit)
      fail("feedback lanes idle");
  endtask

  // One beam muted while its neighbours adapt, with weights only on its samples
  task automatic mute_neighbour_lms();
    int dwells[$] = '{6, 28};
    int lengths[$] = '{4, 4};
    int quiet;
    int left;
    int right;
    int updates_at_mute [BEAMS];
    line_t line;

    $display("[%0t] mute: neighbours adapting", $time);
    tx_valid_percent = 100;
    tx_zero_mode = 1'b1;
    wait_core(8 * TAPS + 8);
    disable_transmit();
    wait_core(40);
    tx_zero_mode = 1'b0;

    // unity taps, weights on the quiet beam's samples only
    quiet = $urandom_range(0, BEAMS - 1);
    left = (quiet + BEAMS - 1) % BEAMS;
    right = (quiet + 1) % BEAMS;
    load_schedule(0, dwells, lengths);
    load_unity_lines(dwells, 16'h7FF0);
    foreach (dwells[i]) begin
      line = zero_weight_line();
      for (int p = 0; p < 2; p++) begin
        line[24*((2*right+p)*2) +: 24] = random_cplx(600);
        line[24*((2*left+p)*2+1) +: 24] = random_cplx(600);
      end
      load_weight_line(dwells[i], line);
    end
    adaptive_setup();
    leak[left] = cplx(-15, 9);
    leak[right] = cplx(22, -10);
    reg_write(16'h0002, 32'h7FF0);
    reg_write(16'h0003, 32'd4);
    fb_delay = 3;
    fb_on = 1'b1;
    alt_weights_by_beam = 1'b1;
    enable(0, 1'b1);
    wait_frames(6);

    // its own LMS off before the mute
    wait_window_middle();
    reg_write(beam_addr(quiet, 0), {24'd0, 4'd4, 3'd0, 1'b0});
    mute_write(4'(1 << quiet));
    expect_ctrl("one beam muted under adaptation");
    updates_at_mute = updates;
    wait_frames(10);
    check_counters("beam muted, neighbours adapting");
    for (int b = 0; b < BEAMS; b++)
      if (b != quiet && updates[b] == updates_at_mute[b])
        fail($sformatf("beam %0d did not step while beam %0d was muted", b, quiet));
    if (updates[quiet] != updates_at_mute[quiet])
      fail($sformatf("model: muted beam %0d stepped", quiet));

    // The beam's LMS stays off after the unmute. Once on, its steps could leave its bank
    // undecided, and its samples meet nonzero weights in the neighbours' sums.
    mute_write(4'd0);
    wait_frames(4);
    finish_feedback_checks("neighbour LMS", dwells);
  endtask

  // The write is cut while the core has not yet made it, so the register port makes it after the reset
  task automatic mute_cut_write(logic [31:0] wdata, int offset);
    realtime ack_time;
    realtime release_time;
    int waited;

    mute_replay = 1'b1;
    ack_time = 0.0;
    fork
      begin
        wait (!reg_lock);
        reg_lock = 1'b1;
        @(posedge cfg_clk);
        reg_req <= 1'b1;
        reg_we <= 1'b1;
        reg_addr <= 16'h0001;
        reg_wdata <= wdata;
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 600);
        if (reg_ack !== 1'b1)
          fail("no reg_ack for the CTRL write cut by the core reset");
        ack_time = $realtime;
        post_write(1'b1, 16'h0001, wdata);
        reg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (reg_ack === 1'b1 && waited < 600);
        reg_lock = 1'b0;
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge core_clk);
        pulse_core_reset(CORE_RESET_CYCLES);
        release_time = $realtime;
        post_write(1'b0, 16'h0001, wdata);
        mute_base = wdata[7:4];
        mute_sent = wdata[7:4];
        mute_made = wdata[7:4];
      end
    join
    mute_replay = 1'b0;
    $display("[%0t] CTRL %h cut by a core reset %0d cycles after reg_req, acknowledged %0.1f ns after the reset",
             $time, wdata[7:0], offset, ack_time - release_time);
    if (ack_time < release_time)
      fail("bench set-up: the cut CTRL write was acknowledged before the core reset ended");
  endtask

  task automatic mute_replayed_write();
    logic [3:0] value;
    longint transfers_before;

    $display("[%0t] mute: CTRL write replayed after a core reset", $time);
    tx_pilot_mode = 1'b0;
    tx_valid_percent = 100;
    mute_write(4'b1001);
    wait_core(200);

    // enable and mute together
    value = 4'($urandom_range(1, 15));
    mute_cut_write({24'd0, value, 4'b0101}, $urandom_range(0, 6));
    transfers_before = transfers_total;
    expect_ctrl("replayed CTRL write with enable");
    mute_write(~value);
    wait_core(300);
    if (transfers_total == transfers_before)
      fail("no transfer after the replayed CTRL write");

    // mute alone, then enable by a read-modify-write
    value = 4'($urandom_range(1, 15));
    mute_cut_write({24'd0, value, 4'b0100}, $urandom_range(0, 6));
    expect_ctrl("replayed CTRL write without enable");
    transfers_before = transfers_total;
    enable(1, 1'b0);
    wait_core(300);
    expect_ctrl("enable after the replayed CTRL write");
    if (transfers_total == transfers_before)
      fail("no transfer after the enable that follows the replayed CTRL write");
    stop_transmit();
    mute_write(4'd0);
    alt_weights_by_beam = 1'b0;
  endtask

  // WATCHDOG

  initial begin
    #2ms;
    fail("watchdog expired");
    finish_run();
  end

  // TEST SELECTION
  // Each test runs in an initial block of its own, so that the simulator
  // compiles the tests as separate functions instead of one very large one.

  bit test_ready = 1'b0;
  bit test_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    mute_run = $test$plusargs("mute");
    run_name = mute_run ? {test_name, ",mute"} : test_name;
    $display("test %s, core_clk %0.3f ns, TAPS %0d", run_name, core_period, TAPS);
    if (!(test_name inside {"workload", "adapt", "resets", "handshake", "enable", "lanes",
                            "pages", "realign", "collide", "elastic_reset_sweep",
                            "cfg_reset_sweep", "all_resets"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (test_name != "all_resets")
      power_on();
    test_ready = 1'b1;
    wait (test_done);
    if (mute_run)
      test_mute();
    finish_run();
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "adapt") begin
      test_adapt();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "handshake") begin
      test_handshake();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "enable") begin
      test_enable();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "lanes") begin
      test_lanes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "pages") begin
      test_pages();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "realign") begin
      test_realign();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "collide") begin
      test_collide();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "elastic_reset_sweep") begin
      test_elastic_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "cfg_reset_sweep") begin
      test_cfg_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "all_resets") begin
      test_all_resets();
      test_done = 1'b1;
    end
  end

endmodule
