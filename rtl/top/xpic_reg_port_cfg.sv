// Register port front end on cfg_clk: four-phase handshake and request toggle.
module xpic_reg_port_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,        // core reset state, core_clk domain

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_toggle, // core_clk domain
  input  logic [31:0] response_data       // core_clk domain, stable while the toggle crosses
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   sent;
  logic   core_up;
  logic   ack_sync;
  logic   ack_seen;

  // CROSSINGS
  xpic_sync u_core_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  xpic_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (ack_sync)
  );

  // The acknowledge toggle is delayed one cycle more than the core reset
  // state, so a toggle cleared by a core reset never looks like an acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // REQUEST HOLD
  // No reset, so a configuration reset cannot tear an access that the core
  // side is capturing.
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      sent           <= 1'b0;
      request_toggle <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            sent  <= 1'b0;
            state <= BUSY;
          end
        end

        // a request lost to a core reset is sent again
        BUSY: begin
          if (!core_up) begin
            sent <= 1'b0;
          end else if (!sent) begin
            request_toggle <= ~request_toggle;
            sent           <= 1'b1;
          end else if (ack_seen == request_toggle) begin
            reg_rdata <= response_data;
            reg_ack   <= 1'b1;
            state     <= DONE;
          end
        end

        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase

      if (!core_up) begin
        request_toggle <= 1'b0;
      end
    end
  end

endmodule
