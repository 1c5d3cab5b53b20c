deliberate test bug: ID reads 0x57440001, the value of release 1.3, instead
of 0x57440002, so the unit bench of the register block and the top-level
runs regs and resets must fail with it applied.
diff -ruN a/rtl/weardec_regs_axil.v b/rtl/weardec_regs_axil.v
--- a/rtl/weardec_regs_axil.v
+++ b/rtl/weardec_regs_axil.v
@@ -48,7 +48,7 @@
     localparam [5:0] ADDR_LAST_PHR    = 6'h09;
     localparam [5:0] ADDR_COUNT_CLEAR = 6'h0A;
 
-    localparam [31:0] BLOCK_ID        = 32'h57440002;
+    localparam [31:0] BLOCK_ID        = 32'h57440001;
 
     // Byte lanes and address bits that no register uses
     wire unused_inputs = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wstrb[3:2], s_axil_wdata[31:16], s_axil_wdata[7:4]};
