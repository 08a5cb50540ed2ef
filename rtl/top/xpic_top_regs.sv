// Top register file and address decode to the weight store, the schedule and the partitions.
module xpic_top_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req,
  input  logic         we,
  input  logic [15:0]  addr,
  input  logic [31:0]  wdata,
  output logic         ack,
  output logic [31:0]  rdata,

  output logic         ctrl_enable,
  output logic         ctrl_lms_enable,
  output logic         ctrl_start_page,
  output logic [3:0]   ctrl_mute,          // beam b at bit b
  output logic [15:0]  start_frame,
  output logic [15:0]  round_trip,
  output logic         page_switch_write,
  output logic [15:0]  page_switch_frame,

  input  logic         tx_page,
  input  logic         fb_page,
  input  logic         switch_busy,
  input  logic [15:0]  switch_frame,
  input  logic         holdoff,
  input  logic         running,
  input  logic [15:0]  tx_frame,
  input  logic [15:0]  fb_frame,
  input  logic [3:0]   lane_unaligned,
  input  logic         frame_mismatch,
  input  logic         refused,
  input  logic         prefetch_late,

  output logic         sched_req,
  output logic         sched_we,
  output logic [7:0]   sched_addr,
  output logic [31:0]  sched_wdata,
  input  logic         sched_ack,
  input  logic [31:0]  sched_rdata,

  output logic         ws_req,
  output logic         ws_we,
  output logic [8:0]   ws_addr,
  output logic [31:0]  ws_wdata,
  input  logic         ws_ack,
  input  logic [31:0]  ws_rdata,

  output logic [3:0]   rb_req,
  output logic         rb_we,
  output logic [11:0]  rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic [3:0]   rb_ack,
  input  logic [127:0] rb_rdata            // partition b at 32b
);

  localparam logic [31:0] ID_VALUE         = 32'h5850_0001;
  localparam logic [15:0] ROUND_TRIP_RESET = 16'd45410;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_TARGET
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_TOP,
    TARGET_WEIGHT,
    TARGET_SCHEDULE,
    TARGET_BEAM
  } target_t;

  state_t      state;
  target_t     target;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [1:0]  beam;
  logic [6:0]  sticky;                    // 14:8 of STATUS
  logic [6:0]  status_clear;
  logic        top_write;
  logic [31:0] top_read;
  logic        target_ack;
  logic [31:0] target_rdata;

  // DECODE
  always_comb begin
    if (access_addr[15:8] == 8'h00) begin
      target = TARGET_TOP;
    end else if (access_addr[15:9] == 7'b0001_000) begin
      target = TARGET_WEIGHT;
    end else if (access_addr[15:8] == 8'h20) begin
      target = TARGET_SCHEDULE;
    end else if (access_addr[15:14] == 2'b10) begin
      target = TARGET_BEAM;
    end else begin
      target = TARGET_NONE;
    end
  end

  assign top_write = (state == DECODE) & (target == TARGET_TOP) & access_we;

  // TOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable       <= 1'b0;
      ctrl_lms_enable   <= 1'b0;
      ctrl_start_page   <= 1'b0;
      ctrl_mute         <= '0;
      start_frame       <= '0;
      round_trip        <= ROUND_TRIP_RESET;
      page_switch_write <= 1'b0;
      page_switch_frame <= '0;
    end else begin
      page_switch_write <= 1'b0;
      if (top_write) begin
        case (access_addr[7:0])
          8'h01: begin
            ctrl_enable     <= access_wdata[0];
            ctrl_lms_enable <= access_wdata[1];
            ctrl_start_page <= access_wdata[2];
            ctrl_mute       <= access_wdata[7:4];
          end
          8'h02: begin
            start_frame <= access_wdata[15:0];
          end
          8'h03: begin
            round_trip <= access_wdata[15:0];
          end
          8'h04: begin
            page_switch_write <= 1'b1;
            page_switch_frame <= access_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATUS
  // A flag raised in the cycle of a clearing write stays set.
  assign status_clear = (top_write && access_addr[7:0] == 8'h05) ? access_wdata[14:8] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~status_clear) | {prefetch_late, refused, frame_mismatch, lane_unaligned};
    end
  end

  always_comb begin
    case (access_addr[7:0])
      8'h00:   top_read = ID_VALUE;
      8'h01:   top_read = {24'd0, ctrl_mute, 1'b0, ctrl_start_page, ctrl_lms_enable, ctrl_enable};
      8'h02:   top_read = {16'd0, start_frame};
      8'h03:   top_read = {16'd0, round_trip};
      8'h04:   top_read = {15'd0, switch_busy, switch_frame};
      8'h05:   top_read = {17'd0, sticky, 3'd0, running, holdoff, switch_busy, fb_page, tx_page};
      8'h06:   top_read = {16'd0, tx_frame};
      8'h07:   top_read = {16'd0, fb_frame};
      default: top_read = '0;
    endcase
  end

  // TARGET RESPONSE
  always_comb begin
    case (target)
      TARGET_WEIGHT: begin
        target_ack   = ws_ack;
        target_rdata = ws_rdata;
      end
      TARGET_SCHEDULE: begin
        target_ack   = sched_ack;
        target_rdata = sched_rdata;
      end
      TARGET_BEAM: begin
        target_ack   = rb_ack[beam];
        target_rdata = rb_rdata[32*beam +: 32];
      end
      default: begin
        target_ack   = 1'b1;
        target_rdata = '0;
      end
    endcase
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      beam         <= '0;
      ack          <= 1'b0;
      rdata        <= '0;
      sched_req    <= 1'b0;
      ws_req       <= 1'b0;
      rb_req       <= '0;
    end else begin
      ack       <= 1'b0;
      sched_req <= 1'b0;
      ws_req    <= 1'b0;
      rb_req    <= '0;

      case (state)
        IDLE: begin
          if (req) begin
            access_we    <= we;
            access_addr  <= addr;
            access_wdata <= wdata;
            beam         <= addr[13:12];
            state        <= DECODE;
          end
        end

        DECODE: begin
          case (target)
            TARGET_TOP: begin
              ack   <= 1'b1;
              rdata <= access_we ? 32'd0 : top_read;
              state <= IDLE;
            end
            TARGET_WEIGHT: begin
              ws_req <= 1'b1;
              state  <= WAIT_TARGET;
            end
            TARGET_SCHEDULE: begin
              sched_req <= 1'b1;
              state     <= WAIT_TARGET;
            end
            TARGET_BEAM: begin
              rb_req[beam] <= 1'b1;
              state        <= WAIT_TARGET;
            end
            default: begin
              ack   <= 1'b1;
              rdata <= '0;
              state <= IDLE;
            end
          endcase
        end

        default: begin
          if (target_ack) begin
            ack   <= 1'b1;
            rdata <= target_rdata;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // TARGET PORTS
  assign sched_we    = access_we;
  assign sched_addr  = access_addr[7:0];
  assign sched_wdata = access_wdata;
  assign ws_we       = access_we;
  assign ws_addr     = access_addr[8:0];
  assign ws_wdata    = access_wdata;
  assign rb_we       = access_we;
  assign rb_addr     = access_addr[11:0];
  assign rb_wdata    = access_wdata;

endmodule
