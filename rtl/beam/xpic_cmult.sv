// Complex 12-bit multiplier with a registered product.
module xpic_cmult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [23:0] tap,         // I low, Q high
  input  logic        [23:0] sample,      // I low, Q high
  output logic signed [24:0] product_i,
  output logic signed [24:0] product_q
);

  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign tap_i = tap[11:0];
  assign tap_q = tap[23:12];
  assign sample_i = sample[11:0];
  assign sample_q = sample[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 25'(tap_i * sample_i) - 25'(tap_q * sample_q);
      product_q <= 25'(tap_i * sample_q) + 25'(tap_q * sample_i);
    end
  end

endmodule
