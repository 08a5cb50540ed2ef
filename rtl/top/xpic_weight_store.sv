// Co-beam weight store: 256x64 SRAM with the prefetch loader and the host port.
module xpic_weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_off,

  input  logic        pf_req,
  input  logic [4:0]  pf_dwell,
  input  logic        pf_bank,
  output logic        pf_busy,

  input  logic        ws_req,
  input  logic        ws_we,
  input  logic [8:0]  ws_addr,         // word in 8:1, high half in 0
  input  logic [31:0] ws_wdata,
  output logic        ws_ack,
  output logic [31:0] ws_rdata,

  output logic        wl_valid,
  output logic        wl_bank,
  output logic [2:0]  wl_word,
  output logic [63:0] wl_data
);

  // PREFETCH
  // The reads start eight cycles after the request. A dwell can last a single
  // frame, and then the bank being loaded was in use by the previous frame,
  // whose last sample reads its weights up to 13 cycles after its transfer.
  logic [4:0] fetch_step;
  logic [4:0] fetch_dwell;
  logic       fetch_bank;
  logic       fetch_read;
  logic       fetch_done;

  assign fetch_read = pf_busy && fetch_step[4:3] == 2'b01;
  assign fetch_done = wl_valid && wl_word == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_busy <= 1'b0;
      fetch_step <= '0;
      fetch_dwell <= '0;
      fetch_bank <= 1'b0;
    end else if (pf_req) begin
      pf_busy <= 1'b1;
      fetch_step <= '0;
      fetch_dwell <= pf_dwell;
      fetch_bank <= pf_bank;
    end else begin
      if (pf_busy && !fetch_step[4]) begin
        fetch_step <= fetch_step + 5'd1;
      end
      if (fetch_done) begin
        pf_busy <= 1'b0;
      end
    end
  end

  // HOST REQUEST
  logic        host_pending;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_issue;

  assign host_issue = host_pending && !pf_busy && !pf_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else if (ws_req) begin
      host_pending <= 1'b1;
      host_we <= ws_we;
      host_addr <= ws_addr;
      host_wdata <= ws_wdata;
    end else if (host_issue) begin
      host_pending <= 1'b0;
    end
  end

  // SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata;

  assign sram_enable = fetch_read || host_issue;
  assign sram_write = host_issue && host_we;
  assign sram_addr = fetch_read ? {fetch_dwell, fetch_step[2:0]} : host_addr[8:1];
  assign sram_wmask = host_addr[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  xpic_sram_256x64 u_sram (
    .clk     (clk),
    .mem_off (mem_off),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   ({host_wdata, host_wdata}),
    .wmask   (sram_wmask),
    .rdata   (sram_rdata)
  );

  // READ RETURN
  // The SRAM output is registered with nothing in front of it, because the
  // read itself takes most of the cycle.
  logic        read_fetch;
  logic [2:0]  read_word;
  logic        read_host;
  logic        read_high;
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_word <= '0;
      read_host <= 1'b0;
      read_high <= 1'b0;
      read_data <= '0;
      wl_valid <= 1'b0;
      wl_word <= '0;
      wl_bank <= 1'b0;
      ws_ack <= 1'b0;
    end else begin
      read_fetch <= fetch_read;
      read_word <= fetch_step[2:0];
      read_host <= host_issue && !host_we;
      read_high <= host_addr[0];
      read_data <= sram_rdata;
      wl_valid <= read_fetch;
      wl_word <= read_word;
      wl_bank <= fetch_bank;
      ws_ack <= read_host || (host_issue && host_we);
    end
  end

  assign wl_data = read_data;
  assign ws_rdata = read_high ? read_data[63:32] : read_data[31:0];

endmodule
