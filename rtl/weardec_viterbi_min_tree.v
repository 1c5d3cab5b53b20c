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

    // A node is {metric[11:0], margin[7:0]} of the best state in a run of
    // consecutive states. The right node wins only when its metric is less
    // by the sign of the 12-bit difference, so ties go to the lower state.
    //
    // States 4 to 63 are invalid with K=3. A run of up to four states is
    // either all valid or all invalid, and valid runs lie left of invalid
    // ones, so only the leftmost node of levels 3 to 6 checks k7. Nodes of
    // invalid states carry stale values that never win.

    // ------------------------------------------------------------------------
    // Modulo compare
    // ------------------------------------------------------------------------
    // True when left - right, read as a signed 12-bit number, is above 0.
    // The low 11 bits are ordered by a balanced tree, because synthesis
    // builds a subtraction as a ripple chain.
    function greater;
        input [11:0] left;
        input [11:0] right;
        reg   [15:0] above;
        reg   [15:0] same;
        reg          borrow;
        integer      width;
        integer      k;
        begin
            above = 16'd0;
            same = 16'hffff;
            above[10:0] = left[10:0] & ~right[10:0];
            same[10:0] = ~(left[10:0] ^ right[10:0]);
            for (width = 8; width >= 1; width = width / 2) begin
                for (k = 0; k < width; k = k + 1) begin
                    above[k] = above[2 * k + 1] | (same[2 * k + 1] & above[2 * k]);
                    same[k] = same[2 * k + 1] & same[2 * k];
                end
            end
            borrow = ~(above[0] | same[0]);
            greater = ~(left[11] ^ right[11] ^ borrow) & ~(same[0] & (left[11] == right[11]));
        end
    endfunction

    // Best of four nodes by all six compares at once, so that one compare
    // lies between registers. A low gate keeps node 1 or the upper pair
    // from winning.
    function [19:0] best;
        input [79:0] nodes;
        input        gate_upper;
        input        gate_node1;
        reg          over01;
        reg          over23;
        reg          over02;
        reg          over03;
        reg          over12;
        reg          over13;
        reg          upper;
        reg          second;
        begin
            over01 = gate_node1 & greater(nodes[19:8], nodes[39:28]);
            over23 = greater(nodes[59:48], nodes[79:68]);
            over02 = greater(nodes[19:8], nodes[59:48]);
            over03 = greater(nodes[19:8], nodes[79:68]);
            over12 = greater(nodes[39:28], nodes[59:48]);
            over13 = greater(nodes[39:28], nodes[79:68]);
            upper = gate_upper & (over01 ? (over23 ? over13 : over12) : (over23 ? over03 : over02));
            second = upper ? over23 : over01;
            best = nodes[20 * {upper, second} +: 20];
        end
    endfunction

    reg  [16 * 20 - 1:0] stage1;
    reg  [4 * 20 - 1:0]  stage2;
    reg  [7:0]           stage3;
    reg                  valid1;
    reg                  valid2;
    reg                  k7_tree;
    wire [64 * 20 - 1:0] level0;
    wire [16 * 20 - 1:0] level2;
    wire [4 * 20 - 1:0]  level4;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0]          level6;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Levels, two in each stage
    // ------------------------------------------------------------------------
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_level0
            assign level0[20 * i +: 20] = {metrics[12 * i +: 12], margins[8 * i +: 8]};
        end
        for (i = 0; i < 16; i = i + 1) begin : g_level2
            assign level2[20 * i +: 20] = best(level0[80 * i +: 80], 1'b1, 1'b1);
        end
        for (i = 0; i < 4; i = i + 1) begin : g_level4
            assign level4[20 * i +: 20] = best(stage1[80 * i +: 80], (i != 0) | k7_tree, (i != 0) | k7_tree);
        end
    endgenerate

    assign level6 = best(stage2, k7_tree, k7_tree);

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------
    // The data registers load every cycle. Their inputs move only on a step,
    // and the valid bits mark the cycles that count.
    always @(posedge clk) begin
        stage1 <= level2;
        stage2 <= level4;
        stage3 <= level6[7:0];
    end

    // k7 is constant during a frame, so a local copy keeps its wide fanout
    // out of the tree.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            out_valid <= 1'b0;
            k7_tree <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            out_valid <= valid2;
            k7_tree <= k7;
        end
    end

    assign out_margin = stage3;

endmodule
