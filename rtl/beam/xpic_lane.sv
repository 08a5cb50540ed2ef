// Lane receiver: capture, elastic buffer into core_clk and deskew buffer.
module xpic_lane (
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [15:0] fb_data,
  input  logic        fb_valid,
  input  logic        fb_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic [4:0]  level,
  output logic        head_header,
  output logic [15:0] head_frame,
  output logic        restart,
  input  logic        pop,
  input  logic        align,
  input  logic        drop,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_header
);

  logic        lane_rst_n;
  logic        write_hold;
  logic        sample_valid;
  logic        sample_header;
  logic [31:0] sample_data;
  logic        push_valid;
  logic        push_header;
  logic [31:0] push_data;

  // CAPTURE
  xpic_lane_capture u_capture (
    .fb_clk       (fb_clk),
    .fb_rst_n     (fb_rst_n),
    .test_mode    (test_mode),
    .fb_data      (fb_data),
    .fb_valid     (fb_valid),
    .fb_frame     (fb_frame),
    .hold         (write_hold),
    .lane_rst_n   (lane_rst_n),
    .sample_valid (sample_valid),
    .sample_header(sample_header),
    .sample_data  (sample_data)
  );

  // ELASTIC BUFFER
  xpic_elastic u_elastic (
    .fb_clk      (fb_clk),
    .lane_rst_n  (lane_rst_n),
    .write_valid (sample_valid),
    .write_header(sample_header),
    .write_data  (sample_data),
    .write_hold  (write_hold),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .deskew_level(level),
    .push_valid  (push_valid),
    .push_header (push_header),
    .push_data   (push_data),
    .restart     (restart)
  );

  // DESKEW BUFFER
  xpic_deskew_buf u_deskew (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push_valid (push_valid),
    .push_header(push_header),
    .push_data  (push_data),
    .level      (level),
    .head_header(head_header),
    .head_frame (head_frame),
    .pop        (pop),
    .align      (align),
    .drop       (drop),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_header (out_header)
  );

endmodule
