// ============================================================================
// reset_xcheck_tb.sv : unknown control outputs after each reset
// ============================================================================
`timescale 1ns / 1ps

module reset_xcheck_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    localparam real CLK_HALF   = 4.34;
    localparam real TCK_HALF   = 25.0;
    localparam real TCK_START  = 3.0;
    localparam int  RESET_HOLD = 24;
    localparam int  SETTLE     = 12;
    localparam int  RUN_AFTER  = 200;
    localparam int  MAX_REPORT = 20;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        sym_valid = 1'b0;
    wire         sym_ready;
    logic        sym_start = 1'b0;
    logic [5:0]  sym_soft0 = '0;
    logic [5:0]  sym_soft1 = '0;
    wire         cfg_valid;
    wire  [1:0]  cfg_rate;
    wire         cfg_code;
    wire  [9:0]  cfg_length;
    wire         cfg_error;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    wire  [31:0] m_axis_tdata;
    wire  [3:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire  [1:0]  m_axis_tuser;
    logic        s_axil_aclk = 1'b0;
    logic        s_axil_aresetn = 1'b1;
    logic        s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    logic [7:0]  s_axil_awaddr = '0;
    logic [2:0]  s_axil_awprot = '0;
    logic        s_axil_wvalid = 1'b0;
    wire         s_axil_wready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    wire         s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    wire  [1:0]  s_axil_bresp;
    logic        s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    logic [7:0]  s_axil_araddr = '0;
    logic [2:0]  s_axil_arprot = '0;
    wire         s_axil_rvalid;
    logic        s_axil_rready = 1'b0;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_irq;
    logic        tck = 1'b0;
    logic        trst_n = 1'b1;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    wire         tdo;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    weardec dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_start      (sym_start),
        .sym_soft0      (sym_soft0),
        .sym_soft1      (sym_soft1),
        .cfg_valid      (cfg_valid),
        .cfg_rate       (cfg_rate),
        .cfg_code       (cfg_code),
        .cfg_length     (cfg_length),
        .cfg_error      (cfg_error),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (s_axil_awprot),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (s_axil_arprot),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_irq     (s_axil_irq),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // s_axil_aclk rises with every other rising edge of clk, in the same
    // time step, as the chip's divider gives it. tck is asynchronous, and its
    // edges never meet an edge of clk on the picosecond grid.
    initial begin
        forever begin
            #(CLK_HALF);
            clk = 1'b1;
            s_axil_aclk = !s_axil_aclk;
            #(CLK_HALF);
            clk = 1'b0;
        end
    end

    initial begin
        #(TCK_START);
        forever begin
            #(TCK_HALF);
            tck = 1'b1;
            #(TCK_HALF);
            tck = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Watched outputs
    // ------------------------------------------------------------------------
    localparam int OUTPUTS = 12;

    // Owning reset of each output: 0 rst_n, 1 s_axil_aresetn, 2 trst_n
    localparam int OWNER [OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 2};
    localparam string NAME [OUTPUTS] = '{
        "sym_ready", "cfg_valid", "cfg_error", "m_axis_tvalid", "m_axis_tlast",
        "s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
        "s_axil_rvalid", "s_axil_irq", "tdo"
    };

    wire [OUTPUTS-1:0] watched = {
        tdo, s_axil_irq, s_axil_rvalid, s_axil_bvalid, s_axil_arready,
        s_axil_wready, s_axil_awready, m_axis_tlast, m_axis_tvalid,
        cfg_error, cfg_valid, sym_ready
    };

    logic [OUTPUTS-1:0] checked = '0;
    int                 unknown_count [OUTPUTS];
    int                 samples = 0;
    int                 failures = 0;
    string              phase = "start";

    initial begin
        foreach (unknown_count[i]) begin
            unknown_count[i] = 0;
        end
    end

    // Sampled in the middle of each clk cycle, clear of every clock edge
    always @(negedge clk) begin
        if (checked != '0) begin
            samples++;
        end
        for (int i = 0; i < OUTPUTS; i++) begin
            if (checked[i] && $isunknown(watched[i])) begin
                if (unknown_count[i] < MAX_REPORT) begin
                    $display("XCHECK unknown %s = %b at %0.1f ns (%s)", NAME[i], watched[i], $realtime, phase);
                end
                unknown_count[i]++;
            end
        end
    end

    function automatic logic [OUTPUTS-1:0] owned_by(input int reset);
        logic [OUTPUTS-1:0] mask;
        mask = '0;
        for (int i = 0; i < OUTPUTS; i++) begin
            mask[i] = (OWNER[i] == reset);
        end
        return mask;
    endfunction

    task automatic error(input string message);
        $display("XCHECK error: %s at %0.1f ns (%s)", message, $realtime, phase);
        failures++;
    endtask

    task automatic clocks(input int count);
        repeat (count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // TMS is held high while trst_n rises, so the TAP stays in
    // Test-Logic-Reset whatever the release timing.
    task automatic assert_reset(input int reset);
        @(negedge clk);
        case (reset)
            0: rst_n = 1'b0;
            1: s_axil_aresetn = 1'b0;
            2: begin
                tms    = 1'b1;
                trst_n = 1'b0;
            end
            default: begin
                tms            = 1'b1;
                rst_n          = 1'b0;
                s_axil_aresetn = 1'b0;
                trst_n         = 1'b0;
            end
        endcase
    endtask

    task automatic release_reset(input int reset);
        @(negedge clk);
        case (reset)
            0: rst_n = 1'b1;
            1: s_axil_aresetn = 1'b1;
            2: trst_n = 1'b1;
            default: begin
                rst_n          = 1'b1;
                s_axil_aresetn = 1'b1;
                trst_n         = 1'b1;
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite traffic
    // ------------------------------------------------------------------------
    task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
        int count;
        @(negedge s_axil_aclk);
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        count = 0;
        do begin
            @(posedge s_axil_aclk);
            count++;
        end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && count < 64);
        @(negedge s_axil_aclk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        if (count >= 64) begin
            error("AXI4-Lite write address and data not taken");
            return;
        end
        count = 0;
        while (s_axil_bvalid !== 1'b1 && count < 64) begin
            @(posedge s_axil_aclk);
            count++;
        end
        if (count >= 64) begin
            error("AXI4-Lite write response missing");
            return;
        end
        @(negedge s_axil_aclk);
        s_axil_bready = 1'b1;
        @(posedge s_axil_aclk);
        @(negedge s_axil_aclk);
        s_axil_bready = 1'b0;
    endtask

    task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
        int count;
        @(negedge s_axil_aclk);
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        count = 0;
        do begin
            @(posedge s_axil_aclk);
            count++;
        end while (s_axil_arready !== 1'b1 && count < 64);
        @(negedge s_axil_aclk);
        s_axil_arvalid = 1'b0;
        if (count >= 64) begin
            error("AXI4-Lite read address not taken");
            data = 'x;
            return;
        end
        count = 0;
        while (s_axil_rvalid !== 1'b1 && count < 64) begin
            @(posedge s_axil_aclk);
            count++;
        end
        data = s_axil_rdata;
        if (count >= 64) begin
            error("AXI4-Lite read data missing");
            return;
        end
        @(negedge s_axil_aclk);
        s_axil_rready = 1'b1;
        @(posedge s_axil_aclk);
        @(negedge s_axil_aclk);
        s_axil_rready = 1'b0;
    endtask

    task automatic axil_traffic();
        logic [31:0] data;
        axil_read(8'h00, data);
        if (data !== 32'h5744_0003) begin
            error($sformatf("ID read 0x%08h", data));
        end
        axil_write(8'h10, 32'h0000_000F);
        axil_read(8'h10, data);
        axil_write(8'h10, 32'h0000_0000);
    endtask

    // ------------------------------------------------------------------------
    // TAP traffic
    // ------------------------------------------------------------------------
    // tms and tdi change after the falling edge, tdo is read at the rising
    // edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_idcode();
        logic        bit_out;
        logic [31:0] idcode;

        // Test-Logic-Reset, Run-Test/Idle, Select-DR, Capture-DR
        for (int i = 0; i < 5; i++) begin
            tap_step(1'b1, 1'b0, bit_out);
        end
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);

        // Shift-DR, then Exit1-DR, Update-DR and Run-Test/Idle
        for (int i = 0; i < 32; i++) begin
            @(negedge tck);
            tms = (i == 31);
            tdi = 1'b0;
            @(posedge tck);
            idcode[i] = tdo;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        if (idcode !== 32'h3574_4001) begin
            error($sformatf("IDCODE read 0x%08h", idcode));
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    // all: every reset together from power-up. rst_n, s_axil_aresetn,
    // trst_n: that reset alone from power-up, where only its own outputs are
    // judged, then every reset together, then that reset alone with the
    // other domains running, judged on all outputs.
    string which;
    int    reset;

    initial begin
        if (!$value$plusargs("reset=%s", which)) begin
            which = "all";
        end
        case (which)
            "rst_n":          reset = 0;
            "s_axil_aresetn": reset = 1;
            "trst_n":         reset = 2;
            "all":            reset = 3;
            default: begin
                $display("XCHECK error: unknown case %s", which);
                $fatal(1, "bad plusarg");
            end
        endcase

        clocks(4);

        // Alone from power-up
        if (reset != 3) begin
            phase = {which, " alone from power-up"};
            assert_reset(reset);
            clocks(SETTLE);
            checked = owned_by(reset);
            clocks(RESET_HOLD - SETTLE);
            checked = '0;
            release_reset(reset);
            clocks(8);
        end

        // Together
        phase = "all resets";
        assert_reset(3);
        clocks(SETTLE);
        checked = '1;
        clocks(RESET_HOLD - SETTLE);
        phase = "after all resets";
        release_reset(3);
        clocks(8);
        fork
            axil_traffic();
            tap_idcode();
        join
        clocks(RUN_AFTER);

        // Alone with the other domains running
        if (reset != 3) begin
            phase = {which, " alone"};
            fork
                begin
                    assert_reset(reset);
                    clocks(RESET_HOLD);
                    phase = {"after ", which, " alone"};
                    release_reset(reset);
                end
                if (reset != 1) begin
                    axil_traffic();
                end
                if (reset != 2) begin
                    tap_idcode();
                end
            join
            clocks(8);
            fork
                axil_traffic();
                tap_idcode();
            join
            clocks(RUN_AFTER);
        end

        // Verdict
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_count[i] != 0) begin
                $display("XCHECK %s unknown in %0d samples", NAME[i], unknown_count[i]);
                failures++;
            end
        end
        $display("XCHECK case %s: %0d samples, %0d failures", which, samples, failures);
        if (failures == 0 && samples > 0) begin
            $display("XCHECK PASS %s", which);
        end else begin
            $display("XCHECK FAIL %s", which);
            $error("reset X check failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("XCHECK error: watchdog at %0.1f ns", $realtime);
        $display("XCHECK FAIL %s", which);
        $fatal(1, "watchdog");
    end

endmodule
