Release 1.2 change: FCS_FAILS, PHR_ERRORS and RS_FAILS stop at 65,535, and
FRAMES keeps wrapping. RTL, reference model, benches and the saturation
script. make applies it with patch -p1 to a copy of the tree in build/eco/src.

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -10,7 +10,8 @@
 threshold and drop_failed settings, and returns the ``cfg_*`` word of every
 packet, the AXI4-Stream beats in order and the four counters. It follows
 the data formats and unit functions of ``doc/plan.rst`` and uses only the
-Python 3 standard library.
+Python 3 standard library. As in release 1.2, ``FRAMES`` wraps at 65,535 and
+the three error counters stop there (``doc/interface.rst`` section 4).
 
 The modules are given in the following table.
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -510,6 +510,25 @@
         self.assertEqual(kept.counters(), dropped.counters())
         self.assertEqual(dropped.counters(), [4, 2, 0, 0])
 
+    def test_counter_limits(self):
+        result = weardec_model.Result()
+        for events, frames, errors in ((65534, 65534, 65534), (65535, 65535, 65535),
+                                       (65536, 0, 65535), (65541, 5, 65535)):
+            result.frames_done = events
+            result.fcs_fails = events
+            result.phr_errors = events
+            result.rs_fails = events
+            self.assertEqual(result.counters(), [frames, errors, errors, errors], events)
+
+    def test_phr_errors_stop_at_limit(self):
+        rng = Rng(54)
+        error = packet(2, 1, [], phr_length=1, phr_flips=(4, 5))
+        beats = error * 65537 + packet(2, 0, frame_octets(rng, 6))
+        result = run(beats)
+        self.assertEqual(len(result.cfg_words), 65538)
+        self.assertEqual(result.phr_errors, 65537)
+        self.assertEqual(result.counters(), [1, 0, 65535, 0])
+
     def test_truncated_packet_rejected(self):
         beats = packet(2, 1, frame_octets(Rng(53), 10))
         with self.assertRaises(ValueError):
diff -ruN a/model/weardec_model.py b/model/weardec_model.py
--- a/model/weardec_model.py
+++ b/model/weardec_model.py
@@ -8,7 +8,7 @@
 import rs
 import viterbi
 
-COUNTER_MASK = 0xFFFF
+COUNTER_MAX = 0xFFFF
 MAX_ERASURES = 8
 
 
@@ -64,8 +64,10 @@
         self.rs_fails = 0
 
     def counters(self):
-        return [self.frames_done & COUNTER_MASK, self.fcs_fails & COUNTER_MASK,
-                self.phr_errors & COUNTER_MASK, self.rs_fails & COUNTER_MASK]
+        """Register values after the events since a core reset. FRAMES
+        wraps and the error counters stop at 65,535."""
+        errors = [self.fcs_fails, self.phr_errors, self.rs_fails]
+        return [self.frames_done % (COUNTER_MAX + 1)] + [min(count, COUNTER_MAX) for count in errors]
 
 
 # -----------------------------------------------------------------------------
diff -ruN a/rtl/weardec_regs_core.v b/rtl/weardec_regs_core.v
--- a/rtl/weardec_regs_core.v
+++ b/rtl/weardec_regs_core.v
@@ -43,6 +43,12 @@
     wire event_ack = (ack_toggle ^ ack_seen) & both_run;
 
     // Event counters
