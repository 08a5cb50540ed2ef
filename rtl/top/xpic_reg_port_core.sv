// Register port back end on core_clk: takes each request toggle and makes one access.
module xpic_reg_port_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,          // configuration reset state, cfg_clk domain

  input  logic        request_toggle,     // cfg_clk domain
  input  logic        hold_we,            // cfg_clk domain, stable while the toggle crosses
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] response_data,

  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic cfg_up;
  logic request_sync;
  logic request_seen;
  logic request_taken;
  logic busy;
  logic orphan;                           // configuration side was reset during the access

  // CROSSINGS
  xpic_sync u_cfg_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_rst_n),
    .q     (cfg_up)
  );

  xpic_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // One cycle behind the configuration reset state, so a toggle cleared by a
  // configuration reset is never taken as a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken      <= 1'b0;
      acknowledge_toggle <= 1'b0;
      busy               <= 1'b0;
      orphan             <= 1'b0;
      core_req           <= 1'b0;
      core_we            <= 1'b0;
      core_addr          <= '0;
      core_wdata         <= '0;
    end else begin
      core_req <= 1'b0;

      if (!cfg_up) begin
        request_taken      <= 1'b0;
        acknowledge_toggle <= 1'b0;
        orphan             <= busy;
      end else if (!busy && request_seen != request_taken) begin
        request_taken <= request_seen;
        busy          <= 1'b1;
        orphan        <= 1'b0;
        core_req      <= 1'b1;
        core_we       <= hold_we;
        core_addr     <= hold_addr;
        core_wdata    <= hold_wdata;
      end

      if (busy && core_ack) begin
        busy <= 1'b0;
        if (cfg_up && !orphan) begin
          acknowledge_toggle <= request_taken;
        end
      end
    end
  end

  // RESPONSE
  // No reset, so a core reset cannot change the data of an acknowledge that
  // is still crossing.
  always_ff @(posedge clk) begin
    if (busy && core_ack) begin
      response_data <= core_rdata;
    end
  end

endmodule
