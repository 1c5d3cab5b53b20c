deliberate test bug: FCS_FAILS wraps from 65,535 to 0 as in release 1.1,
so the unit bench of the register block must fail with it applied.
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -45,7 +45,7 @@
     // Event counters
     // FRAMES wraps, since firmware takes the difference of two reads. The
     // three error counters stop at 65,535 until a core reset or a clear.
-    wire fcs_count = ev_fcs_fail & ~&fcs_fails;
+    wire fcs_count = ev_fcs_fail;
     wire phr_count = ev_phr_error & ~&phr_errors;
     wire rs_count = ev_rs_fail & ~&rs_fails;
 
