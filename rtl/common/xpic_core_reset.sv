// Core reset synchronizer that turns the SRAMs off one cycle before the logic is reset.
module xpic_core_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic mem_off,
  output logic rst_out_n
);

  logic released;
  logic memory_off_q;
  logic reset_q;

  // SYNCHRONIZER
  // Assertion is synchronized as well as release, so none of these flops has a reset.
  xpic_sync #(
    .WIDTH      (1),
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_in_n),
    .q    (released)
  );

  // SRAM DISABLE AHEAD OF RESET
  // The logic reset follows memory_off_q by one cycle on assertion and falls
  // with it on release.
  always_ff @(posedge clk) begin
    memory_off_q <= ~released;
    reset_q <= released | ~memory_off_q;
  end

  // TEST BYPASS
  assign mem_off = ~test_mode & memory_off_q;
  assign rst_out_n = test_mode ? rst_in_n : reset_q;

endmodule
