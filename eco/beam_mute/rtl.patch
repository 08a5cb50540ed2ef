diff -ruN a/rtl/top/xpic_cobeam.sv b/rtl/top/xpic_cobeam.sv
--- a/rtl/top/xpic_cobeam.sv
+++ b/rtl/top/xpic_cobeam.sv
@@ -6,6 +6,7 @@
 
   input  logic         in_valid,       // sample at the partition input pins
   input  logic         in_bank,
+  input  logic [3:0]   mute,           // CTRL, beam b at bit b
   input  logic [191:0] beam_data,      // partition outputs, beam b at [48b +: 48]
 
   input  logic         wl_valid,
@@ -38,6 +39,21 @@
   assign sum_x_valid = stage[13];
   assign sum_y_valid = stage[15];
 
+  // TRANSFER MUTE
+  // Taken once for each transfer, one cycle before its X half is loaded, so
+  // that both halves and both neighbours' sums see the same value. A muted
+  // beam enters with a zero sample and zero weights, and its sum is then the
+  // rounding offset alone, which the DAC stage turns into zero.
+  logic [3:0] muted;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      muted <= '0;
+    end else if (stage[9]) begin
+      muted <= mute;
+    end
+  end
+
   // WEIGHT BANKS
   // The line puts weight (2b+p)*2+s at bit 24 times that index, so the packed
   // view below is indexed [bank][beam][polarization][side][I/Q].
@@ -92,9 +108,17 @@
       weight <= '0;
     end else begin
       for (int b = 0; b < 4; b++) begin
-        sample[b] <= pick_x ? beam_data[48*b +: 24] : beam_data[48*b+24 +: 24];
+        if (muted[b]) begin
+          sample[b] <= '0;
+        end else begin
+          sample[b] <= pick_x ? beam_data[48*b +: 24] : beam_data[48*b+24 +: 24];
+        end
         for (int s = 0; s < 2; s++) begin
-          weight[2*b+s] <= weights[pick_bank][b][pick_y][s][pick_q];
+          if (muted[b]) begin
+            weight[2*b+s] <= '0;
+          end else begin
+            weight[2*b+s] <= weights[pick_bank][b][pick_y][s][pick_q];
+          end
         end
       end
     end
diff -ruN a/rtl/top/xpic_top.sv b/rtl/top/xpic_top.sv
--- a/rtl/top/xpic_top.sv
+++ b/rtl/top/xpic_top.sv
@@ -76,6 +76,7 @@
   logic         ctrl_enable;
   logic         ctrl_lms_enable;
   logic         ctrl_start_page;
+  logic [3:0]   ctrl_mute;
   logic [15:0]  start_frame;
   logic [15:0]  round_trip;
   logic         page_switch_write;
@@ -146,6 +147,7 @@
     .ctrl_enable       (ctrl_enable),
     .ctrl_lms_enable   (ctrl_lms_enable),
     .ctrl_start_page   (ctrl_start_page),
+    .ctrl_mute         (ctrl_mute),
     .start_frame       (start_frame),
     .round_trip        (round_trip),
     .page_switch_write (page_switch_write),
@@ -513,6 +515,7 @@
     .scan_en     (scan_en),
     .in_valid    (beam_in_valid),
     .in_bank     (beam_in_bank),
+    .mute        (ctrl_mute),
     .beam_data   (beam_out_data),
     .wl_valid    (wl_valid),
     .wl_bank     (wl_bank),
diff -ruN a/rtl/top/xpic_top_regs.sv b/rtl/top/xpic_top_regs.sv
--- a/rtl/top/xpic_top_regs.sv
+++ b/rtl/top/xpic_top_regs.sv
@@ -13,6 +13,7 @@
   output logic         ctrl_enable,
   output logic         ctrl_lms_enable,
   output logic         ctrl_start_page,
+  output logic [3:0]   ctrl_mute,          // beam b at bit b
   output logic [15:0]  start_frame,
   output logic [15:0]  round_trip,
   output logic         page_switch_write,
@@ -106,6 +107,7 @@
       ctrl_enable       <= 1'b0;
       ctrl_lms_enable   <= 1'b0;
       ctrl_start_page   <= 1'b0;
+      ctrl_mute         <= '0;
       start_frame       <= '0;
       round_trip        <= ROUND_TRIP_RESET;
       page_switch_write <= 1'b0;
@@ -118,6 +120,7 @@
             ctrl_enable     <= access_wdata[0];
             ctrl_lms_enable <= access_wdata[1];
             ctrl_start_page <= access_wdata[2];
+            ctrl_mute       <= access_wdata[7:4];
           end
           8'h02: begin
             start_frame <= access_wdata[15:0];
@@ -151,7 +154,7 @@
   always_comb begin
     case (access_addr[7:0])
       8'h00:   top_read = ID_VALUE;
-      8'h01:   top_read = {29'd0, ctrl_start_page, ctrl_lms_enable, ctrl_enable};
+      8'h01:   top_read = {24'd0, ctrl_mute, 1'b0, ctrl_start_page, ctrl_lms_enable, ctrl_enable};
       8'h02:   top_read = {16'd0, start_frame};
       8'h03:   top_read = {16'd0, round_trip};
       8'h04:   top_read = {15'd0, switch_busy, switch_frame};
