// ============================================================================
// scan_flush_tb.sv : shift and capture through every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_flush_tb;

    `include "scan_flush_chains.svh"

    localparam real TCK_HALF   = 25.0;
    localparam int  MAX_REPORT = 8;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    wire         sym_ready;
    wire         cfg_valid;
    wire  [1:0]  cfg_rate;
    wire         cfg_code;
    wire  [9:0]  cfg_length;
    wire         cfg_error;
    wire         m_axis_tvalid;
    wire  [31:0] m_axis_tdata;
    wire  [3:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire  [1:0]  m_axis_tuser;
    logic        s_axil_aclk = 1'b0;
    logic        s_axil_aresetn = 1'b1;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_irq;
    logic        tck = 1'b0;
    logic        trst_n = 1'b0;
    wire         tdo;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    // Functional inputs are held at 0, the TAP in reset.
    weardec dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_valid      (1'b0),
        .sym_ready      (sym_ready),
        .sym_start      (1'b0),
        .sym_soft0      (6'd0),
        .sym_soft1      (6'd0),
        .cfg_valid      (cfg_valid),
        .cfg_rate       (cfg_rate),
        .cfg_code       (cfg_code),
        .cfg_length     (cfg_length),
        .cfg_error      (cfg_error),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (8'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (8'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_irq     (s_axil_irq),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (1'b1),
        .tdi            (1'b0),
        .tdo            (tdo),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift sequence
    // ------------------------------------------------------------------------
    // Segments: 0011 repeated, a walking one in zeros, 0011 again as the
    // load for the capture. Chain c starts each pattern c bits later, so no
    // two chains carry the same data at one time.
    int longest;
    int segment;

    function automatic logic stimulus(input int chain, input int step);
        int position;
        if (step < segment) begin
            position = (step + chain) % 4;
            return position >= 2;
        end
        if (step < 2 * segment) begin
            return (step - segment) == chain + 4;
        end
        position = (step - 2 * segment + chain) % 4;
        return position >= 2;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int failures = 0;
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int ones_seen [CHAINS];
    int captured_changes = 0;

    task automatic error(input string message);
        $display("SCAN error: %s", message);
        failures++;
    endtask

    // scan_in changes after the falling edge of tck. scan_out is read just
    // before the rising edge, after every shift so far has settled.
    task automatic shift_cycle(input int step, input bit check_data, input bit load);
        @(negedge tck);
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = load ? stimulus(c, step) : 1'b0;
        end
        #(TCK_HALF - 1.0);
        for (int c = 0; c < CHAINS; c++) begin
            logic wanted;
            if ($isunknown(scan_out[c])) begin
                if (check_data ? step >= LENGTH[c] : 1'b1) begin
                    if (unknowns[c] < MAX_REPORT) begin
                        $display("SCAN chain %0d: scan_out is %b at shift %0d", c, scan_out[c], step);
                    end
                    unknowns[c]++;
                end
                continue;
            end
            if (!check_data || step < LENGTH[c]) begin
                continue;
            end
            wanted = stimulus(c, step - LENGTH[c]) ^ INVERT[c];
            if (scan_out[c] !== wanted) begin
                if (mismatches[c] < MAX_REPORT) begin
                    $display("SCAN chain %0d: scan_out %b, %b expected at shift %0d", c, scan_out[c], wanted, step);
                end
                mismatches[c]++;
            end
            if (step >= segment + LENGTH[c] && step < 2 * segment + LENGTH[c] && (scan_out[c] ^ INVERT[c])) begin
                ones_seen[c]++;
            end
        end
        @(posedge tck);
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // tck clocks every scan flop through the test clock multiplexers. clk
    // and s_axil_aclk stand still, since test_mode deselects them.
    initial begin
        forever begin
            #(TCK_HALF);
            tck = 1'b1;
            #(TCK_HALF);
            tck = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [CHAINS-1:0] loaded;

    initial begin
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            mismatches[c] = 0;
            unknowns[c]   = 0;
            ones_seen[c]  = 0;
            if (LENGTH[c] < 1) begin
                error($sformatf("chain %0d has no traced length", c));
            end
            if (LENGTH[c] > longest) begin
                longest = LENGTH[c];
            end
        end
        segment = ((longest + CHAINS + 8) / 4 + 1) * 4;
        $display("SCAN %0d chains, longest %0d flops, %0d shifts a segment", CHAINS, longest, segment);

        // Flush: the output is judged from each chain's own length on
        for (int step = 0; step < 3 * segment; step++) begin
            shift_cycle(step, 1'b1, 1'b1);
        end
        for (int c = 0; c < CHAINS; c++) begin
            if (ones_seen[c] != 1) begin
                error($sformatf("chain %0d: walking one seen %0d times", c, ones_seen[c]));
            end
        end

        // Capture: one tck edge with scan_en low. The macros' arrays and
        // output registers are set to 0 first, because the shift wrote
        // unknown data into them while the chains filled.
        @(negedge tck);
        preload_memories();
        for (int c = 0; c < CHAINS; c++) begin
            loaded[c] = stimulus(c, 3 * segment - 1) ^ INVERT[c];
        end
        scan_en = 1'b0;
        @(posedge tck);
        @(negedge tck);
        scan_en = 1'b1;

        // Shift-out: every bit is known. Bits that differ from the load
        // show that the capture took functional data.
        for (int step = 0; step < longest + 4; step++) begin
            @(negedge tck);
            scan_in = '0;
            #(TCK_HALF - 1.0);
            for (int c = 0; c < CHAINS; c++) begin
                if (step >= LENGTH[c]) begin
                    continue;
                end
                if ($isunknown(scan_out[c])) begin
                    if (unknowns[c] < MAX_REPORT) begin
                        $display("SCAN chain %0d: scan_out is %b at shift-out %0d after capture", c, scan_out[c], step);
                    end
                    unknowns[c]++;
                end else if (scan_out[c] !== (stimulus(c, 3 * segment - 1 - step) ^ INVERT[c])) begin
                    captured_changes++;
                end
            end
            @(posedge tck);
        end

        // Verdict
        for (int c = 0; c < CHAINS; c++) begin
            $display("SCAN chain %2d: %4d flops, %0d mismatches, %0d unknown", c, LENGTH[c], mismatches[c], unknowns[c]);
            if (mismatches[c] != 0 || unknowns[c] != 0) begin
                failures++;
            end
        end
        $display("SCAN capture changed %0d bits", captured_changes);
        if (captured_changes == 0) begin
            error("the capture cycle changed no bit of any chain");
        end
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d", failures);
            $error("scan flush failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("SCAN error: watchdog");
        $display("SCAN FAIL watchdog");
        $fatal(1, "watchdog");
    end

endmodule
