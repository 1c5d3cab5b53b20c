Release 1.4 change: STATUS bit 2 COUNT_LIMIT, ID 0x57440002 and IDCODE
0x25744001. RTL, reference model, testbench, unit benches and the netlist
checks' expected identifiers, applied by make to a copy of the tree.

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-21 01:30:40.373921463 +0000
+++ b/model/README.rst	2026-12-21 01:30:40.388754600 +0000
@@ -11,7 +11,9 @@
 packet, the AXI4-Stream beats in order and the four counters. It follows
 the data formats and unit functions of ``doc/plan.rst`` and uses only the
 Python 3 standard library. As in release 1.2, ``FRAMES`` wraps at 65,535 and
-the three error counters stop there (``doc/interface.rst`` section 4).
+the three error counters stop there (``doc/interface.rst`` section 4). From
+release 1.4 on, ``STATUS.COUNT_LIMIT`` reads 1 while an error counter stands
+at 65,535, ``ID`` reads 0x57440002 and ``IDCODE`` reads 0x25744001.
 
 The modules are given in the following table.
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 01:30:40.374164245 +0000
+++ b/model/test_model.py	2026-12-21 01:30:40.388986325 +0000
@@ -520,6 +520,24 @@
             result.rs_fails = events
             self.assertEqual(result.counters(), [frames, errors, errors, errors], events)
 
+    def test_count_limit(self):
+        result = weardec_model.Result()
+        result.frames_done = 65535
+        self.assertEqual(result.count_limit(), 0)
+        for name in ('fcs_fails', 'phr_errors', 'rs_fails'):
+            result = weardec_model.Result()
+            setattr(result, name, 65534)
+            self.assertEqual(result.count_limit(), 0, name)
+            setattr(result, name, 65535)
+            self.assertEqual(result.count_limit(), 1, name)
+            setattr(result, name, 70000)
+            self.assertEqual(result.count_limit(), 1, name)
+
+    def test_identifiers(self):
+        self.assertEqual(weardec_model.BLOCK_ID, 0x57440002)
+        self.assertEqual(weardec_model.IDCODE >> 28, 2)
+        self.assertEqual(weardec_model.IDCODE & 0x0FFFFFFF, 0x5744001)
+
     def test_phr_errors_stop_at_limit(self):
         rng = Rng(54)
         error = packet(2, 1, [], phr_length=1, phr_flips=(4, 5))
diff -ruN a/model/weardec_model.py b/model/weardec_model.py
--- a/model/weardec_model.py	2026-12-21 01:30:40.374220738 +0000
+++ b/model/weardec_model.py	2026-12-21 01:30:40.389171994 +0000
@@ -11,6 +11,9 @@
 COUNTER_MAX = 0xFFFF
 MAX_ERASURES = 8
 
+BLOCK_ID = 0x57440002
+IDCODE = 0x25744001
+
 
 class Beat:
     def __init__(self, start, soft0, soft1):
@@ -69,6 +72,10 @@
         errors = [self.fcs_fails, self.phr_errors, self.rs_fails]
         return [self.frames_done % (COUNTER_MAX + 1)] + [min(count, COUNTER_MAX) for count in errors]
 
+    def count_limit(self):
+        """STATUS.COUNT_LIMIT: an error counter stands at 65,535."""
+        return int(any(count >= COUNTER_MAX for count in self.counters()[1:]))
+
 
 # -----------------------------------------------------------------------------
 # Erasure marking
diff -ruN a/rtl/weardec_regs.v b/rtl/weardec_regs.v
--- a/rtl/weardec_regs.v	2026-12-21 01:30:40.373232557 +0000
+++ b/rtl/weardec_regs.v	2026-12-21 01:30:40.389275787 +0000
@@ -50,7 +50,7 @@
     wire [15:0] phr_errors;
     wire [15:0] rs_fails;
     wire [16:0] last_phr;
-    wire [1:0]  status;
+    wire [2:0]  status;
     wire        clear_toggle;
     wire        ack_toggle;
 
diff -ruN a/rtl/weardec_regs_axil.v b/rtl/weardec_regs_axil.v
--- a/rtl/weardec_regs_axil.v	2026-12-21 01:30:40.373257975 +0000
+++ b/rtl/weardec_regs_axil.v	2026-12-21 01:30:40.389453203 +0000
@@ -28,7 +28,7 @@
     input  wire [15:0] phr_errors,
     input  wire [15:0] rs_fails,
     input  wire [16:0] last_phr,
-    input  wire [1:0]  status,
+    input  wire [2:0]  status,
     output reg  [7:0]  cfg_threshold,
     output reg         cfg_drop_failed,
     output reg         clear_toggle,
