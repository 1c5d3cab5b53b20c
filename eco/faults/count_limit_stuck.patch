deliberate test bug: STATUS.COUNT_LIMIT is stuck at 0, so it never reports
an error counter at 65,535. The unit bench of the register block and the
top-level run saturation must fail with it applied.
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -91,7 +91,7 @@
     // LAST_PHR and STATUS
     // COUNT_LIMIT follows the error counters one cycle late, so it falls
     // on the edge after the one that clears them.
-    wire count_limit = &fcs_fails | &phr_errors | &rs_fails;
+    wire count_limit = 1'b0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
