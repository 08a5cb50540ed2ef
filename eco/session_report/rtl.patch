--- a/rtl/top/xpic_dwell_sched.sv
+++ b/rtl/top/xpic_dwell_sched.sv
@@ -602,6 +602,15 @@
           end
         endcase
       end
+
+      // SESSION REPORT
+      // A new session starts with a report that no window may use. It
+      // replaces the report that each partition kept from the last session,
+      // which could otherwise match a repeated frame number in the hold-off.
+      if (enable_rise) begin
+        fb_valid <= 1'b1;
+        fb_use   <= 1'b0;
+      end
     end
   end
 
