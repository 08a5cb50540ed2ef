// Transmit input register, slot pacing and bus pipeline to the four partitions.
module xpic_tx_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         running,
  input  logic         bank_tag,
  output logic         tx_accept,      // one cycle after the transfer

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [191:0] tx_data,

  output logic         beam_valid,
  output logic [191:0] beam_data,      // beam b at [48b +: 48]
  output logic         beam_bank
);

  // SLOT PACING
  // tx_ready comes straight from a flop because of its output budget, so it
  // follows running with one cycle of delay.
  logic [1:0] slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
      tx_ready <= 1'b0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
      tx_ready <= running && slot_phase == 2'd3;
    end
  end

  // INPUT REGISTER
  logic         transfer;
  logic         input_clk;
  logic         input_valid;
  logic [191:0] input_data;
  logic         input_bank;

  assign transfer = tx_valid && tx_ready;

  xpic_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= '0;
      input_bank <= 1'b0;
    end else begin
      input_data <= tx_data;
      input_bank <= bank_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  assign tx_accept = input_valid;

  // BUS PIPELINE
  logic bus_clk;

  xpic_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (input_valid),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_data <= '0;
      beam_bank <= 1'b0;
    end else begin
      beam_data <= input_data;
      beam_bank <= input_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= input_valid;
    end
  end

endmodule
