deliberate test bug: a PHR error that meets COUNT_CLEAR with PHR_ERRORS at
65,535 keeps 65,535 instead of 0, so the unit bench of the register block
must fail with it applied.
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -58,7 +58,7 @@
         end else if (count_clear) begin
             frames <= 16'd0;
             fcs_fails <= 16'd0;
-            phr_errors <= 16'd0;
+            phr_errors <= (ev_phr_error & &phr_errors) ? phr_errors : 16'd0;
             rs_fails <= 16'd0;
         end else begin
             frames <= frames + {15'd0, ev_frame_done};
