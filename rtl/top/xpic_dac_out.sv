// DAC output stage: rounding shift, saturation to 12 bits and the output register.
module xpic_dac_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sum_x_valid,
  input  logic         sum_y_valid,
  input  logic [207:0] sum_data,       // beam b, I or Q at [26(2b+c) +: 26]

  output logic         dac_valid,
  output logic [191:0] dac_data
);

  // ROUND AND SATURATE
  // The co-beam stage has already added the rounding offset, so only the
  // shift by 11 remains.
  logic [3:0][23:0] rounded;

  for (genvar b = 0; b < 4; b++) begin : g_beam
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [14:0] shifted;

      assign shifted = sum_data[26*(2*b+c)+11 +: 15];

      always_comb begin
        if (shifted[14:11] == 4'b0000 || shifted[14:11] == 4'b1111) begin
          rounded[b][12*c +: 12] = shifted[11:0];
        end else if (shifted[14]) begin
          rounded[b][12*c +: 12] = 12'h800;
        end else begin
          rounded[b][12*c +: 12] = 12'h7FF;
        end
      end
    end
  end

  // X HOLD
  // X is finished two cycles before Y and waits here, so dac_data changes
  // only with dac_valid.
  logic             hold_clk;
  logic [3:0][23:0] hold_x;

  xpic_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (sum_x_valid),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_x <= '0;
    end else begin
      hold_x <= rounded;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  xpic_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (sum_y_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        dac_data[48*b +: 24] <= hold_x[b];
        dac_data[48*b+24 +: 24] <= rounded[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= sum_y_valid;
    end
  end

endmodule
