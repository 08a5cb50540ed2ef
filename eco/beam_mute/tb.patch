diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,10 +3,10 @@
 
 The testbench ``xpic_tb`` drives ``xpic_top`` on all its ports and checks it
 against a bit-exact reference model written from the specification. The model
-(package ``xpic_model_pkg``) holds the FIR, the co-beam stage, rounding and
-saturation, the pilot LFSR, the correlator, the sign-error LMS step with the
-co-polar target, the epoch and pending rule, and the tap and weight line
-layout. ``TAPS`` is a package parameter and must equal the design's default.
+(package ``xpic_model_pkg``) holds the FIR, the co-beam stage with the beam
+mute, rounding and saturation, the pilot LFSR, the correlator, the sign-error
+LMS step with the co-polar target, the epoch and pending rule, and the tap and
+weight line layout. ``TAPS`` is a package parameter and must equal the design's default.
 The bench keeps the dwell and frame bookkeeping itself: the transmit pointer,
 prefetch and bank switch, the feedback pointer with its hold-off and
 self-advance, page switches and the window counters.
@@ -37,6 +37,27 @@
 clock gate model in ``tb/models``, and prints each run's verdict and time.
 Logs go to ``build/tb``, or to the folder in ``TB_BUILD``.
 
+A run given ``+mute`` runs its own test unchanged and then the beam mute
+sequences, and is named after both (``handshake,mute``). Sign-off allows twelve
+runs, so the mute sequences ride on ``handshake`` and ``enable`` rather than
+adding a run. ``workload`` never carries them, because its activity gives the
+power figure with every beam transmitting. The twelve runs are:
+
+.. code-block:: text
+
+   +test=workload
+   +test=adapt
+   +test=resets
+   +test=handshake +mute
+   +test=enable +mute
+   +test=lanes
+   +test=pages
+   +test=realign
+   +test=collide
+   +test=elastic_reset_sweep
+   +test=cfg_reset_sweep
+   +test=all_resets
+
 Every register, SRAM word and unset bench variable starts at zero by default.
 ``tb/run.sh ones`` starts them all at one, and ``tb/run.sh random SEED`` at
 random values, which also reseeds the bench's stimulus. Every run must pass
@@ -115,14 +136,14 @@
        the 16-bit wrap, follows on every lane. A is dropped as the oldest head,
        and only B completes.
      - pass
-   * - ``+test=handshake``
+   * - ``+test=handshake +mute``
      - Core reset in each core cycle of a register write (acknowledged access
        not made again, unacknowledged access made once after the reset, no
        ``reg_ack`` rising during the reset), configuration reset in each
        ``cfg_clk`` cycle of a write (no acknowledge, no torn register), and both
-       together during a read.
+       together during a read. Then the mute sequences.
      - pass
-   * - ``+test=enable``
+   * - ``+test=enable +mute``
      - Words offered long before ``CTRL.enable``: none accepted; the first
        accepted word is sample 0 of ``START_FRAME`` (0xFFFE), dwell switches on
        one-frame entries of page 1, a page switch in the middle of an entry
@@ -130,8 +151,51 @@
        starts in that entry again (bit 10 of the length field). Then every
        address one bit 7 away from a top register or a partition register
        reads 0, and writes to them leave the registers and sticky flags as
-       they were.
+       they were. Then the mute sequences.
      - pass
