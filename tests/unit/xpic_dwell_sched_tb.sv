// Unit bench of the dwell scheduler: pages, hold-off, session report, outage past the frame-number wrap, core reset.
`timescale 1ns/1ps
module tb_sched;
  logic clk = 0;
  logic rst_n = 0;
  logic mem_off = 1;
  always #3.225 clk = ~clk;

  logic tx_accept = 0, ctrl_enable = 0, ctrl_lms_enable = 1, ctrl_start_page = 0;
  logic [15:0] start_frame = 16'hFFF0, round_trip = 16'd20;
  logic page_switch_write = 0; logic [15:0] page_switch_frame = 0;
  logic [4:0] pf_busy;
  logic fb_header_valid = 0; logic [15:0] fb_header_frame = 0;
  logic sched_req = 0, sched_we = 0; logic [7:0] sched_addr = 0; logic [31:0] sched_wdata = 0;
  logic sched_ack, sched_refused; logic [31:0] sched_rdata;
  logic running, bank_tag; logic [15:0] tx_frame, fb_frame;
  logic pf_req, pf_bank; logic [4:0] pf_dwell; logic [15:0] pf_frame;
  logic fb_valid, fb_use; logic [4:0] fb_dwell; logic [15:0] fb_frame_out;
  logic tx_page, fb_page, switch_busy, holdoff, prefetch_late, refused; logic [15:0] switch_frame;

  xpic_dwell_sched dut (.*);

  int errors = 0;
  int late_count = 0, refused_count = 0;
  task automatic fail(string s); errors++; $display("ERROR %0t: %s", $time, s); endtask

  // schedule model
  logic [31:0] sched_model [256];
  function automatic logic [31:0] entry(int dwell, int len, bit last);
    return {16'(len - 1), 8'h00, last, 2'b00, 5'(dwell)};
  endfunction

  // prefetch clients: two cycles of pin registers each way, 40 to 200 cycles of load
  logic [4:0] bank_dwell [2];
  logic [15:0] bank_epoch [2];
  int pf_count = 0;
  logic [4:0] busy_r = 0;
  int load_left = 0; logic [4:0] load_dwell; logic load_bank; logic [15:0] load_frame;
  logic pf_req_d1, pf_req_d2; logic [4:0] pfd1, pfd2; logic pfb1, pfb2; logic [15:0] pff1, pff2;
  int load_time = 60;
  always @(posedge clk) begin
    pf_req_d1 <= pf_req; pfd1 <= pf_dwell; pfb1 <= pf_bank; pff1 <= pf_frame;
    pf_req_d2 <= pf_req_d1; pfd2 <= pfd1; pfb2 <= pfb1; pff2 <= pff1;
    if (pf_req_d2) begin
      if (load_left != 0) fail("prefetch while loading");
      load_left <= load_time; load_dwell <= pfd2; load_bank <= pfb2; load_frame <= pff2;
      pf_count <= pf_count + 1;
    end else if (load_left > 1) load_left <= load_left - 1;
    else if (load_left == 1) begin
      load_left <= 0; bank_dwell[load_bank] <= load_dwell; bank_epoch[load_bank] <= load_frame;
    end
    busy_r <= {5{(load_left != 0) || pf_req_d2}};
  end
  logic [4:0] busy_r2;
  always @(posedge clk) busy_r2 <= busy_r;
  assign pf_busy = busy_r2;

  // expected dwell of each transmitted frame, by frame number
  logic [4:0] sent_dwell [65536];
  bit         sent_valid [65536];
  int sw_pending = 0; logic [15:0] sw_S;
  logic [7:0] exp_addr; int exp_left; logic [15:0] exp_frame; bit exp_started = 0;
  int frames_sent = 0;

  // transmit: one transfer every 4 cycles while running, or every cycle in fast mode
  bit fast = 0;
  bit check_banks = 1;
  int slot = 0;
  int sample_no = 0;
  bit tx_stop = 0;
  logic transfer;
  always @(posedge clk) begin
    slot <= (slot + 1) % 4;
    transfer <= running && rst_n && !tx_stop && (fast || slot == 0) && !transfer;
    tx_accept <= transfer;
    if (transfer) begin
      // bank tag at the transfer must select the dwell of this frame
      if (sample_no == 0) begin
        if (!exp_started) begin
          exp_started = 1; exp_addr = {ctrl_start_page, 7'd0}; exp_left = sched_model[exp_addr][31:16] + 1; exp_frame = start_frame;
        end else begin
          exp_frame = exp_frame + 1;
          exp_left--;
          if (sw_pending == 1 && exp_frame == sw_S) begin
            exp_addr = {~exp_addr[7], 7'd0}; exp_left = sched_model[exp_addr][31:16] + 1; sw_pending = 2;
          end else if (exp_left == 0) begin
            exp_addr = sched_model[exp_addr][7] ? {exp_addr[7], 7'd0} : exp_addr + 1; exp_left = sched_model[exp_addr][31:16] + 1;
          end
        end
        if (tx_frame != exp_frame) fail($sformatf("TFN %h expected %h", tx_frame, exp_frame));
        sent_dwell[exp_frame] = sched_model[exp_addr][4:0];
        sent_valid[exp_frame] = 1;
        frames_sent++;
      end
      if (check_banks && bank_dwell[bank_tag] !== sched_model[exp_addr][4:0])
        fail($sformatf("frame %h sample %0d bank %0d holds dwell %0d, expected %0d", exp_frame, sample_no, bank_tag, bank_dwell[bank_tag], sched_model[exp_addr][4:0]));
      sample_no = (sample_no + 1) % 256;
    end
  end

  // feedback: header of frame TFN - delay each frame
  int fb_delay = 15;
  bit fb_on = 0;
  int fb_count = 0, fb_used = 0, fb_unused = 0;
  int header_time; bit header_open = 0; logic [15:0] header_F;
  int max_latency = 0;
  logic [15:0] last_tfn;
  // session report: within three cycles of each rise of enable, one report
  // with use low that repeats the frame and dwell of the last report
  logic enable_d = 0;
  int enable_rises = 0, session_reports = 0;
  realtime enable_rise_time = -1000;
  logic [15:0] last_report_frame = 0; logic [4:0] last_report_dwell = 0;
  always @(posedge clk) begin
    enable_d <= ctrl_enable;
    if (!rst_n) begin last_report_frame <= 0; last_report_dwell <= 0; end
    else if (ctrl_enable && !enable_d) begin enable_rises++; enable_rise_time = $realtime; end
  end

  always @(posedge clk) begin
    fb_header_valid <= 0;
    last_tfn <= tx_frame;
    if (fb_header_valid) header_open = !holdoff;
    if (fb_on && running && tx_frame != last_tfn && !header_open) begin
      fb_header_valid <= 1; fb_header_frame <= tx_frame - 16'(fb_delay);
      header_F = tx_frame - 16'(fb_delay); header_time = $time;
    end
    if (fb_valid && rst_n) begin
      last_report_frame <= fb_frame_out; last_report_dwell <= fb_dwell;
    end
    if (fb_valid && !fb_use && $realtime - enable_rise_time <= 3 * 6.45) begin
      session_reports++;
      if (fb_frame_out != last_report_frame || fb_dwell != last_report_dwell)
        fail($sformatf("session report %h/%0d, last report %h/%0d", fb_frame_out, fb_dwell, last_report_frame, last_report_dwell));
    end else if (fb_valid) begin
      int lat;
      lat = int'(($time - header_time) / 6.45);
      if (!header_open) fail("fb_valid without a header");
      else if (fb_frame_out != header_F) fail($sformatf("fb frame %h expected %h", fb_frame_out, header_F));
      else begin
        if (lat > max_latency) max_latency = lat;
        if (lat > 64) fail($sformatf("fb_valid latency %0d", lat));
        if (fb_use) begin
          fb_used++;
          if (!sent_valid[header_F]) fail("use of a frame not sent");
          else if (fb_dwell != sent_dwell[header_F]) fail($sformatf("d(%h) = %0d expected %0d", header_F, fb_dwell, sent_dwell[header_F]));
        end else fb_unused++;
      end
      header_open = 0;
      fb_count++;
    end
  end

  // FPF age bound
  always @(posedge clk) begin
    if (running && !holdoff && dut.fb_state == 3 && (16'(tx_frame - fb_frame) > round_trip + 1))
      fail($sformatf("age of FPF %0d", 16'(tx_frame - fb_frame)));
  end

  task automatic host(input bit w, input logic [7:0] a, input logic [31:0] d, output logic [31:0] q, output bit refused_o);
    @(posedge clk); sched_req <= 1; sched_we <= w; sched_addr <= a; sched_wdata <= d;
    @(posedge clk); sched_req <= 0;
    while (!sched_ack) @(posedge clk);
    q = sched_rdata; refused_o = sched_refused;
    if (w && !sched_refused) sched_model[a] = d;
  endtask

  task automatic frames(int n);
    repeat (n) begin logic [15:0] t; t = tx_frame; while (tx_frame == t) @(posedge clk); end
  endtask

  logic [31:0] q; bit r;
  initial begin
    for (int i = 0; i < 256; i++) sched_model[i] = 0;
    repeat (5) @(posedge clk); mem_off = 0; @(posedge clk); rst_n = 1;
    repeat (5) @(posedge clk);
    // page 0: dwells 3 (2 frames), 7 (1), 9 (4), 3 (1) last; page 1: 20 (3), 21 (2) last
    host(1, 0, entry(3, 2, 0), q, r);
    host(1, 1, entry(7, 1, 0), q, r);
    host(1, 2, entry(9, 4, 0), q, r);
    host(1, 3, entry(3, 1, 1), q, r);
    host(1, 128, entry(20, 3, 0), q, r);
    host(1, 129, entry(21, 2, 1), q, r);
    host(0, 2, 0, q, r); if (q != entry(9, 4, 0)) fail("schedule read back");
    if (!holdoff) fail("no hold-off after reset");

    // enable, hold-off of 20 frames
    fast = 1;
    ctrl_enable = 1;
    fb_on = 1;
    wait (running);
    if (bank_dwell[0] !== 3 || bank_epoch[0] !== start_frame) fail("initial prefetch");
    frames(10);
    if (fb_count != 0) fail("fb_valid during hold-off");
    if (!holdoff) fail("hold-off ended early");
    host(1, 5, entry(1, 1, 0), q, r); if (!r) fail("write to page in use not refused");
    host(1, 130, entry(22, 1, 1), q, r); if (r) fail("write to free page refused");
    frames(12);
    if (holdoff) fail("hold-off too long");
    frames(30);
    $display("after hold-off: fb %0d used %0d unused %0d, max latency %0d", fb_count, fb_used, fb_unused, max_latency);
    if (fb_used < 25) fail("too few windows used");
    if (late_count != 0) fail("prefetch_late with fast prefetches");

    // page switch
    sw_S = tx_frame + 5;
    @(posedge clk); page_switch_write <= 1; page_switch_frame <= sw_S; @(posedge clk); page_switch_write <= 0;
    sw_pending = 1;
    repeat (3) @(posedge clk);
    if (!switch_busy) fail("switch not busy");
    begin int r0; r0 = refused_count;
    @(posedge clk); page_switch_write <= 1; page_switch_frame <= 16'h1234; @(posedge clk); page_switch_write <= 0;
    repeat (4) @(posedge clk);
    if (refused_count != r0 + 1) fail("second page-switch write not refused");
    end
    if (switch_frame != sw_S) fail("armed switch frame lost");
    frames(6);
    if (tx_page != 1) fail("transmit pointer did not switch");
    if (!switch_busy) fail("busy cleared before the feedback pointer moved");
    host(1, 0, entry(1, 1, 0), q, r); if (!r) fail("write to page used by the feedback pointer not refused");
    frames(20);
    if (switch_busy) fail("busy still set");
    if (fb_page != 1) fail("feedback pointer did not switch");
    host(1, 0, entry(5, 2, 0), q, r); if (r) fail("write to free page 0 refused");
    host(1, 1, entry(6, 3, 1), q, r);
    frames(10);

    // F behind FPF
    @(posedge clk); while (header_open) @(posedge clk);
    fb_on = 0; repeat (20) @(posedge clk);
    header_F = tx_frame - 16'd40; header_time = $time;
    fb_header_valid <= 1; fb_header_frame <= tx_frame - 16'd40; @(posedge clk); fb_header_valid <= 0;
    repeat (80) @(posedge clk);
    if (fb_unused != 1) fail($sformatf("window behind FPF: unused %0d", fb_unused));

    // long outage: no feedback for more than 2^16 frames
    $display("outage from TFN %h", tx_frame);
    for (int k = 0; k < 67000; k += 1000) frames(1000);
    $display("outage ends at TFN %h FPF %h", tx_frame, fb_frame);
    fb_on = 1;
    frames(30);
    $display("after outage: fb %0d used %0d unused %0d, max latency %0d", fb_count, fb_used, fb_unused, max_latency);
    if (fb_used < 60) fail("windows not used after the outage");

    // core reset in mid-run, then re-enable
    mem_off = 1; @(posedge clk); rst_n = 0; ctrl_enable = 0;
    repeat (3) @(posedge clk); exp_started = 0; sample_no = 0; sw_pending = 0; fb_delay = 6; header_open = 0;
    for (int i = 0; i < 65536; i++) sent_valid[i] = 0;
    repeat (20) @(posedge clk); mem_off = 0; rst_n = 1;
    repeat (5) @(posedge clk);
    if (running || switch_busy || !holdoff) fail("state after core reset");
    start_frame = 16'h0100; ctrl_start_page = 1; round_trip = 8;
    begin int used0; used0 = fb_used;
    ctrl_enable = 1; wait (running);
    frames(7);
    if (fb_used != used0) fail("window used in hold-off after reset");
    frames(20);
    if (fb_used - used0 < 15) fail("windows not used after reset hold-off");
    end
    // prefetch late
    check_banks = 0;
    load_time = 700;
    frames(8);
    if (late_count == 0) fail("no prefetch_late with a slow prefetch");
    if (enable_rises != 2 || session_reports != enable_rises)
      fail($sformatf("%0d session reports for %0d enables", session_reports, enable_rises));
    $display("pf requests %0d, fb %0d used %0d unused %0d, max latency %0d, session reports %0d", pf_count, fb_count, fb_used, fb_unused, max_latency, session_reports);
    $display("%s: %0d errors", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

  always @(posedge clk) begin
    if (prefetch_late) late_count++;
    if (refused) refused_count++;
  end
  final $display("prefetch_late pulses %0d, refused pulses %0d", late_count, refused_count);
endmodule
