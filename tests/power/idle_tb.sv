// ============================================================================
// idle_tb.sv : idle block with running clocks, for power
// ============================================================================
`timescale 1ns / 1ps

module idle_tb;

    localparam real CLK_HALF  = 4.34;
    localparam real TCK_HALF  = 25.0;
    localparam real TCK_START = 13.37;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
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
    logic        s_axil_aresetn = 1'b0;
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
    logic        tms = 1'b1;
    wire         tdo;
    wire  [15:0] scan_out;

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
        .m_axis_tready  (1'b1),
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
        .tms            (tms),
        .tdi            (1'b0),
        .tdo            (tdo),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // s_axil_aclk toggles with every rising edge of clk, as the chip's
    // divider of clk's source gives it. tck is asynchronous.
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
    // Resets and window
    // ------------------------------------------------------------------------
    // Each reset is held for more than three cycles of its own clock and
    // released on a falling edge of that clock. tms stays high, so the TAP
    // rests in Test-Logic-Reset and the BIST is never started.
    // +hold_reset=NAME keeps one reset asserted through the run.
    real   reset_ns = 400.0;
    real   settle_ns = 2000.0;
    real   window_ns = 20000.0;
    string vcd = "idle.vcd";
    string hold = "";
    real   released_ns;

    initial begin
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("settle_ns=%f", settle_ns));
        void'($value$plusargs("window_ns=%f", window_ns));
        void'($value$plusargs("vcd=%s", vcd));
        void'($value$plusargs("hold_reset=%s", hold));
        if (hold != "" && !(hold inside {"rst_n", "s_axil_aresetn", "trst_n"})) begin
            $fatal(1, "IDLE unknown reset %s", hold);
        end

        #(reset_ns);
        fork
            begin
                @(negedge clk);
                if (hold != "rst_n") rst_n = 1'b1;
            end
            begin
                @(negedge s_axil_aclk);
                if (hold != "s_axil_aresetn") s_axil_aresetn = 1'b1;
            end
            begin
                @(negedge tck);
                if (hold != "trst_n") trst_n = 1'b1;
            end
        join
        released_ns = $realtime;
        $display("IDLE resets released at %0.2f ns%s", released_ns, hold == "" ? "" : {", ", hold, " held low"});

        // Two levels hold the block's nets and the pins of its cells, which
        // the power analysis matches by instance and pin name.
        #(settle_ns);
        $dumpfile(vcd);
        $dumpvars(2, dut);
        $display("IDLE window from %0.2f ns", $realtime);
        #(window_ns);
        $dumpflush;
        $display("IDLE window to %0.2f ns, %0.2f ns long", $realtime, window_ns);
        $display("IDLE outputs sym_ready %b m_axis_tvalid %b s_axil_irq %b tdo %b",
                 sym_ready, m_axis_tvalid, s_axil_irq, tdo);
        $finish;
    end

endmodule
