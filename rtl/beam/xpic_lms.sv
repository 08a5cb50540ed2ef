// Sign-error LMS: read-modify-write of one tap line per correlated window.
module xpic_lms #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   corr_done,
  input  logic [160*TAPS-1:0]    corr,
  input  logic [15:0]            frame,
  input  logic                   fb_ok,
  input  logic [4:0]             fb_dwell,

  input  logic                   enable,
  input  logic [3:0]             step_shift,
  input  logic [19:0]            target,
  input  logic [15:0]            tx_frame,

  output logic                   store_req,
  input  logic                   store_grant,
  output logic                   store_enable,
  output logic                   store_write,
  output logic [4:0]             store_dwell,
  output logic [2:0]             store_word,
  output logic [63:0]            store_wdata,
  output logic [63:0]            store_wmask,
  input  logic                   store_rvalid,
  input  logic [2:0]             store_rword,
  input  logic [63:0]            read_data,

  output logic                   release_window,
  output logic                   updated,
  output logic                   skipped
);

  localparam int TAP_COUNT   = 4 * TAPS;
  localparam int LINE_BITS   = 24 * TAP_COUNT;
  localparam int PENDING_BIT = 48;
  localparam int EPOCH_LSB   = 32;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_WAIT,
    STATE_CHECK,
    STATE_WRITE
  } state_t;

  state_t      state;
  logic [2:0]  word;
  logic [15:0] frame_q;
  logic [4:0]  dwell_q;
  logic [15:0] epoch_q;
  logic        pending_q;
  logic        usable;

  // ERROR SIGNS
  // Taken when the correlation ends. TARGET comes off the real part of the
  // lag-0 taps of h11 and h22 in 21 bits, so the difference is exact.
  logic [TAP_COUNT-1:0][1:0] err_negative;
  logic [TAP_COUNT-1:0][1:0] err_nonzero;
  logic [TAP_COUNT-1:0][1:0] err_negative_now;
  logic [TAP_COUNT-1:0][1:0] err_nonzero_now;

  always_comb begin
    for (int t = 0; t < TAP_COUNT; t++) begin
      logic signed [20:0] err_re;
      logic signed [19:0] err_im;
      err_re = 21'(signed'(corr[40*t +: 20]));
      err_im = corr[40*t + 20 +: 20];
      if (t == 0 || t == 3 * TAPS) begin
        err_re = err_re - 21'(signed'(target));
      end
      err_negative_now[t][0] = err_re[20];
      err_nonzero_now[t][0]  = |err_re;
      err_negative_now[t][1] = err_im[19];
      err_nonzero_now[t][1]  = |err_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_negative <= '0;
      err_nonzero  <= '0;
    end else if (corr_done) begin
      err_negative <= err_negative_now;
      err_nonzero  <= err_nonzero_now;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      word           <= '0;
      frame_q        <= '0;
      dwell_q        <= '0;
      release_window <= 1'b0;
      updated        <= 1'b0;
      skipped        <= 1'b0;
    end else begin
      release_window <= 1'b0;
      updated        <= 1'b0;
      skipped        <= 1'b0;
      case (state)
        STATE_IDLE: begin
          word <= '0;
          if (corr_done) begin
            frame_q <= frame;
            dwell_q <= fb_dwell;
            if (fb_ok && enable) begin
              state <= STATE_READ;
            end else begin
              release_window <= 1'b1;
              skipped        <= 1'b1;
            end
          end
        end
        STATE_READ: begin
          if (store_grant) begin
            word <= word + 3'd1;
            if (word == 3'd7) begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (store_rvalid && store_rword == 3'd7) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (usable) begin
            state <= STATE_WRITE;
          end else begin
            state          <= STATE_IDLE;
            release_window <= 1'b1;
            skipped        <= 1'b1;
          end
        end
        default: begin
          word <= word + 3'd1;
          if (word == 3'd7) begin
            state          <= STATE_IDLE;
            release_window <= 1'b1;
            updated        <= 1'b1;
          end
        end
      endcase
    end
  end

  // USABILITY
  logic [15:0] age_epoch;
  logic [15:0] age_frame;

  assign age_epoch = tx_frame - epoch_q;
  assign age_frame = tx_frame - frame_q;
  assign usable    = !pending_q && age_epoch < 16'd65534 && age_frame <= age_epoch;

  // LINE BUFFER
  // Gated: it loads eight words and one step per update.
  logic                 line_clk;
  logic [LINE_BITS-1:0] line;
  logic                 step_now;

  assign step_now = state == STATE_CHECK;

  xpic_clock_gate u_line_gate (
    .clk    (clk),
    .enable (store_rvalid | step_now),
    .scan_en(scan_en),
    .gclk   (line_clk)
  );

  logic [LINE_BITS-1:0] line_stepped;
  logic [12:0]          step_up;
  logic [12:0]          step_down;
  logic                 step_rail;

  // step decoded ahead, off the adders' path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_up   <= '0;
      step_down <= '0;
      step_rail <= 1'b0;
    end else begin
      step_up   <= 13'd1 << step_shift;
      step_down <= -(13'd1 << step_shift);
      step_rail <= step_shift > 4'd11;
    end
  end

  // tap step
  // A shift above 11 moves any tap past its rail, so it saturates directly.
  always_comb begin
    for (int t = 0; t < TAP_COUNT; t++) begin
      for (int c = 0; c < 2; c++) begin
        logic [12:0] moved;
        logic [11:0] tap;
        tap   = line[24*t + 12*c +: 12];
        moved = {tap[11], tap} + (err_negative[t][c] ? step_up : step_down);
        if (!err_nonzero[t][c]) begin
          line_stepped[24*t + 12*c +: 12] = tap;
        end else if (step_rail || moved[12] != moved[11]) begin
          line_stepped[24*t + 12*c +: 12] = err_negative[t][c] ? 12'h7FF : 12'h800;
        end else begin
          line_stepped[24*t + 12*c +: 12] = moved[11:0];
        end
      end
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (step_now) begin
      line <= line_stepped;
    end else if (store_rvalid) begin
      for (int b = 0; b < LINE_BITS; b++) begin
        if (store_rword == 3'(b / 64)) begin
          line[b] <= read_data[b % 64];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q   <= '0;
      pending_q <= 1'b0;
    end else if (store_rvalid && store_rword == 3'd7) begin
      epoch_q   <= read_data[EPOCH_LSB +: 16];
      pending_q <= read_data[PENDING_BIT];
    end
  end

  // STORE COMMANDS
  // Writes carry the taps and the pending flag only, so the epoch and the
  // unused bits keep their stored value.
  logic [7:0][63:0] word_data;
  logic [7:0][63:0] word_mask;

  always_comb begin
    word_data = '0;
    word_mask = '0;
    for (int b = 0; b < LINE_BITS; b++) begin
      word_data[b / 64][b % 64] = line[b];
      word_mask[b / 64][b % 64] = 1'b1;
    end
    word_data[7][PENDING_BIT] = 1'b1;
    word_mask[7][PENDING_BIT] = 1'b1;
  end

  assign store_req    = state != STATE_IDLE;
  assign store_enable = (state == STATE_READ && store_grant) || (state == STATE_WRITE && |word_mask[word]);
  assign store_write  = state == STATE_WRITE;
  assign store_dwell  = dwell_q;
  assign store_word   = word;
  assign store_wdata  = word_data[word];
  assign store_wmask  = word_mask[word];

endmodule
