deliberate test bug: STATUS.COUNT_LIMIT leaves RS_FAILS out, so RS_FAILS
alone at 65,535 reads 0. The unit bench of the register block must fail
with it applied.
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -91,7 +91,7 @@
     // LAST_PHR and STATUS
     // COUNT_LIMIT follows the error counters one cycle late, so it falls
     // on the edge after the one that clears them.
-    wire count_limit = &fcs_fails | &phr_errors | &rs_fails;
+    wire count_limit = &fcs_fails | &phr_errors;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
