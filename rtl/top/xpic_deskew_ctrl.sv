// Deskew controller that aligns the four feedback lanes on a common frame header and releases them together.
module xpic_deskew_ctrl #(
  // Pops issued but not yet seen in the reported levels: the output register,
  // the partition input register, the lane's level register and the input
  // register here.
  parameter int IN_FLIGHT = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [19:0] level,            // lane b at 5b
  input  logic [3:0]  head_header,
  input  logic [63:0] head_frame,       // lane b at 16b
  input  logic [3:0]  popped_header,
  input  logic [3:0]  restart,

  output logic        pop,
  output logic [3:0]  align,
  output logic [3:0]  drop,
  output logic        abort,

  output logic        fb_header_valid,
  output logic [15:0] fb_header_frame,
  output logic [3:0]  lane_unaligned,
  output logic        frame_mismatch
);

  localparam int SETTLE = IN_FLIGHT + 2;

  // INPUT REGISTERS
  // The lanes' reports come from the partitions' pins across the band, so
  // they are registered before any comparison.
  logic [19:0] level_q;
  logic [3:0]  head_header_q;
  logic [63:0] head_frame_q;
  logic [3:0]  popped_header_q;
  logic [3:0]  restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q         <= '0;
      head_header_q   <= '0;
      head_frame_q    <= '0;
      popped_header_q <= '0;
      restart_q       <= '0;
    end else begin
      level_q         <= level;
      head_header_q   <= head_header;
      head_frame_q    <= head_frame;
      popped_header_q <= popped_header;
      restart_q       <= restart;
    end
  end

  logic [IN_FLIGHT-1:0] pop_pipe;
  logic [2:0]           in_flight;
  logic                 room;
  logic                 run;
  logic [3:0]           settle;

  // POPS IN FLIGHT
  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < IN_FLIGHT; stage++) begin
      in_flight = in_flight + {2'b00, pop_pipe[stage]};
    end
  end

  always_comb begin
    room = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (level_q[5*lane +: 5] <= {2'b00, in_flight}) begin
        room = 1'b0;
      end
    end
  end

  assign pop = pop_pipe[0];

  // HEAD COMPARISON
  logic       compare_valid;
  logic       all_header;
  logic       frames_equal;
  logic       full_waiting;
  logic       others_drained;
  logic [3:0] no_header;
  logic [3:0][3:0] older;               // older[i][j]: lane i holds an older frame than lane j
  logic [3:0] oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      all_header     <= 1'b0;
      frames_equal   <= 1'b0;
      full_waiting   <= 1'b0;
      others_drained <= 1'b0;
      no_header      <= '0;
      for (int i = 0; i < 4; i++) begin
        older[i] <= '0;
      end
    end else begin
      compare_valid  <= ~run & (settle == 4'd0) & (restart_q == 4'd0);
      all_header     <= &head_header_q;
      frames_equal   <= (head_frame_q[31:16] == head_frame_q[15:0])
                      & (head_frame_q[47:32] == head_frame_q[15:0])
                      & (head_frame_q[63:48] == head_frame_q[15:0]);
      full_waiting   <= 1'b0;
      others_drained <= 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (head_header_q[lane] && level_q[5*lane +: 5] == 5'd16) begin
          full_waiting <= 1'b1;
        end
        if (!head_header_q[lane] && level_q[5*lane +: 5] > 5'd1) begin
          others_drained <= 1'b0;
        end
      end
      no_header <= ~head_header_q;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          logic [15:0] ahead;
          ahead       = head_frame_q[16*j +: 16] - head_frame_q[16*i +: 16];
          older[i][j] <= (ahead != 16'd0) & ~ahead[15];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // CONTROL
  logic act;
  logic abort_request;
  logic header_check;
  logic headers_agree;
  logic leave_run;

  // The abort leaves one cycle after the decision, because the lane releases
  // a sample one cycle after its pop and the last pop in flight must reach the
  // window before the abort does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= abort_request;
    end
  end

  assign act           = compare_valid & ~run & (settle == 4'd0) & (restart_q == 4'd0);
  assign header_check  = run & (popped_header_q != 4'd0);
  assign headers_agree = (popped_header_q == 4'hF)
                       & (head_frame_q[31:16] == head_frame_q[15:0])
                       & (head_frame_q[47:32] == head_frame_q[15:0])
                       & (head_frame_q[63:48] == head_frame_q[15:0]);
  assign leave_run     = run & ((restart_q != 4'd0) | (header_check & ~headers_agree));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run             <= 1'b0;
      settle          <= 4'(SETTLE);
      pop_pipe        <= '0;
      align           <= 4'hF;
      drop            <= '0;
      abort_request   <= 1'b0;
      fb_header_valid <= 1'b0;
      fb_header_frame <= '0;
      lane_unaligned  <= '0;
      frame_mismatch  <= 1'b0;
    end else begin
      drop            <= '0;
      abort_request   <= 1'b0;
      fb_header_valid <= 1'b0;
      lane_unaligned  <= '0;
      frame_mismatch  <= 1'b0;
      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      pop_pipe <= {pop_pipe[IN_FLIGHT-2:0], run & ~leave_run & room};

      if (run) begin
        if (header_check && headers_agree) begin
          fb_header_valid <= 1'b1;
          fb_header_frame <= head_frame_q[15:0];
        end
        if (header_check && !headers_agree) begin
          frame_mismatch <= 1'b1;
        end
        if (leave_run) begin
          run    <= 1'b0;
          align  <= 4'hF;
          abort_request <= 1'b1;
          settle <= 4'(SETTLE);
        end
      end else if (restart_q != 4'd0) begin
        abort_request <= 1'b1;
        settle <= 4'(SETTLE);
      end else if (act) begin
        if (all_header && frames_equal) begin
          run   <= 1'b1;
          align <= 4'h0;
        end else if (all_header) begin
          drop   <= (oldest != 4'd0) ? oldest : 4'hF;
          settle <= 4'(SETTLE);
        end else if (full_waiting && others_drained) begin
          lane_unaligned <= no_header;
          abort_request  <= 1'b1;
          drop           <= ~no_header;
          settle         <= 4'(SETTLE);
        end
      end
    end
  end

endmodule
