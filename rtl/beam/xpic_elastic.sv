// Eight-entry elastic buffer that carries lane samples from fb_clk into core_clk.
module xpic_elastic (
  // write side
  input  logic        fb_clk,
  input  logic        lane_rst_n,
  input  logic        write_valid,
  input  logic        write_header,
  input  logic [31:0] write_data,
  output logic        write_hold,
  // read side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [4:0]  deskew_level,
  output logic        push_valid,
  output logic        push_header,
  output logic [31:0] push_data,
  output logic        restart
);

  // entry fields
  localparam int GAP = 33;
  localparam int HEADER = 32;

  logic [7:0][33:0] entries;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_following;
  logic             gap_pending;
  logic             write_alive;
  logic             core_alive_fb;
  logic [3:0]       read_gray_fb;
  logic             full;

  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_following;
  logic             read_alive;
  logic             lane_alive_core;
  logic [3:0]       write_gray_sync;
  logic [3:0]       write_gray_core;
  logic             read_hold;
  logic             room;
  logic             read_accept;
  logic             entry_valid;
  logic [33:0]      entry;
  logic             discard;
  logic             enter_discard;

  // WRITE SIDE STATE CROSSINGS
  xpic_sync #(
    .WIDTH (4),
    .STAGES(2)
  ) u_read_pointer_sync (
    .clk  (fb_clk),
    .rst_n(lane_rst_n),
    .d    (read_gray),
    .q    (read_gray_fb)
  );

  xpic_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_core_state_sync (
    .clk  (fb_clk),
    .rst_n(lane_rst_n),
    .d    (read_alive),
    .q    (core_alive_fb)
  );

  // WRITE POINTER
  // While the core side is in reset the write side is held empty, so that
  // the read side never finds entries written before the reset.
  assign write_hold = ~core_alive_fb;
  assign full = (write_gray == {~read_gray_fb[3:2], read_gray_fb[1:0]});
  assign write_following = write_binary + 4'd1;

  always_ff @(posedge fb_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  always_ff @(posedge fb_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      gap_pending <= 1'b0;
    end else if (write_hold) begin
      write_binary <= '0;
      write_gray <= '0;
      gap_pending <= 1'b0;
    end else if (write_valid && full) begin
      gap_pending <= 1'b1;
    end else if (write_valid) begin
      write_binary <= write_following;
      write_gray <= write_following ^ (write_following >> 1);
      gap_pending <= 1'b0;
    end
  end

  // ENTRIES
  // The entries have no reset. The read side can still take entries in the
  // cycles before it sees a lane reset, and a reset would clear them under it.
  always_ff @(posedge fb_clk) begin
    if (write_valid && !full && !write_hold) begin
      entries[write_binary[2:0]] <= {gap_pending, write_header, write_data};
    end
  end

  // READ SIDE STATE CROSSINGS
  xpic_sync #(
    .WIDTH (4),
    .STAGES(2)
  ) u_write_pointer_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  xpic_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_lane_state_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_alive),
    .q    (lane_alive_core)
  );

  // The write pointer is used one cycle later than the lane state. A lane
  // reset clears the pointer and the state together, and the extra register
  // makes the hold arrive no later than a pointer sampled in mid-change.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_core <= '0;
      read_alive <= 1'b0;
    end else begin
      write_gray_core <= write_gray_sync;
      read_alive <= 1'b1;
    end
  end

  // READ POINTER
  assign read_hold = ~lane_alive_core;
  assign room = ~deskew_level[4] & ~(&deskew_level[3:0] & entry_valid);
  assign read_accept = (read_gray != write_gray_core) & room & ~read_hold;
  assign read_following = read_binary + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      entry_valid <= 1'b0;
    end else if (read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_accept;
      if (read_accept) begin
        read_binary <= read_following;
        read_gray <= read_following ^ (read_following >> 1);
      end
    end
  end

  // Entries are stable here because the write pointer that covers them has
  // passed the synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry <= '0;
    end else if (read_accept) begin
      entry <= entries[read_binary[2:0]];
    end
  end

  // DISCARD STATE
  // A gap-flagged sample follows lost samples. It is dropped unless it is a
  // header, which ends the discard state at once.
  assign push_valid = entry_valid & ~read_hold & (entry[HEADER] | (~discard & ~entry[GAP]));
  assign push_header = entry[HEADER];
  assign push_data = entry[31:0];
  assign enter_discard = ~discard & (read_hold | (entry_valid & entry[GAP]));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard <= 1'b1;
    end else if (read_hold) begin
      discard <= 1'b1;
    end else if (entry_valid) begin
      discard <= (discard | entry[GAP]) & ~entry[HEADER];
    end
  end

  // RESTART PULSE
  // The first cycle after a core reset counts as entering the discard state.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= ~read_alive | enter_discard;
    end
  end

endmodule
