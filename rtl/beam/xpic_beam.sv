// Beam partition: lane receiver, matrix precompensator and its tap adaptation.
module xpic_beam #(
  parameter int TAPS = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_mem_off,

  input  logic        beam_in_valid,
  input  logic [47:0] beam_in_data,
  input  logic        beam_in_bank,
  output logic        beam_out_valid,
  output logic [47:0] beam_out_data,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  input  logic [15:0] dw_tx_frame,
  input  logic        dw_pf_req,
  input  logic [4:0]  dw_pf_dwell,
  input  logic        dw_pf_bank,
  input  logic [15:0] dw_pf_frame,
  output logic        dw_pf_busy,

  input  logic        dw_fb_valid,
  input  logic [15:0] dw_fb_frame,
  input  logic [4:0]  dw_fb_dwell,
  input  logic        dw_fb_use,

  output logic [4:0]  dsk_level,
  output logic        dsk_head_header,
  output logic [15:0] dsk_head_frame,
  output logic        dsk_popped_header,
  output logic        dsk_restart,

  input  logic        dsk_pop,
  input  logic        dsk_align,
  input  logic        dsk_drop,
  input  logic        dsk_abort,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [15:0] fb_data,
  input  logic        fb_valid,
  input  logic        fb_frame
);

  logic clk;
  logic rst_n;

  assign clk   = core_clk;
  assign rst_n = core_rst_n;

  // Chains are stitched after the floorplan.
  assign scan_out = '0;

  // core_mem_off reaches the SRAM enables without a pin register, like the
  // reset it leads by one edge, so the SRAM inputs never move inside the reset.

  // INPUT REGISTERS
  logic        in_valid;
  logic [47:0] in_data;
  logic        in_bank;
  logic        bus_req;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [15:0] tx_frame;
  logic        pf_req;
  logic [4:0]  pf_dwell;
  logic        pf_bank;
  logic [15:0] pf_frame;
  logic        fb_report;
  logic [15:0] fb_report_frame;
  logic [4:0]  fb_report_dwell;
  logic        fb_report_use;
  logic        pop;
  logic        align;
  logic        drop;
  logic        abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid        <= 1'b0;
      in_data         <= '0;
      in_bank         <= 1'b0;
      bus_req         <= 1'b0;
      bus_we          <= 1'b0;
      bus_addr        <= '0;
      bus_wdata       <= '0;
      tx_frame        <= '0;
      pf_req          <= 1'b0;
      pf_dwell        <= '0;
      pf_bank         <= 1'b0;
      pf_frame        <= '0;
      fb_report       <= 1'b0;
      fb_report_frame <= '0;
      fb_report_dwell <= '0;
      fb_report_use   <= 1'b0;
      pop             <= 1'b0;
      align           <= 1'b0;
      drop            <= 1'b0;
      abort           <= 1'b0;
    end else begin
      in_valid        <= beam_in_valid;
      in_data         <= beam_in_data;
      in_bank         <= beam_in_bank;
      bus_req         <= rb_req;
      tx_frame        <= dw_tx_frame;
      pf_req          <= dw_pf_req;
      pf_dwell        <= dw_pf_dwell;
      pf_bank         <= dw_pf_bank;
      pf_frame        <= dw_pf_frame;
      fb_report       <= dw_fb_valid;
      fb_report_frame <= dw_fb_frame;
      fb_report_dwell <= dw_fb_dwell;
      fb_report_use   <= dw_fb_use;
      pop             <= dsk_pop;
      align           <= dsk_align;
      drop            <= dsk_drop;
      abort           <= dsk_abort;

      // held for an access that waits on the tap store
      if (rb_req) begin
        bus_we    <= rb_we;
        bus_addr  <= rb_addr;
        bus_wdata <= rb_wdata;
      end
    end
  end

  // LANE RECEIVER
  logic [4:0]  lane_level;
  logic        lane_head_header;
  logic [15:0] lane_head_frame;
  logic        lane_restart;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_header;

  xpic_lane u_lane (
    .fb_clk     (fb_clk),
    .fb_rst_n   (fb_rst_n),
    .fb_data    (fb_data),
    .fb_valid   (fb_valid),
    .fb_frame   (fb_frame),
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .test_mode  (test_mode),
    .level      (lane_level),
    .head_header(lane_head_header),
    .head_frame (lane_head_frame),
    .restart    (lane_restart),
    .pop        (pop),
    .align      (align),
    .drop       (drop),
    .out_valid  (sample_valid),
    .out_data   (sample_data),
    .out_header (sample_header)
  );

  // PILOT WINDOWS
  logic        corr_rd_en;
  logic [7:0]  corr_rd_addr;
  logic [31:0] corr_rd_data;
  logic        corr_start;
  logic [15:0] corr_frame;
  logic        corr_fb_ok;
  logic [4:0]  corr_fb_dwell;
  logic        release_window;
  logic        partial_drop;
  logic        complete_drop;

  xpic_pilot_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .mem_off       (core_mem_off),
    .in_valid      (sample_valid),
    .in_data       (sample_data),
    .in_header     (sample_header),
    .abort         (abort),
    .fb_valid      (fb_report),
    .fb_frame      (fb_report_frame),
    .fb_dwell      (fb_report_dwell),
    .fb_use        (fb_report_use),
    .rd_en         (corr_rd_en),
    .rd_addr       (corr_rd_addr),
    .rd_data       (corr_rd_data),
    .start         (corr_start),
    .corr_frame    (corr_frame),
    .corr_fb_ok    (corr_fb_ok),
    .corr_fb_dwell (corr_fb_dwell),
    .release_window(release_window),
    .partial_drop  (partial_drop),
    .complete_drop (complete_drop)
  );

  // CORRELATOR
  logic                 corr_done;
  logic [160*TAPS-1:0]  corr;

  xpic_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .start  (corr_start),
    .frame  (corr_frame),
    .rd_en  (corr_rd_en),
    .rd_addr(corr_rd_addr),
    .rd_data(corr_rd_data),
    .done   (corr_done),
    .corr   (corr)
  );

  // LMS
  logic        lms_enable;
  logic [3:0]  step_shift;
  logic [19:0] target;
  logic        store_req;
  logic        store_grant;
  logic        store_enable;
  logic        store_write;
  logic [4:0]  store_dwell;
  logic [2:0]  store_word;
  logic [63:0] store_wdata;
  logic [63:0] store_wmask;
  logic        store_rvalid;
  logic [2:0]  store_rword;
  logic [63:0] store_rdata;
  logic        line_updated;
  logic        lms_skipped;

  xpic_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .corr_done     (corr_done),
    .corr          (corr),
    .frame         (corr_frame),
    .fb_ok         (corr_fb_ok),
    .fb_dwell      (corr_fb_dwell),
    .enable        (lms_enable),
    .step_shift    (step_shift),
    .target        (target),
    .tx_frame      (tx_frame),
    .store_req     (store_req),
    .store_grant   (store_grant),
    .store_enable  (store_enable),
    .store_write   (store_write),
    .store_dwell   (store_dwell),
    .store_word    (store_word),
    .store_wdata   (store_wdata),
    .store_wmask   (store_wmask),
    .store_rvalid  (store_rvalid),
    .store_rword   (store_rword),
    .read_data     (store_rdata),
    .release_window(release_window),
    .updated       (line_updated),
    .skipped       (lms_skipped)
  );

  // TAP STORE
  logic        pf_busy;
  logic        pf_bank_active;
  logic        ld_valid;
  logic        ld_bank;
  logic [2:0]  ld_word;
  logic [63:0] ld_data;
  logic        host_req;
  logic        host_write;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;

  xpic_tap_store u_tap_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .mem_off       (core_mem_off),
    .pf_req        (pf_req),
    .pf_dwell      (pf_dwell),
    .pf_bank       (pf_bank),
    .pf_frame      (pf_frame),
    .pf_busy       (pf_busy),
    .pf_bank_active(pf_bank_active),
    .ld_valid      (ld_valid),
    .ld_bank       (ld_bank),
    .ld_word       (ld_word),
    .ld_data       (ld_data),
    .lms_req       (store_req),
    .lms_grant     (store_grant),
    .lms_enable    (store_enable),
    .lms_write     (store_write),
    .lms_dwell     (store_dwell),
    .lms_word      (store_word),
    .lms_wdata     (store_wdata),
    .lms_wmask     (store_wmask),
    .lms_rvalid    (store_rvalid),
    .lms_rword     (store_rword),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .read_data     (store_rdata)
  );

  // REGISTERS
  logic prefetch_late;

  // a sample already selects the bank that is still loading
  assign prefetch_late = in_valid && pf_busy && in_bank == pf_bank_active;

  xpic_beam_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (bus_req),
    .we            (bus_we),
    .addr          (bus_addr),
    .wdata         (bus_wdata),
    .ack           (rb_ack),
    .rdata         (rb_rdata),
    .lms_enable    (lms_enable),
    .step_shift    (step_shift),
    .target        (target),
    .lane_restart  (lane_restart),
    .window_dropped(partial_drop | complete_drop),
    .prefetch_late (prefetch_late),
    .line_updated  (line_updated),
    .lms_skipped   (lms_skipped),
    .window_skipped(complete_drop),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  // MATRIX PRECOMPENSATOR
  logic        fir_x_valid;
  logic [23:0] fir_x;
  logic        fir_y_valid;
  logic [23:0] fir_y;

  xpic_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_bank    (in_bank),
    .ld_valid   (ld_valid),
    .ld_bank    (ld_bank),
    .ld_word    (ld_word),
    .ld_data    (ld_data),
    .out_x_valid(fir_x_valid),
    .out_x      (fir_x),
    .out_y_valid(fir_y_valid),
    .out_y      (fir_y)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_out_valid    <= 1'b0;
      beam_out_data     <= '0;
      dw_pf_busy        <= 1'b0;
      dsk_level         <= '0;
      dsk_head_header   <= 1'b0;
      dsk_head_frame    <= '0;
      dsk_popped_header <= 1'b0;
      dsk_restart       <= 1'b0;
    end else begin
      beam_out_valid    <= fir_x_valid;
      dw_pf_busy        <= pf_req | pf_busy;
      dsk_level         <= lane_level;
      dsk_head_header   <= lane_head_header;
      dsk_head_frame    <= lane_head_frame;
      dsk_popped_header <= sample_valid && sample_header;
      dsk_restart       <= lane_restart;
      if (fir_x_valid) begin
        beam_out_data[23:0] <= fir_x;
      end
      if (fir_y_valid) begin
        beam_out_data[47:24] <= fir_y;
      end
    end
  end

endmodule