+    // FRAMES wraps, since firmware takes the difference of two reads. The
+    // three error counters stop at 65,535 until a core reset or a clear.
+    wire fcs_count = ev_fcs_fail & ~&fcs_fails;
+    wire phr_count = ev_phr_error & ~&phr_errors;
+    wire rs_count = ev_rs_fail & ~&rs_fails;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             frames <= 16'd0;
@@ -56,9 +62,9 @@
             rs_fails <= 16'd0;
         end else begin
             frames <= frames + {15'd0, ev_frame_done};
-            fcs_fails <= fcs_fails + {15'd0, ev_fcs_fail};
-            phr_errors <= phr_errors + {15'd0, ev_phr_error};
-            rs_fails <= rs_fails + {15'd0, ev_rs_fail};
+            fcs_fails <= fcs_fails + {15'd0, fcs_count};
+            phr_errors <= phr_errors + {15'd0, phr_count};
+            rs_fails <= rs_fails + {15'd0, rs_count};
         end
     end
 
diff -ruN a/scripts/counters_netlist.sh b/scripts/counters_netlist.sh
--- a/scripts/counters_netlist.sh
+++ b/scripts/counters_netlist.sh
@@ -0,0 +1,89 @@
+#!/bin/bash
+# ============================================================================
+# counters_netlist.sh : counter saturation run of the testbench on a netlist
+# ============================================================================
+# Usage: counters_netlist.sh NETLIST.v|rtl [RUN...]
+set -u
+
+REPO=$(cd "$(dirname "$0")/.." && pwd)
+PDK_ROOT=${PDK_ROOT:-/opt/pdk}
+KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
+PERIOD_NS=8.68
+
+fail() {
+    echo "counters_netlist: FAIL: $*"
+    exit 1
+}
+
+design=${1:-}
+shift || true
+if [ "$design" = rtl ]; then
+    label=rtl
+else
+    [ -f "$design" ] || fail "usage: counters_netlist.sh NETLIST.v|rtl [RUN...]; no netlist '$design'"
+    design=$(readlink -f "$design")
+    label=$(basename "$design" .v)
+fi
+runs=${*:-saturation}
+
+# The simulator command comes from the tool include (SIMULATOR).
+[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
+command -v ${SIMULATOR%% *} > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
+[ -f "$REPO/tb/weardec_tb.sv" ] || fail "no testbench tb/weardec_tb.sv"
+[ -d "$REPO/tests/cases" ] || fail "no case folder tests/cases"
+WORK=${CHECK_WORK:-/var/cache/weardec/checks/counters_netlist/$label}
+mkdir -p "$WORK"
+
+# ----------------------------------------------------------------------------
+# File list
+# ----------------------------------------------------------------------------
+{
+    echo "+define+FUNCTIONAL"
+    echo "--timescale 1ns/1ps"
+    if [ "$label" = rtl ]; then
+        ls "${RTL_DIR:-$REPO/rtl}"/*.v
+    else
+        echo "+nospecify"
+        echo "$design"
+    fi
+    for file in "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
+        [ -f "$file" ] || fail "no cell model $file"
+        echo "-v $file"
+    done
+    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
+                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
+                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
+        [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no SRAM model $macro"
+        echo "-v $KIT/sg13g2_sram/verilog/$macro.v"
+    done
+    echo "$REPO/tb/weardec_tb.sv"
+} > "$WORK/design.f"
+
+# ----------------------------------------------------------------------------
+# Runs
+# ----------------------------------------------------------------------------
+# The testbench reads its cases from tests/cases, so it runs in the
+# repository root.
+failures=0
+count=0
+for name in $runs; do
+    count=$((count + 1))
+    log=$WORK/$name.log
+    status=0
+    start=$(date +%s)
+    (cd "$REPO" && timeout 3600 $SIMULATOR -f "$WORK/design.f" --top weardec_tb "+test=$name" \
+        "+period_ns=$PERIOD_NS") > "$log" 2>&1 || status=$?
+    seconds=$(( $(date +%s) - start ))
+    if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL\|^MISMATCH" "$log"; then
+        cycles=$(grep -m 1 "^FIGURE saturation_cycles" "$log" | awk '{print $3}')
+        echo "PASS $label $name (${cycles:-?} cycles, $seconds s)"
+    else
+        echo "FAIL $label $name, exit $status, $seconds s (see $log)"
+        grep -m 12 "^MISMATCH\|^BENCH\|rror" "$log" | sed 's/^/    /'
+        failures=$((failures + 1))
+    fi
+done
+
+[ $count -gt 0 ] || fail "no run selected"
+echo "counters_netlist $label: $failures of $count runs failed"
+[ $failures -eq 0 ]
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,9 +32,11 @@
 before the rising edge of ``tck``. ``test_mode``, ``scan_en`` and
 ``scan_in`` are held at 0.
 
-A watchdog ends a run with ``BENCH FAIL`` after 400,000 ``clk`` cycles. The
-ten runs of ``design.json`` take about 5 s of simulation together on the RTL
-(5.2 s in the bench check of the sign-off command).
+A watchdog ends a run with ``BENCH FAIL`` after 400,000 ``clk`` cycles, or
+after 4,000,000 in the run ``saturation``. The twelve runs of release 1.2's
+design file ``eco/design_eco1.json`` take 19.1 s of simulation together in
+the bench check of the sign-off command on the release 1.2 RTL, 9.4 s of it
+in run ``saturation``.
 
 2. Checks in every run
 ======================
@@ -125,6 +127,13 @@
                         Then ``STATUS`` read on every ``clk`` edge of the
                         12 cycles before a frame's first stream beat.
 ``mbist``               The TAP and the memory BIST, section 4.             S2, S6, R8 (function)
+``counters``            300 and then 5 PHR errors back to back with         counters, ``COUNT_CLEAR``
+                        ``PHR_ERRORS`` read during the bursts, cases
+                        ``phr`` and ``drop_failed`` added on top without a
+                        clear, and a ``COUNT_CLEAR`` write swept across a
+                        PHR error on both ``clk`` phases (section 3.3).
+``saturation``          65,538 PHR errors, a frame and ``COUNT_CLEAR``      error counter limit
+                        with ``PHR_ERRORS`` at 65,535 (section 3.3).
 ======================  ==================================================  ==========================
 
 3.1 Resets
@@ -179,6 +188,51 @@
 at or before the first stream beat must see busy set, and the run fails
 unless each of the 13 edges was read.
 
+3.3 Counters
+------------
+
+The error counters are driven through the ports by PHR errors, which are the
+shortest event. The PHR in error of case ``phr`` is offered again from its
+start beat right after each beat 20, so each start beat waits for the header
+result as in run ``phr``. A PHR error then takes 25 ``clk`` cycles. While a
+burst runs, ``PHR_ERRORS`` is read at random intervals, and a read must never
+fall below the one before it or exceed the PHR errors sent.
+
+In run ``counters`` the cases ``phr`` and ``drop_failed`` follow the two
+bursts without a clear, and after each case the four counters must equal the
+sum of the counts so far. The specification gives no latency for
+``COUNT_CLEAR``, so a clear that meets a count is checked through its
+outcome alone. The handshake edge of the write is swept over 32
+``s_axil_aclk`` edges across one PHR error. ``PHR_ERRORS`` must then read 1
+for every early write and 0 from some edge on, and both outcomes must be
+seen. The sweep is repeated with the packet one ``clk`` cycle later.
+
+Run ``saturation`` sends 65,534 PHR errors and then one more, and
+``PHR_ERRORS`` must read 65,534 and then 65,535. Three more PHR errors and a
+frame of case ``short`` follow, after which ``PHR_ERRORS`` must still read
+65,535 and ``FRAMES`` 1. A ``COUNT_CLEAR`` write must then clear all four
+counters, and one more PHR error must read 1. On a counter that wraps, the
+run fails at the latest at the check after the three extra errors
+(``PHR_ERRORS`` 2).
+
+The run takes 1,640,186 ``clk`` cycles. It is listed in release 1.2's
+design file, so the sign-off command runs it on the RTL, on the synthesis
+netlist and on the ECO layout's netlist, and in its mutant check. Its
+simulation time is given in the following table.
+
+=========================  ==============================================  =======  ======
+Design                     Simulator                                       Time     Result
+=========================  ==============================================  =======  ======
+release 1.2 RTL            Verilator, built by the sign-off bench check    9.4 s    pass
+release 1.2 RTL            the simulator, ``scripts/counters_netlist.sh``  48 s     pass
+release 1.1 final netlist  the simulator, ``scripts/counters_netlist.sh``  81 s     fail
+release 1.1 final netlist  Verilator, built as the sign-off gate-level      29.6 s   fail
+                           check builds it, up to the failing check
+=========================  ==============================================  =======  ======
+
+``scripts/counters_netlist.sh`` runs it on a netlist or on the RTL. The
+release 1.1 netlist wraps, so its run fails with ``PHR_ERRORS`` at 2.
+
 4. Memory BIST run
 ==================
 
@@ -233,6 +287,8 @@
 ``cycles``                   workload     the window in ``clk`` cycles
 ``header_cycles``            every run    worst header latency of the run
 ``bist_march_cycles``        mbist        ``sym_ready`` low for March C- on all memories
+``phr_error_cycles``         counters     ``clk`` cycles per PHR error in a burst
+``saturation_cycles``        saturation   length of the run in ``clk`` cycles
 ===========================  ===========  ====================================================
 
 6. Limits
@@ -241,7 +297,14 @@
 The bench does not reach the following, and other checks or nothing cover
 them.
 
-- The counters' wrap at 65,535 is not reached.
+- ``FRAMES`` is not taken past 65,535, and ``FCS_FAILS`` and ``RS_FAILS`` are
+  not taken to their limit, because 65,535 frames take far longer than any
+  run. The unit bench of the register file covers them with the core events
+  driven directly.
+- ``PHR_ERRORS`` reaches its limit only in run ``saturation``.
+- At 65,535 an event that meets a ``COUNT_CLEAR`` and an event before it both
+  leave 0, so the ports cannot show the rule for an event and a clear in one
+  cycle at the limit. The unit bench of the register file checks it.
 - Scan (``test_mode``, ``scan_en``, ``scan_in``) is held at 0. The scan shift
   simulation covers the chains.
 - Without a faulty memory the memory mask, go/no-go and the captured address,
diff -ruN a/tb/weardec_tb.sv b/tb/weardec_tb.sv
--- a/tb/weardec_tb.sv
+++ b/tb/weardec_tb.sv
@@ -434,6 +434,7 @@
 
 int     phr_packet_q [$];
 longint phr_edge_q [$];
+longint phr_taken = 0;
 
 task automatic source_start(input int first, input int last);
     @(posedge clk);
@@ -486,6 +487,7 @@
             if (offset == PHR_BEATS - 1) begin
                 phr_packet_q.push_back(packet);
                 phr_edge_q.push_back(clk_edges + 1);
+                phr_taken = phr_taken + 1;
                 if (packet_error(packet) && source_skip_from < 0) begin
                     source_wait = 1'b1;
                     source_wait_packet = packet;
@@ -2003,6 +2005,236 @@
 endtask
 
 // ============================================================================
+// Runs: counters and saturation
+// ============================================================================
+
+localparam int COUNTER_MAX = 65535;
+
+// PHR errors back to back. The error PHR is offered again from its start
+// beat right after each beat 20, so every start beat waits in the input
+// stage for the header result, as in start_after_error. The loop is opened
+// two cycles after the last PHR but one is taken, when the source has made
+// its last jump.
+task automatic send_error_burst(input int count, output real cycles_per_error);
+    longint first_taken;
+    longint first_edge;
+    int     first;
+
+    cycles_per_error = 0.0;
+    if (error_packet < 0 || count < 1) return;
+    first = packet_first[error_packet];
+    first_taken = phr_taken;
+    source_skip_from = count > 1 ? first + PHR_BEATS : -1;
+    source_skip_to = first;
+    source_start(first, first + PHR_BEATS);
+    wait (phr_taken > first_taken);
+    first_edge = clk_edges;
+    if (count > 1) begin
+        wait (phr_taken >= first_taken + count - 1);
+        wait_clk(2);
+        source_skip_from = -1;
+        wait (phr_taken >= first_taken + count);
+        cycles_per_error = real'(clk_edges - first_edge) / real'(count - 1);
+    end
+    wait_traffic_done(count * 64 + DRAIN_CYCLES);
+    source_skip_to = -1;
+    if (phr_taken != first_taken + count) begin
+        fail($sformatf("error burst: %0d PHRs taken, %0d sent", phr_taken - first_taken, count));
+    end
+endtask
+
+// PHR_ERRORS read while a burst runs. A read never falls below the one
+// before it and never exceeds the PHRs taken so far, counted from base.
+task automatic poll_error_count(input longint base_taken, input int start_value, output int reads);
+    logic [31:0] data;
+    longint      previous;
+    longint      taken;
+    previous = start_value;
+    reads = 0;
+    while (!poll_stop) begin
+        axil_read(REG_PHR_ERRORS, data);
+        taken = longint'(start_value) + phr_taken - base_taken;
+        if (taken > COUNTER_MAX) taken = COUNTER_MAX;
+        if (longint'(data) < previous || longint'(data) > taken) begin
+            fail($sformatf("PHR_ERRORS read %0d after %0d, %0d PHR errors sent", data, previous, taken));
+        end
+        previous = data;
+        reads++;
+        wait_aclk(50 + random_below(200));
+    end
+endtask
+
+task automatic error_burst_polled(input int count, input int start_value, output real cycles_per_error);
+    longint base_taken;
+    int     reads;
+    base_taken = phr_taken;
+    poll_stop = 1'b0;
+    fork
+        begin
+            send_error_burst(count, cycles_per_error);
+            poll_stop = 1'b1;
+        end
+        poll_error_count(base_taken, start_value, reads);
+    join
+    if (count > 1) begin
+        $display("%0d PHR errors in a burst, %0.2f cycles each, PHR_ERRORS read %0d times", count, cycles_per_error, reads);
+    end
+endtask
+
+// Cases run one after the other without a clear add up in every counter.
+task automatic counts_add_up(input int phr_errors_before);
+    int frames;
+    int fcs_fails;
+    int phr_errors;
+    int rs_fails;
+    string names [2];
+    names = '{"phr", "drop_failed"};
+    frames = 0;
+    fcs_fails = 0;
+    phr_errors = phr_errors_before;
+    rs_fails = 0;
+    foreach (names[i]) begin
+        load_case(names[i]);
+        set_ctrl(meta_threshold, meta_drop);
+        for (int s = 0; s < stream_count; s++) begin
+            expect_q.push_back(stream_mem[s][38:0]);
+        end
+        for (int f = 0; f < frame_first.size(); f++) begin
+            for (int b = 0; b < frame_beats[f]; b++) begin
+                expect_frame_q.push_back(f);
+                expect_beat_q.push_back(b);
+            end
+        end
+        source_start(0, beat_count);
+        wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
+        frames += meta_frames;
+        fcs_fails += meta_fcs_fails;
+        phr_errors += meta_phr_errors;
+        rs_fails += meta_rs_fails;
+        check_counters(frames, fcs_fails, phr_errors, rs_fails, {"counts added up to case ", names[i]});
+    end
+    axil_write(REG_CTRL, CTRL_RESET, 4'hF);
+endtask
+
+// A COUNT_CLEAR write swept over one PHR error. An early clear leaves the
+// count at 1 and a late one at 0, and a clear that meets the count loses it,
+// so PHR_ERRORS must read 1 up to some edge of the write and 0 from there on.
+task automatic clear_meets_error(input int phase);
+    logic [31:0] data;
+    longint      start_edge;
+    longint      access_edge;
+    int          last_one;
+    int          first_zero;
+    bit          zero_seen;
+
+    last_one = -1;
+    first_zero = -1;
+    zero_seen = 1'b0;
+    for (int offset = 1; offset <= 32; offset++) begin
+        count_clear();
+        fork
+            send_error_phr(phase);
+            begin
+                @(posedge s_axil_aclk);
+                start_edge = aclk_edges;
+                while (aclk_edges < start_edge + longint'(offset) - 1) @(posedge s_axil_aclk);
+                axil_write(REG_COUNT_CLEAR, 32'h1, 4'hF);
+                access_edge = axil_write_edge - start_edge;
+            end
+        join
+        wait_traffic_done(2000);
+        wait_clk(16);
+        axil_read(REG_PHR_ERRORS, data);
+        if (data === 32'h1 && !zero_seen) begin
+            last_one = int'(access_edge);
+        end else if (data === 32'h0) begin
+            if (!zero_seen) first_zero = int'(access_edge);
+            zero_seen = 1'b1;
+        end else begin
+            fail($sformatf("COUNT_CLEAR at edge %0d of a PHR error: PHR_ERRORS read %0d, %s", access_edge, data,
+                           zero_seen ? "expected 0 after a clear that lost the count" : "expected 0 or 1"));
+        end
+    end
+    if (last_one < 0 || first_zero < 0) begin
+        fail($sformatf("COUNT_CLEAR swept over a PHR error on phase %0d: last edge counting %0d, first edge losing %0d, both needed",
+                       phase, last_one, first_zero));
+    end
+    $display("COUNT_CLEAR against a PHR error on phase %0d: counted with the write at edge %0d, lost from edge %0d",
+             phase, last_one, first_zero);
+endtask
+
+task automatic run_counters();
+    real cycles;
+
+    find_error_packet();
+    count_clear();
+    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
+
+    // a burst of PHR errors and a second one on top
+    error_burst_polled(300, 0, cycles);
+    $display("FIGURE phr_error_cycles %0.2f", cycles);
+    check_counters(0, 0, 300, 0, "after 300 PHR errors");
+    axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR), "after 300 PHR errors");
+    axil_expect(REG_LAST_PHR, {15'h0, cfg_mem[error_packet][13], 3'h0, cfg_mem[error_packet][12:0]},
+                "LAST_PHR after 300 PHR errors");
+    error_burst_polled(5, 300, cycles);
+    check_counters(0, 0, 305, 0, "after 305 PHR errors");
+
+    // cases on top of the burst, then a clear of all four
+    counts_add_up(305);
+    count_clear();
+    check_counters(0, 0, 0, 0, "COUNT_CLEAR after the cases");
+
+    // a clear that meets a count, on both clk phases
+    find_error_packet();
+    clear_meets_error(0);
+    clear_meets_error(1);
+endtask
+
+// PHR_ERRORS driven to 65,535 through the ports, then held by further
+// events and by a frame, and cleared by COUNT_CLEAR.
+task automatic run_saturation();
+    real    cycles;
+    longint start_edge;
+    int     frame_packet;
+    int     fcs_fails;
+
+    start_edge = clk_edges;
+    find_error_packet();
+    count_clear();
+    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
+
+    error_burst_polled(COUNTER_MAX - 1, 0, cycles);
+    check_counters(0, 0, COUNTER_MAX - 1, 0, "one below the limit");
+    error_burst_polled(1, COUNTER_MAX - 1, cycles);
+    check_counters(0, 0, COUNTER_MAX, 0, "at the limit");
+
+    // further errors and a good frame
+    error_burst_polled(3, COUNTER_MAX, cycles);
+    check_counters(0, 0, COUNTER_MAX, 0, "three PHR errors past the limit");
+    load_case("short");
+    frame_packet = first_frame_packet();
+    if (frame_packet < 0) begin
+        fail("case short has no frame of two beats");
+        return;
+    end
+    fcs_fails = frame_fcs_passed(packet_frame[frame_packet]) ? 0 : 1;
+    send_packet(frame_packet);
+    wait_traffic_done(DRAIN_CYCLES);
+    check_counters(1, fcs_fails, COUNTER_MAX, 0, "a frame with PHR_ERRORS at the limit");
+    axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR) | 32'(1 << IRQ_FRAME_DONE) | 32'(fcs_fails << IRQ_FCS_FAIL),
+                "at the limit");
+
+    // COUNT_CLEAR from the limit, and counting again
+    count_clear();
+    check_counters(0, 0, 0, 0, "COUNT_CLEAR at the limit");
+    find_error_packet();
+    error_burst_polled(1, 0, cycles);
+    check_counters(0, 0, 1, 0, "one PHR error after the clear");
+    $display("FIGURE saturation_cycles %0d", clk_edges - start_edge);
+endtask
+
+// ============================================================================
 // Run: memory BIST
 // ============================================================================
 
@@ -2372,6 +2604,8 @@
 // Main
 // ============================================================================
 
+localparam int SATURATION_WATCHDOG = 4000000;
+
 int watchdog_cycles = 400000;
 bit test_go = 1'b0;
 bit test_done = 1'b0;
@@ -2443,10 +2677,26 @@
     end
 end
 
+initial begin : counters_run
+    while (!test_go) @(negedge clk);
+    if (test_name == "counters") begin
+        run_counters();
+        test_done = 1'b1;
+    end
+end
+
+initial begin : saturation_run
+    while (!test_go) @(negedge clk);
+    if (test_name == "saturation") begin
+        run_saturation();
+        test_done = 1'b1;
+    end
+end
+
 initial begin : unknown_run
     while (!test_go) @(negedge clk);
     if (!(test_name inside {"frames_k7", "frames_k3", "rs_errors", "phr", "mixed", "workload", "backpressure",
-                            "resets", "regs", "mbist"})) begin
+                            "resets", "regs", "mbist", "counters", "saturation"})) begin
         fail($sformatf("unknown test '%s'", test_name));
         test_done = 1'b1;
     end
@@ -2497,7 +2747,11 @@
 
 // The run has a bound of simulated time, so a hang ends as a failure.
 initial begin : watchdog
+    string run_name;
     #1;
+    if ($value$plusargs("test=%s", run_name) && run_name == "saturation") begin
+        watchdog_cycles = SATURATION_WATCHDOG;
+    end
     void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
     #(real'(watchdog_cycles) * period_ns);
     fail($sformatf("watchdog: %0d cycles passed", watchdog_cycles));
diff -ruN a/tests/unit/regs/tb_regs.sv b/tests/unit/regs/tb_regs.sv
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -682,6 +682,126 @@
         axi_write(IRQ_STATUS, 32'hF, 4'hF);
     endtask
 
+    // Error counters stop at 65,535 and FRAMES wraps. The three error
+    // counters reach the limit at different times, so each one is seen
+    // holding while the others still count.
+    task automatic test_saturation;
+        $display("test saturation");
+        count_clear();
+        pulse_events(4'b1111, 65533);
+        aclk_cycles(3);
+        check_counters(65533, 65533, 65533, 65533);
+
+        // FRAMES to 65,535 and over
+        pulse_events(4'b0001, 2);
+        aclk_cycles(3);
+        check_counters(65535, 65533, 65533, 65533);
+        pulse_events(4'b0001, 1);
+        aclk_cycles(3);
+        check_counters(0, 65533, 65533, 65533);
+
+        // error counters to the limit one by one
+        pulse_events(4'b0010, 2);
+        aclk_cycles(3);
+        check_counters(0, 65535, 65533, 65533);
+        pulse_events(4'b1111, 1);
+        aclk_cycles(3);
+        check_counters(1, 65535, 65534, 65534);
+        pulse_events(4'b0100, 1);
+        aclk_cycles(3);
+        check_counters(1, 65535, 65535, 65534);
+        pulse_events(4'b1111, 1);
+        aclk_cycles(3);
+        check_counters(2, 65535, 65535, 65535);
+
+        // held through further events, together and alone
+        pulse_events(4'b1111, 1000);
+        aclk_cycles(3);
+        check_counters(1002, 65535, 65535, 65535);
+        for (int bit_index = 1; bit_index < 4; bit_index++) begin
+            pulse_events(4'b1 << bit_index, 3);
+            clk_cycles(1);
+        end
+        aclk_cycles(3);
+        check_counters(1002, 65535, 65535, 65535);
+
+        // COUNT_CLEAR at the limit, then counting again
+        count_clear();
+        check_counters(0, 0, 0, 0);
+        pulse_events(4'b1110, 1);
+        aclk_cycles(3);
+        check_counters(0, 1, 1, 1);
+        count_clear();
+
+        test_clear_at_limit();
+        axi_write(IRQ_STATUS, 32'hF, 4'hF);
+    endtask
+
+    // COUNT_CLEAR crosses as a toggle that clk edge-detects, so the clear
+    // acts on the first clk edge after the toggle changes. The toggle is
+    // sampled at the falling edge, where it is stable.
+    realtime clear_edge_time = 0;
+    reg      clear_toggle_last = 1'b0;
+
+    always @(negedge clk) begin
+        if (dut.clear_toggle !== clear_toggle_last) clear_edge_time = $realtime + CLK_HALF;
+        clear_toggle_last = dut.clear_toggle;
+    end
+
+    function automatic realtime next_clk_edge(input realtime when);
+        real edges = $floor((when - CLK_HALF) / (2.0 * CLK_HALF) + 0.01);
+        return CLK_HALF + (edges + 1.0) * 2.0 * CLK_HALF;
+    endfunction
+
+    // Events on all four counters on the clk edge before, on and after the
+    // clear edge, with the error counters at 65,535. Only an event after the
+    // clear is kept.
+    task automatic test_clear_at_limit;
+        realtime start;
+        realtime clear_edge;
+        int      lead;
+        bit      covered [3];
+        $display("test clear_at_limit");
+
+        // clk edges from the start of a clearing write to its clear edge
+        count_clear();
+        start = $realtime;
+        axi_write(COUNT_CLEAR, 32'h1, 4'hF);
+        clear_edge = clear_edge_time;
+        lead = $rtoi((clear_edge - next_clk_edge(start)) / (2.0 * CLK_HALF) + 0.5);
+        aclk_cycles(2);
+
+        foreach (covered[i]) covered[i] = 1'b0;
+        for (int target = -1; target <= 1; target++) begin
+            int k;
+            int kept;
+            pulse_events(4'b1110, 65535);
+            aclk_cycles(3);
+            check_counters(0, 65535, 65535, 65535);
+            fork
+                axi_write(COUNT_CLEAR, 32'h1, 4'hF);
+                begin
+                    clk_cycles(lead + target);
+                    pulse_events(4'b1111, 1);
+                end
+            join
+            aclk_cycles(3);
+            clear_edge = clear_edge_time;
+            k = $rtoi((last_event[1] - clear_edge) / (2.0 * CLK_HALF) + (last_event[1] >= clear_edge ? 0.01 : -0.01));
+            if (k != target) begin
+                fail($sformatf("event placed %0d clk edges from the clear, measured %0d", target, k));
+            end else begin
+                covered[target + 1] = 1'b1;
+            end
+            kept = k > 0 ? 1 : 0;
+            check_counters(kept, kept, kept, kept);
+            count_clear();
+        end
+        if (!(covered[0] && covered[1] && covered[2])) begin
+            fail($sformatf("events before, on and after the clear edge seen: %b%b%b", covered[0], covered[1], covered[2]));
+        end
+    endtask
+
     // Toggle values at each reset assertion, both must be seen
     bit [1:0] commands_at_reset [2];
     bit [1:0] acks_at_reset [2];
@@ -823,6 +943,7 @@
         if (only == "all" || only == "backpressure") test_backpressure();
         if (only == "all" || only == "read_during_write") test_read_during_write();
         if (only == "all" || only == "count_clear") test_count_clear();
+        if (only == "all" || only == "saturation") test_saturation();
         if (only == "all" || only == "resets") test_resets();
         aclk_cycles(4);
         if (errors == 0) $display("PASS tb_regs phase %0d", phase);