+   * - mute sequences (``+mute``)
+     - Transmit at full rate from a new origin on page 1, with random words,
+       taps and co-beam weights on two dwells of one and two frames, and the
+       LMS off. Each beam is muted alone in mid-traffic and then unmuted, then
+       all four together. Writes of random ``mute`` values follow at random
+       offsets until the first affected transfer has fallen in each of the
+       four cycles of the slot at least four times, so a write lands in every
+       cycle of a transfer's 16-cycle life. Some transfer in cycle ``w - 8``
+       and some in cycle ``w - 9`` must give different words with the old and
+       the new value, so a ``mute`` taken one cycle early or late fails. A
+       configuration reset while muted keeps ``mute``;
+       a core reset while muted clears it, ``CTRL`` reads 0 and the first
+       transfer after the enable is unmuted. ``CTRL`` reads back bits 7:4 with
+       bit 3 at 0 after writes that set bit 3. The log lists every write with
+       its cycle ``w``, last old and first new transfer, and the count of
+       writes in each cycle of the slot.
+
+       Then the same writes in random-rate traffic, with 20 to 75 percent of
+       the slots carrying a transfer, until each of four cases has been seen
+       four times with a first new word that differs with the old value: an
+       empty slot before the first new transfer, an empty slot after it, a
+       transfer before an empty first slot, and two empty slots before the
+       first new transfer.
+
+       Then a new origin on page 0 with unity taps, pilot words, feedback and
+       the LMS on. Only the weights that take the samples of one random beam
+       are nonzero. That beam's ``BEAM_CTRL.lms_enable`` is cleared before it
+       is muted for ten frames, and it stays off after the unmute. Every other
+       beam must step while the beam is muted, ``UPDATES`` and ``SKIPPED`` must
+       match the model at the end of the muted frames, and all counters and
+       tap lines must match it at the end.
+
+       Last, two ``CTRL`` writes with ``mute`` set are cut by a core reset 0 to
+       6 cycles after ``reg_req`` rises, so the register port makes them after
+       the reset. The first also sets ``enable``, transmission restarts with
+       the replayed ``mute`` from its first transfer, and a write of a new
+       value follows at once. The second leaves ``enable`` at 0, and the
+       read-modify-write enable after it keeps the replayed value. ``CTRL``
+       reads back each replayed write.
+     - pass. From the zero start, 27 writes in ``handshake`` and 25 in
+       ``enable``, with 4 to 9 writes in each cycle of the slot and all 16
+       cycles of a transfer's life hit, then 21 writes in random-rate
+       traffic in each run.
    * - ``+test=lanes``
      - Lanes at the full 257/256 rate with jitter for 24 frames, the last ten
        with ``test_mode`` at 1 and every reset high (no restart, drop,
@@ -260,6 +324,22 @@
        17, and tap lines and counters follow the model.
      - pass from seeds 1 to 4
 
+The bench keeps ``CTRL.mute`` for each transfer from the ports alone, by the
+rule of the specification (section Beam mute). It takes cycle ``w`` of a
+``CTRL`` write to be the one that ends with the sixth ``core_clk`` rising edge
+after the second ``cfg_clk`` edge that samples ``reg_req`` high, and a
+transfer in cycle ``t`` uses the value of the last write with ``w`` at most
+``t + 8``. The host drives ``reg_req`` at a ``cfg_clk`` edge, so the bench
+samples the port 0.1 ns before each edge. A write can reach transfers made
+before it is seen, so every expected word is settled with its ``mute`` when its
+``dac_valid`` is due, and the feedback window follows the settled word. A
+``CTRL`` write that changes ``mute`` while a core reset is in flight is a
+set-up error, except where the mute sequences cut one on purpose. That reset
+comes before the core makes the write, and the write either sets ``enable``
+or leaves transmission off, so every transfer after the reset follows the
+replayed write and takes its value. The model takes a muted beam's sample and
+weights as zero.
+
 Lane reset timing is checked against the rule of the Mimas-XPIC
 specification (section Lane receiver). After ``fb_rst_n`` rises, the
 lane drops every sample launched before the fourth ``fb_clk`` rising edge and
@@ -273,8 +353,8 @@
 time step with one.
 
 The model self-test (``tb/xpic_model_test.sv``) checks rounding, saturation,
-the FIR, the co-beam stage, the pilot sequence, the correlator, the LMS step
-and the epoch rule on worked values.
+the FIR, the co-beam stage with and without muted beams, the pilot sequence,
+the correlator, the LMS step and the epoch rule on worked values.
 
 Assumptions
 -----------
@@ -283,7 +363,12 @@
   schedule can be loaded before the first enable.
 - The first dwell's load at enable behaves as a prefetch for frame
   ``START_FRAME``: a pending line is released with that frame as its epoch.
-- ``CTRL.lms_enable`` and ``BEAM_CTRL.lms_enable`` are always set together.
+- ``CTRL.lms_enable`` is 1 whenever a ``BEAM_CTRL.lms_enable`` is 1.
+- The mute sequences clear ``BEAM_CTRL.lms_enable`` with feedback running
+  only while lane 0 is between samples 120 and 180 of a window, well clear of
+  the judgement of any window.
+- Cycle ``w`` of a ``CTRL`` write ends with the sixth ``core_clk`` edge, never
+  the seventh. The seventh is possible only in silicon.
 - A completed window during the hold-off, or while transmit is disabled,
   counts in ``SKIPPED``, except that while transmit is disabled a window is
   used on the report that the partition kept from before the disable. A window cut short by a reset or lane restart is not
@@ -356,6 +441,10 @@
   reset. The deskew controller is already aligning and no window is open, so
   the extra pulse changes nothing at the top ports. The sweep checks only that
   the restart is reported on the reset lane and on no other.
+- The co-beam stage's copy of ``mute`` for a transfer left out of the core
+  reset. It is taken one cycle before the transfer's X half is loaded, so
+  every word uses a fresh copy. Only ``CTRL`` itself shows the reset, on
+  read-back, because the enable after a core reset writes bits 7:4 again.
 - A report matched against the correlator's window after the LMS has released
   it. The next handover overwrites the report state before the next
   correlation ends, so no LMS decision sees what it changed.
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -4,7 +4,8 @@
 ROOT=$(cd "$(dirname "$0")/.." && pwd)
 BUILD=${TB_BUILD:-$ROOT/build/tb}
 SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-RUNS="workload adapt resets handshake enable lanes pages realign collide elastic_reset_sweep cfg_reset_sweep all_resets"
+# a run named test,mute adds the beam mute sequences after its own test
+RUNS="workload adapt resets handshake,mute enable,mute lanes pages realign collide elastic_reset_sweep cfg_reset_sweep all_resets"
 cd "$ROOT" || exit 1
 
 # start state of every register, memory and unset bench variable
@@ -42,9 +43,12 @@
 total_start=$(date +%s.%N)
 for run in $RUNS; do
   start=$(date +%s.%N)
+  test=${run%%,*}
+  options=+test=$test
+  case $run in *,mute) options="$options +mute" ;; esac
   run_start=$START
