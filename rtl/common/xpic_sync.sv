// Flip-flop synchronizer that brings a signal into the domain of clk.
module xpic_sync #(
  parameter int              WIDTH       = 1,
  parameter int              STAGES      = 2,   // 2 or more
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;                 // first stage, may go metastable
  logic [WIDTH-1:0] stage_2;

  // FIRST TWO STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  // FURTHER STAGES
  if (STAGES > 2) begin : g_extra
    logic [STAGES-3:0][WIDTH-1:0] stage_extra;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_extra <= {(STAGES-2){RESET_VALUE}};
      end else begin
        stage_extra[0] <= stage_2;
        for (int k = 1; k < STAGES - 2; k++) begin
          stage_extra[k] <= stage_extra[k-1];
        end
      end
    end

    assign q = stage_extra[STAGES-3];
  end else begin : g_direct
    assign q = stage_2;
  end

endmodule
