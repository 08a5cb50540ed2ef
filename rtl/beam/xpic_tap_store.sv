// Tap store: the 256x64 SRAM of tap lines, its arbitration, the prefetch loader and the host port.
module xpic_tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_off,

  input  logic        pf_req,
  input  logic [4:0]  pf_dwell,
  input  logic        pf_bank,
  input  logic [15:0] pf_frame,
  output logic        pf_busy,
  output logic        pf_bank_active,   // bank being loaded

  output logic        ld_valid,
  output logic        ld_bank,
  output logic [2:0]  ld_word,
  output logic [63:0] ld_data,

  input  logic        lms_req,          // held from the first read to the last write
  output logic        lms_grant,
  input  logic        lms_enable,
  input  logic        lms_write,
  input  logic [4:0]  lms_dwell,
  input  logic [2:0]  lms_word,
  input  logic [63:0] lms_wdata,
  input  logic [63:0] lms_wmask,
  output logic        lms_rvalid,
  output logic [2:0]  lms_rword,

  input  logic        host_req,         // held until host_ack
  input  logic        host_write,
  input  logic [8:0]  host_addr,        // word, half
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  output logic [63:0] read_data         // registered, three cycles after the command
);

  localparam int PENDING_BIT = 48;      // line bit 496 in word 7
  localparam int EPOCH_LSB   = 32;      // line bits 480 to 495 in word 7

  typedef enum logic [1:0] {
    OWNER_IDLE,
    OWNER_PREFETCH,
    OWNER_LMS,
    OWNER_HOST
  } owner_t;

  typedef enum logic [1:0] {
    CLIENT_PREFETCH,
    CLIENT_LMS,
    CLIENT_HOST
  } client_t;

  owner_t      owner;
  logic [3:0]  step;
  logic        pf_pending;
  logic [4:0]  pf_dwell_q;
  logic        pf_bank_q;
  logic [15:0] pf_frame_q;

  logic        cmd_enable;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [63:0] cmd_wdata;
  logic [63:0] cmd_wmask;
  client_t     cmd_client;
  logic        pf_last;
  logic        host_last;

  assign pf_busy        = pf_pending;
  assign pf_bank_active = pf_bank_q;
  assign lms_grant      = owner == OWNER_LMS;
  assign pf_last        = owner == OWNER_PREFETCH && step == 4'd10;
  assign host_last      = owner == OWNER_HOST && step == (host_write ? 4'd1 : 4'd3);

  // PREFETCH REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_pending <= 1'b0;
      pf_dwell_q <= '0;
      pf_bank_q  <= 1'b0;
      pf_frame_q <= '0;
    end else if (pf_req && !pf_pending) begin
      pf_pending <= 1'b1;
      pf_dwell_q <= pf_dwell;
      pf_bank_q  <= pf_bank;
      pf_frame_q <= pf_frame;
    end else if (pf_last) begin
      pf_pending <= 1'b0;
    end
  end

  // ARBITRATION
  // A new owner is chosen only in idle, so the LMS keeps the store for its whole line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= OWNER_IDLE;
      step  <= '0;
    end else begin
      step <= step + 4'd1;
      case (owner)
        OWNER_IDLE: begin
          step <= '0;
          if (pf_pending) begin
            owner <= OWNER_PREFETCH;
          end else if (lms_req) begin
            owner <= OWNER_LMS;
          end else if (host_req) begin
            owner <= OWNER_HOST;
          end
        end
        OWNER_PREFETCH: begin
          if (pf_last) begin
            owner <= OWNER_IDLE;
          end
        end
        OWNER_LMS: begin
          if (!lms_req) begin
            owner <= OWNER_IDLE;
          end
        end
        default: begin
          if (host_last) begin
            owner <= OWNER_IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND SELECT
  always_comb begin
    cmd_enable = 1'b0;
    cmd_write  = 1'b0;
    cmd_addr   = '0;
    cmd_wdata  = '0;
    cmd_wmask  = '0;
    cmd_client = CLIENT_PREFETCH;
    case (owner)
      OWNER_PREFETCH: begin
        cmd_addr = {pf_dwell_q, step[2:0]};
        if (step < 4'd8) begin
          cmd_enable = 1'b1;
        end

        // pending line: clear the flag and write the switch frame as epoch
        if (pf_last && read_data[PENDING_BIT]) begin
          cmd_enable = 1'b1;
          cmd_write  = 1'b1;
          cmd_addr   = {pf_dwell_q, 3'd7};
          cmd_wdata[PENDING_BIT]           = 1'b0;
          cmd_wdata[EPOCH_LSB +: 16]       = pf_frame_q;
          cmd_wmask[EPOCH_LSB +: 17]       = '1;
        end
      end
      OWNER_LMS: begin
        cmd_enable = lms_enable;
        cmd_write  = lms_write;
        cmd_addr   = {lms_dwell, lms_word};
        cmd_wdata  = lms_wdata;
        cmd_wmask  = lms_wmask;
        cmd_client = CLIENT_LMS;
      end
      OWNER_HOST: begin
        cmd_enable = step == 4'd0;
        cmd_write  = host_write;
        cmd_addr   = host_addr[8:1];
        cmd_wdata  = {host_wdata, host_wdata};
        cmd_wmask  = host_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        cmd_client = CLIENT_HOST;
      end
      default: begin
      end
    endcase
  end

  // SRAM
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic [63:0] mem_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_addr   <= '0;
      mem_wdata  <= '0;
      mem_wmask  <= '0;
    end else begin
      mem_enable <= cmd_enable;
      mem_write  <= cmd_write;
      mem_addr   <= cmd_addr;
      mem_wdata  <= cmd_wdata;
      mem_wmask  <= cmd_wmask;
    end
  end

  xpic_sram_256x64 u_sram (
    .clk    (clk),
    .mem_off(mem_off),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .wmask  (mem_wmask),
    .rdata  (mem_rdata)
  );

  // READ DATA
  // Registered straight from the macro pins: the read takes most of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= mem_rdata;
    end
  end

  // READ RETURN
  logic [2:1]          tag_valid;
  client_t [2:1]       tag_client;
  logic [2:1][2:0]     tag_word;
  logic                host_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_client <= {CLIENT_PREFETCH, CLIENT_PREFETCH};
      tag_word   <= '0;
      ld_valid   <= 1'b0;
      ld_bank    <= 1'b0;
      ld_word    <= '0;
      lms_rvalid <= 1'b0;
      lms_rword  <= '0;
      host_half  <= 1'b0;
    end else begin
      tag_valid[1]  <= cmd_enable && !cmd_write;
      tag_client[1] <= cmd_client;
      tag_word[1]   <= cmd_addr[2:0];
      tag_valid[2]  <= tag_valid[1];
      tag_client[2] <= tag_client[1];
      tag_word[2]   <= tag_word[1];
      ld_valid      <= tag_valid[2] && tag_client[2] == CLIENT_PREFETCH;
      ld_bank       <= pf_bank_q;
      ld_word       <= tag_word[2];
      lms_rvalid    <= tag_valid[2] && tag_client[2] == CLIENT_LMS;
      lms_rword     <= tag_word[2];
      host_half     <= host_addr[0];
    end
  end

  assign ld_data    = read_data;
  assign host_ack   = host_last;
  assign host_rdata = host_half ? read_data[63:32] : read_data[31:0];

endmodule
