// Shifts patterns through every scan chain of the routed top or partition netlist.
`timescale 1ns/1ps

module xpic_scan_tb #(
  parameter bit PARTITION = 1'b0       // 1: partition alone, 0: top with its partitions
);

  localparam int CHAINS = PARTITION ? 6 : 29;
  localparam int MARGIN = 8;
  localparam real PERIOD = 40.0;

  // TEST CLOCK
  // Rises in mid-cycle and falls on the cycle boundary
  logic test_clk = 1'b0;

  always #(PERIOD / 2) test_clk = ~test_clk;

  // DESIGN
  // Functional inputs are left unknown, so that any of them reaching a chain
  // shows up at its scan output.
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  if (PARTITION) begin : g_beam
    logic beam_out_valid;
    logic [47:0] beam_out_data;
    logic dsk_head_header;
    logic dsk_popped_header;
    logic dsk_restart;
    logic [15:0] dsk_head_frame;
    logic [4:0] dsk_level;
    logic dw_pf_busy;
    logic rb_ack;
    logic [31:0] rb_rdata;

    xpic_beam dut (
      .core_clk          (test_clk),
      .core_rst_n        (1'b1),
      .core_mem_off      (1'bx),
      .fb_clk            (test_clk),
      .fb_rst_n          (1'b1),
      .fb_data           ('x),
      .fb_valid          (1'bx),
      .fb_frame          (1'bx),
      .beam_in_bank      (1'bx),
      .beam_in_valid     (1'bx),
      .beam_in_data      ('x),
      .beam_out_valid    (beam_out_valid),
      .beam_out_data     (beam_out_data),
      .dsk_abort         (1'bx),
      .dsk_align         (1'bx),
      .dsk_drop          (1'bx),
      .dsk_pop           (1'bx),
      .dsk_head_header   (dsk_head_header),
      .dsk_popped_header (dsk_popped_header),
      .dsk_restart       (dsk_restart),
      .dsk_head_frame    (dsk_head_frame),
      .dsk_level         (dsk_level),
      .dw_fb_use         (1'bx),
      .dw_fb_valid       (1'bx),
      .dw_fb_dwell       ('x),
      .dw_fb_frame       ('x),
      .dw_pf_bank        (1'bx),
      .dw_pf_req         (1'bx),
      .dw_pf_dwell       ('x),
      .dw_pf_frame       ('x),
      .dw_pf_busy        (dw_pf_busy),
      .dw_tx_frame       ('x),
      .rb_req            (1'bx),
      .rb_we             (1'bx),
      .rb_addr           ('x),
      .rb_wdata          ('x),
      .rb_ack            (rb_ack),
      .rb_rdata          (rb_rdata),
      .scan_en           (1'b1),
      .test_mode         (1'b1),
      .scan_in           (scan_in),
      .scan_out          (scan_out)
    );
  end else begin : g_top
    logic tx_ready;
    logic dac_valid;
    logic [191:0] dac_data;
    logic reg_ack;
    logic [31:0] reg_rdata;

    xpic_top dut (
      .core_clk   (test_clk),
      .core_rst_n (1'b1),
      .cfg_clk    (test_clk),
      .cfg_rst_n  (1'b1),
      .tx_valid   (1'bx),
      .tx_ready   (tx_ready),
      .tx_data    ('x),
      .dac_valid  (dac_valid),
      .dac_data   (dac_data),
      .fb_clk0    (test_clk),
      .fb_clk1    (test_clk),
      .fb_clk2    (test_clk),
      .fb_clk3    (test_clk),
      .fb_rst_n0  (1'b1),
      .fb_rst_n1  (1'b1),
      .fb_rst_n2  (1'b1),
      .fb_rst_n3  (1'b1),
      .fb_data0   ('x),
      .fb_data1   ('x),
      .fb_data2   ('x),
      .fb_data3   ('x),
      .fb_valid0  (1'bx),
      .fb_valid1  (1'bx),
      .fb_valid2  (1'bx),
      .fb_valid3  (1'bx),
      .fb_frame0  (1'bx),
      .fb_frame1  (1'bx),
      .fb_frame2  (1'bx),
      .fb_frame3  (1'bx),
      .reg_req    (1'bx),
      .reg_we     (1'bx),
      .reg_addr   ('x),
      .reg_wdata  ('x),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // CHAIN ENDS
  // The run script writes the include file from the flow's report. It ties
  // the output of each chain's first and last flip-flop to these vectors.
  wire [CHAINS-1:0] head_q;
  wire [CHAINS-1:0] tail_q;

`include "xpic_scan_ends.svh"

  // EXPECTED LENGTHS
  int expected[CHAINS];
  int longest = 0;
  int errors = 0;

  task automatic read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        expected[chain] = 0;
        errors++;
        $error("no expected length for chain %0d", chain);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
  endtask

  // PATTERNS
  // One marker bit and zeros, then alternating bits, then two windows of
  // pseudo-random bits. Each chain has its own random sequence, so that two
  // swapped chains of equal length still differ.
  logic [CHAINS-1:0] pattern[];
  int window;
  int cycles;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic build_patterns();
    logic [31:0] state[CHAINS];
    window = longest + MARGIN;
    cycles = 4 * window;
    pattern = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < window) begin
          pattern[cycle][chain] = (cycle == 0);
        end else if (cycle < 2 * window) begin
          pattern[cycle][chain] = cycle[0] ^ chain[0];
        end else begin
          state[chain] = lfsr_step(state[chain]);
          pattern[cycle][chain] = state[chain][31];
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // Scan inputs change 2 ns after the falling edge and outputs are sampled
  // 2 ns before the next one. A chain whose falling-edge flip-flops come
  // first then shows the bit loaded in cycle k at cycle k + length - 1, the
  // same as a chain of rising-edge flip-flops alone.
  int measured[CHAINS];
  int unknown[CHAINS];
  int mismatched[CHAINS];
  int first_fault[CHAINS];
  int head_known[CHAINS];
  int tail_known[CHAINS];
  logic head_first[CHAINS];
  logic tail_first[CHAINS];

  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic seen;
      if (head_known[chain] < 0 && !$isunknown(head_q[chain])) begin
        head_known[chain] = cycle;
        head_first[chain] = head_q[chain];
      end
      if (tail_known[chain] < 0 && !$isunknown(tail_q[chain])) begin
        tail_known[chain] = cycle;
        tail_first[chain] = tail_q[chain];
      end

      seen = scan_out[chain];
      if (measured[chain] == 0 && !$isunknown(seen)) begin
        measured[chain] = cycle + 1;
        if (seen !== 1'b1) begin
          mismatched[chain]++;
          if (first_fault[chain] < 0) first_fault[chain] = cycle;
        end
      end
      source = cycle - expected[chain] + 1;
      if (expected[chain] == 0 || source < 0) continue;
      if ($isunknown(seen)) begin
        unknown[chain]++;
        if (first_fault[chain] < 0) first_fault[chain] = cycle;
      end else if (seen !== pattern[source][chain]) begin
        mismatched[chain]++;
        if (first_fault[chain] < 0) first_fault[chain] = cycle;
      end
    end
  endtask

  initial begin
    int failed;
    read_lengths();
    build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      unknown[chain] = 0;
      mismatched[chain] = 0;
      first_fault[chain] = -1;
      head_known[chain] = -1;
      tail_known[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      scan_in = pattern[cycle];
      #(PERIOD - 4.0);
      compare(cycle);
      #2.0;
    end

    // REPORT
    // A falling-edge first flip-flop takes the marker one cycle later.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ends;
      bit pass;
      ends = head_known[chain] inside {0, 1} && head_first[chain] === 1'b1
             && tail_known[chain] == measured[chain] - 1 && tail_first[chain] === 1'b1;
      pass = expected[chain] > 0 && measured[chain] == expected[chain] && ends
             && unknown[chain] == 0 && mismatched[chain] == 0;
      if (!pass) failed++;
      $display("chain %0d: %0d flip-flops measured, %0d reported, ends %s, %0d unknown, %0d mismatched%s, %s",
               chain, measured[chain], expected[chain], ends ? "as reported" : "not as reported",
               unknown[chain], mismatched[chain],
               first_fault[chain] < 0 ? "" : $sformatf(" from cycle %0d", first_fault[chain]),
               pass ? "pass" : "FAIL");
    end
    if (failed == 0 && errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains failed", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
