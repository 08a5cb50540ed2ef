// Pilot sign generator, a 23-bit Fibonacci LFSR (x^23 + x^18 + 1) stepped four times a sample.
module xpic_pilot_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] frame,
  input  logic        step,
  output logic [3:0]  pilot           // X I, X Q, Y I, Y Q signs, 1 = -1
);

  logic [22:0] state;

  // FOUR STEPS UNROLLED
  // The taps are five bits apart, so all four outputs come from the current state.
  assign pilot[0] = state[22] ^ state[17];
  assign pilot[1] = state[21] ^ state[16];
  assign pilot[2] = state[20] ^ state[15];
  assign pilot[3] = state[19] ^ state[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= {7'h55, frame};
    end else if (step) begin
      state <= {state[18:0], pilot[0], pilot[1], pilot[2], pilot[3]};
    end
  end

endmodule
