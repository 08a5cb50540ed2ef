// Register port: cfg_clk handshake front end and core_clk access side.
module xpic_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,
  input  logic        core_clk,
  input  logic        core_rst_n_sync,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        request_toggle;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_data;

  xpic_reg_port_cfg u_cfg (
    .clk                (cfg_clk),
    .rst_n              (cfg_rst_n_sync),
    .core_rst_n         (core_rst_n_sync),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .hold_we            (hold_we),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data)
  );

  xpic_reg_port_core u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .cfg_rst_n          (cfg_rst_n_sync),
    .request_toggle     (request_toggle),
    .hold_we            (hold_we),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .core_req           (core_req),
    .core_we            (core_we),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata)
  );

endmodule
