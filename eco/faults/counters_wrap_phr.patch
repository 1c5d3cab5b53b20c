deliberate test bug: PHR_ERRORS wraps from 65,535 to 0 as in release 1.1,
so the testbench's saturation run must fail with it applied.
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -46,7 +46,7 @@
     // FRAMES wraps, since firmware takes the difference of two reads. The
     // three error counters stop at 65,535 until a core reset or a clear.
     wire fcs_count = ev_fcs_fail & ~&fcs_fails;
-    wire phr_count = ev_phr_error & ~&phr_errors;
+    wire phr_count = ev_phr_error;
     wire rs_count = ev_rs_fail & ~&rs_fails;
 
     always @(posedge clk or negedge rst_n) begin
