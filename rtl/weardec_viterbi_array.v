// ============================================================================
// weardec_viterbi_array.v : ACS array with path metric registers
// ============================================================================
module weardec_viterbi_array #(
    parameter ACS_UNITS = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         k7,
    input  wire         init,
    input  wire         step_valid,
    input  wire         branch_load,
    input  wire [27:0]  branch_next,
    output wire [767:0] metrics,
    output wire [511:0] margins,
    output reg          metrics_valid,
    output reg          decision_valid,
    output wire         decision_final,
    output wire [63:0]  decision_word,
    output wire [63:0]  decision_mask
);

    localparam [11:0] START_METRIC = 12'd512;

    // ------------------------------------------------------------------------
    // Branch labels
    // ------------------------------------------------------------------------
    // Index of a branch metric is 2 c0 + c1 of the encoder register.
    /* verilator lint_off UNUSEDSIGNAL */
    function [1:0] label7;
        input integer register;
        begin
            label7 = {^(register[6:0] & 7'o133), ^(register[6:0] & 7'o171)};
        end
    endfunction

    function [1:0] label3;
        input integer register;
        begin
            label3 = {^(register[2:0] & 3'o2), ^(register[2:0] & 3'o5)};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire clk_low;
    wire clk_high;

    // ------------------------------------------------------------------------
    // Local copies
    // ------------------------------------------------------------------------
    // k7 is constant during a frame and the branch metrics during a step, so
    // they are copied into registers that each serve few loads, to keep a
    // wide fanout out of the add-compare-select loop. Copy 16 of k7 serves
    // the gates and decisions, copies 4s to 4s+3 the K=3 wiring of state s.
    //
    // The two branch metrics of a state have complementary labels, 0 and 3
    // or 1 and 2, so each group of 16 units holds one half copy per pair,
    // with label 3 or 2 in the upper half. States 0 to 3 read a full copy,
    // for their K=3 labels. Phase B of the shared array flips both code
    // bits, so there every copy is swapped in place after phase A. A beat is
    // taken at most every other cycle at 32 units, so a load never meets a
    // step.
    localparam integer GROUPS = ACS_UNITS / 16;
    localparam         SHARED = (ACS_UNITS != 64);

    reg  [16:0]              k7_copy;
    reg  [27:0]              branch_full;
    reg  [28 * GROUPS - 1:0] branch_half;
    integer                  h;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k7_copy <= 17'd0;
        end else begin
            k7_copy <= {17{k7}};
        end
    end

    always @(posedge clk) begin
        if (branch_load) begin
            branch_full <= branch_next;
            for (h = 0; h < GROUPS; h = h + 1) begin
                branch_half[28 * h +: 14] <= {branch_next[21 +: 7], branch_next[0 +: 7]};
                branch_half[28 * h + 14 +: 14] <= {branch_next[14 +: 7], branch_next[7 +: 7]};
            end
        end else if (SHARED && step_valid) begin
            branch_full <= {branch_full[0 +: 7], branch_full[7 +: 7], branch_full[14 +: 7], branch_full[21 +: 7]};
            for (h = 0; h < 2 * GROUPS; h = h + 1) begin
                branch_half[14 * h +: 14] <= {branch_half[14 * h +: 7], branch_half[14 * h + 7 +: 7]};
            end
        end
    end

    generate
        if (ACS_UNITS == 64) begin : g_full

            // ----------------------------------------------------------------
            // One step per cycle
            // ----------------------------------------------------------------
            wire load;
            reg  [63:0] decisions;

            assign load = step_valid | init;

            weardec_clock_gate u_gate_low (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (clk_low)
            );

            weardec_clock_gate u_gate_high (
                .clk       (clk),
                .enable    (load & k7_copy[16]),
                .scan_en   (scan_en),
                .gated_clk (clk_high)
            );

            genvar s;
            for (s = 0; s < 64; s = s + 1) begin : g_state
                localparam [1:0] INDEX0 = label7(2 * s);
                localparam [1:0] INDEX1 = label7(2 * s + 1);
                localparam [1:0] INDEX0_K3 = label3(2 * s);
                localparam [1:0] INDEX1_K3 = label3(2 * s + 1);
                localparam integer PRED0 = (2 * s) % 64;
                localparam integer PRED1 = PRED0 + 1;

                wire [11:0] metric0;
                wire [11:0] metric1;
                wire [6:0]  branch0;
                wire [6:0]  branch1;
                wire [11:0] metric_new;
                wire        decision_new;
                wire [7:0]  margin_new;
                reg  [11:0] metric_q;
                reg  [7:0]  margin_q;

                // K=3 wiring for states 0 to 3
                if (s < 4) begin : g_k3
                    assign metric0 = k7_copy[4 * s] ? metrics[12 * PRED0 +: 12] : metrics[12 * (PRED0 % 4) +: 12];
                    assign metric1 = k7_copy[4 * s + 1] ? metrics[12 * PRED1 +: 12] : metrics[12 * (PRED1 % 4) +: 12];
                    assign branch0 = k7_copy[4 * s + 2] ? branch_full[7 * INDEX0 +: 7] : branch_full[7 * INDEX0_K3 +: 7];
                    assign branch1 = k7_copy[4 * s + 3] ? branch_full[7 * INDEX1 +: 7] : branch_full[7 * INDEX1_K3 +: 7];
                end else begin : g_k7
                    localparam integer HALF = 2 * (s / 16) + ((INDEX0 == 2'd1 || INDEX0 == 2'd2) ? 1 : 0);

                    wire [13:0] branch_pair;

                    assign branch_pair = branch_half[14 * HALF +: 14];
                    assign metric0 = metrics[12 * PRED0 +: 12];
                    assign metric1 = metrics[12 * PRED1 +: 12];
                    assign branch0 = branch_pair[7 * INDEX0[1] +: 7];
                    assign branch1 = branch_pair[7 * INDEX1[1] +: 7];
                end

                weardec_viterbi_acs u_acs (
                    .metric0  (metric0),
                    .metric1  (metric1),
                    .branch0  (branch0),
                    .branch1  (branch1),
                    .metric   (metric_new),
                    .decision (decision_new),
                    .margin   (margin_new)
                );

                if (s < 4) begin : g_low
                    always @(posedge clk_low) begin
                        metric_q <= init ? ((s == 0) ? 12'd0 : START_METRIC) : metric_new;
                        margin_q <= margin_new;
                    end
                end else begin : g_high
                    always @(posedge clk_high) begin
                        metric_q <= init ? START_METRIC : metric_new;
                        margin_q <= margin_new;
                    end
                end

                assign metrics[12 * s +: 12] = metric_q;
                assign margins[8 * s +: 8] = margin_q;

                // decisions of gated states read 0
                always @(posedge clk) begin
                    if (step_valid) begin
                        decisions[s] <= decision_new & (k7_copy[16] | (s < 4));
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    metrics_valid <= 1'b0;
                    decision_valid <= 1'b0;
                end else begin
                    metrics_valid <= step_valid;
                    decision_valid <= step_valid;
                end
            end

            assign decision_final = decision_valid;
            assign decision_word = decisions;
            assign decision_mask = {64{1'b1}};

        end else begin : g_shared

            // ----------------------------------------------------------------
            // Two states per unit, one step per two cycles
            // ----------------------------------------------------------------
            // Unit j serves state j in phase A and state j+32 in phase B, both
            // from predecessors 2j and 2j+1. Phase B flips both code bits, so
            // the branch metrics are swapped by index XOR 3.
            reg         phase_b;
            reg         decision_high;
            reg  [31:0] decisions;
            wire        load;
            wire        clk_pair_low;
            wire        clk_pair_high;

            assign load = step_valid | phase_b | init;

            weardec_clock_gate u_gate_low (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (clk_low)
            );

            weardec_clock_gate u_gate_high (
                .clk       (clk),
                .enable    (load & k7_copy[16]),
                .scan_en   (scan_en),
                .gated_clk (clk_high)
            );

            // Registers loaded only in phase B get gates of their own, so
            // that no hold multiplexer lies in the add-compare-select loop.
            weardec_clock_gate u_gate_pair_low (
                .clk       (clk),
                .enable    (phase_b | init),
                .scan_en   (scan_en),
                .gated_clk (clk_pair_low)
            );

            weardec_clock_gate u_gate_pair_high (
                .clk       (clk),
                .enable    ((phase_b | init) & k7_copy[16]),
                .scan_en   (scan_en),
                .gated_clk (clk_pair_high)
            );

            genvar j;
            for (j = 0; j < 32; j = j + 1) begin : g_unit
                localparam [1:0] INDEX0 = label7(2 * j);
                localparam [1:0] INDEX1 = label7(2 * j + 1);
                localparam [1:0] INDEX0_K3 = label3(2 * j);
                localparam [1:0] INDEX1_K3 = label3(2 * j + 1);
                localparam integer PRED0 = 2 * j;
                localparam integer PRED1 = PRED0 + 1;

                wire [11:0] metric0;
                wire [11:0] metric1;
                wire [6:0]  branch0;
                wire [6:0]  branch1;
                wire [11:0] metric_new;
                wire        decision_new;
                wire [7:0]  margin_new;
                reg  [11:0] metric_held;
                reg  [11:0] metric_lower;
                reg  [11:0] metric_upper;
                reg  [7:0]  margin_lower;
                reg  [7:0]  margin_upper;

                if (j < 4) begin : g_k3
                    assign metric0 = k7_copy[4 * j] ? metrics[12 * PRED0 +: 12] : metrics[12 * (PRED0 % 4) +: 12];
                    assign metric1 = k7_copy[4 * j + 1] ? metrics[12 * PRED1 +: 12] : metrics[12 * (PRED1 % 4) +: 12];
                    assign branch0 = k7_copy[4 * j + 2] ? branch_full[7 * INDEX0 +: 7] : branch_full[7 * INDEX0_K3 +: 7];
                    assign branch1 = k7_copy[4 * j + 3] ? branch_full[7 * INDEX1 +: 7] : branch_full[7 * INDEX1_K3 +: 7];
                end else begin : g_k7
                    localparam integer HALF = 2 * (j / 16) + ((INDEX0 == 2'd1 || INDEX0 == 2'd2) ? 1 : 0);

                    wire [13:0] branch_pair;

                    assign branch_pair = branch_half[14 * HALF +: 14];
                    assign metric0 = metrics[12 * PRED0 +: 12];
                    assign metric1 = metrics[12 * PRED1 +: 12];
                    assign branch0 = branch_pair[7 * INDEX0[1] +: 7];
                    assign branch1 = branch_pair[7 * INDEX1[1] +: 7];
                end

                weardec_viterbi_acs u_acs (
                    .metric0  (metric0),
                    .metric1  (metric1),
                    .branch0  (branch0),
                    .branch1  (branch1),
                    .metric   (metric_new),
                    .decision (decision_new),
                    .margin   (margin_new)
                );

                // State j is computed in phase A and moved to metric_lower at
                // the end of phase B. metric_held loads on every edge of its
                // gate, and its phase B value is never read.
                if (j < 4) begin : g_low
                    always @(posedge clk_low) begin
                        metric_held <= metric_new;
                        if (step_valid) begin
                            margin_lower <= margin_new;
                        end
                    end

                    always @(posedge clk_pair_low) begin
                        metric_lower <= init ? ((j == 0) ? 12'd0 : START_METRIC) : metric_held;
                    end
                end else begin : g_high
                    always @(posedge clk_high) begin
                        metric_held <= metric_new;
                        if (step_valid) begin
                            margin_lower <= margin_new;
                        end
                    end

                    always @(posedge clk_pair_high) begin
                        metric_lower <= init ? START_METRIC : metric_held;
                    end
                end

                // state j+32
                always @(posedge clk_pair_high) begin
                    metric_upper <= init ? START_METRIC : metric_new;
                    margin_upper <= margin_new;
                end

                assign metrics[12 * j +: 12] = metric_lower;
                assign metrics[12 * (j + 32) +: 12] = metric_upper;
                assign margins[8 * j +: 8] = margin_lower;
                assign margins[8 * (j + 32) +: 8] = margin_upper;

                always @(posedge clk) begin
                    if (step_valid | phase_b) begin
                        decisions[j] <= decision_new & (k7_copy[16] | ((j < 4) & ~phase_b));
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase_b <= 1'b0;
                    decision_high <= 1'b0;
                    metrics_valid <= 1'b0;
                    decision_valid <= 1'b0;
                end else begin
                    phase_b <= step_valid;
                    decision_high <= phase_b;
                    metrics_valid <= phase_b;
                    decision_valid <= step_valid | phase_b;
                end
            end

            assign decision_final = decision_valid & decision_high;
            assign decision_word = {decisions, decisions};
            assign decision_mask = decision_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

        end
    endgenerate

endmodule
