// Matrix precompensator of one beam, a 2x2 complex FIR with double-banked taps.
module xpic_fir #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [47:0] in_data,        // X in 23:0, Y in 47:24, I low
  input  logic        in_bank,

  input  logic        ld_valid,
  input  logic        ld_bank,
  input  logic [2:0]  ld_word,
  input  logic [63:0] ld_data,

  output logic        out_x_valid,
  output logic [23:0] out_x,
  output logic        out_y_valid,
  output logic [23:0] out_y
);

  localparam int SUM_WIDTH = 27;      // one element, N products
  localparam int ACC_WIDTH = 28;      // two elements

  // TAP BANKS
  logic [1:0][96*TAPS-1:0] bank_taps;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    xpic_fir_bank #(
      .TAPS (TAPS)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (ld_valid && ld_bank == 1'(b)),
      .load_word (ld_word),
      .load_data (ld_data),
      .taps      (bank_taps[b])
    );
  end

  // SAMPLE HISTORY
  logic [TAPS-1:0][23:0] history_x;
  logic [TAPS-1:0][23:0] history_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_x <= '0;
      history_y <= '0;
    end else if (in_valid) begin
      history_x <= {history_x[TAPS-2:0], in_data[23:0]};
      history_y <= {history_y[TAPS-2:0], in_data[47:24]};
    end
  end

  // ELEMENT SEQUENCE
  // stage[i] is in_valid delayed by i cycles. The element muxes work in
  // stages 1 to 4 (h11, h12, h21, h22), the products follow one cycle later.
  logic [7:1]      stage;
  logic [1:0][3:0] element_select;    // bank, element; one-hot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      element_select <= '0;
    end else begin
      stage <= {stage[6:1], in_valid};
      element_select[0] <= {element_select[0][2:0], in_valid && !in_bank};
      element_select[1] <= {element_select[1][2:0], in_valid && in_bank};
    end
  end

  // ELEMENT MUXES
  logic                  pick_x;
  logic                  pick_y;
  logic [TAPS-1:0][23:0] tap_mux;
  logic [TAPS-1:0][23:0] sample_mux;
  logic [TAPS-1:0][23:0] tap_operand;
  logic [TAPS-1:0][23:0] sample_operand;

  assign pick_x = stage[1] || stage[3];
  assign pick_y = stage[2] || stage[4];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_mux[k] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int e = 0; e < 4; e++) begin
          tap_mux[k] = tap_mux[k] | ({24{element_select[b][e]}} & bank_taps[b][24*(e*TAPS+k) +: 24]);
        end
      end
      sample_mux[k] = ({24{pick_x}} & history_x[k]) | ({24{pick_y}} & history_y[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_operand <= '0;
      sample_operand <= '0;
    end else begin
      tap_operand <= tap_mux;
      sample_operand <= sample_mux;
    end
  end

  // MULTIPLIERS
  logic signed [TAPS-1:0][24:0] product_i;
  logic signed [TAPS-1:0][24:0] product_q;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    xpic_cmult u_cmult (
      .clk       (clk),
      .rst_n     (rst_n),
      .tap       (tap_operand[k]),
      .sample    (sample_operand[k]),
      .product_i (product_i[k]),
      .product_q (product_q[k])
    );
  end

  // ELEMENT SUM
  // The rounding half of round(acc, 10) enters with the first element of
  // each polarization, where the adder tree takes it for free.
  logic                        rounding;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] element_i;
  logic signed [SUM_WIDTH-1:0] element_q;

  assign rounding = stage[3] || stage[5];

  always_comb begin
    sum_i = rounding ? SUM_WIDTH'(512) : '0;
    sum_q = rounding ? SUM_WIDTH'(512) : '0;
    for (int k = 0; k < TAPS; k++) begin
      sum_i = sum_i + SUM_WIDTH'($signed(product_i[k]));
      sum_q = sum_q + SUM_WIDTH'($signed(product_q[k]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_i <= '0;
      element_q <= '0;
    end else begin
      element_i <= sum_i;
      element_q <= sum_q;
    end
  end

  // ACCUMULATOR
  // The first element of a polarization is held one cycle and the second is
  // added to it straight into the output register. The clear is this load,
  // so the 28-bit add has no feedback path at all.
  logic signed [SUM_WIDTH-1:0] first_i;
  logic signed [SUM_WIDTH-1:0] first_q;
  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic        [23:0]          result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_i <= '0;
      first_q <= '0;
    end else begin
      first_i <= element_i;
      first_q <= element_q;
    end
  end

  assign acc_i = ACC_WIDTH'(first_i) + ACC_WIDTH'(element_i);
  assign acc_q = ACC_WIDTH'(first_q) + ACC_WIDTH'(element_q);

  // round and saturate
  always_comb begin
    if (acc_i[27:21] == {7{acc_i[21]}}) begin
      result[11:0] = acc_i[21:10];
    end else begin
      result[11:0] = {acc_i[27], {11{!acc_i[27]}}};
    end
    if (acc_q[27:21] == {7{acc_q[21]}}) begin
      result[23:12] = acc_q[21:10];
    end else begin
      result[23:12] = {acc_q[27], {11{!acc_q[27]}}};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x_valid <= 1'b0;
      out_y_valid <= 1'b0;
      out_x <= '0;
      out_y <= '0;
    end else begin
      out_x_valid <= stage[5];
      out_y_valid <= stage[7];
      if (stage[5]) begin
        out_x <= result;
      end
      if (stage[7]) begin
        out_y <= result;
      end
    end
  end

endmodule