@@ -48,7 +48,7 @@
     localparam [5:0] ADDR_LAST_PHR    = 6'h09;
     localparam [5:0] ADDR_COUNT_CLEAR = 6'h0A;
 
-    localparam [31:0] BLOCK_ID        = 32'h57440001;
+    localparam [31:0] BLOCK_ID        = 32'h57440002;
 
     // Byte lanes and address bits that no register uses
     wire unused_inputs = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wstrb[3:2], s_axil_wdata[31:16], s_axil_wdata[7:4]};
@@ -162,7 +162,7 @@
         case (s_axil_araddr[7:2])
             ADDR_ID:         read_value = BLOCK_ID;
             ADDR_CTRL:       read_value = {16'd0, cfg_threshold, 7'd0, cfg_drop_failed};
-            ADDR_STATUS:     read_value = {30'd0, status};
+            ADDR_STATUS:     read_value = {29'd0, status};
             ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
             ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
             ADDR_FRAMES:     read_value = {16'd0, frames};
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v	2026-12-21 01:30:40.373281537 +0000
+++ b/rtl/weardec_regs_core.v	2026-12-21 01:30:40.389557560 +0000
@@ -24,7 +24,7 @@
     output reg  [15:0] phr_errors,
     output reg  [15:0] rs_fails,
     output reg  [16:0] last_phr,
-    output reg  [1:0]  status
+    output reg  [2:0]  status
 );
 
     // Toggle detector history. It follows the toggle on every edge and has
@@ -89,15 +89,19 @@
     end
 
     // LAST_PHR and STATUS
+    // COUNT_LIMIT follows the error counters one cycle late, so it falls
+    // on the edge after the one that clears them.
+    wire count_limit = &fcs_fails | &phr_errors | &rs_fails;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             last_phr <= 17'd0;
-            status <= 2'd0;
+            status <= 3'd0;
         end else begin
             if (cfg_valid) begin
                 last_phr <= {cfg_error, 3'd0, cfg_length, cfg_code, cfg_rate};
             end
-            status <= {bist_busy, core_busy};
+            status <= {count_limit, bist_busy, core_busy};
         end
     end
 
diff -ruN a/rtl/weardec_tap.v b/rtl/weardec_tap.v
--- a/rtl/weardec_tap.v	2026-12-21 01:30:40.373601844 +0000
+++ b/rtl/weardec_tap.v	2026-12-21 01:30:40.389650298 +0000
@@ -46,7 +46,7 @@
     localparam [3:0] BIST_SELECT = 4'b1010;
     localparam [3:0] BIST_RESULT = 4'b1011;
 
-    localparam [31:0] IDCODE_VALUE = 32'h15744001;
+    localparam [31:0] IDCODE_VALUE = 32'h25744001;
 
     reg  [3:0]  state;
     reg  [3:0]  state_next;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 01:30:40.374273723 +0000
+++ b/tb/README.rst	2026-12-21 01:30:40.391487451 +0000
@@ -72,6 +72,21 @@
 ``IRQ_STATUS`` and ``LAST_PHR`` against the case. ``CTRL`` is written from
 the case's meta file and the counters are cleared before each case.
 
+``STATUS.COUNT_LIMIT`` (bit 2) reads 1 while an error counter stands at
+65,535. Only run ``saturation`` takes a counter there, so the bit is expected
+to be 0 in every other run. Every ``STATUS`` read of the bench but the busy
+poll is checked for it. The poll can meet a count on its way, so one more
+``STATUS`` read checks the bit 32 ``clk`` cycles after the poll ends.
+
+The identifiers are given in the following table.
+
+==========  ============  ===============================================
+Register    Value         Read in
+==========  ============  ===============================================
+``ID``      0x57440002    runs ``regs`` and ``resets``
+``IDCODE``  0x25744001    every run (section 4, step 1), run ``mbist``
+==========  ============  ===============================================
+
 3. Runs
 =======
 
@@ -132,8 +147,10 @@
                         ``phr`` and ``drop_failed`` added on top without a
                         clear, and a ``COUNT_CLEAR`` write swept across a
                         PHR error on both ``clk`` phases (section 3.3).
-``saturation``          65,538 PHR errors, a frame and ``COUNT_CLEAR``      error counter limit
-                        with ``PHR_ERRORS`` at 65,535 (section 3.3).
+``saturation``          65,538 PHR errors, a frame and ``COUNT_CLEAR``      error counter limit,
+                        with ``PHR_ERRORS`` at 65,535, ``STATUS``           ``COUNT_LIMIT``
+                        read at each step, then a core reset (section
+                        3.3).
 ======================  ==================================================  ==========================
 
 3.1 Resets
@@ -211,21 +228,43 @@
 ``PHR_ERRORS`` must read 65,534 and then 65,535. Three more PHR errors and a
 frame of case ``short`` follow, after which ``PHR_ERRORS`` must still read
 65,535 and ``FRAMES`` 1. A ``COUNT_CLEAR`` write must then clear all four
-counters, and one more PHR error must read 1. On a counter that wraps, the
+counters, and one more PHR error must read 1. A core reset ends the run,
+after which the four counters must read 0. On a counter that wraps, the
 run fails at the latest at the check after the three extra errors
 (``PHR_ERRORS`` 2).
 
-The run takes 1,640,186 ``clk`` cycles. It is listed in the design file,
+``STATUS`` is read after each of these counter checks and must be as given
+in the following table. During every burst each ``PHR_ERRORS`` read is
+followed by a ``STATUS`` read. Its ``COUNT_LIMIT`` must be 1 once
+``PHR_ERRORS`` has read 65,535 and 0 while fewer than 65,535 PHR errors have
+been sent, so the bit is checked at the ports while the count rises.
+
+================================  ==========
+Step                              ``STATUS``
+================================  ==========
+``PHR_ERRORS`` at 65,534          0
+``PHR_ERRORS`` at 65,535          0x4
+three PHR errors past the limit   0x4
+a frame at the limit              0x4
+``COUNT_CLEAR`` from the limit    0
+one PHR error after the clear     0
+core reset                        0
+================================  ==========
+
+The run takes 1,640,588 ``clk`` cycles. It is listed in the design file,
 so the sign-off command runs it on the RTL, on the synthesis netlist and on
 the final layout's netlist, and in its mutant check, and ``make
 check-counters`` runs it on the final netlist (109 s on final-15). Its
-simulation time in release 1.2 is given in the following table.
+simulation time is given in the following table. The rows of releases 1.1
+and 1.2 are of the run as it was before release 1.4 (1,640,186 cycles).
 
 =========================  ==============================================  =======  ======
 Design                     Simulator                                       Time     Result
 =========================  ==============================================  =======  ======
 release 1.2 RTL            Verilator, built by the sign-off bench check    9.4 s    pass
 release 1.2 RTL            the simulator, ``scripts/counters_netlist.sh``  48 s     pass
+release 1.4 RTL            Verilator, ``--binary --timing``                 11.6 s   pass
+release 1.4 RTL            the simulator, ``scripts/counters_netlist.sh``  33 s     pass
 release 1.1 final netlist  the simulator, ``scripts/counters_netlist.sh``  81 s     fail
 release 1.1 final netlist  Verilator, built as the sign-off gate-level      29.6 s   fail
                            check builds it, up to the failing check
@@ -244,7 +283,7 @@
 Step  Content
 ====  ===============================================================================
 1     ``trst_n`` released with ``tms`` high, then ``tms`` 0, 1, 0, 0 from the first
-      rising edge and IDCODE read (0x15744001).
+      rising edge and IDCODE read (value in section 2).
 2     IDCODE, BYPASS and five unlisted instructions, each register's length shown by
       a marker shifted through it. Test-Logic-Reset by ``tms`` selects IDCODE.
 3     ``BIST_CTRL`` written and read back, START and STOP read as 0; a write without
@@ -265,9 +304,10 @@
 9     A core reset during a BIST clears ``BIST_STATUS`` to 0, and a frame decodes
       afterwards.
 10    START while a frame is held by ``m_axis_tready`` low: ``BIST_STATUS`` is
-      REQUESTED alone and ``STATUS`` bits 0 and 1 are set. STOP then sets ABORTED
-      and clears REQUESTED, and a second START is REQUESTED again. The frame then
-      streams intact, the BIST runs to DONE and a frame decodes afterwards.
+      REQUESTED alone, ``STATUS`` bits 0 and 1 are set and bit 2 is 0. STOP then
+      sets ABORTED and clears REQUESTED, and a second START is REQUESTED again.
+      The frame then streams intact, the BIST runs to DONE and a frame decodes
+      afterwards.
 ====  ===============================================================================
 
 Between two status reads that both show a BIST requested or running,
@@ -305,7 +345,17 @@
 - ``PHR_ERRORS`` reaches its limit only in run ``saturation``.
 - At 65,535 an event that meets a ``COUNT_CLEAR`` and an event before it both
   leave 0, so the ports cannot show the rule for an event and a clear in one
-  cycle at the limit. The unit bench of the register file checks it.
+  cycle at the limit. The unit bench of the register file checks it, and that
+  ``COUNT_LIMIT`` falls with it.
+- ``COUNT_LIMIT`` is set at the ports only by ``PHR_ERRORS``. ``FCS_FAILS``
+  and ``RS_FAILS`` alone at 65,535, ``FRAMES`` at 65,535 (which must leave
+  the bit at 0) and the one-cycle latency of the bit behind the counters are
+  checked only by the unit bench of the register file.
+- The core reset of run ``saturation`` comes after the ``COUNT_CLEAR``, when
+  ``COUNT_LIMIT`` is already 0, so a core reset that leaves the bit set is
+  not shown at the ports. A second run to 65,535 would double the length of
+  the run. The unit bench of the register file checks a core reset with the
+  three error counters at 65,535.
 - Scan (``test_mode``, ``scan_en``, ``scan_in``) is held at 0. The scan shift
   simulation covers the chains.
 - Without a faulty memory the memory mask, go/no-go and the captured address,
diff -ruN a/tb/weardec_tb.sv b/tb/weardec_tb.sv
--- a/tb/weardec_tb.sv	2026-12-21 01:30:40.374328400 +0000
+++ b/tb/weardec_tb.sv	2026-12-21 01:30:40.393249999 +0000
@@ -22,9 +22,12 @@
 localparam logic [7:0] REG_LAST_PHR    = 8'h24;
 localparam logic [7:0] REG_COUNT_CLEAR = 8'h28;
 
-localparam logic [31:0] ID_VALUE   = 32'h5744_0001;
+localparam logic [31:0] ID_VALUE   = 32'h5744_0002;
 localparam logic [31:0] CTRL_RESET = 32'h0000_1000;
 
+// STATUS bit of the error counter limit
+localparam int STATUS_COUNT_LIMIT = 2;
+
 // interrupt bits
 localparam int IRQ_FRAME_DONE = 0;
 localparam int IRQ_FCS_FAIL   = 1;
@@ -39,7 +42,7 @@
 localparam logic [3:0] IR_BIST_RESULT = 4'b1011;
 localparam logic [3:0] IR_BYPASS      = 4'b1111;
 
-localparam logic [31:0] IDCODE_VALUE = 32'h1574_4001;
+localparam logic [31:0] IDCODE_VALUE = 32'h2574_4001;
 
 // BIST_STATUS fields
 localparam int BIST_REQUESTED = 0;
@@ -1100,6 +1103,10 @@
 
 localparam int DRAIN_CYCLES = 20000;
 
+// COUNT_LIMIT is 1 only while an error counter stands at 65,535, which only
+// run saturation reaches.
+bit count_limit_expected = 1'b0;
+
 task automatic set_ctrl(input int threshold, input int drop);
     axil_write(REG_CTRL, {16'h0, 8'(threshold), 7'h0, 1'(drop)}, 4'hF);
 endtask
@@ -1159,6 +1166,12 @@
     end
     wait_clk(32);
     source_run = 1'b0;
+
+    // COUNT_LIMIT once the last count has landed
+    axil_read(REG_STATUS, status);
+    if (status[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
+        fail($sformatf("STATUS %h after traffic, COUNT_LIMIT must read %b", status, count_limit_expected));
+    end
 endtask
 
 task automatic check_counters(input int frames, input int fcs_fails, input int phr_errors, input int rs_fails,
@@ -1417,6 +1430,9 @@
     end
     axil_read(REG_STATUS, status);
     if (status[0] !== 1'b1) fail($sformatf("STATUS %h with the stream held, busy must be set", status));
+    if (status[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
+        fail($sformatf("STATUS %h with the stream held, COUNT_LIMIT must read %b", status, count_limit_expected));
+    end
     $display("stream held: input stalled at beat %0d of %0d", source_position, beat_count);
     sink_hold = 1'b0;
     wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
@@ -1478,6 +1494,10 @@
     if (status[0] !== 1'b1) begin
         fail($sformatf("STATUS %h while a frame waits on the stream, busy must be set", status));
     end
+    if (status[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
+        fail($sformatf("STATUS %h while a frame waits on the stream, COUNT_LIMIT must read %b",
+                       status, count_limit_expected));
+    end
 endtask
 
 task automatic start_short_case(input int extra_clears, input string what);
@@ -1938,6 +1958,9 @@
                 while (clk_edges < start_edge + read_at) @(negedge clk);
                 axil_read(REG_STATUS, data);
                 read_edge = axil_read_clk_edge;
+                if (data[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
+                    fail($sformatf("STATUS %h before a frame streams, COUNT_LIMIT must read %b", data, count_limit_expected));
+                end
             end
         end
     join
@@ -2045,8 +2068,11 @@
 
 // PHR_ERRORS read while a burst runs. A read never falls below the one
 // before it and never exceeds the PHRs taken so far, counted from base.
+// STATUS is read after each count. COUNT_LIMIT must be 1 once the count
+// read 65,535, and 0 while fewer than 65,535 PHR errors were sent.
 task automatic poll_error_count(input longint base_taken, input int start_value, output int reads);
     logic [31:0] data;
+    logic [31:0] status;
     longint      previous;
     longint      taken;
     previous = start_value;
@@ -2060,6 +2086,15 @@
         end
         previous = data;
         reads++;
+
+        axil_read(REG_STATUS, status);
+        taken = longint'(start_value) + phr_taken - base_taken;
+        if (previous == COUNTER_MAX && status[STATUS_COUNT_LIMIT] !== 1'b1) begin
+            fail($sformatf("STATUS %h after PHR_ERRORS read %0d, COUNT_LIMIT must be set", status, previous));
+        end
+        if (taken < COUNTER_MAX && status[STATUS_COUNT_LIMIT] !== 1'b0) begin
+            fail($sformatf("STATUS %h with %0d PHR errors sent, COUNT_LIMIT must be clear", status, taken));
+        end
         wait_aclk(50 + random_below(200));
     end
 endtask
@@ -2192,7 +2227,11 @@
 endtask
 
 // PHR_ERRORS driven to 65,535 through the ports, then held by further
-// events and by a frame, and cleared by COUNT_CLEAR.
+// events and by a frame, and cleared by COUNT_CLEAR. STATUS.COUNT_LIMIT
+// follows the count, and a core reset at the end clears the counters and
+// STATUS.
+localparam logic [31:0] STATUS_AT_LIMIT = 32'(1 << STATUS_COUNT_LIMIT);
+
 task automatic run_saturation();
     real    cycles;
     longint start_edge;
@@ -2206,12 +2245,16 @@
 
     error_burst_polled(COUNTER_MAX - 1, 0, cycles);
     check_counters(0, 0, COUNTER_MAX - 1, 0, "one below the limit");
+    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT one below the limit");
+    count_limit_expected = 1'b1;
     error_burst_polled(1, COUNTER_MAX - 1, cycles);
     check_counters(0, 0, COUNTER_MAX, 0, "at the limit");
+    axil_expect(REG_STATUS, STATUS_AT_LIMIT, "COUNT_LIMIT at the limit");
 
     // further errors and a good frame
     error_burst_polled(3, COUNTER_MAX, cycles);
     check_counters(0, 0, COUNTER_MAX, 0, "three PHR errors past the limit");
+    axil_expect(REG_STATUS, STATUS_AT_LIMIT, "COUNT_LIMIT three PHR errors past the limit");
     load_case("short");
     frame_packet = first_frame_packet();
     if (frame_packet < 0) begin
@@ -2224,13 +2267,29 @@
     check_counters(1, fcs_fails, COUNTER_MAX, 0, "a frame with PHR_ERRORS at the limit");
     axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR) | 32'(1 << IRQ_FRAME_DONE) | 32'(fcs_fails << IRQ_FCS_FAIL),
                 "at the limit");
+    axil_expect(REG_STATUS, STATUS_AT_LIMIT, "COUNT_LIMIT after a frame at the limit");
 
     // COUNT_CLEAR from the limit, and counting again
     count_clear();
+    count_limit_expected = 1'b0;
     check_counters(0, 0, 0, 0, "COUNT_CLEAR at the limit");
+    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT after COUNT_CLEAR at the limit");
     find_error_packet();
     error_burst_polled(1, 0, cycles);
     check_counters(0, 0, 1, 0, "one PHR error after the clear");
+    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT one PHR error after the clear");
+
+    // core reset, which clears the counters and STATUS
+    @(negedge clk);
+    rst_n = 1'b0;
+    core_reset_window = 1'b1;
+    wait_clk(RESET_CYCLES);
+    rst_n = 1'b1;
+    wait_clk(RESET_LAG + 1);
+    core_reset_window = 1'b0;
+    cfg_held = '0;
+    check_counters(0, 0, 0, 0, "core reset after the limit");
+    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT after a core reset");
     $display("FIGURE saturation_cycles %0d", clk_edges - start_edge);
 endtask
 
@@ -2578,6 +2637,10 @@
         if (data[1:0] !== 2'b11) begin
             fail($sformatf("STATUS %h while a frame is held and a BIST is requested, busy and BIST must be set", data));
         end
+        if (data[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
+            fail($sformatf("STATUS %h while a frame is held and a BIST is requested, COUNT_LIMIT must read %b",
+                           data, count_limit_expected));
+        end
 
         // STOP of a requested BIST, then START again
         bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b0, 1'b1), captured);
diff -ruN a/tests/checks/mbist_netlist_tb.sv b/tests/checks/mbist_netlist_tb.sv
--- a/tests/checks/mbist_netlist_tb.sv	2026-12-21 01:30:40.375929334 +0000
+++ b/tests/checks/mbist_netlist_tb.sv	2026-12-21 01:30:40.402994815 +0000
@@ -518,7 +518,7 @@
         tap_steps(1'b1, 5);
         tap_steps(1'b0, 1);
         tap_dr(82'd0, 32, idcode);
-        if (idcode[31:0] !== 32'h1574_4001) begin
+        if (idcode[31:0] !== 32'h2574_4001) begin
             error($sformatf("IDCODE 0x%08h", idcode[31:0]));
         end
 
diff -ruN a/tests/checks/reset_xcheck_tb.sv b/tests/checks/reset_xcheck_tb.sv
--- a/tests/checks/reset_xcheck_tb.sv	2026-12-21 01:30:40.375955927 +0000
+++ b/tests/checks/reset_xcheck_tb.sv	2026-12-21 01:30:40.400678359 +0000
@@ -324,7 +324,7 @@
     task automatic axil_traffic();
         logic [31:0] data;
         axil_read(8'h00, data);
-        if (data !== 32'h5744_0001) begin
+        if (data !== 32'h5744_0002) begin
             error($sformatf("ID read 0x%08h", data));
         end
         axil_write(8'h10, 32'h0000_000F);
@@ -368,7 +368,7 @@
         end
         tap_step(1'b1, 1'b0, bit_out);
         tap_step(1'b0, 1'b0, bit_out);
-        if (idcode !== 32'h1574_4001) begin
+        if (idcode !== 32'h2574_4001) begin
             error($sformatf("IDCODE read 0x%08h", idcode));
         end
     endtask
diff -ruN a/tests/unit/mbist/tb_mbist.sv b/tests/unit/mbist/tb_mbist.sv
--- a/tests/unit/mbist/tb_mbist.sv	2026-12-21 01:30:40.376705639 +0000
+++ b/tests/unit/mbist/tb_mbist.sv	2026-12-21 01:30:40.394991587 +0000
@@ -834,7 +834,7 @@
     localparam logic [3:0] BIST_SELECT = 4'b1010;
     localparam logic [3:0] BIST_RESULT = 4'b1011;
     localparam logic [3:0] BYPASS      = 4'b1111;
-    localparam logic [31:0] IDCODE_VALUE = 32'h15744001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h25744001;
 
     logic [3:0] current_ir = IDCODE;
 
diff -ruN a/tests/unit/regs/tb_regs.sv b/tests/unit/regs/tb_regs.sv
--- a/tests/unit/regs/tb_regs.sv	2026-12-21 01:30:40.376818204 +0000
+++ b/tests/unit/regs/tb_regs.sv	2026-12-21 01:30:40.396972275 +0000
@@ -149,6 +149,9 @@
     localparam [7:0] LAST_PHR    = 8'h24;
     localparam [7:0] COUNT_CLEAR = 8'h28;
 
+    localparam [31:0] BLOCK_ID     = 32'h57440002;
+    localparam [31:0] STATUS_LIMIT = 32'h4;
+
     int errors = 0;
 
     task automatic fail(input string message);
@@ -325,11 +328,40 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // COUNT_LIMIT monitor
+    // ------------------------------------------------------------------------
+    // STATUS bit 2 must equal, at every falling edge of clk, the limit of the
+    // error counters seen at the falling edge before, and 0 in a core reset.
+    // Only the first edge of each stretch of mismatches is reported.
+    wire [2:0]  core_status = dut.status;
+    reg  [15:0] limit_counts [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
+    reg         limit_before = 1'b0;
+    reg         limit_last = 1'b0;
+    reg         limit_wrong = 1'b0;
+    int         limit_rises = 0;
+    int         limit_falls = 0;
+
+    always @(negedge clk) begin
+        logic expected;
+        expected = rst_n ? limit_before : 1'b0;
+        if (core_status[2] !== expected && !limit_wrong) begin
+            fail($sformatf("STATUS.COUNT_LIMIT %b, expected %b one clk cycle after FRAMES %0d FCS_FAILS %0d PHR_ERRORS %0d RS_FAILS %0d",
+                           core_status[2], expected, limit_counts[0], limit_counts[1], limit_counts[2], limit_counts[3]));
+        end
+        limit_wrong = core_status[2] !== expected;
+        if (core_status[2] === 1'b1 && !limit_last) limit_rises++;
+        if (core_status[2] === 1'b0 && limit_last) limit_falls++;
+        limit_last = core_status[2];
+        limit_counts = '{dut.frames, dut.fcs_fails, dut.phr_errors, dut.rs_fails};
+        limit_before = &dut.fcs_fails | &dut.phr_errors | &dut.rs_fails;
+    end
+
+    // ------------------------------------------------------------------------
     // Tests
     // ------------------------------------------------------------------------
     task automatic test_reset_values;
         $display("test reset_values");
-        check_read(ID, 32'h57440001);
+        check_read(ID, BLOCK_ID);
         check_read(CTRL, 32'h00001000);
         check_read(STATUS, 0);
         check_read(IRQ_STATUS, 0);
@@ -378,7 +410,7 @@
         axi_write(8'h2C, 32'hFFFFFFFF, 4'hF);
         axi_write(8'h40, 32'hFFFFFFFF, 4'hF);
         axi_write(8'hFC, 32'hFFFFFFFF, 4'hF);
-        check_read(ID, 32'h57440001);
+        check_read(ID, BLOCK_ID);
         check_read(CTRL, 32'h00002200);
         check_read(STATUS, 0);
         check_read(IRQ_STATUS, 0);
@@ -582,7 +614,7 @@
         arvalid = 1'b1;
         araddr = CTRL;
         aclk_cycles(10);
-        if (!rvalid || rdata !== 32'h57440001) fail("rvalid or rdata not held while rready low");
+        if (!rvalid || rdata !== BLOCK_ID) fail("rvalid or rdata not held while rready low");
         if (read_fires != issued_reads + 1) fail("read taken while data was pending");
         rready_mode = 0;
         while (!r_fire) aclk_cycles(1);
@@ -613,7 +645,7 @@
                 for (int n = 0; n < 150; n++) begin
                     aclk_cycles($urandom_range(0, 2));
                     case (n % 3)
-                        0: check_read(ID, 32'h57440001);
+                        0: check_read(ID, BLOCK_ID);
                         1: check_read(IRQ_ENABLE, 32'h3);
                         default: check_read(8'h30, 0);
                     endcase
@@ -691,11 +723,13 @@
         pulse_events(4'b1111, 65533);
         aclk_cycles(3);
         check_counters(65533, 65533, 65533, 65533);
+        check_read(STATUS, 0);
 
         // FRAMES to 65,535 and over
         pulse_events(4'b0001, 2);
         aclk_cycles(3);
         check_counters(65535, 65533, 65533, 65533);
+        check_read(STATUS, 0);
         pulse_events(4'b0001, 1);
         aclk_cycles(3);
         check_counters(0, 65533, 65533, 65533);
@@ -704,6 +738,7 @@
         pulse_events(4'b0010, 2);
         aclk_cycles(3);
         check_counters(0, 65535, 65533, 65533);
+        check_read(STATUS, STATUS_LIMIT);
         pulse_events(4'b1111, 1);
         aclk_cycles(3);
         check_counters(1, 65535, 65534, 65534);
@@ -713,6 +748,7 @@
         pulse_events(4'b1111, 1);
         aclk_cycles(3);
         check_counters(2, 65535, 65535, 65535);
+        check_read(STATUS, STATUS_LIMIT);
 
         // held through further events, together and alone
         pulse_events(4'b1111, 1000);
@@ -724,13 +760,16 @@
         end
         aclk_cycles(3);
         check_counters(1002, 65535, 65535, 65535);
+        check_read(STATUS, STATUS_LIMIT);
 
         // COUNT_CLEAR at the limit, then counting again
         count_clear();
         check_counters(0, 0, 0, 0);
+        check_read(STATUS, 0);
         pulse_events(4'b1110, 1);
         aclk_cycles(3);
         check_counters(0, 1, 1, 1);
+        check_read(STATUS, 0);
         count_clear();
 
         test_clear_at_limit();
@@ -778,6 +817,7 @@
             pulse_events(4'b1110, 65535);
             aclk_cycles(3);
             check_counters(0, 65535, 65535, 65535);
+            check_read(STATUS, STATUS_LIMIT);
             fork
                 axi_write(COUNT_CLEAR, 32'h1, 4'hF);
                 begin
@@ -795,6 +835,7 @@
             end
             kept = k > 0 ? 1 : 0;
             check_counters(kept, kept, kept, kept);
+            check_read(STATUS, 0);
             count_clear();
         end
         if (!(covered[0] && covered[1] && covered[2])) begin
@@ -802,6 +843,70 @@
         end
     endtask
 
+    // STATUS.COUNT_LIMIT with each error counter alone at 65,535 and the
+    // others one below, with FRAMES at 65,535, after COUNT_CLEAR and in and
+    // after a core reset.
+    task automatic test_count_limit;
+        logic [3:0] mask;
+        int         counts [4];
+        $display("test count_limit");
+        count_clear();
+        axi_write(IRQ_STATUS, 32'hF, 4'hF);
+
+        // FRAMES takes no part
+        pulse_events(4'b1111, 65534);
+        aclk_cycles(3);
+        check_counters(65534, 65534, 65534, 65534);
+        check_read(STATUS, 0);
+        pulse_events(4'b0001, 1);
+        aclk_cycles(3);
+        check_counters(65535, 65534, 65534, 65534);
+        check_read(STATUS, 0);
+
+        // each error counter alone, cleared by COUNT_CLEAR
+        for (int bit_index = 1; bit_index < 4; bit_index++) begin
+            mask = 4'b1 << bit_index;
+            if (bit_index > 1) begin
+                pulse_events(4'b1110, 65534);
+                aclk_cycles(3);
+                check_counters(0, 65534, 65534, 65534);
+                check_read(STATUS, 0);
+            end
+            pulse_events(mask, 1);
+            aclk_cycles(3);
+            counts = '{bit_index > 1 ? 0 : 65535, 65534, 65534, 65534};
+            counts[bit_index] = 65535;
+            check_counters(counts[0], counts[1], counts[2], counts[3]);
+            check_read(STATUS, STATUS_LIMIT);
+            pulse_events(mask, 3);
+            aclk_cycles(3);
+            check_read(STATUS, STATUS_LIMIT);
+            count_clear();
+            check_counters(0, 0, 0, 0);
+            check_read(STATUS, 0);
+        end
+
+        // core reset at the limit
+        pulse_events(4'b1110, 65535);
+        aclk_cycles(3);
+        check_read(STATUS, STATUS_LIMIT);
+        core_reset_request = 1'b1;
+        aclk_cycles(5);
+        check_read(STATUS, 0);
+        check_counters(0, 0, 0, 0);
+        core_reset_request = 1'b0;
+        while (!rst_n) clk_cycles(1);
+        aclk_cycles(2);
+        check_read(STATUS, 0);
+        check_counters(0, 0, 0, 0);
+        pulse_events(4'b1110, 1);
+        aclk_cycles(3);
+        check_counters(0, 1, 1, 1);
+        check_read(STATUS, 0);
+        count_clear();
+        axi_write(IRQ_STATUS, 32'hF, 4'hF);
+    endtask
+
     // Toggle values at each reset assertion, both must be seen
     bit [1:0] commands_at_reset [2];
     bit [1:0] acks_at_reset [2];
@@ -945,7 +1050,11 @@
         if (only == "all" || only == "count_clear") test_count_clear();
         if (only == "all" || only == "saturation") test_saturation();
         if (only == "all" || only == "resets") test_resets();
+        if (only == "all" || only == "count_limit") test_count_limit();
         aclk_cycles(4);
+        if (only == "all" && (limit_rises == 0 || limit_falls == 0)) begin
+            fail($sformatf("STATUS.COUNT_LIMIT rose %0d and fell %0d times, both needed", limit_rises, limit_falls));
+        end
         if (errors == 0) $display("PASS tb_regs phase %0d", phase);
         else $display("FAIL tb_regs phase %0d: %0d errors", phase, errors);
         if (errors != 0) $fatal(1, "tb_regs failed");
diff -ruN a/tests/unit/top/tb_top.sv b/tests/unit/top/tb_top.sv
--- a/tests/unit/top/tb_top.sv	2026-12-21 01:30:40.377200364 +0000
+++ b/tests/unit/top/tb_top.sv	2026-12-21 01:30:40.398759744 +0000
@@ -383,7 +383,7 @@
         aclk_cycles(1);
 
         $display("test registers");
-        check_read(8'h00, 32'h57440001);
+        check_read(8'h00, 32'h57440002);
         check_read(8'h04, 32'h00001000);
         check_read(8'h08, 32'h0);
         if (dut.cfg_threshold !== meta[3][7:0]) axi_write(8'h04, {16'd0, meta[3][7:0], 7'd0, meta[4][0]});
@@ -392,7 +392,7 @@
         $display("test tap");
         tap_step(1'b0);
         tap_shift_dr(32, idcode);
-        if (idcode[31:0] !== 32'h15744001) fail($sformatf("IDCODE 0x%08x", idcode[31:0]));
+        if (idcode[31:0] !== 32'h25744001) fail($sformatf("IDCODE 0x%08x", idcode[31:0]));
 
         $display("test case %s", case_name);
         run_case();
