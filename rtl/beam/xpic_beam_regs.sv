// Partition registers on the register bus, with the host window into the tap store.
module xpic_beam_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        lms_enable,
  output logic [3:0]  step_shift,
  output logic [19:0] target,

  input  logic        lane_restart,
  input  logic        window_dropped,
  input  logic        prefetch_late,
  input  logic        line_updated,
  input  logic        lms_skipped,
  input  logic        window_skipped,

  output logic        host_req,
  output logic        host_write,
  output logic [8:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam logic [11:0] ADDR_BEAM_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_TARGET      = 12'h001;
  localparam logic [11:0] ADDR_BEAM_STATUS = 12'h002;
  localparam logic [11:0] ADDR_UPDATES     = 12'h003;
  localparam logic [11:0] ADDR_SKIPPED     = 12'h004;

  logic        tap_access;
  logic        reg_write;
  logic [2:0]  status;
  logic [15:0] updates;
  logic [15:0] skipped;
  logic [31:0] reg_value;

  // tap store at 0x800 to 0x9FF
  assign tap_access = addr[11:9] == 3'b100;
  assign reg_write  = req && we && !tap_access;
  assign host_write = we;
  assign host_addr  = addr[8:0];
  assign host_wdata = wdata;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_enable <= 1'b0;
      step_shift <= '0;
      target     <= '0;
    end else if (reg_write) begin
      if (addr == ADDR_BEAM_CTRL) begin
        lms_enable <= wdata[0];
        step_shift <= wdata[7:4];
      end
      if (addr == ADDR_TARGET) begin
        target <= wdata[19:0];
      end
    end
  end

  // STATUS AND COUNTERS
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set   = {prefetch_late, window_dropped, lane_restart};
  assign status_clear = reg_write && addr == ADDR_BEAM_STATUS ? wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status  <= '0;
      updates <= '0;
      skipped <= '0;
    end else begin
      status  <= (status & ~status_clear) | status_set;
      updates <= updates + 16'(line_updated);
      skipped <= skipped + 16'(lms_skipped) + 16'(window_skipped);
    end
  end

  // READ MUX
  always_comb begin
    case (addr)
      ADDR_BEAM_CTRL:   reg_value = {24'd0, step_shift, 3'd0, lms_enable};
      ADDR_TARGET:      reg_value = {12'd0, target};
      ADDR_BEAM_STATUS: reg_value = {29'd0, status};
      ADDR_UPDATES:     reg_value = {16'd0, updates};
      ADDR_SKIPPED:     reg_value = {16'd0, skipped};
      default:          reg_value = '0;
    endcase
  end

  // ACKNOWLEDGE
  // Tap store accesses wait in host_req until the store serves them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      ack      <= 1'b0;
      rdata    <= '0;
    end else begin
      ack <= 1'b0;
      if (req && tap_access) begin
        host_req <= 1'b1;
      end else if (req) begin
        ack   <= 1'b1;
        rdata <= we ? 32'd0 : reg_value;
      end else if (host_req && host_ack) begin
        host_req <= 1'b0;
        ack      <= 1'b1;
        rdata    <= host_write ? 32'd0 : host_rdata;
      end
    end
  end

endmodule
