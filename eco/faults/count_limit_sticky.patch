deliberate test bug: STATUS.COUNT_LIMIT, once set, holds through a
COUNT_CLEAR write and falls only with a core reset, so the unit bench of
the register block must fail with it applied.
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -101,7 +101,7 @@
             if (cfg_valid) begin
                 last_phr <= {cfg_error, 3'd0, cfg_length, cfg_code, cfg_rate};
             end
-            status <= {count_limit, bist_busy, core_busy};
+            status <= {count_limit | status[2], bist_busy, core_busy};
         end
     end
 
