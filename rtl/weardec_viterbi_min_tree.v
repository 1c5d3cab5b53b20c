// ============================================================================
// weardec_viterbi_min_tree.v : pipelined best-state search over 64 metrics
// ============================================================================
module weardec_viterbi_min_tree (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire         k7,
    input  wire [767:0] metrics,
    input  wire [511:0] margins,
    output reg          out_valid,
    output wire [7:0]   out_margin
);

    // Node format: {valid, metric[11:0], margin[7:0]}. The right input wins
    // only when valid and either the left is invalid or its metric is less
    // by the sign of the 12-bit difference, so ties go to the lower state.
    function [20:0] pick;
        input [20:0] left;
        input [20:0] right;
        reg   [11:0] difference;
        begin
            difference = left[19:8] - right[19:8];
            if (right[20] & (~left[20] | (~difference[11] & (|difference[10:0])))) begin
                pick = right;
            end else begin
                pick = left;
            end
        end
    endfunction

    wire [64 * 21 - 1:0] level0;
    wire [32 * 21 - 1:0] level1;
    wire [16 * 21 - 1:0] level2;
    wire [8 * 21 - 1:0]  level3;
    wire [4 * 21 - 1:0]  level4;
    wire [2 * 21 - 1:0]  level5;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0]          level6;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [16 * 21 - 1:0] stage1;
    reg  [4 * 21 - 1:0]  stage2;
    reg  [7:0]           stage3;
    reg                  valid1;
    reg                  valid2;

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------
    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : g_input
            if (s < 4) begin : g_low
                assign level0[21 * s +: 21] = {1'b1, metrics[12 * s +: 12], margins[8 * s +: 8]};
            end else begin : g_high
                assign level0[21 * s +: 21] = {k7, metrics[12 * s +: 12], margins[8 * s +: 8]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Levels, a register after every second one
    // ------------------------------------------------------------------------
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_level1
            assign level1[21 * i +: 21] = pick(level0[42 * i +: 21], level0[42 * i + 21 +: 21]);
        end
        for (i = 0; i < 16; i = i + 1) begin : g_level2
            assign level2[21 * i +: 21] = pick(level1[42 * i +: 21], level1[42 * i + 21 +: 21]);
        end
        for (i = 0; i < 8; i = i + 1) begin : g_level3
            assign level3[21 * i +: 21] = pick(stage1[42 * i +: 21], stage1[42 * i + 21 +: 21]);
        end
        for (i = 0; i < 4; i = i + 1) begin : g_level4
            assign level4[21 * i +: 21] = pick(level3[42 * i +: 21], level3[42 * i + 21 +: 21]);
        end
        for (i = 0; i < 2; i = i + 1) begin : g_level5
            assign level5[21 * i +: 21] = pick(stage2[42 * i +: 21], stage2[42 * i + 21 +: 21]);
        end
    endgenerate

    assign level6 = pick(level5[20:0], level5[41:21]);

    always @(posedge clk) begin
        if (in_valid) begin
            stage1 <= level2;
        end
        if (valid1) begin
            stage2 <= level4;
        end
        if (valid2) begin
            stage3 <= level6[7:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            out_valid <= valid2;
        end
    end

    assign out_margin = stage3;

endmodule
