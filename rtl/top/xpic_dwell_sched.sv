// Dwell scheduler with the schedule SRAM, the transmit and feedback pointers and the page switch.
module xpic_dwell_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_off,

  input  logic        tx_accept,
  input  logic        ctrl_enable,
  input  logic        ctrl_lms_enable,
  input  logic        ctrl_start_page,
  input  logic [15:0] start_frame,
  input  logic [15:0] round_trip,
  input  logic        page_switch_write,
  input  logic [15:0] page_switch_frame,
  input  logic [4:0]  pf_busy,
  input  logic        fb_header_valid,
  input  logic [15:0] fb_header_frame,

  input  logic        sched_req,
  input  logic        sched_we,
  input  logic [7:0]  sched_addr,
  input  logic [31:0] sched_wdata,
  output logic        sched_ack,
  output logic [31:0] sched_rdata,
  output logic        sched_refused,

  output logic        running,
  output logic        bank_tag,
  output logic [15:0] tx_frame,
  output logic [15:0] fb_frame,

  output logic        pf_req,
  output logic [4:0]  pf_dwell,
  output logic        pf_bank,
  output logic [15:0] pf_frame,

  output logic        fb_valid,
  output logic [4:0]  fb_dwell,
  output logic        fb_use,
  output logic [15:0] fb_frame_out,

  output logic        tx_page,
  output logic        fb_page,
  output logic        switch_busy,
  output logic [15:0] switch_frame,
  output logic        holdoff,
  output logic        prefetch_late,
  output logic        refused
);

  // The partitions register pf_req and pf_busy at their pins, so pf_busy is
  // ignored for this many cycles after a request.
  localparam logic [3:0] PF_GUARD = 4'd15;

  typedef enum logic [3:0] {
    TX_IDLE,
    TX_LOAD_WAIT,
    TX_LOAD_READ,
    TX_LOAD_DATA,
    TX_LOAD_BUSY,
    TX_EVAL,
    TX_READ,
    TX_DATA,
    TX_RUN
  } tx_state_t;

  typedef enum logic [2:0] {
    FB_IDLE,
    FB_READ,
    FB_DATA,
    FB_AGE,
    FB_PICK,
    FB_COMPARE,
    FB_STEP
  } fb_state_t;

  // ENABLE EDGE
  logic enable_q;
  logic enable_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ctrl_enable;
    end
  end

  assign enable_rise = ctrl_enable & ~enable_q;

  // SCHEDULE SRAM
  logic        tx_read;
  logic [7:0]  tx_read_addr;
  logic        fb_read;
  logic [7:0]  fb_read_addr;
  logic        fb_grant;
  logic        host_pending;
  logic        host_we;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_grant;
  logic        host_refuse;
  logic [1:0]  page_in_use;

  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_rdata;
  logic [31:0] mem_rdata_q;
  logic [2:0]  tx_issue;            // transmit pointer read, by stage
  logic [2:0]  fb_issue;            // feedback pointer read, by stage
  logic [1:0]  host_issue;          // host read, by stage

  xpic_sram_256x32 u_sram (
    .clk     (clk),
    .mem_off (mem_off),
    .enable  (mem_enable),
    .write   (mem_write),
    .addr    (mem_addr),
    .wdata   (host_wdata),
    .wmask   ({32{1'b1}}),
    .rdata   (mem_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata_q <= '0;
    end else begin
      mem_rdata_q <= mem_rdata;
    end
  end

  assign sched_rdata = mem_rdata_q;

  // ARBITRATION
  assign fb_grant    = fb_read & ~tx_read;
  assign host_grant  = host_pending & ~tx_read & ~fb_read;
  assign host_refuse = host_we & page_in_use[host_addr[7]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_addr   <= '0;
      tx_issue   <= '0;
      fb_issue   <= '0;
      host_issue <= '0;
    end else begin
      mem_enable <= tx_read | fb_grant | (host_grant & ~host_refuse);
      mem_write  <= host_grant & host_we;
      if (tx_read) begin
        mem_addr <= tx_read_addr;
      end else if (fb_read) begin
        mem_addr <= fb_read_addr;
      end else begin
        mem_addr <= host_addr;
      end
      tx_issue   <= {tx_issue[1:0], tx_read};
      fb_issue   <= {fb_issue[1:0], fb_grant};
      host_issue <= {host_issue[0], host_grant & ~host_we};
    end
  end

  // HOST PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending  <= 1'b0;
      host_we       <= 1'b0;
      host_addr     <= '0;
      host_wdata    <= '0;
      sched_ack     <= 1'b0;
      sched_refused <= 1'b0;
    end else begin
      if (sched_req) begin
        host_pending <= 1'b1;
        host_we      <= sched_we;
        host_addr    <= sched_addr;
        host_wdata   <= sched_wdata;
      end else if (host_grant) begin
        host_pending <= 1'b0;
      end
      sched_ack     <= (host_grant & host_we) | host_issue[1];
      sched_refused <= host_grant & host_refuse;
    end
  end

  // PAGE SWITCH
  logic        switch_taken;        // transmit pointer has moved, feedback pointer not yet
  logic [15:0] switch_frame_m1;
  logic        tx_switch_now;
  logic        fb_switch_now;
  logic        switch_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_busy     <= 1'b0;
      switch_taken    <= 1'b0;
      switch_frame    <= '0;
      switch_frame_m1 <= '1;
      switch_refused  <= 1'b0;
    end else begin
      switch_refused <= page_switch_write & switch_busy;
      if (page_switch_write && !switch_busy) begin
        switch_busy     <= 1'b1;
        switch_frame    <= page_switch_frame;
        switch_frame_m1 <= page_switch_frame - 16'd1;
      end
      if (tx_switch_now) begin
        switch_taken <= 1'b1;
      end
      if (fb_switch_now) begin
        switch_busy  <= 1'b0;
        switch_taken <= 1'b0;
      end
      // Both pointers restart from the start page, so both take the switch again.
      if (enable_rise) begin
        switch_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= switch_refused | sched_refused;
    end
  end

  // TRANSMIT POINTER
  tx_state_t   tx_state;
  logic [7:0]  sample;              // sample number of the next transfer
  logic [15:0] tfn;
  logic [6:0]  tx_entry;
  logic        tx_last;
  logic [15:0] tx_remaining;        // frames of the entry after the current one
  logic        next_valid;
  logic        next_hold;
  logic        next_switch;
  logic        next_page;
  logic [6:0]  next_entry;
  logic        next_last;
  logic [15:0] next_remaining;
  logic        eval_request;
  logic [3:0]  pf_guard;
  logic        frame_end;
  logic        need_switch;
  logic        need_entry;
  logic [6:0]  follow_entry;

  assign tx_read      = (tx_state == TX_LOAD_READ) | (tx_state == TX_READ);
  assign frame_end    = running & tx_accept & (sample == 8'hFF);
  assign need_switch  = switch_busy & ~switch_taken & (tfn == switch_frame_m1);
  assign need_entry   = need_switch | (tx_remaining == 16'd0);
  assign follow_entry = (need_switch | tx_last) ? 7'd0 : tx_entry + 7'd1;
  assign tx_switch_now = frame_end & next_valid & next_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state       <= TX_IDLE;
      running        <= 1'b0;
      sample         <= '0;
      tfn            <= '0;
      bank_tag       <= 1'b0;
      tx_page        <= 1'b0;
      tx_entry       <= '0;
      tx_last        <= 1'b0;
      tx_remaining   <= '0;
      tx_read_addr   <= '0;
      next_valid     <= 1'b0;
      next_hold      <= 1'b0;
      next_switch    <= 1'b0;
      next_page      <= 1'b0;
      next_entry     <= '0;
      next_last      <= 1'b0;
      next_remaining <= '0;
      eval_request   <= 1'b0;
      pf_guard       <= '0;
      pf_req         <= 1'b0;
      pf_dwell       <= '0;
      pf_bank        <= 1'b0;
      pf_frame       <= '0;
      prefetch_late  <= 1'b0;
    end else begin
      pf_req        <= 1'b0;
      prefetch_late <= 1'b0;
      if (pf_guard != 4'd0) begin
        pf_guard <= pf_guard - 4'd1;
      end

      if (!ctrl_enable) begin
        tx_state     <= TX_IDLE;
        running      <= 1'b0;
        next_valid   <= 1'b0;
        next_hold    <= 1'b0;
        eval_request <= 1'b0;
      end else begin
        case (tx_state)
          TX_IDLE: begin
            if (enable_rise) begin
              tfn          <= start_frame;
              sample       <= '0;
              bank_tag     <= 1'b0;
              tx_page      <= ctrl_start_page;
              tx_entry     <= '0;
              tx_read_addr <= {ctrl_start_page, 7'd0};
              tx_state     <= TX_LOAD_WAIT;
            end
          end

          // a prefetch from before the enable may still be running
          TX_LOAD_WAIT: begin
            if (pf_guard == 4'd0 && pf_busy == 5'd0) begin
              tx_state <= TX_LOAD_READ;
            end
          end

          TX_LOAD_READ: begin
            tx_state <= TX_LOAD_DATA;
          end

          TX_LOAD_DATA: begin
            if (tx_issue[2]) begin
              tx_last      <= mem_rdata_q[7];
              tx_remaining <= mem_rdata_q[31:16];
              pf_req       <= 1'b1;
              pf_dwell     <= mem_rdata_q[4:0];
              pf_bank      <= 1'b0;
              pf_frame     <= tfn;
              pf_guard     <= PF_GUARD;
              tx_state     <= TX_LOAD_BUSY;
            end
          end

          TX_LOAD_BUSY: begin
            if (pf_guard == 4'd0 && pf_busy == 5'd0) begin
              running  <= 1'b1;
              tx_state <= TX_EVAL;
            end
          end

          // work out whether frame TFN+1 starts a new entry
          TX_EVAL: begin
            eval_request <= 1'b0;
            if (need_entry) begin
              next_switch  <= need_switch;
              next_hold    <= 1'b1;
              next_page    <= tx_page ^ need_switch;
              next_entry   <= follow_entry;
              tx_read_addr <= {tx_page ^ need_switch, follow_entry};
              tx_state     <= TX_READ;
            end else begin
              tx_state <= TX_RUN;
            end
          end

          TX_READ: begin
            tx_state <= TX_DATA;
          end

          TX_DATA: begin
            if (tx_issue[2]) begin
              next_valid     <= 1'b1;
              next_last      <= mem_rdata_q[7];
              next_remaining <= mem_rdata_q[31:16];
              pf_req         <= 1'b1;
              pf_dwell       <= mem_rdata_q[4:0];
              pf_bank        <= ~bank_tag;
              pf_frame       <= tfn + 16'd1;
              pf_guard       <= PF_GUARD;
              tx_state       <= TX_RUN;
            end
          end

          default: begin
            if (eval_request) begin
              tx_state <= TX_EVAL;
            end
          end
        endcase

        // sample counting and the dwell switch
        if (running && tx_accept) begin
          sample <= sample + 8'd1;
        end
        if (frame_end) begin
          tfn          <= tfn + 16'd1;
          eval_request <= 1'b1;
          if (next_valid) begin
            bank_tag      <= ~bank_tag;
            tx_page       <= next_page;
            tx_entry      <= next_entry;
            tx_last       <= next_last;
            tx_remaining  <= next_remaining;
            next_valid    <= 1'b0;
            next_hold     <= 1'b0;
            prefetch_late <= (pf_guard != 4'd0) | (pf_busy != 5'd0);
          end else begin
            tx_remaining <= tx_remaining - 16'd1;
          end
        end
      end
    end
  end

  assign tx_frame = tfn;

  // HOLD-OFF
  logic [15:0] frames_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_enabled <= '0;
      holdoff        <= 1'b1;
    end else begin
      if (enable_rise) begin
        frames_enabled <= '0;
      end else if (frame_end && frames_enabled != 16'hFFFF) begin
        frames_enabled <= frames_enabled + 16'd1;
      end
      holdoff <= frames_enabled < round_trip;
    end
  end

  // FEEDBACK POINTER
  fb_state_t   fb_state;
  logic [15:0] fpf;
  logic [6:0]  fb_entry;
  logic        fb_last;
  logic [15:0] fb_remaining;        // frames of the entry after FPF
  logic [4:0]  fb_entry_dwell;
  logic        header_pending;
  logic [15:0] header_frame;
  logic        target_valid;
  logic [15:0] target_frame;
  logic [15:0] age_fpf;
  logic [15:0] age_target;
  logic [15:0] switch_distance;
  logic [15:0] switch_distance_m1;
  logic        switch_in_entry;
  logic [15:0] entry_end;           // first frame of the following entry
  logic [15:0] distance;
  logic        switch_first;
  logic        within_entry;
  logic [15:0] fpf_advanced;
  logic [15:0] remaining_advanced;
  logic [6:0]  fb_follow_entry;

  assign fb_read         = (fb_state == FB_READ);
  assign fb_switch_now   = (fb_state == FB_STEP) & switch_first;
  assign fb_follow_entry = fb_last ? 7'd0 : fb_entry + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_frame   <= '0;
    end else begin
      if (fb_header_valid && !holdoff && ctrl_enable && fb_state != FB_IDLE) begin
        header_pending <= 1'b1;
        header_frame   <= fb_header_frame;
      end else if (!ctrl_enable || fb_state == FB_AGE) begin
        header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_state           <= FB_IDLE;
      fpf                <= '0;
      fb_page            <= 1'b0;
      fb_entry           <= '0;
      fb_last            <= 1'b0;
      fb_remaining       <= '0;
      fb_entry_dwell     <= '0;
      fb_read_addr       <= '0;
      target_valid       <= 1'b0;
      target_frame       <= '0;
      age_fpf            <= '0;
      age_target         <= '0;
      switch_distance    <= '0;
      switch_distance_m1 <= '0;
      switch_in_entry    <= 1'b0;
      entry_end          <= '0;
      distance           <= '0;
      switch_first       <= 1'b0;
      within_entry       <= 1'b0;
      fpf_advanced       <= '0;
      remaining_advanced <= '0;
      fb_valid           <= 1'b0;
      fb_dwell           <= '0;
      fb_use             <= 1'b0;
      fb_frame_out       <= '0;
    end else begin
      fb_valid <= 1'b0;

      if (!ctrl_enable) begin
        fb_state     <= FB_IDLE;
        target_valid <= 1'b0;
      end else begin
        case (fb_state)
          FB_IDLE: begin
            if (enable_rise) begin
              fpf          <= start_frame;
              fb_page      <= ctrl_start_page;
              fb_entry     <= '0;
              fb_read_addr <= {ctrl_start_page, 7'd0};
              target_valid <= 1'b0;
              fb_state     <= FB_READ;
            end
          end

          FB_READ: begin
            if (fb_grant) begin
              fb_state <= FB_DATA;
            end
          end

          FB_DATA: begin
            if (fb_issue[2]) begin
              fb_entry_dwell <= mem_rdata_q[4:0];
              fb_last        <= mem_rdata_q[7];
              fb_remaining   <= mem_rdata_q[31:16];
              fb_state       <= FB_AGE;
            end
          end

          // ages against TFN, a newer header replaces the target
          FB_AGE: begin
            age_fpf            <= tfn - fpf;
            switch_distance    <= switch_frame - fpf;
            switch_distance_m1 <= switch_frame_m1 - fpf;
            if (header_pending) begin
              target_valid <= 1'b1;
              target_frame <= header_frame;
              age_target   <= tfn - header_frame;
            end else begin
              age_target <= tfn - target_frame;
            end
            fb_state <= FB_PICK;
          end

          FB_PICK: begin
            entry_end       <= fpf + fb_remaining + 16'd1;
            switch_in_entry <= (switch_distance != 16'd0) & (switch_distance_m1 <= fb_remaining);
            if (target_valid) begin
              if (age_target > age_fpf) begin
                fb_valid     <= 1'b1;
                fb_frame_out <= target_frame;
                fb_dwell     <= fb_entry_dwell;
                fb_use       <= 1'b0;
                target_valid <= 1'b0;
                fb_state     <= FB_AGE;
              end else begin
                distance <= age_fpf - age_target;
                fb_state <= FB_COMPARE;
              end
            end else if (age_fpf > round_trip) begin
              distance <= age_fpf - round_trip;
              fb_state <= FB_COMPARE;
            end else begin
              fb_state <= FB_AGE;
            end
          end

          FB_COMPARE: begin
            switch_first       <= switch_busy & switch_taken & switch_in_entry & (switch_distance <= distance);
            within_entry       <= distance <= fb_remaining;
            fpf_advanced       <= fpf + distance;
            remaining_advanced <= fb_remaining - distance;
            fb_state           <= FB_STEP;
          end

          FB_STEP: begin
            if (switch_first) begin
              fpf          <= switch_frame;
              fb_page      <= ~fb_page;
              fb_entry     <= '0;
              fb_read_addr <= {~fb_page, 7'd0};
              fb_state     <= FB_READ;
            end else if (within_entry) begin
              fpf          <= fpf_advanced;
              fb_remaining <= remaining_advanced;
              if (target_valid) begin
                fb_valid     <= 1'b1;
                fb_frame_out <= target_frame;
                fb_dwell     <= fb_entry_dwell;
                fb_use       <= ctrl_lms_enable;
                target_valid <= 1'b0;
              end
              fb_state <= FB_AGE;
            end else begin
              fpf          <= entry_end;
              fb_entry     <= fb_follow_entry;
              fb_read_addr <= {fb_page, fb_follow_entry};
              fb_state     <= FB_READ;
            end
          end

          default: begin
            fb_state <= FB_IDLE;
          end
        endcase
      end

      // SESSION REPORT
      // A new session starts with a report that no window may use. It
      // replaces the report that each partition kept from the last session,
      // which could otherwise match a repeated frame number in the hold-off.
      if (enable_rise) begin
        fb_valid <= 1'b1;
        fb_use   <= 1'b0;
      end
    end
  end

  assign fb_frame = fpf;

  // PAGES IN USE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_in_use <= '0;
    end else begin
      for (int page = 0; page < 2; page++) begin
        page_in_use[page] <= (tx_state != TX_IDLE && tx_page == page[0])
                           | (next_hold && next_page == page[0])
                           | (fb_state != FB_IDLE && fb_page == page[0]);
      end
    end
  end

endmodule
