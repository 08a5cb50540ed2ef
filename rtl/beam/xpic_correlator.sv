// Pilot correlator: 4N complex correlations of a pilot window against its frame's pilot.
module xpic_correlator #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [15:0]            frame,
  output logic                   rd_en,
  output logic [7:0]             rd_addr,
  input  logic [31:0]            rd_data,      // three cycles after rd_en
  output logic                   done,
  output logic [160*TAPS-1:0]    corr          // tap t = e*TAPS + k at 40t, I low
);

  // READ SEQUENCE
  logic       issuing;
  logic [7:0] issue_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_addr <= '0;
    end else if (start) begin
      issuing    <= 1'b1;
      issue_addr <= '0;
    end else if (issuing) begin
      issuing    <= issue_addr != 8'd255;
      issue_addr <= issue_addr + 8'd1;
    end
  end

  assign rd_en   = issuing;
  assign rd_addr = issue_addr;

  // SAMPLE VALID PIPELINE
  // Stage 3 meets the window's registered read data, stage 4 the accumulators,
  // stage 5 folds the last carry into their upper halves.
  logic [5:1] stage_valid;
  logic [5:1] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
      done        <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], issuing};
      stage_last  <= {stage_last[4:1], issuing && issue_addr == 8'd255};
      done        <= stage_valid[5] && stage_last[5];
    end
  end

  // PILOT
  logic [3:0] pilot_now;

  xpic_pilot_gen u_pilot (
    .clk  (clk),
    .rst_n(rst_n),
    .load (start),
    .frame(frame),
    .step (stage_valid[3]),
    .pilot(pilot_now)
  );

  // SUMS AND DIFFERENCES
  // With pilot a + jb of signs only, every product term is one of +-(I+Q), +-(I-Q).
  logic signed [1:0][9:0] sum_pos;
  logic signed [1:0][9:0] sum_neg;
  logic signed [1:0][9:0] diff_pos;
  logic signed [1:0][9:0] diff_neg;
  logic [TAPS-1:0][3:0]   pilot_delay;     // pilot of sample n-k
  logic [TAPS-1:1]        filled;          // k samples passed
  logic [TAPS-1:0]        lag_enable;      // sample n and n-k >= 0, in stage 4

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pos     <= '0;
      sum_neg     <= '0;
      diff_pos    <= '0;
      diff_neg    <= '0;
      pilot_delay <= '0;
      filled      <= '0;
      lag_enable  <= '0;
    end else if (start) begin
      filled      <= '0;
      lag_enable  <= '0;
    end else if (stage_valid[3]) begin
      lag_enable  <= {filled, 1'b1};
      for (int p = 0; p < 2; p++) begin
        sum_pos[p]  <= 10'(signed'(rd_data[16*p +: 8])) + 10'(signed'(rd_data[16*p+8 +: 8]));
        sum_neg[p]  <= -10'(signed'(rd_data[16*p +: 8])) - 10'(signed'(rd_data[16*p+8 +: 8]));
        diff_pos[p] <= 10'(signed'(rd_data[16*p +: 8])) - 10'(signed'(rd_data[16*p+8 +: 8]));
        diff_neg[p] <= 10'(signed'(rd_data[16*p+8 +: 8])) - 10'(signed'(rd_data[16*p +: 8]));
      end
      pilot_delay <= {pilot_delay[TAPS-2:0], pilot_now};
      filled[1]   <= 1'b1;
      for (int k = 2; k < TAPS; k++) begin
        filled[k] <= filled[k-1];
      end
    end else begin
      lag_enable  <= '0;
    end
  end

  // ACCUMULATORS
  // Gated: they load on start (clear) and in the accumulate cycles only.
  // Each one is split in two 10-bit halves. The carry of the lower half and
  // the sign of the term reach the upper half one cycle later, which keeps
  // the adders short, so the sum is complete one cycle after the last term.
  logic acc_clk;

  xpic_clock_gate u_acc_gate (
    .clk    (clk),
    .enable (start | stage_valid[4] | stage_valid[5]),
    .scan_en(scan_en),
    .gclk   (acc_clk)
  );

  for (genvar e = 0; e < 4; e++) begin : g_element
    localparam int FB = e / 2;         // feedback polarization
    localparam int PL = e % 2;         // pilot polarization

    for (genvar k = 0; k < TAPS; k++) begin : g_lag
      logic              sign_i;
      logic              sign_q;
      logic signed [9:0] term_re;
      logic signed [9:0] term_im;
      logic [9:0]        low_re;
      logic [9:0]        low_im;
      logic [9:0]        high_re;
      logic [9:0]        high_im;
      logic              carry_re;
      logic              carry_im;
      logic              borrow_re;
      logic              borrow_im;
      logic [10:0]       low_sum_re;
      logic [10:0]       low_sum_im;

      assign sign_i = pilot_delay[k][2*PL];
      assign sign_q = pilot_delay[k][2*PL+1];

      // term select
      always_comb begin
        case ({sign_i, sign_q})
          2'b00: begin
            term_re = sum_pos[FB];
            term_im = diff_neg[FB];
          end
          2'b01: begin
            term_re = diff_pos[FB];
            term_im = sum_pos[FB];
          end
          2'b10: begin
            term_re = diff_neg[FB];
            term_im = sum_neg[FB];
          end
          default: begin
            term_re = sum_neg[FB];
            term_im = diff_pos[FB];
          end
        endcase
        if (!lag_enable[k]) begin
          term_re = '0;
          term_im = '0;
        end
      end

      assign low_sum_re = {1'b0, low_re} + {1'b0, term_re[9:0]};
      assign low_sum_im = {1'b0, low_im} + {1'b0, term_im[9:0]};

      always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
          low_re    <= '0;
          low_im    <= '0;
          high_re   <= '0;
          high_im   <= '0;
          carry_re  <= 1'b0;
          carry_im  <= 1'b0;
          borrow_re <= 1'b0;
          borrow_im <= 1'b0;
        end else if (start) begin
          low_re    <= '0;
          low_im    <= '0;
          high_re   <= '0;
          high_im   <= '0;
          carry_re  <= 1'b0;
          carry_im  <= 1'b0;
          borrow_re <= 1'b0;
          borrow_im <= 1'b0;
        end else begin
          low_re    <= low_sum_re[9:0];
          low_im    <= low_sum_im[9:0];
          carry_re  <= low_sum_re[10];
          carry_im  <= low_sum_im[10];
          borrow_re <= term_re[9];
          borrow_im <= term_im[9];
          high_re   <= high_re + 10'(carry_re) - 10'(borrow_re);
          high_im   <= high_im + 10'(carry_im) - 10'(borrow_im);
        end
      end

      assign corr[40*(e*TAPS+k) +: 20]      = {high_re, low_re};
      assign corr[40*(e*TAPS+k) + 20 +: 20] = {high_im, low_im};
    end
  end

endmodule
