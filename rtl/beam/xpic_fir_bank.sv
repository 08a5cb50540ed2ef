// One bank of FIR tap registers, loaded a 64-bit word at a time.
module xpic_fir_bank #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [2:0]           load_word,
  input  logic [63:0]          load_data,
  output logic [96*TAPS-1:0]   taps
);

  localparam int BITS = 96 * TAPS;
  localparam int WORDS = (BITS + 63) / 64;

  // Every word has its own clock gate, so the registers need no hold mux.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam int WIDTH = (BITS - 64 * w < 64) ? BITS - 64 * w : 64;

    logic             word_clk;
    logic [WIDTH-1:0] word;

    xpic_clock_gate u_gate (
      .clk     (clk),
      .enable  (load && load_word == 3'(w)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= load_data[WIDTH-1:0];
      end
    end

    assign taps[64*w +: WIDTH] = word;
  end

endmodule
