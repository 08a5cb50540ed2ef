// Double-data-rate capture of one feedback lane, with the lane reset synchronizer.
module xpic_lane_capture (
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic        test_mode,
  input  logic [15:0] fb_data,
  input  logic        fb_valid,
  input  logic        fb_frame,
  input  logic        hold,            // write side held while the core is in reset
  output logic        lane_rst_n,
  output logic        sample_valid,
  output logic        sample_header,
  output logic [31:0] sample_data      // X in 15:0, Y in 31:16, I low
);

  logic [15:0] x_half;
  logic        x_valid;
  logic        x_frame;

  // LANE RESET
  xpic_reset_sync u_reset_sync (
    .clk      (fb_clk),
    .rst_in_n (fb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(lane_rst_n)
  );

  // X HALF, FALLING EDGE
  always_ff @(negedge fb_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      x_half <= '0;
      x_valid <= 1'b0;
      x_frame <= 1'b0;
    end else begin
      x_half <= fb_data;
      x_valid <= fb_valid;
      x_frame <= fb_frame;
    end
  end

  // Y HALF AND SAMPLE REGISTER, RISING EDGE
  // The upper half of the sample register is the Y capture flop, so the pins
  // see no logic. The X half is taken half a cycle after its capture.
  always_ff @(posedge fb_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
      sample_header <= 1'b0;
    end else begin
      sample_data[31:16] <= fb_data;
      sample_data[15:0] <= x_half;
      sample_valid <= x_valid & ~hold;
      sample_header <= x_valid & x_frame;
    end
  end

endmodule
