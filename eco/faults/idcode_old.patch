deliberate test bug: the TAP's IDCODE reads 0x15744001, the value of
release 1.3 with version 1, instead of 0x25744001, so every top-level run
must fail with it applied.
diff -ruN a/rtl/weardec_tap.v b/rtl/weardec_tap.v
--- a/rtl/weardec_tap.v
+++ b/rtl/weardec_tap.v
@@ -46,7 +46,7 @@
     localparam [3:0] BIST_SELECT = 4'b1010;
     localparam [3:0] BIST_RESULT = 4'b1011;
 
-    localparam [31:0] IDCODE_VALUE = 32'h25744001;
+    localparam [31:0] IDCODE_VALUE = 32'h15744001;
 
     reg  [3:0]  state;
     reg  [3:0]  state_next;
