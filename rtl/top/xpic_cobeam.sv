// Co-beam canceller: subtracts the weighted neighbour beams, 16 real multipliers shared by X and Y.
module xpic_cobeam (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,       // sample at the partition input pins
  input  logic         in_bank,
  input  logic [3:0]   mute,           // CTRL, beam b at bit b
  input  logic [191:0] beam_data,      // partition outputs, beam b at [48b +: 48]

  input  logic         wl_valid,
  input  logic         wl_bank,
  input  logic [2:0]   wl_word,
  input  logic [63:0]  wl_data,

  output logic         sum_x_valid,
  output logic         sum_y_valid,
  output logic [207:0] sum_data        // beam b, I (c = 0) or Q (c = 1) at [26(2b+c) +: 26]
);

  // SAMPLE SEQUENCE
  // stage[k] is high k cycles after the transfer. The partitions put u_X on
  // their pins in stage 10 and u_Y in stage 12. Stages 11 and 12 multiply X,
  // stages 13 and 14 multiply Y, with the weight I parts first.
  logic [15:3] stage;
  logic [13:3] stage_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_bank <= '0;
    end else begin
      stage <= {stage[14:3], in_valid};
      stage_bank <= {stage_bank[12:3], in_bank};
    end
  end

  assign sum_x_valid = stage[13];
  assign sum_y_valid = stage[15];

  // TRANSFER MUTE
  // Taken once for each transfer, one cycle before its X half is loaded, so
  // that both halves and both neighbours' sums see the same value. A muted
  // beam enters with a zero sample and zero weights, and its sum is then the
  // rounding offset alone, which the DAC stage turns into zero.
  logic [3:0] muted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      muted <= '0;
    end else if (stage[9]) begin
      muted <= mute;
    end
  end

  // WEIGHT BANKS
  // The line puts weight (2b+p)*2+s at bit 24 times that index, so the packed
  // view below is indexed [bank][beam][polarization][side][I/Q].
  logic [1:0][383:0]                     weight_bits;
  logic [1:0][3:0][1:0][1:0][1:0][11:0] weights;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar word = 0; word < 6; word++) begin : g_word
      logic        word_clk;
      logic [63:0] stored;

      xpic_clock_gate u_gate (
        .clk     (clk),
        .enable  (wl_valid && wl_bank == 1'(bank) && wl_word == 3'(word)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= wl_data;
        end
      end

      assign weight_bits[bank][64*word +: 64] = stored;
    end
  end

  assign weights = weight_bits;

  // OPERAND REGISTERS
  // Each sample register takes u_X for the two X cycles and u_Y for the two
  // Y cycles. The partition holds each half until its next sample, so the
  // register needs no enable.
  logic             pick_x;
  logic             pick_y;
  logic             pick_q;
  logic             pick_bank;
  logic [3:0][23:0] sample;
  logic [7:0][11:0] weight;          // beam b, side s at 2b+s

  assign pick_x = stage[10] || stage[11];
  assign pick_y = stage[12] || stage[13];
  assign pick_q = stage[11] || stage[13];
  assign pick_bank = |(stage[13:10] & stage_bank[13:10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      weight <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (muted[b]) begin
          sample[b] <= '0;
        end else begin
          sample[b] <= pick_x ? beam_data[48*b +: 24] : beam_data[48*b+24 +: 24];
        end
        for (int s = 0; s < 2; s++) begin
          if (muted[b]) begin
            weight[2*b+s] <= '0;
          end else begin
            weight[2*b+s] <= weights[pick_bank][b][pick_y][s][pick_q];
          end
        end
      end
    end
  end

  // MULTIPLIERS
  // Multiplier 4b+2s+c takes component c of the neighbour on side s (0 left,
  // 1 right) and the I part of the weight, then its Q part in the next cycle.
  logic signed [11:0] weight_term [16];
  logic signed [11:0] sample_term [16];
  logic [15:0][23:0] product;        // signed products

  for (genvar b = 0; b < 4; b++) begin : g_beam
    for (genvar s = 0; s < 2; s++) begin : g_side
      for (genvar c = 0; c < 2; c++) begin : g_part
        localparam int NEIGHBOUR = (s == 0) ? (b + 3) % 4 : (b + 1) % 4;

        assign weight_term[4*b+2*s+c] = weight[2*b+s];
        assign sample_term[4*b+2*s+c] = sample[NEIGHBOUR][12*c +: 12];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        product[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 16; m++) begin
        product[m] <= weight_term[m] * sample_term[m];
      end
    end
  end

  // PARTIAL SUMS
  // In the cycle after the weight I parts the products are wI*uI and wI*uQ.
  // The rounding offset 1024 fills the low bits of 2048*u.
  logic [3:0][1:0][24:0] partial;    // signed, beam b and component c

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        partial[b][0] <= '0;
        partial[b][1] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 2; c++) begin
          partial[b][c] <= 25'(signed'({sample[b][12*c +: 12], 11'h400}))
                           - 25'($signed(product[4*b+c]))
                           - 25'($signed(product[4*b+2+c]));
        end
      end
    end
  end

  // FINAL SUMS
  // The products are now wQ*uI and wQ*uQ: y_I adds wQ*uQ, y_Q subtracts wQ*uI.
  for (genvar b = 0; b < 4; b++) begin : g_sum
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;

    assign sum_i = 26'($signed(partial[b][0])) + 26'($signed(product[4*b+1])) + 26'($signed(product[4*b+3]));
    assign sum_q = 26'($signed(partial[b][1])) - 26'($signed(product[4*b])) - 26'($signed(product[4*b+2]));
    assign sum_data[26*(2*b) +: 26] = sum_i;
    assign sum_data[26*(2*b+1) +: 26] = sum_q;
  end

endmodule
