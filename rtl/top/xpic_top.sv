// Mimas-XPIC top level: shared control, transmit data path, co-beam canceller and the four beam partitions.
module xpic_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [191:0] tx_data,
  output logic         dac_valid,
  output logic [191:0] dac_data,

  input  logic         fb_clk0,
  input  logic         fb_clk1,
  input  logic         fb_clk2,
  input  logic         fb_clk3,
  input  logic         fb_rst_n0,
  input  logic         fb_rst_n1,
  input  logic         fb_rst_n2,
  input  logic         fb_rst_n3,
  input  logic [15:0]  fb_data0,
  input  logic [15:0]  fb_data1,
  input  logic [15:0]  fb_data2,
  input  logic [15:0]  fb_data3,
  input  logic         fb_valid0,
  input  logic         fb_valid1,
  input  logic         fb_valid2,
  input  logic         fb_valid3,
  input  logic         fb_frame0,
  input  logic         fb_frame1,
  input  logic         fb_frame2,
  input  logic         fb_frame3,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [28:0]  scan_in,
  output logic [28:0]  scan_out
);

  // RESETS
  logic core_mem_off;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  xpic_core_reset u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .mem_off   (core_mem_off),
    .rst_out_n (core_rst_sync_n)
  );

  xpic_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // REGISTER PORT AND TOP REGISTERS
  logic         core_req;
  logic         core_we;
  logic [15:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  logic         ctrl_enable;
  logic         ctrl_lms_enable;
  logic         ctrl_start_page;
  logic [3:0]   ctrl_mute;
  logic [15:0]  start_frame;
  logic [15:0]  round_trip;
  logic         page_switch_write;
  logic [15:0]  page_switch_frame;

  logic         sched_req;
  logic         sched_we;
  logic [7:0]   sched_addr;
  logic [31:0]  sched_wdata;
  logic         sched_ack;
  logic [31:0]  sched_rdata;

  logic         ws_req;
  logic         ws_we;
  logic [8:0]   ws_addr;
  logic [31:0]  ws_wdata;
  logic         ws_ack;
  logic [31:0]  ws_rdata;

  logic [3:0]   rb_req;
  logic         rb_we;
  logic [11:0]  rb_addr;
  logic [31:0]  rb_wdata;
  logic [3:0]   rb_ack;
  logic [127:0] rb_rdata;             // partition b at 32b

  logic         tx_page;
  logic         fb_page;
  logic         switch_busy;
  logic [15:0]  switch_frame;
  logic         holdoff;
  logic         running;
  logic [15:0]  tx_frame;
  logic [15:0]  fb_frame;
  logic [3:0]   lane_unaligned;
  logic         frame_mismatch;
  logic         refused;
  logic         prefetch_late;

  xpic_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n_sync  (cfg_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_sync_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  xpic_top_regs u_top_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .req               (core_req),
    .we                (core_we),
    .addr              (core_addr),
    .wdata             (core_wdata),
    .ack               (core_ack),
    .rdata             (core_rdata),
    .ctrl_enable       (ctrl_enable),
    .ctrl_lms_enable   (ctrl_lms_enable),
    .ctrl_start_page   (ctrl_start_page),
    .ctrl_mute         (ctrl_mute),
    .start_frame       (start_frame),
    .round_trip        (round_trip),
    .page_switch_write (page_switch_write),
    .page_switch_frame (page_switch_frame),
    .tx_page           (tx_page),
    .fb_page           (fb_page),
    .switch_busy       (switch_busy),
    .switch_frame      (switch_frame),
    .holdoff           (holdoff),
    .running           (running),
    .tx_frame          (tx_frame),
    .fb_frame          (fb_frame),
    .lane_unaligned    (lane_unaligned),
    .frame_mismatch    (frame_mismatch),
    .refused           (refused),
    .prefetch_late     (prefetch_late),
    .sched_req         (sched_req),
    .sched_we          (sched_we),
    .sched_addr        (sched_addr),
    .sched_wdata       (sched_wdata),
    .sched_ack         (sched_ack),
    .sched_rdata       (sched_rdata),
    .ws_req            (ws_req),
    .ws_we             (ws_we),
    .ws_addr           (ws_addr),
    .ws_wdata          (ws_wdata),
    .ws_ack            (ws_ack),
    .ws_rdata          (ws_rdata),
    .rb_req            (rb_req),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata)
  );

  // DWELL SCHEDULER
  logic         tx_accept;
  logic         bank_tag;
  logic [4:0]   pf_busy;              // partitions 3:0, weight store 4
  logic         fb_header_valid;
  logic [15:0]  fb_header_frame;

  logic         pf_req;
  logic [4:0]   pf_dwell;
  logic         pf_bank;
  logic [15:0]  pf_frame;
  logic         dw_fb_valid;
  logic [4:0]   dw_fb_dwell;
  logic         dw_fb_use;
  logic [15:0]  dw_fb_frame;

  xpic_dwell_sched u_dwell_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .mem_off           (core_mem_off),
    .tx_accept         (tx_accept),
    .ctrl_enable       (ctrl_enable),
    .ctrl_lms_enable   (ctrl_lms_enable),
    .ctrl_start_page   (ctrl_start_page),
    .start_frame       (start_frame),
    .round_trip        (round_trip),
    .page_switch_write (page_switch_write),
    .page_switch_frame (page_switch_frame),
    .pf_busy           (pf_busy),
    .fb_header_valid   (fb_header_valid),
    .fb_header_frame   (fb_header_frame),
    .sched_req         (sched_req),
    .sched_we          (sched_we),
    .sched_addr        (sched_addr),
    .sched_wdata       (sched_wdata),
    .sched_ack         (sched_ack),
    .sched_rdata       (sched_rdata),
    .sched_refused     (),
    .running           (running),
    .bank_tag          (bank_tag),
    .tx_frame          (tx_frame),
    .fb_frame          (fb_frame),
    .pf_req            (pf_req),
    .pf_dwell          (pf_dwell),
    .pf_bank           (pf_bank),
    .pf_frame          (pf_frame),
    .fb_valid          (dw_fb_valid),
    .fb_dwell          (dw_fb_dwell),
    .fb_use            (dw_fb_use),
    .fb_frame_out      (dw_fb_frame),
    .tx_page           (tx_page),
    .fb_page           (fb_page),
    .switch_busy       (switch_busy),
    .switch_frame      (switch_frame),
    .holdoff           (holdoff),
    .prefetch_late     (prefetch_late),
    .refused           (refused)
  );

  // DESKEW CONTROLLER
  logic [19:0]  dsk_level;            // lane b at 5b
  logic [3:0]   dsk_head_header;
  logic [63:0]  dsk_head_frame;       // lane b at 16b
  logic [3:0]   dsk_popped_header;
  logic [3:0]   dsk_restart;
  logic         dsk_pop;
  logic [3:0]   dsk_align;
  logic [3:0]   dsk_drop;
  logic         dsk_abort;

  xpic_deskew_ctrl u_deskew_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .level           (dsk_level),
    .head_header     (dsk_head_header),
    .head_frame      (dsk_head_frame),
    .popped_header   (dsk_popped_header),
    .restart         (dsk_restart),
    .pop             (dsk_pop),
    .align           (dsk_align),
    .drop            (dsk_drop),
    .abort           (dsk_abort),
    .fb_header_valid (fb_header_valid),
    .fb_header_frame (fb_header_frame),
    .lane_unaligned  (lane_unaligned),
    .frame_mismatch  (frame_mismatch)
  );

  // TRANSMIT INPUT
  logic         beam_in_valid;
  logic [191:0] beam_in_data;         // beam b at 48b
  logic         beam_in_bank;

  xpic_tx_input u_tx_input (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .running    (running),
    .bank_tag   (bank_tag),
    .tx_accept  (tx_accept),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .beam_valid (beam_in_valid),
    .beam_data  (beam_in_data),
    .beam_bank  (beam_in_bank)
  );

  // BEAM PARTITIONS
  // The co-beam stage times the samples from its own copy of the transfer
  // sequence, so beam_out_valid is not used here.
  logic [3:0]   beam_out_valid;
  logic [191:0] beam_out_data;        // beam b at 48b

  xpic_beam u_beam0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_mem_off      (core_mem_off),
    .beam_in_valid     (beam_in_valid),
    .beam_in_data      (beam_in_data[47:0]),
    .beam_in_bank      (beam_in_bank),
    .beam_out_valid    (beam_out_valid[0]),
    .beam_out_data     (beam_out_data[47:0]),
    .rb_req            (rb_req[0]),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack[0]),
    .rb_rdata          (rb_rdata[31:0]),
    .dw_tx_frame       (tx_frame),
    .dw_pf_req         (pf_req),
    .dw_pf_dwell       (pf_dwell),
    .dw_pf_bank        (pf_bank),
    .dw_pf_frame       (pf_frame),
    .dw_pf_busy        (pf_busy[0]),
    .dw_fb_valid       (dw_fb_valid),
    .dw_fb_frame       (dw_fb_frame),
    .dw_fb_dwell       (dw_fb_dwell),
    .dw_fb_use         (dw_fb_use),
    .dsk_level         (dsk_level[4:0]),
    .dsk_head_header   (dsk_head_header[0]),
    .dsk_head_frame    (dsk_head_frame[15:0]),
    .dsk_popped_header (dsk_popped_header[0]),
    .dsk_restart       (dsk_restart[0]),
    .dsk_pop           (dsk_pop),
    .dsk_align         (dsk_align[0]),
    .dsk_drop          (dsk_drop[0]),
    .dsk_abort         (dsk_abort),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:0]),
    .scan_out          (scan_out[5:0]),
    .fb_clk            (fb_clk0),
    .fb_rst_n          (fb_rst_n0),
    .fb_data           (fb_data0),
    .fb_valid          (fb_valid0),
    .fb_frame          (fb_frame0)
  );

  xpic_beam u_beam1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_mem_off      (core_mem_off),
    .beam_in_valid     (beam_in_valid),
    .beam_in_data      (beam_in_data[95:48]),
    .beam_in_bank      (beam_in_bank),
    .beam_out_valid    (beam_out_valid[1]),
    .beam_out_data     (beam_out_data[95:48]),
    .rb_req            (rb_req[1]),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack[1]),
    .rb_rdata          (rb_rdata[63:32]),
    .dw_tx_frame       (tx_frame),
    .dw_pf_req         (pf_req),
    .dw_pf_dwell       (pf_dwell),
    .dw_pf_bank        (pf_bank),
    .dw_pf_frame       (pf_frame),
    .dw_pf_busy        (pf_busy[1]),
    .dw_fb_valid       (dw_fb_valid),
    .dw_fb_frame       (dw_fb_frame),
    .dw_fb_dwell       (dw_fb_dwell),
    .dw_fb_use         (dw_fb_use),
    .dsk_level         (dsk_level[9:5]),
    .dsk_head_header   (dsk_head_header[1]),
    .dsk_head_frame    (dsk_head_frame[31:16]),
    .dsk_popped_header (dsk_popped_header[1]),
    .dsk_restart       (dsk_restart[1]),
    .dsk_pop           (dsk_pop),
    .dsk_align         (dsk_align[1]),
    .dsk_drop          (dsk_drop[1]),
    .dsk_abort         (dsk_abort),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:6]),
    .scan_out          (scan_out[11:6]),
    .fb_clk            (fb_clk1),
    .fb_rst_n          (fb_rst_n1),
    .fb_data           (fb_data1),
    .fb_valid          (fb_valid1),
    .fb_frame          (fb_frame1)
  );

  xpic_beam u_beam2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_mem_off      (core_mem_off),
    .beam_in_valid     (beam_in_valid),
    .beam_in_data      (beam_in_data[143:96]),
    .beam_in_bank      (beam_in_bank),
    .beam_out_valid    (beam_out_valid[2]),
    .beam_out_data     (beam_out_data[143:96]),
    .rb_req            (rb_req[2]),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack[2]),
    .rb_rdata          (rb_rdata[95:64]),
    .dw_tx_frame       (tx_frame),
    .dw_pf_req         (pf_req),
    .dw_pf_dwell       (pf_dwell),
    .dw_pf_bank        (pf_bank),
    .dw_pf_frame       (pf_frame),
    .dw_pf_busy        (pf_busy[2]),
    .dw_fb_valid       (dw_fb_valid),
    .dw_fb_frame       (dw_fb_frame),
    .dw_fb_dwell       (dw_fb_dwell),
    .dw_fb_use         (dw_fb_use),
    .dsk_level         (dsk_level[14:10]),
    .dsk_head_header   (dsk_head_header[2]),
    .dsk_head_frame    (dsk_head_frame[47:32]),
    .dsk_popped_header (dsk_popped_header[2]),
    .dsk_restart       (dsk_restart[2]),
    .dsk_pop           (dsk_pop),
    .dsk_align         (dsk_align[2]),
    .dsk_drop          (dsk_drop[2]),
    .dsk_abort         (dsk_abort),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[17:12]),
    .scan_out          (scan_out[17:12]),
    .fb_clk            (fb_clk2),
    .fb_rst_n          (fb_rst_n2),
    .fb_data           (fb_data2),
    .fb_valid          (fb_valid2),
    .fb_frame          (fb_frame2)
  );

  xpic_beam u_beam3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_mem_off      (core_mem_off),
    .beam_in_valid     (beam_in_valid),
    .beam_in_data      (beam_in_data[191:144]),
    .beam_in_bank      (beam_in_bank),
    .beam_out_valid    (beam_out_valid[3]),
    .beam_out_data     (beam_out_data[191:144]),
    .rb_req            (rb_req[3]),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack[3]),
    .rb_rdata          (rb_rdata[127:96]),
    .dw_tx_frame       (tx_frame),
    .dw_pf_req         (pf_req),
    .dw_pf_dwell       (pf_dwell),
    .dw_pf_bank        (pf_bank),
    .dw_pf_frame       (pf_frame),
    .dw_pf_busy        (pf_busy[3]),
    .dw_fb_valid       (dw_fb_valid),
    .dw_fb_frame       (dw_fb_frame),
    .dw_fb_dwell       (dw_fb_dwell),
    .dw_fb_use         (dw_fb_use),
    .dsk_level         (dsk_level[19:15]),
    .dsk_head_header   (dsk_head_header[3]),
    .dsk_head_frame    (dsk_head_frame[63:48]),
    .dsk_popped_header (dsk_popped_header[3]),
    .dsk_restart       (dsk_restart[3]),
    .dsk_pop           (dsk_pop),
    .dsk_align         (dsk_align[3]),
    .dsk_drop          (dsk_drop[3]),
    .dsk_abort         (dsk_abort),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:18]),
    .scan_out          (scan_out[23:18]),
    .fb_clk            (fb_clk3),
    .fb_rst_n          (fb_rst_n3),
    .fb_data           (fb_data3),
    .fb_valid          (fb_valid3),
    .fb_frame          (fb_frame3)
  );

  // WEIGHT STORE
  logic         wl_valid;
  logic         wl_bank;
  logic [2:0]   wl_word;
  logic [63:0]  wl_data;

  xpic_weight_store u_weight_store (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .mem_off  (core_mem_off),
    .pf_req   (pf_req),
    .pf_dwell (pf_dwell),
    .pf_bank  (pf_bank),
    .pf_busy  (pf_busy[4]),
    .ws_req   (ws_req),
    .ws_we    (ws_we),
    .ws_addr  (ws_addr),
    .ws_wdata (ws_wdata),
    .ws_ack   (ws_ack),
    .ws_rdata (ws_rdata),
    .wl_valid (wl_valid),
    .wl_bank  (wl_bank),
    .wl_word  (wl_word),
    .wl_data  (wl_data)
  );

  // CO-BEAM CANCELLER
  logic         sum_x_valid;
  logic         sum_y_valid;
  logic [207:0] sum_data;

  xpic_cobeam u_cobeam (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (beam_in_valid),
    .in_bank     (beam_in_bank),
    .mute        (ctrl_mute),
    .beam_data   (beam_out_data),
    .wl_valid    (wl_valid),
    .wl_bank     (wl_bank),
    .wl_word     (wl_word),
    .wl_data     (wl_data),
    .sum_x_valid (sum_x_valid),
    .sum_y_valid (sum_y_valid),
    .sum_data    (sum_data)
  );

  // DAC OUTPUT
  xpic_dac_out u_dac_out (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .sum_x_valid (sum_x_valid),
    .sum_y_valid (sum_y_valid),
    .sum_data    (sum_data),
    .dac_valid   (dac_valid),
    .dac_data    (dac_data)
  );

  // TOP SCAN CHAINS
  // Chains 24 to 27 (core_clk) and 28 (cfg_clk) are stitched after the floorplan.
  assign scan_out[28:24] = '0;

endmodule
