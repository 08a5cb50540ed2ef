// Two ping-pong pilot windows: one fills with released feedback samples while the correlator reads the other.
module xpic_pilot_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_off,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_header,
  input  logic        abort,

  input  logic        fb_valid,
  input  logic [15:0] fb_frame,
  input  logic [4:0]  fb_dwell,
  input  logic        fb_use,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  output logic        start,
  output logic [15:0] corr_frame,
  output logic        corr_fb_ok,
  output logic [4:0]  corr_fb_dwell,
  input  logic        release_window,

  output logic        partial_drop,
  output logic        complete_drop
);

  // LAST DWELL REPORT
  // A report can reach the partition before the window's header is released,
  // so the latest one is kept and matched when the header arrives.
  logic        last_seen;
  logic [15:0] last_frame;
  logic [4:0]  last_dwell;
  logic        last_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen  <= 1'b0;
      last_frame <= '0;
      last_dwell <= '0;
      last_use   <= 1'b0;
    end else if (fb_valid) begin
      last_seen  <= 1'b1;
      last_frame <= fb_frame;
      last_dwell <= fb_dwell;
      last_use   <= fb_use;
    end
  end

  // FILL SIDE
  logic        filling;
  logic [7:0]  fill_count;
  logic [15:0] fill_frame;
  logic        fill_fb_ok;
  logic [4:0]  fill_fb_dwell;
  logic        corr_sel;
  logic        corr_full;

  logic        header_now;
  logic        write_now;
  logic        complete_now;
  logic        window_free;
  logic        header_fb_match;
  logic        fill_fb_match;
  logic        corr_fb_match;

  assign header_now    = in_valid && in_header && !abort;
  assign write_now     = in_valid && !in_header && !abort && filling;
  assign complete_now  = write_now && fill_count == 8'd255;
  assign window_free   = !corr_full || release_window;

  assign header_fb_match = fb_valid ? fb_frame == in_data[15:0] : last_seen && last_frame == in_data[15:0];
  assign fill_fb_match   = fb_valid && filling && fb_frame == fill_frame;
  assign corr_fb_match   = fb_valid && corr_full && fb_frame == corr_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling       <= 1'b0;
      fill_count    <= '0;
      fill_frame    <= '0;
      fill_fb_ok    <= 1'b0;
      fill_fb_dwell <= '0;
      partial_drop  <= 1'b0;
    end else begin
      partial_drop <= filling && (abort || (in_valid && in_header));
      if (header_now) begin
        filling       <= 1'b1;
        fill_count    <= '0;
        fill_frame    <= in_data[15:0];
        fill_fb_ok    <= header_fb_match && (fb_valid ? fb_use : last_use);
        fill_fb_dwell <= fb_valid ? fb_dwell : last_dwell;
      end else begin
        if (abort || complete_now) begin
          filling <= 1'b0;
        end
        if (write_now) begin
          fill_count <= fill_count + 8'd1;
        end
        if (fill_fb_match) begin
          fill_fb_ok    <= fb_use;
          fill_fb_dwell <= fb_dwell;
        end
      end
    end
  end

  // HANDOVER TO THE CORRELATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_sel      <= 1'b0;
      corr_full     <= 1'b0;
      corr_frame    <= '0;
      corr_fb_ok    <= 1'b0;
      corr_fb_dwell <= '0;
      start         <= 1'b0;
      complete_drop <= 1'b0;
    end else begin
      start         <= complete_now && window_free;
      complete_drop <= complete_now && !window_free;
      if (complete_now && window_free) begin
        corr_sel      <= !corr_sel;
        corr_full     <= 1'b1;
        corr_frame    <= fill_frame;
        corr_fb_ok    <= fill_fb_match ? fb_use : fill_fb_ok;
        corr_fb_dwell <= fill_fb_match ? fb_dwell : fill_fb_dwell;
      end else begin
        if (release_window) begin
          corr_full <= 1'b0;
        end
        if (corr_fb_match) begin
          corr_fb_ok    <= fb_use;
          corr_fb_dwell <= fb_dwell;
        end
      end
    end
  end

  // SRAM COMMANDS
  // The fill side owns window !corr_sel, the correlator owns window corr_sel.
  logic [1:0]       mem_enable;
  logic [1:0]       mem_write;
  logic [1:0][7:0]  mem_addr;
  logic [31:0]      mem_wdata;
  logic [1:0][31:0] mem_rdata;
  logic [1:0][31:0] read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write  <= '0;
      mem_addr   <= '0;
      mem_wdata  <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (corr_sel == 1'(w)) begin
          mem_enable[w] <= rd_en;
          mem_write[w]  <= 1'b0;
          mem_addr[w]   <= rd_addr;
        end else begin
          mem_enable[w] <= write_now;
          mem_write[w]  <= 1'b1;
          mem_addr[w]   <= fill_count;
        end
      end
      if (write_now) begin
        mem_wdata <= in_data;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    xpic_sram_256x32 u_sram (
      .clk    (clk),
      .mem_off(mem_off),
      .enable (mem_enable[w]),
      .write  (mem_write[w]),
      .addr   (mem_addr[w]),
      .wdata  (mem_wdata),
      .wmask  ({32{1'b1}}),
      .rdata  (mem_rdata[w])
    );
  end

  // READ DATA
  // Registered straight from the macro pins: the read takes most of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= mem_rdata;
    end
  end

  assign rd_data = read_q[corr_sel];

endmodule