-  [ "$run" = all_resets ] && run_start=$RANDOM_START
-  "$BUILD/obj/xpic_tb" +test=$run $run_start +period_ns=6.45 > "$BUILD/$run.log" 2> "$BUILD/$run.err"
+  [ "$test" = all_resets ] && run_start=$RANDOM_START
+  "$BUILD/obj/xpic_tb" $options $run_start +period_ns=6.45 > "$BUILD/$run.log" 2> "$BUILD/$run.err"
   end=$(date +%s.%N)
   verdict=$(grep -v '^- ' "$BUILD/$run.log" | tail -n 1)
   if [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$BUILD/$run.log" "$BUILD/$run.err"; then
diff -ruN a/tb/xpic_model_pkg.sv b/tb/xpic_model_pkg.sv
--- a/tb/xpic_model_pkg.sv
+++ b/tb/xpic_model_pkg.sv
@@ -127,7 +127,8 @@
 
   // CO-BEAM CANCELLER AND DAC STAGE
 
-  function automatic logic [191:0] cobeam(logic [191:0] u, line_t weights);
+  // A muted beam sends nothing and leaks nothing into its neighbours
+  function automatic logic [191:0] cobeam(logic [191:0] u, line_t weights, logic [3:0] mute = 4'b0000);
     /*verilator no_inline_task*/
     logic [191:0] dac;
     cplx_t own;
@@ -138,12 +139,15 @@
     longint y_i;
     longint y_q;
     for (int b = 0; b < BEAMS; b++)
+      if (mute[b])
+        u[b*48 +: 48] = '0;
+    for (int b = 0; b < BEAMS; b++)
       for (int p = 0; p < 2; p++) begin
         own = u[(2*b+p)*24 +: 24];
         left = u[(2*((b+BEAMS-1)%BEAMS)+p)*24 +: 24];
         right = u[(2*((b+1)%BEAMS)+p)*24 +: 24];
-        w_left = weight(weights, b, p, 0);
-        w_right = weight(weights, b, p, 1);
+        w_left = mute[b] ? '0 : weight(weights, b, p, 0);
+        w_right = mute[b] ? '0 : weight(weights, b, p, 1);
         y_i = 2048*re(own) - (re(w_left)*re(left) - im(w_left)*im(left))
                            - (re(w_right)*re(right) - im(w_right)*im(right));
         y_q = 2048*im(own) - (re(w_left)*im(left) + im(w_left)*re(left))
diff -ruN a/tb/xpic_model_test.sv b/tb/xpic_model_test.sv
--- a/tb/xpic_model_test.sv
+++ b/tb/xpic_model_test.sv
@@ -11,6 +11,10 @@
     end
   endtask
 
+  function automatic int dac_nonzero(logic [191:0] dac);
+    return dac != '0;
+  endfunction
+
   initial begin
     line_t line;
     line_t stepped;
@@ -71,6 +75,23 @@
     expect_equal("cobeam beam 0 Y I", re(dac[(1)*24 +: 24]), 10);
     expect_equal("cobeam beam 0 Y Q", im(dac[(1)*24 +: 24]), round_shift(-2048 - 2048*55 - 1024, 11));
 
+    // BEAM MUTE
+    dac = cobeam(beams, weights, 4'b0001);
+    expect_equal("muted beam 0 X I", re(dac[0 +: 24]), 0);
+    expect_equal("muted beam 0 Y Q", im(dac[24 +: 24]), 0);
+    // beam 1 X without the term from beam 0: 101 - 2j
+    expect_equal("beam 1 X I, beam 0 muted", re(dac[(2)*24 +: 24]), 101);
+    expect_equal("beam 1 X Q, beam 0 muted", im(dac[(2)*24 +: 24]), -2);
+    dac = cobeam(beams, weights, 4'b0010);
+    expect_equal("muted beam 1 X I", re(dac[(2)*24 +: 24]), 0);
+    expect_equal("muted beam 1 Y I", re(dac[(3)*24 +: 24]), 0);
+    // beam 0 Y without the term from beam 1: 11 - 1j
+    expect_equal("beam 0 Y I, beam 1 muted", re(dac[(1)*24 +: 24]), 11);
+    expect_equal("beam 0 Y Q, beam 1 muted", im(dac[(1)*24 +: 24]), -1);
+    expect_equal("beam 2 X I, beam 1 muted", re(dac[(4)*24 +: 24]), 201);
+    expect_equal("all beams muted", dac_nonzero(cobeam(beams, weights, 4'b1111)), 0);
+    expect_equal("mute clear", cobeam(beams, weights, 4'b0000) == cobeam(beams, weights), 1);
+
     // PILOT: first steps of frame 0 worked by hand
     signs = pilot(16'h0000);
     state = {7'h55, 16'h0000};
diff -ruN a/tb/xpic_tb.sv b/tb/xpic_tb.sv
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -109,6 +109,8 @@
   // RESULT BOOKKEEPING
 
   string test_name = "workload";
+  string run_name;
+  bit mute_run = 1'b0;
   int errors = 0;
   longint cycle = 0;
 
@@ -124,7 +126,7 @@
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
-      $error("%0d checks failed in test %s", errors, test_name);
+      $error("%0d checks failed in test %s", errors, run_name);
     end
     $finish;
   endtask
@@ -145,7 +147,7 @@
 
   logic [15:0] start_frame_reg = 16'd0;
   logic [15:0] round_trip_reg = 16'd45410;
-  logic [2:0] ctrl_reg = 3'd0;
+  logic [7:0] ctrl_reg = 8'd0;           // bit 3 always 0
   bit lms_enable_beam [BEAMS];
   int step_shift [BEAMS];
   longint target [BEAMS];
@@ -367,7 +369,7 @@
         if (!wdata[0] && ctrl_reg[0])
           running = 1'b0;
         disabling = 1'b0;
-        ctrl_reg = wdata[2:0];
+        ctrl_reg = {wdata[7:4], 1'b0, wdata[2:0]};
       end
       16'h0002: start_frame_reg = wdata[15:0];
       16'h0003: round_trip_reg = wdata[15:0];
@@ -521,11 +523,11 @@
   endtask
 
   task automatic enable(int page, bit lms);
-    reg_write(16'h0001, {29'd0, 1'(page), lms, 1'b1});
+    reg_write(16'h0001, {24'd0, ctrl_reg[7:4], 1'b0, 1'(page), lms, 1'b1});
   endtask
 
   task automatic disable_transmit();
-    reg_write(16'h0001, {29'd0, ctrl_reg[2:1], 1'b0});
+    reg_write(16'h0001, {24'd0, ctrl_reg[7:4], 1'b0, ctrl_reg[2:1], 1'b0});
   endtask
 
   // TRANSMIT POINTER MODEL
@@ -647,6 +649,10 @@
     logic [191:0] data;
     logic [191:0] alt;
     logic [3:0] alt_mask;
+    logic [191:0] u;
+    logic [191:0] u_alt;
+    line_t weights;
+    logic [3:0] mute;
   } expect_t;
 
   expect_t expected [$];
@@ -655,6 +661,181 @@
   int alt_serial [BEAMS];
   int alt_samples [BEAMS];
 
+  // BEAM MUTE PER TRANSFER
+
+  // A transfer in cycle t takes CTRL.mute as it is in cycle t + 9, so a write made in
+  // cycle w reaches the transfers from cycle w - 8 on. Such transfers may already be in
+  // flight when the write becomes known, so every word is settled when its dac_valid is due.
+  typedef struct {
+    longint made;                        // cycle w of the core's write
+    logic [3:0] old_value;
+    logic [3:0] new_value;
+    longint last_old;                    // last transfer with the old value, -1 if none
+    longint first_new;
+    logic [2:0] slots;                   // a transfer in the slot from w - 12, w - 8, w - 4
+    bit partial;                         // made in partial-rate traffic
+    bit first_tells;                     // first new word differs with the old value
+  } mute_write_t;
+
+  mute_write_t mute_writes [$];
+  logic [3:0] mute_base = 4'd0;          // value for every transfer before the queued writes
+  logic [3:0] mute_sent = 4'd0;          // value of the latest write sent to the core
+  logic [3:0] mute_made = 4'd0;          // value of the latest write made by the core
+  int reset_count = 0;
+  int mute_log_writes = 0;
+  int mute_offsets [4];                  // writes by first new transfer minus (w - 8), at full rate
+  bit mute_life [16];                    // w - t seen for a transfer in cycle t
+  int mute_bites [2];                    // transfers in w - 8 and w - 9 whose words differ with the value
+  int cfg_req_edges = 0;
+  int mute_partial_cases [4];            // partial-rate writes by the slots around w - 8
+  bit mute_replay = 1'b0;                // a cut CTRL write is replayed by the sequence itself
+
+  function automatic logic [3:0] mute_for(longint transfer);
+    logic [3:0] value;
+    value = mute_base;
+    foreach (mute_writes[i])
+      if (mute_writes[i].made <= transfer + 8)
+        value = mute_writes[i].new_value;
+    return value;
+  endfunction
+
+  task automatic mute_clear();
+    mute_writes.delete();
+    mute_base = '0;
+    mute_sent = '0;
+    mute_made = '0;
+    reset_count++;
+  endtask
+
+  // The request crosses at the second cfg_clk edge that samples reg_req high, and the
+  // core makes the write in the cycle that ends with the sixth core_clk edge after it.
+  // The host drives the port at the edge itself, so the port is sampled 0.1 ns before it.
+  initial
+    forever begin
+      bit request;
+      bit write_ctrl;
+      logic [3:0] value;
+      @(negedge cfg_clk);
+      #(CFG_HALF - 0.1);
+      request = cfg_rst_n === 1'b1 && reg_req === 1'b1;
+      write_ctrl = reg_we === 1'b1 && reg_addr === 16'h0001;
+      value = reg_wdata[7:4];
+      @(posedge cfg_clk);
+      cfg_req_edges = request ? cfg_req_edges + 1 : 0;
+      if (cfg_req_edges == 2 && write_ctrl && value != mute_sent)
+        mute_write_sent(value);
+    end
+
+  task automatic mute_write_sent(logic [3:0] value);
+    int resets_before;
+    resets_before = reset_count;
+    mute_sent = value;
+    fork
+      begin
+        wait_core(6);
+        if (reset_count != resets_before || core_in_reset) begin
+          if (!mute_replay)
+            fail("bench set-up: CTRL.mute write in flight at a core reset");
+        end else begin
+          mute_writes.push_back('{cycle, mute_made, value, -1, -1, mute_slots(cycle),
+                                  tx_valid_percent > 0 && tx_valid_percent < 100, 1'b0});
+          mute_made = value;
+        end
+      end
+    join_none
+  endtask
+
+  // Transfers of the three slots from cycle w - 12 are all known in cycle w
+  function automatic logic [2:0] mute_slots(longint made);
+    logic [2:0] slots;
+    longint transfer;
+    slots = '0;
+    foreach (expected[i]) begin
+      transfer = expected[i].due - 16;
+      if (transfer >= made - 12 && transfer < made)
+        slots[(transfer - made + 12) / 4] = 1'b1;
+    end
+    return slots;
+  endfunction
+
+  task automatic mute_write_done(mute_write_t write);
+    longint offset;
+    offset = write.first_new - (write.made - 8);
+    if (mute_log_writes < 200)
+      $display("[%0t] CTRL.mute %b to %b made in cycle %0d: last old transfer in cycle %0d, first new in cycle %0d",
+               $time, write.old_value, write.new_value, write.made, write.last_old, write.first_new);
+    mute_log_writes++;
+    if (write.last_old >= 0 && write.first_new - write.last_old == 4 && offset >= 0 && offset < 4) begin
+      mute_offsets[offset]++;
+      for (int d = (12 - offset) % 4; d < 16; d += 4)
+        mute_life[d] = 1'b1;
+    end
+    if (write.partial && write.first_tells) begin
+      if (write.slots[1:0] == 2'b10)
+        mute_partial_cases[0]++;
+      if (write.slots[2:1] == 2'b01)
+        mute_partial_cases[1]++;
+      if (write.slots[1:0] == 2'b01)
+        mute_partial_cases[2]++;
+      if (write.slots[1:0] == 2'b00)
+        mute_partial_cases[3]++;
+    end
+  endtask
+
+  // Folds writes that no later transfer can straddle, then gives the item its own value
+  task automatic mute_settle(inout expect_t item);
+    longint transfer;
+    logic [3:0] value;
+    logic [47:0] pair;
+    transfer = item.due - 16;
+    while (mute_writes.size() != 0 && mute_writes[0].made <= transfer + 7) begin
+      if (mute_writes[0].first_new < 0) begin
+        mute_writes[0].first_new = transfer;
+        mute_writes[0].first_tells = cobeam(item.u, item.weights, mute_writes[0].old_value) !=
+                                     cobeam(item.u, item.weights, mute_writes[0].new_value);
+      end
+      mute_write_done(mute_writes[0]);
+      mute_base = mute_writes[0].new_value;
+      void'(mute_writes.pop_front());
+    end
+    foreach (mute_writes[i]) begin
+      if (transfer <= mute_writes[i].made - 9) begin
+        mute_writes[i].last_old = transfer;
+      end else if (mute_writes[i].first_new < 0) begin
+        mute_writes[i].first_new = transfer;
+        mute_writes[i].first_tells = cobeam(item.u, item.weights, mute_writes[i].old_value) !=
+                                     cobeam(item.u, item.weights, mute_writes[i].new_value);
+      end
+      if ((transfer == mute_writes[i].made - 8 || transfer == mute_writes[i].made - 9) &&
+          cobeam(item.u, item.weights, mute_writes[i].old_value) != cobeam(item.u, item.weights, mute_writes[i].new_value))
+        mute_bites[mute_writes[i].made - transfer - 8]++;
+    end
+    value = mute_for(transfer);
+    if (value == item.mute)
+      return;
+    item.mute = value;
+    item.data = cobeam(item.u, item.weights, value);
+    item.alt = cobeam(item.u_alt, item.weights, value);
+    for (int b = 0; b < BEAMS; b++)
+      if (fb_window[b].exists(item.serial)) begin
+        pair = item.data[b*48 +: 48];
+        fb_window[b][item.serial][32*item.index +: 32] =
+          item.alt_mask[b] ? 'x : channel(pair[23:0], pair[47:24], leak[b], fb_shift);
+      end
+  endtask
+
+  bit alt_weights_by_beam = 1'b0;        // weights may be set where no undecided beam's sample meets them
+
+  // A nonzero weight whose neighbour sample is from an undecided bank
+  function automatic bit weights_on(line_t weights, logic [3:0] beams);
+    for (int b = 0; b < BEAMS; b++)
+      for (int p = 0; p < 2; p++)
+        if ((beams[(b + BEAMS - 1) % BEAMS] && weight(weights, b, p, 0) != '0) ||
+            (beams[(b + 1) % BEAMS] && weight(weights, b, p, 1) != '0))
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic on_transfer(logic [191:0] word);
     logic [191:0] u;
     logic [191:0] u_alt;
@@ -676,13 +857,18 @@
         u_alt[b*48 +: 48] = pair;
       end
     end
-    if (item.alt_mask != 0 && bank_weights[383:0] != '0)
+    if (item.alt_mask != 0 &&
+        (alt_weights_by_beam ? weights_on(bank_weights, item.alt_mask) : bank_weights[383:0] != '0))
       fail("bench set-up: an undecided step needs zero co-beam weights");
     item.due = cycle + 16;
     item.serial = serial_now;
     item.index = sample_index;
-    item.data = cobeam(u, bank_weights);
-    item.alt = cobeam(u_alt, bank_weights);
+    item.u = u;
+    item.u_alt = u_alt;
+    item.weights = bank_weights;
+    item.mute = mute_for(cycle);
+    item.data = cobeam(u, bank_weights, item.mute);
+    item.alt = cobeam(u_alt, bank_weights, item.mute);
     expected.push_back(item);
     // The feedback follows the expected output, so a wrong word does not also disturb adaptation
     for (int b = 0; b < BEAMS; b++)
@@ -847,6 +1033,7 @@
         fail("dac_valid without a transfer");
       end else begin
         item = expected.pop_front();
+        mute_settle(item);
         if (item.due != cycle)
           fail($sformatf("dac_valid %0d cycles after its transfer", cycle - item.due + 16));
         if (cycle - item.due + 16 > max_latency)
@@ -866,6 +1053,10 @@
                                re(dac_data[(2*b+p)*24 +: 24]), im(dac_data[(2*b+p)*24 +: 24]),
                                re(item.data[(2*b+p)*24 +: 24]), im(item.data[(2*b+p)*24 +: 24])));
         end
+        for (int b = 0; b < BEAMS; b++)
+          if (item.mute[b] && dac_data[b*48 +: 48] !== '0)
+            fail($sformatf("frame %h sample %0d: beam %0d muted, dac %h", frame_of[item.serial], item.index, b,
+                           dac_data[b*48 +: 48]));
       end
       last_dac = dac_data;
       last_dac_known = 1'b1;
@@ -1084,6 +1275,7 @@
     running = 1'b0;
     disabling = 1'b0;
     ctrl_reg = '0;
+    mute_clear();
     start_frame_reg = 16'd0;
     round_trip_reg = 16'd45410;
     tfn = 16'd0;
@@ -1181,7 +1373,7 @@
 
   task automatic check_reset_values(string what);
     reg_expect(16'h0000, 32'hFFFFFFFF, ID_VALUE, {what, " ID"});
-    reg_expect(16'h0001, 32'h00000007, 32'd0, {what, " CTRL"});
+    reg_expect(16'h0001, 32'h000000FF, 32'd0, {what, " CTRL"});
     reg_expect(16'h0002, 32'h0000FFFF, 32'd0, {what, " START_FRAME"});
     reg_expect(16'h0003, 32'h0000FFFF, 32'd45410, {what, " ROUND_TRIP"});
     reg_expect(16'h0004, 32'h0001FFFF, 32'd0, {what, " PAGE_SWITCH"});
@@ -1288,7 +1480,7 @@
   endtask
 
   task automatic restore_after_core_reset(logic [15:0] start, logic [15:0] round_trip, bit lms);
-    reg_expect(16'h0001, 32'h7, 32'd0, "CTRL after core reset");
+    reg_expect(16'h0001, 32'hFF, 32'd0, "CTRL after core reset");
     reg_write(16'h0002, {16'd0, start});
     reg_write(16'h0003, {16'd0, round_trip});
     if (lms)
@@ -1852,7 +2044,7 @@
       if (value[15:0] !== old && value[15:0] !== written)
         fail($sformatf("cfg offset %0d: START_FRAME torn to %h", j, value[15:0]));
       reg_expect(16'h0003, 32'hFFFF, 32'd1234, "ROUND_TRIP after cfg_rst_n");
-      reg_expect(16'h0001, 32'h7, 32'd0, "CTRL after cfg_rst_n");
+      reg_expect(16'h0001, 32'hFF, 32'd0, "CTRL after cfg_rst_n");
     end
 
     // both resets in each cfg cycle of a read
@@ -2988,7 +3180,7 @@
     #(start - $realtime);
     core_reset_now(CORE_RESET_CYCLES);
 
-    reg_expect(16'h0001, 32'h7, 32'd0, "CTRL, first access after the core reset");
+    reg_expect(16'h0001, 32'hFF, 32'd0, "CTRL, first access after the core reset");
     reg_write(16'h0002, {16'd0, frame - 16'd40});
     enable(0, 1'b0);
     for (int h = 0; h < 4; h++)
@@ -3270,6 +3462,320 @@
     long_page_session(16'h0200);
   endtask
 
+  // BEAM MUTE
+
+  task automatic mute_write(logic [3:0] value);
+    reg_write(16'h0001, {24'd0, value, 1'($urandom), ctrl_reg[2:0]});
+  endtask
+
+  task automatic expect_ctrl(string what);
+    reg_expect(16'h0001, 32'hFF, {24'd0, ctrl_reg}, {what, ": CTRL"});
+  endtask
+
+  // Runs after the test's own sequence, from whatever state it left
+  task automatic test_mute();
+    int dwells[$] = '{15, 23};
+    int lengths[$] = '{1, 2};
+    logic [3:0] value;
+    int writes;
+    int hit;
+
+    // new origin on page 1 with own lines, every slot carrying a random word
+    tx_pilot_mode = 1'b0;
+    tx_valid_percent = 100;
+    fb_on = 1'b0;
+    if (running) begin
+      tx_zero_mode = 1'b1;
+      wait_core(8 * TAPS + 8);
+      disable_transmit();
+      wait_core(40);
+    end
+    tx_zero_mode = 1'b0;
+    for (int b = 0; b < BEAMS; b++)
+      leak[b] = '0;
+    load_schedule(1, dwells, lengths);
+    load_random_lines(dwells, 500, 1500);
+    beam_setup(1'b0, 0, 0);
+    reg_write(16'h0002, 32'h4321);
+    reg_write(16'h0003, 32'd3);
+    mute_write(4'd0);
+    enable(1, 1'b0);
+    wait_frames(2);
+
+    // each beam alone in mid-traffic, then all four
+    for (int b = 0; b < BEAMS; b++) begin
+      mute_write(4'(1 << b));
+      expect_ctrl($sformatf("beam %0d muted", b));
+      wait_core(300 + $urandom_range(0, 200));
+      mute_write(4'd0);
+      expect_ctrl($sformatf("beam %0d unmuted", b));
+      wait_core(100 + $urandom_range(0, 100));
+    end
+    mute_write(4'hF);
+    expect_ctrl("all beams muted");
+    wait_frames(1);
+    mute_write(4'd0);
+    wait_core(200);
+
+    // writes at every phase of the slot, until each phase has been seen four times
+    for (writes = 0; writes < 96; writes++) begin
+      hit = 0;
+      for (int i = 0; i < 4; i++)
+        hit += (mute_offsets[i] >= 4);
+      if (hit == 4)
+        break;
+      do
+        value = 4'($urandom);
+      while (value == ctrl_reg[7:4]);
+      wait_core($urandom_range(0, 9));
+      mute_write(value);
+      if (writes % 8 == 0)
+        expect_ctrl("mute sweep");
+    end
+    mute_write(4'd0);
+    wait_core(100);
+
+    // configuration reset while muted: the value stays
+    mute_write(4'b0101);
+    wait_core(200);
+    pulse_cfg_reset(CFG_RESET_CYCLES);
+    expect_ctrl("first access after cfg_rst_n while muted");
+    wait_frames(1);
+    expect_ctrl("one frame after cfg_rst_n while muted");
+
+    // core reset while muted: cleared, and the first transfer after it is unmuted
+    mute_write(4'b1011);
+    wait_core(300);
+    pulse_core_reset(CORE_RESET_CYCLES);
+    restore_after_core_reset(16'h0040, 16'd3, 1'b0);
+    enable(1, 1'b0);
+    wait_frames(1);
+    expect_ctrl("after the core reset");
+    mute_write(4'b0110);
+    wait_core(300);
+    stop_transmit();
+    mute_write(4'd0);
+
+    $display("mute writes %0d; by first new transfer minus (w - 8): 0: %0d, 1: %0d, 2: %0d, 3: %0d",
+             mute_log_writes, mute_offsets[0], mute_offsets[1], mute_offsets[2], mute_offsets[3]);
+    $display("mute boundary transfers whose words tell the values apart: in w - 8 %0d, in w - 9 %0d",
+             mute_bites[0], mute_bites[1]);
+    hit = 0;
+    foreach (mute_life[d])
+      hit += mute_life[d];
+    $display("mute writes landed in %0d of the 16 cycles of a transfer's life", hit);
+    for (int i = 0; i < 4; i++)
+      if (mute_offsets[i] == 0)
+        fail($sformatf("no mute write with its first new transfer %0d cycles after w - 8", i));
+    if (mute_bites[0] == 0 || mute_bites[1] == 0)
+      fail("no mute write straddled by transfers in both w - 8 and w - 9");
+
+    mute_partial_traffic();
+    mute_neighbour_lms();
+    mute_replayed_write();
+  endtask
+
+  // BEAM MUTE IN GAPS, UNDER ADAPTATION AND ACROSS A CORE RESET
+
+  // Writes land in and next to the empty slots of random-rate traffic
+  task automatic mute_partial_traffic();
+    string cases[4] = '{"an empty slot before the first new transfer", "an empty slot after the first new transfer",
+                        "a transfer before an empty first slot", "two empty slots before the first new transfer"};
+    logic [3:0] value;
+    int writes;
+    int covered;
+
+    $display("[%0t] mute: partial-rate traffic", $time);
+    tx_pilot_mode = 1'b0;
+    tx_zero_mode = 1'b0;
+    for (writes = 0; writes < 160; writes++) begin
+      covered = 0;
+      foreach (mute_partial_cases[i])
+        covered += (mute_partial_cases[i] >= 4);
+      if (covered == 4)
+        break;
+      tx_valid_percent = $urandom_range(20, 75);
+      do
+        value = 4'($urandom);
+      while (value == ctrl_reg[7:4]);
+      wait_core($urandom_range(0, 13));
+      mute_write(value);
+      if (writes % 10 == 0)
+        expect_ctrl("partial-rate traffic");
+    end
+    tx_valid_percent = 100;
+    mute_write(4'd0);
+    wait_core(40);
+
+    $display("partial-rate mute writes %0d; %s %0d, %s %0d, %s %0d, %s %0d", writes,
+             cases[0], mute_partial_cases[0], cases[1], mute_partial_cases[1],
+             cases[2], mute_partial_cases[2], cases[3], mute_partial_cases[3]);
+    foreach (mute_partial_cases[i])
+      if (mute_partial_cases[i] < 4)
+        fail($sformatf("partial-rate traffic: %0d mute writes with %s", mute_partial_cases[i], cases[i]));
+  endtask
+
+  // Lane 0 past the judgement of the last window and well before the next one
+  task automatic wait_window_middle();
+    longint limit;
+    limit = cycle + 20000;
+    while (!(lane_position[0] >= 120 && lane_position[0] <= 180) && cycle < limit)
+      @(posedge core_clk);
+    if (cycle >= limit)
+      fail("feedback lanes idle");
+  endtask
+
+  // One beam muted while its neighbours adapt, with weights only on its samples
+  task automatic mute_neighbour_lms();
+    int dwells[$] = '{6, 28};
+    int lengths[$] = '{4, 4};
+    int quiet;
+    int left;
+    int right;
+    int updates_at_mute [BEAMS];
+    line_t line;
+
+    $display("[%0t] mute: neighbours adapting", $time);
+    tx_valid_percent = 100;
+    tx_zero_mode = 1'b1;
+    wait_core(8 * TAPS + 8);
+    disable_transmit();
+    wait_core(40);
+    tx_zero_mode = 1'b0;
+
+    // unity taps, weights on the quiet beam's samples only
+    quiet = $urandom_range(0, BEAMS - 1);
+    left = (quiet + BEAMS - 1) % BEAMS;
+    right = (quiet + 1) % BEAMS;
+    load_schedule(0, dwells, lengths);
+    load_unity_lines(dwells, 16'h7FF0);
+    foreach (dwells[i]) begin
+      line = zero_weight_line();
+      for (int p = 0; p < 2; p++) begin
+        line[24*((2*right+p)*2) +: 24] = random_cplx(600);
+        line[24*((2*left+p)*2+1) +: 24] = random_cplx(600);
+      end
+      load_weight_line(dwells[i], line);
+    end
+    adaptive_setup();
+    leak[left] = cplx(-15, 9);
+    leak[right] = cplx(22, -10);
+    reg_write(16'h0002, 32'h7FF0);
+    reg_write(16'h0003, 32'd4);
+    fb_delay = 3;
+    fb_on = 1'b1;
+    alt_weights_by_beam = 1'b1;
+    enable(0, 1'b1);
+    wait_frames(6);
+
+    // its own LMS off before the mute
+    wait_window_middle();
+    reg_write(beam_addr(quiet, 0), {24'd0, 4'd4, 3'd0, 1'b0});
+    mute_write(4'(1 << quiet));
+    expect_ctrl("one beam muted under adaptation");
+    updates_at_mute = updates;
+    wait_frames(10);
+    check_counters("beam muted, neighbours adapting");
+    for (int b = 0; b < BEAMS; b++)
+      if (b != quiet && updates[b] == updates_at_mute[b])
+        fail($sformatf("beam %0d did not step while beam %0d was muted", b, quiet));
+    if (updates[quiet] != updates_at_mute[quiet])
+      fail($sformatf("model: muted beam %0d stepped", quiet));
+
+    // The beam's LMS stays off after the unmute. Once on, its steps could leave its bank
+    // undecided, and its samples meet nonzero weights in the neighbours' sums.
+    mute_write(4'd0);
+    wait_frames(4);
+    finish_feedback_checks("neighbour LMS", dwells);
+  endtask
+
+  // The write is cut while the core has not yet made it, so the register port makes it after the reset
+  task automatic mute_cut_write(logic [31:0] wdata, int offset);
+    realtime ack_time;
+    realtime release_time;
+    int waited;
+
+    mute_replay = 1'b1;
+    ack_time = 0.0;
+    fork
+      begin
+        wait (!reg_lock);
+        reg_lock = 1'b1;
+        @(posedge cfg_clk);
+        reg_req <= 1'b1;
+        reg_we <= 1'b1;
+        reg_addr <= 16'h0001;
+        reg_wdata <= wdata;
+        waited = 0;
+        do begin
+          @(posedge cfg_clk);
+          waited++;
+        end while (reg_ack !== 1'b1 && waited < 600);
+        if (reg_ack !== 1'b1)
+          fail("no reg_ack for the CTRL write cut by the core reset");
+        ack_time = $realtime;
+        post_write(1'b1, 16'h0001, wdata);
+        reg_req <= 1'b0;
+        waited = 0;
+        do begin
+          @(posedge cfg_clk);
+          waited++;
+        end while (reg_ack === 1'b1 && waited < 600);
+        reg_lock = 1'b0;
+      end
+      begin
+        @(posedge reg_req);
+        repeat (offset) @(posedge core_clk);
+        pulse_core_reset(CORE_RESET_CYCLES);
+        release_time = $realtime;
+        post_write(1'b0, 16'h0001, wdata);
+        mute_base = wdata[7:4];
+        mute_sent = wdata[7:4];
+        mute_made = wdata[7:4];
+      end
+    join
+    mute_replay = 1'b0;
+    $display("[%0t] CTRL %h cut by a core reset %0d cycles after reg_req, acknowledged %0.1f ns after the reset",
+             $time, wdata[7:0], offset, ack_time - release_time);
+    if (ack_time < release_time)
+      fail("bench set-up: the cut CTRL write was acknowledged before the core reset ended");
+  endtask
+
+  task automatic mute_replayed_write();
+    logic [3:0] value;
+    longint transfers_before;
+
+    $display("[%0t] mute: CTRL write replayed after a core reset", $time);
+    tx_pilot_mode = 1'b0;
+    tx_valid_percent = 100;
+    mute_write(4'b1001);
+    wait_core(200);
+
+    // enable and mute together
+    value = 4'($urandom_range(1, 15));
+    mute_cut_write({24'd0, value, 4'b0101}, $urandom_range(0, 6));
+    transfers_before = transfers_total;
+    expect_ctrl("replayed CTRL write with enable");
+    mute_write(~value);
+    wait_core(300);
+    if (transfers_total == transfers_before)
+      fail("no transfer after the replayed CTRL write");
+
+    // mute alone, then enable by a read-modify-write
+    value = 4'($urandom_range(1, 15));
+    mute_cut_write({24'd0, value, 4'b0100}, $urandom_range(0, 6));
+    expect_ctrl("replayed CTRL write without enable");
+    transfers_before = transfers_total;
+    enable(1, 1'b0);
+    wait_core(300);
+    expect_ctrl("enable after the replayed CTRL write");
+    if (transfers_total == transfers_before)
+      fail("no transfer after the enable that follows the replayed CTRL write");
+    stop_transmit();
+    mute_write(4'd0);
+    alt_weights_by_beam = 1'b0;
+  endtask
+
   // WATCHDOG
 
   initial begin
@@ -3287,7 +3793,9 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
-    $display("test %s, core_clk %0.3f ns, TAPS %0d", test_name, core_period, TAPS);
+    mute_run = $test$plusargs("mute");
+    run_name = mute_run ? {test_name, ",mute"} : test_name;
+    $display("test %s, core_clk %0.3f ns, TAPS %0d", run_name, core_period, TAPS);
     if (!(test_name inside {"workload", "adapt", "resets", "handshake", "enable", "lanes",
                             "pages", "realign", "collide", "elastic_reset_sweep",
                             "cfg_reset_sweep", "all_resets"})) begin
@@ -3298,6 +3806,8 @@
       power_on();
     test_ready = 1'b1;
     wait (test_done);
+    if (mute_run)
+      test_mute();
     finish_run();
   end
 
