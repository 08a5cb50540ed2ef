`timescale 1ns/1ps

module xpic_reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] fb_clk = '0;

  always #3.225 core_clk = ~core_clk;

  initial begin #3.7;  forever #10.0 cfg_clk = ~cfg_clk; end
  initial begin #1.3;  forever #10.0 fb_clk[0] = ~fb_clk[0]; end
  initial begin #6.1;  forever #10.0 fb_clk[1] = ~fb_clk[1]; end
  initial begin #12.9; forever #10.0 fb_clk[2] = ~fb_clk[2]; end
  initial begin #17.4; forever #10.0 fb_clk[3] = ~fb_clk[3]; end

  // DESIGN
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [3:0] fb_rst_n = '1;
  int released = 0;                    // resets past their minimum length
  logic tx_ready;
  logic dac_valid;
  logic [191:0] dac_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [28:0] scan_out;

  xpic_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .tx_valid   (1'b0),
    .tx_ready   (tx_ready),
    .tx_data    (192'd0),
    .dac_valid  (dac_valid),
    .dac_data   (dac_data),
    .fb_clk0    (fb_clk[0]),
    .fb_clk1    (fb_clk[1]),
    .fb_clk2    (fb_clk[2]),
    .fb_clk3    (fb_clk[3]),
    .fb_rst_n0  (fb_rst_n[0]),
    .fb_rst_n1  (fb_rst_n[1]),
    .fb_rst_n2  (fb_rst_n[2]),
    .fb_rst_n3  (fb_rst_n[3]),
    .fb_data0   (16'd0),
    .fb_data1   (16'd0),
    .fb_data2   (16'd0),
    .fb_data3   (16'd0),
    .fb_valid0  (1'b0),
    .fb_valid1  (1'b0),
    .fb_valid2  (1'b0),
    .fb_valid3  (1'b0),
    .fb_frame0  (1'b0),
    .fb_frame1  (1'b0),
    .fb_frame2  (1'b0),
    .fb_frame3  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (29'd0),
    .scan_out   (scan_out)
  );

  // RESET ASSERTION AND RELEASE
  // The resets fall before the first clock edge rather than start low, because
  // an initial value raises no negedge and the asynchronous resets would then
  // wait for a clock edge. Each is released on the falling edge after its own
  // minimum number of rising edges.
  initial begin
    #0.5 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released++;
  end

  initial begin
    #0.5 cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    released++;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      #0.5 fb_rst_n[lane] = 1'b0;
      repeat (LANE_RESET_CYCLES) @(posedge fb_clk[lane]);
      @(negedge fb_clk[lane]);
      fb_rst_n[lane] = 1'b1;
      released++;
    end
  end

  // CHECKS
  int errors = 0;
  int unknown_samples[string];
  realtime first_unknown[string];
  bit watching = 1'b0;

  function automatic void expect_known(string name, logic [19:0] value, string phase);
    if (!$isunknown(value)) begin
      return;
    end
    if (phase == "") begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_samples[name]++;
      return;
    end
    errors++;
    $error("%s unknown %s at %t", name, phase, $realtime);
  endfunction

  function automatic void check_controls(string phase);
    expect_known("tx_ready", tx_ready, phase);
    expect_known("dac_valid", dac_valid, phase);
    expect_known("reg_ack", reg_ack, phase);
    for (int beam = 0; beam < 4; beam++) begin
      string pin = $sformatf("u_beam%0d.", beam);
      expect_known({pin, "beam_out_valid"}, dut.beam_out_valid[beam], phase);
      expect_known({pin, "rb_ack"}, dut.rb_ack[beam], phase);
      expect_known({pin, "dw_pf_busy"}, dut.pf_busy[beam], phase);
      expect_known({pin, "dsk_level"}, dut.dsk_level[5*beam +: 5], phase);
      expect_known({pin, "dsk_head_header"}, dut.dsk_head_header[beam], phase);
      expect_known({pin, "dsk_popped_header"}, dut.dsk_popped_header[beam], phase);
      expect_known({pin, "dsk_restart"}, dut.dsk_restart[beam], phase);
      expect_known({pin, "dsk_pop"}, dut.dsk_pop, phase);
      expect_known({pin, "dsk_align"}, dut.dsk_align[beam], phase);
      expect_known({pin, "dsk_drop"}, dut.dsk_drop[beam], phase);
      expect_known({pin, "dsk_abort"}, dut.dsk_abort, phase);
    end
  endfunction

  // Sampled on falling edges to stay clear of the rising-edge updates
  always @(negedge core_clk or negedge cfg_clk) begin
    if (watching) begin
      check_controls("");
    end
  end

  // SRAM ENABLES AHEAD OF THE CORE RESET
  // A core reset must clear the SRAM enables one cycle before it resets the
  // logic that drives the SRAM address and write enable.
  logic order_watch = 1'b0;
  logic mem_off_before = 1'b0;
  logic reset_before = 1'b1;
  int mem_off_seen = 0;

  always @(negedge core_clk) begin
    if (order_watch && reset_before === 1'b1 && dut.core_rst_sync_n === 1'b0 && mem_off_before !== 1'b1) begin
      errors++;
      $error("core reset reached the logic at %t without the SRAM enables off a cycle before", $realtime);
    end
    if (order_watch && dut.core_mem_off === 1'b1) mem_off_seen++;
    mem_off_before = dut.core_mem_off;
    reset_before = dut.core_rst_sync_n;
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 2, " ns", 0);
    wait (released == 6);
    watching = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_controls("after reset");

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_controls($sformatf("after %0d idle cycles", IDLE_CYCLES));
    watching = 1'b0;

    // second core reset, in mid-cycle, to see the enable order
    order_watch = 1'b1;
    #2.1 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1.7 core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    order_watch = 1'b0;
    if (mem_off_seen == 0) begin
      errors++;
      $error("core_mem_off never rose during the second core reset");
    end

    foreach (unknown_samples[name]) begin
      errors++;
      $error("%s unknown in %0d samples after release, first at %t", name, unknown_samples[name],
             first_unknown[name]);
    end

    if (errors == 0) begin
      $display("RESET-X PASS: control outputs known after reset and %0d idle cycles", IDLE_CYCLES);
    end else begin
      $display("RESET-X FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog expired");
    $display("RESET-X FAIL: watchdog");
    $finish;
  end

endmodule
